Run 027: SRAM Clock Gates to the Tree Stage
===========================================

This run took the SRAM clock gates (the wrappers and ``flow/pre_cts.tcl`` and ``flow/clock_tree.tcl`` of commit 63e7408, before that commit was made) through synthesis, placement and the tree stage with ``make cts NUM_CORES=8`` in the main checkout's build folder, from 21:06 to 21:26, to judge the gates' timing before the closing run. Release 1.0's rebuild (run 026) ran beside it and gave the same stage of the old design for comparison. A first reading of the enable slack with the platform's clock wire model and without the tree stage's port budgets gave +58.3 ps against +76.4 ps, so the script now sets both as the flow does.

The tree script found every macro clocked by a gate of its own and made each gate the SRAM's leaf:

::

   sf: 22 SRAM clock gates taken off the tree
   sf: clock tree: 4151 ungated registers, 48 clock gates on the port net
   sf: clock tree: 48 clock gates cloned into 595
   sf: clock tree: 22 SRAM clock gates
   sf: clock tree: 107 drivers named sf_clock_tap_*

Timing at the end of the tree stage, at SS with placement estimates, from ``make sram-enable-slack`` on each run's ``4_cts.odb`` (worst slack to the 22 gate enables and to the 22 ``ce_in`` pins, with the tree stage's wire model and port budgets) and from the tree stage's log:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 026)
     - SRAM clock gates (run 027)
   * - Worst setup, whole design
     - +18.1 ps
     - +20.0 ps
   * - Worst enable slack
     - +47.2 ps at ``ce_in`` of monitor macro 1
     - +36.8 ps at the gate ``ENA`` of ``g_bank[1].g_chan[3]``'s even macro; ``ce_in`` +79.4 ps
   * - Gate setup at the enable's end point
     - 50 ps at the macro, clocked 26.0 ps after the tap
     - 46.0 ps at the gate, clocked 5.6 ps after the tap
   * - Setup endpoints before the tree stage's repair (20 ps margin)
     - 1,351
     - 3,166
   * - Worst setup right after that repair
     - +2.4 ps
     - -7.7 ps (TNS -20.5 ps)
   * - Hold endpoints and hold buffers of that repair
     - 1,689 and 1,623
     - 2,474 and 1,855

The gate's 47 ps clocks the SRAMs about 25 ps later than the BUFx12f did. The enable keeps a margin of 37 ps, but the macro read paths into S2 lose that time and the macro inputs need more hold delay, so more endpoints enter the repair and 232 more hold buffers go in. The later repairs and the timing ECO were left to judge whether this closes, in the closing run 028.
