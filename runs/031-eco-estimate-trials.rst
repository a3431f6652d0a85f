Run 031: Timing ECO Passes With Other Estimates
===============================================

Each flow-mode pass of the timing ECO repairs on the sign-off's extraction, but the nets that the repair creates or splits carry no parasitics until the pass has routed them and the next pass extracts them. In run 028 the passes' own figures after repair stayed near +10 ps while the extraction after them gave -39.4 ps and then -49.6 ps in ``func``. Three single passes were tried at 4 threads in a second build folder, with copies of ``flow/eco.tcl`` that were not committed, to see whether a different estimate for those nets gives a pass whose figure holds after routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Input
     - Change to the pass
     - Before repair (flow mode)
     - End of setup repair, the pass's own figure
     - After routing and extraction, ``func`` at SS
   * - a, 03:48 to 04:34
     - run 028's routed layout
     - ``repair_timing -skip_gate_cloning``, since run 028's fifth pass had cloned a buffer onto a 184 ps wire
     - -32.8 ps (TNS -263.5 ps)
     - +10.4 ps
     - -52.9 ps (``SF_MODE=func make sram-enable-slack``)
   * - b, 05:20 to 05:45
     - run 032's routed layout
     - ``estimate_parasitics -placement`` after ``global_route -start_incremental``, then the extraction read again, so that new nets get placement estimates and the rest keep the extraction
     - -60.4 ps (TNS -11,007.1 ps), as run 032's own first pass
     - -6.1 ps after 857 iterations
     - none: ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position`` when the setup repair ended
   * - c, 05:45 to 05:58
     - run 032's routed layout
     - as b, with the estimate and the extraction read right after ``remove_fillers``
     - -60.4 ps
     - -6.1 ps after 857 iterations
     - none: the same GRT-0703 stop

A first form of b, with the estimate before ``remove_fillers``, stopped at the start of the repair with ``[ERROR EST-0104] inconsistent parasitics state``.

Trial a shows that the pass's own figure is no guide: it claimed +10.4 ps and the extraction gave -52.9 ps. Trials b and c show what the repair can reach when each new net is charged a placement estimate: -6.1 ps, against the +6.5 ps that run 032's first pass claimed on the same layout with no parasitics on its new nets, and that pass's extraction then gave -62.0 ps. So the passes do not lack estimates alone: with about 621 endpoints behind a few long nets of the issue decision (run 032's worst path crosses 112 um on one net, from x = 141 um to x = 253 um at y = 129 um, which is routed over 191 um of M2 to M7), the repair on the routed layout cannot recover what global routing's estimate missed. The mixed estimate also cannot run in this OpenROAD build as long as the incremental global route is open, which the ECO needs for the guides of the rerouted nets. None of these layouts was signed off.
