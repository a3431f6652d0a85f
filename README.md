# Mazama-SF snoop filter slice

`sf_slice` is one snoop filter slice of a 32-core server processor, implemented in ASAP7 at 900 MHz. It tracks which cores hold each of 8,192 lines in a 16-way, 512-set tag array of 16 SRAM macros, answers every coherent lookup with hit, the sharers to snoop and the transaction ID, and sends back-invalidations for displaced lines through an eviction tracker with per-class token buckets. Four QoS classes share the ways by quotas that firmware sets over AXI4-Lite from the counters of a utility monitor.

![Routed layout of revision A](runs/036-routed.png)

The picture is the final routing image of run 036's revision A after its timing ECO, scaled down: the tag macros in two rows with their channel logic between facing macros, the rank and monitor macros on the west side, the spine between the rows, spread into the north-east corner, and the clock pin among the south pins.

## Status

**Release 1.0** (commit 8cd1b0a, run 025) is the last release: revision A and revision B gave SIGNOFF PASS, and `signoff run --release` passed on both configurations. Its figures are in the records of runs 024 and 025.

**The current design is signed off in both revisions.** It gates each SRAM's clock with the SRAM's enable (plan, section SRAM clock gates). A class held back by its token bucket also sends while a parked request waits for one of its unsent tracker entries, and, at its cap, while one of its reads waits for the cap with a younger request of its line behind it or in a full parking buffer (plan, section Eviction tracker and release). Run 036 built it from an empty build folder of a clean clone of commit c222c8a, and its timing ECO ran again with the clock sink repair of commit 0b5fcfd (record `runs/036-closing-run.rst`). The verdicts, from `make signoff` on that layout:

- `SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`
- `SIGNOFF PASS sf_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`. Revision B changes 3 cells of revision A.

`signoff/pending` is empty. The design's own bench catches 83.3% of the mutants, below the 85% release bar, so no release is marked.

| Power part, sign-off power report at SS on the workload | Release 1.0 (run 026, before its ECO) | Run 036, revision A after its ECO |
| --- | --- | --- |
| Stated macro power | 102.00 mW | 102.00 mW |
| Macro Liberty internal power | 53.44 mW | 18.45 mW |
| Macro Liberty switching and leakage | 3.31 mW | 3.08 mW |
| Clock network | 4.95 mW | 4.92 mW |
| Registers | 5.37 mW | 5.28 mW |
| Combinational logic | 9.10 mW | 7.84 mW |
| Total (`power_mw`) | 178.17 mW (run 025 after its ECO: 178.2 mW) | 141.57 mW |

The parts are split by `scripts/power_parts.py` from the sign-off runs' folders. The tag and rank macros draw 1.014 mW of internal power each and the monitor macros 0.052 mW, the share of cycles in which they are enabled. The saving follows the kit's SRAM model, so it is an upper bound for a compiled memory.

What is open:

- **Setup margin.** Revision A meets setup in `func` at SS by +6.7 ps, from `u_victim.victim_q[9]` into `u_issue.park_line[114]`. The timing views of the SRAMs are typical only, so paths through them are estimates.
- **Clock tree.** The tree is built on placement estimates, and run 036 needed the ECO's clock sink repair for one far register and twelve early leaves and gates.
- **Ignoring `req_stop`.** A class whose reads are presented against its stop and fill the parking buffer sends without tokens, so its bucket no longer bounds it (interface specification, section Class stop; `make class-wait`, run `ignore_stop`: 37 of 40 sends without a token on commit c222c8a).
- **`scan_en` timing.** Sign-off holds `scan_en` constant in every mode, so no mode times its edges before and after capture (design review row 47).
- **Release.** Nothing is marked as a release. The own bench alone catches 83.3% of the mutant draw and 85.0% in control logic (commit c222c8a), one mutant below the 85% bar that binds at a release. The change of the class term redrew the mutants, and the new number 16 (the class term of parking entry 0) is caught only by the class wait bench (verification plan, section Mutants).

| Target | Specification | Run 036, revision A | Run 036, revision B |
| --- | --- | --- | --- |
| Core clock | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, setup in every mode | +6.7 ps in `func` at SS: pass (sign-off); TT +138.0 ps, FF +184.0 ps | +6.8 ps in `func` at SS: pass (sign-off); TT +138.1 ps, FF +183.9 ps |
| Hold | at SS, TT and FF in every mode | +6.0 ps at FF: pass (sign-off) | +6.0 ps at FF: pass (sign-off) |
| Insertion delay | at most 350 ps on clk, 420 ps on ctl_clk | 302.2 ps on clk, 255.2 ps on ctl_clk at SS (`make clock-report-final`) | revision A's tree (`make clock-report-b` passed) |
| Port registers | within 55.6 ps of the mean arrival on clk | 44.7 ps at SS (sign-off and `make clock-report-final`) | 44.8 ps at SS (sign-off) |
| Clock slew | at most 60 ps at TT at registers' clock pins | pass, 49.9 ps (sign-off) | pass, 50.0 ps (sign-off) |
| Slew, capacitance, fanout | 320 ps | none over (sign-off) | none over (sign-off) |
| Static IR drop | at most 3% per rail | 0.98% at 141.6 mW at SS (sign-off) | 0.98% at 141.6 mW at SS (sign-off) |
| DRC, LVS, antennas | clean; no class of DRC error beyond a stock block's | routing, DRC and LVS pass, 0 router violations (sign-off); antennas not applicable, the kit has no antenna rules | as revision A: routing, DRC and LVS pass (sign-off) |
| Equivalence, RTL comparison, structure, crossings | pass | pass (sign-off) | pass, equivalence to the RTL, and the frozen table against revision A's layout (sign-off) |
| Gate-level simulation | the bench passes on the final netlist | pass (sign-off) | pass (sign-off) |
| Revision B pins and ECO share | 91 pins on the north edge; at most 3% of cells changed | | all 91 `bi_*` and `ack_*` pins on the north edge (`make check-floorplan-b`); 3 cells changed, 0.0037% (sign-off, `make eco-share`) |
| SLVT share | at most 25% of cells | 10.0% of 80,539 cells (`make check-vt`) | passed (`make check-vt-b`) |
| Floorplan, pin sides, scan chains | as planned | pass (`make check-floorplan-final`) | pass, revision B's pin sides (`make check-floorplan-b`) |
| Scan shift | every chain shifts | pass, 2,450 bits over 8 chains (`make scan-shift`) | pass (`make scan-shift-b`) |
| Lookup rate | one lookup every 2 cycles | 2 cycles (sign-off bench) | the same RTL |
| Back-invalidation rate | one every 7 cycles, 200-cycle acknowledge round trip | 6.574 cycles (sign-off bench) | the same RTL |
| Request to response | at most 6 cycles | 5 cycles (sign-off bench) | the same RTL |
| Throughput with one class at its cap | one lookup every 2 cycles for the other classes | 2.000 cycles with the requester following `req_stop` (`make review`, run `capped_class`); 2.000 to 2.003 cycles with the capped class displacing lines that the others request (`make class-stop`, run `capped_shared_sets`), on commit f1680d3; a class 3 QUERY accepted on the cycle it is presented beside a class 0 read parked for its cap with three QUERYs of its line behind it (`make class-wait`, run `cap_wait_query`), on commit f325b96 | the same RTL |
| Mutants | 85% of 30, 70% of 20 in control logic, by the design's own bench at a release | 96.7% and 95% with the extra benches; 83.3% (under the release bar) and 85.0% by the design's own bench (sign-off of run 036, commit 8af6de3) | the same RTL |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.0% of branches (sign-off) | the same RTL |
| Placed cells | about 50,000 | 80,539 standard cells, taps and fill excluded (the planned size is corrected, see run 001) | 80,539 |
| Starting utilization | 53% at about 1.3:1 | core 310.82 x 238.95 um, 1.301:1, 56.3% of the core with the macros (sign-off) | the same floorplan |

Figures marked sign-off come from `signoff run signoff/sf_slice.toml` (revision A) and `signoff run signoff/sf_slice_eco.toml` (revision B) in run 036's `make signoff`. The own checks are those of the same steps. The `capped_class`, `capped_shared_sets` and `cap_wait_query` figures come from `make review`, `make class-stop` and `make class-wait` as the row says.

## Tools

You need the installed `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. You also need OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module in `$PYTHON_EXE`, and for the protocol models the Debian package `rumur`.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | The test command that CI runs: sign-off of lock, design, bench, mutants and coverage, the four-state and SRAM clock gate checks, and the flow through placement with its own checks and `signoff run --early`, side by side on 15 cores. The flow runs as the variant `ci`, whose global placement is neither timing- nor routability-driven, since no CI check judges timing or congestion; each step's log is in `build/ci` |
| `make bench` | Builds the testbench with Verilator and runs its eleven runs |
| `make review` | Builds the directed review-case bench and runs its ten runs, among them `capped_class`, `capped_ignore` and `behind_s3` for the class stop and four runs written for surviving mutants |
| `make class-stop` | Builds the directed bench for requests to lines held for a throttled class and runs its five runs |
| `make class-wait` | Builds the directed bench for reads that wait for their class cap and runs its ten runs |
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
| `make eco` | Timing ECO on the routed layout with its extraction, as the flow variant `eco`, in one pass for each mode of `ECO_MODES` (flow, shift, capture, flow, flow): the flow's passes repair slew, setup and hold, the test-mode passes repair only the hold misses of the test clocking, and the later flow passes repair on the extraction of the earlier passes' changes, which each repair judges without parasitics. The flow's passes first repair clock sinks (`flow/eco_clock.tcl`): a register whose clock pin slew at SS is over 70 ps gets a clone of its clock gate beside it, and a leaf or gate whose port register comes more than 50 ps ahead of the mean arrival at SS gets buffers in front until it lies within 35 ps. Each pass repairs and places the new cells with the flow's padding, releases the held nets whose M1 or M2 wiring lies over a placed cell (their guides drawn from their wires), routes only the changed and released nets in a window of the layout with every other net held, splices them back, runs the router's checker around them and routes the nets of its markers between a routed net and a second net or cell again in the same way (at most `ECO_CHECK_ROUNDS`, 3, rounds, clock nets held), then fills and extracts, so that the next pass judges the rerouted nets on their extraction; a pass whose input meets its mode's limits repairs nothing, and a pass that changes no cell keeps its input. The hold buffers (`HB*xp67`) serve only the hold repair. A pass after the first that stops on a tool error ends the chain with the result of the pass before it and says so in `6_0_eco_stopped.txt`. The result is revision A's signed-off layout, which `signoff run signoff/sf_slice.toml` judges (`-D variant=base` judges the routed layout before it). `make eco-check` counts the router's own violations in given windows of the base and ECO layouts, as a guide for the ECO only |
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
| `tests/` | Test inputs that the project writes (`tests/cases/`, among them the vector file that `tb/gen_vectors.py` makes), the SRAM clock gate testbench (`tests/sram_gate_tb.sv`), the class stop bench for held lines (`tests/sf_class_stop_tb.sv`), the class wait bench (`tests/sf_class_wait_tb.sv`) and the bad inputs that each own check was seen to fail on (`tests/faults/`). No file in it is taken from elsewhere |
| `model/` | Python reference model |
| `protocol/` | Murphi models of the message protocol and of the pipeline |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | ORFS configuration and the floorplan, pin, power grid, scan and clock tree scripts |
| `scripts/` | Own checks and reports |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Plan, interface specification, design review, protocol models |
| `runs/` | Run table and records |
