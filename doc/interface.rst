Snoop Filter Slice Interface
============================

The slice answers coherent lookups for one LLC slice of the 32-core processor. It tracks 8,192 lines in a 16-way, 512-set tag array and tells the requester which cores to snoop. This document gives everything that can be seen at the ports and in the registers, and it is the specification that the testbench is written from.

Every link is valid/ready. A transfer happens on a rising edge of its clock when both valid and ready are high. A valid, once raised, stays high with its payload stable until the transfer, and the slice follows the same rule on its outputs.

Ports
-----

All ports except the control port are on ``clk``. The control port is on ``ctl_clk``, the core clock divided by two inside the slice.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - Core clock, 900 MHz (1.111 ns)
   * - ``rst_n``
     - in
     - clk
     - Core domain reset, active low, sampled on ``clk``
   * - ``ctl_rst_n``
     - in
     - clk
     - Control domain reset, active low, sampled on ``clk``
   * - ``ctl_phase``
     - out
     - clk
     - High in every ``clk`` cycle that ends with a rising edge of ``ctl_clk``
   * - ``req_valid``, ``req_ready``
     - in, out
     - clk
     - Request handshake
   * - ``req_addr[35:0]``
     - in
     - clk
     - Slice-local line address. Set index ``[8:0]``, bank ``[0]``, tag ``[35:9]``
   * - ``req_op[1:0]``
     - in
     - clk
     - Opcode, see below
   * - ``req_core[4:0]``
     - in
     - clk
     - Requesting core
   * - ``req_id[7:0]``
     - in
     - clk
     - Transaction ID, returned in ``rsp_id``
   * - ``req_stop[31:0]``
     - out
     - clk
     - Bit i high: present no new READ_SHARED or READ_UNIQUE of core i (see Class stop)
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - clk
     - Response handshake
   * - ``rsp_hit``
     - out
     - clk
     - The line was found
   * - ``rsp_sharers[31:0]``
     - out
     - clk
     - Cores to snoop
   * - ``rsp_id[7:0]``
     - out
     - clk
     - ID of the request answered
   * - ``bi_valid``, ``bi_ready``
     - out, in
     - clk
     - Back-invalidation handshake
   * - ``bi_addr[35:0]``
     - out
     - clk
     - Line to invalidate
   * - ``bi_sharers[31:0]``
     - out
     - clk
     - Cores that must invalidate the line and acknowledge
   * - ``bi_id[6:0]``
     - out
     - clk
     - Tracker index ``[5:0]`` and generation ``[6]``
   * - ``ack_valid``, ``ack_ready``
     - in, out
     - clk
     - Acknowledge handshake
   * - ``ack_id[6:0]``
     - in
     - clk
     - The ``bi_id`` being acknowledged
   * - ``ack_core[4:0]``
     - in
     - clk
     - The acknowledging core
   * - ``axi_*``
     - 
     - ctl_clk
     - AXI4-Lite slave, 12-bit address, 32-bit data (AW, W, B, AR, R channels; no ``PROT``)
   * - ``test_mode``
     - in
     - 
     - Held at 0 in functional mode, 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - clk
     - Eight scan chains. ``scan_out`` is driven low until scan is inserted

Lookups
-------

.. list-table::
   :header-rows: 1

   * - ``req_op``
     - Name
     - On a hit
     - On a miss
   * - 0
     - READ_SHARED
     - requester added to the sharers, way made most recent
     - allocate, sharers = requester
   * - 1
     - READ_UNIQUE
     - sharers = requester, way made most recent
     - allocate, sharers = requester
   * - 2
     - EVICT
     - requester removed from the sharers; the entry becomes invalid when none is left
     - no change
   * - 3
     - QUERY
     - no change
     - no change

Each request gets exactly one response with its ``rsp_id``. On a hit ``rsp_hit`` is 1 and ``rsp_sharers`` is the entry's sharer vector before the update, with the requester's bit cleared. On a miss both are 0. EVICT and QUERY never allocate and never change recency.

An entry keeps the QoS class it was allocated with, and hits by other cores do not change it. A valid entry always has at least one sharer.

The class of a request is ``CLASS_MAP`` field ``req_core`` as it stands after the edge on which the request is accepted. The request keeps that class while it is queued, parked and replayed.

Allocation and victim choice
----------------------------

An allocating miss (READ_SHARED or READ_UNIQUE) takes the lowest-numbered invalid way of the set. When every way is valid, a victim is chosen. With c the requester's class, n(k) the valid ways of class k in the set and q(k) the quota of class k from ``QUOTA``:

#. If n(c) < q(c), the victim is the least recent way among the ways whose class k has n(k) > q(k).
#. If n(c) >= q(c), the victim is the least recent way of class c.
#. If the group chosen above is empty, the victim is the least recent way of the set.

Recency is a rank from 0 (most recent) to 15 (least recent) for each way of a set. After the core reset, way w of every set has rank w. A READ_SHARED or READ_UNIQUE that hits or allocates way v, whose rank is r, sets v to rank 0 and adds one to every way whose rank was below r. Ranks therefore always hold each value exactly once in a set.

The displaced entry becomes a back-invalidation to its sharers (see below). The new entry holds the requester as its only sharer and the requester's class.

Order of lookups
----------------

Lookups take effect one at a time, and responses leave in the order in which their lookups took effect. That order is the order of acceptance on the request port, except for parked requests.

A request is parked, and takes effect later, when at its lookup:

* its line is held by an eviction tracker entry (a back-invalidation not yet fully acknowledged), or is the victim of a lookup that took effect before it,
* an older parked request has the same line, or
* it is a READ_SHARED or READ_UNIQUE that must displace a valid entry (it misses, every way of the set is valid and no entry of the set has a parity error), and no tracker entry can be taken for it, because its class already has eight tracker entries whose back-invalidation has not been sent, or because every entry is in use or taken. Both counts include entries taken by lookups in flight.

A read that hits, fills an invalid way or meets a parity error never waits for a tracker entry, whatever its class, and neither does an EVICT or a QUERY. A request to a held line parks even when its set has a parity error, and gets the broadcast when it takes effect. A parked request takes effect after the tracker entry it waits for is freed, or once an entry can be taken for it. Reads parked for want of an entry are served oldest first within their class. As soon as an entry can be taken for the oldest waiting read of a class with room, that entry is held for it and counts as taken, and a read that newly needs an entry in that cycle is parked as well, so a waiting read is never passed over by a read of its class. The read then replays and takes the held entry, or gives it back when it no longer needs one. Parked requests are replayed oldest first. A replayed request that must park again keeps its place and age, and a younger request to its line parks behind it. Requests to one line therefore take effect in the order of acceptance. Requests to different lines may be answered out of request order, and ``rsp_id`` identifies them. Up to four requests can be parked. While the parking buffer is full, requests already accepted wait in the request queue, and the request port stops accepting. ``req_stop`` keeps reads that wait for their class out of the parking buffer (see Class stop).

A lookup that follows another one to the same set sees that lookup's result. No order rule depends on timing beyond the rules above.

Class stop
----------

A class reaches its cap of eight unsent tracker entries when its token bucket holds it back or ``bi_ready`` is held low, and its reads that must displace a valid entry then wait in the parking buffer. Four of them fill it, and the request port stops for every class. ``req_stop`` tells you to hold back the reads of such a class before they reach the slice, so that no read waits for its class and the other classes keep the full request rate. Requests of any class to a line whose back-invalidation waits for a token need no stop, because the line's class then sends without one (see Back-invalidation and acknowledge). The same holds for requests that park behind a read waiting for its class.

For each class k the slice keeps a stop count. It is the number of tracker entries of class k whose back-invalidation has not been sent, plus the READ_SHARED and READ_UNIQUE requests of class k that have been accepted and have neither taken a tracker entry nor completed, wherever they are held. An entry held for a parked read still counts as that read. Edge n below is the rising edge of ``clk`` on which the named transfer happens, and changes of one class on one edge add up.

.. list-table::
   :header-rows: 1
   :widths: 55 10 35

   * - Event
     - Count
     - Edge of the change
   * - A READ_SHARED or READ_UNIQUE of class k is accepted on edge n
     - +1
     - n + 1
   * - A read of class k completes without a tracker entry (hit, invalid way, parity error)
     - -1
     - the edge that loads its response into the response port or queue. With ``rsp_ready`` high this is the edge after which ``rsp_valid`` presents the response
   * - A back-invalidation of class k is transferred on edge n
     - -1
     - n + 1

A read that takes a tracker entry is counted from then on as the entry, so the count does not change. Parking and replay do not change it either.

``req_stop[i]`` is a register. On every edge it takes 1 if the stop count of the class in ``CLASS_MAP`` field i, as it stood after the previous edge, is 5 or more, and 0 otherwise. With the slice idle and ``rsp_ready`` high, a read that is accepted on edge n and hits is counted on edge n + 1, presented with ``rsp_valid`` after edge n + 4 and taken off the count on edge n + 4. If it brought the count to 5, ``req_stop`` rises on edge n + 2 and falls on edge n + 5.

The stop holds back every read of a stopped class, hits included, and reads waiting in the slice count toward it. A class with u unsent entries is therefore stopped by 5 - u reads in the slice, and a class with five or more unsent entries is stopped until sends bring them down to four. Such a class then runs at the rate of its token bucket or of ``bi_ready``, which is what the stop is for. In the review bench's run ``capped_class``, a class alone with no unsent entries kept one lookup every 2.000 cycles, and a class alone with four unsent entries held by ``bi_ready`` one every 2.807 cycles.

What you must do as the requester:

* Decide what to present after edge e from ``req_stop`` as sampled on edge e. After an edge on which you sample ``req_stop[i]`` high, present no new READ_SHARED or READ_UNIQUE of core i until an edge on which you sample it low.
* Keep a read of core i that is already presented valid and stable until it is accepted, as the valid/ready rule requires.

What you may do:

* Present EVICT and QUERY of core i, and requests of other cores, ahead of a held-back read. The stop does not cover them. The slice orders requests to one line only in their order of acceptance, so the order in which you present a core's requests to one line is yours to keep.
* Ignore the stop, at a cost in rate and in the class's bucket bound (see below).

A read that brings a count to 5 on edge n + 1 is seen as a stop on edge n + 3, so at most three more reads of the class are accepted after it, those presented after edges n, n + 1 and n + 2. The level of 5 is the cap of 8 less these three reads, and a stop count never exceeds 8 while you follow the rules. Every read inside the slice can then take a tracker entry within its class's cap, and no read waits for its class. A requester that needs one more edge to react lets one more read in for each extra edge, and those reads are handled like reads presented anyway.

A read of a stopped core that you present anyway is accepted and counted. If it must displace a valid entry while its class holds eight unsent entries, it is parked until an entry can be taken for its class. An entry is held for the oldest waiting read of a class with room, so a read never waits for another class. When such reads fill the parking buffer, the request port stops accepting for every class until one of them takes effect. The classes among them that are at their caps may then send without a token, and the first such send lets a read take effect and opens the port. No request is lost, and the order rules above still hold. A top level that leaves ``req_stop`` unconnected therefore loses rate while a class is at its cap. When reads that wait for their classes fill the parking buffer, their classes send without tokens (see Back-invalidation and acknowledge), so such a top level also loses the bucket's bound for a class whose reads it presents against the stop. When the stop is ignored, a count can reach 18 (eight unsent entries, and ten reads in the port register, request queue, parking buffer and pipeline), and it is held in 5 bits.

A write to ``CLASS_MAP0`` or ``CLASS_MAP1`` takes effect on one ``clk`` edge w, the edge on which ``axi_bvalid`` rises for the write. Requests accepted on edge w or later get the new class, and ``req_stop`` follows the new map from edge w + 1. Reads of a core that changes class and that are accepted on edges w, w + 1 and w + 2 were presented before you could see its new stop bit, so the new class can count up to three reads beyond the bound above. They are handled like reads presented anyway. Such a read waits for its class only until a younger request of its line parks behind it, or until the parking buffer is full, whatever the other entries wait for, because the class then sends without a token (see Back-invalidation and acknowledge). After a control reset the same holds, with w the first ``ctl_clk`` edge after ``ctl_clk`` restarts, on which the class map takes its reset value.

The stop covers the class cap only. A read that must displace a valid entry while every tracker entry is in use or taken is parked whatever its class, and four such reads stop the request port for every class until an entry is freed. This happens when reads displace entries faster than the back-invalidation rate (one every 7 cycles with a 200-cycle acknowledge round trip), and the slice then runs at that rate.

Response latency
----------------

With the slice idle, ``rsp_ready`` high and the request needing no parking, a request accepted on cycle 0 is answered with ``rsp_valid`` high on cycle 5, whatever the cycle parity. The slice starts at most one lookup every two cycles. Under sustained traffic it performs one lookup every two cycles, whatever the address pattern, as long as back-invalidations keep up with the lookups that displace valid entries.

``req_ready`` may fall for any of these reasons: the request queue is full, the parking buffer is full, responses are held by ``rsp_ready`` low, the core domain is in reset or running its initialization, or ``CTRL.ENABLE`` is 0.

Back-invalidation and acknowledge
---------------------------------

Each displaced valid entry takes a tracker entry. The tracker has ``TRACKER_DEPTH`` entries (32 in this build). An entry holds the line, the sharers to invalidate, the pending sharer mask, the class of the request that displaced it, and a generation bit that flips each time the index is used again.

Back-invalidations leave on the ``bi_`` port with ``bi_id`` = {generation, index}. Each tracker entry's class has a token bucket (``BUCKET0`` to ``BUCKET3``). A class may send while its bucket holds a token, and also while a parked request waits for one of its unsent entries. A class at its cap of eight may also send while one of its reads waits in the parking buffer for an entry of its class and holds other requests, which is the case while a younger request of its line is parked behind it or while the parking buffer is full. A full parking buffer closes the request port and the issue of new requests for every class, whatever its other entries wait for. The oldest unsent entry of all the classes that may send is sent next, so the entries of one class always leave in the order in which they were allocated. A send takes one token when the bucket holds one, and none otherwise. The token is taken when the entry is chosen for the port. After ``bi_ready`` has been low, a class can therefore send ``DEPTH`` + 1 back-invalidations back to back, the one that waited in the port and one for each token. A bucket gains one token every ``INTERVAL`` cycles of ``clk`` up to ``DEPTH`` tokens, and starts full after the core reset. A ``DEPTH`` of 0 counts as 1. An ``INTERVAL`` of 0 puts no limit on the class.

A parked request that waits for a tracker entry (see Order of lookups) lets the entry's class send from the second edge after the one on which it parks until the entry is sent. The request then waits for the sends of the class's older unsent entries, up to seven, and for one acknowledge round trip, which is the longest that an entry of a class without a limit can hold a request accepted right after its allocation. Without such requests, at most ``DEPTH`` + n / ``INTERVAL`` entries of a class are chosen for the port in any n cycles, plus one for a refill in progress. Each line that parked requests wait for can add up to eight entries to that bound, the class's unsent entries up to and including the line's own. A read that waits for its class and holds other requests lets the class send from the first edge after the one on which it begins to hold them, except while the port holds an entry of the class and on the cycle after that entry's transfer. Each send brings the class below its cap, and the entry then goes to the oldest read of the class that waits for it. The class therefore sends at most once without a token for each of its reads that waits for the class. While you follow ``req_stop``, at most three reads of a class wait for it after each class map write or control reset, so such sends number at most three for each of them.

Each core named in ``bi_sharers`` must return exactly one acknowledge with that ``bi_id`` and its own ``ack_core``. The slice accepts an acknowledge in every cycle outside reset and initialization. An acknowledge is dropped, and counted in ``ACK_DROPS``, when its index is not allocated, its generation differs from the entry's, the entry's back-invalidation has not been sent, or its core is not pending. An acknowledge transferred on the same edge as its back-invalidation counts as one for an entry not yet sent. The entry is freed on the cycle after its last pending core acknowledges, and a lookup of that line can then take effect. A new entry takes the lowest free index.

A core acknowledges every back-invalidation sent to it, whether or not it still holds the line. A back-invalidation can leave before the response of the lookup that allocated the same line again, so a core must drop a fill that a back-invalidation of its line has overtaken. The generation is a single bit, so the mesh must deliver a late or duplicated acknowledge before its index has been allocated twice more. A copy that arrives later than that can be credited to the wrong back-invalidation.

At most one back-invalidation leaves every 3 cycles. With a 200-cycle acknowledge round trip and 32 entries, the slice sustains one every 7 cycles.

Utility monitor
---------------

The monitor samples the 64 sets whose ``set[5:3]`` is 0. For each class it keeps a 16-way shadow of those sets, as if that class had the whole slice, with 11-bit partial tags (``req_addr[19:9]``) and true recency. A READ_SHARED or READ_UNIQUE of class c to a sampled set looks up class c's shadow, including a lookup whose set has a parity error:

* A hit at rank p adds one to counter (c, p), and the way becomes most recent.
* A miss writes the partial tag into the least recent way (rank 15) and makes it most recent. No counter changes.

After the initialization walk every shadow way is invalid. The first lookup of each class in a sampled set therefore misses, whatever its partial tag.

Counters are 16 bits. An increment of a counter at 65,535 instead halves all 16 counters of that class in the same cycle, the incremented one becoming 32,768, and adds one to the class's 8-bit halving count, which wraps. Parked lookups update the monitor when they take effect. A lookup that is cancelled and parked does not update it twice.

Parity
------

Each tag entry has even parity over its 64 bits. A parity error in any of the 16 entries of the looked-up set turns the response into a broadcast: ``rsp_hit`` = 1 and ``rsp_sharers`` = every core except the requester. The lookup then changes nothing in the tag array or the recency ranks and allocates nothing. It adds one to ``PARITY_ERRORS`` and records the set in ``PARITY_SET``. Every later lookup of that set is answered the same way until the next core reset.

Writing ``INJECT.ARM`` = 1 arms an injection. The next READ_SHARED or READ_UNIQUE that writes an entry (a hit or an allocation) writes that entry with its parity bit inverted, and ``INJECT.ARM`` then reads 0.

Control registers
-----------------

The AXI4-Lite slave has one write and one read in progress at most. AW and W can arrive in either order or together, and B follows once both have been accepted. R follows AR. The master drives the port from ``clk`` edges on which ``ctl_phase`` was high before the edge, which are the rising edges of ``ctl_clk``.

Registers marked core are in the core domain. An access to one while the core domain is in reset completes with SLVERR (2) and has no effect, and a read returns 0. An access to an address that is not in the map, which includes every address that is not a multiple of 4, completes with DECERR (3) and reads 0. A write to a read-only register is accepted with OKAY and ignored. Bits that the table does not name read 0, and writes to them are ignored. ``axi_wstrb`` selects bytes in every writable register.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 8 56

   * - Offset
     - Name
     - Access
     - Domain
     - Fields and reset value
   * - 0x000
     - CTRL
     - RW
     - core
     - ``[0]`` ENABLE, reset 0. The request port accepts nothing while it is 0
   * - 0x004
     - STATUS
     - RO
     - core
     - ``[0]`` INIT_DONE, ``[14:8]`` tracker entries in use (allocated, not counting entries taken or held for reads still in the pipeline or the parking buffer), ``[22:16]`` ``TRACKER_DEPTH``
   * - 0x010
     - CLASS_MAP0
     - RW
     - control
     - 2-bit class of cores 0 to 15, core i in ``[2i+1:2i]``. Reset 0xE4E4E4E4 (class = core mod 4)
   * - 0x014
     - CLASS_MAP1
     - RW
     - control
     - Cores 16 to 31 in the same layout. Reset 0xE4E4E4E4
   * - 0x018
     - QUOTA
     - RW
     - control
     - Way quota of class k in ``[8k+4:8k]``. Reset 0x04040404
   * - 0x020 + 4k
     - BUCKETk
     - RW
     - control
     - ``[7:0]`` INTERVAL, ``[11:8]`` DEPTH of class k's token bucket. Reset 0 (no limit)
   * - 0x030
     - INJECT
     - RW
     - control
     - ``[0]`` ARM, reset 0. Cleared by the slice once the injection is done
   * - 0x040
     - PARITY_ERRORS
     - RO
     - core
     - ``[15:0]`` lookups that met a parity error, saturating. Cleared by a core reset
   * - 0x044
     - PARITY_SET
     - RO
     - core
     - ``[8:0]`` set of the latest parity error, ``[31]`` VALID. Cleared by a core reset
   * - 0x048
     - ACK_DROPS
     - RO
     - core
     - ``[15:0]`` acknowledges dropped, saturating. Cleared by a core reset
   * - 0x100 + 4i
     - MON_COUNT\ *i*
     - RO
     - core
     - i = 0 to 31. Class c = i / 8 and position p = 2 (i mod 8): counter (c, p) in ``[15:0]``, counter (c, p + 1) in ``[31:16]``
   * - 0x180
     - MON_HALVINGS
     - RO
     - core
     - Halving count of class c in ``[8c+7:8c]``

A write to ``CTRL`` takes effect on the ``clk`` edge after the one on which ``axi_bvalid`` rises for it. A write to ``QUOTA`` changes all four quotas at once. Quotas and the class map may be rewritten while lookups and evictions are in flight. A lookup that issues after the B response of such a write uses the new value, one that took effect before the W transfer uses the old one, and in between either may be used. The same holds for the bucket registers. A request takes the class map in force after the edge on which it is accepted, and section Class stop gives the edges of a class map write.

Resets
------

``rst_n`` and ``ctl_rst_n`` are independent. Each is sampled by a two-register synchronizer on ``clk``, for its assertion as well as its release, so ``clk`` must run while either is low, and each must stay low for at least four ``clk`` cycles. A reset that falls while the other domain runs therefore reaches that domain's logic only on ``clk`` edges.

The core domain is in reset from the second rising edge of ``clk`` after ``rst_n`` falls until the second edge after it rises. ``req_ready``, ``rsp_valid``, ``bi_valid`` and ``ack_ready`` fall right after the first of these edges, so no transfer is made with logic in reset. ``req_stop`` is a register cleared by the core reset and falls one edge after them, when the request port already accepts nothing. Lookups, tracker, stop counts, buckets and monitor are cleared, so ``req_stop`` stays low through the initialization walk and until reads are accepted. ``CTRL.ENABLE`` does not change the stop counts or ``req_stop``. When the reset ends, an initialization walk of 256 cycles clears every tag entry and sets every set's ranks to way order, and clears the monitor's shadow sets. The walk ends on the 256th ``clk`` edge after the core reset ends. ``STATUS.INIT_DONE`` rises right after that edge, and ``ack_ready`` one edge later, right after the 257th. ``req_ready`` stays low until firmware sets ``CTRL.ENABLE``. The control registers keep their values.

A reset of the core domain alone forgets every line that the cores hold. It is allowed only together with a flush of the cores' L2 caches and of the mesh's request and acknowledge paths, and firmware sets ``CTRL.ENABLE`` once that flush has finished. Acknowledges that still arrive for back-invalidations from before the reset are dropped and counted.

Two ``clk`` cycles after ``ctl_rst_n`` falls, ``ctl_clk`` completes the cycle in progress and stops low, and ``ctl_phase`` stays low. The AXI4-Lite outputs fall on the third or fourth ``clk`` edge after the fall, the first edge after the stop that is not a ``ctl_clk`` edge, and stay low until the port opens again. The control registers keep their values while ``ctl_clk`` is stopped, and the core goes on using them. A control reset changes ``req_stop`` only through the class map. Two ``clk`` cycles after ``ctl_rst_n`` rises, ``ctl_clk`` restarts. Every control register takes its reset value on the first two ``ctl_clk`` edges, and the port accepts transfers from the fourth edge on. A transfer in progress at the reset is lost and gets no response.

In test mode the synchronizers are bypassed, and both resets come straight from their ports.
