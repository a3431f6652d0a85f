Integration Notes
=================

The slice is one flat hard block, ``sf_slice``, placed at each mesh stop beside an LLC slice. This note tells you what the block needs from the chip around it: clocks, resets, port timing, pin sides, supplies, the bring-up sequence and the rules that the mesh must keep. The ports and registers themselves are specified in the interface document.

Clocks
------

The block takes one clock, ``clk``, at 900 MHz on the south edge. The control clock ``ctl_clk`` is made inside the block by dividing ``clk`` by two, so the block has no second clock pin. The AXI4-Lite master outside runs on ``clk`` and launches and samples only on the edges where ``ctl_phase`` was high before the edge, which are the rising edges of ``ctl_clk``. ``ctl_phase`` is a register output on ``clk``.

The block's clock tree is built to an insertion delay of at most 350 ps on ``clk`` and 420 ps on ``ctl_clk``, so that it balances with the LLC slice and the mesh stop. Port budgets count from the mean clock arrival at the block's registers.

The ``clk`` pin lies on the south edge in the channel between the first pair of bank 0's tag SRAMs, about 137 um from the west edge, and the block's root buffer sits right behind it. On run 024's closed layout of revision A with its final extraction, ``make clock-report-final`` read:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the registers
     - Latest register
     - Cap
   * - ``clk``
     - SS
     - 240.0 ps
     - 287.9 ps
     - 350 ps
   * - ``clk``
     - FF
     - 174.8 ps
     - 214.0 ps
     - 350 ps
   * - ``ctl_clk``
     - SS
     - 262.0 ps
     - 292.2 ps
     - 420 ps
   * - ``ctl_clk``
     - FF
     - 154.4 ps
     - 172.6 ps
     - 420 ps

The port registers lie within 48.6 ps of the mean at SS on ``clk`` and 14.0 ps on ``ctl_clk``, against windows of 55.6 and 111.1 ps; the farthest port register of ``clk`` is the first stage of the control reset synchroniser. Run 020's tree, whose clock gate clusters were cut by count alone, read 348.9 ps at SS on ``clk``. Balance the block as a sink with the mean arrival as its insertion delay. Revision B keeps this tree unchanged.

Resets
------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both are active low and are sampled inside the block by two-register synchronizers on ``clk``, for assertion and release alike, so ``clk`` must run during a reset and each reset must stay low for at least four ``clk`` cycles. After ``rst_n`` rises the block spends 256 cycles clearing its tag array. ``STATUS.INIT_DONE`` rises when it has finished and ``ack_ready`` one ``clk`` edge later, and the request port stays closed until firmware sets ``CTRL.ENABLE``.

You can reset either domain alone. A reset of the core domain alone forgets every line that the cores hold, so it is allowed only together with a flush of the cores' L2 caches and of the mesh's request and acknowledge paths. Set ``CTRL.ENABLE`` only after that flush has finished. A reset of the control domain alone restores the default quotas, class map and token buckets, and the core keeps working with the old values until the release.

Bring-up
--------

#. Release ``ctl_rst_n`` and ``rst_n``.
#. Write ``CLASS_MAP0``, ``CLASS_MAP1``, ``QUOTA`` and ``BUCKET0`` to ``BUCKET3`` if the defaults do not suit. The defaults map core i to class i mod 4, give each class four ways and put no limit on back-invalidations.
#. Poll ``STATUS.INIT_DONE`` until it reads 1.
#. Set ``CTRL.ENABLE``.

Firmware can read the monitor counters at any time and rewrite the quotas while traffic runs. ``MON_HALVINGS`` tells you whether a class's counters were halved between two reads.

Rules for the mesh
------------------

* Every core named in ``bi_sharers`` must return exactly one acknowledge with the ``bi_id`` it was sent, whether or not it still holds the line.
* A back-invalidation can reach a core before the response that fills the same line. The core must drop such a fill.
* The generation in ``bi_id`` is one bit. A late or duplicated acknowledge must arrive before its tracker index has been allocated twice more. The slice drops and counts any acknowledge that does not match a pending core of a sent entry, but a copy that arrives later than that can be credited to the wrong back-invalidation.
* Responses can leave out of request order. Match them by ``rsp_id``.

Request stop
------------

``req_stop[31:0]`` is a registered output on the west edge, one bit per core, added to fix the stall of a class held at its tracker cap. It is high for every core of a class whose stop count (unsent tracker entries plus reads in the slice) has reached 5. Both revisions carry it. The request arbiter at the mesh stop should follow it:

* Decide what to present after an edge from ``req_stop`` as sampled on that edge. While you sample ``req_stop[i]`` high, present no new READ_SHARED or READ_UNIQUE of core i. A read already presented stays valid until it is accepted.
* You may present EVICT and QUERY of core i, and requests of other cores, ahead of a held-back read. The slice orders requests to one line only in their order of acceptance, so keep the order of a core's requests to one line yourself.

An arbiter that takes one more edge to react lets one more read of a stopped class in for each extra edge. The slice stays correct when ``req_stop`` is ignored or left unconnected: a read of a stopped class is accepted, and only a read that must displace an entry while its class is at its cap waits in the parking buffer. Four such reads stop the request port for every class until the class sends a back-invalidation, which it then does without a token, so the cost is rate and the class's bucket bound while its reads fill the parking buffer. In the review bench's run ``capped_ignore`` the request rate fell to one request every 2.027 cycles, against 2.000 in run ``capped_class``, where the stop is followed (``make review`` on commit c222c8a).

Port timing
-----------

Port delays are given from the mean clock arrival at the block's registers, at the SS corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, revision A
     - Edge, revision B
     - Outside delay, revision A
     - Outside delay, revision B
   * - ``req_*`` inputs
     - west
     - west
     - 400 ps
     - 500 ps
   * - ``req_ready``, ``req_stop``
     - west
     - west
     - 400 ps
     - 400 ps
   * - ``rsp_*`` outputs
     - west
     - west
     - 400 ps
     - 550 ps
   * - ``bi_*`` outputs, ``ack_ready``
     - east
     - north
     - 500 ps
     - 500 ps
   * - ``ack_*`` inputs, ``bi_ready``
     - east
     - north
     - 450 ps
     - 450 ps
   * - ``axi_*``
     - south
     - south
     - 900 ps of 2,222 ps on ``ctl_clk``
     - same
   * - ``ctl_phase``, resets, test ports
     - south
     - south
     - 40% of the period
     - same

The block is closed against revision B's tighter request and response budgets, so revision B needs no change on the west edge. Inputs are timed with a BUFx4 driver and outputs with a 5 fF load.

Revision B pins
---------------

Revision B moves the 91 back-invalidate and acknowledge pins from the east edge to the north edge. They lie in the north-east corner, east of bank 1's row of macros, where the macros leave the edge free. Every other pin keeps its place, layer and shape.

The pins are on M5, each 0.024 um wide and 0.084 um deep from the die edge, which is the shape of revision A's pins on the south edge. They are ordered from east to west as in the table, and each bus runs from bit 0 at its east end. The ECO script places the first pin 4 um west of the core's east end and each next pin 16 M5 tracks (0.768 um) further west. Where a pin would lie within two tracks of an M5 supply strap's end, it goes to the next free track to the west, and the following pins keep their spacing from it.

.. list-table::
   :header-rows: 1

   * - Pins, east to west
     - Count
     - Direction
     - x of the pin centres (um)
   * - ``bi_valid``
     - 1
     - output
     - 308.940
   * - ``bi_ready``
     - 1
     - input
     - 308.172
   * - ``bi_id[0]`` to ``bi_id[6]``
     - 7
     - output
     - 307.404 to 302.364
   * - ``bi_addr[0]`` to ``bi_addr[35]``
     - 36
     - output
     - 301.596 to 274.620
   * - ``bi_sharers[0]`` to ``bi_sharers[31]``
     - 32
     - output
     - 273.852 to 249.900
   * - ``ack_valid``
     - 1
     - input
     - 249.132
   * - ``ack_ready``
     - 1
     - output
     - 248.364
   * - ``ack_id[0]`` to ``ack_id[6]``
     - 7
     - input
     - 247.596 to 242.988
   * - ``ack_core[0]`` to ``ack_core[4]``
     - 5
     - input
     - 242.220 to 239.100

The x figures are those of run 020's revision B, which placed the 91 pins on M5 from 308.940 um to 239.100 um, 16 tracks apart, the same places as the earlier trial on run 008's database (run 016). The script finds them from the core outline, the macros and the M5 straps, so a base with the same floorplan and grid gives the same places.

The changes from revision A are:

* The 91 ``bi_*`` and ``ack_*`` pins are on the north edge on M5, in the order above, where revision A has them on the east edge on M4 in the order that the pin placer chose.
* The outside delay is 500 ps on the request inputs and 550 ps on the response outputs, against 400 ps in revision A (see Port timing). The other budgets are unchanged.
* The ECO may add, resize or move cells on the paths between the moved pins and their registers; in run 020 it changed none and rerouted only the 91 pins' nets. The clock tree, the registers, the macros and the logic function are those of revision A.

Supplies
--------

The block's supply pins are its M9 straps, VDD and VSS, 1.8 um wide, one of each rail every 6 um (VSS 3 um from VDD). They fill 60% of M9 and the M8 straps beneath fill 60% of M8, so little room is left to route over the block. The drop analysis assumes a bump for each rail every 40 um across and 50 um up (see the plan, section Power). The static IR drop limit of 3% per rail is shared between the block and the level above it, since their drops add. With ideal supplies at those bump points, the sign-off command read the block's own static drop on release 1.0's closed layout (run 025) as 1.27% on the worse rail at 178.2 mW, at the SS power corner of the sign-off, on both revisions. The block therefore uses 1.27% of the 3% and leaves 1.73% to the bumps and the grid above it. The SRAMs' power is only what their Liberty states, so these drops are estimates.

Hand-off views
--------------

``make views`` writes the views of revision A into ``build/views/revision_a`` and ``make views-b`` those of revision B into ``build/views/revision_b``, each from the routed database of its revision. The cell is named ``sf_slice`` in both.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Rests on the SRAM views
   * - ``sf_slice.gds``
     - Layout, with the SRAM macros as empty cells of their own name
     - Yes: the kit gives the SRAMs as abstracts, so their layout must be merged from the SRAM provider's GDS
   * - ``sf_slice.lef``
     - Abstract with pins and blockages on every layer the block uses
     - No
   * - ``sf_slice.v``
     - Flat netlist of standard cells and SRAM macros
     - No
   * - ``sf_slice_slow.spef``, ``sf_slice_fast.spef``
     - Extracted parasitics of the routed wires, one file per corner
     - No
   * - ``sf_slice_slow.lib``, ``sf_slice_fast.lib``
     - Timing model at SS and FF, ``func`` mode, with the block's own clock tree inside its arcs
     - Yes: the SRAM Liberty of the kit is characterized at typical only (0.7 V, 25 C), and the same file is used at SS and FF, so every arc whose path runs through an SRAM is an estimate
   * - ``sf_slice_func.sdc``, ``sf_slice_shift.sdc``, ``sf_slice_capture.sdc``
     - Constraints of each mode as the tools read them on the netlist
     - No

The sign-off timing of paths into and out of the SRAMs rests on the same typical-only views, so every slack that the run records give for those paths at SS or FF is an estimate too.

Using the timing model
~~~~~~~~~~~~~~~~~~~~~~

Read ``sf_slice_slow.lib`` for setup and ``sf_slice_fast.lib`` for hold in place of the netlist. The model counts from the ``clk`` pin, so its input and output arcs already hold the block's insertion delay. Balance the clock at the level above with the block as one sink at the ``clk`` pin, and do not add the insertion delay of the table in the Clocks section a second time. The AXI4-Lite arcs are referred to ``clk`` too, because the control clock is made inside the block. The model holds only the ``func`` mode. For scan, time the ports with the shift and capture SDC against the netlist and the SPEF.

Test
----

``test_mode`` and ``scan_en`` are held at 0 in functional mode. For scan shift at 100 MHz both are held at 1, and the divided clock is replaced by ``clk`` so every register shifts on ``clk``. There are eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. ``scan_en`` is also the test enable of every clock gate. In test mode the reset synchronizers are bypassed, and both resets come straight from their ports.
