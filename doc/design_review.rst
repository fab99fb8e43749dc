Design review
=============

Each row is a failing case found in the plan, with its severity, the fix and the bench run that covers it. R1 to R13
come from the review of the plan before design work, S1 to S4 from a second reading of the plan, and T1 to T12 from a
review of the changes that followed (packet contexts reserved by the packet writer, the base taken from the writer, the
window release one packet late and the new search rule). U1 and U2 were found by the sustained run, V1 to V8 by the closure runs 019 to 026, and F1 to F10 by a
review of the drain's early release (run 026), which had only the requirements and the plan. E1 to E5 are the cases of
the drop bit and the metal revision that release 1.4 adds in metal. L1 to L3 are faults of release 1.5 seen at the
ports, and L4 and L5 were found by a review of their mend, which had only the specification, the plan and the change.
Every row was fixed in the
plan, the interface specification or the RTL, except where the row says why not, and no requirement was eased. Runs are
named by their ``+test=`` plusarg in the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 33 16

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Packets 6, 7 and 8 of one flow, 64 bytes each, back to back. Packet 8 takes slot 0 while packet 6 is still in
       flight, so packet 6's events read packet 8's base and its window lines leak until ``pkt_tready`` stays low.
     - high
     - A packet is in flight from its first beat to its end of packet. Each slot has a busy bit, and a packet whose slot
       is busy waits at its first beat.
     - ``review``
   * - R2
     - With one event a cycle on even flows, the bit-0 SRAM is never idle. Packet starts get no access, and an event one
       cycle after its first beat finds no base.
     - high
     - Events go first, and a start that has waited 8 cycles takes the next cycle. Base writes are posted and bypassed.
       An event whose packet start has not yet written its base takes the base from the packet writer, so it never
       waits.
     - ``review``, ``adversarial``
   * - R3
     - Three contents, links {0, 100} and {1, 10}, candidates 10 and 30, 100, 105. A greedy walk takes 30, finds no
       content 2 and misses the chain 10, 100, 105.
     - high
     - Exact depth-first search that marks dead the candidates from which no chain completes. The loop stays one cycle.
     - ``review``, ``random``
   * - R4
     - Two flows on one slice with packets under 1 KB put every write and every drain read into bank 0, so the slice
       takes at most 500 events per 1,000 cycles.
     - high
     - One bank per packet context, each in four regions by offset bits 11:10.
     - ``sustained``, ``review``
   * - R5
     - LANES = 7 maps rule 230 to row 32 of a 32-row context and corrupts the other buffer.
     - high
     - LANES is 8 or 9 only. The planned size is corrected instead of the function.
     - ``review`` (rule 255), cell count in the run table
   * - R6
     - 72 events below offset 1,024 overflow a 64-entry region. Back-pressure would deadlock behind the end of packet, and
       a silent drop loses alerts unseen.
     - high
     - The match is dropped and counted and the packet marked incomplete. The link is never held.
     - ``review``
   * - R7
     - Two contents, 16 content-0 candidates at 10 to 160 and content 1 at 170. The 17th candidate evicts the only
       content-1 candidate, and nothing reports it.
     - high
     - Slots are shared out by content index. A rule that lost candidates and has no hit sends a rule-incomplete record.
     - ``review``
   * - R8
     - After an odd number of ring accesses, ``core_rst_n`` alone resets one toggle of the handshake, so an access is
       repeated or lost. ``ring_rst_n`` alone creates an access that was never sent.
     - high
     - Both ends of each handshake are held in reset while either domain is. An access that meets a core reset is
       answered with an error.
     - ``reset_core``, ``reset_ring``, ``reset_both``
   * - R9
     - A BIST started over the ring during traffic hands the flow table and alert buffers to the march.
     - high
     - BIST starts only while the level is paused and empty, and is refused otherwise with a status bit. The tested
       memories end at 0.
     - ``bist``, ``bist_stuck``
   * - R10
     - u_slice2's clock pin is 824 um from the southwest clock port, about 700 ps of insertion against 650 ps.
     - high
     - Slices placed toward the southwest, so the pin is about 750 um away. The split is 360 ps at the top and 270 ps in a
       slice, with M5 clock wires.
     - trial tree on the placed top, and the flat insertion and skew script
   * - R11
     - VDD and VSS grids each at 50 um, offset by 25 um, put unlike bumps 25 um apart and double the feed points.
     - medium
     - One 50 um bump array with VDD and VSS alternating, each bump modelled by feed points on the M9 straps under it.
     - the top's IR run
   * - R12
     - A slice's IR run fed at every point of its M6 pins and the top's fed at each landing leave the spread along M6
       between landings counted at neither level.
     - medium
     - The top's M7 pitch over the slices is fixed, and the slice's IR run is fed only at those landings.
     - the slice's IR run
   * - R13
     - Utilization read over the top's own area leaves a spine of about 10 um, too small for the 2048x39 SRAMs.
     - medium
     - Utilization counts standard cells and macros over the core, with the slices as macros at the top.
     - the floorplan check script
   * - S1
     - Contents A then B, distance 1, within 40, byte test "byte at end + 1 is 0x90". A ends at 10, B at 20 and 30, byte
       21 is 0x00 and byte 31 is 0x90. Reporting only the lowest chain of each start tests 20, fails, and never tries 30.
     - high
     - A completed chain is reported, its last candidate marked dead, and the search goes on from the same anchor. Every
       reachable last candidate is byte-tested once, and the first that passes gives the hit.
     - ``review``, ``random``
   * - S2
     - A core reset while flow 5, sequence 0 is in flight keeps its busy bit in the SRAM. The next even packet of flow 5
       waits for an end of packet that never comes, and all flows stop.
     - high
     - After every core reset a sweep clears both busy bits of every entry, with ``evt_ready`` and ``pkt_tready`` held at
       0 until it ends.
     - ``reset_core``, ``review``
   * - S3
     - Packet starts of both slots of one flow read the SRAM past a posted base write, so the second start writes back the
       first slot's old value.
     - high
     - Packet starts and ring accesses bypass the write buffer too, and each write changes only its own fields in the
       newest copy of the entry.
     - ``review``, ``adversarial``
   * - S4
     - An overflowed rule with no hit sends a record that, as an alert, looks like a hit of that rule with the overflow
       flag set. A packet's incomplete flag reaches no alert.
     - medium
     - ``alert_data`` carries a kind field: hit, rule incomplete and packet incomplete. The packet record comes last.
     - ``review``
   * - T1
     - A single-beat packet's end of packet arrives while its start still waits for the flow table. The end of packet
       clears the slot, and the late start write sets it busy again, so the next packet of that slot waits for ever.
     - high
     - An end of packet that meets its own pending start marks the start as ended, and the start then writes the slot
       free.
     - ``review``, ``adversarial``
   * - T2
     - A lost end of packet keeps its slot busy, so the next packet of that slot waits at its first beat and the stream
       stops. The contract row claimed a recovery that does not exist.
     - high
     - No fix in hardware, because a lost end of packet cannot be told from a slow one. The contract row now says that
       the stream stops until a core reset, whose sweep frees the slot.
     - ``reset_core``
   * - T3
     - A flow rewritten to another slice in traffic steers a packet's events to a slice that holds no context for it,
       which opens one that was never reserved and releases that slice's window lines.
     - medium
     - A ``FLOW`` write is taken only while the top is paused and empty, and is ignored otherwise.
     - ``ring``
   * - T4
     - A reset that falls just before an edge leaves ``evt_ready``, ``pkt_tready``, ``alert_valid`` or
       ``ring_out_valid`` at 1 for that edge, so a transfer is taken and lost.
     - medium
     - Each of the four is gated by its level's reset input after the flop.
     - ``reset_core``, ``reset_ring``
   * - T5
     - With ``alert_ready`` at 0, done records of empty packets fill the four alert buffers, so over 1,000 ends of packet
       wait for the merger and a small ticket queue overflows.
     - medium
     - The writer accepts a first beat only while fewer than 45 tickets wait in a 64-entry queue. An assertion holds the
       bound.
     - ``review``
   * - T6
     - With every event on one half of the flow table, each packet also costs forced cycles for its posted writes, and a
       ``FLOW`` read had no bound at all.
     - medium
     - The Throughput section lists every forced cycle. A ``FLOW`` access that has waited 15 cycles holds ``evt_ready``
       at 0 until it is issued.
     - ``adversarial``, and ``ring`` with a ``FLOW`` read beside an event of its half in every cycle
   * - T7
     - A ring reset alone leaves the core end of the handshake a phase apart, or completes a held ``FLOW`` access into the
       restarted handshake, so the next access returns stale data.
     - medium
     - Both ends of each handshake and the register block's pending access are reset by either reset.
     - ``reset_ring``
   * - T8
     - A first beat waits while any slice holds all its contexts, though its own slice has one free.
     - low
     - Kept, because the first beat is accepted before the flow table says which slice the packet needs. The plan states
       the cost.
     - ``sustained``
   * - T9
     - The ring error and ignore windows after a reset have no reference point, and a stop cannot know when a request
       entered ``ring_in``.
     - low
     - The windows are counted at each stop's own input, and the outcome between 8 and 16 cycles is stated as either.
     - ``reset_ring``, ``reset_core``
   * - T10
     - A core reset in mid-packet leaves the next beat to be taken as a first beat.
     - low
     - Stated in the Throughput section of the interface specification.
     - ``reset_core``
   * - T11
     - The plan counts the bank write at edge 7 from the port register, six cycles after the transfer, while the
       specification said seven, and the ``win_`` latency was not given.
     - low
     - One wording in both documents, and a slice drains a packet only after its last beat (``win_last``).
     - latency assertions in the RTL, ``review``
   * - T12
     - 70,000 cells at 0.2 um2 and the slice's macros need 326 x 163 um at 63%, not 314 x 157.
     - low
     - The outlines are recomputed, and the ones in use are set from the measured areas.
     - the floorplan check script
   * - U1
     - With a rule base spread over all eight lanes, a slice solved one packet in 55 to 63 cycles, because the lanes
       waited for the rule-ordered merge and for the rule store, so all four contexts stayed busy, first beats waited
       and the sustained run measured 842.5 events per 1000 cycles and 180.6 Gbit/s.
     - high
     - Deeper record queues in the lanes, the next fill and its first rule word taken during a solve, empty quarters
       skipped and the bank freed at its last read. About 30 cycles a packet remain; the event rate is still short
       when one slice drains a long packet while its other contexts wait.
     - ``sustained``
   * - U2
     - At seed 1 a slice could not start draining a closed packet while the buffer that it would fill was still being
       solved, so the packet after next waited for a whole solve across all eight lanes, the slice held all four
       contexts for 29 cycles of the window and the sustained run measured 992.9 events per 1000 cycles.
     - medium
     - The next fill may begin while its buffer is being solved, and each lane holds its inserts for that buffer until
       its own part of the solve ends. Seeds 1 to 4 then give 1000.0. Of seeds 1 to 24 on the frozen RTL, 8 still give
       996.6 to 998.8 (run 018). There ``evt_ready`` stays high and the first beat of the next packet waits because
       one slice has no free context: it drains a long packet while its other three fill, or its in-order insert
       queue waits behind a lane that is still solving. A trial of the drain reached 1000.0 at all 24 seeds but was
       not taken (run 024).
     - ``sustained``, ``random``
   * - V1
     - The two simulators planned different sustained traffic at seed 1 (998.8 against 1000.0), because they
       evaluate the arguments of a call in opposite orders, one sort was not stable, and the stream driver reseeded
       itself with 1 after the testbench had seeded it.
     - medium
     - A generator for each stimulus thread, seeded from the run's seed by the driver itself, one draw a statement
       and sort ties broken by rule and content (run 021).
     - ``sustained`` at seeds 1 to 3 in both builds
   * - V2
     - The power virus of one-content rules never walks a chain, so the lanes' compare arrays hardly switch, and at
       the top it used fewer flows and rules than the sustained run.
     - medium
     - Four-content rules whose rows take their whole search, 256 flows, and the power taken over the traffic window
       between two printed figures (run 022). The ratio still misses.
     - ``virus``, the activity table of run 022
   * - V3
     - The sign-off's ``power_mw`` of a slice under the virus was 95.2 mW against 17.8 mW of standard cells, because it
       counts each SRAM at its Liberty power and adds the estimate to it.
     - low
     - The plan states the basis of both figures, and the drop figures are read as upper bounds (run 019).
     - the sign-off's power and ir checks
   * - V4
     - The slice's global route overflowed by 8,347 tracks, mostly on M6 over the window SRAMs, because the routing
       reserve was applied on top of the tracks that the power straps already take.
     - medium
     - M5 keeps only what is left of the reserve once its straps are counted, and global routing gets 50 rounds
       (run 020). M6, which holds no pins, keeps no reserve, and the top takes the same reserve (run 028).
     - the layout's global-route report
   * - V5
     - The top's worst drop, 1.27% of the supply on VDD, lay at the alert buffers' supply pins at the east edge, 45 to
       60 um from the last VDD bump column, each fed by one M7 strap and the 5.4 um M5 grid.
     - medium
     - M5 at 2.7 um as in the slices and a denser macro grid over each alert buffer (run 023).
     - the sign-off's ir check and the maps of run 023
   * - V6
     - Every clock of a lane's search state, queue entry and pipeline record runs while nothing loads, and the
       clock tree ahead of the gates and the ungated registers draw 13.6 of the slice's 18.0 mW.
     - medium
     - Clock gates on every group that loads under an enable (run 026). The top's input beat register stays
       ungated, because its enable comes from a port in the same cycle.
     - the sign-off's gating and equiv checks, ``scripts/scan_sim.py``, the power split of run 026
   * - V7
     - A slice that drains a 49-event packet holds its context until the last read, while its other three contexts
       take packets that started meanwhile, so the packet writer stops every first beat and the event stream runs
       dry. A lane still solving also stopped the drain's in-order insert queue. The sustained run lost 5 to 14
       cycles at 8 of seeds 1 to 24.
     - medium
     - The drain releases the bank once at most six reads are left and each has room, the credit leaves one cycle
       sooner, and inserts for ready lanes pass held ones (run 026).
     - ``sustained`` at seeds 1 to 24, ``drain``
   * - V8
     - With the clock gates, the lanes' field FIFOs were placed in the channels between facing candidate lists, and
       scan links stitched by height crossed from one gate's branch to another's, so hold buffers on scan inputs
       filled the channels and the slice's route left 87 violations.
     - medium
     - Each lane's channel holds only the drivers of its list's inputs, and the second stitch keeps each gated
       clock's flops together within a column (run 026).
     - the layout's global-route and router reports
   * - F1
     - A 3-event packet closes in context B while a 49-event packet drains context A. If any context with six reads
       left may be released, B is freed before its reads start, and a packet admitted on the credit overwrites B.
     - high
     - Only the context that the drain is reading can be released, and a context is drained only after its last
       beat. Stated in the plan.
     - ``drain`` (F1)
   * - F2
     - An empty packet between two short ones could make two contexts releasable in one cycle, and a single credit
       pulse would lose one.
     - high
     - Every context, empty or not, takes one drain cycle and one fill, so at most one release comes a cycle, and the
       ingress counts the credits. Stated in the plan.
     - ``drain`` (F2)
   * - F3
     - With the event queue filling behind a held lane, a room count without the reads in flight releases the bank
       with one entry too few, the last read stalls, and the next packet's first event overwrites it.
     - high
     - The room counts the reads on their way from the bank, and ``release_pending`` keeps the context closed until
       the last read is issued, with assertions on both. Stated in the plan.
     - ``drain`` (F3)
   * - F4
     - If the end of a packet rode on its last insert, a bypassed insert would end a lane's fill before a held
       insert of the same packet arrives.
     - high
     - The end of a fill is a signal of its own, given once every event read for the buffer has left the drain.
       Stated in the plan.
     - ``drain`` (F4), whose rounds on idle lanes, with two dropped matches ahead of a lone last match, catch an end
       given one insert early
   * - F5
     - Lost rule-store grants raise the event queue's use and move the release later.
     - medium
     - The arbiter's turn order and the release point for each queue level are stated. A late release still
       frees the context one cycle sooner than before.
     - ``drain`` (F5), figure ``drain_f5_events_per_kcycle``
   * - F6
     - Eight inserts for one lane still solving fill the shared insert queue, and the rule and bank reads then stop
       until that lane finishes.
     - medium
     - Not fixed. A holding place for each lane would need changes in the lanes. The plan states the limit, and the
       sustained run is not affected at any of 24 seeds.
     - ``drain`` (F6), figure ``drain_f6_events_per_kcycle``
   * - F7
     - Two first beats on one free context, if the writer admitted the second before the first's start resolved.
     - high
     - The writer takes no further beat until the start is resolved. Stated in the plan and the interface
       specification.
     - ``drain`` (F7)
   * - F8
     - A drain that read the base or counts from the context after the release would take the next packet's.
     - medium
     - Counts, base and descriptor are copied when the drain takes the context. Stated in the plan.
     - ``drain`` (F3 with byte tests)
   * - F9
     - The units table and the drain section gave the start of the next drain differently.
     - low
     - One wording: the next context's first read follows the last read of the one before.
     - ``drain`` (F9)
   * - F10
     - A freed context no longer shows that its bank is idle, so a BIST start that waited for free contexts alone
       could meet a pending read.
     - low
     - Idle needs no open fill in the drain, and BIST needs the top paused and empty. Stated in the plan.
     - ``drain`` (F10)
   * - E1
     - A drop in the cycle of a clear. At the top the clear is taken in the cycle of the CONTROL write, in a slice one
       cycle later, so a drop counted there could leave the bit set with the counters at 0, or the reverse.
     - medium
     - The specification gives the bit the counters' rule: a drop in the cycle of a clear is lost to both. The bit's
       next state takes the counters' own clear term.
     - ``drop_status``, whose sweeps move a clear one cycle a step over a run of dropped events at the top (2 of 16
       steps land the last drop in the clear's cycle) and over a region drop in slice 1 (1 of 24 steps). The top's
       sweep finds the drop counter's lag behind ``EVENTS`` from the run itself, so a design that shifted both
       counters by a cycle would pass it
   * - E2
     - A drop while the level is paused or runs its BIST, when no traffic is expected.
     - low
     - The bit is set whenever a drop counter counts, paused or not, as the counters are.
     - ``drop_status``: dropped events taken before ``evt_ready`` falls and candidates lost after a slice's pause set
       the bit. A drop during BIST cannot be made at the ports, since BIST needs the top paused and empty and a slice
       idle, so the run checks that bits set before the slices' BIST stay set through it
   * - E3
     - A core reset during a drop, and a ring reset alone with the bit set.
     - medium
     - A core reset clears the bit with the counters, and a drop while the reset is asserted is not seen. A ring reset
       keeps both.
     - ``drop_status``: a core reset at a random point of a stream of drops at the top and into a full region of
       slice 0, and drops made before and during a ring reset
   * - E4
     - A read of STATUS in the cycle of a drop.
     - low
     - The read returns the bit and the counters as they were before that drop.
     - Not aimed at: a ring read cannot be placed on a given core cycle from the ports. Every STATUS read of the bench
       is checked between the model's earliest and latest point for the bit
   * - E5
     - Software that tells release 1.3 from 1.4 by behaviour alone.
     - low
     - ID bits 15:8 carry the metal revision, 0x00 up to release 1.3 and 0x01 from release 1.4.
     - ``drop_status``, ``ring``, ``reset_core``
   * - L1
     - Packet A's end is held, and B's end closes A's context. C then takes that context, its end is held, and D's end
       closes it. With one remembered packet per context, A is forgotten, and its late end opens a context that waits
       for ever for a first beat written long before, so no alert follows.
     - high
     - The distributor marks each event steered after its packet's first beat was written, and a marked event
       without a context opens none. A marked end takes a close-queue entry of its own and gives an incomplete done
       record in order, however often the context was reused.
     - ``late_repeat`` (reused contexts)
   * - L2
     - Three packets closed by one later end, three more in the same flows closed likewise, then four packets holding
       every context: the first late end found no free context and was queued with its own base, so the slice freed
       241 lines while 238 were free, handing out lines of packets in flight.
     - high
     - Every end of packet without a context frees no line. The close queue has 16 entries and no limit of its own
       on such ends, and the top holds ``evt_ready`` before it could overflow.
     - ``late_repeat`` (lines)
   * - L3
     - A disabled rule is enabled while 48 of its matches are inserted. The first insert read operator 7 and was
       dropped, later ones read operator 0 and were kept, so the rule hit at its second offset.
     - medium
     - The candidate row keeps the disabled bit of the packet's first insert with its content count, and a row
       disabled so takes no candidate.
     - ``enable``
   * - L4
     - With ``alert_ready`` at 0, fifteen packets of sixteen hits fill a slice's send queue, and the done records of
       empty packets behind them wait in the slice. Counting ends until their done records reached the top held
       ``evt_ready`` in ordinary traffic.
     - medium
     - The slice pulses ``dist_end_credit`` for each end taken from its close queue, and the top counts ends sent
       and not yet taken, at most four a slice in ordinary traffic.
     - ``end_hold`` (ordinary traffic behind ``alert_ready`` at 0, and a burst of late ends that the hold stops)
   * - L5
     - A packet waits at its start for the slot of a late packet of its flow, and its own end comes first and closes
       its context, which then waits for beats behind that late end. Fourteen late ends queue behind it, the hold
       rises, and the late end that would free the slot is never taken.
     - medium
     - An end of packet that meets its own start waiting for the slot of an earlier packet has broken the end order,
       and the distributor drops it and counts it in ``EVENTS_DROPPED``.
     - ``end_wait`` (behind 14 late ends of its slice, and behind 64 of another slice)
