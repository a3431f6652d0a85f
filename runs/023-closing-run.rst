Run 023: From an Empty Build Folder, the ECO with Check Rounds
==============================================================

This run rebuilt both revisions from an empty build folder of a clean checkout on a new machine, at 12 threads, with one command: ``make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_RECORD=--record``, in a clone of commit 694055f, from 02:52. Its ECO ran the five passes of ``ECO_MODES`` and then, after the last pass, the check rounds of commit 10720e6 with the held patches of commit 380961b (run 022's record). The one change during the run: before the sign-off steps began, the clone moved to commit 49fea8d, which empties the pending list, so that the sign-off judged every item without a listed miss.

Revision A's sign-off gave SIGNOFF FAIL with 27 checks passed and one failed, electrical: 16 pins over the slew limit, all on one net that the check rounds had routed again after the last timing pass. Routing, DRC, LVS and setup pass for the first time.

Stages
------

From the flow's own log table (``Elapsed``) and the files' times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 3.6 min
     - 71,008 cells
   * - Floorplan, macros, taps, power grid
     - 1 min
     -
   * - Placement
     - 8.6 min (global placement 6.3 min)
     -
   * - Clock trees, control clock path, shift and capture hold
     - 8.5 min (tree stage 5.4 min)
     -
   * - Global route with repair
     - 22.4 min
     - no overflow, 28.27% of the resources; setup +3.1 ps and hold +10.0 ps in the flow's mode, 323 hold buffers; the same figures as run 021
   * - Detailed route
     - 30.9 min, peak 19.7 GB
     - 25,831 violations after the first pass, then 3,517, 2,038, 43, 3, 3 and 0
   * - Fill, final report with extraction, GDS
     - 5.5 min
     -

The flow to the GDS took 1 h 21 min (02:52 to 04:13), against 2 h 54 min in run 020 on the machine before: the same stages, the same thread count, and no other run beside it. Global route gave the same figures as run 021, whose tree stage and later scripts are the same.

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
   * - 1, flow
     - setup -35.5 ps (TNS -457.1 ps), hold +2.6 ps, 2 slew and 1 capacitance violations
     - setup +4.4 ps, hold +10.0 ps
     - 139 added, 100 resized or swapped in Vt, 166 placed; 341 nets with changed pins, 409 held nets released
     - 861 nets, 11.8 min: first pass 1,478 violations (7.8 min), then 295, 1, 1 and 0
   * - 2, shift
     - within its limits
     - nothing repaired
     - none
     - none
   * - 3, capture
     - within its limits
     - nothing repaired
     - none
     - none
   * - 4, flow
     - setup -84.8 ps (TNS -2,303.7 ps), hold +8.4 ps, 6 slew and 1 capacitance violations
     - setup +9.8 ps, hold +10.0 ps
     - 23 added, 38 resized, 28 placed; 54 nets with changed pins, 75 held nets released
     - 219 nets, 9.0 min: first pass 382 violations, then 72 and 0
   * - 5, flow
     - setup -14.3 ps at one endpoint, hold +9.5 ps, 4 slew violations
     - setup +10.8 ps, hold +10.0 ps
     - 3 added, 6 resized, 5 placed; 10 nets with changed pins, 9 held nets released
     - 26 nets, 2 min: first pass 57 violations, then 0

The first pass gave the same figures as in run 022, whose base was run 021's layout: the base of this run is the same layout.

The check rounds after the last pass, over the 1,078 nets that any pass routed (``make eco-clean``; 46 of the 56 tiles of 40 um, in 6 windows):

.. list-table::
   :header-rows: 1

   * - Check
     - Markers in the windows
     - On routed nets
     - Nets released
     - Route session
   * - 1
     - 500
     - 74
     - 45
     - 4.1 min: first pass 251 violations, then 45 and 0
   * - 2
     - 450
     - 29
     - 10
     - 1.6 min: first pass 99 violations, then 0
   * - 3
     - 444
     - 23
     - 5
     - 1 min: first pass 38 violations, then 0
   * - 4
     - 444
     - 23
     - 5, not routed again
     -

Each check took about 2 minutes at 12 threads. The 23 markers left in the fourth check each name one net alone, on 5 nets, and came back after each route.

The same check on this run's layout before the ECO, which detailed routing had ended with 0 violations, over the 861 nets of the first pass (build folder ``cleantest``, 3 threads, ``flow/eco_recheck.tcl`` by hand): 457 markers, 381 of them naming one net, and 27 on those nets. The checker's markers of one net alone are thus not the ECO's: the sign-off command's routing check, which leaves out the checker's false markers at its tile edges, passed this run's layout with those markers in it. Commit ea6a698 leaves them out of the count. A trial of ``make eco-clean`` on the first pass's result in the same build folder (3 threads) checked in 4.2 minutes and found 57 markers on routed nets, 30 nets to release; it first stopped because the trial folder lacked the masters file that every pass writes; after a second start its first round routed the 30 nets (9.1 min, no violation left) and spliced them into the filled layout, its second check found 28 markers on routed nets, and it was then stopped.

The ECO took 76 minutes (04:13 to 05:29): the check rounds 16 of them, their fill, extraction and GDS 6 more.

Sign-off of revision A
----------------------

``signoff run signoff/sf_slice.toml -j 6 --record --out build/signoff_full`` (``make full-signoff``, from ``make signoff``) on the ECO's result, the flow variant ``eco``, with an empty pending list, in 37 minutes (05:30 to 06:07):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  crossings    6 of 6 items passed, 169 s
   PASS  lvs          7 of 7 items passed, 352 s
   PASS  bench        14 of 14 items passed, 393 s
   PASS  parasitics   3 of 3 items passed, 604 s
   FAIL  electrical   10 of 19 items passed, 604 s
   PASS  slack        54 of 54 items passed, 607 s
   PASS  corners      14 of 14 items passed, 607 s
   PASS  coverage     3 of 3 items passed, 771 s
   PASS  power        3 of 3 items passed, 918 s
   PASS  macros       15 of 15 items passed, 1044 s
   PASS  exceptions   3 of 3 items passed, 1308 s
   PASS  constrained  26 of 26 items passed, 1309 s
   PASS  clocks       18 of 18 items passed, 1309 s
   PASS  sdc          29 of 29 items passed, 1310 s
   PASS  ir           2 of 2 items passed, 1382 s
   PASS  gatesim      22 of 22 items passed, 1432 s
   PASS  routing      5 of 5 items passed, 1491 s
   PASS  rtl          7 of 7 items passed, 1755 s
   PASS  drc          3 of 3 items passed, 2187 s
   PASS  mutants      2 of 2 items passed, 2222 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sf_slice (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Slew: 16 pins over 320 ps at SS and 13 at TT and FF, in every mode, the worst ``_077153_/A2`` at 351.8 ps. All 16 are loads of ``net30393``, which ``place30402`` (BUFx5) drives at 120 ps to 23 loads: the slew builds up in the wire. The net was held by every pass; the second check round released it with ``net30576``, a net of the first pass, for an end-of-line marker between the two, and routed it again. No timing pass followed the rounds, so nothing judged the new route. Commit ea6a698 runs the rounds inside each pass, before its extraction, so that the next pass judges what they route.
- Setup +9.4 ps at SS in ``func`` (run 021: -11.9 ps), hold +9.4 ps at FF; every mode and corner passes.
- Routing: 0 router violations, no open or short (run 021: 205 and 1 short). LVS: no short (run 021: 1). DRC: no marker beyond the stock ones (run 021: 27).
- Static IR drop 1.27% at 178.2 mW; mutants 93.3% (28 of 30) and 95% in control logic; coverage 99.8% of lines and 98.9% of branches; the bench 14 of 14 and gate-level simulation 22 of 22; clocks 18 of 18, with a clock slew figure of 48.1 ps against 60 ps.

The own checks of revision A, beside it (``build/signoff_steps``), all passed: ``make clock-report-final`` (``clk`` 287.6 ps at SS and 213.4 ps at FF against 350 ps, port registers within 48.6 ps of the mean at SS against 55.6 ps; ``ctl_clk`` 292.2 ps at SS against 420 ps), ``make check-floorplan-final``, ``make check-vt`` (6,620 of 79,722 cells SLVT, 8.3%), ``make scan-shift`` (2,486 bits over 8 chains), ``make views``, ``make xcheck`` and ``make picture``.

Revision B
----------

``make eco-b`` on revision A's result at 4 threads: the 91 pins moved, no cell added, resized or moved (0 of 79,722), the 91 nets routed in a window in 5 minutes (first pass 80 violations, then 6, 6 and 0), and its check round found no marker on them. Its own checks passed: ``make check-floorplan-b``, ``make clock-report-b`` (``clk`` 288.0 ps at SS and 213.5 ps at FF, port registers within 48.7 ps of the mean at SS), ``make check-vt-b``, ``make scan-shift-b``, ``make eco-share`` (0.00% against 3%), ``make eco-share-fault``, ``make views-b`` and ``make picture-b``.

Its sign-off (``signoff run signoff/sf_slice_eco.toml -j 6 --record --out build/signoff_eco_b``, ``make full-signoff-b``) ran beside revision A's and the next run's ECO, in 40 minutes, with the same empty pending list:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 76 s
   PASS  size         2 of 2 items passed, 82 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  grid         7 of 7 items passed, 140 s
   PASS  frozen       6 of 6 items passed, 269 s
   PASS  crossings    6 of 6 items passed, 314 s
   PASS  equiv        6 of 6 items passed, 407 s
   PASS  lvs          7 of 7 items passed, 409 s
   FAIL  electrical   10 of 19 items passed, 434 s
   PASS  parasitics   3 of 3 items passed, 437 s
   PASS  slack        54 of 54 items passed, 442 s
   PASS  corners      14 of 14 items passed, 442 s
   PASS  bench        14 of 14 items passed, 664 s
   PASS  coverage     3 of 3 items passed, 784 s
   PASS  macros       15 of 15 items passed, 861 s
   PASS  power        3 of 3 items passed, 899 s
   PASS  exceptions   3 of 3 items passed, 1127 s
   PASS  constrained  26 of 26 items passed, 1128 s
   PASS  clocks       18 of 18 items passed, 1128 s
   PASS  sdc          29 of 29 items passed, 1129 s
   PASS  gatesim      22 of 22 items passed, 1382 s
   PASS  ir           2 of 2 items passed, 1618 s
   PASS  routing      5 of 5 items passed, 1710 s
   PASS  rtl          7 of 7 items passed, 1956 s
   PASS  drc          3 of 3 items passed, 2311 s
   PASS  mutants      2 of 2 items passed, 2369 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sf_slice_eco (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Revision B fails only on revision A's slew miss, the same 16 pins; its frozen table, its own targets (goals 12 of 12, the revision B port budgets and the 3% share among them), equivalence to the frozen RTL, routing, DRC and LVS pass.

Run time
--------

From the empty build folder to revision A's verdict: 3 h 15 min (02:52 to 06:07): the flow to the GDS 1 h 21 min, the ECO 76 min, the sign-off 37 min. Revision B's ECO and sign-off ended at 06:33, slowed by the next run's ECO beside them.
