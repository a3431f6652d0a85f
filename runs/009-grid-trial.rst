Power Grid Trial on Run 008's Routed Database
=============================================

Run 008's sign-off failed static IR drop (5.70% on VDD, 4.88% on VSS, against 3%) and two DRC rules at the power grid's vias stacked from M5 to M8 (``M6.W.2``, 179 markers, and ``V7.M7.EN.1``, 81 markers, in 160 of 800 windows). This trial judged a new grid before a full run.

Cause
-----

The drop analysis of run 008 (``build/signoff_full/ir``) put 181.3 mW on the grid, 158.8 mW of it in the 22 SRAMs. The drop was above 18.9 mV over most of both SRAM rows and near the south edge. The sign-off extraction gives M8 and M9 0.401 ohm a square. The first grid had one M8 and one M9 strap of each rail every 20 um, 1.6 um wide: 8% of each layer for each rail, so that current spreading from a bump crossed about 5 ohm a square. The M5 and M6 straps reached M8 only by vias stacked through M6 and M7 at each crossing of an M5 strap and an M8 strap of the same rail. Those stacks drew M6 pads as tall as the 1.6 um M8 strap, over the 640 nm limit of ``M6.W.2``, and M7 pads as wide as the 0.12 um M5 strap, too narrow to enclose the V7 cuts (``V7.M7.EN.1``). The markers stand at those crossings, for example (277.86, 146.16).

Change
------

``flow/pdn.tcl``:

- M8 and M9: one strap of each rail every 6 um, 1.8 um wide with 1.2 um between them, so that each layer is 60% metal. The deck allows no M8 or M9 shape over 2 um wide and asks for 1 um beside a shape that wide.
- M7: straps of 0.544 um (17 times the 32 nm minimum, since even multiples are barred), one of each rail every 10.88 um, joined to M6 and to M8 by via arrays at a cut pitch of 0.078 um. The stacked vias from M5 to M8 are gone.
- M5 and M6 are unchanged.

The bump points of the drop analysis follow the straps: ``scripts/bump_sources.tcl`` (``make bumps``) writes them into the sign-off configuration. The bump pattern is unchanged, one for each rail every 40 um across and 50 um up, the rails offset by 20 um and 25 um. A 16 um pad now covers two or three straps of its rail, and feeds each at three points. Bumps whose pad only overlaps the block's edge feed the straps under them, since the bump array is the chip's.

Trial
-----

``make grid-trial`` removed the grid of run 008's ``6_final.odb``, built the new one with ``pdngen``, wrote the bump points for it into a copy of the sign-off configuration, and ran ``signoff run --only ir -D variant=gridtrial``. The signal wires stayed as routed, so new M7 straps cross M7 signal wires in this database: it serves the drop analysis only, not DRC or timing.

.. code-block:: text

   Net              : VDD
   Total power      : 1.81e-01 W
   Average IR drop  : 1.03e-03 V
   Worstcase IR drop: 5.91e-03 V
   Percentage drop  : 0.94 %

   Net              : VSS
   Average IR drop  : 1.33e-03 V
   Worstcase IR drop: 8.18e-03 V
   Percentage drop  : 1.30 %

   note: static, with ideal supplies: VDD at the 285 points of power.sources; VSS at the 234 points of power.sources

Both rails pass, with about 1.7% of the 3% left for the level above. A first attempt on the tree database (``4_cts.odb``) could not run: the drop analysis needs extracted signal nets for its power, and extraction found no routed net.

What is open
------------

- The new grid has not been through a full run: DRC of its via arrays and straps, and the routing cost of the M7 straps (about 10% of M7 tracks; run 008's global route used 7.1% of M7), are not yet known.
