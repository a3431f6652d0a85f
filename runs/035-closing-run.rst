Run 035: Closing Run of the Release for Reads That Wait for Their Class
======================================================================

This run built the release for reads that wait for their class cap from an empty build folder of a clean clone of commit f325b96. A class at its cap now sends without a token for a parked read of its own that holds other requests, and the entry hold goes to the oldest waiting read of a class with room. The same commit allows the ECO's hold buffers in its hold repair only, and a failed ECO pass after the first leaves the pass before it as the result. ``make eco NUM_CORES=12`` ran from 02:17 to 04:09. The clone was then brought to commit 6869805, whose changes after f325b96 touch only the class wait bench, its entries in both sign-off configurations and the documents, and ``make -o eco signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_RECORD=--record`` ran the sign-off steps of both revisions on the ECO's result from 04:09.

A first start on commit 8cefb7d was stopped in global routing at 02:12, when the review of the change found that the send for a waiting read never fired while other classes kept the back-invalidation port busy (design review row 58). Commit f325b96 fixed that before this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 3.0 min
     - 72,039 cells
   * - Placement
     - 5.9 min global placement
     -
   * - Clock trees, control clock path, shift and capture hold
     - tree stage 5.5 min
     - 187 leaf buffers, 26 and 7 trunk drivers; setup +2.3 ps after the tree stage's repair (worst ``u_bi_release.take[3]``), 2,067 hold buffers
   * - Global route with repair
     - 20.8 min
     - no overflow (M2 40.8% of resources); setup repair to +9.9 ps (worst ``entry_ok[2]``), hold -0.6 ps on a scan input
   * - Detailed route
     - 28.4 min, peak 19.1 GB, 1018% CPU
     - 0 violations
   * - Final report with extraction, GDS
     - 5.4 min
     -

The flow reached the GDS at 03:37, 1 h 20 min after the start.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Pass
     - Before repair, on the extraction
     - After repair, the pass's own figure
     - Cells
     - Route session
   * - 1, flow
     - setup -1.3 ps (1 endpoint), hold +3.4 ps, 2 slew violations
     - setup +11.7 ps, hold +10.0 ps, 1 slew violation
     - 129 added (119 of them hold buffers), 21 resized or swapped, 133 placed
     - 586 nets, first pass 900 violations, then 0; check rounds released 10 and 2 nets, and the third found no marker on the routed nets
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
     - setup +1.6 ps, hold +8.9 ps, no slew or capacitance violation
     - stopped: OpenROAD crashed (signal 11) in ``sta::CheckFanouts::check``, called by the pass's check of its input against the fanout limit
     -
     -

The routed layout entered the ECO at -1.3 ps, against -17.7 ps in run 034. The first pass repaired slew and setup without the ``HB*xp67`` hold buffers, and on its extraction the fourth pass measured +1.6 ps, where run 034's fourth pass measured -58.8 ps on the extraction of its first pass. The fourth pass's input met every limit of its mode on the timing and slew counts, and it crashed in the fanout count that decides whether to repair. The ECO therefore ended with ``pass 4_flow stopped on an error; the result of the pass before it stands`` (``6_0_eco_stopped.txt``), and ``make eco`` returned 0 with the first pass's result, which the shift and capture passes had left unchanged. The crash is a fault of the installed OpenROAD, and the fifth pass did not run.

Sign-off of revision A
----------------------

``make signoff`` ran ``signoff run signoff/sf_slice.toml`` with the pending list of run 034::

   SIGNOFF FAIL sf_slice (not signed off): 26 passed; failed: routing, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both failures were the pending list's own items, ``nothing fails under the pending row sf_slice*:slack: remove the row`` and the same for ``routing``. Every check of the layout passed:

* ``slack``: setup +1.6 ps in ``func`` at SS, from ``alloc_line[0]`` to ``u_issue.park_id[9]``; TT +218.9 ps, FF +304.4 ps; hold +8.9 ps at FF, the least in every mode. The SRAM paths are estimates, since the timing views are typical only.
* ``routing``: 0 router violations. ``drc`` and ``lvs`` pass.
* Clock slew 53.2 ps at TT (limit 60 ps), no slew, capacitance or fanout violation, static IR drop 1.04% (6.6 mV), equivalence, gate-level simulation, crossings, mutants 96.7% and 95% in control logic, coverage 99.8% of lines and 99.0% of branches.
* Power 141.37 mW at SS on the workload: stated macro power 102.00 mW, macro Liberty internal 18.45 mW, macro switching and leakage 3.13 mW, clock network 4.85 mW, registers 5.29 mW, combinational logic 7.65 mW (``scripts/power_parts.py``).

Commit f86ca70 empties the pending list. ``signoff run signoff/sf_slice.toml -j 6 --record`` then ran again on the same layout, from a clone of that commit sharing the build folder::

   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those above, and ``--record`` wrote them to ``runs/signoff.csv``.

Own checks of revision A
------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make clock-report-final``
     - pass: ``clk`` insertion 301.0 ps at SS (cap 350 ps), ``ctl_clk`` 305.4 ps (cap 420 ps); 405 port registers on ``clk`` within 36.8 ps of the mean (window 55.6 ps)
   * - ``make check-floorplan-final``
     - pass
   * - ``make check-vt``
     - pass: 7,006 of 80,168 cells SLVT (8.7%)
   * - ``make scan-shift``
     - pass: 2,450 bits over 8 chains
   * - ``make xcheck``, ``make sram-gate``, ``make views``, ``make picture``
     - pass

Revision B
----------

``make eco-b`` moved the 91 ``bi_*`` and ``ack_*`` pins to the north edge and routed their nets in a window. Its check round found 151 markers in its 5 windows, none of them between a routed net and a second source, and its repair changed no cell. Its own checks passed: ``make check-floorplan-b`` (91 north edge pins in the planned order), ``make eco-share`` (0 of 80,168 cells changed) and ``make eco-share-fault``, ``make clock-report-b`` (``clk`` insertion 301.0 ps), ``make check-vt-b`` (8.7% SLVT), ``make scan-shift-b`` (2,450 bits over 8 chains), ``make views-b`` and ``make picture-b``.

The first ``signoff run signoff/sf_slice_eco.toml`` of ``make signoff``, with the pending list of run 034, reported ``slack`` failed only on ``nothing fails under the pending row sf_slice*:slack: remove the row``, with every other check passed so far. It was stopped after 21 checks, once revision A's result showed the same, and the run was repeated with the empty pending list::

   SIGNOFF PASS sf_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +1.6 ps on revision A's path, hold +8.8 ps at FF, clock slew 53.2 ps, IR drop 1.04% and power 141.37 mW. The frozen table, equivalence to the RTL and gate-level simulation passed.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 034
     - Run 035
   * - Setup entering the ECO (``func``, SS)
     - -17.7 ps, 33 endpoints
     - -1.3 ps, 1 endpoint
   * - Setup after the first ECO pass, on its extraction
     - -58.8 ps, 193 endpoints
     - +1.6 ps
   * - Setup at sign-off of revision A
     - -18.8 ps, 16 endpoints
     - +1.6 ps
   * - Power, revision A
     - 141.04 mW
     - 141.37 mW
   * - Placed cells, revision A
     - 79,095
     - 80,168

What was not run
----------------

The ECO's fourth pass crashed before its repair, and the fifth did not run. ``make -o eco signoff`` ended with ``signoff: 17 passed, 2 failed`` and rc 2, the two being the first sign-offs with the stale pending rows, and the first sign-off of revision B was stopped by hand after 21 checks. The sign-off of the routed layout before the ECO (``-D variant=base``) was not run.

Release bars
------------

``signoff run signoff/sf_slice.toml --release -j 6`` on the same layout, from the clone of commit f86ca70::

   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same for ``signoff/sf_slice_eco.toml`` failed only its ``record`` check (``eco_changed_pct: 0, recorded as 0.0012643``, and the same for ``eco_resized_pct``), because the clone's ``runs/signoff.csv`` had been set back to run 034's figures before the run. Run again from the clone brought to commit 2fe7110, whose ``runs/signoff.csv`` holds run 035's figures::

   SIGNOFF PASS sf_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

No release is marked.

Layout
------

.. image:: 035-routed.png

The ECO's final routing image of revision A, scaled to 700 pixels wide by ``convert final_routing.webp.png -resize 700x 035-routed.png`` (ImageMagick).
