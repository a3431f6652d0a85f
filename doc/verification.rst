Verification
============

The slice is verified against the interface specification by a self-checking testbench that was written from the specification alone, without reading the RTL. A Python reference model gives the expected results for a directed vector run, two Murphi models check the protocol and the pipeline, and a few scripts of the project's own cover what the sign-off command does not. The ``signoff`` command runs the bench on the RTL and on netlists, and measures coverage and mutants.

Testbench
---------

The testbench (``tb/sf_slice_tb.sv``) keeps its own transaction model of the slice in SystemVerilog and applies each lookup in response order, which is the order in which lookups take effect. It drives the AXI4-Lite port on ``ctl_clk`` edges by ``ctl_phase`` and answers back-invalidations with a configurable acknowledge round trip. Every run ends with ``BENCH PASS`` only if every check passed and a minimum number of transactions completed.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - Sustained random traffic with a 200-cycle acknowledge round trip and re-requests of lines under back-invalidation. Prints the lookup interval, the back-invalidation interval and the response latency for both arrival parities
   * - ``vectors``
     - 2,372 requests with register accesses and stale acknowledges, one at a time, against results that the Python model computed (``tests/cases/lookups.hex``, made by ``tb/gen_vectors.py``)
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, stale acknowledges dropped and counted, the port closed until ``CTRL.ENABLE``, a request in the first cycle after the enable, an enable written during the walk
   * - ``ctl_reset``
     - ``ctl_rst_n`` alone in mid-traffic, AXI4-Lite outputs low in reset, an access in the first cycle after the release
   * - ``tracker_full``
     - Every tracker entry in use with ``rsp_ready`` held low, parking of displacing reads on a full tracker while reads that fill an invalid way and queries are answered, a parked read and a new read racing for one freed entry, oldest-first release, lowest-index reuse, acknowledges to every index and generation
   * - ``acks``
     - Duplicated, stale, early and wrong-core acknowledges
   * - ``throttle``
     - One class at a bucket interval of 255 while the others keep one lookup every two cycles, and the class cap of eight unsent entries, at which a hit is answered and a displacing read waits for its class to send
   * - ``rewrite``
     - Quota and class-map rewrites while lookups and evictions are in flight
   * - ``halving``
     - Counter saturation and halving, saturation of the parity and drop counters
   * - ``parity``
     - Parity injection, broadcast responses and the recorded set
   * - ``ordering``
     - Parked requests, replay order and order per line

A request that the slice answers after a younger one must have had a reason to park. A full tracker or a class at its cap counts as a reason only for a read that had to displace a valid entry at some state of the tag array since it was accepted.

The bench also takes options that exist only to show that its checks fail. ``+flip_response=N`` corrupts one observed response and ``+skip_ack=N`` loses one acknowledge, and both runs fail. A copy of the vector file with one sharer bit flipped fails the ``vectors`` run.

Review-case bench
-----------------

A second bench top (``tb/sf_review_tb.sv``, ``make review``) holds directed runs for the cases of the second reading of the plan (rows 18 to 21 of the design review) and of the review of the class stop. It was also written from the specification alone, keeps a scoreboard of its own and checks order per line in every run. The sign-off configuration lists it as an extra bench, so that coverage and mutants count it. The runs ``early_ack``, ``repark_held``, ``park_wake`` and ``halving_class3`` were added later for surviving mutants, and ``repark_held`` was rewritten for the class stop (see Mutants below).

The runs ``capped_class`` and ``capped_ignore`` follow the stop count of every class from the ports, by the event table of the interface specification, and compare ``req_stop`` with it on every edge while ``rsp_ready`` is held high. Their requester decides each presentation from ``req_stop`` as sampled on the edge before, and ``capped_ignore`` presents class 0 reads regardless.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Result (commit ``2c7e28c`` unless stated)
   * - ``reset_edges``
     - Every output changes only on a rising edge of ``clk``, and the AXI4-Lite outputs only on ``ctl_clk`` edges apart from the control reset's stop, while each reset falls and rises in mid-cycle during traffic
     - pass (fails on the design before the reset change)
   * - ``replay_order``
     - Three parked requests to one line, the replayed EVICT cancelled by a victim in the pipeline, over 23 arrival times of the displacing request
     - pass
   * - ``entry_class``
     - Back-invalidations charged to the class of the displacing request, at that class's rate
     - pass, 8.000 cycles per back-invalidation
   * - ``capped_class``
     - Class 0 brought to its cap of eight unsent entries while following the stop, then classes 1 to 3 for 2,400 cycles beside eight class 0 reads that follow the stop, half of them hits. Then one class alone, with no unsent entries and with four
     - pass: 2.000 cycles per lookup (1,192 class 1 to 3 and 8 class 0 requests in 2,400 cycles), class 0 reads answered 11 cycles after acceptance without parking, stop count at most 8, ``req_stop`` as expected on every edge. Class 1 alone 2.000 cycles, class 0 alone with four unsent entries 2.807 (``make review`` with the class stop)
   * - ``capped_ignore``
     - The same with sixteen class 0 reads presented at once against the stop: hits answered without parking, misses parked until class 0 sends, nothing lost or reordered
     - pass: 2.027 cycles per request, six of eight class 0 misses parked, every request answered in order per line (``make review`` on commit c222c8a)
   * - ``behind_s3``
     - With class 0 at its cap, a class 0 read that must displace an entry and a class 1 read of its line zero to three cycles behind it. The first is cancelled in S3 and waits for a class 0 send, the second parks behind it and hits after it
     - pass (``make review`` with the class stop)
   * - ``early_ack``
     - An acknowledge from a pending sharer while the back-invalidation of tracker entry 0 waits on a low ``bi_ready``, dropped and counted in ``ACK_DROPS``, and the entry freed only by the real acknowledges
     - pass (``make review`` at commit 3db921d with the runs of this change), fails with entry 0 marked sent at allocation
   * - ``repark_held``
     - The parking buffer holds, oldest first, a read of a held line, a class 0 read A of line X cancelled in S3 at its class cap, a class 0 read of the held line Y and a class 1 read R of X parked behind A. A class 1 miss that displaces X is queued behind them. One class 0 send lets A take its held entry and allocate X, and Y is freed at about the same time. The read of Y is then cancelled in S3 at the cap again, and the miss takes the lookup slot that this leaves ahead of R's replay. R, now in parking entry 2, meets X as the miss's victim and must park again and be answered only after X's entry is freed. Eight rounds place the acknowledge of Y from 2 cycles before the send to 5 cycles after it, and the run fails if no round reaches the re-park
     - pass (``make review`` at commit 3db921d with the runs of this change): R parked again in the four rounds with Y acknowledged 0 to 3 cycles after the send, and was answered 6 cycles after the free of X. Fails with the re-park of entry 2 keeping its old ``park_wait_free``
   * - ``park_wake``
     - Four reads parked on held lines and a QUERY queued behind them. Freeing the first line must wake only its own read. The buffer stays full until that read takes effect, so the QUERY takes the next lookup slot and is answered exactly four cycles after the read. The specification leaves this timing free, and the run holds the RTL's figure
     - pass (``make review`` at commit 3db921d with the runs of this change)
   * - ``halving_class3``
     - Counter (3, 0) driven to 65,535 and one hit past it, with counter (3, 1) at 15, then three more hits. ``MON_COUNT24`` and ``MON_HALVINGS`` are read after each step
     - pass (``make review`` at commit 3db921d with the runs of this change), 4.1 s

Class stop bench for held lines
-------------------------------

A third bench top (``tests/sf_class_stop_tb.sv``, ``make class-stop``) holds directed runs for requests to lines that a throttled class has displaced. It keeps a scoreboard of responses, order per line, back-invalidation contents and acknowledges, and checks that the back-invalidations of each class leave in allocation order. Both sign-off configurations list it as an extra bench.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Result
   * - ``held_line_query``
     - ``BUCKET0`` at interval 255 and depth 1. Class 0 displaces a class 1 line V whose back-invalidation waits for a token, four class 2 QUERYs of V fill the parking buffer, and a class 3 QUERY of another set follows 30 cycles later. It must be accepted within 20 cycles
     - pass: accepted on the cycle it is presented. Fails on the RTL before the release change (accepted after 213 cycles)
   * - ``capped_shared_sets``
     - Four seeds of a workload in which class 0, held at the same bucket and following ``req_stop``, displaces lines in sets that classes 1 to 3 read and query, with 6-cycle acknowledges. The other classes must keep one lookup every 2.01 cycles. A fifth run with ``BUCKET0`` at 0 checks the counting
     - pass: 2.000 to 2.003 cycles per lookup, 2.000 without the limit. Fails on the RTL before the release change (3.297 and 4.494 cycles on seeds 1 and 2)
   * - ``free_send_token``
     - A send made for a waiting request with the bucket empty, then two class 0 entries with no request waiting, which must leave one token interval apart
     - pass: 255 cycles between them. Fails on a copy whose send without a token takes one (32 cycles)
   * - ``waiter_slots``
     - For each tracker index j from 0 to 31 and each parking entry p from 0 to 3, one QUERY in entry p waits for an unsent class 0 entry V at index j (``BUCKET0`` at interval 100 and depth 1, token spent), and the entries below it wait for lines whose back-invalidations were sent and whose acknowledges are held. V must leave within 20 cycles of the QUERY's acceptance, before class 0's next token
     - pass: 7 cycles in all 128 cases. Fails when the waiter in entry 2 on index 19 is left out of the mark (90 cycles), and when the waiter in entry 2 or 3 is left out for every index
   * - ``age_order``
     - Tracker entry 8 allocated before entry 5, both unsent behind a low ``bi_ready``. Entry 8 must leave first
     - pass: 8, then 5, 3 cycles apart. Fails with the pair (5, 8) recording entry 5 as the older one

A fourth bench top (``tests/sf_class_wait_tb.sv``, ``make class-wait``) holds directed runs for reads that wait in the parking buffer for their class cap. It keeps the same scoreboard as the class stop bench, follows ``req_stop`` throughout and counts the sends that a class makes without a token against a model of its bucket. Both sign-off configurations list it as an extra bench. The first four runs fail on the RTL of commit 4ff2e4a, before the release for such reads, ``busy_port`` fails on that of commit f4acc6b, and ``full_park_wait``, ``two_capped`` and ``window_queries`` on that of commit f325b96, where only a parking buffer full of reads that wait for their classes let a class at its cap send. ``older_waiters`` and ``ignore_stop`` check figures that the release states, and the last two runs check its bound as well. The figures below are from ``make class-wait`` on commit c222c8a.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Result
   * - ``cap_wait_query``
     - Four seeds. ``BUCKET0`` at interval 255 and depth 1, class 0 at eight unsent entries. A class map write moves core 1 into class 0, and its read of a new line L in a full set is accepted on edge w + 2 and parks for its class. Three class 2 QUERYs of L fill the parking buffer, and 20 cycles later a class 3 QUERY of another set must be accepted within 20 cycles. Class 0 must make exactly one send without a token for the read
     - pass: accepted on the cycle it is presented, one send without a token. On the RTL of commit 4ff2e4a, 193 to 195 cycles and no such send
   * - ``map_writes_fill``
     - Two class map writes move cores 1 and 2 into class 0 at its cap, and each core's reads accepted on edges w, w + 1 and w + 2 park for the class, so six reads fill the parking buffer. A class 3 QUERY of another set must be accepted within 20 cycles
     - pass: 0 cycles. On the RTL of commit 4ff2e4a, 173 cycles
   * - ``hold_across_classes``
     - Classes 0 and 2 held by their buckets at their caps, an older read parked on class 0 and a younger one on class 2. The class 2 read must take effect within 20 cycles of class 2's next send
     - pass: 7 cycles. On the RTL of commit 4ff2e4a, 93 cycles, after class 0's next send
   * - ``one_send_per_wait``
     - Class 3 at interval 255 and its cap. Six episodes of a read parked on its class with a younger QUERY, READ_SHARED, EVICT or READ_UNIQUE of its line behind it. Class 3 must send exactly one entry without a token in each, and none while the read waits alone
     - pass: one in each episode, the read answered at most 13 cycles after the follower is accepted. On the RTL of commit 4ff2e4a, none. A copy of the RTL without the port-busy term in the release sends two
   * - ``busy_port``
     - Classes 1 and 3 without a limit keep the port busy with a back-invalidation every 3 cycles. A class 0 read presented against its stop parks on its cap with a class 2 QUERY of its line behind it. The QUERY must be answered within 60 cycles, with one class 0 send without a token
     - pass: 20 cycles. On the RTL of commit f4acc6b, whose mask took any entry in the port, 186 cycles and no such send
   * - ``older_waiters``
     - Three class 0 reads of different lines, presented against the stop, park on the cap, and a class 2 QUERY parks behind the youngest. Class 0 must send exactly three entries without a token, the reads must be answered oldest first, and the QUERY after them
     - pass: three sends, the QUERY answered 29 cycles after acceptance
   * - ``ignore_stop``
     - Two phases of 40 class 0 reads at ``INTERVAL`` 255 presented against the stop, with class 2 QUERYs of other lines and then of the reads' own lines between them. Every request must be answered in order per line, and each QUERY accepted within 60 cycles. The class 0 sends are figures only
     - pass: QUERYs accepted within 3 and 15 cycles. Class 0 sent 37 of 40 and 39 of 40 back-invalidations without a token
   * - ``full_park_wait``
     - Four seeds. Lines of one set are acknowledged 200 cycles after their transfer (``+round_trip``), all others after 4. Three class 3 reads displace lines of that set, and three class 2 QUERYs of the displaced lines park until the acknowledges. A class 3 QUERY of another set, presented 20 cycles later, gives the reference wait. Then class 0 is brought to its cap at ``INTERVAL`` 255, a class map write moves core 1 into class 0, its read accepted on edge w + 2 parks for its class, and the same three QUERYs fill the parking buffer beside it. The class 3 QUERY must again be accepted within 20 cycles, and class 0 must make exactly one send without a token for the read
     - pass: reference and class 3 QUERY both accepted on the cycle they are presented, one send without a token, also with a 400-cycle round trip. On the RTL of commit f325b96, 180 cycles (185 with 400-cycle acknowledges) and no such send
   * - ``two_capped``
     - Classes 0 and 1 at interval 255 and their caps. Two class map writes move core 2 into class 0 and core 3 into class 1, and each core's read accepted on edge w + 2 parks for its class. Two QUERYs waiting for 200-cycle acknowledges fill the parking buffer and a third waits in the request queue. A class 3 QUERY of another set must be accepted within 20 cycles, and each class may send at most once without a token
     - pass: accepted on the cycle it is presented, one send without a token in each class. On the RTL of commit f325b96, 175 cycles and no such send
   * - ``window_queries``
     - Class 0 at interval 255 and its cap. Three reads of core 1 accepted on edges w, w + 1 and w + 2 of a class map write park for the class, and in three rounds one QUERY waiting for 200-cycle acknowledges parks beside them and a class 3 QUERY follows. Each class 3 QUERY must be accepted within 20 cycles, class 0 may send at most three entries without a token, and the reads must be answered oldest first
     - pass: accepted on the cycle they are presented, three sends without a token. On the RTL of commit f325b96, up to 182 cycles and no such send

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Bench, eleven runs on the RTL
     - all pass, 4.7 s together
     - ``make bench`` on commit f325b96
   * - Lookup interval
     - 2.000 cycles (limit 2.0)
     - bench ``workload``
   * - Back-invalidation interval
     - 6.574 cycles (limit 7.0)
     - bench ``workload``
   * - Response latency
     - 5 cycles (limit 6)
     - bench ``workload``
   * - Mutants
     - 26 of 30 caught (86.7%), 17 of 20 in control logic (85.0%) by the design's own bench, which is the figure that binds at a release (limits 85% and 70%). With the review and class stop benches, 29 of 30 (96.7%) and 19 of 20 (95%)
     - ``signoff run signoff/sf_slice.toml --only lock,design,bench,mutants,coverage -j 2`` on commit f325b96
   * - SRAM clock gates
     - read data held through every stopped cycle, one macro clock edge for each enabled or shift cycle, with the project's models and the kit's views. The check fails on wrappers whose gate is always open
     - ``make sram-gate`` and ``make sram-gate-fault``
   * - Coverage
     - 99.8% of lines (888 of 890), 98.9% of branches (280 of 283)
     - the same run
   * - Message model
     - no error in 15.8 million states
     - ``make model``
   * - Pipeline model
     - no error in 6.6, 5.3, 6.4 and 16.3 million states, and each of the nine broken variants fails
     - ``make model`` and ``make -C protocol model-faults`` with the class stop
   * - Four-state reset check
     - no unknown control output
     - ``make xcheck``
   * - Scan shift
     - 2,557 bits through all eight chains, no error
     - ``make scan-shift`` on the placed database of run 001

Mutants
-------

The sign-off mutant run draws its mutants from the text of each expression, so a change to the bench alone leaves the draw as it is, and a change to the RTL redraws it. Commit c222c8a changed the class term of ``sf_issue``, and on that commit the design's own bench catches 25 of 30 mutants (83.3%) and 17 of 20 in control logic (85.0%). It leaves numbers 0, 16, 19, 28, 90 and 110, which the runs below catch, and the survivors 2 and 98. Four runs of the review bench and two of the class stop bench were written for mutants that earlier draws left. Each was first seen to fail on a copy of the RTL with the mutant written in by hand, and then caught the mutant in the sign-off run. The numbers are those of the sign-off's mutant list on commit c222c8a.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - What the run sees
   * - 0: a re-park of parking entry 2 keeps its old ``park_wait_free`` (``rtl/sf_issue.sv``, ``update_wait_free``)
     - ``repark_held``
     - R, which first waited behind the older read of its line, parks again in entry 2 on its displaced line without waiting for the line's tracker entry. Nothing wakes it, so it is never answered
   * - 16: ``hold_waiting`` of parking entry 0 held at 1 in the class term (``rtl/sf_issue.sv``, ``class_waited``)
     - class wait ``older_waiters``
     - While the parking buffer is full, the class of parking entry 0 is named as waiting although entry 0 holds no read that waits for it, so class 0 sends more than the three entries without a token that the run allows
   * - 18: parking entry 2 left out of the mark of the tracker entries (``rtl/sf_issue.sv``, ``entry_waited``)
     - ``waiter_slots``
     - A QUERY in parking entry 2 that waits for the unsent class 0 entry at index 19 does not let class 0 send, so V leaves with the next token, 90 cycles after the QUERY instead of 7. The testbench's run ``throttle`` catches it in this draw
   * - 19: ``park_wait_leave`` of parking entry 3 held at 1 (``rtl/sf_issue.sv``)
     - ``park_wake``
     - The youngest parked read is looked up again when the first read takes effect. That spare lookup takes the QUERY's slot, which is answered 6 cycles after the read instead of 4
   * - 28: tracker entry 5 recorded as older than entry 8 when it is allocated after it (``rtl/sf_bi_release.sv``)
     - ``age_order``
     - Entry 5 leaves ahead of entry 8 of the same class, which was allocated first
   * - 90: bit 0 of class 3's halving count cleared on every counted hit that does not saturate (``rtl/sf_monitor.sv``)
     - ``halving_class3``
     - ``MON_HALVINGS`` reads 0 instead of 0x01000000 after the hits that follow the halving. One saturation is enough to show it
   * - 110: tracker entry 0 marked as sent when it is allocated (``rtl/sf_tracker.sv``)
     - ``early_ack``
     - The acknowledge that arrives ahead of the back-invalidation is credited to the entry instead of being dropped, so ``ACK_DROPS`` does not count it

The own bench's 85.0% in control logic meets the bar that binds at a release (70%), but its 83.3% of the whole draw is one mutant below the 85% bar. The design's own bench is the testbench that the sign-off's lock names, so it stays as it is, and mutant 16 is caught by the class wait bench only.

The run ``repark_held`` was rewritten for the class stop. Before it, a class at its cap parked its hits as well, and the run parked a read of a present line on the cap and displaced that line while the read waited. Now a read waits for a tracker entry only when it misses in a full set, and every later request to its line parks behind it. Its line therefore cannot enter the tracker while it waits, and a read whose first wait is for a tracker entry never meets its line in the tracker when it replays. The run now re-parks a read whose first wait was behind an older read of its line, and that older read is the one cancelled at its cap. Replays go ahead of the request queue, so the miss that displaces the line can issue between the two reads only while another replay is still in flight. The read of Y provides that replay, because it is cancelled in S3 and stays in flight until then.

Two survivors change nothing that the ports can show under any stimulus, and no run is written for them:

* Number 2, the inverted compare in the monitor's ``init_write``, clears the shadow words on steps 64 to 255 of the initialization walk instead of steps 0 to 63. Every word is still written with the same value before the walk ends, and the monitor macros are read only by lookups, which start after ``STATUS.INIT_DONE``.
* Number 98 sets the reset value of ``s4_waited`` in ``sf_issue`` to 1. That register is read only together with ``s4_valid``, which is reset to 0 and rises on the same edge that loads ``s4_waited``, so the reset value never reaches the S2 cancel. The prover did not settle it in its time. The run ``behind_s3`` fails on a copy of the RTL in which ``s4_waited`` never rises, applied by hand.

A testbench assertion on internal state can't stand in for these two. The sign-off simulates each mutant on a flattened netlist that keeps no RTL hierarchy, and its bench rules keep a bench from reaching inside ``dut``.

With the review, class stop and class wait benches, ``signoff run signoff/sf_slice.toml --only lock,design,bench,mutants,coverage -j 3`` on commit c222c8a caught 29 of 30 mutants (96.7%) and 19 of 20 in control logic (95%), with 99.8% of lines and 99.0% of branches covered. The two lines left uncovered are a re-park while the next parking entry is busy, which cannot happen because only one parked request is looked up at a time, and the test-mode reset bypass.

Own checks
----------

Each check of the project's own was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Bad input it failed on
   * - ``make xcheck``
     - Four-state Icarus simulation: no control output unknown after reset, the walk ends
     - ``tests/faults/xcheck_lost_reset.sh``: the AXI4-Lite write response register without its reset
   * - ``make scan-shift``
     - A pseudo-random stream through each of the eight chains of the database's netlist, with cell models made from Liberty
     - ``tests/faults/scan_shift_lost_enable.sh``: one scan enable tied low (160 of 2,557 bits wrong)
   * - ``make check-floorplan``
     - Utilization, aspect ratio, macro places and orientations, keep-outs, pin sides, scan chains, routing layers
     - a database copy with ``req_valid`` moved to the east edge
   * - ``make flow-checks``
     - Unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies on the placed database
     - an SDC copy that names a missing port, and macros pushed out of the core by a track snap
   * - ``make clock-report``
     - Insertion delay of ``clk`` (350 ps) and ``ctl_clk`` (420 ps) and the spread of port registers about the mean arrival, one corner at a time
     - the design itself: ``clk`` at 466.7 ps on the tree database of run 007
   * - ``make check-vt``
     - SLVT cells at most 25% of the cells
     - ``make check-vt-fault``: a database copy with enough cells swapped to SLVT
   * - Murphi models
     - Ownership, data, order and deadlock
     - twelve broken variants in ``make -C protocol model-faults``

Known weaknesses
----------------

* The divided clock comes from a register, so in zero-delay simulation its edge lands just after the ``clk`` edge in the same time step. A ``ctl_clk`` register that reads a ``clk`` register on a shared edge sees the new value, where the hardware sees the old one. The specification leaves the order free in every such case, and the bench drives the AXI4-Lite port away from the clock edge.
* The message model checks deadlock freedom only without duplicated acknowledges, and the pipeline model leaves out the monitor, quotas and parity. What each model leaves out is listed in the protocol model document.
