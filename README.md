# Mazama-SF snoop filter slice

`sf_slice` is one snoop filter slice of a 32-core server processor, implemented in ASAP7 at 900 MHz. It tracks which cores hold each of 8,192 lines in a 16-way, 512-set tag array of 16 SRAM macros, answers every coherent lookup with hit, the sharers to snoop and the transaction ID, and sends back-invalidations for displaced lines through an eviction tracker with per-class token buckets. Four QoS classes share the ways by quotas that firmware sets over AXI4-Lite from the counters of a utility monitor.

![Routed layout](runs/008-routed.png)

The picture is the flow's final report image of run 008's routed database. It shows the tag macros in two rows with their channel logic between facing macros, the rank and monitor macros on the west side, and the spine between the rows, spread into the north-east corner.

## Status

The design is not signed off. Run 008 rebuilt revision A from an empty build folder to GDS, and `make signoff` ran to a verdict on its routed layout: the sign-off command passed 23 checks, LVS, equivalence, the RTL comparison, gate-level simulation, crossings, power and routing among them, and failed six: setup and hold, slew, port skew, IR drop, two DRC rules of the power grid, and the record of figures (SIGNOFF FAIL). The figures are in `runs/008-full-pass.rst`.

Since then:

- The power grid was rebuilt (run 009: 0.94% and 1.30% drop on run 008's routed database with only the grid replaced). The grid alone, streamed to GDS, breaks no DRC rule beyond those that stock blocks break (run 013).
- Review case 21 is fixed in the RTL, which reopened the freeze: a class at its cap now stops only its own allocating reads, and the new per-core output `req_stop` lets the requester hold them back. The other classes keep one lookup every two cycles (`capped_class`, 2.000 cycles, against 2.913 before).
- Both clock trees are built by the flow's own script instead of the tree builder (run 014). On run 010's placement they read 302.6 ps on `clk` and 342.0 ps on `ctl_clk` at SS on the tree database, against caps of 350 and 420 ps, where the builder's tree read 484.4 ps.
- Run 016 rebuilt revision A from synthesis with the new RTL and clock trees up to global routing. It is the first layout of the RTL as it now stands. No layout of either has been detail-routed and extracted yet.
- The timing ECO now routes only the changed nets, in a window of the layout with every other net held (run 015), but its first pass still takes 23 to 31 minutes on a die-wide patch, and the run stopped before the fill.
- Revision B is written as an ECO on the routed base (`make eco-b`, `signoff/sf_slice_eco.toml`) and was tried on run 008's routed layout (run 016): all 91 pins moved, 13 of 85,900 cells resized or moved against a limit of 3%, the changed nets routed in 7.5 minutes; the sign-off command's equivalence, frozen and placement checks pass on it. It has not run on a base of the current RTL, and `make signoff` does not build it yet.
- CI runs its parts side by side in about 28 minutes (43 before).

Every miss is listed in `signoff/pending`, which also holds the misses of the project's own scripts under keys without a colon.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | WNS -84.3 ps in `func` at SS with extracted parasitics, 530 of 23,975 endpoints: missed (run 008, the RTL before the class stop). The current RTL reads -5.6 ps at 6 endpoints at global route, in the flow's view; not yet routed | runs 008 and 017 |
| Hold | 8 ps uncertainty at SS and FF | -13.6 ps at FF in every mode, 56 endpoints at SRAM data inputs: missed (run 008). +10.0 ps at global route on the current RTL | runs 008 and 017 |
| Insertion delay | 350 ps on clk, 420 ps on ctl_clk | 529.0 ps on clk: missed, with the tree builder's tree on run 008's routed layout. The own trees read 299.5 ps on clk (214.9 ps at FF) and 361.3 ps on ctl_clk at SS on the tree database of the current RTL, with placement parasitics; not yet routed | run 008 `make clock-report-final`; run 017 `make clock-report` |
| Port registers | within 55.6 ps of the mean arrival on clk | +84.4 ps at SS on run 008's routed layout: missed. -48.7 ps at SS with the own trees on the tree database of the current RTL (a reset synchronizer beside the clock pin); -27.3 ps with every route from the root given the same repeater count, in a tree-stage trial on run 017's placement | runs 008, 017 and 014 (trial M) |
| Lookup rate | one lookup every 2 cycles | 2.000 cycles | bench `workload` in `signoff --only lock,design,bench,mutants,coverage` on commit 3db921d with the review runs of commit 242f4f9 |
| Back-invalidation rate | one every 7 cycles, 200-cycle acknowledge round trip | 6.574 cycles | the same run |
| Request to response | at most 6 cycles | 5 cycles, both arrival parities | the same run |
| Placed cells | about 50,000 | 85,269 placed with the taps, 85,900 routed in run 008 with fill excluded (the planned size is corrected, see run 001) | runs 017 and 008 |
| Starting utilization | 53% at about 1.3:1 | 54.0%, core 310.8 x 239.0 um, 1.301:1 | run 001 |
| SLVT share | at most 25% of cells | 9.5% of 85,900 cells routed (run 008, `make check-vt`); 6.0% after placement in run 017 | runs 008 and 017 |
| Mutants | 85% of 30, 70% of 20 in control logic | 93.3% (28 of 30), 95% (19 of 20) with the review bench; 86.7% and 85% by the main bench alone, which binds at a release. Three survivors change nothing the ports can show (see the verification document) | the same run |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches by the main bench | the same run |
| Throughput with one class at its cap | one lookup every 2 cycles for the other classes | 2.000 cycles with the requester following `req_stop` (2.913 before the class stop was built) | `make review`, run `capped_class` |
| RTL against netlist, equivalence, structure, crossings | pass | pass on run 008's routed layout; the eight netlist checks of the sign-off command, gate-level simulation and the RTL comparison among them, pass on run 017's globally routed database of the current RTL, with the cloned clock gates | runs 008 and 017 |
| Gate-level simulation | the bench passes on the synthesized and final netlists | pass (22 of 22 items) | run 008, `make signoff` |
| Static IR drop | at most 3% per rail | 5.70% on VDD, 4.88% on VSS on run 008's routed layout: missed; 0.94% and 1.30% with the new grid in its place | run 008 `make signoff`; run 009 `make grid-trial` |
| DRC and LVS | clean | LVS pass; DRC: 179 and 81 markers of two rules at the first grid's stacked vias, in 160 of 800 windows: missed (run 008). The new grid alone breaks no rule beyond those that stock blocks break (run 013); no routed layout of it has been checked | runs 008 and 013 |

## Tools

You need the installed `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. You also need OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, and for the protocol models the Debian package `rumur`.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command that CI runs: sign-off of lock, design, bench, mutants and coverage, the four-state checks, and the flow through placement with its own checks and `signoff run --early`, side by side on 15 cores. The flow runs as the variant `ci`, whose global placement is neither timing- nor routability-driven, since no CI check judges timing or congestion; each step's log is in `build/ci` |
| `make bench` | Builds the testbench with Verilator and runs its eleven runs |
| `make review` | Builds the directed review-case bench and runs its ten runs, among them `capped_class`, `capped_ignore` and `behind_s3` for the class stop and four runs written for surviving mutants |
| `make model` | Runs the two Murphi protocol models (outside CI) |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make report-place` | Timing, size and threshold-voltage share of the placed design |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make cts`, `make route`, `make finish` | Clock trees, the control clock path repair and hold repair in shift and capture, global and detailed routing, final database and GDS |
| `make clock-report` | Insertion delay and port-register skew of both clocks at both corners |
| `make xcheck`, `make scan-shift`, `make check-vt` | Four-state reset check, scan shift through every chain, SLVT share |
| `make signoff` | Rebuilds revision A from the sources to GDS, closes it by the timing ECO (`make eco`), builds revision B from the closed layout (`make eco-b`), then runs the sign-off command, the views and the own checks of both revisions side by side, each with its log in `build/signoff_steps`. `SIGNOFF_RECORD=--record` writes the figures of both into `runs/signoff.csv`. It takes hours and runs outside CI |
| `make grid-trial` | Replaces the power grid of a routed database with the one that `flow/pdn.tcl` builds and runs the sign-off command's drop analysis on it, to judge a grid before a full run |
| `make bumps` | Writes the supply bump points of the sign-off configuration from the grid's M9 straps |
| `make eco` | Timing ECO on the routed layout with its extraction, as the flow variant `eco`, in one pass for each mode of `ECO_MODES` (flow, shift, capture): the flow's pass repairs slew, setup and hold, the test-mode passes repair only the hold misses of the test clocking. Each pass repairs and places, routes only the changed nets in a window of the layout with every other net held, splices them back, fills and extracts; a pass that changes no cell keeps its input. The result is revision A's signed-off layout, which `signoff run signoff/sf_slice.toml` judges (`-D variant=base` judges the routed layout before it). `make eco-check` counts the router's own violations in given windows of the base and ECO layouts, as a guide for the ECO only |
| `make eco-b` | Revision B (`sf_slice_eco`) as an ECO on revision A's closed layout: the back-invalidate and acknowledge pins move to the north edge, their paths are repaired, and only the changed nets are routed; `ECO_B_BASE` names another routed base. `signoff run signoff/sf_slice_eco.toml` judges it against the locked limits, its own targets and a frozen table of the base |
| `make port-report` | Worst slack of each port group at one corner, for the revision B budgets |
| `make views`, `make views-b` | Hand-off views of the signed-off layout of revision A or B, into `build/views/revision_a` or `revision_b`: GDS, netlist, LEF abstract, SDC of each mode, and SPEF and Liberty timing model for SS and FF |
| `make clock-report-final`, `make clock-report-b` | Insertion delay and port-register skew of both clocks on the routed layout of revision A or B, with its final extraction |
| `make check-floorplan-final`, `make check-floorplan-b` | Floorplan, pin sides and order, scan chains and wiring layers of the routed layout of revision A or B |
| `make check-vt-b`, `make scan-shift-b`, `make picture-b` | SLVT share, scan shift through every chain and layout picture of revision B |
| `make eco-share` | Share of standard cells that revision B's ECO added, resized or moved, against 3% of the base's; `make eco-share-fault` shows it failing on a copy with 5% moved |

`build/` holds every result. It is not part of the repository, so you can make it a link to a folder elsewhere before the first build.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking testbenches, the vector generator, own SRAM models, simulation models of the two kit cells used in the RTL |
| `tests/` | Test inputs that the project writes (`tests/cases/`, among them the vector file that `tb/gen_vectors.py` makes) and the bad inputs that each own check was seen to fail on (`tests/faults/`). No file in it is taken from elsewhere |
| `model/` | Python reference model |
| `protocol/` | Murphi models of the message protocol and of the pipeline |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | ORFS configuration and the floorplan, pin, power grid, scan and clock tree scripts |
| `scripts/` | Own checks and reports |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Plan, interface specification, design review, protocol models |
| `runs/` | Run table and records |
