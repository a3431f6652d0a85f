Clock Tree Trials on Run 010's Placement
========================================

``clk`` insertion delay misses its 350 ps cap in every run so far (run 010's tree database: 484.4 ps at SS, mean 339.2 ps). These trials measured where the delay goes and whether the tree builder's own settings move it. They ran the tree stage alone on copies of run 010's ``3_place.odb`` (flow variants ``ctsA`` to ``ctsC``), with the tree stage's hook cut before its timing repair, and then ``make clock-report`` on the result, with placement parasitics. Nothing here is in the committed scripts.

Where the delay goes
--------------------

A timing session on run 010's tree database at SS (placement parasitics, clocks propagated) read these arrivals:

.. code-block:: text

   clkbuf_0_clk           in  85.2  out 117.1     (root of the clock gates' tree)
   clkbuf_regs_0_clk      in 118.2  out 141.5     (root of the ungated registers' tree)
   clkbuf_0_clk_regs      in 141.7  out 168.0
   capture gate, g_bank[0].g_chan[0]:  CLK 245.2  GCLK 269.7  256 registers at 358.0 to 362.0, three levels below the gate
   capture gate, g_bank[1].g_chan[1]:  CLK 207.9  GCLK 266.2  256 registers at 354.8 to 388.4

The clock enters at the south edge and reaches the middle of the die at about 85 ps. The tree builder puts the clock gates of the core clock on a tree of their own (48 of the design's 59 gates hang on it), which reaches the two gates shown at 208 and 245 ps, and some gates up to seven buffers deep; the gate adds about 25 ps and three levels of buffers below it about 90 ps. The ungated registers hang behind two more buffers, so that they meet the gated ones. The registers thus arrive near 340 to 390 ps, and the SRAMs, with their buffers' long wires to the macros' south edge, latest.

Tree builder settings
---------------------

.. code-block:: text

   trial                                               clk max (SS)  clk mean (SS)  clk max (FF)  port registers (SS)
   ctsA  flow's settings                               480.0         336.4          351.9         +35.5
   ctsB  -distance_between_buffers 100                 488.2         358.3          355.9         -25.0
   ctsC  -sink_clustering_size 40, max diameter 80     469.7         338.7          346.9         +25.7

Larger clusters (``ctsC``) took 10 ps off the latest sink at SS and brought the fast corner under 350 ps; a longer buffer spacing made the tree slower. No setting of the builder comes near the cap at SS: the depth of the clock gates' tree and the SRAMs' wires set it. The ``ctl_clk`` figures of these trials are left out, since the control clock path stage, which shortens that path, did not run.

What is open
------------

- A tree built by the project's own script: the clock gates placed and driven from a shallow trunk, and the SRAM clock buffers fed from higher in the tree with their timing against the SRAM data paths checked. Neither is tried.
