Closing Run of Both Revisions
=============================

This run rebuilt revision A from an empty build folder of a clean checkout on a new machine, at 12 threads, closed it by the timing ECO, built revision B from the closed layout by its own ECO, and ran the sign-off command and the own checks of both revisions. ``make finish NUM_CORES=12`` ran on the scripts of commit e91748b, the same scripts as run 019 for every stage up to the GDS. ``make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_RECORD=--record`` then continued in the same checkout on commit 1dbc4c8, which changed only what follows the GDS: the ECO in one pass a mode, revision A's sign-off on the ECO's result and revision B built from it. The sign-off steps read the pending list of commit c293938, which held only the clock slew rows. No stage before the ECO ran twice.

Stages of revision A
--------------------

From the flow's own log table (``Elapsed/s``) and the files' times. The tree stage's two own steps, the control clock path and the hold repair in shift and capture, are not in the table; they took 5 minutes between them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 7.8 min
     - 71,008 cells
   * - Floorplan, macros, taps, power grid
     - 1.8 min
     -
   * - Placement
     - 22.0 min
     - global placement 16.1 min of it
   * - Clock trees, control clock path, shift and capture hold
     - 18 min
     - setup +7.4 ps and hold +10.0 ps after the control clock path stage; hold +10.1 ps in shift and +10.0 ps in capture after their repair (the same figures as run 019)
   * - Global route with repair
     - 45.0 min
     - no overflow; the setup repair ended at -12.6 ps at 9 endpoints and the hold repair at -29.7 ps on a scan input in the flow's mode, as in run 019
   * - Detailed route
     - 67.6 min
     - 0 violations after nine passes, peak 18.9 GB
   * - Fill, final report with extraction, GDS
     - 11.3 min
     -

The global route's congestion report (after its repair):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              898760        363681           40.46%             0 /  0 /  0
   M3             1338154        609891           45.58%             0 /  0 /  0
   M4             1236088        421725           34.12%             0 /  0 /  0
   M5             1508772        368525           24.43%             0 /  0 /  0
   M6             1246667        271566           21.78%             0 /  0 /  0
   M7             1264004         86097            6.81%             0 /  0 /  0
   Total          7492445       2121485           28.31%             0 /  0 /  0

The whole rebuild to GDS took 2 h 54 min (12:38 to 15:32). The detailed route met the same violation counts after every pass as run 019 (25,917, 3,377, 2,196, 80, 9, 6, 5, 5, 0), but took 67.6 min against 56.3 min: while it ran, up to five single-threaded timing sessions on the globally routed database shared the machine (below), and its second pass took 12.0 min against 7.5.

Timing before the ECO
---------------------

Two readings of the globally routed database, with ``estimate_parasitics -global_routing`` and the constraints of one mode a session (scripts outside the repository, not kept), showed what the ECO would meet: in the flow's mode, setup -16.3 ps and hold -27.2 ps, the hold misses at scan inputs where a chain runs from a channel whose clock arrives early (205.6 ps at FF) into one whose clock arrives late (301.9 ps); in shift, hold -4.8 ps from ``scan_in[4]`` to a scan input and -2.8 ps at an SRAM data input. The global route's own hold repair had been stuck at -29.7 ps for 620 iterations at the first of those scan inputs, with the hold buffers of the kit barred in the flow and only ``BUFx2`` left.

The same readings showed that one session can hold only one mode's constraints: a second mode read after the first stops at the first input delay with a reference pin, and deleting the clocks before it crashed OpenSTA. The ECO therefore runs one pass a mode.

``signoff run signoff/sf_slice.toml -D variant=base --only slack,electrical,clocks -j 3`` on the routed layout before the ECO:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 866 s
           fail pending/slew/*: nothing fails under the pending row sf_slice:electrical:slew/*: remove the row
   FAIL  slack        44 of 54 items passed, 868 s
           fail setup/func/SS: -0.030284 ns, u_issue.park_busy[1] to u_issue.s2_wait_free/D; 57 of 24453 endpoints miss
           fail hold/func/FF: -0.013782 ns, g_bank[1].g_chan[2]...captured_entry[247]/QN to g_bank[1].g_chan[0]...captured_entry[245]/SI; 5 endpoints
           fail hold/func/SS: -0.003737 ns, scan_in[5] to g_bank[1].g_chan[0]...captured_entry[208]/SI; 1 endpoint
           (the same hold misses in shift and capture, and 2 endpoints at TT)
   FAIL  clocks       15 of 19 items passed, 2295 s
           fail slew/func/TT: 176.77 ps (at most 60), g_bank[1].g_chan[0].u_tag_channel.captured_entry[14]/CLK; 91 of 10318 pins over
           (the same in shift and capture)
           pass port_skew/func/SS/clk: 0.031374 ns (at most 0.05555), mean 0.2362
           pass port_skew/func/SS/ctl_clk: 0.017901 ns (at most 0.1111), mean 0.2636

The electrical failure is the stale pending row of run 008, which commit 77ff891 removed before the closing sign-off; no slew, capacitance or fanout limit is broken. The port registers of ``clk`` lie within 31.4 ps of the mean arrival at SS, against a window of 55.6 ps (run 008: 84.4 ps). The clock slew is new to this run: the worst pin hangs on the cloned clock gate ``sf_clock_gate_280`` (ICGx4), which drives 16 sinks spread over 46 x 46 um and 33.7 fF. At SS the gate's output slew is 99.1 ps and the far sink's 183.2 ps, with 50 ps of delay in the wire (``report_checks -format full_clock_expanded`` with the final extraction). The timing ECO leaves clock nets alone, so this miss stays with the tree stage.

The ECO
-------

``make eco`` ran three passes on the routed layout, each from the previous pass's result with its final extraction. Figures are the repair session's own, in the mode of the pass, with the rerouted nets' new wires not yet extracted after the repair:

.. list-table::
   :header-rows: 1

   * - Pass
     - Before repair
     - After repair
     - Cells
     - Nets routed
     - Route session
   * - flow
     - setup -30.3 ps (TNS -640.6 ps), hold -13.8 ps (TNS -43.6 ps)
     - setup +10.1 ps, hold +10.0 ps, no slew or capacitance violation
     - 159 added (25 for slew, 128 hold buffers, 6 clones), 107 resized or swapped in Vt, 188 placed with 79,800 held
     - 614 (390 whose pins changed, the rest left without wires by the repair)
     - 19.8 min: first pass 683 violations (8.8 min), 6 left after the fifth repair pass and none removed by the eleven after it
   * - shift
     - hold +9.4 ps
     - hold +10.0 ps
     - 3 hold buffers
     - 6
     - 27 s, no violation
   * - capture
     - hold +2.8 ps
     - hold +10.0 ps
     - 10 hold buffers
     - 20
     - 48 s, no violation

The flow pass's route left six M2 shorts, each between a net that it routed and a net that it held as fixed wiring (for example ``net30558``, routed, against ``net24823``, held, at 144.2 um, 144.9 um). A new or resized cell sits under the held net's M2 wire, and the route session may not move held wiring, so its repair passes cannot remove them. The fix is to route again the held net of each violation that remains, or to release beforehand every net whose M1 and M2 wiring covers a new or resized cell; neither is built yet.

The two test-mode passes show what an ECO of a few cells costs: under a minute of routing, against 20 minutes for the flow pass's 614 nets, whose window spans most of the die. A pass then spends about 8 minutes in the final report's extraction and a minute in the GDS.

Run time
--------

The flow to GDS took 2 h 54 min (12:38 to 15:32), the ECO's three passes 70 minutes (15:32 to 16:42, the flow pass 37 of them, 20 in its route), and revision A's sign-off 78 minutes at 6 threads (16:42 to 18:00; its DRC on 160 windows took most of the last 45 minutes). Revision A thus took 5 h 22 min from an empty build folder to its verdict. Revision B's chain, run beside it, spent 28 minutes in its ECO and about as long in its sign-off as revision A.

Sign-off of revision A
----------------------

``signoff run signoff/sf_slice.toml -j 6 --record --out build/signoff_full`` (``make full-signoff``) on the closed layout, the flow variant ``eco``, started at 16:42:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 94 s
   PASS  size         2 of 2 items passed, 111 s
   PASS  structure    7 of 7 items passed, 140 s
   PASS  placement    4 of 4 items passed, 169 s
   PASS  crossings    6 of 6 items passed, 356 s
   PASS  grid         7 of 7 items passed, 401 s
   PASS  equiv        6 of 6 items passed, 580 s
   PASS  bench        14 of 14 items passed, 662 s
   FAIL  lvs          6 of 7 items passed, 830 s
   FAIL  electrical   10 of 19 items passed, 1047 s
   PASS  parasitics   3 of 3 items passed, 1055 s
   PASS  corners      14 of 14 items passed, 1060 s
   FAIL  slack        53 of 54 items passed, 1060 s
   PASS  coverage     3 of 3 items passed, 1775 s
   PASS  power        3 of 3 items passed, 1982 s
   PASS  macros       15 of 15 items passed, 2111 s
   PASS  exceptions   3 of 3 items passed, 2191 s
   PASS  constrained  26 of 26 items passed, 2192 s
   OPEN  clocks       15 of 18 items passed, 2193 s
   PASS  sdc          29 of 29 items passed, 2194 s
   PASS  ir           2 of 2 items passed, 2618 s
   PASS  gatesim      22 of 22 items passed, 2624 s
   PASS  rtl          7 of 7 items passed, 3281 s
   FAIL  routing      3 of 17 items passed, 3861 s
   FAIL  drc          3 of 5 items passed, 4522 s
   PASS  mutants      2 of 2 items passed, 4622 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_rsp_latency_cycles=5 bench_lookup_interval_cycles=2 bench_bi_interval_cycles=6.574 synth_cells=71008 die_area_um2=76726 core_area_um2=74271 cell_area_um2=11314 wire_length_um=1.2276e+06 power_mw=177.61 period_ns=1.111 setup_slack_ns=-0.037905 hold_slack_ns=0.01003 timed_endpoints=73962 exceptions=8 excepted_endpoints=82 multicycles=3
   SIGNOFF FAIL sf_slice (not signed off): 22 passed; failed: routing, drc, lvs, slack, electrical; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failures, by class:

- **Setup**, -37.9 ps at SS in ``func``, 63 of 24,453 endpoints (0.883 ns in all), against -30.3 ps at 57 endpoints on the routed layout before the ECO. The worst path runs from ``alloc_line[0]`` to ``u_issue.park_line[45]`` through ``wire36392``, a BUFx5 that the ECO's slew repair added: it drives 21 loads and 51.6 fF with a 110 ps slew, and the gate after it takes 132 ps. The ECO's repair judged every net it changed without parasitics: the extraction read at its start no longer fits a changed net, and the new wires did not exist yet. Its own figure after repair (+10.1 ps) was therefore optimistic. A second pass in the flow's mode on the first pass's extraction would see these nets as routed.
- **Slew**, 15 pins over 320 ps at SS (10 at TT, 9 at FF) in every mode, the worst the scan enable pins of ``sf_clock_gate_274`` and ``sf_clock_gate_273`` at 408 ps. The routed layout before the ECO had no pin over. The same cause: the ECO rerouted the scan enable net after judging it without parasitics, and the two test-mode passes repair only hold.
- **LVS**, 7 shorts on M2, among them ``net24823`` to ``net30558`` and ``net28419`` to ``net36388``: the six that the flow pass's route left (above) and one more. The router's own check on the final layout (the command's routing check) found 129 rule violations, 7 of them these shorts, each between a net that the ECO routed and one that it held: corner spacing on M2, M4 and M5 (33), end-of-line keep-out and spacing on M3 to M5 (84), metal spacing on M4 and M5 (5). The ECO's route session holds the other nets as special wiring, against which the router checks fewer rules than between two routed nets, so its own count (6) missed them. The DRC deck on 160 of 800 windows found 21 markers of M4.S.2 and one of M2.S.6, rules that stock blocks do not break; they were not matched place by place to the router's violations. The power grid's markers of run 008 (M6.W.2, V7.M7.EN.1) are gone.
- **Clock slew** (on the pending list, so the check is open): 176.8 ps at TT against 60 ps on 91 of 10,318 clock pins, as before the ECO.

Hold passed in every mode at SS, TT and FF, where the routed layout before the ECO missed by up to 13.8 ps at 5 endpoints. Static IR drop was 0.95% on VDD and 1.17% on VSS at 178 mW, on the grid's own routed layout (run 009's trial: 0.94% and 1.30%).

Revision B
----------

``make signoff`` first ran ``make eco-b`` on the closed layout, and it stopped at its placement check after 551 s: the check held the cells to the flow's padding of one site, and the timing ECO had placed 112 cells without it. No cell of revision B's own had moved. Commit c4b9ca6 makes the check judge legality without the padding, and the chain of revision B ran again by hand in the same checkout, with the same targets and settings as ``make signoff`` (``make eco-b NUM_CORES=4``, then its nine steps side by side, logs in ``build/signoff_steps_b``).

The ECO moved all 91 ``bi_*`` and ``ack_*`` pins to M5 on the north edge, from 308.940 um to 239.100 um, 16 tracks apart, and changed no cell: its setup repair, which may only swap Vt and size up on the moved pins' paths, found 68 endpoints below its margin and changed no cell, and its hold repair stopped on its first move (RSZ-3009), as in run 016. It routed the 91 pins' nets in a window in 6.3 minutes (first pass and three repair passes, no violation left), and the fill, the final report and the GDS took 22 minutes more. Its own estimate of the port groups after the repair, at SS for setup and FF for hold: request inputs +95.8 ps and -24.4 ps, response outputs +23.4 ps and +114.3 ps, ``rsp_ready`` -5.5 ps setup, back-invalidate outputs +120.0 ps and +112.9 ps, acknowledge inputs +275.1 ps and +55.6 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make eco-share``
     - passed: 0 of 80,001 placed standard cells added, removed, resized or moved, against 3%
   * - ``make eco-share-fault``
     - passed: the check failed on a copy with 5% of the cells moved
   * - ``make check-floorplan-b``
     - passed: revision B's pin sides, the 91 north pins in the planned order, no wiring above M7
   * - ``make clock-report-b``
     - passed: ``clk`` 348.9 ps at SS and 261.0 ps at FF, ``ctl_clk`` 302.4 ps and 192.2 ps, port registers of ``clk`` within 32.7 ps of the mean at SS: the same tree as revision A
   * - ``make check-vt-b``
     - passed: 7.8% SLVT
   * - ``make scan-shift-b``
     - passed: 2,486 bits over 8 chains
   * - ``make picture-b``
     - passed
   * - ``make views-b``
     - passed in 710 s: GDS, LEF, netlist, SDC of each mode, SPEF and Liberty at SS and FF in ``build/views/revision_b``
   * - ``make full-signoff-b``
     - see below

``signoff run signoff/sf_slice_eco.toml -j 6 --record --out build/signoff_eco_b`` (``make full-signoff-b``) on revision B's layout:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 157 s
   PASS  design       14 of 14 items passed, 168 s
   PASS  structure    7 of 7 items passed, 182 s
   PASS  placement    4 of 4 items passed, 192 s
   PASS  frozen       6 of 6 items passed, 654 s
   PASS  equiv        6 of 6 items passed, 767 s
   PASS  crossings    6 of 6 items passed, 792 s
   FAIL  electrical   10 of 19 items passed, 923 s
   PASS  parasitics   3 of 3 items passed, 930 s
   FAIL  slack        53 of 54 items passed, 935 s
   PASS  corners      14 of 14 items passed, 935 s
   PASS  grid         7 of 7 items passed, 943 s
   FAIL  lvs          6 of 7 items passed, 976 s
   PASS  bench        14 of 14 items passed, 1115 s
   PASS  coverage     3 of 3 items passed, 1159 s
   PASS  power        3 of 3 items passed, 1684 s
   PASS  macros       15 of 15 items passed, 2046 s
   PASS  ir           2 of 2 items passed, 2116 s
   PASS  exceptions   3 of 3 items passed, 2363 s
   PASS  constrained  26 of 26 items passed, 2364 s
   OPEN  clocks       15 of 18 items passed, 2365 s
   PASS  sdc          29 of 29 items passed, 2366 s
   PASS  gatesim      22 of 22 items passed, 2852 s
   PASS  rtl          7 of 7 items passed, 3442 s
   FAIL  routing      3 of 17 items passed, 3512 s
   FAIL  drc          3 of 5 items passed, 4346 s
   PASS  mutants      2 of 2 items passed, 4404 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: bench_rsp_latency_cycles=5 bench_lookup_interval_cycles=2 bench_bi_interval_cycles=6.574 synth_cells=71008 die_area_um2=76726 core_area_um2=74271 cell_area_um2=11314 wire_length_um=1.2388e+06 power_mw=177.62 period_ns=1.111 setup_slack_ns=-0.037909 hold_slack_ns=0.009959 timed_endpoints=73962 exceptions=8 excepted_endpoints=82 multicycles=3 eco_added_pct=0 eco_resized_pct=0 eco_moved_pct=0 eco_changed_pct=0
   SIGNOFF FAIL sf_slice_eco (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical; open: clocks; not applicable: antenna, rebuilt, levels, faults, record

Revision B keeps revision A's misses: setup -37.9 ps at SS in ``func`` on the same 63 endpoints, the slew of the clock gates' scan enable pins, the seven shorts with the same router rule violations and DRC markers, and the clock slew (89 pins over, on its pending row). Its own route added no violation. Equivalence to the frozen RTL, the frozen table against revision A's closed layout, hold with revision B's port budgets and its 12 goals, the 3% share among them, pass.

Own checks
----------

The own checks of revision A ran beside the sign-off command on the closed layout (``build/signoff_steps``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make clock-report-final``
     - passed at both corners: ``clk`` 348.9 ps at SS (mean 237.5 ps) and 261.0 ps at FF (mean 170.0 ps) against 350 ps, the latest register ``g_bank[1].g_chan[0].u_tag_channel.captured_entry[14]``, the pin of the clock slew miss; ``ctl_clk`` 302.4 ps at SS and 192.2 ps at FF against 420 ps; port registers of ``clk`` within 32.6 ps of the mean at SS and 29.0 ps at FF against 55.6 ps, of ``ctl_clk`` within 17.9 ps against 111.1 ps
   * - ``make check-floorplan-final``
     - passed: utilization at start 54.3%, core 310.82 x 238.95 um (1.301), 22 macros as planned, revision A's pin sides on 347 ports, no signal wiring above M7 on 83,338 nets, 8 chains of 1,289 or 1,290 flops
   * - ``make check-vt``
     - passed: 6,239 of 80,001 cells SLVT (7.8%) against 25%
   * - ``make scan-shift``
     - passed: 2,486 bits compared over 8 chains on the closed layout's netlist
   * - ``make xcheck``
     - passed
   * - ``make picture``
     - passed; the picture of metals M2 to M9 is washed out by the M8 and M9 straps, which cover 60% of each layer, so the record keeps the flow's own final routing image (``runs/020-routed.png``, scaled to 700 pixels)
   * - ``make views``
     - passed in 725 s: GDS, LEF, netlist, SDC of each mode, SPEF and Liberty at SS and FF in ``build/views/revision_a``
