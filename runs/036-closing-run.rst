Run 036: Closing Run of the Full-Buffer Release
===============================================

This run built the release for a read that waits for its class in a full parking buffer from an empty build folder of a clean clone of commit c222c8a. ``make eco NUM_CORES=12`` ran from 08:34 to 10:16. The clone was then brought to commit 26c75cf, whose changes touch only the class wait bench and the documents, and ``make -o eco signoff NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_RECORD=--record`` started at 10:16.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 3.2 min
     - 72,921 cells (sign-off figure)
   * - Global placement
     - 5.0 min
     -
   * - Clock trees, control clock path, shift and capture hold
     - tree stage 5.2 min
     - 190 leaf buffers; setup +20.0 ps after the tree stage's repair, 2,155 hold buffers
   * - Global route with repair
     - 19.5 min
     - no overflow (M2 40.6%, M3 45.9% of resources)
   * - Detailed route
     - 26.0 min, peak 18.9 GB
     - 0 violations
   * - Final report, GDS
     - 6.0 min
     - GDS at 09:45

First ECO and first sign-off
----------------------------

The ECO entered at -11.5 ps (TNS -225.4 ps). Its first pass added 115 cells, and on its extraction the fourth pass measured +5.3 ps and hold +7.0 ps, then crashed in OpenROAD's fanout count (signal 11 in ``sta::CheckFanouts::check``), as in run 035. The chain kept the first pass's result.

The sign-off of that layout passed every check of revision A that finished (slack, routing, LVS, power, IR, equivalence, gate-level simulation among them) except ``clocks``::

   fail port_skew/func/SS/clk: 0.06356 ns (at most 0.05555), ctl_phase$_DFF_P_/CLK at 0.1778, mean 0.2413; 4 of 407 port registers over
   fail slew/func/TT: 68.95 ps (at most 60), u_monitor.s4_word[82]$_SDFF_PP0_/CLK; 1 of 10354 pins over

``make clock-report-final`` failed on the same register (-63.6 ps at SS). The leaf ``sf_clock_leaf_11`` with six registers, ``ctl_phase`` among them, sits beside the clock pin and its regions reach their leaves through fewer repeaters than the far ones. The register with the slew was the only far sink of the cloned gate ``sf_clock_gate_255``, 40 um from it. Both come from a tree built on placement estimates. The sign-off was stopped at 11:00, before its DRC and mutant checks finished.

Fix
---

Commit 0b5fcfd adds a clock sink repair to the ECO's flow passes (``flow/eco_clock.tcl``) and drops the fanout count from the pass's clean test, since no fanout limit is set. ``make -o finish eco NUM_CORES=12`` ran again on the same routed layout from 10:57 to 11:29:

::

   sf: eco clock gate sf_clock_gate_255 cloned as sf_eco_clock_gate_0 beside u_monitor.s4_word\[82\]$_SDFF_PP0_ for 1 registers, slew 85.3 ps
   sf: eco clock leaf sf_clock_leaf_11 delayed by 3 buffers, its port register ctl_phase$_DFF_P_/CLK from -68.9 to -26.9 ps of the mean at SS
   sf: eco clock adds 28 cells
   sf: eco flow pass: 160 cells added, 34 masters changed, 0 removed, 164 placed, 314 nets changed, 680 nets to route

Twelve leaves and gates got one to three buffers. The route session ended with 0 violations, and its check rounds released 20 nets once and found none the second time. The fourth and fifth passes ran without a crash, found setup +6.7 ps and hold +6.0 ps on the extraction, and repaired nothing.

Sign-off
--------

``make -o eco signoff`` on commit 8af6de3 (documents only after 0b5fcfd) ended ``signoff: 19 passed, 0 failed``::

   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 035
     - Run 036, revision A
     - Run 036, revision B
   * - Setup, ``func`` at SS
     - +1.6 ps
     - +6.7 ps (``u_victim.victim_q[9]`` to ``u_issue.park_line[114]``)
     - +6.8 ps
   * - Setup at TT / FF
     - +218.9 / +304.4 ps
     - +138.0 / +184.0 ps (``req_valid`` input)
     - +138.1 / +183.9 ps
   * - Hold, FF
     - +8.9 ps
     - +6.0 ps
     - +6.0 ps
   * - Clock slew at TT
     - 53.2 ps
     - 49.9 ps
     - 50.0 ps
   * - Port register skew at SS
     - 36.8 ps
     - 44.7 ps
     - 44.8 ps
   * - ``clk`` / ``ctl_clk`` insertion at SS
     - 301.0 / 305.4 ps
     - 302.2 / 255.2 ps
     - revision A's tree
   * - Static IR drop
     - 1.04%
     - 0.98% (VSS)
     - 0.98%
   * - Power at SS on the workload
     - 141.37 mW
     - 141.57 mW
     - 141.58 mW
   * - Cells, SLVT share
     - 80,168, 8.7%
     - 80,539, 10.0%
     - 3 cells changed (0.0037%)
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass

Power parts (``scripts/power_parts.py``): stated macro power 102.00 mW, macro Liberty internal 18.45 mW, macro switching and leakage 3.08 mW, clock network 4.92 mW, registers 5.28 mW, combinational logic 7.84 mW. The own checks of both revisions passed: clock reports, floorplan checks, SLVT share, scan shift (2,450 bits over 8 chains), four-state check, SRAM gate check, views, pictures and the ECO share with its fault case.

Mutants: the sign-off's mutant run caught 29 of 30 and 19 of 20 with the extra benches. The design's own bench alone caught 83.3% and 85.0%, with survivors 2 and 98 and mutants 0, 16, 19, 28, 90 and 110 caught only by the extra benches. 83.3% is below the 85% release bar, so ``signoff run --release`` cannot pass on this RTL. A release run was started at 12:45 and stopped unfinished when the session closed.

What was not run
----------------

The first layout's DRC and mutant checks did not finish. The sign-off of the routed layout before the ECO (``-D variant=base``) was not run. ``make ci`` ran on commit 26c75cf (9 of 9 steps passed) and not on the later commits, which change the ECO scripts and documents.

Layout
------

.. image:: 036-routed.png

The ECO's final routing image of revision A, scaled to 700 pixels wide by ``convert final_routing.webp.png -resize 700x 036-routed.png`` (ImageMagick).
