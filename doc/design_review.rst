Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show. R1 to R13 come from that round, and S1 to S4 from a
second reading of the plan. Every row was accepted and fixed in the plan or the interface specification, and no
requirement was eased. The last column names the bench run that covers the case. Runs are named by their ``+test=``
plusarg in the top-level testbench.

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
