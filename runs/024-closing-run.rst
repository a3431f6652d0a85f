Run 024: Check Rounds in Each ECO Pass
======================================

Run 023's sign-off failed only on 16 pins over the slew limit, on a held net that the check rounds after the ECO's last pass had routed again and that no timing pass judged. Commit ea6a698 runs the check rounds inside each pass, after its route and before its fill and extraction, so that the next pass judges the nets that they route, and leaves out the checker's markers that name one net alone. This run ran the ECO and both revisions' sign-off with that change.

It ran in a clone of commit ea6a698 at 12 threads: ``make -o finish signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_RECORD=--record``, from 05:56. The stages up to the GDS were not run again: their inputs (sources, constraints, configuration and the flow's scripts) have the same content at ea6a698 as at run 023's commit 694055f, whose run built them from an empty build folder two hours before, so run 023's ``base`` folders (results, logs, reports, objects) were copied with their times, and ``-o finish`` took them as made. Its first hour shared the machine with run 023's sign-off of revision B.

The ECO
-------

The repair session's own figures, in the pass's mode, the changed nets judged without parasitics after the repair:

.. list-table::
   :header-rows: 1

   * - Pass
     - Before repair
     - After repair
     - Cells
     - Route session
     - Check rounds
   * - 1, flow
     - setup -35.5 ps (TNS -457.1 ps), hold +2.6 ps, 2 slew and 1 capacitance violations
     - setup +4.4 ps, hold +10.0 ps
     - 139 added, 100 resized or swapped in Vt, 166 placed; 341 nets with changed pins, 409 held nets released
     - 861 nets, 15.8 min: first pass 1,478 violations, then 295, 1, 1 and 0
     - 18 markers of two nets on routed nets, 22 nets routed again (3.5 min); 2 markers, 4 nets (1 min); none
   * - 2, shift
     - within its limits
     - nothing repaired
     - none
     - none
     - none
   * - 3, capture
     - within its limits
     - nothing repaired
     - none
     - none
     - none
   * - 4, flow
     - setup -84.8 ps (TNS -2,300.1 ps), hold +8.4 ps, 6 slew and 1 capacitance violations
     - setup +9.9 ps, hold +10.0 ps
     - 24 added, 37 resized, 29 placed; 56 nets with changed pins, 78 held nets released
     - 222 nets, 9 min: first pass 384 violations, then 62 and 0
     - 28 markers, 21 nets (3.6 min); none
   * - 5, flow
     - setup -14.3 ps (TNS -18.2 ps), hold +9.4 ps, 4 slew violations
     - setup +11.4 ps, hold +10.0 ps
     - 5 added, 12 resized, 9 placed; 18 nets with changed pins, 21 held nets released
     - 57 nets, 6.5 min: first pass 115 violations, then 30, 4, 4 and 0
     - none

Each check took 1.5 to 2 minutes at 12 threads. The first pass repaired and routed as in run 023; its check rounds now came before its extraction, and the fourth pass judged the nets that they routed again on that extraction (TNS -2,300.1 ps before its repair, against run 023's -2,303.7 ps).

The ECO took 86 minutes (05:56 to 07:22), ten more than run 023's, for the first hour's shared machine and the fifth pass's larger route (57 nets against 26).

Sign-off of revision A
----------------------

``signoff run signoff/sf_slice.toml -j 6 --record --out build/signoff_full`` (``make full-signoff``, from ``make -o finish signoff``) on the ECO's result, with an empty pending list, 07:22 to 07:57:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  crossings    6 of 6 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  lvs          7 of 7 items passed, 332 s
   PASS  coverage     3 of 3 items passed, 457 s
   PASS  parasitics   3 of 3 items passed, 593 s
   PASS  electrical   19 of 19 items passed, 594 s
   PASS  slack        54 of 54 items passed, 596 s
   PASS  corners      14 of 14 items passed, 596 s
   PASS  macros       15 of 15 items passed, 881 s
   PASS  bench        14 of 14 items passed, 963 s
   PASS  power        3 of 3 items passed, 1002 s
   PASS  exceptions   3 of 3 items passed, 1214 s
   PASS  clocks       18 of 18 items passed, 1215 s
   PASS  constrained  26 of 26 items passed, 1215 s
   PASS  sdc          29 of 29 items passed, 1215 s
   PASS  ir           2 of 2 items passed, 1306 s
   PASS  routing      5 of 5 items passed, 1456 s
   PASS  gatesim      22 of 22 items passed, 1467 s
   PASS  rtl          7 of 7 items passed, 1734 s
   PASS  drc          3 of 3 items passed, 2029 s
   PASS  mutants      2 of 2 items passed, 2060 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report: setup +11.7 ps at SS in ``func``, hold +9.9 ps at FF, 0 router violations, 0 DRC violations beyond the stock markers, static IR drop 1.27% at 178.2 mW, 79,725 placed cells of 11,341 um2, 1.224 m of wire, mutants 93.3% (95% in control logic), coverage 99.8% of lines and 98.9% of branches, clock slew figure 48.3 ps.

The own checks of revision A, beside it (``build/signoff_steps``), all passed: ``make clock-report-final`` (``clk`` 287.9 ps at SS and 214.0 ps at FF against 350 ps, port registers within 48.6 ps of the mean at SS and 40.5 ps at FF against 55.6 ps; ``ctl_clk`` 292.2 ps at SS and 172.6 ps at FF against 420 ps), ``make check-floorplan-final``, ``make check-vt`` (6,621 of 79,725 cells SLVT, 8.3%), ``make scan-shift`` (2,486 bits over 8 chains), ``make views``, ``make xcheck`` and ``make picture``. The record keeps the flow's final routing image of the closed layout, scaled to 700 pixels (``runs/024-routed.png``).

Revision B
----------

``make eco-b`` on revision A's result at 4 threads: no cell added, resized or moved (0 of 79,725), the 91 moved pins' nets routed in a window in 5.2 minutes (first pass 82 violations, none left), and its check round found no marker of two sources on them (180 markers in its 5 windows, none counted). Its own checks passed: ``make check-floorplan-b``, ``make clock-report-b`` (``clk`` 288.0 ps at SS, port registers within 48.7 ps of the mean), ``make check-vt-b``, ``make scan-shift-b``, ``make eco-share`` (0.00% against 3%), ``make eco-share-fault``, ``make views-b`` and ``make picture-b``.

Its sign-off step in ``make signoff`` was killed by the kernel's out-of-memory handler after 316 s, at 07:47: beside it ran revision A's sign-off and two runs of ``signoff run --release``, one for each revision, started by hand at 07:41 to gain time; with four runs of the sign-off command the machine's 47 GB did not suffice. The two release runs were stopped, and revision B's sign-off ran again alone with the settings of ``make signoff`` (``make full-signoff-b NUM_CORES=1 SIGNOFF_CORES=6 SIGNOFF_RECORD=--record``, from 07:49), beside the end of revision A's.

The second run, 07:49 to 08:20:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 61 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  frozen       6 of 6 items passed, 249 s
   PASS  crossings    6 of 6 items passed, 329 s
   PASS  electrical   19 of 19 items passed, 373 s
   PASS  parasitics   3 of 3 items passed, 378 s
   PASS  slack        54 of 54 items passed, 383 s
   PASS  corners      14 of 14 items passed, 383 s
   PASS  lvs          7 of 7 items passed, 413 s
   PASS  bench        14 of 14 items passed, 471 s
   PASS  macros       15 of 15 items passed, 707 s
   PASS  power        3 of 3 items passed, 747 s
   PASS  coverage     3 of 3 items passed, 910 s
   PASS  exceptions   3 of 3 items passed, 915 s
   PASS  constrained  26 of 26 items passed, 915 s
   PASS  clocks       18 of 18 items passed, 916 s
   PASS  sdc          29 of 29 items passed, 916 s
   PASS  ir           2 of 2 items passed, 1020 s
   PASS  gatesim      22 of 22 items passed, 1238 s
   PASS  routing      5 of 5 items passed, 1375 s
   PASS  rtl          7 of 7 items passed, 1620 s
   PASS  drc          3 of 3 items passed, 1823 s
   PASS  mutants      2 of 2 items passed, 1872 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Revision B passes every check: its frozen table against revision A's closed layout, its own targets (the revision B port budgets and the 3% share among them), equivalence to the frozen RTL, setup +11.7 ps and hold +10.0 ps, routing, DRC and LVS. Its figures are in ``runs/signoff.csv``.

What is open
------------

Both revisions signed off in this run, on a base that run 023 built from an empty build folder with the same inputs. One ``make signoff`` from an empty build folder on the scripts of commit ea6a698 or later has not run, nor ``signoff run --release`` on either configuration to its end; release 1.0 waits for both.
