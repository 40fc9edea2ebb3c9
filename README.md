# dce: deformable convolution engine

`dce` is one deformable convolution engine of the NPU cluster, implemented as a flat ASAP7 macro. It computes a 3x3 deformable convolution on signed INT8 feature maps, 8 input channels by 16 output channels per pass, with bilinear sampling at per-tap offsets of up to two pixels. Features, offsets and weights arrive on valid/ready streams and four INT32 partial sums leave per beat. It holds eight fakeram_256x64 line-buffer macros, a 7x7x8 window in flip-flops, nine interpolators and four MAC columns, and runs at `core_clk` = 943 ps (1.06 GHz) with an APB register port on `apb_clk` (200 MHz, asynchronous).

<img src="runs/route_01.png" width="360" alt="routed dce: line-buffer macros in the west corners, window and interpolators in the strip between them, MAC columns in the east half">

The block is **not signed off**. Its first routed database (route-01) passes every sign-off check but four: setup at the slow corner misses by 13.8 ps on two endpoints, four clock pins have 61 ps of slew at the typical corner against 60, the scan outputs lacked port buffers (added since), and no run has been recorded yet. These stand in `signoff/pending`.

## Targets

| Target | Limit (specification) | Measured | Run, commit |
|---|---|---|---|
| Setup, 943 ps, slow corner | slack >= 0 | -13.8 ps on 2 of 15,368 endpoints (sign-off); +2.32 ps placed with the present RTL | route-01 (`b027895`); place-03 (RTL of `166f0f7`) |
| Hold, fast and slow corner | slack >= 0 | +0.35 ps at FF, +8.4 ps at SS | route-01 |
| Throughput | at most 32 cycles per pixel | 32 | bench workload run |
| SLVT share | at most 32% of cells | 1.75% (1,363 of 77,752 cells) | route-01, `scripts/checks/vt_share.tcl` |
| Standard-cell idle power | at most 15% of the workload's | 7.60% at SS, 5.00% at TT (routed netlist with the tree, placement parasitics, an estimate) | power-02 (route-01) |
| Static IR drop | within 3% per rail | 1.24% (8.7 mV) | route-01 |
| Outline | about 1.3:1 at 52% | core 192.1 x 149.0 um (1.29:1), 52.2% placed, 54.7% routed | place-02, route-01 |
| Placed cells | about 50,000 (an estimate) | 77,752 routed, with 4,892 hold buffers | route-01 |
| DRC, LVS | clean | clean (0 beyond the stock markers) | route-01 |
| Clock-pin slew at TT | at most 60 ps (sign-off limit for ASAP7) | 61.2 ps on 4 pins | route-01 |

Open items with their figures stand in `signoff/pending`, and the run records are in `runs/` (`runs/runs.rst`).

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
