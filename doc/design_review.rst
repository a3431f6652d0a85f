Design Review
=============

The plan was reviewed before design work by reviewers who had no part in it and got only the statement of work and the plan. They worked concrete cases through it and reported the faults they could show. Each finding below was fixed in the plan, and each names the test or run that covers it. Where that test does not yet exist or does not yet pass, the last column says so. Rows 17 to 22 come from a second reading of the plan against the statement of work, after the RTL was written. Each was run on the design as it stood, and the fix column says whether the design changed.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - With the divider held by the control reset, no ``ctl_clk`` edge comes while the control synchronizer is asserted. The synchronous control registers never reset, AXI4-Lite ready outputs can stay high, and the synchronizer never releases.
     - high
     - The divider is stopped by ``ctl_rst_n`` synchronized on ``clk``. A release register on ``clk`` holds the control registers in reset on the first two ``ctl_clk`` edges after the restart, and AXI4-Lite ready and valid outputs are low from the stop until the port opens (see also 18).
     - Bench run ``ctl_reset`` (``ctl_rst_n`` alone in mid-traffic, access in the first cycle after release), and ``make xcheck`` (four-state simulation with no unknown control output after reset)
   * - 2
     - S1 checked for a free tracker entry and response slot without counting lookups in S2 to S4. With 31 entries busy, two allocating misses two cycles apart both see one free entry, and the second victim is lost. The response queue overflows the same way with ``rsp_ready`` low.
     - high
     - S1 reserves a tracker entry for every allocating lookup and a response slot for every lookup in flight, returned at S4 or on cancellation.
     - Bench run ``tracker_full`` (every tracker entry in use, ``rsp_ready`` held low). Pipeline model in Murphi
   * - 3
     - A duplicated or late acknowledge was credited to the next use of the same tracker index, so a back-invalidation went out without one of its sharers and that core kept an untracked line.
     - high
     - ``bi_id`` and ``ack_id`` carry a generation bit. Acknowledges to an unsent entry, a stale generation or a core not pending are dropped and counted. ``bi_sharers`` comes from a copy taken at allocation.
     - Bench run ``acks`` (duplicated and stale acknowledges against the reference model). Message model in Murphi with duplicated acknowledges
   * - 4
     - A core reset alone in mid-traffic forgot every line that the cores still hold. A READ_UNIQUE after the walk missed while another core kept a copy, and acknowledges from before the reset could hit reused indices.
     - high
     - A core reset alone is allowed only with a flush of the cores' L2 caches and the mesh paths. A core-domain enable, cleared by ``rst_n``, keeps ``req_ready`` low after the walk until firmware sets it. Acknowledges from before the reset are dropped and counted.
     - Bench run ``core_reset`` (``rst_n`` alone in mid-traffic, stale acknowledges, a request in the first cycle after the enable is set)
   * - 5
     - A class held back by its token bucket filled the shared tracker with unsent entries, after which every class issued at that class's token rate. A bucket depth of 0 stopped its class for good.
     - high
     - At most eight unsent entries per class, reservations included. An allocating lookup of a class at its cap is parked, so other classes keep issuing. A written depth of 0 counts as 1.
     - Bench run ``throttle`` (one class at interval 255 while the others keep the rate)
   * - 6
     - The kit's fakeram models OR write data into an array that starts unknown, and drive unknown read data on every cycle without a read. Every RTL simulation of normal traffic would compare unknown or ORed tags.
     - high
     - Own model of each macro with a plain overwrite. Every word that a later stage needs is captured at the end of S2.
     - Every bench run, and gate-level runs, with the own models named in the sign-off configuration
   * - 7
     - Stalling the whole request queue behind a lookup that matches a tracker entry blocked every later line for up to about 200 cycles, about 15% of the lookup rate at the stated operating point.
     - medium
     - A matching lookup is parked in a four-entry buffer and replayed when its entry is freed. Order is kept per line, and responses may leave out of request order.
     - Bench run ``workload``, which re-requests lines under back-invalidation: ``bench_lookup_interval_cycles`` 2.000
   * - 8
     - With reads only on even edges a request arriving on the other parity waited a cycle, and a response queue ahead of the port register added another, giving 6 to 7 cycles against the limit of 6.
     - medium
     - Issue on either parity, holding a lookup one cycle only when its read meets a write to the same bank or monitor macro. P0 feeds S1 directly and S4 writes the west port register.
     - Bench run ``workload``: ``bench_rsp_latency_cycles`` 5 for both arrival parities
   * - 9
     - S3 did not fit at SS: class count, quota compare, masked search and rank update come to about 1,300 ps of logic plus up to 150 ps of wire, against about 945 ps.
     - high
     - Class counts and the pairwise recency order are formed in S2, the rank update moves to S4, the victim select sits mid-spine, and bank 0 is flipped so that its read pins face the spine.
     - Run 001: placed WNS -11.8 ps at SS with scan, clock gates, derates and uncertainty. No S3 path is among the worst endpoints
   * - 10
     - The divided clock's 420 ps cap fails if the divider is an ordinary balanced sink: about 300 ps to the divider plus clock-to-output, mux, clock gate and two buffer levels give about 500 ps.
     - medium
     - The divider is clocked from the trunk next to the root and left out of balancing, and the clock and reset unit is placed at the clock entry.
     - ``make clock-report`` after clock tree synthesis (run 002): the fix is not yet met. ``ctl_clk`` reaches 467 ps at SS, of which about 240 ps lie in the port, divider and clock mux, and ``clk`` 542 ps at the SRAM clock pins
   * - 11
     - Sizing by tracker depth alone would drive the depth toward 24, because hold buffers on the macro inputs and scan add many cells, and 24 entries give at most one back-invalidation per 9.3 cycles.
     - medium
     - The depth is chosen within 32 to 48. A remaining miss on the 50,000 placed cells corrects the planned size.
     - Run 001 (71,907 placed cells at depth 32, so the planned size is corrected), ``bench_bi_interval_cycles`` 6.563 at depth 32
   * - 12
     - The plan's port budgets left out the 33 ps setup uncertainty.
     - low
     - The internal budgets are 678 ps (request in and response out, revision A), 578 ps (request in, revision B) and 528 ps (response out, revision B).
     - Sign-off ``sdc`` and ``slack`` checks on the port paths

Later findings
--------------

These were found after the review, by the testbench, the protocol models and the first placement, and each changed the plan or the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 13
     - Every freed tracker entry and every returned reservation woke all parked requests. Those still blocked were replayed and parked again, and each failed replay cost an issue slot: 2.076 cycles per lookup in the sustained workload, and 2.5 for the other classes while one class was held at its cap.
     - medium
     - A request parked on a line waits for the free of the tracker entry that holds the line, and one parked on its class for a reservation of that class.
     - Bench runs ``workload`` (2.000 cycles per lookup) and ``throttle``
   * - 14
     - The specification did not say what a read does when every tracker entry is in use or reserved. The RTL parked it, which let later requests overtake it, and the bench reported that as an order error.
     - medium
     - The specification lists a full tracker as a reason to park a read, including a read that turns out to hit.
     - Bench run ``tracker_full``
   * - 15
     - A copy of an acknowledge that arrives after its tracker index has been allocated twice more is credited to the wrong back-invalidation, because the generation is one bit.
     - medium
     - None in the slice. The specification requires the mesh to deliver late or duplicated acknowledges before their index is reused twice.
     - Message model in Murphi (``ACK_BEFORE_SECOND_REUSE``)
   * - 16
     - The plan's size estimate assumed about 30,000 synthesized cells. The full RTL synthesizes to 70,808 cells and places at 71,907.
     - low
     - ``TRACKER_DEPTH`` stays at 32, the smallest depth that meets the back-invalidation rate, and the planned size is corrected. The outline follows from this synthesis at 53%.
     - Run 001
   * - 17
     - A back-invalidation overtakes the delayed fill of the read that allocated its line. The core has no copy yet, acknowledges, and the entry is freed. If the fill were then kept, a later READ_UNIQUE would miss and give the line two owners. Acknowledging only after the fill instead deadlocks when the core has an EVICT and a READ of the line parked behind the same entry.
     - high
     - None needed in the slice. The specification already has cores acknowledge at once and use an overtaken fill once without keeping it.
     - Message model in Murphi with delayed fills (``LATE_FILL_DROPPED`` fails with two owners)
   * - 18
     - ``rst_n`` or ``ctl_rst_n`` asserted alone reached the divider and the synchronous resets of a running domain at any point of the cycle. The divider could cut a ``ctl_clk`` pulse short, and control registers could be reset, kept or left metastable while lookups used them. The control domain also sampled the core reset status as it fell.
     - high
     - Each reset port passes a two-register synchronizer on ``clk`` for assertion as well as release. The divider stops only after a whole ``ctl_clk`` cycle, the control registers are reset only after the restart, and the core ports are gated by the synchronized reset.
     - Extra bench run ``reset_edges`` (every output changes only on a ``clk`` edge, with each reset falling and rising mid-cycle in traffic), bench runs ``core_reset`` and ``ctl_reset``, ``make xcheck``
   * - 19
     - A replayed request cancelled by a victim in the pipeline could park again behind a younger request to the same line, so that request took effect first and a core kept an untracked line.
     - high
     - Already built. A replayed request keeps its parking entry and age until it takes effect, and younger requests to its line park behind it.
     - Extra bench run ``replay_order``. Pipeline model in Murphi with three requests to one line (the variant without ``REPLAY_KEEPS_SLOT`` fails). The model itself had let a cancelled replay park at the tail, and was corrected
   * - 20
     - The plan did not say whose class a tracker entry carries. Charging the displaced entry's class let a class under quota fill the tracker with another class's unsent entries, past that class's cap.
     - medium
     - Already in the specification. An entry carries the class of the request that displaced it, and that class's cap, unsent count and bucket apply.
     - Extra bench run ``entry_class``
   * - 21
     - Reads of a class at its cap park even when they would hit, and four of them fill the parking buffer, so the request port stops for every class.
     - high
     - Open. Requests of the other classes run at 2.913 cycles each while one class is at its cap, against one every two cycles. The fix (hits of a capped class complete, and a per-class stop output at the request port) changes the port list and the pipeline, and is not built.
     - Extra bench run ``capped_class``, which fails and is listed as open
   * - 22
     - Scan capture (``test_mode`` high, ``scan_en`` low) was in neither timing mode, so the hold of paths between the two clock domains with the divider bypassed was never checked.
     - medium
     - A third mode, ``capture``, with ``clk`` at 10 ns, in the constraints, the flow's hold repair and sign-off.
     - ``signoff run`` timing in mode ``capture`` at SS and FF

The reviewers found the tracker arithmetic, the same-set bypass, pin counts, macro area, outline, port budgets and the ECO's change budget consistent with the statement of work.
