Runs
====

Each row is one run of the flow on the full design, or one stage of it. Timing is at SS with 5% derates and the 33 ps setup uncertainty, hold at FF. Before the clock tree the clocks are ideal and the wires are estimated from placement. Each run that decided something has its own record in this folder. The commit column names the commit that holds the scripts a run used; runs 002 to 004 ran on the RTL of commit 2c9b65d, before their scripts were committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
     - Record
   * - 001
     - a02ced0
     - detailed placement
     - -11.8
     - -581
     - -5.1
     - not routed
     - not run
     - 71,907
     - 10,266
     - 001-first-placement.rst
   * - 002
     - d56b4b0
     - clock tree, repair, shift hold
     - +0.7
     - 0
     - -115.2 flow mode, +10.1 shift
     - not routed
     - not run
     - 84,716
     - 11,709
     - 002-clock-tree.rst
   * - 003
     - d56b4b0
     - global route (third attempt)
     - +0.7
     - 0
     - +10.0
     - 0 (first attempt 188)
     - not run
     - 85,482
     - 11,768
     - 003-global-route.rst
   * - 004
     - d56b4b0
     - netlist checks on the global route
     - 
     - 
     - 
     - 0
     - not run
     - 85,482
     - 11,768
     - 004-netlist-checks.rst
   * - 005
     - d56b4b0
     - detailed route, first pass of several, not finished
     - 
     - 
     - 
     - 0
     - 54,485 router violations after the first pass
     - 85,482
     - 11,768
     - 005-detailed-route.rst
   * - 006
     - 9c96e6a
     - clock tree with the control clock path stage, test-mode hold
     - +0.1
     - 0
     - +10.0 flow mode, shift and capture
     - not routed
     - not run
     - 81,576
     - 11,439
     - 006-first-full-pass.rst
   * - 006
     - 9c96e6a
     - global route and its repair
     - -14.0 (placement parasitics)
     - -25.9
     - +13.7
     - 0
     - not run
     - 82,974
     - 11,553
     - 006-first-full-pass.rst
   * - 006
     - 9c96e6a
     - detailed route, two passes of several, not finished
     - 
     - 
     - 
     - 0
     - 4,909 router violations after the second pass (29,958 after the first)
     - 82,974
     - 11,553
     - 006-first-full-pass.rst
   * - 007
     - 8434e4c
     - detailed route, two passes, stopped with the machine
     - -12.2 (global route)
     - -97.4
     - -32.6 (global route)
     - 0
     - 4,537 router violations after the second pass
     - 85,738
     - 
     - 007-full-pass.rst
   * - 008
     - 69a8e43
     - detailed route (eight passes, no violation), fill and final report; GDS not written
     - -30.3 (global route, flow's mode)
     - -82.4
     - -13.7 (global route)
     - 0
     - 0 router violations, 0 antenna violations
     - 82,887 after the tree
     - 11,591 after the tree
     - 008-full-pass.rst
   * - 008
     - ab41c17
     - GDS and make signoff (SIGNOFF FAIL; 23 checks pass, LVS among them)
     - -84.3 (extracted, func)
     - -11,850
     - -13.6 (FF)
     - 0
     - 179 M6.W.2 and 81 V7.M7.EN.1 markers at the grid's stacked vias, in 160 of 800 windows; LVS pass
     - 85,900
     - 11,823
     - 008-full-pass.rst
   * - 009
     - 0eaf218
     - new power grid on run 008's routed database, drop analysis only
     - 
     - 
     - 
     - 
     - not run
     - 
     - 
     - 009-grid-trial.rst
   * - 010
     - 0eaf218
     - placement (from the power grid stage on)
     - -69.6
     - -81.0
     - -5.3
     - not routed
     - not run
     - 73,698
     - 10,487
     - 010-new-grid.rst
   * - 010
     - 0eaf218
     - clock tree, control clock path, shift and capture hold
     - +22.3
     - 0
     - +10.0 flow mode, +10.2 shift, +10.0 capture
     - not routed
     - not run
     - 83,874
     - 
     - 010-new-grid.rst
   * - 010
     - 0eaf218
     - global route and its repair, then one detailed-route pass, stopped by plan
     - +6.0 (global route)
     - 
     - -7.3 (global route)
     - 0
     - 27,847 router violations after the first pass
     - 
     - 
     - 010-new-grid.rst
   * - 011
     - 4ce6b2d
     - timing ECO on run 008's routed database; stopped in the detailed route
     - -84.3 before, repaired to the 10 ps margin (estimate)
     - -12,131.8 before
     - -13.6 before, repaired to the 10 ps margin (estimate)
     - 
     - 9,403 router violations after the first pass
     - 
     - 
     - 011-eco-trial.rst
   * - 012
     - 7041488
     - tree builder trials on run 010's placement, tree stage only, no repair
     - 
     - 
     - 
     - not routed
     - not run
     - 
     - 
     - 012-clock-trials.rst
   * - 013
     - 0eaf218
     - power grid alone (run 010's grid stage) streamed to GDS, sign-off DRC
     - 
     - 
     - 
     - not routed
     - 0 beyond stock rules (160 of 800 windows)
     - 
     - 
     - 013-grid-drc.rst
   * - 014
     - 2dc4582
     - own clock trees, tree stage on run 010's placement (trials D to L)
     - +18.7 (trial K, after the tree stage's repairs)
     - 0
     - +10.0
     - not routed
     - not run
     - 
     - 
     - 014-clock-structure.rst
   * - 015
     - 9ef3ada
     - timing ECO on run 008's routed database, changed nets routed in a window of their own; stopped before fill
     - +1.1 after repair (estimate)
     - 
     - +10.0 after repair (estimate)
     - 
     - 1,557 router violations after the first pass, 313 nets open
     - 
     - 
     - 015-eco-route.rst
   * - 016
     - a26994a
     - revision B ECO on run 008's routed database, through fill and final report
     - -84.3 (run 008's own; moved ports +86.6)
     - not measured
     - -13.7 (run 008's own; moved ports +43.9)
     - 0
     - 0 in the ECO's route session; spliced layout not checked
     - 85,900
     - 11,823
     - 016-revision-b-trial.rst
   * - 017
     - 3db921d
     - revision A from synthesis with the class stop and own clock trees, to global route
     - -5.6 (global route, 6 endpoints)
     - 
     - +10.0 (global route)
     - 0
     - not routed
     - 85,269 placed
     - 10,858 placed
     - 017-class-stop-rebuild.rst
   * - 018
     - b0341e1
     - run 014's layout, two detailed-route passes at 8 threads, violations matched to cells
     - +10.7 (global route, run 014)
     - 
     - +10.0 (global route, run 014)
     - 0
     - 3,946 router violations after the second pass
     - 
     - 
     - 018-route-time.rst
   * - 019
     - b08465a
     - revision A from an empty build folder, to detailed route (0 router violations in 54 min); lost with the machine during the final report
     - -12.6 (global route, 9 endpoints)
     - 
     - -29.7 (global route, flow mode, a scan input)
     - 0
     - 0 router violations; sign-off DRC not reached
     - 
     - 11,295 (global route)
     - 019-closing-run.rst
   * - 020
     - e91748b, 1dbc4c8, c4b9ca6
     - both revisions from an empty build folder to GDS and sign-off: ``make finish``, then ``make signoff`` with the timing ECO in three passes; revision B's chain again after a fix of its placement check
     - -37.9 (sign-off, after the ECO; -30.3 before it)
     - -883 (sign-off; -640.6 before the ECO, flow mode)
     - +10.0 (sign-off, after the ECO; -13.8 before it)
     - 0
     - 0 router violations before the ECO; after it 129 router rule violations (7 shorts) and 22 DRC markers of M4.S.2 and M2.S.6; SIGNOFF FAIL
     - 80,001 (closed layout, fill and taps excluded)
     - 11,315
     - 020-closing-run.rst
   * - 021
     - bee094d, 498d500, 791e483
     - revision A from the clock tree stage (span limits) to GDS, the ECO in four passes with held nets released over placed cells, revision A's sign-off; revision B's ECO and own checks, its sign-off stopped
     - -11.9 (sign-off, after the ECO; -35.5 before it, flow mode)
     - -11.9 (sign-off; -457.1 before the ECO, flow mode)
     - +10.0 (ECO, flow mode; sign-off: pass)
     - 0
     - 0 router violations before the ECO; after it 1 short in LVS, 205 router rule violations and 27 DRC markers between ECO-routed and held nets; SIGNOFF OPEN
     - 79,721 (closed layout, fill and taps excluded)
     - 11,340
     - 021-closing-run.rst
   * - 022
     - 380961b
     - revision A's ECO on run 021's routed layout with the held patches in the route session; lost with the machine in its fourth pass
     - -35.5 (before the ECO, flow mode)
     - -457.1 (before the ECO, flow mode)
     - +2.6 (before the ECO, flow mode)
     - 0 (run 021's layout)
     - not reached
     - 
     - 
     - 022-eco-rounds.rst
   * - 023
     - 694055f, 49fea8d
     - both revisions from an empty build folder to their verdicts with one ``make signoff``, 3 h 15 min to revision A's; the ECO's check rounds after its last pass; SIGNOFF FAIL on slew alone, on a net that the rounds routed again
     - +9.4 (sign-off)
     - 0 (sign-off)
     - +9.4 (sign-off)
     - 0
     - 0 router violations, DRC, LVS and routing checks pass; 16 pins over the slew limit
     - 79,722 (closed layout, fill and taps excluded)
     - 11,340
     - 023-closing-run.rst
   * - 024
     - ea6a698
     - the ECO with check rounds in each pass and both revisions' sign-off, on run 023's layout before the ECO; SIGNOFF PASS for both revisions
     - +11.7 (sign-off)
     - 0 (sign-off)
     - +9.9 (sign-off)
     - 0
     - 0 router violations; DRC, LVS, routing and electrical checks pass
     - 79,725 (closed layout, fill and taps excluded)
     - 11,341
     - 024-closing-run.rst
   * - 025
     - 8cd1b0a
     - both revisions from an empty build folder of a clean checkout with one ``make signoff`` on a new machine, 5 h 14 min to revision A's verdict; SIGNOFF PASS for both revisions, all 18 steps passed
     - +11.7 (sign-off)
     - 0 (sign-off)
     - +9.9 (sign-off)
     - 0
     - 0 router violations; DRC, LVS, routing and electrical checks pass
     - 79,725 (closed layout, fill and taps excluded)
     - 11,341
     - 025-closing-run.rst
   * - 026
     - 518ae79
     - release 1.0 rebuilt to its routed layout at 6 threads, the timing ECO stopped at its start; power 178.17 mW before the ECO, split into parts for the plan
     - 
     - 
     - 
     - 0
     - 0 router violations
     - 
     - 
     - 026-release-1.0-rebuild.rst
   * - 027
     - 63e7408
     - SRAM clock gates through the tree stage; gate enables +36.8 ps, 232 more hold buffers than release 1.0
     - +20.0 (end of tree stage)
     - 
     - 
     - 
     - 
     - 
     - 
     - 027-sram-gate-trial.rst
   * - 028
     - 63e7408, ECO and sign-off on 6508ced
     - SRAM clock gates, release 1.1: from an empty build folder to GDS, then the ECO again after its M8 guide fault; power 141.92 mW before the ECO (release 1.0: 178.17); the ECO leaves func setup at -49.6 ps on 8 endpoints
     - -49.6 (func, after the ECO)
     - -260.1
     - 
     - 0
     - 0 router violations before the ECO
     - 81,173 (``make check-vt``)
     - 
     - 028-closing-run.rst
   * - 029
     - 6508ced
     - a sixth flow pass of the timing ECO on a copy of run 028's result, at 4 threads; func setup after it -92.5 ps, so the passes do not converge
     - -92.5 (func)
     - 
     - 
     - 
     - 
     - 
     - 
     - 028-closing-run.rst
   * - 030
     - 0656fa3
     - SRAM gates fed from the trunk, leaves within 50 um, no ``scan_en`` setup budget in the flow's mode: tree stage and global route on run 028's placement at 4 threads
     - +20.1 (tree stage), -11.3 (global route)
     - -11.3 (global route, endpoint TNS)
     - -17.7 (global route)
     - 0
     - 
     - 
     - 
     - 030-trunk-fed-gates-trial.rst
   * - 031
     - 0656fa3 with uncommitted copies of ``flow/eco.tcl``
     - single flow passes of the timing ECO: without gate cloning on run 028's layout (its own +10.4 ps, -52.9 ps in ``func`` after routing); with placement estimates for new nets on run 032's layout, stopped by GRT-0703
     - -52.9 (func, trial a)
     - 
     - 
     - 
     - 
     - 
     - 
     - 031-eco-estimate-trials.rst
   * - 032
     - 0656fa3
     - release 1.1 with trunk-fed SRAM gates, from an empty build folder: GDS in 1 h 19 min; power 141.93 mW before the ECO; the ECO started at -60.4 ps and its fourth pass stopped in the router, so no sign-off
     - -60.4 (func, before the ECO), -62.0 (after pass 1)
     - -11,007.1 (before the ECO)
     - +3.9 (global route)
     - 0
     - 0 router violations before the ECO
     - 
     - 
     - 032-closing-run.rst
   * - 033
     - dec7513 with an uncommitted copy of ``flow/post_cts.tcl``
     - regional clock balance on run 032's placement at 4 threads, tree stage and global route: regional spread 45.3 to 13.5 ps; internal paths better, the west port outputs worse; not adopted
     - -92.8 (global route, ``rsp_id[0]``)
     - -366.8 (global route, endpoint TNS)
     - 
     - 0
     - 
     - 
     - 
     - 033-regional-balance-trial.rst
   * - 034
     - 5d7c9bf; revision B's ECO on acc8567
     - empty build folder to GDS, timing ECO to its fourth pass (the fifth stopped on RSZ-0074), revision B's ECO, sign-off of both revisions: routing and slack fail on revision A
     - -18.8 (sign-off, ``func`` at SS)
     - -209.8
     - +1.8
     - 0
     - 5 router markers on M3 (revision A); DRC and LVS pass
     - 79,095
     - 11,237
     - 034-closing-run.rst
   * - 035
     - f325b96; sign-off with the pending list of f86ca70
     - empty build folder to GDS, timing ECO (the fourth pass crashed, the first pass's result stands), revision B's ECO, sign-off of both revisions
     - +1.6 (sign-off, ``func`` at SS)
     - 0
     - +8.9
     - 0
     - 0 router violations; DRC and LVS pass
     - 80,168
     - 11,380
     - 035-closing-run.rst
   * - 036
     - c222c8a; ECO scripts of 0b5fcfd; sign-off on 8af6de3
     - empty build folder to GDS, timing ECO with the clock sink repair, revision B's ECO, sign-off of both revisions
     - +6.7 (sign-off, ``func`` at SS)
     - 0
     - +6.0
     - 0
     - 0 router violations; DRC and LVS pass
     - 80,539
     - 11,377
     - 036-closing-run.rst
