Closing Rebuild of Revision A
=============================

This run rebuilt revision A from an empty build folder of a clean checkout, at 12 threads, with the class stop RTL, the own clock trees, the trunk's spaced routing rule and the five barred complex gates. Synthesis, floorplan and placement ran on the scripts of commit e0673cf. The tree stage stopped twice on faults of the control clock tree that only this placement showed (below), and the stages from the tree on ran again on the scripts of commit b08465a, which change nothing before the tree stage.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis, floorplan, placement
     - 24 min
     - 76,656 cells at the tree stage, utilization 55%
   * - Clock trees, control clock path, shift and capture hold
     - 25 min
     - setup +7.4 ps and hold +10.0 ps after the control clock path stage; hold +10.0 ps in capture, +10.1 ps in shift
   * - Global route with repair
     - 40 min
     - no overflow (28.3% of the resources used, 1,410,030 um); setup -12.6 ps at 9 endpoints (the worst at ``u_issue.s2_wait_free``) after 61 buffers; the hold repair added 721 buffers and ended at -29.7 ps on a scan input in the flow's mode, whose scan enable is free
   * - Detailed route
     - 56 min (54 min in the router)
     - 0 violations after nine passes, 12 threads, peak 19.2 GB
   * - Fill, final report, GDS
     - not finished
     - the final report's extraction was running when the machine was replaced, and the build folder was lost with it

Control clock tree
------------------

The first attempt at the tree stage stopped at once: placement had put a buffer (``place30095``) between the divider's inverter and the clock mux, and the tree script expected the inverter to drive the mux. The script now looks through such buffers, feeds the mux from the inverter and removes a buffer left without loads (commit dcde020).

The second attempt built both trees, but ``make clock-report`` read ctl_clk at 431.4 ps at SS against its cap of 420 ps (run 017: 361.3 ps). The capture path of the latest control register showed the cause:

.. code-block:: text

     5   31.0  151.7   76.3 2302.1 v u_clock_reset.divider_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.6   36.3   12.2 2314.3 ^ _122771_/Y (INVx3_ASAP7_75t_SL)
     1   17.1   39.0   25.5 2339.8 ^ u_clock_reset.u_ctl_clk_mux/Y (AO22x2_ASAP7_75t_L)

Synthesis had hung two control gates (``_122773_`` and ``_084762_``) on the divider's own output, about 150 um from the divider, so its weakest flop drove 31 fF. The same late clock launched the paths from the control registers into ``clk`` about 124 ps behind their capture, and the stage's repair ended at -83.8 ps with 93 failing endpoints, the worst from ``bucket_cfg[40]`` to ``u_bi_release.take[2]``. Global routing was stopped during its repair, at -84.6 ps setup and -37.4 ps hold.

The tree script now moves every load of the divider's output but the clock inverter behind a buffer beside the divider (commit b08465a). A trial of the tree stage on the same placement ended its repair with 2 failing endpoints, both on the flow mode's free scan enable, and the rerun of this run reads:

.. code-block:: text

   clock_report: ctl_clk 236 sinks (0 SRAMs), insertion 303.3 ps at class_map[32]$_SDFFE_PN0P_/CLK, earliest 234.2 ps, mean 269.7 ps, cap 420 ps
   clock_report: ctl_clk 65 port registers, farthest -13.9 ps from the mean at u_csr.awaddr_q[3]$_SDFF_PN0_, window 111.1 ps
   clock_report: clk 10104 sinks (22 SRAMs), insertion 308.2 ps at g_bank[1].g_chan[0].u_tag_channel.captured_entry[207]$_SDFF_PN0_/CLK, earliest 6.1 ps, mean 234.1 ps, cap 350 ps
   clock_report: clk 406 port registers, farthest -25.9 ps from the mean at u_rsp_out.queue_response[106]$_SDFFE_PN0P_, window 55.6 ps
   clock_report: passed at the slow corner
   clock_report: clk ... insertion 214.0 ps ..., mean 162.6 ps; ctl_clk insertion 184.4 ps
   clock_report: passed at the fast corner

These are tree-database figures with placement parasitics.

Netlist checks at global route
------------------------------

``signoff run signoff/sf_slice.toml --only gatesim,size,equiv,rtl,structure,crossings,placement,macros -D stage=5_1_grt -j 2`` on the globally routed database (configuration of commit e91748b, whose default variant was the routed layout, ``base``): all eight passed (placement 4 of 4 items, size 2 of 2, structure 7 of 7, crossings 6 of 6, equivalence 6 of 6, macros 15 of 15, RTL comparison 7 of 7, gate-level simulation 22 of 22). Its figures: 71,008 cells after synthesis, die 76,726 um2, core 74,271 um2, standard-cell area 11,295 um2.

Detailed route
--------------

The router converged to no violation in 53 min 54 s at 12 threads (1,055% CPU on average), with a peak of 19.2 GB. Each pass, from the router's log:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Wall time
   * - 0
     - 25,917
     - 20 min 49 s
   * - 1
     - 3,377
     - 21 min 53 s
   * - 2
     - 2,196
     - 7 min 28 s
   * - 3
     - 80
     - 2 min 48 s
   * - 4 to 7
     - 9, 6, 5, 5
     - under a minute each
   * - 8
     - 0
     -

The first pass met the M2 end-of-line keep-out 7,959 times, M2 rechecks 3,553, M2 shorts 1,711 and the M2 end-of-line rule 1,412 times. No violation of the trunk's wires appears: the trunk's rule now sets only double spacing, where run 018's pass met its width rule as well.

Against run 008 (3 h 36 min, first pass 48.0 min and second 69.4 min, peak 35.5 GB, also at 12 threads), the route took a quarter of the time and a little over half the memory, with as many violations after the first pass (27,417 there). Between the two runs the five complex gates whose pins held most of the end-of-line keep-outs in run 018 were barred from synthesis, the grid gained M7 straps with via arrays, and the clock trees became the project's own. No run isolated the share of each change.

End of the run
--------------

The machine that held the run was replaced while the final report extracted the routed layout (83,174 nets), and the build folder went with it. Nothing of the run's layout was kept besides the figures above. Run 020 builds the same scripts again from an empty build folder, with ``make signoff``.
