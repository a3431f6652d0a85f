Run 028: Release 1.1 Closing Run
================================

This run built the SRAM clock gates of release 1.1 from an empty build folder of a clean clone of commit 63e7408 with ``make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_RECORD=--record``, from 21:34. Run 026 (release 1.0's rebuild, 6 threads) and short sign-off runs of power shared the machine with it until 22:44.

The flow reached the GDS at 22:58, 1 h 24 min after the start. The timing ECO then stopped at 23:32 in its fourth pass: the pass's incremental global route had given net ``_002751_`` a guide on M8, and the route session refused it (``[ERROR DRT-0155] Guide in net _002751_ uses layer M8 (16) that is outside the allowed routing range [M2 (4), M7 (14)]``). The ECO session set no routing layers of its own, so its global router could use M8 and M9. Commit 6508ced sets the flow's layer range in the ECO and in revision B's ECO, and the same ``make signoff`` was started again at 23:59 in the same build folder, on that commit. Its flow stages were up to date, so it redid the ECO from the routed layout and went on to both sign-offs. The stages before the ECO are therefore those of an empty build folder, and the ECO and everything after it ran once on commit 6508ced, which changes nothing before the ECO.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 3.1 min
     -
   * - Placement
     - 9.1 min global placement
     -
   * - Clock trees, control clock path, shift and capture hold
     - tree stage 3.8 min
     - 22 SRAM clock gates as the SRAMs' leaves; setup -7.7 ps after the tree stage's repair (release 1.0: +2.4 ps), 1,855 hold buffers (1,623)
   * - Global route with repair
     - 28.5 min
     - no overflow; setup repair to -11.1 ps at 18 endpoints (release 1.0: +3.1 ps)
   * - Detailed route
     - 27.4 min, peak 19.0 GB, 1022% CPU
     - 26,281 violations after the first pass, then 3,477, 1,726, 36, 3, 2, 2 and 0
   * - Final report with extraction, GDS
     - 5.2 min
     -

The ECO
-------

23:59 to 01:33. The passes, from their logs (``flow`` is the flow's mode, whose free ``scan_en`` also times the scan enable into every clock gate at the core clock):

.. list-table::
   :header-rows: 1

   * - Pass
     - Before repair
     - After repair, rerouted nets without parasitics
     - Cells
     - Route session
   * - 1, flow
     - setup -32.8 ps (TNS -836.1 ps), hold +0.6 ps, 14 slew violations
     - setup +9.5 ps, hold +10.0 ps
     - 95 added, 98 resized or swapped in Vt, 142 placed
     - 783 nets, first pass 1,463 violations; two check rounds
   * - 2, shift
     - within its hold limit; 8 slew violations, which this pass does not repair
     - nothing repaired
     - none
     - none
   * - 3, capture
     - as pass 2
     - nothing repaired
     - none
     - none
   * - 4, flow
     - setup -63.0 ps (TNS -5,697.3 ps), 8 slew violations
     - setup -37.3 ps, hold +10.0 ps
     - 33 added, 150 resized, 95 placed
     - 650 nets, first pass 1,407 violations; three check rounds
   * - 5, flow
     - setup -118.3 ps (TNS -9,096.8 ps), 16 slew violations
     - setup -29.9 ps, 1 slew violation
     - 38 added, 138 resized, 86 placed
     - 630 nets, first pass 1,324 violations; three check rounds

Release 1.0's fourth and fifth passes started from -84.8 ps and -14.3 ps and ended at +9.9 ps and +11.4 ps. Here the worst flow-mode endpoints of passes 4 and 5 are the clock gates' ``SE`` pins, reached from the ``scan_en`` port through a buffer tree that now also feeds the 22 SRAM gates, and their repair failed again and again (``makeBufferedNet failed`` on that tree). Sign-off times ``scan_en`` only in shift, so these endpoints do not count there. In mode ``func`` (``SF_MODE=func make sram-enable-slack`` with each pass's extraction), the layout after pass 4 has a worst setup of -39.4 ps and after pass 5 -49.6 ps, on 8 endpoints with a TNS of -260.1 ps:

::

   u_issue.s2_entry[0]$_SDFFE_PN0P_/D        -49.61 (VIOLATED)
   u_issue.s2_wait_free$_SDFFE_PN0P_/D       -48.63 (VIOLATED)
   u_issue.s2_park$_SDFFE_PN0P_/D            -48.08 (VIOLATED)
   u_issue.s2_entry[3]$_SDFFE_PN0P_/D        -44.58 (VIOLATED)
   u_issue.s2_entry[4]$_SDFFE_PN0P_/D        -31.25 (VIOLATED)
   u_issue.s2_entry[1]$_SDFFE_PN0P_/D        -30.30 (VIOLATED)
   tracker_used[6]$_SDFF_PN0_/D              -5.49 (VIOLATED)
   chan_parity_error[2]$_SDFFE_PN0P_/D       -2.13 (VIOLATED)

All but the last two run from the request queue count (``u_req_in.queue_count``) through the issue decision to the S2 registers of ``sf_issue``. The worst path is launched 61 ps later than it is captured (268.0 ps against 207.2 ps of clock), because the request queue sits at the west pins behind two repeaters of the root, and it passes ``clone8`` (BUFx4), a buffer that pass 5 cloned, which drives its long wire in 184.1 ps. Each pass repairs its newly routed nets on estimates without parasitics, so a clone on a long route is judged too fast, and the next extraction finds it. The gate enables themselves keep +65.0 ps, and ``ce_in`` +73.7 ps.

Sign-off
--------

Revision A's sign-off ran from 01:34 to about 02:25, and revision B's (after ``make eco-b``, 870 s, 0 cells changed) beside it:

::

   SIGNOFF FAIL sf_slice (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL sf_slice_eco (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

The failures of revision A, which revision B inherits:

* **slack:** setup -49.6 ps in ``func`` at SS, 8 of 24,686 endpoints, -260.1 ps in all, the paths listed above. Hold +9.0 ps.
* **routing, drc, lvs:** one short at about (197.0, 135.8) um, where net ``net21199`` touches VDD and ``net22456`` on M4 and ``_063967_`` on M6, with two bends of M4 that the deck bars. It comes from an ECO route session.
* **electrical:** 5 pins over the 320 ps slew at SS, the ``SE`` pins of tracker clock gates on the ``scan_en`` tree (worst 332.1 ps), and ``clone34041/A`` at FF (320.9 ps).
* **clocks:** 64.7 ps of clock slew at TT at 2 register clock pins (``u_issue.s3_line[19]``), over the 60 ps limit.

Passed among the rest: power, with ``power_mw=142.02`` after the ECO (goal at most 150 mW), IR drop, bench (the rates 2 and 6.574 cycles and latency 5 cycles), gate-level simulation, equivalence, RTL comparison, coverage, crossings, corners and placement. All 17 own steps of ``make signoff`` other than the two sign-off runs passed: ``make check-vt`` read 9,098 of 81,173 cells SLVT (11.2%), ``make clock-report-final`` 307.7 ps on ``clk`` and 283.1 ps on ``ctl_clk`` at SS with port registers within 45.7 ps, ``make eco-share`` 0 cells changed by revision B, and ``make sram-gate``, ``make scan-shift`` and ``make xcheck`` passed. ``--record`` wrote nothing, since the runs failed.

Figures: synth_cells=72300, die_area_um2=76726 (unchanged), cell_area_um2=11516 (release 1.0: 11341), wire_length_um=1.2871e+06.

A sixth flow pass of the ECO was tried on a copy of this result (``make eco-pass ECO_MODE=flow ECO_PASS=6_flow`` at 4 threads in a second build folder, 01:39 to 02:27). It made func setup worse, -92.5 ps by ``SF_MODE=func make sram-enable-slack`` on its extraction, so more passes of the same ECO do not converge, and it was not signed off.

What to change
--------------

The SRAM clock gates cost S2 about 25 ps and the ECO could not win it back. Two changes follow from the paths: clock each SRAM gate from the trunk level above its tap, so that the SRAMs keep release 1.0's arrival and the gate enables (+65 ps) give up the margin instead, and keep the ECO's flow mode from timing ``scan_en`` into the clock gates at the core clock, which only shift times in sign-off and whose repair failed in every pass.
