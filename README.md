# Mazama-SF snoop filter slice

`sf_slice` is one snoop filter slice of a 32-core server processor, implemented in ASAP7 at 900 MHz. It tracks which cores hold each of 8,192 lines in a 16-way, 512-set tag array of 16 SRAM macros, answers every coherent lookup with hit, the sharers to snoop and the transaction ID, and sends back-invalidations for displaced lines through an eviction tracker with per-class token buckets. Four QoS classes share the ways by quotas that firmware sets over AXI4-Lite from the counters of a utility monitor.

![Routed layout of revision A](runs/021-routed.png)

The picture is the flow's final routing image of run 021's closed layout of revision A, scaled down: the tag macros in two rows with their channel logic between facing macros, the rank and monitor macros on the west side, the spine between the rows, spread into the north-east corner, and the clock pin among the south pins.

## Status

**Neither revision is signed off.** Run 021 (record `runs/021-closing-run.rst`) rebuilt revision A from the clock tree stage on, with the tree's new span limits, closed it by the timing ECO in four passes, built revision B from it, and ran the sign-off command on revision A and the own checks of both. Synthesis, floorplan and placement were taken from run 020's build folder, since their inputs have not changed since. The tree stage to GDS took 2 h 19 min at 12 threads, the ECO's four passes about 2 hours (one pass failed and ran again after a fix). The sign-off command on revision A gave SIGNOFF OPEN: 23 checks passed, and routing, DRC, LVS, slack and electrical are open, each failing only on items of `signoff/pending`. Against run 020:

- **Clock slew:** passes; the sign-off's clock check passed all 18 items (run 020: 91 of 10,318 register clock pins over 60 ps at TT). The tree stage now cuts each clock gate's, leaf buffer's and tap's group of loads until they span at most 45, 60 and 80 um; on the routed layout every register clock driver gives at most 48.6 ps at TT (run 020: 176.8 ps). The insertion delay of `clk` fell to 287.0 ps at SS (run 020: 348.9 ps against 350 ps).
- **Setup:** -11.9 ps at SS in `func` at 1 of 24,596 endpoints (run 020: -37.9 ps at 63). The ECO's new last pass repaired the first pass's changes on their extraction (-82.6 ps before it), but judged its own changes without parasitics.
- **Slew:** 7 pins over 320 ps at SS (run 020: 15), the worst 425 ps at a buffer that the last pass added, for the same reason.
- **LVS:** 1 short (run 020: 7). The ECO now releases and routes again each held net whose M1 or M2 wiring lies over a cell that it placed.
- **Routing and DRC:** 205 router rule violations (run 020: 129), each between a net that the ECO routed or released and one that it held as special wiring, against which its route session checks fewer rules, so that the session itself ended with none. The DRC deck finds 27 markers of M4.S.2, M2.S.6 and M4.S.1 at the same kind of places (run 020: 22).

Hold passes in every mode at every corner, as do the port registers (within 48.2 ps of the mean arrival at SS against 55.6 ps), static IR drop, equivalence, structure, crossings, placement, macros and the corners; every own check of revision A passed. Revision B was built from the closed layout by its own ECO: the 91 pins moved to the north edge, no cell changed (0% against 3%), and its 91 nets were routed in a window in 7.9 minutes with no violation; its own checks passed. Its sign-off run was stopped after 7 minutes to leave the machine to revision A's within the session, so revision B has no verdict from run 021; run 020's (SIGNOFF FAIL on revision A's classes) is the latest.

The sign-off figures in `runs/signoff.csv` are recorded by the sign-off command with `--record`: revision A's rows come from run 021, revision B's from run 020. A later run is compared against them within 2%.

Every miss is listed in `signoff/pending`, which also holds the misses of the project's own scripts under keys without a colon.

| Target | Specification | Revision A, run 021 | Revision B, run 020 (own checks: run 021) |
| --- | --- | --- | --- |
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, setup in every mode | -11.9 ps in `func` at SS, 1 of 24,596 endpoints: missed (sign-off, closed layout) | -37.9 ps in `func` at SS, 63 endpoints, revision A's own paths: missed; the moved pins' paths pass (sign-off) |
| Hold | at SS, TT and FF in every mode | pass (sign-off) | pass, with the revision B port budgets (sign-off) |
| Insertion delay | at most 350 ps on clk, 420 ps on ctl_clk | 287.0 ps on clk, 292.2 ps on ctl_clk at SS (`make clock-report-final`) | run 021: 287.3 ps on clk, 292.2 ps on ctl_clk at SS, revision A's tree (`make clock-report-b`) |
| Port registers | within 55.6 ps of the mean arrival on clk | 48.2 ps at SS (`make clock-report-final`); passed by the sign-off command | run 021: 48.3 ps at SS (`make clock-report-b`) |
| Clock slew | at most 60 ps at TT at registers' clock pins | pass (sign-off); at most 48.6 ps at TT on the routed layout before the ECO (`scripts/clock_spans.tcl`) | run 020's tree: 176.7 ps, 89 pins over: missed (sign-off); run 021's tree is revision A's |
| Slew, capacitance, fanout | 320 ps | 7 pins over at SS and 2 at FF, worst 425 ps at a buffer that the ECO's last pass added: missed (sign-off) | as revision A: missed (sign-off) |
| Static IR drop | at most 3% per rail | 0.85% on VDD and 1.27% on VSS at 178 mW (sign-off) | 0.95% on VDD and 1.17% on VSS (sign-off) |
| DRC, LVS, antennas | clean; no class of DRC error beyond a stock block's | LVS: 1 short; routing rules: 205 violations between ECO-routed or released nets and held nets; DRC: 22 markers of M4.S.2, 3 of M2.S.6 and 2 of M4.S.1: missed (sign-off). Antennas: not applicable, the kit has no antenna rules | run 020: LVS and routing rules: revision A's 7 shorts and the same router rule violations, none added by its own route; DRC: the same 21 and 1 markers as revision A: missed (sign-off) |
| Equivalence, RTL comparison, structure, crossings | pass | pass (sign-off) | pass, equivalence to the frozen RTL, and the frozen table against revision A's closed layout: 6 of 6 (sign-off) |
| Gate-level simulation | the bench passes on the final netlist | pass, 22 of 22 items (sign-off) | pass, 22 of 22 items (sign-off) |
| Revision B pins and ECO share | 91 pins on the north edge; at most 3% of cells changed | | run 021: all 91 `bi_*` and `ack_*` pins on the north edge on M5 in the planned order (`make check-floorplan-b`); 0 of 79,721 cells added, resized or moved (`make eco-share`); 91 nets rerouted in a window in 7.9 minutes with no violation |
| SLVT share | at most 25% of cells | 8.3% of 79,721 cells (`make check-vt`) | run 021: passed (`make check-vt-b`) |
| Floorplan, pin sides, scan chains | as planned | pass (`make check-floorplan-final`) | pass, revision B's pin sides (`make check-floorplan-b`) |
| Scan shift | every chain shifts | pass, 2,486 bits over 8 chains (`make scan-shift`) | run 021: pass (`make scan-shift-b`) |
| Lookup rate | one lookup every 2 cycles | 2 cycles (sign-off bench, run 021) | the same RTL |
| Back-invalidation rate | one every 7 cycles, 200-cycle acknowledge round trip | 6.574 cycles (sign-off bench, run 021) | the same RTL |
| Request to response | at most 6 cycles | 5 cycles (sign-off bench, run 021) | the same RTL |
| Throughput with one class at its cap | one lookup every 2 cycles for the other classes | 2.000 cycles with the requester following `req_stop` (`make review`, run `capped_class`, on the same RTL before run 020; not run again in runs 020 and 021) | the same RTL |
| Mutants | 85% of 30, 70% of 20 in control logic | 93.3% (28 of 30), 95% (19 of 20) in control logic (sign-off) | the same RTL |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches (sign-off) | the same RTL |
| Placed cells | about 50,000 | 79,721 standard cells in the closed layout, taps and fill excluded (the planned size is corrected, see run 001) | 79,721, none changed by its ECO (run 021) |
| Starting utilization | 53% at about 1.3:1 | 54.3%, core 310.82 x 238.95 um, 1.301:1 (`make check-floorplan-final`) | the same floorplan |

Figures of revision A marked sign-off come from `signoff run signoff/sf_slice.toml` in run 021's `make signoff` (the sign-off steps after the ECO's fourth pass ran again by hand, `make -o eco signoff`); the commits are bee094d for the tree stage to GDS, 498d500 for the ECO's first three passes and 791e483 for its fourth pass and the sign-off steps. Revision B's sign-off figures are run 020's (`signoff run signoff/sf_slice_eco.toml`, commit c4b9ca6), since its sign-off run of run 021 was stopped; its own checks are run 021's. The bench, mutant and coverage figures of revision A are those of run 021's sign-off run, which gave the same values as run 020's.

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
| `make eco` | Timing ECO on the routed layout with its extraction, as the flow variant `eco`, in one pass for each mode of `ECO_MODES` (flow, shift, capture, flow, flow): the flow's passes repair slew, setup and hold, the test-mode passes repair only the hold misses of the test clocking, and the later flow passes repair on the extraction of the earlier passes' changes, which each repair judges without parasitics. Each pass repairs and places the new cells with the flow's padding, releases the held nets whose M1 or M2 wiring lies over a placed cell (their guides drawn from their wires), routes only the changed and released nets in a window of the layout with every other net held, splices them back, runs the router's checker around them and routes the nets of its markers between a routed net and a second net or cell again in the same way (at most `ECO_CHECK_ROUNDS`, 3, rounds, clock nets held), then fills and extracts, so that the next pass judges the rerouted nets on their extraction; a pass whose input meets its mode's limits repairs nothing, and a pass that changes no cell keeps its input. The result is revision A's signed-off layout, which `signoff run signoff/sf_slice.toml` judges (`-D variant=base` judges the routed layout before it). `make eco-check` counts the router's own violations in given windows of the base and ECO layouts, as a guide for the ECO only |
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
