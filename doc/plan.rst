Snoop Filter Slice Plan
=======================

The slice tracks which of the 32 cores hold each line in their private L2 caches, for one of the 32 LLC slices of the processor. It has 8,192 entries, enough to cover the cores' 512 KB L2 caches once, in a 16-way, 512-set tag array split into two banks by ``set[0]``. Every coherent request is looked up and answered with hit, the sharers to snoop and the transaction ID. An allocating miss can displace a valid entry, which becomes a back-invalidation held in an eviction tracker until every sharer has acknowledged. Four QoS classes share the ways by quotas that firmware sets from the counters of a utility monitor.

The block is implemented flat as one level, ``sf_slice``, in ASAP7 at 900 MHz. A flat block was chosen because the critical path runs from the tag macros through the compare into the victim select, and any partition boundary would cut it. The ports and registers are specified in the interface document, which is what the testbench is written from. This document gives the implementation: pipeline, memories, clocks and resets, floorplan, and the derivation of the main sizes and margins.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Corner
     - SS, 0.63 V, 100 C for setup and hold; FF for hold; 5% OCV
   * - Core clock ``clk``
     - 900 MHz (1.111 ns), insertion delay at most 350 ps
   * - Control clock ``ctl_clk``
     - 450 MHz, divided inside the block, synchronous, insertion delay at most 420 ps
   * - Scan shift
     - 100 MHz in its own mode ``shift``
   * - Uncertainty
     - 33 ps setup, 8 ps hold
   * - Port budgets, revision A
     - request in 400 ps, request outputs (``req_ready``, ``req_stop``) 400 ps, response out 400 ps, back-invalidate out 500 ps, acknowledge in 450 ps, AXI4-Lite 900 ps of 2,222 ps
   * - Port budgets, revision B
     - request in 500 ps, response out 550 ps, the others unchanged
   * - Threshold voltage
     - SLVT at most 25% of cells, LVT unrestricted
   * - Outline
     - about 1.3:1 at 53% starting utilization
   * - Routing
     - signals on M1 to M7, M8 and M9 for power
   * - Static IR drop
     - at most 3% per rail (18.9 mV), with 5 mW per 256x128, 3 mW per 256x64 and 4 mW per 64x256 macro
   * - Throughput
     - one lookup every two cycles, one back-invalidation every 7 cycles with a 200-cycle acknowledge round trip
   * - Latency
     - request to snoop response at most 6 cycles without contention

Memories
--------

All 22 macros are the kit's fakeram views, each behind a wrapper of its own that also gates the macro's clock with its enable (section SRAM clock gates). The kit's behavioural models OR the write data into the old word, and the 64x256 view ships no model, so the project has its own model of each macro with a plain overwrite and unknown read data after a clock edge without a read. The sign-off configuration names these models. Read data is valid for one cycle only, so every word that a later stage needs is captured at the end of S2.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Wrapper
     - Use
   * - fakeram_256x128
     - 16
     - 16.72 x 84.0
     - sf_sram_tag
     - Tag array. Bank b has eight macros. Macro m holds ways 2m and 2m+1 of the bank's 256 sets in one word, way 2m in bits [63:0]
   * - fakeram_256x64
     - 2
     - 16.72 x 42.0
     - sf_sram_rank
     - Recency ranks, one per bank. Rank of way w in bits [4w+3:4w], 0 is most recent
   * - fakeram7_64x256
     - 4
     - 33.25 x 46.8
     - sf_sram_mon
     - Monitor shadows, one per class. Way w in bits [16w+15:16w] as valid, 11-bit partial tag, 4-bit rank

A tag entry is 64 bits: tag [26:0] (``line[35:9]``), sharers [58:27], state [60:59] (0 invalid, 1 shared, 2 exclusive), class [62:61] and even parity [63]. The macros have no bit mask, so every write carries the whole word. The macro address is ``set[8:1]``.

The monitor samples the sets whose ``set[5:3]`` is 0. Its macro address is ``{set[8:6], set[2:0]}`` and its partial tag is ``line[19:9]``.

Pipeline
--------

A lookup occupies its bank for a read on the edge that ends S1 and a write on the edge that ends S4, three cycles later. One lookup issues at most every other cycle, on either parity. A lookup is held one more cycle when its read would fall on the edge of a write to the same bank or the same monitor macro, which happens only three cycles after a lookup to that bank or macro. This gives one lookup every two cycles whatever the address pattern.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - P0
     - Request port register beside the west pins, feeding S1 directly. The request's class is read from the class map here and travels with it. A four-entry request queue and a four-entry parking buffer behind it
   * - S1
     - Issue: tracker address match, match against victims still in the pipeline, against parked lines and against the line of a new read in S3, response-slot and parking-slot check. Read of the bank's eight tag macros, its rank macro and, for a sampled set, the class's monitor macro
   * - S2
     - Each tag channel compares its four entries and checks parity, counts its valid ways by class and captures its two words. The rank word and monitor word are captured, and the pairwise recency order of the 16 ways is formed
   * - S3
     - Hit-way sharer select (an OR of hit-masked sharers across the four channels), class sums, quota masks and the masked least-recent search. Monitor partial-tag compare. Entry check: a read that must displace a valid entry takes a tracker entry, or is cancelled and parked at the end of S3
   * - S4
     - Write words formed in the channels, rank and monitor updates, counter increment, tracker entry allocated for a valid victim, response written into the west port register, stop count of a read that completed decremented

A request accepted in cycle 0 is answered on the port in cycle 5 when the slice is idle, one cycle under the limit of 6, for either arrival parity. The response queue is used only while ``rsp_ready`` is low.

The pipeline closes its hazards as follows:

* A lookup to the same set two cycles later reads the macros before the older write lands. It takes the older lookup's new tag word and ranks from the S4 registers through a bypass mux ahead of the compare, with no stall. The monitor word is bypassed the same way. A lookup cancelled in S3 carries no hit way, victim way or rank change into S4, so its S4 words equal the words it read, which are still what the macros hold. The bypass select therefore needs no term from the S3 entry check, and it stays a register formed in S1 from the set match and the S2 cancel.
* The victim of a lookup is known at the end of its S3 and enters the tracker at the end of its S4. Every younger lookup compares its line with that victim in the stages that overlap it. On a match the younger lookup is cancelled before any write and parked. A lookup cancelled in S2 or S3 has no victim and takes no tracker entry.
* A lookup whose line matches a tracker entry is parked, and later requests to other lines keep issuing. A parked request is replayed when its entry is freed, and a later request to the same line parks behind it, so order is kept for each line. The acknowledge port never waits on the request path.
* S1 reserves one response slot for every lookup, counting those still in S2 to S4. A cancelled lookup goes on to S4 without effect and returns its slot there.
* A tracker entry is taken in S3, and only by a read that must displace a valid entry (no hit, no invalid way, no parity error in the set). The hit bits and way valid bits are S2 registers, so the check is a few gates beside the least-recent search. The entry counts are registered and lookups are at least two cycles apart, so the next lookup's S3 sees the entry just taken. Nothing cancels a lookup after S3, so an entry taken there is always allocated in S4 and never returned.
* Each class may hold at most eight tracker entries whose back-invalidation has not been sent, entries taken or held included. A read that must displace a valid entry while its class is at that cap, or while every entry is in use or taken, is cancelled in S3 and parked until an entry can be taken for it. A class held back by its token bucket therefore cannot fill the tracker for the others, and its hits still complete.
* When a read waits in the parking buffer for an entry, the oldest such read of a class with room has an entry held for it in the first cycle in which one can be taken, so a read never waits behind a read of another class. The hold counts as taken, and in that cycle a new read in S3 is refused an entry, so a waiting read cannot be passed over by a read of its class. One entry is held per cycle, and only the read holding it is woken by it. It replays and takes the held entry in S3, or gives it back in S3 when it hits, finds an invalid way or was cancelled on its line. The hold is formed from registered counts and parking state only.
* A read cancelled in S3 reaches the parking buffer at the end of S3. S1 compares the line of the lookup it issues with the line of a new read in S3 and registers the result. In S2 that lookup is cancelled and parked behind the older one if the older one was cancelled in S3, which S4 holds as a register. The older read was appended on the edge before, so it is ahead in the buffer. A lookup issued one cycle later finds the older read in the parking buffer. No path runs from the S3 entry check to S1.
* A new lookup from the queue issues only when the parking buffer has a free entry for it after counting one for a new read in S3 that may still be cancelled there. That is a read whose class has no room in the registered entry counts, or any new read in a cycle in which an entry is held. Both terms are registered, so the issue path gains a few gates and no path from the S3 entry check. A replay keeps its own entry. At most one lookup parks on any edge, because S2 and S3 never hold lookups at once.

The tracker entry of a displaced line takes the class of the request that displaced it, not the class of the line. The per-class cap in S3 can only bound entries whose class is known when they are taken, and a class that causes evictions is the one that its token bucket should slow down. The cap count falls on the edge after a back-invalidation is transferred, the same edge as the stop count, and it rises only by a take or hold for a read that the stop count already holds, so it never exceeds the stop count.

Victim selection
----------------

An allocating miss takes the lowest-numbered invalid way first. Otherwise, with c the requester's class, n(k) the valid ways of class k in the set and q(k) the quota of class k, a class under its quota takes the least recent way among the classes over their quotas, and a class at or over its quota takes its own least recent way. When that group is empty, for example after firmware has written quotas that do not add up to 16, the least recent way of the set is taken. Quotas are four 5-bit fields in one register, so a firmware write changes them together, and a lookup uses the quotas in force at its S3.

S3 does not have time for a class count, a quota compare, a masked search and a rank update in one cycle at SS. The per-channel class counts and the pairwise recency order are therefore formed in S2, and the rank update of the chosen way is done in S4 from the registered victim.

Eviction tracker and release
----------------------------

``TRACKER_DEPTH`` entries each hold the line, class, generation bit, the sharer vector to send, the pending sharer mask and whether the back-invalidation has been sent. An entry is released through the token bucket of its class, oldest first among the classes that may send. A class may send while it holds a token, and also while a parked request waits for one of its unsent entries. Without the second rule, an entry of a class held back by its bucket keeps every request to its line parked for up to eight token intervals, whatever the requester's class, and four such requests fill the parking buffer and stop the request port for every class. ``req_stop`` cannot prevent that, because those requests need not be reads of the throttled class. The class still sends oldest first, so its entries ahead of the waited one leave too, and a send without a token takes none. Each line that requests wait for can therefore add up to eight sends (the class cap) beyond the bucket.

The issue stage registers a mask of the entries that parked requests wait for, decoded from each parked request's entry index, and leaves out a request already woken by its entry's free, since the index may be allocated again before the request replays. The release registers one urgent bit per class from the mask and the queued entries, ORs it with the class's token bit, and takes a token only when the class held one at the pick. Both the mask and the urgent bits are registers, so the arbiter path gains one OR level. An urgent bit outlives the pick of its entry by one cycle, during which the port is still busy with that entry, so it cannot release another one. A read of a throttled class can also wait for its class cap, when the requester presents it against ``req_stop`` or within three edges of a class map write or control reset. Requests of any class to its line park behind it, and when such reads fill the parking buffer the request port stops. A class at its cap therefore also sends while one of its reads waiting for the cap has a younger request of its line parked behind it, or while the parking buffer is full. A full buffer closes the request port and the issue of new requests whatever its other entries wait for, so the term does not look at them. The issue stage forms one bit per class from the parking state, and the release ANDs it with the tracker's registered cap-full bit into the urgent register. One send brings the class below its cap, and the cap count falls on the edge after the transfer, so the term is masked while the port holds an entry of the class and on the cycle after its transfer. The entry goes to the oldest read of the class that waits, so the class sends at most once for each of its reads that waits. A mask for any entry in the port would let a stream of other classes' sends keep the term off for good. With ``req_stop`` ignored, reads of a throttled class that fill the parking buffer make it send without tokens, which keeps the other classes running at the cost of that class's bucket. ``bi_id`` carries the index and the generation bit, so an acknowledge that arrives late or twice cannot be credited to the next use of the index.

The build uses 32 entries. The first synthesis and placement came to 71,907 placed cells at that depth, above the 50,000 of the first estimate, so the depth is kept at the smallest value that meets the rate and the planned size is corrected to about 72,000 cells. The depth follows from the back-invalidation rate. With a 200-cycle acknowledge round trip and one back-invalidation every 7 cycles, an entry must be back within ``7 x TRACKER_DEPTH`` cycles. At 32 entries that is 224 cycles, which leaves the slice 24 cycles of its own per entry (allocation to send, and last acknowledge to free). At 24 entries the same round trip gives at most one back-invalidation every 9.3 cycles, so the rate needs at least 32 entries. The accepted range is 24 to 48, and the build uses the part from 32 to 48 that meets the rate. Each entry costs about 250 cells.

Class cap and request stop
--------------------------

Without help from the requester, reads of a class at its cap still arrive, and those that must displace a valid entry wait in the four-entry parking buffer. Four of them fill it, and every class then stops at the request port until the capped class sends one of its entries, which it then does without a token (section Eviction tracker and release). ``req_stop[31:0]`` asks the requester to hold back the reads of such a class early enough that they never wait. The stop count, its edges, the requester's rules and the handling of reads presented anyway are given in the interface specification, section Class stop. The slice is correct with ``req_stop`` ignored or unconnected, at a cost in rate and in the bucket bound of a class whose reads fill the parking buffer.

The stop count of a class covers every read that can still ask for a tracker entry, which is every accepted read of the class that has neither taken an entry nor completed, together with the class's unsent entries. A read accepted on edge n is counted on edge n + 1, the stop register follows on edge n + 2, and the requester reacts after sampling it on edge n + 3. Three more reads can therefore be accepted after the one that reaches the stop level, so a level of 5 keeps the count at or below the cap of 8. The count includes hits and parked reads, so the stop lowers the rate of a class in these cases:

* A class with u unsent entries is stopped by 5 - u reads in the slice, and from five unsent entries on it is stopped until its sends bring them down to four. Alone, with four entries held by ``bi_ready``, a class gets one lookup every 2.807 cycles (review bench, run ``capped_class``).
* A class alone with no unsent entries can be stopped by its own reads in the request queue and pipeline. In run ``capped_class`` it still kept one lookup every 2.000 cycles.
* Reads parked on a held line stay counted for the acknowledge round trip, and three of them with two reads in flight stop their class.

Beside a class held at its cap, the other classes keep the slice at one lookup every 2.000 cycles (run ``capped_class``).

The class of a request is read from the class map in P0 and kept with the request, because the count must be decremented for the class it was incremented for. S1 takes the class from the queue entry or the parking entry, and only a request issued straight from P0 passes the 32-way class select in S1, as before. One class map register feeds this select and the stop selects, so a class map write changes both on one edge.

Counters and registers are placed as follows:

* The four 5-bit stop counts sit in the tracker beside the per-class cap counts and share their decrement on a send. The increment comes from P0 through the class select, and the decrement of a completed read from the S4 registers. The largest count is 18 (eight unsent entries and ten reads in the port register, queue, parking buffer and pipeline), so 5 bits hold it.
* Each count is compared with 5 from its register, and the four results run to the west edge.
* ``req_stop[i]`` is a flop beside the west pins that loads the result selected by core i's class map field. It drives its pin with no logic after the flop, which leaves 678 ps of the cycle inside the block against the 400 ps outside. It takes the budget of ``req_ready``, the other output of the request port, in both revisions.
* Each parking entry keeps its class (two bits) and a hold bit, and the request queue entries carry the class.

The pins are placed on the west edge with the request pins, by the rule of the pin placement script that takes every ``req_`` and ``rsp_`` port there. Both revisions carry them. The change order asked the base revision to keep today's pins, so the added port has to be agreed with the top level, which can leave it unconnected.

The change is estimated at about 400 cells (32 stop flops and their selects, four counters, two class bits in each queue entry, the hold logic, the S3 entry check and the S1 line compare). It removes the S1 tracker reservation and its return at S4.

Utility monitor
---------------

The monitor follows the utility monitors of the master's thesis "Shared cache partitioning in CMPs by the number of ways used at each index" (University of Electro-Communications, 2010, in Japanese). Section 3.3 of the thesis limits the shadow tags to a sample of the sets, and section 4.4 finds 64 sampled sets enough. Section 4.5 keeps the hit counters at 2 bytes and halves all of a set's counters when one would overflow. The slice samples the 64 sets whose ``set[5:3]`` is 0, keeps 16-bit counters for each class and recency position, and halves all 16 counters of a class when one would overflow. The thesis's per-set quotas (section 3.2) are not used. Quotas are per class over the whole slice, and firmware computes them from the counters.

For each class, the class's macro shadows the sampled sets as if the class had the whole slice, with 11-bit partial tags and true recency. A READ from class c to a sampled set looks up macro c. A hit at rank p increments counter (c, p) and makes the way most recent. A miss inserts the partial tag as most recent in place of the least recent way. An 8-bit halving count for each class lets firmware see that a halving fell between two of its reads.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Insertion delay cap
   * - clk
     - port ``clk``
     - 1.111 ns
     - 350 ps
   * - ctl_clk
     - divide-by-two register on clk, then a clock mux, inside ``sf_clock_reset``
     - 2.222 ns
     - 420 ps

``ctl_clk`` is synchronous to ``clk`` and is timed as a generated clock on the output of the clock mux, so paths between the two domains are ordinary timed paths with no synchronizer. ``ctl_phase`` is a clk-domain register that is high in the ``clk`` cycle ending with a rising edge of ``ctl_clk``, so the AXI4-Lite master outside can launch on the same edges. Writes from the control domain into core-domain registers are taken by the core in the ``clk`` cycle in which ``ctl_phase`` is low, so that each one acts once. In test mode the clock mux selects ``clk``, and every register shifts at the scan clock.

The divider is clocked from the root net at the clock pin and left out of balancing, and the divider, its inverter and the clock mux are placed at the clock entry on the south edge. That leaves about 200 ps of the 420 ps cap for the ctl_clk subtree, where a balanced divider would need about 500 ps.

Clock trees
~~~~~~~~~~~

Both trees are built by the flow's own script at the tree stage (``flow/clock_tree.tcl``), and the tree builder is not run. The builder's trees missed the clk cap by 120 ps or more (runs 010 and 012), because it put the 48 core clock gates on a tree of their own up to seven buffers deep, let each gate drive about 256 registers through three more levels, and then delayed the ungated registers to match.

Every register of ``clk`` passes the same number of drivers, and each SRAM one fewer, because its clock gate is fed from the trunk level above the taps:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Loads
     - Placement
   * - Root
     - BUFx16f (SLVT)
     - up to eight regional drivers
     - at the clock pin
   * - Repeaters
     - BUFx16f
     - one
     - along the route from the root up, then across, to each regional driver; every route has as many as the longest needs at one per 110 um
   * - Trunk levels
     - BUFx16f
     - 4, and at the level above the taps the SRAM clock gates of those taps' neighbourhood
     - centre of the loads' bounding box
   * - Tap
     - BUFx12f
     - 8 leaves spanning at most 80 um
     - centre of the loads' bounding box
   * - Leaf
     - ICGx4 (SLVT) for gated registers and for an SRAM, BUFx6f for ungated registers
     - 16 gated registers spanning at most 45 um, 24 ungated spanning at most 50 um, one SRAM clock pin; an SRAM's gate is fed from the trunk level above the taps
     - centroid of the registers, or beside the SRAM's clock pin

Loads are grouped at each level by recursive bisection across the longer side of their bounding box. A group whose loads span more than its level's limit (width plus height) is cut in two again until it fits. The spans keep the registers' clock slew under the 60 ps at TT that sign-off allows: on run 020's routed layout, whose groups were cut by count alone, a gate whose 16 registers spanned 46 x 46 um gave them 177 ps, and 91 register clock pins were over (``scripts/clock_spans.tcl`` lists each driver's span against the slew at its loads). Ungated leaves spanned up to 60 um until run 028, where a leaf whose 12 registers spanned 54 um, two of them 40 um from the rest, stood at their centroid, 14 um from the centre of their box, and gave the two far registers 64.7 ps at TT. Each clock gate of the RTL is cloned once for every group of its registers, and the clones share its enable and test enable. A gate then drives its registers directly, and its delay (about 40 ps at SS) is close to a leaf buffer's with 24 registers (about 30 ps), so gated and ungated registers need no balancing buffers. The clock pin sits in the channel of bank 0's first SRAM pair, which is the point of the south edge nearest the middle of the die from which a wire can rise between macros. The regional drivers are fed straight from the root, because a common top driver at their centre sent the clock of the regions near the pin up to the middle of the die and back.

The tree is built from placement estimates, so the timing ECO's flow passes repair what only the routed extraction shows, before their timing repair (``flow/eco_clock.tcl``). A register whose clock pin slew at SS is over 70 ps, which stands for the 60 ps at TT, and whose driver is a clock gate gets a clone of that gate beside it, with the gate's inputs. A leaf driver or clock gate whose port register comes more than 50 ps ahead of the mean arrival at SS, on the late arrival, gets BUFx4f buffers in front of its clock input, one at a time, until that register lies within 35 ps. The regions beside the clock pin reach their leaves through fewer repeaters than the far ones, and the budgets of the port registers count from the mean arrival. In run 036 the routed tree had a clone of a gate with one of its two registers 40 um away (68.95 ps at TT) and four port registers beside the pin more than 55.6 ps ahead of the mean.

The budget at SS follows from about 30 ps for each driver with its load and about 15 ps for each 100 um of wire on M5 to M7 (14.6 ohm and 0.165 fF per um). The farthest regions lie about 330 um of wire from the pin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ps at SS)
   * - Port to root input
     - 10
   * - Root to regional driver inputs, two repeaters at most
     - 140
   * - Two trunk levels to the tap inputs
     - 65
   * - Tap to leaf inputs
     - 40
   * - Leaf to sinks
     - 45
   * - Latest sink
     - 300
   * - Left for the routed wires and extraction
     - 50

``ctl_clk`` is built the same way below the mux: one BUFx16f at the centre of the control registers feeds taps of eight loads each, which feed the leaf buffers and the clones of the clock gates. In run 020 that driver fed its 19 leaves over 38 x 110 um itself, with a 139 ps slew at their inputs at TT. The divider's inverted output also feeds the control logic as data, so those loads get an inverter of their own and the clock inverter drives only the mux.

The SRAMs are clocked from the trunk drivers above the taps through their clock gates, at about release 1.0's arrival (see SRAM clock gates). Their address, data and enable inputs are formed in S1 and S4, and their read data goes to S2 registers, so an earlier SRAM clock would take time from the S1 paths and give it to S2.

In mode ``func``, ``test_mode`` and ``scan_en`` are held at 0. In mode ``shift`` both are held at 1, and ``clk`` runs at 10 ns. Mode ``capture`` holds ``test_mode`` at 1 and ``scan_en`` at 0 with ``clk`` at 10 ns. The clock mux then passes ``clk`` to the control registers, which are clocked without the divider's delay, so the hold of the functional paths between the two domains is checked and repaired in this mode as well.

The flow itself runs one mode of its own, ``func`` with ``scan_en`` free, so that the shift paths into the scan inputs get hold repair. There ``scan_en`` has no setup budget at the core clock (an input delay of 0). Sign-off holds ``scan_en`` constant in every mode (0 in ``func`` and ``capture``, 1 in ``shift``), so no sign-off mode times a path from it, and the tester must give its edges between the last shift edge and the capture edge the time that the 10 ns test clock allows. With the 444 ps of the other south inputs, its tree into the clock gates' ``SE`` pins was the worst setup of run 028's timing ECO, whose repair of it failed in every pass. Its slew is still repaired in the flow, with the 20% margin of every net.

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Each passes a two-register synchronizer on ``clk`` (``sf_reset_sync``) for its assertion as well as its release. Every other register has a synchronous reset, because ASAP7's scan flip-flops have no asynchronous reset, and a reset asserted asynchronously would reach those resets at any point of a running domain's cycle, resetting some registers and not others. The synchronized ``ctl_rst_n`` only stops the divider, which finishes the ``ctl_clk`` cycle in progress, so ``ctl_clk`` has no short pulse. A release register on ``clk`` then holds the control registers in reset on the first two ``ctl_clk`` edges after the restart. It changes only on ``clk`` edges that are not ``ctl_clk`` edges, so every control register sees the same value. The AXI4-Lite ready and valid outputs are held low from the stop until one ``ctl_clk`` edge after the release, and ``req_ready`` and ``ack_ready`` are gated by the synchronized core reset. The synchronizers stay off the scan chains. In test mode their outputs are bypassed from the ports.

Clock gates (ICGx1 in the RTL, cloned and sized to ICGx4 at the tree stage, with the test enable on ``scan_en``) cover the channel capture registers, the tracker entries, the monitor counters, the control registers and the 22 SRAMs.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper has one clock gate, whose enable is the macro's own enable ``ce``, and the macro's ``ce_in`` still takes the same signal. The macro is then clocked only in the cycles in which it reads or writes. The nine macros of a bank (eight tag macros and the rank macro) share ``mem_ce[b]``, but they span the whole row, so one gate per macro keeps every gate beside its clock pin.

.. list-table::
   :header-rows: 1

   * - Macros
     - Enable
     - Formed in
   * - Tag and rank, bank b
     - ``mem_ce[b]``: the walk after reset, a lookup of bank b issuing, or the S4 write of bank b
     - ``sf_issue``, from the issue decision in S1 and the S4 registers
   * - Monitor, class k
     - the first 64 cycles of the walk, the S4 write of class k, or an allocating lookup of class k issuing to a sampled set
     - ``sf_monitor``, from the same issue decision

The enable is formed in the cycle before the edge that it opens, which is the edge on which the macro samples ``ce_in``: the edge that ends S1 for a read, the edge that ends S4 for a write. The gate's latch follows the enable while ``clk`` is low, so the enable must meet the gate's setup to the rising edge at its ``CLK`` pin. The gate's rising delay with the SRAM's 25 fF pin is about 47 ps at SS, against 22 ps for the BUFx12f that drove the SRAM's clock pin in release 1.0. In run 027 and run 028 the gate's ``CLK`` pin took the clock at the tap's output, where the BUFx12f took it before, so every SRAM was clocked about 25 ps later than in release 1.0. The enable's required time then moved from the tap's output plus 22 ps less the macro's 50 ps setup to the tap's output less the gate's 45 ps setup, a loss of about 17 ps: at the end of the tree stage, with placement estimates (``make sram-enable-slack``), release 1.0's worst ``ce_in`` slack was +47.2 ps and run 027's worst gate enable slack +36.8 ps. But the later SRAM clock cost the paths around the SRAMs as much: run 028's hold repair at global route started at -23.0 ps on the SRAM write data (release 1.0: -7.7 ps), its setup repair ended at -11.1 ps (release 1.0: +3.1 ps), and its timing ECO did not close. The gate's ``CLK`` pin therefore takes the clock one level higher, at the output of the trunk driver that feeds the tap. That skips the tap's delay (26.9 ps for ``sf_clock_tap_29`` at SS on the trial of this change, with placement estimates), about the 25 ps that the gate adds, so the SRAMs are clocked about as in release 1.0. The gate enable takes the earlier edge instead. Its required time is the trunk driver's output, plus the wire to the gate, less the gate's 45 ps setup, which is the tap's delay plus about 17 ps earlier than release 1.0's ``ce_in`` required time. Paths into the SRAM inputs lose nothing against release 1.0. The enable is timed as an ordinary setup check of the gate at SS in every mode.

At the tree stage (``flow/clock_tree.tcl``) the gate takes the place of the BUFx12f that used to drive each SRAM clock pin. It is sized to ICGx4 (SLVT) and placed beside the pin. It joins the grouping of the taps as a leaf, so that it falls into the tap of its neighbourhood, and once the trunk is built it moves to the input net of that tap.

The test enable is ``scan_en``, as for the other gates. In ``shift`` the gate is open and the macros are clocked on every shift edge, as without the gate, and their contents and read data are not observed. In ``capture`` the gate follows ``ce``, which, like ``ce_in`` before, reaches only the gates and the macros, so the last terms of the enables are not observed by scan.

Without the gate, an edge with ``ce`` low leaves the read data unknown, both in the kit's views and in the project's models. With the gate no such edge reaches the macro, so it keeps the last word it read until its next access. The pipeline takes read data only in the cycle after the read, where both give the same word. ``make sram-gate`` checks this on the wrappers with the project's models and with the kit's views of the 256x128 and 256x64 macros (the kit has no model of the 64x256 macro), and ``make sram-gate-fault`` shows that the check fails on wrappers whose gate is always open.

Floorplan
---------

Utilization here is standard-cell plus macro area over core area, as the sign-off placement figure counts it. The macro area is 30,100 um2 (16 x 1,404.5, 2 x 702.2 and 4 x 1,556.1). The plan first assumed about 5,000 um2 of synthesized cells. The first synthesis of the full RTL gave 8,650 um2 (70,808 cells), so 53% gives a core of 74,270 um2, or 310.8 x 239.0 um at 1.3:1, inside a die of 315.2 x 243.4 um. The outline is fixed at that size. With the scan flops swapped in, utilization at the floorplan is 54.0%.

::

   north: kept free in revision A; back-invalidate and acknowledge pins in revision B
   +----------------------------------------------------------------+
   | front end |  bank 1: four mirrored pairs of tag macros   | NE:  |
   | req / rsp |  [M|ch|M] [M|ch|M] [M|ch|M] [M|ch|M]         | BI   |
   | west pins |--- spine: victim select, tracker, response ---| and  |
   | rank 1,0  |  bank 0: four mirrored pairs of tag macros   | ack  |
   | monitor x4|  [M|ch|M] [M|ch|M] [M|ch|M] [M|ch|M]         | east |
   |  (2 x 2)  |                                               | pins |
   +----------------------------------------------------------------+
   south: AXI4-Lite, ctl_phase, clk, resets, test

* Each bank's eight tag macros form a row of four mirrored pairs, pins facing a shared channel of about 15 um. The channel holds that pair's compare, capture, class count and write-merge logic, so the 1,024 read bits of a bank never leave their channels. Only hit bits, per-class counts and the OR-reduced sharers travel along the row to the spine.
* Bank 1 sits along the north edge and bank 0 along the south, flush with the core edges, with the spine between them. The rows are oriented so that the read-data end of every macro's pin edge faces the spine.
* The victim select sits in the middle of the spine, so that no channel is more than about 120 um of wire from it. The rank macros sit at the west end of each row beside the spine. The four monitor macros form a 2 x 2 block in the south-west, near the control registers and the AXI4-Lite pins.
* The request and response port registers are placed against the west pins. The back-invalidate and acknowledge port registers and the release logic are placed in the macro-free north-east corner, within about 60 um of both the east pins (revision A) and the north pins (revision B).
* Signals use M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps that also cross the macros, M7 straps that join M6 to M8 with via arrays, and an M8 and M9 mesh whose M9 straps are the block's supply pins. Each rail has an M8 and an M9 strap every 6 um, 1.8 um wide.
* The clock enters on the south edge, in the channel of bank 0's first SRAM pair. Clock wires are estimated on M5 to M7 at the tree stage and routed on M4 to M7.

Timing budget
-------------

At SS the macro clock-to-output is 218 ps, plus 10% derate for a view that is typical only, so S2 has about 800 ps for the channel compare and capture. S3 is the longest stage. Counted gate by gate at SS in LVT, a class count, quota compare, masked search and rank update in one cycle come to about 1,300 ps of logic plus up to 150 ps of wire, against about 945 ps. With the class counts and pairwise order moved to S2 and the rank update to S4, S3 keeps the class sums, four quota compares, the group masks and a search over the precomputed order. S1 carries the 32-entry 36-bit address match and the read address fan-out to ten macros, with 50 ps of macro setup. The macros' enables end at their clock gates, with 45 ps of setup at the gate's clock pin, which takes the clock about 47 ps before the macro. Fed from the trunk level above the taps, the gate clocks the macros at about release 1.0's arrival, so S2 keeps about 800 ps and the macros' 50 ps input hold needs no more hold delay than before, while the enables end about a tap's delay plus 17 ps earlier than release 1.0's ``ce_in``.

The port budgets leave, after the 33 ps setup uncertainty, 678 ps for request inputs into the P0 registers in revision A and 578 ps in revision B, and 678 ps and 528 ps for responses out of their registers. The base is closed with revision B's west-edge budgets as flow margins, so the ECO need not touch the west edge. ``req_stop`` leaves its flop with 678 ps in both revisions.

The class stop adds three one-cycle paths, each a few gates and a wire. The S3 entry check runs from the S2 hit, valid and parity registers and the registered entry counts, through the need and room terms, to the S4 cancel, the way masks of the victim registers and the parking buffer, beside the masked least-recent search and shorter than it. The stop count increment runs from the P0 register at the west edge through the class select to the counts in the spine, and the four level compares run back from the counts to the stop flops at the west edge. Each of these carries about 300 um of wire, an estimate from the floorplan before placement. S1 gains a 36-bit compare of the candidate line with the S3 line, in parallel with the tracker match.

Power
-----

The sign-off's power figure runs the testbench's workload on the final netlist at SS and adds the stated power of each macro (5 mW per 256x128, 3 mW per 256x64 and 4 mW per 64x256, 102 mW in all) to the macro's own Liberty power. Release 1.0 drew 178.2 mW in its closing run 025. Run 026 rebuilt it on the release machine and gave 178.17 mW on its routed layout before the timing ECO, split as follows (``scripts/power_parts.py`` on that run's power report):

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Note
   * - Stated macro power
     - 102.00
     - fixed by the specification
   * - Macro Liberty internal power
     - 53.44
     - 2.43 mW per macro, from 1.345 pJ on each edge of its clock pin, enabled or not
   * - Macro Liberty switching and leakage
     - 3.31
     - of which 2.84 mW leakage (0.129 mW per macro)
   * - Clock network
     - 4.95
     - the tree's drivers and 552 clock gates (0.76 mW)
   * - Registers
     - 5.37
     - 10,318 flip-flops
   * - Combinational logic
     - 9.10
     -
   * - Total
     - 178.17
     - 1.75 mW of it is standard-cell leakage

Release 1.1 sets itself a goal of at most 150 mW in both revisions, at the same clock, outline, function and workload, because each milliwatt of the slice is 32 mW of the processor. In the workload ``ce`` is high in 41.7% of cycles on the tag and rank macros and in about 2% on the monitor macros, while every macro clock toggles in every cycle. Gating each macro's clock with its enable (section SRAM clock gates) should therefore leave 18 x 2.43 x 0.417 = 18.2 mW of the 18 tag and rank macros' 43.7 mW of internal power and 0.2 mW of the monitor macros' 9.7 mW, a saving of about 35 mW, or 143 mW in all. The 22 gates take the place of 22 clock buffers of about the same power.

The standard cells draw 19.4 mW, so the logic changes that were considered would each save little against the 35 mW above, at the cost of another full pass:

.. list-table::
   :header-rows: 1

   * - Change
     - Share it acts on (run 026)
     - Expected saving
   * - Remove hold buffers
     - 1,738 HB cells, 0.02 mW
     - under 0.02 mW
   * - SLVT cells with slack back to LVT
     - 6,506 SLVT cells, 0.76 mW of leakage
     - under 0.7 mW
   * - Registers behind a feedback multiplexer moved behind clock gates
     - 10,318 flip-flops, 5.37 mW, about 0.5 uW each, most of it at the clock pin
     - about 1 mW for 2,000 such registers, with their leaf buffers
   * - No reset on data registers
     - part of the 9.10 mW of logic
     - a fraction of 1 mW

Release 1.1 makes none of them, because the SRAM clock gates alone are expected to meet the goal with about 7 mW to spare.

This saving follows the kit's SRAM model, which charges each clock edge in full. A compiled memory draws much less on an idle clock edge, so on silicon the saving would be smaller, and the figure above is an upper bound for it. The macro's Liberty view is also characterized at typical only (0.7 V, 25 C) and used at SS as it is, so the macro figures are estimates.

The static drop limit is 3% of 0.63 V, or 18.9 mV, on each rail at SS. The sign-off command's drop analysis takes the supply at bumps: each rail has one every 40 um across and 50 um up, the rails offset by 20 um and 25 um, and a bump's 16 um pad feeds every M9 strap of its rail under it (``make bumps`` writes these points into the sign-off configuration from the grid).

The first grid, with 1.6 um M8 and M9 straps every 20 um for each rail and vias stacked from M5 to M8, dropped 5.70% on VDD and 4.88% on VSS in run 008's sign-off, with 181.3 mW in all, and its stacked vias broke two DRC rules. The mesh layers are 0.401 ohm a square in the sign-off extraction, so the grid was rebuilt with 60% of M8 and M9 in straps (the deck allows no strap over 2 um wide and asks for 1 um beside a wide one) and with M7 straps in place of the stacked vias. On run 008's routed database with only the grid replaced (``make grid-trial``), the drop is 0.94% on VDD and 1.30% on VSS, which leaves the level above the rest of the 3%.

RTL freeze
----------

The RTL was frozen from the first full pass of revision A (run 006) on. A later change needs a reason from a report, a review case or a failing test, and its commit names that reason. The capped-class stall (review case 21) is such a case. Its fix, specified in section Class cap and request stop and in the interface specification, section Class stop, adds a port, flops and pipeline logic. The changed sections were read against the statement of work like the plan (design review rows 23 to 37), and the pipeline model covers the S3 take and cancel, the S1 line compare, the bypass rule, the entry hold and the parking-slot count. Revision A is rebuilt from synthesis with the fix, the freeze point moves to its first full pass, and revision B is proved equivalent to that RTL.

Release 1.1 gates the SRAM clocks. Its reason is release 1.0's sign-off power report, in which the macros' Liberty power is 56.8 of the 178.2 mW and comes from clock edges on which most macros do nothing (section Power). The changed sections were read against the statement of work, the plan and the interface specification while the change was taken through a first trial and its closing run started (design review rows 38 to 44). No finding changed the RTL or the flow. The next change of the clock structure (the SRAM gates fed from the trunk) was read the same way (rows 45 to 53), and its findings changed the plan and comments only.

The class stop for lines held by a throttled class changes the back-invalidation release (section Eviction tracker and release). Its reason is a failing case. On the RTL before the change, four class 2 QUERYs of a line whose back-invalidation waited for class 0's token kept a class 3 QUERY out of the request port for 213 cycles (``make class-stop``, run ``held_line_query``). The change was read against the statement of work, the plan and the interface specification (design review rows 54 to 57), and one finding changed the RTL. The freeze point moved to the first full pass of that RTL, run 034.

The release for reads that wait for their class cap changes the release and the entry hold again (sections Pipeline and Eviction tracker and release). Its reason is a failing case. On the RTL of run 034, a class 0 read accepted in a class map write's window parked for its cap with three class 2 QUERYs of its line behind it, and a class 3 QUERY of another set was accepted 193 to 195 cycles after it was presented (``make class-wait``, run ``cap_wait_query``). The change was read against the statement of work, the plan and the interface specification (design review rows 58 to 62), and one finding changed the RTL. The freeze point moved to the first full pass of that RTL, run 035.

The same release is widened to a full parking buffer (section Eviction tracker and release). Its reason is a failing case. On the RTL of run 035, a class 0 read accepted in a class map write's window parked for its cap beside three class 2 QUERYs that waited for their tracker entries, and a class 3 QUERY of another set was accepted 180 cycles after it was presented (``make class-wait``, run ``full_park_wait``). The change was read against the statement of work, the plan and the interface specification (design review rows 63 to 67), and no finding changed the RTL. The freeze point moves to the first full pass of this RTL, run 036, and revision B is proved equivalent to that RTL.

Revision B
----------

Revision B is an ECO script on the routed revision A database. It moves the 91 back-invalidate and acknowledge pins to the north edge in the order ``bi_valid``, ``bi_ready``, ``bi_id``, ``bi_addr``, ``bi_sharers``, ``ack_valid``, ``ack_ready``, ``ack_id``, ``ack_core`` from east to west, and repairs the nets that change. The clock tree, all flip-flops and all macros are frozen, and at most 3% of the standard cells may be added, resized or moved. Counted against run 008's 85,900 placed standard cells (taps, fill and decaps aside), that is 2,577 cells. Revision B is proved equivalent to the frozen RTL, and its insertion delay is measured again.

The pins go on M5 with the shape of revision A's south-edge pins, in the macro-free north-east corner, from 4 um inside the core's east end westwards at 16 tracks (0.768 um), bit 0 of each bus at its east end. They span about 70 um. The RTL is unchanged, so revision B needs no patch of the sources.

The ECO (``make eco-b``, flow variant ``eco_b``) runs in these steps:

#. The pins are moved and their old wires removed. Every other wire keeps its route.
#. The repair is limited to the cells between the moved ports and their registers and to the nets that touch them. Every other cell and net, the clock network, every register and every macro is marked dont_touch. Slew, setup and hold are repaired there against placement estimates of the wires, because the extracted wires of the moved nets lead to the old pins.
#. The cells of the base that kept their footprint are locked, and detailed placement legalizes only the new and resized cells.
#. The nets whose pins or cells changed lose their wires, are routed globally in incremental mode, and are then routed in detail in a window of the patched layout around them, with every other net held as fixed wiring, the router's patches of the held wires included. Their wires are spliced back into the layout.
#. The router's checker reads the spliced layout, where every net is routed wiring again, in windows around the routed nets. The route session checks fewer of the technology's rules against held wiring than between routed nets, so every signal net of a marker that names a routed net and a second net or cell, clock nets aside, is released and routed again in the same way, for at most three rounds. A marker of one net alone is left out: the route session checks a net's own shapes, and the checker gives such markers on layouts that the router left clean.
#. Fill, the final report and the GDS follow as in the flow.
