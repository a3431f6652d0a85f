Run 030: SRAM Gates Fed From the Trunk, to Global Route
=======================================================

This run took commits 67ca220 and 0656fa3 (each SRAM clock gate moved from its tap to the trunk driver above it, ungated leaf buffers within 50 um, and no ``scan_en`` setup budget in the flow's mode) through the tree stage and global route, with ``make cts`` and the flow's ``grt`` step at 4 threads, on a copy of run 028's placement. The placement was made with the old ``scan_en`` budget, and the tree stage reads the constraints again, so from the tree on the run has both changes. It ran from 03:09 to 03:43.

The tree script built the same levels as before, with one tap fewer:

::

   sf: clock tree: 205 leaf buffers named sf_clock_leaf_*
   sf: clock tree: 110 drivers named sf_clock_tap_*
   sf: clock tree: 28 drivers named sf_clock_trunk0_*
   sf: clock tree: 7 drivers named sf_clock_trunk1_*
   sf: clock tree: sf_clock_tap_57 removed, it has no loads left
   sf: clock tree: 22 SRAM clock gates fed from the trunk level above their taps

.. list-table::
   :header-rows: 1

   * - Figure, at SS
     - Run 028
     - Run 030
   * - Setup after the tree stage's repair
     - -7.7 ps
     - +20.1 ps
   * - Worst gate enable at the tree stage (``make sram-enable-slack``)
     - +36.8 ps (run 027)
     - +34.0 ps; ``ce_in`` +78.3 ps
   * - Hold buffers of the tree stage's repair
     - 1,855
     - 1,920
   * - Setup repair at global route, start and end
     - -91.7 ps, then -11.1 ps on 18 endpoints
     - -183.5 ps, then -11.3 ps on 11 endpoints (endpoint TNS -11.3 ps), both at ``u_issue.s2_entry[0]/D``
   * - Hold repair at global route, start
     - -23.0 ps at ``wd_in[98]`` of a tag macro
     - -28.8 ps at ``captured_entry[71]/SI``, a scan input; it ended at -17.7 ps after 628 buffers

The SRAM side is fixed: hold repair no longer starts at the SRAM write data, and the gate enables keep their slack. The worst setup path is unchanged. With placement estimates it has +21.0 ps, launched by ``u_req_in.queue_count[1]`` at 234.5 ps of clock and captured by ``u_issue.s2_entry[0]`` at 190.0 ps, through about 1,010 ps of logic with two fanouts of 16 and 21. Global routing's parasitics take it to -183.5 ps and the repair back to -11.3 ps, as in run 028. So this path is not an SRAM path, and the SRAM clock does not set its slack.

The run did not reach detailed routing, and its database was not signed off.
