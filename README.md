# dce: deformable convolution engine

`dce` is one deformable convolution engine of the NPU cluster, implemented as a flat ASAP7 macro. It computes a 3x3 deformable convolution on signed INT8 feature maps, 8 input channels by 16 output channels per pass, with bilinear sampling at per-tap offsets of up to two pixels. Features, offsets and weights arrive on valid/ready streams and four INT32 partial sums leave per beat. It holds eight fakeram_256x64 line-buffer macros, a 7x7x8 window in flip-flops, nine interpolators and four MAC columns, and runs at `core_clk` = 943 ps (1.06 GHz) with an APB register port on `apb_clk` (200 MHz, asynchronous).

<img src="runs/route_03.png" width="360" alt="routed dce: line-buffer macros in the west corners, window and interpolators in the strip between them, MAC columns in the east half">

The routed database of run route-03 gives **SIGNOFF PASS** in both modes at the slow, typical and fast corners, and the project's own checks pass on it. route-03 is `make signoff` on a clean checkout of commit `8b63192`, whose timing ECO stopped once in detailed routing; the ECO script was then fixed (commit `6d5aa7d`) and the same checkout finished the run from the ECO stage on. An uninterrupted `make signoff` of the present commit has not been run yet. The figures are recorded in `runs/signoff.csv`, and `signoff/pending` is empty.

The RTL is frozen at commit `0dc7bbf` (see the plan, RTL freeze). A later RTL change needs a reason from a report, a review finding or a failing test.

## Targets

| Target | Limit (specification) | Measured | Run |
|---|---|---|---|
| Setup, 943 ps, slow corner | slack >= 0 | +4.4 ps (sign-off) | route-03 |
| Hold, fast and slow corner | slack >= 0 | +4.5 ps at FF, +14.1 ps at SS (sign-off) | route-03 |
| Throughput | at most 32 cycles per pixel | 32 | bench workload run |
| SLVT share | at most 32% of cells | 1.19% (878 of 73,829 cells) | route-03, `scripts/checks/vt_share.tcl` |
| Standard-cell idle power | at most 15% of the workload's | 6.98% at SS, 4.48% at TT (routed netlist, placement parasitics, an estimate) | route-03, `scripts/power/idle_power.sh` |
| Static IR drop | within 3% per rail | 1.19% (8.3 mV) | route-03 |
| Outline | about 1.3:1 at 52% | core 192.0 x 149.0 um (1.29:1), 52.0% placed, 53.7% final | route-03 |
| Placed cells | about 50,000 (an estimate) | 73,829 in the final database | route-03 |
| DRC, LVS | clean | clean (0 beyond the stock markers) | route-03 |
| Clock-pin slew at TT | at most 60 ps (sign-off limit for ASAP7) | 54.2 ps | route-03 |
| Port register skew at SS | within 47.2 ps of the mean (sign-off limit for ASAP7) | 31.5 ps | route-03 |

The run records, with their commits, are in `runs/` (`runs/runs.rst`), with report excerpts of the routed runs (`runs/route_03_excerpts.txt`). Items that a run fails stand in `signoff/pending` with their figures.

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
| `make signoff SIGNOFF_FLAGS=--record` | the same, and the sign-off figures are written to `runs/signoff.csv`, which later runs are compared with |
| `signoff run signoff/dce.toml --only design,bench` | the testbench on the RTL |

`build/` holds every product and is never committed. The interface is specified in `doc/interface.rst`, the plan in `doc/plan.rst`, and the review of the plan in `doc/design_review.rst`.
