include = ["signoff/dce.limits.toml", "signoff/dce.common.toml"]
design = "build/size/src/design.json"

# Release 1.3: the core's copy of SIZE, kept across an APB reset, as a functional ECO
# on the final database of release 1.2. The design, bench and model are the copy that
# make writes with the three patches applied.
[vars]
final = "build/flow/results/asap7/dce/size"

[files]
synth = "build/size/netlist/eco.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.reset_token", "u_apb_regs.reset_token_ack"]
reason = "the core's reset token and its acknowledgement are single levels, each through a two-flop dce_sync bit of its own, and no other bit has to agree with either in the same cycle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.frame_width_m1", "u_apb_regs.frame_height_m1"]
to = ["u_seq.width_m1", "u_seq.height_m1"]
reason = "the core copies SIZE from a register that only a start write loads and no APB reset clears, when it takes the synchronized start request. BUSY refuses a start write until the frame's done or a core reset, and after a core reset the core takes no request until the acknowledgement has reached it. After an APB reset the next start write is decided at least two apb_clk cycles after the pin rises, later than the fourth core_clk edge after the pin fell, by which the core has stopped taking the old request, while the apb_clk period is at least four core_clk periods, as Interface (Resets) requires"

[frozen]
start = "build/flow/results/asap7/dce/start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_seq._2855_", "u_seq._2854_", "u_apb_regs._242_", "u_seq._2823_", "u_seq._2822_", "u_apb_regs._252_", "u_seq._3923_", "u_seq._3922_", "u_apb_regs._213_", "u_seq._2852_", "u_seq._2851_", "u_apb_regs._243_", "u_seq._2849_", "u_seq._2848_", "u_apb_regs._244_", "u_seq._2846_", "u_apb_regs._245_", "u_seq._2845_", "u_seq._2843_", "u_seq._2842_", "u_apb_regs._246_", "u_seq._2840_", "u_seq._2839_", "u_apb_regs._247_", "u_seq._2837_", "u_seq._2836_", "u_apb_regs._248_", "u_seq._2834_", "u_apb_regs._249_", "u_seq._2833_", "u_seq._2830_", "u_seq._2828_", "u_apb_regs._250_", "u_seq._2826_", "u_seq._2825_", "u_apb_regs._251_", "u_seq._2918_", "u_seq._2917_", "u_seq._2914_", "u_apb_regs._236_", "u_seq._2913_", "u_seq._2910_", "u_apb_regs._237_", "u_seq._2909_", "u_seq._2906_", "u_apb_regs._238_", "u_seq._2905_", "u_seq._2902_", "u_apb_regs._239_", "u_seq._2901_", "u_seq._2898_", "u_apb_regs._240_", "u_seq._2896_", "u_seq._2893_", "u_seq._2892_", "u_apb_regs._241_", "u_seq._3928_", "u_seq._3927_", "u_apb_regs._211_", "u_apb_regs.frame_height_m1[0]$_DFFE_PP_", "u_apb_regs.frame_height_m1[10]$_DFFE_PP_", "u_apb_regs.frame_height_m1[11]$_DFFE_PP_", "u_apb_regs.frame_height_m1[1]$_DFFE_PP_", "u_apb_regs.frame_height_m1[2]$_DFFE_PP_", "u_apb_regs.frame_height_m1[3]$_DFFE_PP_", "u_apb_regs.frame_height_m1[4]$_DFFE_PP_", "u_apb_regs.frame_height_m1[5]$_DFFE_PP_", "u_apb_regs.frame_height_m1[6]$_DFFE_PP_", "u_apb_regs.frame_height_m1[7]$_DFFE_PP_", "u_apb_regs.frame_height_m1[8]$_DFFE_PP_", "u_apb_regs.frame_height_m1[9]$_DFFE_PP_", "u_apb_regs.frame_width_m1[0]$_DFFE_PP_", "u_apb_regs.frame_width_m1[1]$_DFFE_PP_", "u_apb_regs.frame_width_m1[2]$_DFFE_PP_", "u_apb_regs.frame_width_m1[3]$_DFFE_PP_", "u_apb_regs.frame_width_m1[4]$_DFFE_PP_", "u_apb_regs.frame_width_m1[5]$_DFFE_PP_", "u_apb_regs.frame_width_m1[6]$_DFFE_PP_", "u_apb_regs.frame_width_m1[7]$_DFFE_PP_"]
reason = "the 59 gates of the old next-state cones of the sequencer's frame size registers that the ECO left without a load are removed, and the 20 new flip-flops of the APB side's copy of SIZE join the apb_clk tree on existing leaf nets"

# Bounds from the patch (scripts/eco/cones.py) and the ECO script. Added: the 20 new
# registers and the 195 gates of the copied cones (62 in the APB registers, 133 in the
# sequencer). Removed: the 59 gates of the old cones left without a load. Moved: none.
# Rerouted: the 302 nets whose pins the ECO changes, and the nets of the removed gates
# and those beside the new cells that the router touches, 397 in all in eco-size-01.
[[goal]]
figure = "cells_added"
max = 215

[[goal]]
figure = "cells_removed"
max = 59

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
