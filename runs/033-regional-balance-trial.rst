Run 033: Regional Clock Balance, to Global Route
================================================

Run 032's regional drivers took the clock up to 51 ps apart on its extraction, the earliest beside the clock pin. This run tried to balance them on run 032's own placement: after the tree, with placement estimates, a script added BUFx16f cells in front of each regional driver, one at a time, until the driver's clock arrival came within 12 ps of the latest. It was a copy of ``flow/post_cts.tcl`` in a second build folder, not committed, and ran with ``make cts`` and the flow's ``grt`` step at 4 threads from 06:53 to 07:27.

::

   sf: region sf_clock_trunk1_6: clock arrival 142.2 ps, 142.2 ps after 0 buffers (latest 142.2 ps)
   sf: region sf_clock_trunk1_4: clock arrival 123.5 ps, 144.5 ps after 1 buffers (latest 142.2 ps)
   sf: region sf_clock_trunk1_1: clock arrival 108.6 ps, 145.0 ps after 2 buffers (latest 142.2 ps)
   sf: region sf_clock_trunk1_0: clock arrival 96.9 ps, 131.5 ps after 2 buffers (latest 142.2 ps)

.. list-table::
   :header-rows: 1

   * - Figure, at SS
     - Run 032
     - Run 033
   * - Spread of the regional drivers' clock arrival at the tree stage
     - 45.3 ps
     - 13.5 ps, with 7 added buffers
   * - Setup at the start of the repair after global route
     - -111.6 ps, 1,171 endpoints, TNS -27,936.7 ps
     - -96.1 ps, 1,016 endpoints, TNS -8,829.0 ps
   * - Setup at the end of that repair
     - -12.8 ps at ``u_rsp_out.queue_response[6]``, 77 endpoints, TNS -45.5 ps
     - -92.8 ps at ``rsp_id[0]``, 26 endpoints, TNS -366.8 ps

Balance took most of the negative slack away from the internal paths. But the regions that it delayed most (``sf_clock_trunk1_0`` to ``sf_clock_trunk1_2``, at x = 89 to 111 um) lie on the west side, where the request and response port registers are placed. The output budgets count from the mean clock arrival, so a response output whose register was clocked 20 to 40 ps later loses that much of its budget, and the repair could not win it back on ``rsp_id[0]``. A balance that leaves the port registers' regions where they are, or one that moves the port budgets with them, would be the next form of this change. The run was stopped during its hold repair and not routed.
