Antibesa-SRC interface specification
====================================

Antibesa-SRC correlates the match events of the pattern matcher with the packet bytes that were matched. For every packet
it sends one alert for each rule whose contents were found in the right order and distances and whose byte test passed.
This document gives what is seen at the ports and the ring registers of both levels, ``src_top`` and ``src_slice``. A
testbench and a reference model can be written from it alone.

All times are in cycles of ``core_clk`` unless another clock is named. Bit 0 is the least significant bit. Reserved
fields are driven as 0 and ignored on input.

Ports of src_top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.11 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 250 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``evt_valid``, ``evt_ready``, ``evt_data``
     - in, out, in
     - 1, 1, 64
     - core
     - Match events and end-of-packet transfers
   * - ``pkt_tvalid``, ``pkt_tready``
     - in, out
     - 1, 1
     - core
     - Packet stream handshake (AXI4-Stream)
   * - ``pkt_tdata``, ``pkt_tkeep``, ``pkt_tlast``, ``pkt_tuser``
     - in
     - 256, 32, 1, 20
     - core
     - Packet bytes, byte enables, last beat, and flow and sequence
   * - ``alert_valid``, ``alert_ready``, ``alert_data``
     - out, in, out
     - 1, 1, 64
     - core
     - Alerts
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring
     - Register ring flits in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring
     - Register ring flits out
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - Scan shift enable and test mode. Both are 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - Scan chains 0 to 14 on ``core_clk``, chain 15 on ``ring_clk``

Every transfer on ``evt_``, ``pkt_`` and ``alert_`` happens on a rising edge of ``core_clk`` at which valid and ready are
both 1. Each ready is a register output, and each valid and data must be stable while valid is 1 and ready is 0.

Match events
------------

.. list-table:: ``evt_data``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 11:0
     - ``offset``
     - Match: the offset of the last byte of the matched content. End of packet: the offset of the packet's last byte
   * - 13:12
     - ``content``
     - Content index of the rule, 0 to 3 (match only)
   * - 21:14
     - ``rule``
     - Rule number, 0 to 255 (match only)
   * - 29:22
     - ``sequence``
     - Packet sequence number
   * - 41:30
     - ``flow``
     - Flow number, 0 to 4,095
   * - 42
     - ``eop``
     - 0 for a match, 1 for an end of packet
   * - 63:43
     -
     - Reserved

Offsets count bytes from the first byte of the packet, which is offset 0. A match event for content index ``k`` says that
content ``k`` of the rule ends at ``offset``. Fields of an end-of-packet transfer other than ``flow``, ``sequence`` and
``offset`` are ignored.

Packet stream
-------------

A packet is 1 to 4,096 bytes, sent in beats of 32 bytes. Byte ``i`` of a beat is ``pkt_tdata[8*i+7:8*i]``, and beat
``n`` of a packet carries bytes ``32*n`` to ``32*n+31``. ``pkt_tkeep[i]`` is 1 for each byte of the packet. It is all ones
on every beat but the last, on which it is contiguous from bit 0. ``pkt_tlast`` marks the last beat. ``pkt_tuser[11:0]`` is
the flow and ``pkt_tuser[19:12]`` the packet sequence, and both are the same on every beat of a packet. Packets are never
interleaved. Bytes whose ``pkt_tkeep`` bit is 0 are stored as 0.

Alerts
------

.. list-table:: ``alert_data``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 11:0
     - ``offset``
     - Hit: end offset of the last content of the first chain that passed the byte test. Otherwise 0
   * - 19:12
     - ``rule``
     - Rule number. 0 in a packet record
   * - 27:20
     - ``sequence``
     - Packet sequence number
   * - 39:28
     - ``flow``
     - Flow number
   * - 44:40
     - ``priority``
     - The rule's priority. 0 in a packet record
   * - 45
     - ``overflow``
     - The rule lost candidates in this packet (hit and rule records). 0 in a packet record
   * - 47:46
     - ``kind``
     - 0 hit, 1 rule incomplete, 2 packet incomplete
   * - 63:48
     -
     - Reserved

Alerts leave packet by packet, in the order in which the packets' end-of-packet transfers were accepted on ``evt_``. Within
a packet, hit and rule-incomplete records come in ascending rule number, with at most one record for each rule, and the
packet record comes last. A packet that has no record sends nothing.

A hit record is sent for each rule that has at least one chain that passes its byte test. A rule-incomplete record is
sent for a rule that lost candidates in the packet and has no hit, because a lost candidate may have hidden a hit. A
packet-incomplete record is sent after the rule records of a packet that lost events to a full reorder region, or whose
end of packet found no packet context in its slice.

Rules
-----

A rule has 1 to 4 contents. Content 0 starts a chain, and each link ``k`` (1 to 3) bounds the distance from the end of
content ``k-1`` to the end of content ``k``. A chain is one candidate end offset ``e(k)`` of each content, and it holds
when ``distance(k) <= e(k) - e(k-1) <= within(k)`` for every link. Offsets and bounds are unsigned and the differences are
signed, so a chain can only go forward when ``distance(k)`` is at least 1.

.. list-table:: Rule word (128 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - ``count``
     - Number of contents minus 1
   * - 13:2, 25:14
     - ``distance1``, ``within1``
     - Link 1
   * - 37:26, 49:38
     - ``distance2``, ``within2``
     - Link 2
   * - 61:50, 73:62
     - ``distance3``, ``within3``
     - Link 3
   * - 85:74
     - ``test_offset``
     - Byte test field starts at the chain's end offset plus this value
   * - 87:86
     - ``test_width``
     - Field width in bytes minus 1
   * - 90:88
     - ``test_op``
     - 0 none, 1 equal, 2 not equal, 3 less than, 4 greater than, 5 any bit of ``test_value`` set, 7 rule disabled.
       6 always fails
   * - 122:91
     - ``test_value``
     - Compare value, 32 bits
   * - 127:123
     - ``priority``
     - Copied into the rule's records

A byte test reads ``test_width + 1`` bytes from offset ``p = e + test_offset``, where ``e`` is the end offset of the
chain's last content. The bytes form an unsigned number with the byte at ``p`` as the most significant. The test fails if
``p + test_width`` lies past the packet's last byte. Otherwise it compares the field ``f`` with ``test_value`` (``f ==
v``, ``f != v``, ``f < v``, ``f > v``, or ``(f & v) != 0``). Operator 0 passes without reading, wherever its field would lie. Operator 7 makes the rule
ignore its events, so it never sends a record.

Candidates
~~~~~~~~~~

Each slice keeps up to 16 candidates of each rule for each packet, shared out by content index: ``floor(16/K)`` for each
content of a ``K``-content rule, with the remainder given to content 0. So a rule of 1, 2, 3 and 4 contents keeps 16, 8 and
8, 6 and 5 and 5, or 4 of each. Each content keeps its lowest end offsets. A match whose content index is ``K`` or more is
ignored. A match equal in content and offset to a kept candidate is a duplicate and is ignored. When a content's share is
full, a new candidate with a lower offset than the highest kept one replaces it, and otherwise is dropped. Either way the
rule is marked as overflowed for this packet.

Matches of one packet are taken in the order of their end offset's quarter (offset bits 11:10), and within a quarter in
arrival order. Because a candidate kept in a full share depends only on the lowest offsets, the kept set does not depend on
the order of arrival.

Search
~~~~~~

The slice searches every rule that has candidates, exactly, as follows. The starts are the content-0 candidates in
ascending offset order. From a start, the search goes depth first. At each step it takes the first live candidate of the
next content, in ascending offset, that meets the link from the current anchor, and that candidate becomes the anchor. When a
step finds none, the anchor's candidate is marked dead and the search backs up one content. When a chain completes, it is
reported, its last candidate is marked dead, and the search continues from the same anchor for the next last candidate.
A start is finished when its own step finds no candidate, and it is then marked dead too. A dead candidate is never taken
again within the rule.

So every last-content candidate that some chain reaches is reported exactly once, with the first start and path that reach
it. Each report is byte-tested, in the order of the search, and the first one that passes gives the rule's hit and its
offset. A rule of one content reports each of its candidates.

Flow table and window
---------------------

Each flow has an entry in the flow table that gives its slice. An entry that is not valid makes the block drop that
flow's packets and events. A packet in flight (from its first beat on ``pkt_`` to its end of packet on ``evt_``)
occupies one of the flow's two slots, chosen by bit 0 of its sequence number. The slot holds a busy bit, the packet's
sequence number and its window base. A packet's first beat is accepted while every slice has a free packet context and
fewer than 45 packets wait for their alerts, counting each packet whose end of packet has been accepted and whose done
record the merger has not yet passed. The packet then waits, with ``pkt_tready`` at 0, until its slot is free, that is
until the packet in that slot has ended.

Each slice has a window of 256 lines of 32 bytes. Beat ``n`` of a packet is stored in line ``(base + n) mod 256`` of its
flow's slice, where ``base`` is the first free line when the packet starts. A packet waits, with ``pkt_tready`` at 0, for a
free line for each beat. A slice drains a packet only when its end of packet has come and its last beat has been written,
so a byte test never reads a line before the packet's own bytes are in it. When the slice has sent a packet's last record, the
window lines of all packets of that slice that started before it are freed, so each packet's lines are held until the
next packet of its slice is finished.

Input contracts
---------------

.. list-table::
   :header-rows: 1

   * - Contract
     - Outcome of a violation
   * - Every beat of a packet is accepted on ``pkt_`` before the packet's end of packet on ``evt_``, and its first beat
       before its first event.
     - An event or end of packet for which no packet of that flow and sequence is in flight is dropped and counted in
       ``EVENTS_DROPPED``. A packet whose end of packet comes before its last beat is judged once its last beat is
       written. An end of packet that meets its own packet start before the start has written the flow table frees the
       slot as usual.
   * - At most two packets of one flow are in flight.
     - Enforced: the third waits at its first beat.
   * - At most four packets are open on ``evt_`` at once (first event seen, end not yet seen).
     - Enforced per slice by the packet contexts: a packet that finds no free context in its slice waits at its first
       beat. More open packets reduce throughput only.
   * - End-of-packet transfers come in the order in which the packets started on ``pkt_``.
     - A packet whose end of packet has not come keeps its context until a later packet of the same slice ends, which
       closes the earlier one without any record, and its window lines are freed when that later packet is finished. Its
       flow-table slot stays busy, so the next packet of that flow in that slot waits at its first beat, and the packet
       stream with it. A late end of packet gives a packet-incomplete record in its own place in end-of-packet order
       and frees no window line, however often its context has been reused, and a late match of that packet is dropped
       and counted in ``REGION_DROPS``. An end of packet that comes while its own packet still waits at its first beat
       for the slot of an earlier packet of its flow is dropped and counted in ``EVENTS_DROPPED``, and its packet then
       keeps its context and slot as a packet whose end never comes.
   * - The end-of-packet offset is the packet's length minus 1.
     - A shorter offset makes byte tests past it fail. A longer one lets byte tests read bytes of the window that do not
       belong to the packet.
   * - The flow table is written only while the level is paused and empty.
     - Enforced: a ``FLOW`` write taken while ``STATUS`` bit 0 reads 0, the sweep included, is ignored and answered
       with write done.
   * - Rules are written only while the slice holds no packet.
     - A packet in flight can be judged with the old word, the new word, or the old word for its candidates and the new
       one for its search. The block never hangs.

Throughput
----------

``evt_ready`` stays at 1 except during a reset and the flow-table sweep that follows it, and under a pause once no
packet is in flight. It is also 0 for one cycle when a packet start or a posted write has waited 8 cycles for a flow-table SRAM, and while a
``FLOW`` access that has waited 15 cycles is issued. When no half of the flow table (even or odd flows) takes eight
events in a row while a packet start or posted write waits for it, none of these happens, so the block takes one event
each cycle. A packet stream of full beats is taken at one beat each cycle while
every slice has free window lines and contexts, with at most about two cycles at 0 at each packet's start. Because a
packet's lines are held until the next packet of its slice is finished, a slice that takes large packets back to back
holds two of them at once. Once they fill its 256 lines, the next packet of that slice waits for lines, and the packet
stream with it, until the packet before it is finished.

A pause (``CONTROL`` bit 0) holds ``pkt_tready`` at 0 at the first beat of every new packet and still takes the
remaining beats, events and ends of packet of the packets already started. Once the packet writer is idle and every
slice context is free, ``evt_ready`` falls and stays 0 until the pause is lifted, and ``STATUS`` bit 0 sets one cycle
later when the level is empty. An event of a packet that never started, taken before ``evt_ready`` falls, is dropped and
counted as in the contracts above. While a BIST runs, both links are held at 0.

A late end of packet (see the contracts above) holds an entry of its slice's close queue, which has 16, until the
drain takes it, and a place in the ticket queue, which has 64, until its alert is sent. ``evt_ready`` is therefore also
0 in the cycle after one in which, for some slice, the ends of packet sent to it and not yet returned by a
``dist_end_credit`` pulse, those in the distributor's three stages and ``evt_ready`` itself count 15 or more, or in which
the ends of packet whose done records the merger has not passed count 63 or more in the same way. Ends of packet that
find their contexts stay below both counts, because a slice holds at most four of them and the ticket room above keeps
the rest, so only late ends of packet can hold ``evt_ready``.

An event's transfer edge on ``evt_`` is edge 1 of its path, and it is written into its slice's reorder bank at edge 7, six
cycles later.

After a core reset the next beat accepted on ``pkt_`` is taken as the first beat of a packet.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Flow table SRAM
     - event lookup, packet start, posted write, ring access
     - Event lookups go first. A packet start that has waited 8 cycles takes the next cycle, and ``evt_ready`` is 0 for
       that one cycle. Posted writes and ring accesses use cycles that are left, and a full write buffer takes a cycle in
       the same way.
   * - Posted write buffer
     - base write, busy clear, ring write, and lookups of the same entry
     - Event lookups and packet starts see every posted write. Each write changes only its own fields (one slot, or
       valid and slice) in the newest copy of the entry, so a base write and a busy clear of the two slots of one flow
       never undo each other.
   * - An event and the start of its own packet
     - event lookup before the packet's base is written
     - The distributor takes the base that the packet writer is about to write, so no event waits and none uses a stale
       base.
   * - Reorder region
     - a match into a region that already holds 64 matches
     - The match is dropped and counted, and the packet is marked incomplete. The link is never held for it.
   * - Candidate row
     - two matches of one rule in consecutive cycles
     - Both are inserted. The result does not depend on their order.
   * - Rule store
     - ring write of a rule during a solve
     - See the contract on rules above. The first insert of a rule in a packet reads the word, and the packet's later
       inserts of that rule follow the content count and the operator 7 (rule disabled) that it read. The search
       reads the whole word once, after the last insert.
   * - Window line
     - line write and byte-test read in one cycle
     - The write goes first and the read waits a cycle. A byte test reads only lines of its own packet, which are all
       written before the packet's end of packet reaches the slice.
   * - Alert buffers
     - a slice's records and the merger
     - Each slice sends a record only with a credit, so the buffer never overflows. ``alert_ready`` at 0 holds the
       merger, then the buffers, then the searches, and at last the packet stream. It holds ``evt_ready`` only
       behind late ends of packet (see Throughput).

Register ring
-------------

The ring carries 16-bit flits on ``ring_clk``. It runs from ``ring_in`` through the top's stop (hop 0), then the stops
of ``u_slice0`` to ``u_slice3`` (hops 1 to 4), and back through the top to ``ring_out``. Each stop passes a flit on one
``ring_clk`` cycle after it received it, and a flit that no stop holds leaves ``ring_out`` six cycles after it entered
``ring_in``. A message is four flits on consecutive cycles with ``ring_in_valid`` at 1.

.. list-table:: Message
   :header-rows: 1

   * - Flit
     - Request
     - Response
   * - 0
     - ``[15:12]`` hop, ``[11:8]`` operation (1 read, 2 write), ``[7:0]`` tag
     - ``[15:12]`` 0, ``[11:8]`` operation (9 read done, 10 write done, 12 error), ``[7:0]`` tag
   * - 1
     - register address
     - register address
   * - 2
     - write data ``[31:16]``, any value in a read
     - read data ``[31:16]``, or the request's flit 2
   * - 3
     - write data ``[15:0]``, any value in a read
     - read data ``[15:0]``, or the request's flit 3

A stop that receives a request with hop 0 takes it and, once the access is done, sends the response in its place. It
passes every other request with the hop decreased by 1, and every response unchanged. A request that reaches a stop
which is still busy with another request is passed on as a request with its hop decreased by 1 and its other flits
unchanged, so that no later stop takes it, and it comes out of ``ring_out`` as a request. The ring master therefore has
at most one request in flight to each stop. Requests to different stops may be in flight together, since a stop passes
requests for later stops while it is busy. A request that meets a core reset at any time, or that arrives while the core
is in reset, is answered with an error. An error response carries the request's flits 1 to 3 unchanged, for a read as
for a write. A request with a hop over 4 comes out of ``ring_out`` with its hop decreased by 5. A stop sends its
response in a gap between messages, and holds a message that arrives meanwhile for up to four cycles.

Registers of src_top
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ``ID``
     - R
     - 0x5352_0101. Bits 15:8 are the metal revision
   * - 0x0001
     - ``CONTROL``
     - RW
     - bit 0 pause, bit 1 start BIST (reads 0), bit 2 clear counters (reads 0)
   * - 0x0002
     - ``STATUS``
     - R
     - bit 0 paused and empty, bit 1 BIST running, bit 2 BIST done (set until the next accepted start or a core
       reset), bit 3 BIST failed, bit 4 last start refused, bit 5 flow-table sweep running, bit 6 drop seen. The top is
       empty when no packet is in the packet writer or the distributor, every slice context is free, no packet waits
       for its alerts, the merger is empty and no flow-table write is posted. A slot left busy by a packet whose end of
       packet never came does not count. Bit 0 stays 1 while the top's own BIST runs, and a ``FLOW`` access then waits
       for the BIST to end
   * - 0x0003
     - ``BIST_FAIL``
     - R
     - bits 1:0 flow table SRAMs (flow bit 0 = 0, 1), bits 5:2 alert buffers of slices 0 to 3
   * - 0x0004
     - ``EVENTS``
     - R
     - Events and ends of packet accepted on ``evt_``
   * - 0x0005
     - ``PACKETS``
     - R
     - Packets whose last beat was accepted on ``pkt_``
   * - 0x0006
     - ``ALERTS``
     - R
     - Alerts sent
   * - 0x0007
     - ``EVENTS_DROPPED``
     - R
     - Events and ends of packet dropped at the top (flow not valid, or no packet in flight)
   * - 0x0008
     - ``PACKETS_DROPPED``
     - R
     - Packets of flows that are not valid
   * - 0x1000 + flow
     - ``FLOW``
     - RW
     - Write: bit 0 valid, bits 2:1 slice. Both slots are kept. Read: bit 0 valid, bits 2:1 slice, bit 3 slot 0 busy,
       bits 11:4 slot 0 sequence, bit 12 slot 1 busy, bits 20:13 slot 1 sequence

Registers of src_slice
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ``ID``
     - R
     - 0x5352_0102. Bits 15:8 are the metal revision
   * - 0x0001
     - ``CONTROL``
     - RW
     - bit 1 start BIST (reads 0), bit 2 clear counters (reads 0)
   * - 0x0002
     - ``STATUS``
     - R
     - bit 0 idle, bit 1 BIST running, bit 2 BIST done (set until the next accepted start or a core reset), bit 3 BIST
       failed, bit 4 last start refused, bit 5 drop seen. The slice is idle when no packet context is in use and no
       packet is being drained or searched, whether or not window lines are still held
   * - 0x0003
     - ``BIST_FAIL``
     - R
     - bits 3:0 reorder banks, bits 5:4 rule stores, bits 7:6 window SRAMs, bits 15:8 candidate lists of lanes 0 to 7
   * - 0x0004
     - ``EVENTS``
     - R
     - Matches written into the reorder banks
   * - 0x0005
     - ``REGION_DROPS``
     - R
     - Matches dropped at a full reorder region, and late matches of a packet whose context a later end of packet
       closed
   * - 0x0006
     - ``CANDIDATES_LOST``
     - R
     - Candidates replaced or dropped at a full share
   * - 0x0007
     - ``RECORDS``
     - R
     - Records sent to the merger: a hit record for every report that passes its byte test, so a rule's repeated
       hits count, and every rule-incomplete and done record
   * - 0x1000 + 4 x rule + word
     - ``RULE``
     - RW
     - Word 0 is bits 31:0 of the rule word, word 3 bits 127:96. Words 0 to 2 are held in one set for the slice,
       whatever rule they address, and a write of word 3 of any rule writes them with it as that whole rule. A read
       returns that word of the stored rule

Reads of other addresses return 0. Writes to them and to registers marked R are ignored and answered with write
done.

Counters and the drop bit
~~~~~~~~~~~~~~~~~~~~~~~~~

Counters are 32 bits and wrap. Each counts in the cycle in which its event happens. The drop bit of ``STATUS`` (bit 6 at
the top, bit 5 in a slice) is set in every cycle in which a drop counter of its level counts, ``EVENTS_DROPPED`` or
``PACKETS_DROPPED`` at the top and ``REGION_DROPS`` or ``CANDIDATES_LOST`` in a slice, and it stays set until it is
cleared. It is set at any time, also while the level is paused or runs its BIST.

Writing 1 to ``CONTROL`` bit 2 clears every counter of the level and the drop bit. The top clears in the cycle in which
the write is taken, and a slice one cycle later. A drop that falls in the cycle of the clear is lost to the counter and
to the bit alike, so both read 0 afterwards unless a later drop came. A core reset clears the counters and the bit in
the same way, and a drop while ``core_rst_n`` is asserted is neither counted nor seen. A ring reset leaves both as they
are. So after a clear or a core reset, the drop bit reads 1 exactly when one of the level's drop counters has counted
since, which, while no counter has wrapped, is when one of them reads other than 0. A read that is taken in the cycle
of a drop returns the bit and the counters as they were before that drop.

The metal revision in ``ID`` bits 15:8 is 0x00 up to release 1.3 and 0x01 from release 1.4, which adds the drop bit.
Release 1.3 and earlier read 0 in the drop bit's place.

BIST
~~~~

Writing 1 to ``CONTROL`` bit 1 starts a March C- test of every SRAM of that level. The top accepts it only while it is
paused and empty (``STATUS`` bit 0), and a slice only while the top is paused and empty and the slice is idle.
Otherwise, and while that level's BIST runs, the start is refused and ``STATUS`` bit 4 is set until the next start. A
test of the top takes about 20,500 cycles and of a slice about 2,600. It ends with every tested word at 0, so the flow
table and the rules must be loaded again afterwards.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it keeps
   * - ``core_rst_n``
     - every pipeline, packet context, window pointer, candidate search, alert buffer pointer, credit, counter and the
       ``CONTROL`` and ``STATUS`` registers, and both ends of each ring handshake. Afterwards both slots of every flow
       are marked free by a sweep of the flow table, which takes at most 4,200 cycles. ``evt_ready`` and ``pkt_tready`` stay 0 until
       the sweep ends.
     - The contents of the flow table, the rules, the window and the other SRAMs
   * - ``ring_rst_n``
     - every ring stop, both ends of each ring handshake, and a register access in flight. A request in flight is lost,
       with no response, and a write in flight may or may not take effect. An access waiting for the flow table or the
       rule store is dropped and never acts later.
     - All other core logic
   * - both
     - all of the above
     -

Each reset is asserted asynchronously and released through a synchronizer in each level. It must be held for at least
40 ns (10 ``ring_clk`` cycles) so that both ends of every ring handshake see it. While either reset is asserted, every ring
handshake is held at rest. No port takes a transfer while the logic behind it is in reset: ``evt_ready``, ``pkt_tready`` and
``alert_valid`` are 0 from the moment ``core_rst_n`` falls, and ``ring_out_valid`` from the moment ``ring_rst_n`` falls.

The ring windows below count ``ring_clk`` cycles at each stop's own input, which a request reaches ``k`` cycles after it
enters ``ring_in`` for hop ``k``. Cycle 1 is the first rising edge of ``ring_clk`` after the reset's release, or after
the later release where a window counts from both resets. A message that reaches a stop within 6 cycles after
``ring_rst_n`` rises is lost. A request that reaches its stop while ``core_rst_n`` is asserted, or within 8 cycles after
both resets have risen, is answered with an error. A request that reaches its stop 16 or more cycles after both resets
have risen is served, and a ``FLOW`` read waits for the sweep to end. Between 8 and 16 cycles it is either answered with
an error or served.

Ports of src_slice
------------------

The slice's ports face the top's spine. ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``,
``test_mode``, ``scan_in``, ``scan_out``, ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid`` and ``ring_out_data``
are as at the top. Every other input and output of the slice is a register at the slice's edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dist_valid``, ``dist_data``
     - in
     - 1, 52
     - A match or end of packet for this slice. ``dist_data[42:0]`` is ``evt_data[42:0]``, ``dist_data[50:43]`` the
       packet's window base line, and ``dist_data[51]`` is 1 if the packet's first beat was written before the event
       was steered
   * - ``dist_credit``
     - out
     - 1
     - One pulse for each packet context freed. The slice has 4, and the top counts them. A context freed with a pulse
       can be opened again from the fifth cycle after the pulse at the latest
   * - ``dist_end_credit``
     - out
     - 1
     - One pulse for each end of packet that the drain takes from the slice's close queue, which has 16 entries
   * - ``dist_paused``
     - in
     - 1
     - The top is paused and empty, so the slice may start its BIST
   * - ``win_valid``, ``win_line``, ``win_data``
     - in
     - 1, 8, 256
     - A window line write, with bytes not kept already at 0
   * - ``win_start``, ``win_user``
     - in
     - 1, 20
     - The write is a packet's first beat, whose line is the packet's base, and ``win_user`` is its ``pkt_tuser``
   * - ``win_last``
     - in
     - 1
     - The write is a packet's last beat
   * - ``win_release_valid``, ``win_release_lines``
     - out
     - 1, 8
     - A number of window lines freed, 0 to 255, once for each finished packet
   * - ``hit_valid``, ``hit_data``
     - out
     - 1, 48
     - A record: ``alert_data[47:0]``, with kind 3 for the done record that ends each packet, whose bit 45 says that the
       packet is incomplete
   * - ``hit_credit``
     - in
     - 1
     - One pulse for each record read from the slice's alert buffer. The slice starts with 256 credits

A slice opens a packet context for a flow and sequence at whichever comes first of the packet's first beat on ``win_``
and its first match or end of packet on ``dist_``. The top reserves a context for a packet before it accepts the
packet's first beat, and it accepts no further beat until the slice of that packet is known, so a slice always has one
free. Every match and end of packet that reaches a slice belongs to a packet whose first beat the top has accepted. The
slice may send the credit four cycles before the last read of the freed context's bank is issued, so the first beat or
match of a packet admitted on that credit must reach the slice's ports no sooner than the fourth cycle after the pulse.
The top's shortest path takes seven. A context is closed by its end of packet, or, if that never comes, by the end of
packet of a packet that started after it in the same slice. A match or end of packet with ``dist_data[51]`` at 1 reaches
the slice after the packet's first beat, so if it finds no context, a later end of packet has closed the packet's
context. It opens none. Such a match is dropped and counted, and such an end of packet gives a done record with bit 45
set, in its order among the slice's ends of packet, and frees no window line. Each end of packet that reaches a slice
gives exactly one done record. The merger turns a done record with bit 45 set into a packet-incomplete alert, drops a
hit record whose rule equals the last record sent for the same packet, and sends the rest.
