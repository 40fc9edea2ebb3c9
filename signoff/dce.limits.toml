# Virdena-DCE deformable convolution engine, one engine of the NPU cluster.
# Limits of the block specification. Implementation settings live in signoff/dce.toml.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed standard cells

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x64 = 3.0 }   # line-buffer macro while accessed, an estimate

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz on both clock pins
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "feat_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "offs_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "psum_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained workload, steady state inside a row
[[goal]]
figure = "bench_cycles_per_pixel"
max = 32.0

# outline fixed at RTL freeze: die 196.29 x 153.36 um (core 191.97 x 149.04 um, 1.29:1,
# 2.16 um margin), which gives the specification's 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 30104
