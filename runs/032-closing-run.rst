Run 032: Release 1.1 Closing Run With Trunk-Fed SRAM Gates
==========================================================

This run built commit 0656fa3 from an empty build folder of a clean clone with ``make signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_RECORD=--record``, from 03:10. It carries the SRAM clock gates fed from the trunk level above their taps, ungated leaf buffers within 50 um and no ``scan_en`` setup budget in the flow's mode (runs 030 and 031 took the same change, or its ECO, to other stages beside it). The flow reached the GDS at 04:29, 1 h 19 min after the start. The timing ECO then ran four passes and stopped at 05:37 in the route session of its fourth pass, when the detailed router threw a C++ exception (``Error: eco_route.tcl, 154 vector<bool>::_M_fill_insert``) with 18 violations left, so no sign-off ran.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 2.9 min
     -
   * - Placement
     - 6.4 min global placement
     -
   * - Clock trees, control clock path, shift and capture hold
     - tree stage 3.5 min
     - 204 leaf buffers, 110 taps (one removed when its SRAM gate moved up), 28 and 7 trunk drivers; setup -2.2 ps after the tree stage's repair, 1,886 hold buffers
   * - Global route with repair
     - 23.1 min
     - no overflow (M2 41.4%, M3 45.7% of resources); setup repair to -12.8 ps at ``u_rsp_out.queue_response[6]``, 77 endpoints; hold +3.9 ps
   * - Detailed route
     - 31.3 min, peak 19.4 GB, 978% CPU
     - 0 violations
   * - Final report with extraction, GDS
     - 5.9 min
     -

Power of the routed layout before the ECO (``signoff run signoff/sf_slice.toml --only power -D variant=base``, split by ``scripts/power_parts.py``): 141.93 mW, within the 150 mW goal, with the same parts as run 028 within 0.1 mW. The flip-flops draw 5.22 mW, the 626 clock gates 0.91 mW, and the SLVT cells 0.93 mW of leakage (8,971 cells).

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Pass
     - Before repair
     - After repair, the pass's own figure
     - Cells
     - Route session
   * - 1, flow
     - setup -60.4 ps (TNS -11,007.1 ps), hold -7.7 ps, 6 slew violations
     - setup +6.5 ps, hold +10.0 ps
     - 120 added, 374 resized or swapped in Vt, 204 placed
     - 1,724 nets; first pass 2,312 violations, 3 left, routed clean in a check round
   * - 2, shift
     - within its hold limit
     - nothing repaired
     - none
     - none
   * - 3, capture
     - hold -2.6 ps
     - repaired
     - 14 added
     - 61 nets, clean
   * - 4, flow
     - setup -61.9 ps (TNS -7,451.4 ps)
     - setup -27.5 ps
     - 22 added, 361 resized
     - 978 nets; the router stopped in its third repair pass

The flow's own ``scan_en`` budget did what it was meant to: no pass spent its repair on ``SE`` pins. But the layout at the start of the ECO was far worse than global routing had said, and the first pass, which claimed +6.5 ps, left ``func`` setup at -62.0 ps on its extraction (``SF_MODE=func make sram-enable-slack``). The worst path after the flow, at SS in ``func`` on the flow's extraction:

::

   Startpoint: u_issue.park_valid[0]$_SDFF_PN0_   (clock at 261.0 ps)
   ...
        2   38.7   42.5   50.0  655.8 v place23788/Y (BUFx6f_ASAP7_75t_L)
        4    4.9   27.4  155.0  810.9 v place23787/Y (BUFx6f_ASAP7_75t_SL)
       17   23.8   43.8   36.0  846.9 v place23785/Y (BUFx6f_ASAP7_75t_L)
   ...
   Endpoint: u_issue.s2_entry[3]$_SDFFE_PN0P_/D   (clock at 198.3 ps)
                                -60.4   slack (VIOLATED)

The path's buffers after the issue decision run from ``x`` = 80 um to ``x`` = 253 um. The net from ``place23788`` to ``place23787`` spans 112 um and was routed over 191 um of M2 to M7, and it alone takes about 100 ps. The decision fans out to the tracker entries, the park registers of ``sf_issue`` and the response queue, so 621 endpoints fail behind a few such nets, among them ``u_tracker.g_entry[*].pending_q``, ``u_issue.park_line``, ``u_rsp_out.queue_response`` and ``chan_parity_error``. The launch clock is 63 ps later than the capture clock on this path, with the derates.

Why the repair does not hold
----------------------------

On the database after global route (``5_1_grt.odb``), a fresh global route with the flow's layer settings gives -35.8 ps on the same endpoint, against -12.8 ps at the end of the flow's own repair, and the extraction after detailed routing gives -60.4 ps. A repair on that fresh route then claimed +8.7 ps, and the next fresh route gave -53.8 ps; a second round ended at -76.8 ps on its own figures, and a last fresh route read -70.9 ps (TNS -5,480.7 ps). This was a script in a second build folder at 8 threads, from 06:17 to 06:43, and it was not committed. So each repair, at global route as in the ECO, judges its new and moved cells too kindly, and the next routing of them takes back more than it gained. Release 1.0's layout, with the same floorplan and nearly the same logic, converged; this one does not. The evidence points to the routing of the issue decision's long nets rather than to the SRAM clock (run 030).

What to change
--------------

* The issue decision's far loads need registers of their own near them. Its paths into the tracker entries, the park registers and the response queue cross the die on a few nets, and every repair so far has lost on the routed layout what it won on estimates. That is an RTL change, so it needs a fresh review and a new RTL freeze.
* The regions are clocked up to 51 ps apart. On run 032's extraction at SS in ``func`` the seven regional drivers' outputs are at 120.3, 137.7, 146.1, 153.9, 160.6, 169.0 and 171.3 ps, the earliest beside the clock pin and the latest in the north-east corner, because the routes from the root differ in length while their repeater count is the same. Of the worst path's 63 ps of late launch, 16 ps come from there (``sf_clock_trunk1_2`` against ``sf_clock_trunk1_1``) and the rest from the levels below and the derates. Run 033 balanced the regional drivers on run 032's placement: the internal paths gained, but the west port outputs lost more, so a balance must leave the port registers' regions alone.
* The flow's repair after global route needs a second look at its own figure. A fresh global route after the repair reads 23 ps worse on run 032, so the stage should end with one, and report that figure.
* The ``scan_en`` tree leaves 2 ``SE`` pins over the 320 ps limit after the flow (358.1 ps at ``u_tracker.g_entry[16]``'s gate), before any ECO.

What was not run
----------------

The fifth ECO pass, revision B's ECO and both sign-offs did not run, so this run has no verdict. ``--record`` wrote nothing.

Layout
------

.. image:: 032-routed.png

The flow's final routing image of the layout before the ECO, scaled to 700 pixels wide by ``convert final_routing.webp.png -resize 700x 032-routed.png`` (ImageMagick). The spine between the two rows of tag macros carries the long horizontal nets, among them the issue decision's path from ``sf_issue`` on the west side to the tracker in the north-east corner.
