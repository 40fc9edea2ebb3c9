include = ["signoff/dce.limits.toml", "signoff/dce.common.toml"]
design = "build/start/src/design.json"

# Release 1.2: the start handshake across a short core reset as a functional ECO on
# the final database of release 1.1. The design, bench and model are the copy that
# make writes with both patches applied.
[vars]
final = "build/flow/results/asap7/dce/start"

[files]
synth = "build/start/netlist/eco.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.reset_token", "u_apb_regs.reset_token_ack"]
reason = "the core's reset token and its acknowledgement are single levels, each through a two-flop dce_sync bit of its own, and no other bit has to agree with either in the same cycle"
