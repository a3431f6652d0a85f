Run 026: Release 1.0 Rebuilt for Its Power Parts
================================================

This run rebuilt release 1.0 (commit 518ae79) from an empty build folder of a clean clone, with ``make eco NUM_CORES=6``, from 20:55, to split its power figure into parts before the SRAM clock gates were built. The run 027 trial and then the closing run 028 ran beside it on the other cores. The routed layout was complete at 22:36 with the same router violation counts as runs 023 and 025 (25,831 after the first pass, then 3,517, 2,038, 43, 3, 3 and 0). The timing ECO had just started and was stopped there, so that it would not slow the closing run, and its power was read on the routed layout before the ECO:

::

   signoff run signoff/sf_slice.toml --only power -D variant=base -j 2 --out build/signoff_power_base
   PASS  power        3 of 3 items passed, 453 s
   figures: power_mw=178.17

Release 1.0's closing run 025 gave 178.2 mW after the ECO (``runs/signoff.csv``: 178.201), so the ECO moved the figure by about 0.03 mW. ``scripts/power_parts.py build/signoff_power_base`` splits the report:

::

   part                                           mW
   Stated macro power                         102.00
   Macro Liberty internal power                53.44  22 macros
   Macro Liberty switching and leakage          3.31
   Clock network                                4.95
   Registers                                    5.37
   Combinational logic                          9.10
   Total                                      178.17  standard-cell leakage 1.75 mW
   power_parts: fakeram7_64x256: 4 macros, 2.422 mW internal each, 10.23 mW Liberty in all
   power_parts: fakeram_256x128: 16 macros, 2.431 mW internal each, 41.38 mW Liberty in all
   power_parts: fakeram_256x64: 2 macros, 2.431 mW internal each, 5.14 mW Liberty in all
   power_parts: hold buffers (HB*): 1738 cells, 0.02 mW
   power_parts: flip-flops (DFF*, SDF*): 10318 cells, 5.37 mW
   power_parts: clock gates (ICG*): 552 cells, 0.76 mW
   power_parts: SLVT cells, fill and decaps aside, leakage only: 6506 cells, 0.76 mW
   power_parts: buffers and inverters (BUF*, INV*): 17089 cells, 8.10 mW

Every macro draws the same internal power whatever its traffic, because the kit's SRAM Liberty charges each edge of the clock pin. The plan (section Power) derives the expected savings from these parts.

.. list-table::
   :header-rows: 1

   * - Stage, at 6 threads beside other runs
     - Wall time
   * - Synthesis
     - 3.7 min
   * - Global placement
     - 6.7 min
   * - Tree stage
     - 5.3 min
   * - Global route with repair
     - 20.6 min
   * - Detailed route
     - 50.1 min, peak 18.0 GB
   * - Final report with extraction
     - 6.0 min

Not run: the timing ECO, revision B and the other sign-off checks of release 1.0, which run 025 had passed.
