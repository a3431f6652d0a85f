# Mazama-SF snoop filter slice

`sf_slice` is one snoop filter slice of a 32-core server processor, implemented in ASAP7 at 900 MHz. It tracks which cores hold each of 8,192 lines in a 16-way, 512-set tag array of 16 SRAM macros, answers every coherent lookup with hit, the sharers to snoop and the transaction ID, and sends back-invalidations for displaced lines through an eviction tracker with per-class token buckets. Four QoS classes share the ways by quotas that firmware sets over AXI4-Lite from the counters of a utility monitor.

![Routed layout of revision A](runs/024-routed.png)

The picture is the flow's final routing image of run 024's closed layout of revision A, scaled down: the tag macros in two rows with their channel logic between facing macros, the rank and monitor macros on the west side, the spine between the rows, spread into the north-east corner, and the clock pin among the south pins.

## Status

**Release 1.0** (commit 8cd1b0a, run 025) is the signed-off state: **revision A: SIGNOFF PASS** and **revision B: SIGNOFF PASS**, and `signoff run --release` passed on both configurations. The table below gives its figures.

**Release 1.1 is not closed.** It gates each SRAM's clock with the SRAM's enable (plan, section SRAM clock gates), because the kit's SRAM Liberty charges every clock edge and most macros are idle in most cycles. The goal is at most 150 mW in both revisions on the same workload. The power goal is met on every routed layout so far, but no layout of release 1.1 has closed setup, so none has been signed off.

| Power part, sign-off power report at SS on the workload | Release 1.0 (run 026) | Release 1.1 (run 028) | Release 1.1 (run 032) |
| --- | --- | --- | --- |
| Stated macro power | 102.00 mW | 102.00 mW | 102.00 mW |
| Macro Liberty internal power | 53.44 mW | 18.45 mW | 18.45 mW |
| Macro Liberty switching and leakage | 3.31 mW | 3.10 mW | 3.07 mW |
| Clock network | 4.95 mW | 5.00 mW | 5.03 mW |
| Registers | 5.37 mW | 5.23 mW | 5.22 mW |
| Combinational logic | 9.10 mW | 8.14 mW | 8.15 mW |
| Total (`power_mw`) | 178.17 mW (run 025 after its ECO: 178.2 mW) | 141.92 mW (after the ECO: 142.02 mW) | 141.93 mW |

All three columns are the routed layouts before the timing ECO, read by `signoff run signoff/sf_slice.toml --only power -D variant=base` and split by `scripts/power_parts.py`. The tag and rank macros now draw 1.014 mW of internal power each (41.7% of release 1.0's 2.431 mW, the share of cycles in which they are enabled) and the monitor macros 0.052 mW (2.1%). The saving follows the kit's SRAM model, so it is an upper bound for a compiled memory.

Two closing runs have been made from an empty build folder of a clean clone:

- **Run 028** (commit 63e7408, record `runs/028-closing-run.rst`) fed each SRAM gate from a tap, which clocked the SRAMs about 25 ps late. Its sign-off failed on both revisions: `SIGNOFF FAIL sf_slice: 22 passed; failed: routing, drc, lvs, slack, clocks, electrical` and `SIGNOFF FAIL sf_slice_eco: 23 passed`, with setup -49.6 ps in `func` after its ECO, one short from an ECO route session, 5 `SE` pins of the `scan_en` tree at up to 332.1 ps, and 64.7 ps of clock slew at 2 register clock pins.
- **Run 032** (commit 0656fa3, record `runs/032-closing-run.rst`) feeds each SRAM gate from the trunk driver above its tap, keeps ungated leaf buffers within 50 um and gives `scan_en` no setup budget in the flow's mode. It reached the GDS in 1 h 19 min with no routing violation, but its layout starts the ECO at -60.4 ps in `func` on 621 endpoints, and the ECO's first pass, which claimed +6.5 ps, left -62.0 ps. The router then stopped in the fourth pass (a C++ exception), so no sign-off ran.

What is open in release 1.1:

- **Setup.** The worst paths run from the issue decision of `sf_issue` through a few long nets to the tracker entries, the park registers and the response queue (621 endpoints in run 032). Each repair, after global route and in the ECO, judges its new cells too kindly: on run 032's database after global route a fresh global route reads -35.8 ps where the flow's repair had ended at -12.8 ps, a repair on it claims +8.7 ps and the next fresh route reads -53.8 ps. Giving the ECO's new nets placement estimates (run 031) was stopped by the router (GRT-0703). Balancing the regional clocks (run 033) helped the internal paths but cost the west port outputs more. The likely fix is in the logic: copies of the issue decision's registers near its far loads, which is an RTL change and needs a fresh review and a new RTL freeze.
- **Sign-off.** Run 032 has no sign-off verdict, so run 028's verdicts above are the latest for release 1.1. Release 1.1 is therefore not marked, and `signoff run --release` was not run on it.
- **`scan_en` timing.** Sign-off holds `scan_en` constant in every mode, so no mode times its edges before and after capture (design review row 47).
- **SLVT share, insertion delay, own checks.** Not measured on run 032, since its ECO did not finish. Run 028 gave 11.2% SLVT (release 1.0: 8.3%) and 307.7 ps on `clk` (287.9 ps).

| Target | Specification | Release 1.0, revision A, runs 024 and 025 | Release 1.0, revision B, runs 024 and 025 |
| --- | --- | --- | --- |
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, setup in every mode | +11.7 ps in `func` at SS: pass (sign-off) | +11.7 ps in `func` at SS, with the revision B port budgets: pass (sign-off) |
| Hold | at SS, TT and FF in every mode | +9.9 ps at FF: pass (sign-off) | +10.0 ps at FF: pass (sign-off) |
| Insertion delay | at most 350 ps on clk, 420 ps on ctl_clk | 287.9 ps on clk, 292.2 ps on ctl_clk at SS (`make clock-report-final`) | 288.0 ps on clk at SS, revision A's tree (`make clock-report-b`) |
| Port registers | within 55.6 ps of the mean arrival on clk | 48.6 ps at SS (`make clock-report-final`); passed by the sign-off command | 48.7 ps at SS (`make clock-report-b`) |
| Clock slew | at most 60 ps at TT at registers' clock pins | pass, 48.3 ps (sign-off) | pass, 48.5 ps (sign-off) |
| Slew, capacitance, fanout | 320 ps | none over (sign-off) | none over (sign-off) |
| Static IR drop | at most 3% per rail | 1.27% at 178.2 mW at SS (sign-off) | 1.27% at 178.2 mW at SS (sign-off) |
| DRC, LVS, antennas | clean; no class of DRC error beyond a stock block's | pass: 0 router violations, no short or open, no DRC marker beyond the stock ones (sign-off); antennas not applicable, the kit has no antenna rules | pass, as revision A (sign-off) |
| Equivalence, RTL comparison, structure, crossings | pass | pass (sign-off) | pass, equivalence to the frozen RTL, and the frozen table against revision A's closed layout (sign-off) |
| Gate-level simulation | the bench passes on the final netlist | pass, 22 of 22 items (sign-off) | pass (sign-off) |
| Revision B pins and ECO share | 91 pins on the north edge; at most 3% of cells changed | | all 91 `bi_*` and `ack_*` pins on the north edge on M5 in the planned order (`make check-floorplan-b`); 0 of 79,725 cells added, resized or moved (`make eco-share`); 91 nets rerouted in a window in 5.2 minutes, no violation, no marker in the check round |
| SLVT share | at most 25% of cells | 8.3% of 79,725 cells (`make check-vt`) | passed (`make check-vt-b`) |
| Floorplan, pin sides, scan chains | as planned | pass (`make check-floorplan-final`) | pass, revision B's pin sides (`make check-floorplan-b`) |
| Scan shift | every chain shifts | pass, 2,486 bits over 8 chains (`make scan-shift`) | pass (`make scan-shift-b`) |
| Lookup rate | one lookup every 2 cycles | 2 cycles (sign-off bench) | the same RTL |
| Back-invalidation rate | one every 7 cycles, 200-cycle acknowledge round trip | 6.574 cycles (sign-off bench) | the same RTL |
| Request to response | at most 6 cycles | 5 cycles (sign-off bench) | the same RTL |
| Throughput with one class at its cap | one lookup every 2 cycles for the other classes | 2.000 cycles with the requester following `req_stop` (`make review`, run `capped_class`, on commit 694055f, whose RTL and bench are those of run 024) | the same RTL |
| Mutants | 85% of 30, 70% of 20 in control logic, by the design's own bench at a release | 86.7% (26 of 30), 85.0% (17 of 20) in control logic by the design's own bench, which binds at a release; 93.3% and 95% with the review bench (sign-off) | the same RTL |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches (sign-off) | the same RTL |
| Placed cells | about 50,000 | 79,725 standard cells in the closed layout, taps and fill excluded (the planned size is corrected, see run 001) | 79,725, none changed by its ECO |
| Starting utilization | 53% at about 1.3:1 | 54.3%, core 310.82 x 238.95 um, 1.301:1 (`make check-floorplan-final`) | the same floorplan |

Figures marked sign-off come from `signoff run signoff/sf_slice.toml` (revision A) and `signoff run signoff/sf_slice_eco.toml` (revision B) in run 025's `make signoff` on commit 8cd1b0a, from an empty build folder; run 024 on commit ea6a698 gave the same figures on run 023's base. The own checks are those of run 025's `make signoff` steps, which gave the same figures as run 024's. The `capped_class` figure comes from `make review` as its row says.

Release 1.0's pending lists are empty. Its sign-off took 5 h 14 min to revision A's verdict in run 025, on a slower machine than run 023's 3 h 15 min.

## Tools

You need the installed `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. You also need OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, and for the protocol models the Debian package `rumur`.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command that CI runs: sign-off of lock, design, bench, mutants and coverage, the four-state and SRAM clock gate checks, and the flow through placement with its own checks and `signoff run --early`, side by side on 15 cores. The flow runs as the variant `ci`, whose global placement is neither timing- nor routability-driven, since no CI check judges timing or congestion; each step's log is in `build/ci` |
| `make bench` | Builds the testbench with Verilator and runs its eleven runs |
| `make review` | Builds the directed review-case bench and runs its ten runs, among them `capped_class`, `capped_ignore` and `behind_s3` for the class stop and four runs written for surviving mutants |
| `make class-stop` | Builds the directed bench for requests to lines held for a throttled class and runs its five runs |
| `make model` | Runs the two Murphi protocol models (outside CI) |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make report-place` | Timing, size and threshold-voltage share of the placed design |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make cts`, `make route`, `make finish` | Clock trees, the control clock path repair and hold repair in shift and capture, global and detailed routing, final database and GDS |
| `make clock-report` | Insertion delay and port-register skew of both clocks at both corners |
| `make xcheck`, `make scan-shift`, `make check-vt` | Four-state reset check, scan shift through every chain, SLVT share |
| `make sram-gate` | The SRAM clock gates with the project's SRAM models and the kit's views: read data held while a macro's clock is stopped, one macro clock edge for each enabled or shift cycle; `make sram-gate-fault` shows it failing on wrappers whose gate is always open |
| `make sram-enable-slack` | Worst setup slack to the SRAM clock gates' enables and to the SRAM enables (`SRAM_ENABLE_ODB`, tree stage by default) |
| `scripts/power_parts.py FOLDER` | Splits the power figure of a sign-off run's folder into the stated macro power, the macros' Liberty power and the standard cells' parts |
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
| `tests/` | Test inputs that the project writes (`tests/cases/`, among them the vector file that `tb/gen_vectors.py` makes), the SRAM clock gate testbench (`tests/sram_gate_tb.sv`), the class stop bench for held lines (`tests/sf_class_stop_tb.sv`) and the bad inputs that each own check was seen to fail on (`tests/faults/`). No file in it is taken from elsewhere |
| `model/` | Python reference model |
| `protocol/` | Murphi models of the message protocol and of the pipeline |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | ORFS configuration and the floorplan, pin, power grid, scan and clock tree scripts |
| `scripts/` | Own checks and reports |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Plan, interface specification, design review, protocol models |
| `runs/` | Run table and records |
