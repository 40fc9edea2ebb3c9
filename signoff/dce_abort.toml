include = ["signoff/dce.limits.toml", "signoff/dce.common.toml"]
design = "build/abort/src/design.json"

# Release 1.1: the abort interrupt as a functional ECO on the final database of
# release 1.0. The design, bench and model are the patched copy that make writes.
[vars]
final = "build/flow/results/asap7/dce/abort"

# Modules whose source the patch leaves alone are taken from the release 1.0 synthesis,
# so that equivalence compares like structures (scripts/eco/cones.py).
[files]
synth = "build/abort/netlist/eco.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# Releases 1.0 to 1.2 send the SIZE register itself to the core. It is refused while
# BUSY, but an APB reset clears it while the core can still take the request.
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.width_m1", "u_apb_regs.height_m1"]
to = ["u_seq.width_m1", "u_seq.height_m1"]
reason = "SIZE is refused while BUSY, so it is static while a start is pending outside an APB reset; the core copies it when it takes the synchronized start request"

[frozen]
start = "build/flow/results/asap7/dce/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_apb_regs._353_", "u_apb_regs._354_", "u_apb_regs._356_", "u_apb_regs._357_", "u_apb_regs._358_", "u_apb_regs._406_", "u_apb_regs._407_", "u_apb_regs._408_", "u_apb_regs.irq_abort$_SDFFE_PN0P_", "u_apb_regs.irq_abort_enable$_SDFFE_PN0P_"]
reason = "the eight gates of the old next-state cones of irq and prdata[1] that the ECO left without a load are removed, and the two new ABORT registers join the apb_clk tree on existing leaf nets"

# Bounds from the patch (scripts/eco/cones.py). Added: the two new registers and the 42
# gates of the copied cones. Removed: the eight gates of the old cones of irq and
# prdata[1] that are left without a load (the other 25 of their 33 gates still feed
# other registers). Moved: none. Rerouted: the 78 nets whose pins the ECO changes and
# the 8 nets of the removed gates, with up to ten more that the router may touch next
# to the new cells.
[[goal]]
figure = "cells_added"
max = 44

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 96
