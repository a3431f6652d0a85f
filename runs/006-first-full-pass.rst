First Full Pass of Revision A
=============================

This run took the frozen RTL (commit ``2c7e28c``) from synthesis to the routed database at 8 threads, with the scripts of commits up to ``9c96e6a``. It differs from runs 001 to 005 in the RTL (resets sampled on ``clk`` for both edges, register arrays packed), in the constraints (the ``capture`` mode and the multicycle path from the control release register) and in the flow: placement density 0.45 in place of 0.62, global-route derating of 45%, 35% and 25% on M2, M3 and above in place of a flat 16%, SLVT clock buffers, a clock buffer beside each SRAM, the divider and clock mux at the clock entry, and the new control clock path stage after the tree.

Placement
---------

Synthesis gave 70,427 cells. At a density of 0.45 the placer spread the standard cells over the free area, the north-east corner and the channels between the macros included, where run 001 had packed them into the spine.

.. code-block:: text

   report_timing: cells 72200, sequential 10313, SLVT 5604 (7.8%), cell area 10333 um2
   worst slack max -104.4
   tns max -3483.8

.. image:: 006-placed.png

The worst paths ran from the control release register to the AXI4-Lite outputs, launched by a ``clk`` edge between two ``ctl_clk`` edges. The register changes only on such edges, and only when no ``ctl_clk`` edge follows for two ``clk`` cycles, so the constraints give these paths two ``clk`` cycles (the extra bench run ``reset_edges`` checks that the outputs change only on ``ctl_clk`` edges apart from the stop). With the spread placement the release arbiter was the next worst, at about -45 ps after the tree.

Clock tree and the control clock path
-------------------------------------

The first tree stage stopped its setup repair after 1,060 iterations at -45 ps, swapping the same buffers with no gain, and the repair is now bounded to 500 iterations. Its clock report then read a ``ctl_clk`` insertion delay of 913 ps. The divider's output is also data for the control release logic, and the hold repair had put four buffers ahead of that branch, inside the ``ctl_clk`` path:

.. code-block:: text

   u_clock_reset.divider_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     73.5
   hold28331/Y (HB4xp67_ASAP7_75t_L)                           91.6
   hold27701/Y (HB4xp67_ASAP7_75t_L)                           94.2
   hold28332/Y (HB4xp67_ASAP7_75t_L)                           93.1
   hold27597/Y (BUFx2_ASAP7_75t_L)                             60.3
   _088863_/Y (INVx1_ASAP7_75t_L)                             119.1
   u_clock_reset.u_ctl_clk_mux/Y (AO22x2_ASAP7_75t_L)          77.5

A new stage after the tree (``flow/clock_path.tcl``) feeds the clock inverter from the divider directly, sizes it up, keeps repair off both nets and repairs again. The tree builder had also taken the mux's test input for a register and balanced it with 18 delay buffers. In capture that put the control registers about 250 ps late, and the capture hold repair then cost functional setup (-655 ps on the register reads at a first global route, which was stopped). Straight from the root they were 120 ps early, and the repair cost setup in the tracker (-175 ps). The stage now feeds that input through five buffers, which match the divider path, and no hold repair was then needed in shift or capture. The capture mode itself was needed: on the first tree its hold read -419.6 ps before repair.

.. list-table::
   :header-rows: 1

   * - After the tree (SS, placement parasitics)
     - Run 002
     - Run 006, first tree stage
     - Run 006, with the clock path stage
   * - WNS / TNS in the flow's mode (ps)
     - +0.7 / 0
     - -39.6 / -4,277
     - +0.1 / 0
   * - Hold WNS (ps)
     - met
     - -280.5
     - +10.0, and +10.0 in shift and capture
   * - Insertion delay clk / ctl_clk (ps)
     - 542.2 / 466.8
     - 430.6 / 913.0
     - 433.6 / 429.2
   * - Mean arrival clk / ctl_clk (ps)
     - 366.3 / 409.3
     - 341.1 / 837.4
     - 343.5 / 381.4
   * - Hold cells
     - 10,613
     - 6,610
     - 7,046
   * - Cells, SLVT share
     - 85,482 (after global route)
     - 
     - 81,576, 10.0%

Both insertion delays still miss their caps at SS (``make clock-report``), by 83.6 ps on ``clk`` and 9.2 ps on ``ctl_clk``. The latest ``clk`` sinks are the four monitor SRAMs, whose buffers hang on one net above the leaves. The fast corner passes (297.7 ps and 253.3 ps).

Global route
------------

With the pin layers derated by 45% on M2 and 35% on M3, and 25% above, the global route reached no overflow after 11 extra iterations, where run 003 had needed a flat 16%:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              899494        323736           35.99%             0 /  0 /  0
   M3             1338154        548006           40.95%             0 /  0 /  0
   M4             1236088        393562           31.84%             0 /  0 /  0
   M5             1508772        364554           24.16%             0 /  0 /  0
   M6             1233153        236820           19.20%             0 /  0 /  0
   M7             1413234         98835            6.99%             0 /  0 /  0

With global-route parasitics the repair started from -144.0 ps on 677 endpoints and ended with none failing (WNS +0.3 ps). Its hold repair left a few scan-link endpoints within the 10 ps margin but not beyond it (RSZ-0064). Read again with placement parasitics (``scripts/report_timing.tcl``), the database has 82,974 cells, 10.4% SLVT, 11,553 um2, WNS -14.0 ps, TNS -25.9 ps and hold +13.7 ps.

Netlist checks on the global route
----------------------------------

While detailed routing ran, ``signoff run signoff/sf_slice.toml --only size,structure,crossings,equiv,placement,macros,grid,gatesim -D stage=5_1_grt`` read the globally routed database:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 59 s
   FAIL  grid         6 of 7 items passed, 93 s
           fail pins: 2858 supply pins are on no net of their kind (global_connect ties cells that were added late)
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  crossings    6 of 6 items passed, 116 s
   PASS  macros       15 of 15 items passed, 116 s
   PASS  gatesim      22 of 22 items passed, 478 s

The project's own scripts read the same database: ``make scan-shift`` flushed a pattern through all eight chains (``scan_shift: PASS, 2550 bits compared over 8 chains``, with the four synchronizer flops now off the chains), and ``make check-vt`` counted 8,600 SLVT cells of 82,974 (10.4%, limit 25%).

The crossings check accepts the new reset synchronizers in ``func`` and ``capture``. The grid miss is on cells that the global-route repair added, which the final stage connects (``flow/pre_final.tcl``); it is judged again on the final database.

Detailed route
--------------

Detailed routing (``do-5_2_route`` at 8 threads) started at 08:36 UTC from the global route above. Its first pass took 50 minutes and 32 GB, and ended with 29,958 violations, against 54,485 after the first pass of run 005:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29958.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    417      0    316      0     84      0     26      0
   EOL                  0      0   1674      0    245      0    229      0     24      0     16      0      0
   Metal Spacing      125      0    614      0   1446      0    806      0    254      0     81      0      9
   Recheck             22      0   3898      0   2504      0    933      0    396      0    135      0     20
   Short                0      2   1906     64    438     11    730     37    277     28    244      7     10
   eolKeepOut           0      0   9495      0    823      0   1464      0    120      0     28      0      0
   [INFO DRT-0267] cpu time = 06:17:27, elapsed time = 00:50:04, memory = 29836.97 (MB), peak = 31986.25 (MB)

The spread placement and the derated pin layers halved the first pass's count, and M2 shorts fell from 5,646 to 1,906, but end-of-line keep-outs on M2 (9,495) still lead. The second pass took 71 minutes and brought the count down to 4,909:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4909.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      2      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    141      0     55      0     13      0      6      0
   EOL                  0    403      0     52      0     59      0      6      0      5      0      0
   Metal Spacing       82    100      0    639      0    124      0     20      0     14      0      1
   Recheck             12    261      0    168      0     21      0      1      0      0      0      0
   Short                0    196     10    105      2     85      0      4      0      3      0      0
   eolKeepOut           0   1833      0    223      0    226      0     24      0     13      0      0
   [INFO DRT-0267] cpu time = 09:05:31, elapsed time = 01:11:13, memory = 31089.28 (MB), peak = 34887.08 (MB)

The router was converging (29,958, then 4,909) but had not finished its passes when this record was written, so the routed database, the GDS and the sign-off checks that need them (routing, antenna, power, IR drop, DRC, LVS and timing with extracted parasitics) have no result from this run yet. The globally routed database is kept, and the detailed route starts again from it. If M2 end-of-line keep-outs remain at the end, one site of cell padding at detailed placement is the next step, since they sit between the pins of neighbouring cells.

Next
----

- Finish the detailed route from ``5_1_grt.odb``, then ``make finish``, the GDS, ``make views`` and the whole sign-off in all three modes.
- Hang the four monitor SRAMs' clock buffers on nets near each macro, which set the ``clk`` insertion delay (433.6 ps at SS).
- Repeat the tree stage from a clean ``make cts`` to confirm that ``flow/post_cts.tcl`` and ``flow/clock_path.tcl`` give the same result without the manual restarts of this run. In this run the clock path stage and the test-mode hold repair were run three times on the tree database while the stage was developed, and the flow steps after the tree were started with ORFS's ``do-`` targets, because edits of the SDC would otherwise have started synthesis again.

