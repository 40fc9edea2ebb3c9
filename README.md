# dce: deformable convolution engine

`dce` is one deformable convolution engine of the NPU cluster, implemented as a flat ASAP7 hard macro. It computes a 3x3 deformable convolution on signed INT8 feature maps, 8 input channels by 16 output channels per pass, with bilinear sampling at per-tap offsets of up to two pixels. Features, offsets and weights arrive on valid/ready streams and four INT32 partial sums leave per beat. It holds eight fakeram_256x64 line-buffer macros, a 7x7x8 window in flip-flops, nine interpolators and four MAC columns, and runs at `core_clk` = 943 ps (1.06 GHz) with an APB register port on `apb_clk` (200 MHz, asynchronous).

<img src="runs/eco_size_01.png" width="360" alt="routed dce of release 1.3: line-buffer macros in the west corners, window and interpolators in the strip between them, MAC columns in the east half, the size ECO cells in magenta at the south edge">

## Release 1.3

Release 1.3 implements revision 1.3 of Interface, which closes review finding G1: a start request held behind a frame that an APB reset had left without a done could be taken by the core in the first `core_clk` cycles of a second APB reset, after SIZE had already been cleared, so that a 1 x 1 frame ran that software never wrote. The core now copies SIZE from a register of the APB side that only a start write loads and that no reset clears (Plan, Revision 1.3). The RTL and testbench changes are the patch `eco/size/size.patch`, applied after `eco/abort/abort.patch` and `eco/start/start.patch` to a copy of the frozen sources, and the ECO on the release 1.2 database adds 20 scan flip-flops and 195 gates beside the APB registers and the sequencer, removes 59 gates and moves no cell. Its configuration is `signoff/dce_size.toml`, under the same limits, with a `[frozen]` table and goals on the cells and nets that the ECO may touch. Interface now also requires an `apb_clk` period of at least four `core_clk` periods (finding G2), which the rated clocks meet with 5.3.

Release 1.3 is commit `559ecd7` and its run eco-size-02. The commits after `5521b5d`, which holds the RTL, testbench, scripts and configuration of release 1.3, change documents, run records and the written reason of one crossing only. A clean checkout of `559ecd7` with an empty build folder and an empty home folder ran `make signoff SIGNOFF_FLAGS=--release` once, without interruption, in 2 h 56 min: the release 1.0 flow to GDS, the timing ECO, the abort, start and size ECOs, each with its fill, report and GDS, the sign-off, the project's own checks, the views and their read-back, and the make exited with status 0. On the size database `signoff run signoff/dce_size.toml --release` gives **SIGNOFF PASS** at level `dce` in both modes at the slow, typical and fast corners (30 checks passed, `lock`, `frozen`, `goals`, `crossings`, `gatesim` and `record` among them), and no item is pending. The project's own checks pass on it: the four-state simulation, the scan shift through all 16 chains (chain 6 has 490 flip-flops and chain 15 has 78), the SLVT share, the floorplan and scan targets, and idle power on extracted parasitics in both idle cases at SS and TT. `make views` built the hand-off views of that database, and `make views-check` read them back without disagreement. No view carries the checkout path.

**Release 1.3 is signed off.** The release run built the same size database as the development build eco-size-01, whose DEF is byte-identical, and every sign-off figure but the RTL simulation time equals that of eco-size-01, whose `--record` run wrote the `dce_size` rows of `runs/signoff.csv`. The bench sweep `apb_reset_size` fails on release 1.2 at 22 of its 40 points and passes on release 1.3 (record eco-size-01). Commit `d84ae3e` adds the core reset to the written reason of the SIZE crossing in `signoff/dce_size.toml`. No flow step, own check or view reads that file, and `signoff run signoff/dce_size.toml --release` of that commit on the eco-size-02 database gives SIGNOFF PASS with the same figures apart from the RTL simulation time (record signoff-size-01).

## Targets (release 1.3, eco-size-02)

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at 943 ps, SS, 5% OCV, 28 ps uncertainty | slack >= 0 | +15.3 ps (func), +591.1 ps (shift) | eco-size-02 |
| Hold, 8 ps uncertainty, at FF and SS | slack >= 0 | +4.4 ps at FF, +18.6 ps at SS | eco-size-02 |
| Port budgets (feature 425, offsets 380, weights 470, outputs 425 ps, APB 2.5 ns) | met in both modes | met, port register skew 37.6 ps (sign-off limit 47.2 ps) | eco-size-02 |
| Throughput | at most 32 cycles per pixel | 32 | eco-size-02, bench workload |
| SLVT share | at most 32% of cells | 1.17% | eco-size-02, `scripts/checks/vt_share.tcl` |
| Standard-cell idle power, clock running, no valid input | at most 15% of the workload's, SS and TT | 7.52% (`idle`) and 8.17% (`idle_started`) at SS, 5.07% and 5.73% at TT, on extracted parasitics | eco-size-02, `scripts/power/idle_power.sh` |
| Static IR drop, 3 mW per accessed line-buffer macro (an estimate) | within 3% per rail | 1.17% (8.2 mV) | eco-size-02 |
| Outline | about 1.3:1 at 52%, frozen at RTL freeze (die at most 30,104 um2) | die 196.29 x 153.36 um (30,103 um2), core 1.29:1, 52.0% at floorplan, 53.8% final | eco-size-02 |
| Placed cells | about 50,000 (an estimate) | 74,035 (planned size corrected to about 74,000 in the plan) | eco-size-02 |
| Line-buffer macros | eight fakeram_256x64 | eight, four on the north and four on the south edge of the west half | eco-size-02 |
| Routing layers | signals on M1 to M7, M8 and M9 power only | 0 nets above M7, supplies on M9 | eco-size-02 |
| Scan | full scan, 16 chains, shift at 100 MHz | 16 chains with 7,388 flip-flops flushed by simulation (chain 6 has 490 and chain 15 has 78), shift mode timed at 10 ns | eco-size-02, `scripts/checks/scan_shift.sh` |
| Control outputs after reset | never unknown | 16 of 16 known (four-state simulation of the routed netlist) | eco-size-02, `scripts/checks/four_state.sh` |
| DRC, LVS | clean (no class beyond a stock block's) | clean, 0 router violations | eco-size-02 |
| Clock-pin slew at TT | at most 60 ps (sign-off limit for ASAP7) | 51.2 ps | eco-size-02 |
| Power on the workload at TT | no limit | 53.9 mW (26.4 mW macros, 1.08 mW leakage) | eco-size-02 |
| ECO extent (goals of the release 1.3 configuration) | 215 cells added, 59 removed, none moved, 400 nets rerouted at most | 215 added, 59 removed, 0 moved, 397 nets rerouted | eco-size-02 |

## Release 1.2

Release 1.2 implements revision 1.2 of Interface, which closes review finding E7: a short core reset that ends just after a start write let the core take the request that the APB side had cancelled, so that a frame ran while BUSY read 0. The core now reports each reset with a token and takes no start request until the APB side has acknowledged it (Plan, Revision 1.2). The shortest reset pulse on either pin is 1.3 ns, derived in Interface (Minimum reset pulse), in place of the 15 ns that releases 1.0 and 1.1 need. The RTL and testbench changes are the patch `eco/start/start.patch`, applied after `eco/abort/abort.patch` to a copy of the frozen sources, and the ECO on the release 1.1 database adds six flip-flops and 93 gates beside the APB registers and the sequencer, removes 49 gates and moves no cell. Its configuration is `signoff/dce_start.toml`, with a `[frozen]` table and goals on the cells and nets that the ECO may touch.

Release 1.2 is commit `97b8a66` and its run eco-start-02. A clean checkout of that commit with an empty build folder and an empty home folder ran `make signoff SIGNOFF_FLAGS=--release` once, without interruption, in 2 h 2 min: the release 1.0 flow to GDS, the timing ECO, the abort ECO and the start ECO, each with its fill, report and GDS, the sign-off, the project's own checks, the views and their read-back, and the make exited with status 0. On the start database `signoff run signoff/dce_start.toml --release` gives **SIGNOFF PASS** at level `dce` in both modes at the slow, typical and fast corners (30 checks passed, `lock`, `frozen`, `goals`, `crossings` and `gatesim` among them), and no item is pending. The project's own checks pass on it: the four-state simulation, the scan shift through all 16 chains (chain 6 has 490 flip-flops and chain 15 has 58), the SLVT share, the floorplan and scan targets, and idle power on extracted parasitics in both idle cases at SS and TT. `make views` built the hand-off views of that database, and `make views-check` read them back without disagreement. No view carries the checkout path, and two checkouts built the same DEF.

**Release 1.2 is signed off.** The bench test `reset_sweep` fails on release 1.1 in 91 of 411 cases, all in the E7 window, and passes on release 1.2 (record eco-start-01). Worst setup slack at SS and hold slack at FF are those of release 1.1, +15.3 ps and +4.4 ps. `make signoff-1.2` of the release 1.3 commit, on the release 1.2 database of the eco-size-01 build, exited with status 0 in 46 min: SIGNOFF PASS from `signoff/dce_start.toml` (30 passed, `record` among them), the own checks passing and the views under `build/views-1.2/` read back. That database has the cell area, wire length and via count of eco-start-02 (record eco-size-01). Its figures are in `runs/eco_start_02.rst`.

## Release 1.1

Release 1.1 implements revision 1.1 of Interface, which adds the abort interrupt (IRQ_STATUS.ABORT and IRQ_ENABLE.ABORT_EN), as a functional ECO on the final database of release 1.0. The RTL and testbench changes are the patch `eco/abort/abort.patch`, which make applies to a copy of the frozen sources, and the ECO adds two scan flip-flops and 42 gates beside the APB registers, removes 8 gates and moves no cell. Its configuration is `signoff/dce_abort.toml`, under the same limits, with a `[frozen]` table and goals on the cells and nets that the ECO may touch.

Release 1.1 is commit `58e0e65` and its run eco-abort-02. A clean checkout of that commit with an empty build folder ran `make signoff SIGNOFF_FLAGS=--release` once, without interruption: the release 1.0 flow to GDS, the timing ECO, the abort ECO with its fill, report and GDS, the sign-off, the project's own checks, the views and their read-back, and the make exited with status 0. On the abort database `signoff run signoff/dce_abort.toml --release` gives **SIGNOFF PASS** at level `dce` in both modes at the slow, typical and fast corners (30 checks passed, `frozen` and the ECO goals among them), and no item is pending. The project's own checks pass on it: the four-state simulation, the scan shift through all 16 chains (chain 15 has 56 flip-flops), the SLVT share, the floorplan and scan targets, and idle power on extracted parasitics in both idle cases at SS and TT. `make views` built the hand-off views of that database, and `make views-check` read them back without disagreement (both models within 0.03 ps of the flat netlist).

**Release 1.1 is signed off.** The run rebuilt the release 1.0 database and the abort ECO with the same DEF as the development runs route-05 and eco-abort-01, and every sign-off figure but the RTL simulation time equals that of eco-abort-01, whose `--record` run wrote the `dce_abort` rows of `runs/signoff.csv`. The commits after `58e0e65` add release 1.2 beside it and generalize the ECO scripts that release 1.1 shares. From the same release 1.0 database, the abort ECO of `58e0e65` and that of `97b8a66` write byte-identical DEF, and `make signoff-1.1` of `97b8a66` exited with status 0, with SIGNOFF PASS from `signoff/dce_abort.toml` (30 passed), the own checks passing and the views read back (record eco-start-02). `make signoff-1.1` of `559ecd7`, whose configuration carries the SIZE crossing that left the common file, passed the same way on the release 1.1 database of eco-size-01 (record eco-size-02). Its figures are in `runs/eco_abort_02.rst`.

## Release 1.0

Release 1.0 is commit `d4db21b` and its run route-05. A clean checkout of that commit ran `make signoff SIGNOFF_FLAGS=--release` once, without interruption, from synthesis through the timing ECO to the views, and the make exited with status 0. On the final database `signoff run signoff/dce.toml --release` gives **SIGNOFF PASS** at level `dce` in both modes at the slow, typical and fast corners (29 checks passed), and no item is pending. The project's own checks pass on it: the four-state simulation, the scan shift through all 16 chains, the SLVT share, the floorplan and scan targets, and idle power on extracted parasitics in both idle cases. `make views` built the hand-off views from that database, and `make views-check` read them back without disagreement. Both timing models agree with the flat netlist at every port within 0.03 ps.

**Release 1.0 is signed off.** The commits after `d4db21b` leave its RTL, testbench, constraints and flow scripts as they are: they add releases 1.1 and 1.2 beside it, move the shared sections of `signoff/dce.toml` to `signoff/dce.common.toml`, and change documents and records. The command refuses `--record` together with `--release`, so the figures of route-05 were written to `runs/signoff.csv` by a second run of the command, with `--record`, on the same database.

The RTL is frozen at commit `0dc7bbf` (see the plan, RTL freeze), and the outline is frozen at a die of 196.29 x 153.36 um.

The figures of release 1.0 are in its record, `runs/route_05.rst`, and in `runs/signoff.csv`. Release 1.0 is still built and signed off by its own target, `make signoff-1.0`: the release run of `58e0e65` rebuilt its final database with the same DEF as route-05, and `make signoff-1.0` of that commit on the same database (without `--release`) exited with status 0, with SIGNOFF PASS from `signoff/dce.toml` (29 passed, `record` within 2% of route-05), the own checks passing and the views of release 1.0 read back (record eco-abort-02). `make signoff-1.0` of `97b8a66` passed the same way on the release 1.0 database that the release run of release 1.2 rebuilt (record eco-start-02), and `make signoff-1.0` of `559ecd7` on the release 1.0 database of eco-size-01 (record eco-size-02).

## Closed and open

Closed in route-05 for release 1.0, in eco-abort-02 for release 1.1, in eco-start-02 for release 1.2 and in eco-size-02 for release 1.3: setup, hold, port budgets and skew, slew, capacitance and fanout, clock slew, IR drop, DRC, LVS, antennas (the router's check, as the kit gives the sign-off no antenna rules), equivalence, clock-domain crossings, the testbench on RTL and netlists with 100% coverage and mutants, the idle-power limit in both idle cases on extracted parasitics, SLVT share, the floorplan and scan targets, the frozen outline, and the hand-off views with their read-back. Each ECO database also keeps the ports, pins, pin order, outline, placement and clock tree of the release before it, apart from the listed cells.

Open, with none of them failing a check:

- In releases 1.0 to 1.2 a start request that the core takes in the first `core_clk` cycles of an APB reset runs with SIZE already cleared (Design review, G1). Software for them resets the core together with the APB side whenever a start may be pending.
- The sweep `apb_reset_size` covers APB pulses from 1.4 ns before to 0.9 ns after the held frame's last beat, 0.04 ns short of one `core_clk` period after it, because the bench places the `apb_clk` edge inside the interval from the pulse to the next `core_clk` edge and cannot do so for a later offset (a trial at +1.0 ns stalled the bench). It uses one pair of sizes (1 x 1 and 6 x 4), varies the clock phase by choosing the stalled cycle, never holds a SIZE write over the pulse and never combines the APB reset with a core reset.
- Three mutants of the new copy of SIZE, written by hand, survive the bench: loading it without the `rst_n` qualifier, in every cycle out of reset, or on any accepted write. Within the specified bound between the clocks none changes a port, because each changes the copy only while the core takes no request (Plan, Revision 1.3, Frame size copy). The sign-off's draws (default and `--seed 2`) did not land on these lines; the `--seed 2` draw catches 29 of 30 and 20 of 20, and its survivor is the read-network shift-index bit described below.
- The bound of an `apb_clk` period of at least four `core_clk` periods (Design review, G2) is derived in Plan (Revision 1.2) and not simulated, because the bench runs only the rated clocks.

- In releases 1.0 and 1.1 a core reset pulse shorter than about one `apb_clk` period that ends just after a start write lets the core take the request that the APB side cancels (Design review, E7). With them the cluster holds `core_rst_n` for at least 15 ns. The bench test `reset_sweep` of release 1.2 fails on release 1.1 for pulses of 1.3 to 9 ns and passes at 16 ns (record eco-start-01). Release 1.2 fixes it, and Integration gives the 1.3 ns pulse that it needs.
- A second draw of mutants (`--seed 2`) on the release 1.2 bench catches 29 of 30 and 20 of 20 in a development run (record eco-start-02). The survivor is the read-network shift-index bit described below for release 1.1. Two mutants of the core reset synchronizer and one that let the APB side acknowledge a core reset in the cycle in which it first sees it survived the first version of the bench, and are caught by `test_reset_token` in the `apb_reset` run, which measures the core's release cycle through the reset token and reads STATUS.CORE_RESET in each of the first three cycles after an APB reset alone.
- A second draw of mutants (`--seed 2`) on the release 1.1 bench catches 29 of 30 and 19 of 20. The two survivors change no port under the sign-off's simulator: a shift-amount bit in the read network, whose out-of-range index Verilator folds back onto the unchanged byte where four-state semantics would give X, and the reset value of the sequencer's row counter, which is overwritten when a frame is taken, before any use. The bench cannot assert the index's range, because it may not reach inside the design.
- The worst setup path runs from the row 3 channel gate of the window, whose branch stays 33 ps later than its aim (record tree-01). Setup at SS has 15.3 ps of margin.
- Hold at FF has 4.4 ps of margin, so the cluster should time the block flat with its netlist and parasitics.
- `test_reset_token` reads Interface's three `core_clk` cycles of joint reset as counting the edge at which the core leaves reset, and times the release from the bench's own `core_clk` edges, whose first half-period is low. The bench's general STATUS check ignores CORE_RESET for 30 ns after every APB reset, so only the `apb_reset` run checks the two cycles of CORE_RESET after an APB reset alone.
- The timing ECO's detailed router can stop with DRT-1231 on an unchanged scan-enable pin of a mirrored window flip-flop (route-03, route-04). The timing ECO routes from the guides without old wires and keeps its retry (record eco-01), and the functional ECOs keep the same retry. None stopped in route-05, eco-abort-01, eco-abort-02, eco-start-01 or eco-start-02.
- The read-back leaves out the reset ports and the clock-tree-path arcs of the clock pins, whose model arcs stay nominal, and input slews other than an ideal edge (record views-03).
- Paths through the line-buffer macros rest on a typical-only timing view with a doubled derate, and their 3 mW in the IR and power analysis is an estimate (Integration, Estimates).

The run records, with their commits, are in `runs/` (`runs/runs.rst`), with report excerpts of the release 1.0 run in `runs/route_05_excerpts.txt`, the ECO's development record in `runs/eco_abort_01.rst`, the release 1.1 run in `runs/eco_abort_02.rst` with its excerpts in `runs/eco_abort_02_excerpts.txt`, the start ECO's development record in `runs/eco_start_01.rst`, the release 1.2 run in `runs/eco_start_02.rst` with its excerpts in `runs/eco_start_02_excerpts.txt` and the paths through the new registers in `runs/eco_start_02_paths.txt`, the development build of release 1.3 in `runs/eco_size_01.rst` with its excerpts in `runs/eco_size_01_excerpts.txt` and the paths through the new registers in `runs/eco_size_01_paths.txt`, and the release 1.3 run in `runs/eco_size_02.rst`, whose excerpts and paths are those files line for line.

## Tools

The project needs the installed `signoff` command (the sign-off: only its SIGNOFF PASS signs the block off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, jq and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: the lock check, the function group with coverage and mutants, the release 1.3 bench on its patched copy, COLUMNS lint, four-state simulation, the flow through global placement with its checks, the early sign-off of the placed database, floorplan and scan targets, scan shift |
| `make place`, `make final` | synthesis to placement, or on through the clock tree and routing to GDS, under `build/flow/` |
| `make eco` | the timing ECO of the routed database (flow variant `eco`, the final database of release 1.0) with its report and GDS |
| `make abort` | release 1.1: the patch in `eco/abort/` applied to a copy under `build/abort/src`, its synthesis, the abort ECO on the release 1.0 database and its fill, report and GDS (flow variant `abort`) |
| `make start` | release 1.2: both patches applied to a copy under `build/start/src`, its synthesis, the start ECO on the release 1.1 database and its fill, report and GDS (flow variant `start`) |
| `make size` | release 1.3: the three patches applied to a copy under `build/size/src`, its synthesis, the size ECO on the release 1.2 database and its fill, report and GDS (flow variant `size`) |
| `make views` | the hand-off views of the release 1.3 database under `build/views/`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC by mode |
| `make views-check` | reads the views back as the cluster will and stops at the first disagreement |
| `make idle-power` | idle power at SS and TT on the placed netlist, an estimate on placement parasitics (the routed database is measured on extracted parasitics by `make signoff`) |
| `make signoff` | release 1.3 from a clean checkout: the release 1.0 flow, the timing ECO, the abort, start and size ECOs, `signoff/dce_size.toml`, the project's own checks, the views and their read-back (hours; outside CI) |
| `make signoff-1.2` | release 1.2, with `signoff/dce_start.toml` and its views under `build/views-1.2/` |
| `make signoff-1.1` | release 1.1, with `signoff/dce_abort.toml` and its views under `build/views-1.1/` |
| `make signoff-1.0` | release 1.0 alone, with `signoff/dce.toml` and its views under `build/views-1.0/` |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars, which compare the main figures with `runs/signoff.csv` |
| `signoff run signoff/dce.toml --only design,bench` | the release 1.0 testbench on the frozen RTL |
| `signoff run signoff/dce_abort.toml --only design,bench` | the release 1.1 testbench on the patched copy (after `make abort-source`) |
| `signoff run signoff/dce_start.toml --only design,bench` | the release 1.2 testbench on the patched copy (after `make start-source`) |
| `signoff run signoff/dce_size.toml --only design,bench` | the release 1.3 testbench on the patched copy (after `make size-source`) |

Every flow stage runs only when the content of its inputs has changed (`scripts/stages.py`, stamps under `build/stamps/`), so a new checkout with a recovered build folder reuses the databases it holds.

`build/` holds every product and is never committed. The interface is specified in `doc/interface.rst`, the plan in `doc/plan.rst`, and the review of the plan in `doc/design_review.rst`.
