Full Pass of Revision A to Sign-Off
===================================

This run rebuilt the frozen RTL from an empty build folder with ``make finish`` at 12 threads, with the scripts of commit ``69a8e43``, and then ran ``make signoff`` on the result. It differs from run 007 only in synthesis: each flop is named after the first of its output net's names in sort order, which is how the sign-off command's ``rtl`` check names the RTL registers. The netlist is otherwise the same (70,427 cells, 38,760.5 um2 from synthesis in both runs).

Synthesis and placement
-----------------------

``flow/flop_names.py`` renamed 2,395 flops. The new names changed the order in which the placer met the cells, and the placement came out worse than run 007's (``make report-place``):

.. code-block:: text

   report_timing: cells 73518, sequential 10313, SLVT 5580 (7.6%), cell area 10463 um2
   worst slack max -109.5
   tns max -26732.1
   worst slack min -2.0

Clock tree
----------

The tree stage's own hold repair again stopped on the divider's scan link (-372.8 ps, ``RSZ-0064``). The control clock path stage moved that scan input onto its own buffer (``sf: 1 scan inputs moved off the divider output``) and repaired again:

.. code-block:: text

   sf: clock path stage after repair
   worst slack max 1.5
   worst slack min -4.1

The test mode stage then read -0.9 ps of hold in shift and +9.3 ps in capture, and repaired both to +10.0 ps. The remaining -4.1 ps in the flow's mode went to the hold repair after global routing.

``make clock-report`` on the tree database, with placement parasitics:

.. code-block:: text

   clock_report: ctl_clk 236 sinks (0 SRAMs), insertion 421.0 ps at u_csr.rdata_q[15]$_SDFF_PN0_/CLK, earliest 324.0 ps, mean 362.1 ps, cap 420 ps
   clock_report: clk 10040 sinks (22 SRAMs), insertion 504.8 ps at g_bank[0].g_chan[1].u_tag_channel.u_sram_even.u_ram/clk, earliest 20.0 ps, mean 360.3 ps, cap 350 ps
   clock_report: clk 372 port registers, farthest +91.5 ps from the mean at u_clock_reset.u_ctl_reset_sync.first_stage$_DFF_P_, window 55.6 ps
   clock_report: FAIL ctl_clk insertion delay 421.0 ps over its cap of 420 ps
   clock_report: FAIL clk insertion delay 504.8 ps over its cap of 350 ps
   clock_report: FAIL clk port register u_clock_reset.u_ctl_reset_sync.first_stage$_DFF_P_ is +91.5 ps from the mean, outside 55.6 ps

The fast corner read 360.1 ps of ``clk`` insertion and the same register at +81.0 ps.

A trace of the latest ``clk`` sinks shows two causes. First, the tree's root is reached late: the clock port's net has a repair buffer, and two delay buffers of the tree builder follow it, so the first buffer of the balanced tree is reached at 164.5 ps and the registers' mean arrival, 360.3 ps, is already over the cap of 350 ps. Second, each SRAM clock buffer stood at the SRAM's clock pin, on the macros' south edge, and hung on the net above the nearest leaf. Five of them hung on the branch net ``clknet_5_13_0_clk_regs``, whose driver stands at (72.1, 119.6) um, so that net ran about 100 um south to each of them, and its slew at the far end was 118 ps. The latest port register stands at the south edge, and the trial below shows that it came late with that net.

A trial on a copy of the tree database moved each SRAM clock buffer beside the nearest leaf buffer on its net (``flow/sram_clock_move.tcl``), legalized it with every other cell held, and ran ``make clock-report`` again:

.. code-block:: text

   clock_report: clk 372 port registers, farthest +45.9 ps from the mean at bi_id[2]$_SDFFE_PN0P_, window 55.6 ps   (SS)
   clock_report: clk 372 port registers, farthest +38.5 ps from the mean at u_clock_reset.u_ctl_reset_sync.first_stage$_DFF_P_, window 55.6 ps   (FF)
   clock_report: clk 10040 sinks (22 SRAMs), insertion 513.1 ps at g_bank[0].g_chan[1].u_tag_channel.u_sram_even.u_ram/clk, earliest 20.0 ps, mean 359.7 ps, cap 350 ps

That cured the port registers but not the SRAMs, whose buffers now drive the 75 to 115 um to the pin alone. The clock tree stage places the buffers beside the leaf since commit ``76d86d7``, after this run, and the ECO stage (``make eco``) moves them on a routed database. The insertion delay needs the root reached earlier and the SRAM clock wires shortened, which is left open.

With ``signoff run --only rtl,equiv,structure,crossings -D stage=4_cts`` the four netlist checks passed on the tree database, the ``rtl`` check for the first time:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  crossings    6 of 6 items passed, 102 s
   PASS  rtl          7 of 7 items passed, 618 s
           note: not a full proof: 16 of 34482 compare points rest on 20000 random cycles (chan_parity_error[0], chan_parity_error[1], chan_parity_error[2] and 13 more)

Global route
------------

The global route reached no overflow after extra iterations, in 658 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              899221        365291           40.62%             0 /  0 /  0
   M3             1338154        599747           44.82%             0 /  0 /  0
   M4             1236088        419773           33.96%             0 /  0 /  0
   M5             1508772        397127           26.32%             0 /  0 /  0
   M6             1233153        255253           20.70%             0 /  0 /  0
   M7             1413234        100717            7.13%             0 /  0 /  0
   Total          7628622       2137908           28.02%             0 /  0 /  0

The repair with global-route parasitics started from 855 failing setup endpoints and ended at -30.3 ps (8 endpoints), on the divider's scan enable input. The flow's mode leaves ``scan_en`` free and times it at the core clock, which no sign-off mode does: in ``func`` it is held at 0, and ``shift`` runs at 100 MHz. The hold repair took 53 minutes on 1,767 endpoints and ended at -13.7 ps on ``u_clock_reset.ctl_release_q[1]``. No antenna violation was found. The stage took 69 minutes.

On the globally routed database, ``signoff run --only gatesim,size -D stage=5_1_grt`` passed: the bench ran clean on the synthesized and the globally routed netlist (22 of 22 items, 1,265 s), and the netlist is within the planned size.

Detailed route
--------------

Detailed routing started at 12 threads at 16:50 and was slower than run 007's at the same thread count (48.0 against 22.8 minutes for the first pass, 69.4 against 28.8 for the second). The cause was not found. The M2 end-of-line keep-outs again led, and the route then converged to no violation after eight passes, in 3 h 36 min, with a peak of 35.5 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time (min)
   * - 0
     - 27,417
     - 48.0
   * - 1
     - 4,032 (M2 end-of-line keep-out 1,521)
     - 69.4
   * - 2
     - 2,672
     - 45.6
   * - 3
     - 80
     - 23.2
   * - 4 to 6
     - 7, 6, 6
     - 7.4
   * - 7
     - 0
     - 19.7

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    108      0     38      0     22      0      2
   EOL                  0    324      0     50      0     45      0      4      0      4      0
   Metal Spacing       59     68      0    520      0     84      0      7      0     11      0
   Recheck              6    243      0    168      0     15      0      0      0      0      0
   Short                0    162      4     90      2     68      0      0      0      1      0
   eolKeepOut           0   1521      0    185      0    188      0     18      0     15      0

(after pass 1)

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Elapsed time: 3:36:30[h:]min:sec. CPU time: user 109775.03 sys 2319.44 (862%). Peak memory: 36341788KB.

The fill and the flow's final report then ran (``6_final.odb``, ``6_final.spef``, 9 minutes). The session ended while the GDS was being written; the next session wrote it with ``make finish`` from the saved database (under two minutes, no earlier stage ran again).

The picture is the final report's own image of the routed database (``final_routing.webp.png`` from the flow's final report step, copied unchanged):

.. image:: 008-routed.png

Sign-off
--------

``make signoff`` then ran on the routed layout, its nine steps side by side (logs in ``build/signoff_steps``). Six passed and three failed:

.. code-block:: text

   signoff: make views passed
   signoff: make full-signoff failed
   signoff: make clock-report-final failed
   signoff: make check-floorplan passed
   signoff: make check-vt passed          (8193 of 85900 cells are SLVT (9.5%), limit 25%)
   signoff: make scan-shift passed        (2550 bits compared over 8 chains)
   signoff: make xcheck passed
   signoff: make picture passed

The sign-off command, ``signoff run signoff/sf_slice.toml -j 12`` (2,315 s):

.. code-block:: text

   PASS  lock, size, design, structure, placement, bench, grid, crossings, coverage, equiv, lvs,
         parasitics, corners, gatesim, macros, power, exceptions, constrained, sdc, rtl, mutants,
         routing, goals
   FAIL  electrical   10 of 19 items passed
         fail slew/func/SS: 255 pins over; worst _077298_/A1 0.3879 ns (at most 0.32)
         fail slew/func/FF: 138 pins over; worst _084371_/B 0.4014 ns (at most 0.32)
   FAIL  slack        50 of 54 items passed
         fail setup/func/SS: -0.084328 ns, g_bank[0].g_chan[0].u_tag_channel.init_active$_SDFF_PN1_/QN
              to u_monitor.g_class[3].u_sram_mon.u_ram/wd_in[103]; 530 of 23975 endpoints miss, by 11.85 ns in all
         fail hold/func/FF: -0.013648 ns, g_bank[1].g_chan[3].u_tag_channel.captured_entry[110]$_SDFF_PN0_/QN
              to g_bank[1].g_chan[3].u_tag_channel.u_sram_even.u_ram/wd_in[110]; 56 of 23975 endpoints miss
   FAIL  clocks       15 of 18 items passed
         fail port_skew/func/SS/clk: 0.08437 ns (at most 0.05555), u_clock_reset.u_ctl_reset_sync.first_stage$_DFF_P_/CLK
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 5.699 % (at most 3), 35.9 mV at sram_clock_buffer_18 (38.07, 2.43)
         fail drop/VSS: 4.8789 % (at most 3), 30.7 mV at u_monitor.g_class[0].u_sram_mon.u_ram (18.785, 25.896)
   FAIL  drc          3 of 5 items passed
         fail rule/M6.W.2: 179 of 'Max. vertical width of M6 : 640nm' at (277.86, 146.16) ... and 176 more
         fail rule/V7.M7.EN.1: 81 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
         note: the deck ran on 160 of the die's 800 windows
   ERROR record       runs/signoff.csv has no row for sf_slice: run once with --record, and commit it
   figures: synth_cells=70405 cell_area_um2=11823 wire_length_um=1.2424e+06 power_mw=181.29
            setup_slack_ns=-0.084328 hold_slack_ns=-0.013648 timed_endpoints=72432
   SIGNOFF FAIL sf_slice (not signed off): 23 passed; failed: ir, drc, slack, clocks, electrical, record;
         not applicable: frozen, antenna, rebuilt, levels, faults

The hold shown for ``func`` is the same in ``shift`` and ``capture``; the slew misses are the same in all three modes (113 pins at TT).

Diagnosis, from the reports in ``build/signoff_full``:

- Setup: the worst path leaves the tag channel's ``init_active`` register through a buffer tree of eight levels to all four monitor SRAMs' data inputs. Its last stage is a hold buffer, ``hold30276`` (BUFx2), driving 42.5 fF to four SRAMs with a slew of 273 ps: 127 ps on that stage alone. The global-route repair had seen -30.3 ps on another path; the extracted wires of the detailed route made these SRAM data nets slower.
- Slew: the same weak drivers on long nets after routing. The flow repairs slew with the global route's estimate, which the routed wires exceed.
- Hold: 56 endpoints at FF, all at SRAM data inputs, at most 13.6 ps short.
- Port skew: the reset synchronizer's first stage hangs on the branch net that carried five SRAM clock buffers (see the clock tree section). The routed layout reads +84.4 ps at SS against 55.6 ps.
- IR drop: the average drop is 13.7 mV on VDD (2.2%) and the drop exceeds 18.9 mV over most of the SRAM rows. The M8 and M9 straps, 1.6 um wide with one strap of each rail every 20 um, are 8% metal for each rail, at 0.401 ohm a square in the sign-off extraction. The lower straps reached M8 only through vias stacked from M5 every 20 um, through narrow M6 and M7 pads.
- DRC: the markers of both rules lie where those stacked vias stand, at crossings of an M5 strap and an M8 strap of the same rail (for example (277.86, 146.16): the VSS strap at x = 277.8 um and the VSS M8 strap from 145.36 to 146.96 um). Their M6 pads are as tall as the 1.6 um M8 strap, over the 640 nm limit, and their M7 pads are as wide as the 0.12 um M5 strap, too narrow to enclose the V7 cuts.
- Record: the command compares each run's figures with ``runs/signoff.csv``, which the project had not yet written.

``make clock-report-final`` (the project's own insertion and skew report, on the routed database with the final extraction):

.. code-block:: text

   clock_report: ctl_clk 236 sinks (0 SRAMs), insertion 391.5 ps at u_csr.rdata_q[7]$_SDFF_PN0_/CLK, mean 335.2 ps, cap 420 ps   (SS)
   clock_report: clk 10040 sinks (22 SRAMs), insertion 529.0 ps at g_bank[1].g_chan[3].u_tag_channel.u_sram_even.u_ram/clk, mean 356.9 ps, cap 350 ps   (SS)
   clock_report: clk 372 port registers, farthest +84.2 ps from the mean at u_clock_reset.u_ctl_reset_sync.first_stage$_DFF_P_, window 55.6 ps   (SS)
   clock_report: clk 10040 sinks (22 SRAMs), insertion 391.8 ps, mean 244.8 ps, cap 350 ps   (FF)
   clock_report: clk 372 port registers, farthest +75.5 ps from the mean at u_clock_reset.u_ctl_reset_sync.first_stage$_DFF_P_   (FF)

With the extracted wires, ``ctl_clk`` now meets its cap (391.5 ps against 420 ps); ``clk`` misses it at both corners.

Every miss is listed in ``signoff/pending`` with these figures.

What is open
------------

- Timing, slew and port skew: the ECO stage (``make eco``) repairs them on this routed database.
- IR drop and the two DRC rules: both need a new power grid, which changes the floorplan stage, and so a new full run.
- ``clk`` insertion delay (529.0 ps at SS against 350 ps).
- The command's record of figures (``runs/signoff.csv``).
