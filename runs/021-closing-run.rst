Run 021: Clock Tree Spans and the ECO's Fourth Pass
===================================================

This run rebuilt revision A from the clock tree stage on, with the tree's new span limits, and closed it by the timing ECO with three changes against run 020: a fourth pass in the flow's mode, the flow's placement padding for the ECO's cells, and the release of held nets whose wiring lies over a placed cell. It ran in a clone of commit bee094d at 12 threads. Synthesis, floorplan and placement were not run again: their inputs (sources, constraints, configuration and scripts) have the same content as in run 020 at commit e91748b, so their results were copied from run 020's build folder and their times set in stage order, and ORFS continued from ``3_place.odb``. Everything after it ran here.

``make cts``, then ``make finish NUM_CORES=12`` ran on commit bee094d. The clone then moved to commit 498d500 (the ECO's changes) and cb474f3 (the pending list without the clock slew rows), and ``make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_RECORD=--record`` ran. Its ECO stopped in the fourth pass (below); after the fix of commit 791e483 the fourth pass ran again by hand (``make eco-pass ECO_MODE=flow ECO_PASS=4_flow ECO_INPUT=build/flow/results/asap7/sf_slice/eco``) on the third pass's result, and then ``make -o eco signoff`` with the same settings, which runs the sign-off steps without running the ECO again.

The clock tree
--------------

Run 020's sign-off failed the clock slew at 60 ps at TT on 91 register clock pins, the worst at 176.8 ps. ``scripts/clock_spans.tcl`` on run 020's routed layout with its extraction gave each clock driver's worst slew at its loads against their span (width plus height): every gate spanning at most 45 um stayed at or under 48.2 ps and the 40 gates wider than 55 um reached up to 176.8 ps; the leaf buffers spanning at most 60 um stayed under 47.1 ps and the five wider ones reached 74 to 98 ps; taps spanning at most 80 um gave their loads at most 44.3 ps. The tree stage now cuts each group again until its loads fit those spans (commit f8fa889), and the control clock's root feeds taps instead of its 19 leaves over 38 x 110 um.

The first attempt gave 99 taps, three trunk levels and two regional drivers, one stage more than run 020, and was stopped at the tree stage's first step. The limit of regional drivers went from 6 to 8 (commit bee094d), which keeps two trunk levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Run 020
     - Run 021
   * - Leaf buffers of clk
     - 173
     - 183
   * - Clock gates of clk (from 48 in the RTL)
     - 391
     - 529
   * - Taps
     - 74
     - 99
   * - Trunk levels
     - 19 and 5 drivers
     - 25 and 7 drivers
   * - Root
     - 5 regional drivers, 10 repeaters
     - 7 regional drivers, 14 repeaters
   * - ctl_clk
     - 1 leaf buffer, 18 gates, no tap
     - 3 leaf buffers, 23 gates, 5 taps

``make clock-report`` on the tree stage's database (placement estimate): ``clk`` 281.5 ps at SS and 199.0 ps at FF (run 019's tree at the same stage: 308.2 ps at SS), port registers within 34.1 ps of the mean at SS against 55.6 ps; ``ctl_clk`` 302.0 ps at SS and 172.5 ps at FF against 420 ps.

On the routed layout before the ECO, with its extraction at TT, every register clock driver's loads see at most 48.6 ps (``sf_clock_gate_5``, 14 registers); the slews above 60 ps are at the inputs of the root's repeaters and trunk buffers, which are not register pins.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Clock trees, control clock path, shift and capture hold
     - 20 min (tree stage 9.6 min)
     - setup +2.4 ps after the tree and +20.0 ps after the control clock path stage; hold +10.1 ps in shift and +10.0 ps in capture after their repair
   * - Global route with repair
     - 36.9 min
     - no overflow, 28.27% of the resources; setup +3.1 ps, hold +10.0 ps in the flow's mode (run 020: -12.6 ps and -29.7 ps)
   * - Detailed route
     - 71.3 min
     - 0 violations, peak 18.9 GB
   * - Fill, final report with extraction, GDS
     - about 10 min
     - static IR drop 0.93% in the final report

The tree stage to the GDS took 2 h 19 min (19:07 to 21:26).

The ECO
-------

Figures are the repair session's own, in the pass's mode, the changed nets judged without parasitics after the repair:

.. list-table::
   :header-rows: 1

   * - Pass
     - Before repair
     - After repair
     - Cells
     - Nets routed
     - Route session
   * - 1, flow
     - setup -35.5 ps (TNS -457.1 ps), hold +2.6 ps, 2 slew and 1 capacitance violations
     - setup +4.4 ps, hold +10.0 ps
     - 139 added (23 for slew, 113 hold buffers, 3 clones), 100 resized or swapped in Vt, 166 placed
     - 861: 341 whose pins changed, 409 released held nets, the rest left without wires by the repair
     - 22.4 min: first pass 1,468 violations (14.3 min), none after the fourth repair pass
   * - 2, shift
     - hold +9.1 ps; 9 slew and 1 capacitance violations in shift's constraints
     - hold +10.1 ps
     - 2 hold buffers
     - 9 (5 released)
     - 27 s, no violation
   * - 3, capture
     - hold +8.3 ps
     - hold +10.0 ps
     - 15 hold buffers
     - 59 (29 released)
     - 5.8 min: 101 violations after the first pass, none after the fourth repair pass
   * - 4, flow
     - setup -82.6 ps (TNS -2,177.2 ps), hold +9.7 ps, 9 slew and 1 capacitance violations
     - setup +10.0 ps, hold +10.0 ps, 3 slew violations left
     - 8 added (3 buffers for slew, 2 clones for setup, 3 hold buffers), 33 resized or swapped in Vt, 13 placed
     - 143: 24 whose pins changed, 41 released, the rest left without wires by the repair; 86 of them with guides from their pins' box
     - 11.7 min: first pass 225 violations, none after the fourth repair pass

The fourth pass shows what the first pass's repair did to the nets that it changed: judged without parasitics at +4.4 ps, the same layout read -82.6 ps with its extraction. In run 020 the sign-off found -37.9 ps for the same cause. The fourth pass repaired mostly by Vt swaps, which keep the wires.

The first attempt of the fourth pass stopped after its repair: the net ``_003483_``, which the repair changed, came out of the incremental global route without guides. The layout read back from DEF after the first pass holds no guides, so nothing stood in; in the first pass the routed base's own guides had. Commit 791e483 gives such a net guides from the box of its pins on M1 to M4, and the pass ran again.

Experiments on run 020's layout
-------------------------------

Two ways to judge or route the ECO's changes were tried on run 020's routed layout while this run's route ran, and neither was adopted:

- The placement estimate read before the extraction, so that the repair would estimate each net that it changes: the repair stopped with EST-0104 (inconsistent parasitics state). The fourth pass stands in for it.
- Held nets kept as ordinary nets with FIXED wiring in the route session's window, instead of special wiring, so that the router checks them by every rule (run 020's flow window, 614 nets, 3 threads, first pass in the incremental rip-up mode): the first pass ended with 1,349 violations after 29.8 min, and the first repair pass still had 965 at 70% after 33 minutes. It was stopped.

The release of held nets over placed cells ran as the flow pass on run 020's routed layout (build folder ``ecotest``, 5 threads): 518 held nets released, 1,030 nets routed in 53.5 min with no violation left (run 020: 614 nets, 6 left). The sign-off command's LVS check on that layout (``signoff run signoff/sf_slice.toml --only routing,lvs -j 3``) found 1 short, ``_035202_`` to ``net30198`` on M4, against run 020's 7; its routing check was stopped after 5 tiles, which already showed run 020's corner spacing and end-of-line violations between routed and held nets at the same places.

Run time
--------

The tree stage to the GDS took 2 h 19 min (19:07 to 21:26). The ECO's first three passes took 77 minutes (21:27 to 22:43; the first pass 41 of them, 22 in its route), the failed and the repeated fourth pass 26 minutes each, and revision A's sign-off took 61 minutes at 6 threads (23:23 to 00:24), with revision B's ECO and own checks beside it.

Sign-off of revision A
----------------------

``signoff run signoff/sf_slice.toml -j 6 --record --out build/signoff_full`` (``make full-signoff``, from ``make -o eco signoff``) on the closed layout, the flow variant ``eco``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 82 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  grid         7 of 7 items passed, 169 s
   PASS  crossings    6 of 6 items passed, 374 s
   PASS  equiv        6 of 6 items passed, 379 s
   OPEN  lvs          6 of 7 items passed, 523 s
   PASS  bench        14 of 14 items passed, 780 s
   PASS  power        3 of 3 items passed, 835 s
   PASS  coverage     3 of 3 items passed, 1055 s
   PASS  parasitics   3 of 3 items passed, 1130 s
   OPEN  electrical   13 of 19 items passed, 1130 s
   PASS  macros       15 of 15 items passed, 1130 s
   OPEN  slack        53 of 54 items passed, 1134 s
   PASS  corners      14 of 14 items passed, 1134 s
   PASS  ir           2 of 2 items passed, 1573 s
   PASS  gatesim      22 of 22 items passed, 2074 s
   PASS  exceptions   3 of 3 items passed, 2468 s
   PASS  constrained  26 of 26 items passed, 2469 s
   PASS  clocks       18 of 18 items passed, 2470 s
   PASS  rtl          7 of 7 items passed, 2470 s
   PASS  sdc          29 of 29 items passed, 2470 s
   OPEN  routing      3 of 16 items passed, 2630 s
   OPEN  drc          3 of 6 items passed, 3579 s
   PASS  mutants      2 of 2 items passed, 3655 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sf_slice (not signed off): 23 passed; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Clock slew passes: the clocks check passed all 18 items, against 91 register clock pins over 60 ps at TT in run 020.
- Setup: -11.9 ps at SS in ``func`` at 1 of 24,596 endpoints (run 020: -37.9 ps at 63), from ``u_victim.victim_q[1]`` to ``chan_parity_error[0]`` through ``_074734_``, an OAI21x1 driving 20.5 fF with a 288 ps slew. Hold passes in every mode at every corner.
- Slew: 7 pins over 320 ps at SS and 2 at FF (run 020: 15 at SS), the worst ``output349/A`` at 425 ps and ``wire2/Y`` at 421 ps, a slew buffer that the fourth pass added and the output buffer that it drives.
- LVS: 1 short, ``_004464_`` to ``net28655`` to ``net30586`` (run 020: 7). The routing check reads it as two M3 shorts at 72.5 um, 150.6 um.
- Routing: 205 router rule violations (run 020: 129): corner spacing on M2 (44) and M4 (28), end-of-line keep-out on M2 to M5 (99), end-of-line spacing on M3 to M5 (24), metal spacing on M4 and M5 (8, one of them against VSS) and the two shorts. Each lies between a net that the ECO routed or released and one that it held. The route sessions ended with no violation of their own: they hold every other net as special wiring, against which the router checks fewer rules. More nets were routed than in run 020 (861 in the first pass against 614), and more such pairs met.
- DRC: 27 markers (run 020: 22), 22 of M4.S.2, 3 of M2.S.6 and 2 of M4.S.1, at the same kind of places as the router's findings; the M4.S.1 pair at 169.86 um, 107.98 um is the router's M4 metal spacing between ``net30585`` and VSS.
- Static IR drop 0.85% on VDD and 1.27% on VSS at 178.2 mW; mutants 93.3% (28 of 30) and 95% in control logic; coverage 99.8% of lines and 98.9% of branches; the bench 14 of 14 and gate-level simulation 22 of 22.

The command recorded revision A's 16 figures in ``runs/signoff.csv``.

The own checks of revision A ran beside it (``build/signoff_steps``), all passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make clock-report-final``
     - ``clk`` 287.0 ps at SS (mean 239.7 ps) and 213.2 ps at FF against 350 ps (run 020: 348.9 ps); ``ctl_clk`` 292.2 ps at SS and 172.6 ps at FF against 420 ps; port registers of ``clk`` within 48.2 ps of the mean at SS and 40.2 ps at FF against 55.6 ps (run 020: 32.6 ps), the farthest ``u_clock_reset.u_ctl_reset_sync.first_stage``; of ``ctl_clk`` within 14.0 ps against 111.1 ps
   * - ``make check-floorplan-final``
     - passed: utilization at start 54.3%, core 310.82 x 238.95 um (1.301), revision A's pin sides, 8 chains of 1,289 or 1,290 flops
   * - ``make check-vt``
     - passed: 6,610 of 79,721 cells SLVT (8.3%) against 25%
   * - ``make scan-shift``
     - passed: 2,486 bits compared over 8 chains on the closed layout's netlist
   * - ``make views``, ``make xcheck``, ``make picture``
     - passed; the record keeps the flow's own final routing image of the closed layout (``runs/021-routed.png``, scaled to 700 pixels), since the picture of metals M2 to M9 is washed out by the M8 and M9 straps

Revision B
----------

``make eco-b`` built revision B from revision A's closed layout in 25 minutes: the 91 back-invalidate and acknowledge pins moved to the north edge, no cell was added, resized or moved, and the 91 nets on the moved pins were routed in a window in 7.9 minutes (first pass 68 violations, none after the third repair pass). Its own checks passed: ``make check-floorplan-b``, ``make clock-report-b`` (``clk`` 287.3 ps at SS, port registers within 48.3 ps), ``make check-vt-b``, ``make scan-shift-b``, ``make eco-share`` (0 of 79,721 cells changed, 0% against 3%), ``make eco-share-fault`` (the share check fails on its faulty copy, as it should), ``make views-b`` and ``make picture-b``.

Its sign-off run (``make full-signoff-b``) was stopped by hand after 7 minutes, at 23:56, so that revision A's sign-off would end within the session: revision B has no verdict from this run.

What is open
------------

- The router rule violations, the short and, from them, the DRC markers: the ECO's route session must check held wiring by every rule. Holding it as ordinary FIXED wiring made the router see the violations but did not converge in the time tried; a check of the spliced layout with the router's own check, naming the held nets to route again in a further round, is the other way.
- The last setup and slew misses come from the last pass's own changes, which no pass judges on an extraction. A fifth pass would judge the fourth's; a repair that estimates the nets that it changes would end the chain.
- Revision B's sign-off on this base.
