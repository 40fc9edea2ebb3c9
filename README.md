# dce: deformable convolution engine

`dce` is one deformable convolution engine of the NPU cluster, implemented as a flat ASAP7 macro. It computes a 3x3 deformable convolution on signed INT8 feature maps, 8 input channels by 16 output channels per pass, with bilinear sampling at per-tap offsets of up to two pixels. Features, offsets and weights arrive on valid/ready streams and four INT32 partial sums leave per beat. It holds eight fakeram_256x64 line-buffer macros, a 7x7x8 window in flip-flops, nine interpolators and four MAC columns, and runs at `core_clk` = 943 ps (1.06 GHz) with an APB register port on `apb_clk` (200 MHz, asynchronous).

<img src="runs/route_02.png" width="360" alt="routed dce: line-buffer macros in the west corners, window and interpolators in the strip between them, MAC columns in the east half">

The block is **not signed off**. Its latest routed database (route-02, the timing ECO of a clean-checkout `make signoff`) meets setup and hold at every corner and passes DRC, LVS, IR drop, power, equivalence and the bench, but misses three limits: the skew of one port register against the clock mean (59 ps against 47), the clock-pin slew of eight registers at the typical corner (67 ps against 60), and the data slew of one select net (354 ps against 320). The flow changes that address them are in the run after route-02, and no run has been recorded with `--record` yet.

The RTL is frozen at commit `0dc7bbf` (see the plan, RTL freeze). A later RTL change needs a reason from a report, a review finding or a failing test.

## Targets

| Target | Limit (specification) | Measured | Run |
|---|---|---|---|
| Setup, 943 ps, slow corner | slack >= 0 | +7.9 ps (sign-off) | route-02 |
| Hold, fast and slow corner | slack >= 0 | +9.1 ps at FF, +25.4 ps at SS (sign-off) | route-02 |
| Throughput | at most 32 cycles per pixel | 32 | bench workload run |
| SLVT share | at most 32% of cells | 1.39% (1,029 of 74,025 cells) | route-02, `scripts/checks/vt_share.tcl` |
| Standard-cell idle power | at most 15% of the workload's | 7.18% at SS, 4.59% at TT (routed netlist, placement parasitics, an estimate) | route-02, `scripts/power/idle_power.sh` |
| Static IR drop | within 3% per rail | 1.18% (8.3 mV) | route-02 |
| Outline | about 1.3:1 at 52% | core 192.0 x 149.0 um (1.29:1), 52.0% placed, 53.8% final | route-02 |
| Placed cells | about 50,000 (an estimate) | 74,025 in the final database | route-02 |
| DRC, LVS | clean | clean (0 beyond the stock markers) | route-02 |
| Clock-pin slew at TT | at most 60 ps (sign-off limit for ASAP7) | 66.9 ps on 8 pins | route-02 |
| Port register skew at SS | within 47 ps of the mean (sign-off limit for ASAP7) | 59.2 ps on 1 of 1,211 registers | route-02 |
| Data slew at SS | at most 320 ps (Liberty) | 354 ps on 49 pins | route-02 |

The run records, with their commits, are in `runs/` (`runs/runs.rst`). Items that a run fails stand in `signoff/pending` with their figures.

## Tools

The project needs the installed `signoff` command (the sign-off: only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, jq and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function group with coverage and mutants, COLUMNS lint, four-state simulation, the flow through global placement with its checks, the early sign-off of the placed database, floorplan and scan targets, scan shift |
| `make place`, `make final` | synthesis to placement, or on through the clock tree and routing to GDS, under `build/flow/` |
| `make eco` | the timing ECO of the routed database (flow variant `eco`, the final database) with its report and GDS |
| `make views` | the hand-off views of the final database under `build/views/`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode |
| `make idle-power` | idle-power estimate at SS and TT on the placed netlist |
| `make signoff` | the whole flow to GDS with the ECO, the sign-off command and the project's own checks on the final database (hours; outside CI) |
| `signoff run signoff/dce.toml --only design,bench` | the testbench on the RTL |

`build/` holds every product and is never committed. The interface is specified in `doc/interface.rst`, the plan in `doc/plan.rst`, and the review of the plan in `doc/design_review.rst`.
