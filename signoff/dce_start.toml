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

# Releases 1.0 to 1.2 send the SIZE register itself to the core. It is refused while
# BUSY, but an APB reset clears it while the core can still take the request.
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.width_m1", "u_apb_regs.height_m1"]
to = ["u_seq.width_m1", "u_seq.height_m1"]
reason = "SIZE is refused while BUSY, so it is static while a start is pending outside an APB reset; the core copies it when it takes the synchronized start request"

[frozen]
start = "build/flow/results/asap7/dce/abort/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_apb_regs._399_", "u_apb_regs._396_", "u_apb_regs._404_", "u_apb_regs._395_", "u_apb_regs._394_", "u_apb_regs.abort_eco_cell38", "u_apb_regs.abort_eco_cell37", "u_apb_regs.abort_eco_cell34", "u_apb_regs.abort_eco_cell35", "u_apb_regs.abort_eco_cell36", "u_apb_regs.abort_eco_cell33", "u_apb_regs.abort_eco_cell6", "u_apb_regs.abort_eco_cell25", "u_apb_regs.abort_eco_cell32", "u_apb_regs.abort_eco_cell1", "u_apb_regs._382_", "u_apb_regs._381_", "u_apb_regs._380_", "u_apb_regs._402_", "u_apb_regs._400_", "u_apb_regs._401_", "u_apb_regs.abort_eco_cell24", "u_apb_regs.abort_eco_cell13", "u_apb_regs.abort_eco_cell21", "u_apb_regs.abort_eco_cell23", "u_apb_regs.abort_eco_cell9", "u_apb_regs.abort_eco_cell16", "u_apb_regs.abort_eco_cell18", "u_apb_regs.abort_eco_cell19", "u_apb_regs.abort_eco_cell20", "u_apb_regs.abort_eco_cell12", "u_apb_regs.abort_eco_cell10", "u_apb_regs.abort_eco_cell22", "u_apb_regs.abort_eco_cell14", "u_apb_regs.abort_eco_cell15", "u_apb_regs._393_", "u_apb_regs._392_", "u_seq._3916_", "u_seq._3915_", "u_apb_regs._398_", "u_apb_regs._379_", "u_apb_regs._391_", "u_apb_regs._397_", "u_apb_regs._378_", "u_apb_regs._355_", "u_apb_regs.abort_eco_cell41", "u_apb_regs._390_", "u_apb_regs.u_sync._06_", "u_apb_regs.u_sync._07_", "u_apb_regs.core_down_seen$_SDFF_PN0_", "u_apb_regs.core_down_seen$_DFF_P_", "u_apb_regs.reset_token_ack$_SDFFE_PN0P_", "u_apb_regs.u_sync.stage1[3]$_DFF_P_", "u_apb_regs.u_sync.stage2[3]$_DFF_P_", "u_seq.reset_token$_DFFE_PN_", "u_seq.u_sync.stage1[3]$_DFF_P_", "u_seq.u_sync.stage2[3]$_DFF_P_"]
reason = "the 49 gates of the old next-state cones that the ECO left without a load are removed; core_down_seen keeps its cell and place under the name of its new register type, so its old name is removed and its new name joins the apb_clk tree; the six new flip-flops of the reset token and its acknowledgement join the apb_clk and core_clk trees on existing leaf nets"

# Bounds from the patch (scripts/eco/cones.py) and the ECO script. Added: the six new
# registers, the 93 gates of the copied cones, and core_down_seen under its new name.
# Removed: the 49 gates of the old cones left without a load, and core_down_seen's old
# name. Moved: none. Rerouted: the 159 nets whose pins the ECO changes, the 49 nets of
# the removed gates, the 168 MAC-column nets renamed without the checkout path, which
# count once under each name although their wires stay, and up to 20 more that the
# router may touch next to the new cells.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 564
