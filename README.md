# dce: deformable convolution engine

`dce` is one deformable convolution engine of the NPU cluster, implemented as a flat ASAP7 hard macro. It computes a 3x3 deformable convolution on signed INT8 feature maps, 8 input channels by 16 output channels per pass, with bilinear sampling at per-tap offsets of up to two pixels. Features, offsets and weights arrive on valid/ready streams and four INT32 partial sums leave per beat. It holds eight fakeram_256x64 line-buffer macros, a 7x7x8 window in flip-flops, nine interpolators and four MAC columns, and runs at `core_clk` = 943 ps (1.06 GHz) with an APB register port on `apb_clk` (200 MHz, asynchronous).

<img src="runs/route_05.png" width="360" alt="routed dce: line-buffer macros in the west corners, window and interpolators in the strip between them, MAC columns in the east half">

## Release 1.0

Release 1.0 is commit `d4db21b` and its run route-05. A clean checkout of that commit ran `make signoff SIGNOFF_FLAGS=--release` once, without interruption, from synthesis through the timing ECO to the views, and the make exited with status 0. On the final database `signoff run signoff/dce.toml --release` gives **SIGNOFF PASS** at level `dce` in both modes at the slow, typical and fast corners (29 checks passed), and no item is pending. The project's own checks pass on it: the four-state simulation, the scan shift through all 16 chains, the SLVT share, the floorplan and scan targets, and idle power on extracted parasitics in both idle cases. `make views` built the hand-off views from that database, and `make views-check` read them back without disagreement. Both timing models agree with the flat netlist at every port within 0.03 ps.

**Release 1.0 is signed off.** The commits after `d4db21b` change only the documents and the run records in `runs/`. The command refuses `--record` together with `--release`, so the figures of route-05 were written to `runs/signoff.csv` by a second run of the command, with `--record`, on the same database.

The RTL is frozen at commit `0dc7bbf` (see the plan, RTL freeze), and the outline is frozen at a die of 196.29 x 153.36 um.

## Targets

Every figure is from the final database of route-05 unless the run column says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at 943 ps, SS, 5% OCV, 28 ps uncertainty | slack >= 0 | +15.3 ps (func), +682.4 ps (shift) | route-05 |
| Hold, 8 ps uncertainty, at FF and SS | slack >= 0 | +4.4 ps at FF, +18.6 ps at SS | route-05 |
| Port budgets (feature 425, offsets 380, weights 470, outputs 425 ps, APB 2.5 ns) | met in both modes | met, port register skew 37.0 ps (sign-off limit 47.2 ps) | route-05 |
| Throughput | at most 32 cycles per pixel | 32 | route-05, bench workload |
| SLVT share | at most 32% of cells | 1.17% | route-05, `scripts/checks/vt_share.tcl` |
| Standard-cell idle power, clock running, no valid input | at most 15% of the workload's, SS and TT | 7.47% (`idle`) and 8.11% (`idle_started`) at SS, 5.02% and 5.68% at TT, on extracted parasitics | route-05, `scripts/power/idle_power.sh` |
| Static IR drop, 3 mW per accessed line-buffer macro (an estimate) | within 3% per rail | 1.17% (8.2 mV) | route-05 |
| Outline | about 1.3:1 at 52%, frozen at RTL freeze (die at most 30,104 um2) | die 196.29 x 153.36 um (30,103 um2), core 1.29:1, 52.0% at floorplan, 53.7% final | route-05 |
| Placed cells | about 50,000 (an estimate) | 73,793 (planned size corrected to about 74,000 in the plan) | route-05 |
| Line-buffer macros | eight fakeram_256x64 | eight, four on the north and four on the south edge of the west half | route-05 |
| Routing layers | signals on M1 to M7, M8 and M9 power only | 0 nets above M7, supplies on M9 | route-05 |
| Scan | full scan, 16 chains, shift at 100 MHz | 16 chains flushed by simulation, shift mode timed at 10 ns | route-05, `scripts/checks/scan_shift.sh` |
| Control outputs after reset | never unknown | 16 of 16 known (four-state simulation of the routed netlist) | route-05, `scripts/checks/four_state.sh` |
| DRC, LVS | clean (no class beyond a stock block's) | clean, 0 router violations | route-05 |
| Clock-pin slew at TT | at most 60 ps (sign-off limit for ASAP7) | 51.2 ps | route-05 |
| Power on the workload at TT | no limit | 53.9 mW (26.4 mW macros, 1.08 mW leakage) | route-05 |

## Closed and open

Closed in route-05: setup, hold, port budgets and skew, slew, capacitance and fanout, clock slew, IR drop, DRC, LVS, antennas (the router's check, as the kit gives the sign-off no antenna rules), equivalence, clock-domain crossings, the testbench on RTL and netlists with 100% coverage and mutants, the idle-power limit in both idle cases on extracted parasitics, SLVT share, the floorplan and scan targets, the frozen outline, and the hand-off views with their read-back.

Open, with none of them failing a check:

- The worst setup path runs from the row 3 channel gate of the window, whose branch stays 33 ps later than its aim (record tree-01). Setup at SS has 15.3 ps of margin.
- Hold at FF has 4.4 ps of margin, so the cluster should time the block flat with its netlist and parasitics.
- The ECO's detailed router can stop with DRT-1231 on an unchanged scan-enable pin of a mirrored window flip-flop (route-03, route-04). The ECO routes from the guides without old wires and keeps its retry (record eco-01). It did not stop in route-04e or route-05.
- The read-back leaves out the reset ports and the clock-tree-path arcs of the clock pins, whose model arcs stay nominal, and input slews other than an ideal edge (record views-03).
- Paths through the line-buffer macros rest on a typical-only timing view with a doubled derate, and their 3 mW in the IR and power analysis is an estimate (Integration, Estimates).

The run records, with their commits, are in `runs/` (`runs/runs.rst`), with report excerpts of the release run in `runs/route_05_excerpts.txt`.

## Tools

The project needs the installed `signoff` command (the sign-off: only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, jq and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: function group with coverage and mutants, COLUMNS lint, four-state simulation, the flow through global placement with its checks, the early sign-off of the placed database, floorplan and scan targets, scan shift |
| `make place`, `make final` | synthesis to placement, or on through the clock tree and routing to GDS, under `build/flow/` |
| `make eco` | the timing ECO of the routed database (flow variant `eco`, the final database) with its report and GDS |
| `make views` | the hand-off views of the final database under `build/views/`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode |
| `make views-check` | reads the views back as the cluster will and stops at the first disagreement |
| `make idle-power` | idle power at SS and TT on the placed netlist, an estimate on placement parasitics (the routed database is measured on extracted parasitics by `make signoff`) |
| `make signoff` | the whole flow to GDS with the ECO, the sign-off command, the project's own checks, the views and their read-back (hours; outside CI) |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars, which compare the main figures with `runs/signoff.csv` |
| `make signoff SIGNOFF_FLAGS=--record` | the same, and the sign-off figures are written to `runs/signoff.csv` (the command takes `--record` only without `--release`) |
| `signoff run signoff/dce.toml --only design,bench` | the testbench on the RTL |

`build/` holds every product and is never committed. The interface is specified in `doc/interface.rst`, the plan in `doc/plan.rst`, and the review of the plan in `doc/design_review.rst`.
