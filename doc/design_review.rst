Design Review
=============

The plan was reviewed before design work by reviewers who had no part in it and got only the statement of work and the plan. They worked concrete cases through it and reported the faults they could show. Each finding below was fixed in the plan, and each names the test or run that covers it. Where that test does not yet exist or does not yet pass, the last column says so. Rows 17 to 22 come from a second reading of the plan against the statement of work, after the RTL was written. Each was run on the design as it stood, and the fix column says whether the design changed. Rows 38 to 44 come from a reading of the SRAM clock gates of release 1.1 against the statement of work, the plan's changed sections and the interface specification, by a reviewer with no part in the change. It reported after the change had been taken through the tree stage once and while the closing run was under way, and none of its findings changed the RTL or the flow. Rows 45 to 53 come from a reading of the next change of the clock structure (each SRAM clock gate fed from the trunk level above its tap, ungated leaf buffers within 50 um, and no ``scan_en`` setup budget in the flow's mode) against the same documents and run 028's sign-off output, by another reviewer with no part in it. It reported while run 030 took the change through global routing and run 032 was building it from an empty folder, so its findings changed the plan and comments but not the flow of run 032. Rows 54 to 57 come from a reading of the back-invalidation release change, under which a class may also send while a parked request waits for one of its unsent tracker entries, against the statement of work, the plan and the interface specification, by a reviewer with no part in it. The reviewer confirmed rows 54 and 55 by directed simulation of the changed RTL and reported before the closing run 034 started. Row 56 changed the RTL. Rows 58 to 62 come from a reading of the release for reads that wait for their class cap against the statement of work, the plan and the interface specification, by a reviewer with no part in it, who confirmed rows 58 to 60 by directed simulation. It reported while a first start of the closing run was in global routing. That start was stopped, and row 58 changed the RTL before run 035. Row 63 is the case that widened that release to a full parking buffer. Rows 64 to 67 come from a reading of that change (commit c222c8a) against the same documents by a reviewer with no part in it, who confirmed rows 64 to 66 by directed simulation. It reported while the closing run 036 was in placement, and none of its findings changed the RTL.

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
     - Built. A read takes a tracker entry in S3, and only when it must displace a valid entry, so the hits of a capped class complete. A registered output ``req_stop`` per core asks the requester to hold back the reads of a class from five counted items, which keeps its reads out of the parking buffer. Before the fix the other classes ran at 2.913 cycles per request. The change was reviewed in rows 23 to 37. A read that must displace a valid entry while every tracker entry is in use still parks whatever its class, and four of them stop the port. That happens only when reads displace entries faster than the back-invalidation rate, at which the slice then runs, and it is accepted.
     - Extra bench run ``capped_class``: 2.000 cycles per lookup with class 0 held at its cap by the stop, its reads never parked and its hits answered 11 cycles after acceptance. Run ``capped_ignore``: the stop ignored, 2.899 cycles per request, nothing lost or reordered
   * - 22
     - Scan capture (``test_mode`` high, ``scan_en`` low) was in neither timing mode, so the hold of paths between the two clock domains with the divider bypassed was never checked.
     - medium
     - A third mode, ``capture``, with ``clk`` at 10 ns, in the constraints, the flow's hold repair and sign-off.
     - ``signoff run`` timing in mode ``capture`` at SS and FF

The reviewers found the tracker arithmetic, the same-set bypass, pin counts, macro area, outline, port budgets and the ECO's change budget consistent with the statement of work.

Review of the class stop
------------------------

The fix of row 21 changed the architecture, so the changed sections of the plan (Pipeline, Class cap and request stop, RTL freeze) and of the interface specification (Ports, Lookups, Order of lookups, Class stop, Control registers) were read against the statement of work by a reviewer who had no part in the change. The findings below are resolved in those documents. The test column names what covers each one, and says where nothing does yet.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 23
     - A lookup from the queue issued with one free parking entry, counting the buffer alone. A new read in S3 can be cancelled at the end of S3 while the lookup issued in that cycle is cancelled in S2 one edge later, and both need the one free entry.
     - high
     - A new lookup issues only when the buffer has a free entry after counting one for a new read in S3 that may still be cancelled there, which is known from registered counts. A replay keeps its own entry, and at most one lookup parks on any edge.
     - Pipeline model in Murphi (the ``PARK_ROOM_IN_FLIGHT`` variant overflows the parking buffer). Extra bench run ``capped_ignore``, which fills the buffer with class 0 misses
   * - 24
     - The S1 compare against a read cancelled in S3 had no condition. Parking on a bare line match leaves the younger lookup waiting on nothing when the older one completes, and applying the older one's cancel in S1 puts the S3 entry check on the S1 path. The bypass exclusion had the same path.
     - medium
     - S1 registers the line match with a new read in S3, and S2 cancels the younger lookup only when the older one was cancelled in S3, from a register in S4. The older read is appended one edge earlier and stays ahead. A lookup cancelled in S3 carries no way or rank change into S4, so the bypass needs no cancel term. The paths are in the plan, section Timing budget.
     - Pipeline model (the ``CANCEL_BEHIND_S3`` variant takes two requests to one line out of order, the ``CANCEL_KEEPS_WORD`` variant uses a stale word). Extra bench run ``behind_s3``, a read cancelled in S3 with a read of its line zero to three cycles behind it
   * - 25
     - With the take moved to S3, a read parked for want of an entry could lose each freed entry to a new read that reached S3 first, without limit, and several reads woken by one free cost an issue slot each.
     - medium
     - The oldest waiting read has an entry held for it as soon as one can be taken. The hold counts as taken, a new read in S3 is refused in that cycle, and only the read holding the entry replays. It gives the entry back if it no longer needs it.
     - Pipeline model (progress property, and the ``WAKE_ON_RESERVATION`` variant). Bench run ``tracker_full`` (a parked read and a new read racing for one freed entry, exactly one takes effect)
   * - 26
     - The stop counts every read, hits included, so a class with unsent entries is held back as a whole, yet the plan said that the stop was not expected to lower the lookup rate.
     - medium
     - The interface and the plan state the cases that lower a class's rate. The review bench measures a class beside unthrottled classes, a class alone, and a class alone with four unsent entries. Taking a read off the count at the end of S2 was not taken, so that the count has one decrement point.
     - Extra bench run ``capped_class``: 2.000 cycles per lookup beside a class at its cap, 2.000 for a class alone, 2.807 for a class alone with four unsent entries
   * - 27
     - The class map rewrite window was tied to the B transfer, which ``axi_bready`` can delay without limit, so the reads counted against a new class had no bound. A control reset changes the map with no B response.
     - medium
     - The class given at acceptance and the stop select read one register, which changes on the edge on which ``axi_bvalid`` rises. Reads accepted on that edge and the next two are unguarded, at most three, which cannot fill the buffer. A control reset follows the same rule from the first ``ctl_clk`` edge after the restart.
     - Bench run ``rewrite`` (class map rewrites in traffic). No run checks ``req_stop`` across a rewrite
   * - 28
     - The new output had no budget, side or pin order, so its endpoint would be unconstrained.
     - medium
     - ``req_stop`` takes the 400 ps of ``req_ready``, the other request port output, in both revisions. It is placed on the west edge by the rule for ``req_`` and ``rsp_`` ports, and the pin placer orders it within that region like the other request pins.
     - None yet. The sign-off ``sdc`` and ``slack`` checks and the pin-side check of ``make check-floorplan`` need a layout built with the port
   * - 29
     - The change order keeps the base revision's pins, and the documents did not say that the slice is correct with ``req_stop`` unconnected.
     - medium
     - The interface and the integration notes state that ignoring the stop costs rate only. Both revisions carry the port, which has to be agreed with the top level.
     - Extra bench run ``capped_ignore``: nothing lost or reordered
   * - 30
     - The fix reopens the frozen design after runs 006 and 010, and the model check of the changed pipeline was not planned.
     - medium
     - The plan, section RTL freeze, rebuilds revision A from synthesis and moves the freeze point. The pipeline model covers the S3 take and cancel, the S1 compare, the bypass rule, the hold and the parking-slot count.
     - ``make model`` and ``make -C protocol model-faults``
   * - 31
     - A testbench could not follow the stop count from the ports: the completion edge was not visible, ``rsp_valid`` does not rise between back-to-back responses, and it was not said whether events add or whether ``STATUS`` counts entries taken in S3.
     - medium
     - The completion edge is the edge after which ``rsp_valid`` presents the response when ``rsp_ready`` is high, events add, an idle timeline is given, and ``STATUS`` counts allocated entries only. The send decrement is on edge n + 1, as built, where the first draft said n + 2.
     - Extra bench runs ``capped_class`` and ``capped_ignore`` compare ``req_stop`` with the count on every edge
   * - 32
     - The reset timing of ``req_stop`` and the counts was not given.
     - low
     - ``req_stop`` is a register cleared by the core reset and falls one edge after ``req_ready`` and the other handshakes, when the request port already accepts nothing. It stays low through initialization and does not follow ``CTRL.ENABLE``. A control reset reaches it only through the class map.
     - ``make xcheck``. Bench runs ``core_reset`` and ``ctl_reset`` (``req_stop`` low in reset and initialization)
   * - 33
     - The edge on which the cap count falls on a send was not tied to the stop count.
     - low
     - Both fall on edge n + 1 from one send signal, and the cap count rises only for reads that the stop count holds. The RTL carries no assertion of this, because the sign-off reads it without assertions.
     - Extra bench run ``capped_class``: no read of the class parks, and its count stays at 8 or below, while the stop is followed
   * - 34
     - The requester's rules left no reaction time and made presenting EVICT and QUERY ahead of a held-back read a must.
     - low
     - The rules are split into must and may. The next presentation is decided from the sample of the same edge, and each edge of extra reaction lets one more read in, handled like a read presented anyway.
     - Extra bench run ``capped_class``, whose requester reacts on the same edge
   * - 35
     - A lookup cancelled in S3 could keep a victim or take an entry, and its response slot was said to return at S4.
     - low
     - A cancelled lookup has no victim, takes no entry, and returns its slot in S4, to which it goes on without effect.
     - Pipeline model (every displaced entry tracked, slot counts)
   * - 36
     - The stop covers the class cap only. With the tracker full, or ``bi_ready`` held low, four displacing reads still stop the port for every class.
     - low
     - The interface names ``bi_ready`` and states the full-tracker stall, in which the slice runs at the back-invalidation rate. It is accepted in row 21.
     - Bench run ``tracker_full``
   * - 37
     - The counter width, the new paths and the cells of the parking class bits were not derived.
     - low
     - The largest count is 18 (5 bits). The plan lists the paths with their wire and counts the parking and hold bits in the estimate.
     - Extra bench run ``capped_class`` prints the peak count
   * - 38
     - The plan said that the specification asks for at most 150 mW. The statement of work has no power limit, and the 102 mW of stated macro power is an assumption for the drop analysis, so the reopened RTL freeze had no stated reason.
     - high
     - The 150 mW is release 1.1's own goal, in the targets file of each revision, and the plan says so. The freeze moves for the power report of release 1.0, as section RTL freeze states.
     - Sign-off goal ``power_mw`` in both revisions (closing run 028)
   * - 39
     - The plan gave the SRAM clock gate 35 ps at SS. ICGx4's rising delay with the 25 fF pin is about 47 ps against 22 ps for the BUFx12f, so the SRAMs are clocked about 25 ps later. S2 loses that time, the macro inputs need that much more hold delay, and the enable loses about 27 ps, not 35. The timing budget still ended the enable at the macro's setup.
     - medium
     - The SRAM clock gate and timing budget sections give the corrected figures. At the end of the tree stage the gate enables have +36.8 ps (release 1.0's ``ce_in`` +47.2 ps).
     - Run 027 (tree stage) and closing run 028: gate enable slack, S2 paths and hold buffers in the run record
   * - 40
     - The plan's power table cited a run that had no record, put the standard cells' 1.8 mW of leakage under the total though the macros alone leak 2.8 mW, and its macro row did not add up from 22 x 2.43 mW.
     - medium
     - Run 026 rebuilds release 1.0 and its record holds the power parts from the sign-off report. The table splits the macro row into internal and leakage power.
     - Run 026
   * - 41
     - The plan said that the review came before the change was built, but the change had been through a trial and its closing run had started.
     - medium
     - Section RTL freeze says when the review was made.
     - None needed
   * - 42
     - The plan said that scan capture tests the enable logic. The enables reach only the gates and the macros, which scan does not observe, as ``ce_in`` was not before.
     - low
     - The claim is removed.
     - None. The last terms of the enables stay unobserved by scan, as in release 1.0
   * - 43
     - The new SRAM gate testbench is in ``tests/`` rather than ``tb/``.
     - low
     - Kept in ``tests/`` with the other checks of the project's own, because ``tb/`` holds the released bench, which is locked.
     - ``make sram-gate``
   * - 44
     - The monitor's enable covers only the first 64 cycles of the walk and only allocating lookups. The macro power rests on a typical-only view.
     - low
     - The enable table and section Power say so.
     - None needed
   * - 45
     - Feeding the SRAM gates from the trunk does not reach the paths that failed run 028. None of them runs out of an SRAM. Six start at ``u_req_in.queue_count[1]`` and end in S2 of ``sf_issue``, launched 61 ps later than captured, and the ECO's clones on long routes were judged without parasitics.
     - high
     - The SRAM move fixes what it was meant to fix, the SRAM side: hold repair at global route no longer starts on the SRAM write data. The S2 paths are left to the timing ECO, whose flow-mode passes no longer spend their repair on the ``scan_en`` tree (row 47).
     - Run 030 (tree stage and global route on run 028's placement): setup repair ends at -11.3 ps on ``u_issue.s2_entry[0]``, as in run 028. Closing run 032: the ECO starts at -60.4 ps in ``func`` on 621 endpoints behind the issue decision's long nets, and its first pass leaves -62.0 ps. Open
   * - 46
     - The ``scan_en`` tree failed sign-off's slew limit at 5 ``SE`` pins in run 028 (up to 332.1 ps against 320 ps), and neither change repairs the tree itself.
     - high
     - The flow repairs the slew of every net with a 20% margin. On run 028's routed layout before the ECO (its own extraction, ``func`` at SS) no ``SE`` pin was over 320 ps, and after the ECO, whose passes chased the setup of that tree, the same 5 pins were. With no setup budget on ``scan_en`` in the flow's mode, the ECO no longer repairs that tree for timing.
     - Closing run 032 before its ECO (``func`` at SS on the flow's extraction): 2 ``SE`` pins over 320 ps, up to 358.1 ps at the gate of ``u_tracker.g_entry[16]``, so the flow itself leaves the tree over the limit. Open, as the finding says
   * - 47
     - Sign-off holds ``scan_en`` constant in every mode, so it times no path from it. The plan and the constraint comment said that shift times its setup at 40% of the test clock.
     - medium
     - The plan and the comment say that no sign-off mode times ``scan_en``. Its edges between the last shift edge and the capture edge get the time that the 10 ns test clock gives, as in release 1.0. Timing them in a mode of their own is not done.
     - None. Listed as open
   * - 48
     - At the tree stage the gate enable loses the tap's delay as well as the 17 ps against release 1.0's ``ce_in``, which leaves little of run 027's +36.8 ps.
     - medium
     - The plan gives the enable's required time from the trunk driver's output. The enables are data paths that the flow repairs.
     - ``make sram-enable-slack``: +34.0 ps at the tree stage of run 030; +101.2 ps on run 032's routed layout before the ECO, ``ce_in`` +134.9 ps (``func``)
   * - 49
     - Setup into the SRAM inputs loses the tap's delay against run 028. Its worst, ``u_monitor.g_class[3].u_sram_mon.u_ram/wd_in[28]``, had +13.0 ps.
     - medium
     - None beyond repair. Against release 1.0 those paths lose nothing, since the SRAMs are clocked at about its arrival.
     - Not settled: run 032 has no sign-off. Its worst paths before the ECO do not end at an SRAM pin
   * - 50
     - The move puts the SRAM gates on trunk nets with no bound on their number or wire, and a trunk driver stays where it was placed for its taps.
     - medium
     - The plan's table gives the trunk level its SRAM gates. One tap lost all its loads to the move and was removed in runs 030 and 032.
     - Not run: run 032's ECO did not finish, so ``make clock-report-final`` and sign-off's clock checks did not run. Its latest register clock arrival on the flow's extraction, with the 5% late derate, is 316.2 ps at SS (run 028 read the same way: 303.9 ps), within the 350 ps cap
   * - 51
     - A leaf buffer stands at the centroid of its registers, so a 50 um group with two far registers still puts them about 40 um from their driver.
     - medium
     - Not changed in this release. In run 032's tree the farthest register of a leaf buffer with 24 registers lies 32.9 um from it (run 028: 43.9 um).
     - Not run, as row 50
   * - 52
     - The plan said that every sink passes the same number of drivers, that the tree's depth is unchanged and that the enable loses 27 ps (the plan's own figures give 17 ps, and row 39 repeats 27 ps), and its timing budget still had the SRAMs clocked 25 ps late.
     - medium
     - The plan's sections Clock trees, SRAM clock gates and Timing budget are corrected.
     - None needed
   * - 53
     - The review table, two comments and the leaf span's commit message lag the change, and one commit joins two changes that no run separates.
     - low
     - Rows 45 to 53, the comments of the tree scripts, and the records of runs 030 and 031.
     - None needed
   * - 54
     - A read of a class held back by its bucket that waits for its class cap, with requests of other classes to its line parked behind it, still stops every class. One class 0 read parked for want of an entry and three class 2 QUERYs of its line fill the parking buffer, and a class 3 QUERY is accepted 209 cycles later (1 cycle with ``BUCKET0`` at 0). The QUERYs wait for no tracker entry, so they mark none.
     - high
     - A class at its cap sends one entry without a token for a read that waits for its class with a younger request of its line behind it, or while the parking buffer is full (row 63), and the entry hold goes to the oldest read of a class with room. The testbench's run ``throttle`` tops class 3 up to its cap where such a send can take it below, and passes.
     - ``make class-wait`` (runs ``cap_wait_query``, ``map_writes_fill``, ``hold_across_classes`` and ``one_send_per_wait``), ``make bench``
   * - 55
     - The interface said that a class held back by its bucket delays the requests to its lines no longer than a class without a limit would. The send starts only when a request parks, so the request waits a whole acknowledge round trip from then: four QUERYs of unsent class 0 lines, parked 120 cycles after the lines were displaced, are answered 213 to 222 cycles after acceptance (82 to 91 with ``BUCKET0`` at 0, 200-cycle round trip).
     - medium
     - The interface specification, section Back-invalidation and acknowledge, now states what such a request waits for: the sends of its class's older unsent entries, up to seven, and one acknowledge round trip, which is the longest that a class without a limit can hold a request accepted right after the allocation.
     - ``make class-stop``, run ``held_line_query`` (class 3 QUERY accepted on the cycle it is presented, 4-cycle acknowledges); the reviewer's directed run for the 200-cycle case
   * - 56
     - The per-class urgent bit was a 32-input AND-OR in front of the oldest-entry arbiter and the pick, three gate levels more on that path by a synthesis of the release alone.
     - low
     - The urgent bits are registers. A bit outlives its entry's pick by one cycle, while the port is still busy with that entry, so it cannot release another one.
     - ``make bench``, ``make review`` and ``make class-stop`` pass. Closing run 034: the worst path after the tree stage's repair ends at ``u_bi_release.take[2]`` (+20.3 ps), and the five worst setup misses of the sign-off end at ``u_issue.park_line``
   * - 57
     - The change had no review row, no sentence in the plan's RTL freeze and no timing run.
     - low
     - Rows 54 to 57, the plan's section RTL freeze, and closing run 034.
     - Run 034 (record ``runs/034-closing-run.rst``)
   * - 58
     - The send for a read that waits for its class was masked while the port held any entry. Classes 1 and 3 without a limit, sending one entry every 3 cycles, kept the port busy on every cycle, and a class 2 QUERY behind a class 0 read parked on its cap waited 186 cycles for class 0's token.
     - high
     - The term is masked only while the port holds an entry of the same class and on the cycle after its transfer.
     - ``make class-wait``, run ``busy_port``: 20 cycles on commit f325b96, 186 on the RTL before it
   * - 59
     - The plan and the interface said one send per waiting read. The entry freed by a send goes to the oldest read of the class that waits, so three class 0 reads parked on their cap, with a class 2 QUERY behind the youngest, took three sends without a token.
     - medium
     - None in the RTL, since entries of a class go to its reads oldest first. The interface and the plan state the bound as one send for the read that holds others and one for each older read of its class that waits, at most three for each class map write while you follow ``req_stop``.
     - ``make class-wait``, run ``older_waiters``
   * - 60
     - With ``req_stop`` ignored, 40 class 0 reads at ``INTERVAL`` 255 filled the parking buffer again and again, and class 0 sent 35 of its 40 back-invalidations without a token. The interface still said that ignoring the stop costs rate only.
     - medium
     - The interface, section Class stop, and the plan say that such a class loses its bucket's bound while its reads fill the parking buffer. The other classes keep running, which is what the change is for.
     - ``make class-wait``, run ``ignore_stop`` (figures only)
   * - 61
     - The interface said that a read holding other requests lets its class send from the second edge after it begins to hold them. The parking state feeds the urgent register directly, so it is the first edge.
     - low
     - Corrected in section Back-invalidation and acknowledge.
     - None needed
   * - 62
     - The plan and row 54 cited ``make class-wait`` before the bench and its target were committed, and the plan moved the freeze to a run that did not yet exist.
     - low
     - The bench and the target are in the tree, and run 035 is recorded in ``runs/``.
     - Run 035
   * - 63
     - A read that waits for its class cap beside requests parked for other reasons still stops every class. A class 0 read accepted on edge w + 2 of a class map write parks for its cap, three class 2 QUERYs of lines whose acknowledges take 200 cycles fill the parking buffer beside it, and a class 3 QUERY of another set is accepted 180 cycles after it is presented (185 cycles with 400-cycle acknowledges), on class 0's next token. The send needed every parking entry to hold a read that waits for its class.
     - high
     - A class at its cap also sends without a token while one of its reads waits for the class and the parking buffer is full, whatever the other entries wait for. The entry goes to the oldest waiting read of the class, so the class sends at most once for each of its reads that waits.
     - ``make class-wait``, run ``full_park_wait``: accepted on the cycle it is presented on commit c222c8a, 180 cycles on commit f325b96
   * - 64
     - At commit c222c8a the interface specification (sections Class stop and Back-invalidation and acknowledge) and the plan (section Eviction tracker and release) still named the old condition, so a bench written from them would count the new send as a bucket violation. With 30-cycle acknowledges, ``full_park_wait`` shows one such send while the other entries hold QUERYs that wait for their entries.
     - medium
     - The three passages name the full parking buffer and state the bound per waiting read.
     - None needed
   * - 65
     - The parking buffer stays full while the read that a send served replays, so the next waiting read of its class names the class again and it sends a second time before the first read leaves. Three reads of a class map write and one QUERY waiting for 200-cycle acknowledges gave sends without a token on cycles 470 and 476, and the buffer fell to three entries on cycle 477.
     - low
     - None in the RTL. The second send serves the next waiting read, so the class still sends at most once for each of its reads that waits, and at most three times for each class map write or control reset while you follow ``req_stop``. The interface states that bound.
     - ``make class-wait``, runs ``window_queries`` (three sends for three reads, served oldest first) and ``two_capped`` (two classes at their caps, one send each)
   * - 66
     - The figures of ``ignore_stop`` (35 of 40 sends without a token, QUERYs within 14 cycles) and of ``capped_ignore`` (2.036 cycles per request) were those of the RTL before the change, and the plan's section Class cap and request stop still said that the ports wait for the capped class's token and that ignoring the stop costs only rate.
     - low
     - The figures of commit c222c8a (37 of 40, 3 cycles, 2.027 cycles per request) are in the integration notes, the verification plan and the README, and the plan's section is corrected.
     - ``make class-wait``, run ``ignore_stop``; ``make review``, run ``capped_ignore``
   * - 67
     - The change had no review row, no sentence in the plan's RTL freeze and no closing run, and ``full_park_wait`` listed no figure from the RTL before it with the committed bench.
     - low
     - Rows 63 to 67, the plan's section RTL freeze, the verification plan's figures from the committed bench, and closing run 036.
     - Run 036
