Run 025: One make signoff From an Empty Build Folder
====================================================

This run rebuilt both revisions from an empty build folder of a clean checkout, on a new machine, at 12 threads, with one command: ``make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_RECORD=--record``, in a clone of commit 8cd1b0a, from 09:43. Nothing was copied into its build folder and nothing else ran on the machine until its sign-off steps had ended. It is the first such run on the scripts of commit ea6a698 and later (the ECO's check rounds in each pass), whose ECO run 024 ran only on run 023's copied base.

Both revisions gave SIGNOFF PASS, and all 18 steps of ``make signoff`` passed (``signoff: 18 passed, 0 failed``). The verdict of revision A came at 14:57, 5 h 14 min after the start, and revision B's at 15:21.

Stages
------

From the flow's own log lines (``Elapsed time``) and the files' times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 5.6 min
     - 71,008 cells
   * - Floorplan, macros, taps, power grid
     - 1 min
     -
   * - Placement
     - 15 min (global placement 11.9 min)
     -
   * - Clock trees, control clock path, shift and capture hold
     - 15 min (tree stage 9.4 min)
     -
   * - Global route with repair
     - 32.7 min
     - repair to setup +2.4 ps after the tree stage; route guides written
   * - Detailed route
     - 52.9 min, peak 19.0 GB, 1064% CPU
     - 25,831 violations after the first pass, then 3,517, 2,038, 43, 3, 3 and 0 (the same counts as run 023)
   * - Fill, final report with extraction, GDS
     - 7.5 min
     -

The flow to the GDS took 2 h 13 min (09:43 to 11:56), against 1 h 21 min in run 023 with the same stages, thread count and counts: each stage ran slower on this machine (detailed route 52.9 min against 30.9 min, with the same violation count after each of its passes), which points at the machine rather than the design; the two machines' speeds were not measured side by side.

The ECO
-------

11:56 to 14:02, 2 h 6 min (run 024: 86 min). Every pass gave the same figures as run 024's on run 023's base:

.. list-table::
   :header-rows: 1

   * - Pass
     - Before repair
     - After repair
     - Cells
     - Route session and check rounds
   * - 1, flow
     - setup -35.5 ps (TNS -457.1 ps), hold +2.6 ps, 2 slew and 1 capacitance violations
     - setup +4.4 ps, hold +10.0 ps
     - 139 added, 100 resized or swapped in Vt, 166 placed; 341 nets with changed pins
     - 861 nets, first pass 1,478 violations (698 s); check rounds: 18 markers of two sources, 22 nets routed again (first pass 149 violations); 2 markers, 4 nets (55); none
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
     - setup -84.8 ps (TNS -2,300.1 ps), hold +8.4 ps, 6 slew and 1 capacitance violations
     - setup +9.9 ps, hold +10.0 ps
     - 24 added, 37 resized, 29 placed; 56 nets with changed pins
     - 222 nets, first pass 384 violations (260 s); check rounds: 28 markers, 21 nets (111); none
   * - 5, flow
     - setup -14.3 ps (TNS -18.2 ps), hold +9.4 ps, 4 slew violations
     - setup +11.4 ps, hold +10.0 ps
     - 5 added, 12 resized, 9 placed; 18 nets with changed pins
     - 57 nets, first pass 115 violations (182 s); check round: none

Sign-off of revision A
----------------------

``signoff run signoff/sf_slice.toml -j 6 --record --out build/signoff_full`` (``make full-signoff``), 14:02 to 14:57, beside revision B's ECO and sign-off:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 77 s
   PASS  placement    4 of 4 items passed, 86 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  grid         7 of 7 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 455 s
   PASS  lvs          7 of 7 items passed, 528 s
   PASS  parasitics   3 of 3 items passed, 677 s
   PASS  electrical   19 of 19 items passed, 677 s
   PASS  slack        54 of 54 items passed, 682 s
   PASS  corners      14 of 14 items passed, 682 s
   PASS  bench        14 of 14 items passed, 810 s
   PASS  crossings    6 of 6 items passed, 828 s
   PASS  coverage     3 of 3 items passed, 1149 s
   PASS  macros       15 of 15 items passed, 1160 s
   PASS  power        3 of 3 items passed, 1286 s
   PASS  exceptions   3 of 3 items passed, 1799 s
   PASS  constrained  26 of 26 items passed, 1800 s
   PASS  clocks       18 of 18 items passed, 1800 s
   PASS  sdc          29 of 29 items passed, 1801 s
   PASS  gatesim      22 of 22 items passed, 2069 s
   PASS  routing      5 of 5 items passed, 2144 s
   PASS  ir           2 of 2 items passed, 2230 s
   PASS  rtl          7 of 7 items passed, 2724 s
   PASS  drc          3 of 3 items passed, 3242 s
   PASS  mutants      2 of 2 items passed, 3314 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_rsp_latency_cycles=5 bench_lookup_interval_cycles=2 bench_bi_interval_cycles=6.574 synth_cells=71008 die_area_um2=76726 core_area_um2=74271 cell_area_um2=11341 wire_length_um=1.2242e+06 power_mw=178.2 period_ns=1.111 setup_slack_ns=0.011654 hold_slack_ns=0.009892 timed_endpoints=74391 exceptions=8 excepted_endpoints=82 multicycles=3
   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are run 024's: setup +11.7 ps at SS in ``func``, hold +9.9 ps at FF, 178.2 mW, 11,341 um2 of cells. ``--record`` wrote ``runs/signoff.csv`` with the same content as the committed one (``git status`` showed no change to it after both runs). The mutants note gives 86.7% of all mutants and 85.0% in control logic by the design's own bench alone, the figures that bind at a release, against the limits of 85% and 70%; the three survivors it names are listed in the verification plan's mutant section.

The own checks of revision A, beside it, all passed: ``make clock-report-final`` (``clk`` 287.9 ps at SS and 214.0 ps at FF against 350 ps, port registers within 48.6 ps of the mean at SS and 40.5 ps at FF against 55.6 ps; ``ctl_clk`` 292.2 ps at SS and 172.6 ps at FF against 420 ps), ``make check-floorplan-final``, ``make check-vt`` (6,621 of 79,725 cells SLVT, 8.3%), ``make scan-shift`` (2,486 bits over 8 chains), ``make views`` (one session for each corner), ``make xcheck`` and ``make picture``. The flow's final routing image of the closed layout, scaled to 700 pixels as for run 024, has the same pixels as ``runs/024-routed.png`` (compared as raw RGBA), so that picture stands for this run too.

Revision B
----------

``make eco-b`` on revision A's result at 4 threads, 14:02 to 14:30 (1,664 s): no cell added, resized or moved (``make eco-share``: 0 changed, 0.00% against 3%), the 91 moved pins' nets routed in a window (first pass 82 violations in 308 s, none left), and its check round found no marker of two sources on them (180 markers in 5 windows, none counted). Its own checks passed: ``make check-floorplan-b``, ``make clock-report-b``, ``make check-vt-b``, ``make scan-shift-b``, ``make eco-share``, ``make eco-share-fault``, ``make views-b`` and ``make picture-b``.

``signoff run signoff/sf_slice_eco.toml -j 6 --record --out build/signoff_eco_b`` (``make full-signoff-b``), 14:30 to 15:21:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 127 s
   PASS  size         2 of 2 items passed, 130 s
   PASS  structure    7 of 7 items passed, 142 s
   PASS  design       14 of 14 items passed, 154 s
   PASS  grid         7 of 7 items passed, 193 s
   PASS  equiv        6 of 6 items passed, 356 s
   PASS  frozen       6 of 6 items passed, 497 s
   PASS  crossings    6 of 6 items passed, 581 s
   PASS  bench        14 of 14 items passed, 615 s
   PASS  lvs          7 of 7 items passed, 762 s
   PASS  parasitics   3 of 3 items passed, 975 s
   PASS  electrical   19 of 19 items passed, 975 s
   PASS  slack        54 of 54 items passed, 979 s
   PASS  corners      14 of 14 items passed, 979 s
   PASS  coverage     3 of 3 items passed, 1030 s
   PASS  power        3 of 3 items passed, 1035 s
   PASS  macros       15 of 15 items passed, 1446 s
   PASS  ir           2 of 2 items passed, 1616 s
   PASS  exceptions   3 of 3 items passed, 1799 s
   PASS  constrained  26 of 26 items passed, 1800 s
   PASS  clocks       18 of 18 items passed, 1800 s
   PASS  sdc          29 of 29 items passed, 1800 s
   PASS  gatesim      22 of 22 items passed, 1836 s
   PASS  rtl          7 of 7 items passed, 2183 s
   PASS  routing      5 of 5 items passed, 2451 s
   PASS  drc          3 of 3 items passed, 2981 s
   PASS  mutants      2 of 2 items passed, 3048 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run time
--------

5 h 14 min from an empty build folder to revision A's verdict, and 5 h 38 min to revision B's, on this machine; run 023 took 3 h 15 min to revision A's verdict on the machine before, with the same stage counts. The time of each stage rose by about the same factor (1.4 to 1.8), the ECO's route sessions included. The aim of about five hours for revision A is met on the machine before and missed by 14 minutes on this one.

Release runs
------------

``signoff run signoff/sf_slice.toml --release -j 6 --out build/signoff_release_a`` and ``signoff run signoff/sf_slice_eco.toml --release -j 6 --out build/signoff_release_b`` ran side by side on this run's results, with ``runs/signoff.csv`` as committed, 15:29 to 16:29:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sf_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0 is marked on them in the README.

What is open
------------

Nothing on either pending list. The aim of about five hours to revision A's verdict is missed by 14 minutes on this machine, as the run time section says.
