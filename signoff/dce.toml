include = ["signoff/dce.limits.toml", "signoff/dce.common.toml"]
design = "design.json"

# The final database is the timing ECO of the routed one. -D final=... judges another
# flow variant, such as the routed database before the ECO (base).
[vars]
final = "build/flow/results/asap7/dce/eco"

[files]
synth = "build/flow/results/asap7/dce/base/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# Releases 1.0 to 1.2 send the SIZE register itself to the core. It is refused while
# BUSY, but an APB reset clears it while the core can still take the request.
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.width_m1", "u_apb_regs.height_m1"]
to = ["u_seq.width_m1", "u_seq.height_m1"]
reason = "SIZE is refused while BUSY, so it is static while a start is pending outside an APB reset; the core copies it when it takes the synchronized start request"
