Timing ECO Trial on Run 008's Routed Database
=============================================

``make eco`` (``flow/eco.tcl``) ran on run 008's ``6_final.odb`` with the final report's extraction, at 8 threads. It was stopped in the detailed route, before it wrote a database, so sign-off has not judged it. The repair and placement steps ran to their end; this record keeps their figures and what the run showed about the routing cost.

Repair
------

Before the repair, with the extracted parasitics read once for both corners, in the flow's mode:

.. code-block:: text

   sf: eco flow before repair
   worst slack max -84.3
   tns max -12131.8
   worst slack min -13.6
   tns min -187.7
   sf: eco flow before repair: 265 slew, 0 capacitance violations

These equal the sign-off command's figures for run 008 (-84.3 ps setup, -13.6 ps hold, 255 slew pins in ``func``).

The 22 SRAM clock buffers were moved beside their leaf buffers (15.0 to 115.7 um from the clock pin). Then, at a 10% slew margin and 10 ps setup and hold margins:

.. code-block:: text

   [INFO RSZ-0034] Found 131 slew violations.
   [INFO RSZ-0038] Inserted 153 buffers in 131 nets.
   [INFO RSZ-0094] Found 646 endpoints with setup violations.
       final |  0 | 304 | 0 | 10 | 0 | +0.0% | 10.198 | -824.6 | 0.0 | 0 | chan_parity_error[6]$_SDFFE_PN0P_/D
   [INFO RSZ-0051] Resized 304 instances: 100 up, 0 up match, 0 down, 204 VT
   [INFO RSZ-0046] Found 448 endpoints with hold violations.
       final |  0 | 451 | 0 | +0.1% | 10.001 | 0.000 | g_bank[1].g_chan[1].u_tag_channel.u_sram_odd.u_ram/wd_in[56]
   [INFO RSZ-0032] Inserted 451 hold buffers.
   sf: eco holds 85657 cells and places 857 new, resized or moved cells
   sf: eco routes 1778 nets again

The repair read ``EST-0027`` (no estimated parasitics): the nets that it created or split had no wire model, so its end figures are optimistic for them. Detailed placement legalized the 857 cells with every other cell held (largest move 19.3 um).

Routing
-------

The incremental detailed route worked over the whole die. Its first pass took 57 minutes at 8 threads, peaked at 37.6 GB and left 9,403 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9403.
   [INFO DRT-0267] cpu time = 06:55:00, elapsed time = 00:57:15, memory = 35029.79 (MB), peak = 37653.26 (MB)

Run 008's full route needed eight passes and 3 h 36 min from 27,417 violations after its first pass. At that rate the ECO's route would have ended after the session's time for runs, so it was stopped in its second pass.

Two faults of the script were found and fixed on the way, each at the cost of a restart: re-reading the constraints for another mode fails, since OpenSTA cannot replace an input delay with a reference pin (the script now repairs in the flow's mode only, and sign-off judges shift and capture), and the hold on unchanged cells before detailed placement also held the cells that the repair had added or resized, which then overlapped (the script now holds only cells of the routed database with their master).

What is open
------------

- Run 010 rebuilds the layout with the new power grid and the repair margins that this record and run 008 call for, so an ECO of run 008's layout is no longer the way to the sign-off. The ECO stage stays for the last misses of run 010's routed layout.
- The route of 1,778 nets took a whole pass over the die. Destroying fewer wires (only those whose pins moved) or routing with guides in a window around them are not tried.
