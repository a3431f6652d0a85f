Full Pass of Revision A to GDS
==============================

This run rebuilt the frozen RTL from synthesis with ``make finish`` at 12 threads, from an empty build folder, with the scripts of the commits listed below. It differs from run 006 in three places:

- The multicycle path from the control release register is named through the register's output nets. Named from the cells, it had lost them when the floorplan rebuilt each flop on its scan twin, and the floorplan's written constraints could not be read again (``[ERROR STA-0562] get_clocks -to is not a known keyword or flag``).
- Each cell keeps one free site on either side in global and detailed placement, against the M2 end-of-line keep-outs that led run 006's detailed route.
- Detailed routing stops after 16 passes and one antenna round, so that the pass ends in a known time.

Placement
---------

Synthesis gave 70,427 cells, as in run 006. With the padding, placement read better than run 006's (``make report-place``):

.. code-block:: text

   report_timing: cells 73471, sequential 10313, SLVT 5581 (7.6%), cell area 10453 um2
   worst slack max -72.5
   tns max -5418.5

Clock tree
----------

The tree stage ran from a clean ``make cts``. Its hold repair could not mend one endpoint:

.. code-block:: text

   final |      55 |      82 |            0 |    +1.4% | -369.803 | -4646.886 | u_csr.awaddr_q[2]$_SDFF_PN0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

With the new placement the scan chain ran from the clock divider straight into a ``ctl_clk`` register. The divider's output net is kept from repair, since it is also the start of the ``ctl_clk`` path, so no hold buffer could go there. The control clock path stage now moves that scan input onto a buffer of its own, and the repair then padded it like any other link. The clock tree stage was started again from the tree database, with this result:

.. list-table::
   :header-rows: 1

   * - After the tree (SS, placement parasitics)
     - Run 006
     - Run 007, first attempt
     - Run 007
   * - WNS / TNS in the flow's mode (ps)
     - +0.1 / 0
     - +0.4 / 0
     - +0.4 / 0
   * - Hold WNS (ps), flow's mode / shift / capture
     - +10.0 / +10.0 / +10.0
     - -301.2 / / -291.7
     - +10.0 / +10.0 / +10.0
   * - Insertion delay clk / ctl_clk (ps)
     - 433.6 / 429.2
     - 
     - 466.7 / 410.8
   * - Cells, SLVT share
     - 81,576, 10.0%
     - 
     - 81,683, 9.3%

``make clock-report`` on the tree database (placement parasitics) passed ``ctl_clk`` for the first time, at 410.8 ps against its cap of 420 ps. ``clk`` got worse, at 466.7 ps against 350 ps, at a tag SRAM whose clock buffer hangs on the net above a leaf, and two port registers at the clock entry came out late against the mean:

.. code-block:: text

   clock_report: clk 10040 sinks (22 SRAMs), insertion 466.7 ps at g_bank[0].g_chan[1].u_tag_channel.u_sram_even.u_ram/clk, earliest 19.5 ps, mean 345.6 ps, cap 350 ps
   clock_report: FAIL clk port register u_clock_reset.ctl_release_q[1]$_SDFFE_PP0P_ is +69.2 ps from the mean, outside 55.6 ps

Both registers sit at the south edge beside the divider. Their leaf buffers take 110 ps at SS, because they hang on a branch buffer 90 to 100 um to the north (``clkbuf_5_13_0_clk_regs`` at 80.6, 109.9 um), which also feeds five of the SRAM clock buffers, one of them 100 um to the east and 107 um to the south.

Global route
------------

The global route reached no overflow after nine extra iterations, with a little more demand on M2 and M3 than in run 006:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              899230        370134           41.16%             0 /  0 /  0
   M3             1338154        599632           44.81%             0 /  0 /  0
   M4             1236088        415523           33.62%             0 /  0 /  0
   M5             1508772        377508           25.02%             0 /  0 /  0
   M6             1233153        250529           20.32%             0 /  0 /  0
   M7             1413234         94363            6.68%             0 /  0 /  0

With global-route parasitics the repair started from 799 failing setup endpoints and ended at -12.2 ps (TNS -97.4 ps, 9 endpoints, ``RSZ-0062``). Its hold repair took 57 minutes on 1,853 endpoints and ended at -32.6 ps (TNS -404.5 ps) on a tag SRAM's write data input, ``RSZ-0064``. The same path read +21.2 ps with placement parasitics. The database has 85,738 cells.

Detailed route
--------------

Detailed routing started at 12 threads. The padding did not lower the M2 end-of-line keep-outs, which again led the first pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time (min)
     - Peak memory (GB)
   * - 0
     - 29,156 (M2 end-of-line keep-out 9,615)
     - 22.8
     - 33.8
   * - 1
     - 4,537
     - 28.8
     - 36.5

The machine was stopped during the third pass, and the build folder was lost with it. Run 008 starts again from an empty build folder.
