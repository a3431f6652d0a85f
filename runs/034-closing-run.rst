Run 034: Closing Run of the Back-Invalidation Release Change
============================================================

This run built the back-invalidation release change (a class may also send while a parked request waits for one of its unsent tracker entries) from an empty build folder of a clean clone of commit 5d7c9bf, with ``make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_RECORD=--record``, from 20:06. The RTL and the flow did not change after that commit. Later commits up to ab06285 changed only tests, documents and the class stop bench's entry in both sign-off configurations, and they were pulled into the clone while the flow ran, so the sign-off runs read them. A first start on commit a8cae5e, whose urgent bits were not yet registers, was stopped in global routing at 20:05 when the review of the change asked for that register.

The flow reached the GDS at 21:17, 1 h 11 min after the start. The timing ECO ran four of its five passes, and the fifth stopped at 22:43 in its repair (``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_victim.victim_q[10]$_SDFFE_PN0P_/QN' and net '_007545_' ... found route to 1 pins, expected 2``), so ``make signoff`` ended with rc 2 before any sign-off. The fourth pass's result was complete in the ECO's folder (database, extraction and GDS), and the sign-off steps were started on it in the same folder with ``make -o eco signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_RECORD=--record`` at 22:44. Revision A's sign-off and own checks ran to the end. Revision B's ECO stopped (see below). Its fix was tried in the same folder with ``make eco-b NUM_CORES=4``: the first try (22:55) crashed in the route session on a guide with no via layer, and the second (23:02) finished. The fix was committed as acc8567 at 23:23, the clone was brought to that commit, and revision B's sign-off and own checks (the steps of ``make signoff`` for revision B, each with ``NUM_CORES=1`` and ``SIGNOFF_CORES=6``) ran from 23:23 to 00:02.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 3.0 min
     - 71,598 cells
   * - Placement
     - 5.7 min global placement
     -
   * - Clock trees, control clock path, shift and capture hold
     - tree stage 3.7 min
     - 182 leaf buffers, 103 taps, 26 and 7 trunk drivers; setup +20.3 ps after the tree stage's repair (worst ``u_bi_release.take[2]``), 2,098 hold buffers
   * - Global route with repair
     - 21.4 min
     - no overflow (M2 40.5%, M3 44.6% of resources); setup repair to +2.5 ps, hold -0.3 ps
   * - Detailed route
     - 26.8 min, peak 18.7 GB, 1031% CPU
     - 0 violations
   * - Final report with extraction, GDS
     - 5.6 min
     -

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
     - setup -17.7 ps (TNS -146.5 ps, 33 endpoints), hold +2.0 ps, 12 slew violations
     - setup +10.0 ps, hold +10.0 ps
     - 149 added, 31 resized or swapped, 164 placed
     - 712 nets, first pass 1,110 violations, then 0; check rounds left one marker between two held nets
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
     - setup -58.8 ps (TNS -3,727.3 ps, 193 endpoints)
     - setup +10.2 ps
     - 30 added, 13 resized, 33 placed
     - 173 nets, first pass 310 violations, then 0; check rounds left the marker of ``_009768_`` and the clock net ``sf_clock_gate_87_out``
   * - 5, flow
     - setup -18.8 ps (TNS -209.8 ps, 21 endpoints)
     - stopped by RSZ-0074
     -
     -

The routed layout entered the ECO at -17.7 ps, against -60.4 ps in run 032. The first pass made it worse. Its slew repair put seven ``HB1xp67`` hold buffers on long wires as repeaters (``wire33874``, 128.9 ps with a 216 ps output slew on the worst path), and a ``BUFx6f`` on a 44-load net, all judged without parasitics. The ECO session allows the ``HB*xp67`` cells for its hold repair, and the slew and setup repairs run under the same list. On the extraction after the first pass, 193 endpoints failed, 113 of them ``u_issue.park_line``. The fourth pass recovered most of it. The next change is to allow those cells only for the hold repair (not made here).

Sign-off of revision A
----------------------

``signoff run signoff/sf_slice.toml`` on the fourth pass's layout::

   SIGNOFF FAIL sf_slice (not signed off): 26 passed; failed: routing, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

* ``slack``: setup -18.8 ps in ``func`` at SS on 16 of 24,691 endpoints (-209.8 ps in all), from ``alloc_line[0]`` through the tracker's line compare and the park decision of ``sf_issue`` to ``u_issue.park_line[10]``. The last stage is ``wire1``, a ``BUFx6f`` on a 43-load net, then 122 ps in ``_110869_``. TT and FF meet setup (+202.0 and +266.9 ps). Hold is met in every mode and corner, the least +1.8 ps in shift at SS.
* ``routing``: 3 end-of-line keep-out, 1 end-of-line spacing and 1 metal spacing marker on M3 between ``_009768_`` and the clock net ``sf_clock_gate_87_out``, at (262.0, 108.9) um. The ECO's check rounds hold clock nets and saw this marker after the fourth pass. DRC and LVS passed: the kit's checker found no marker beyond the stock classes.
* Passed, among others: clock slew 51.2 ps at TT (limit 60 ps), no slew, capacitance or fanout violation, static IR drop 0.84% (5.3 mV), equivalence, gate-level simulation, crossings, mutants 96.7% and 95% in control logic, coverage 99.8% of lines and 99.0% of branches.
* Power 141.04 mW at SS on the workload: stated macro power 102.00 mW, macro Liberty internal 18.45 mW, macro switching and leakage 3.13 mW, clock network 4.74 mW, registers 5.27 mW, combinational logic 7.45 mW (``scripts/power_parts.py``).

Own checks of revision A
------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make clock-report-final``
     - pass: ``clk`` insertion 302.0 ps at SS (cap 350 ps), ``ctl_clk`` 283.9 ps (cap 420 ps); 406 port registers on ``clk`` within 40.3 ps of the mean (window 55.6 ps)
   * - ``make check-floorplan-final``
     - pass
   * - ``make check-vt``
     - pass: 7,146 of 79,095 cells SLVT (9.0%)
   * - ``make scan-shift``
     - pass: 2,450 bits over 8 chains
   * - ``make xcheck``, ``make sram-gate``, ``make views``, ``make picture``
     - pass

Revision B
----------

The first ``make eco-b`` stopped in its check round: ``Error: eco_recheck.tcl, 102 sf: eco check finds 1 routed nets without wires``. Revision B's repair swapped the Vt of one cell, which took the wires of ``net24329`` after the incremental global route, so the net had neither wires nor guides, and the route session left it unwired (``eco_splice: ... 92 nets replaced, 1 of them without wiring``). Commit acc8567 guides such a net over its pins' box on M1 to M4. With it, ``make eco-b`` routed the 92 nets with 0 violations, and its check round found none.

``signoff run signoff/sf_slice_eco.toml`` on that layout::

   SIGNOFF FAIL sf_slice_eco (not signed off): 27 passed; failed: routing, slack; not applicable: antenna, rebuilt, levels, faults, record

Both failures are revision A's, kept by the frozen base: setup -18.8 ps on the same 16 endpoints, and the same 5 markers between ``_009768_`` and ``sf_clock_gate_87_out``. The frozen table, equivalence and gate-level simulation passed, hold is +1.5 ps, clock slew 51.9 ps, IR drop 0.84% and power 141.05 mW. Its own checks passed: ``make check-floorplan-b`` (91 pins on the north edge), ``make eco-share`` (1 of 79,095 cells changed, a Vt swap) and ``make eco-share-fault``, ``make clock-report-b`` (``clk`` insertion 302.0 ps), ``make check-vt-b`` (9.0% SLVT), ``make scan-shift-b`` (2,450 bits over 8 chains), ``make views-b`` and ``make picture-b``.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 032
     - Run 034
   * - Setup entering the ECO (``func``, SS)
     - -60.4 ps, 621 endpoints
     - -17.7 ps, 33 endpoints
   * - Setup at sign-off of revision A
     - no sign-off
     - -18.8 ps, 16 endpoints
   * - Power, revision A
     - 141.93 mW before the ECO
     - 141.04 mW after the ECO
   * - Placed cells, revision A
     - 
     - 79,095

What was not run
----------------

The ECO's fifth pass did not finish, so revision A is the fourth pass's result, and ``make signoff`` itself ended with rc 2. ``signoff run --release`` was not run. Both sign-offs ran before the pending rows were written, so their verdicts read FAIL. Both failures are now rows of the pending list, and the sign-offs were not repeated with them.

Layout
------

.. image:: 034-routed.png

The ECO's final routing image of revision A, scaled to 700 pixels wide by ``convert final_routing.webp.png -resize 700x 034-routed.png`` (ImageMagick).
