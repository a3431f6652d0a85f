Full Run with the New Power Grid, to Global Route
=================================================

This run rebuilt revision A from the power grid stage on, with the scripts of commit ``0eaf218``: the grid of ``flow/pdn.tcl`` that the trial of run 009 judged, and repair margins of 20% on slew and 20 ps on setup, which run 008's sign-off called for. Synthesis and the first three floorplan steps are run 008's (same RTL and scripts). It ran at 6 threads beside other work, and stopped by plan after global routing, since a detailed route of about 3.5 hours did not fit in the session.

Power grid
----------

The grid stage took 30 s and gave the straps that the trial used: per rail 58 M5, 45 M6, 29 M7, 39 or 40 M8 and 51 or 52 M9 straps. The bump points that ``make bumps`` writes from this run's ``2_floorplan.odb`` equal those committed in the sign-off configuration. The stage warned of 219 vias not inserted between M4 and M5 (``PDN-0110``) and 210 removed between M2 and M5 (``PDN-0195``), as run 008's did.

Placement
---------

``make report-place``:

.. code-block:: text

   report_timing: cells 73698, sequential 10313, SLVT 5588 (7.6%), cell area 10487 um2
   worst slack max -69.6
   tns max -81.0
   worst slack min -5.3

Against run 008's placement (WNS -109.5 ps, TNS -26,732 ps), setup is far better; the grid itself does not enter placement timing, so the slew margin in the placement repair and the new order of cells are the likely causes, not separated here. On this placement the checks that CI runs passed: ``make flow-checks`` (``sf: flow checks passed``, setup -69.6 ps, hold -5.3 ps at both corners), ``make check-floorplan`` (``check_floorplan: passed``, eight chains of 1,281 or 1,282 flops) and ``make early`` (``signoff run --early``: lock, placement, exceptions, constrained and sdc pass).

Clock tree
----------

.. code-block:: text

   sf: clock path stage after repair
   worst slack max 22.3
   tns max 0.0
   worst slack min 10.0
   sf: shift hold after repair
   worst slack min 10.2
   sf: capture hold before repair
   worst slack min 4.5
   sf: capture hold after repair
   worst slack min 10.0

The tree stage ended with 83,874 cells. ``make clock-report`` on its database, with placement parasitics:

.. code-block:: text

   clock_report: ctl_clk 236 sinks (0 SRAMs), insertion 413.6 ps at u_csr.bresp_q[0]$_SDFFE_PN0P_/CLK, mean 361.8 ps, cap 420 ps   (SS)
   clock_report: clk 10040 sinks (22 SRAMs), insertion 484.4 ps at g_bank[0].g_chan[1].u_tag_channel.u_sram_even.u_ram/clk, earliest 19.7 ps, mean 339.2 ps, cap 350 ps   (SS)
   clock_report: clk 372 port registers, farthest +35.9 ps from the mean at u_clock_reset.u_ctl_reset_sync.first_stage$_DFF_P_, window 55.6 ps   (SS)
   clock_report: FAIL clk insertion delay 484.4 ps over its cap of 350 ps
   clock_report: clk 10040 sinks (22 SRAMs), insertion 356.2 ps, mean 226.5 ps, cap 350 ps   (FF)
   clock_report: clk 372 port registers, farthest +32.8 ps from the mean at u_clock_reset.u_ctl_reset_sync.first_stage$_DFF_P_   (FF)

The port registers are now within their window in a full run (+35.9 ps against run 008's +91.5 ps on its tree database), with the SRAM clock buffers placed beside their leaf buffers by the tree stage (commit ``76d86d7``). ``clk`` insertion still misses its cap at both corners: the SRAMs are clocked latest, and the registers' mean, 339.2 ps, leaves no room under 350 ps.

A walk down this tree from the root net shows its shape. The clock enters at the south edge (84.8, 0) um. The builder gave the 48 clock gates (``ICGx1_ASAP7_75t_L``) a tree of their own, ``clkbuf_0_clk``, which reaches them at depths 3 to 7, and their gated registers hang on further trees below each gate. The ungated registers, 4,083 flops, and the 22 SRAM clock buffers hang at depth 8 under ``clkbuf_regs_0_clk``, behind the tree builder's delay buffers that match them to the gated branches. The registers' latency is thus set by the gated branches: root, up to seven buffers, a gate of the smallest size, and the gate's own tree. The SRAMs come on top of that with their buffers' wire to the macros' south edge (15 to 116 um on run 008's layout). Stronger or faster gates, fewer levels below them, and SRAM clock buffers hung higher in the tree are the candidates; none is tried yet, and each moves the SRAMs' and the gated registers' timing.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              899074        369372           41.08%             0 /  0 /  0
   M3             1338154        609964           45.58%             0 /  0 /  0
   M4             1236088        417016           33.74%             0 /  0 /  0
   M5             1508772        373327           24.74%             0 /  0 /  0
   M6             1246667        264041           21.18%             0 /  0 /  0
   M7             1264004         97099            7.68%             0 /  0 /  0
   Total          7492759       2130819           28.44%             0 /  0 /  0

The M7 straps took 10.6% of M7's resource (1,264,004 against run 008's 1,413,234); M7 is 7.7% used and there is no overflow. The global route took 603 s with extra iterations.

The repair with global-route parasitics:

.. code-block:: text

   [INFO RSZ-0094] Found 1003 endpoints with setup violations.
       final |  9 | 713 | 89 | 7 | 24 | +0.0% | 5.960 | -811.1 | 0.0 | 5 | u_tracker.g_entry[1].u_clock_gate.u_icg/SE
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1323 endpoints with hold violations.
       final |  0 | 33 | 0 | +0.5% | -7.300 | -21.831 | g_bank[1].g_chan[3].u_tag_channel.u_sram_even.u_ram/wd_in[79]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Setup ends at +6.0 ps, with five endpoints inside the 20 ps margin (run 008: -30.3 ps). Hold ends at -7.3 ps on one tag SRAM data input, after the repair had stood at that figure for its last several hundred iterations while it added and removed buffers (run 008: -13.7 ps). The repair took 55 minutes and the stage 73.5 minutes, with 0 antenna violations.

On the globally routed database, ``signoff run --only gatesim,size,equiv,rtl,structure,crossings,placement,macros -D stage=5_1_grt -j 12`` passed all eight checks (1,034 s): the bench on the synthesized and the globally routed netlist (22 of 22 items), equivalence, the RTL comparison (7 of 7), structure, crossings, size, placement and macros.

First pass of the detailed route
--------------------------------

To see whether the M7 straps make the route harder, the detailed route was started at 14 threads and stopped after its first pass, which left no database. Its first pass is close to run 008's in count and in kind, and M7 has as few violations as before:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27847.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    340      0    290      0     92      0     16      0
   EOL                  0   1601      0    238      0    193      0     25      0      3      0      1
   Metal Spacing      162    510      0   1397      0    713      0    157      0     32      0      3
   Recheck             24   3444      0   2283      0    933      0    336      0     82      0      8
   Short                0   1785     65    442     27    672     33    275     19    205      6      5
   eolKeepOut           0   9252      0    830      0   1198      0    138      0      9      0      3
   [INFO DRT-0267] cpu time = 09:10:02, elapsed time = 00:49:11, memory = 33317.15 (MB), peak = 38150.91 (MB)

Run 008's first pass left 27,417 violations in 48 minutes at 12 threads, with 4 shorts and 5 spacing violations on M7, and then converged to none in eight passes.

What is open
------------

- Detailed route, fill, GDS and ``make signoff`` of this run, from its ``5_1_grt.odb``.
- ``clk`` insertion delay (484.4 ps at SS on the tree database).
- Hold of -7.3 ps at global route, to be read again with extracted parasitics.
