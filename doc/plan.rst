Antibesa-SRC design plan
========================

Antibesa-SRC is the signature rule correlator of a 200G inline IPS processor. It takes match events from the pattern
matcher and the packet bytes that were matched, checks the distance and within constraints between the contents of each
multi-content rule and the rule's byte test, and sends one alert per rule hit per packet, in packet order. It is built on
ASAP7 as a top level, ``src_top``, with four identical hardened slices, ``src_slice``. What is seen at the ports and
registers is specified in the interface specification. This document gives the structure, the sizes, the floorplan, the
clocking and the budgets, and how each figure was derived.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Levels
     - ``src_top``, ``src_slice``
   * - Slice instances
     - ``u_slice0`` (southwest, MX), ``u_slice1`` (northwest, R0), ``u_slice2`` (northeast, R0), ``u_slice3``
       (southeast, MX)
   * - Clocks
     - ``core_clk`` (1.11 GHz, period 0.9009 ns), ``ring_clk`` (250 MHz, asynchronous)
   * - Modes
     - ``func``, ``shift`` (scan shift, both clocks at 10 ns)
   * - Memory wrappers
     - ``sram_2048x39``, ``sram_256x64``, ``sram_64x256``, ``sram_256x128`` around the kit macros ``fakeram7_2048x39``,
       ``fakeram_256x64``, ``fakeram7_64x256`` and ``fakeram_256x128``

Data flow
---------

Events enter on the west edge and are looked up in the flow table, which gives the flow's slice and the window base of
the packet. The distributor steers each event down the spine to its slice. Packet beats enter beside them, and the packet
writer stores each beat as one 32-byte line of the slice's packet window. In the slice, events are bucketed by packet and
by offset quarter in a reorder bank. When the packet ends, its bank is drained into the candidate lists of the solver
lanes, which search every rule that has candidates. Each chain found is byte-tested against the window, and the slice
sends the packet's records, in ascending rule order, up the spine to the merger. The merger takes the packets in the order
in which they ended and sends the alerts on the east edge.

Event path
~~~~~~~~~~

An event reaches its reorder bank exactly seven edges after it is accepted, and nothing after the input register can
stall it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - event input register
   * - 2
     - flow table SRAM read
   * - 3
     - bypass compare, slot select, steer, and the spine register west
   * - 4
     - spine register at the middle of the spine
   * - 5
     - slice ``dist_`` input register
   * - 6
     - context lookup, bank and address
   * - 7
     - reorder bank write

Events never wait inside this path, because every reason to wait was moved to the packet stream. The flow table gives
events the first access in every cycle. A packet start that finds no free cycle shares the read of an event of the same
flow, and after 8 cycles takes the next cycle, for which ``evt_ready`` is 0. The packet contexts that an event needs are
reserved by the packet writer before the packet's first beat is accepted, and a full reorder region drops the match
instead of holding the link. The base of a packet whose start has not yet written the flow table is the window pointer
of its slice, which the packet writer does not move until the start is written, so the distributor takes it from there.

Packet contexts and windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has four packet contexts, one reorder bank each. The packet writer accepts a first beat only while every
slice has a free context, and takes the context of the flow's slice when the start is resolved. The slice opens the
context at whichever comes first of the first beat on ``win_`` and the first event on ``dist_``, and frees it with a
``dist_credit`` pulse once the drain, which is reading that context, is sure to issue the last reads of its bank in the
next six cycles (see the drain below). The writer accepts no further beat until the start is resolved, so two packets
never count on one free context. The first beat is accepted before the flow table is read, so the writer cannot yet tell
which slice the packet needs, and it asks every slice for a free context. This costs throughput only while one slice
holds all four of its contexts. The writer also accepts a first beat only while fewer than 45 packets wait in the ticket
queue, which is 64 deep, because done records held in the alert buffers keep their tickets while ``alert_ready`` is 0. A
slice drains a closed context only once the packet's last beat has been written into its window (``win_last``), so the
byte tests never depend on how long the packet start waited for the flow table.

The window of a slice is 256 lines of 32 bytes, written as a ring. When a slice sends the done record of the packet with
base ``b``, it frees the lines from its free pointer up to ``b``, so each packet's lines are held until the next packet of
that slice is finished. Lines of a packet whose end of packet was lost are freed in the same way, and the release never
depends on the length that an end of packet claims.

A packet whose context a later end of packet closed may still send its own end and matches. The slice cannot keep every
such packet, since any number of them can wait, so the distributor marks each event that it steers after the packet's
first beat was written (``dist_data[51]``). The beat and the event take equal paths to the slice, so a marked event
that finds no context belongs to a closed packet, and an unmarked one opens or joins the context as before. A marked
end of packet without a context gets a close-queue entry of its own, which frees no line and gives an incomplete done
record in order. Such ends are bounded by the top, not by the contexts. The slice pulses ``dist_end_credit`` for each
end that the drain takes, and the distributor counts for each slice the ends sent and not yet returned. It holds
``evt_ready`` before that count, with the ends still in its stages, could pass the slice's 16-entry close queue, and
likewise for the 64-entry ticket queue. Ends that find their contexts are at most four a slice, so the hold acts only
behind late ends.

The hold must not wait on the late end that would free it. A close-queue entry of a context waits for the packet's last
beat, and a packet whose start waits for the slot of an earlier packet of its flow gets no beat written until that
earlier packet's end comes. An end of packet that comes in that state has broken the end-of-packet order, and queued, it
could hold the queue behind it while the end that frees the slot waits at ``evt_ready``. The distributor therefore drops
it. Every other context in the queue waits only for beats that need no event.

Drain
~~~~~

The drain takes closed contexts in the order of their ends of packet. When it takes a context it copies the four quarter
counts and their sum, and the solve control copies the flow, sequence, base, last offset and incomplete bit into the
descriptor of the lane buffer. Nothing that the drain, the lanes or the done record need is read from the context after
that cycle. The drain reads one event a cycle from the context's bank, quarter by quarter and skipping empty quarters.
The next context is taken in the cycle of the last read of the one before, so its first read follows in the next cycle.
A context without events, and an end of packet without a context, still take one cycle of the drain and one fill of a
lane buffer, and each gives its done record.

Each event waits in a 12-entry queue for its rule word, which comes back three cycles after the rule store's grant.
The rule store grants the ring, the dispatch and the eight lanes in turn, so the dispatch waits at most nine cycles for
a grant, and it is granted in every cycle in which no other unit asks. The event then goes into an 8-entry insert queue
toward its lane, with the word's content count and a bit for operator 7 (rule disabled), and one insert a cycle leaves
for the lanes. The candidate row keeps the count and that bit from the packet's first insert of the rule. A row whose
first insert found the rule disabled takes no candidate, and a content index past the count is ignored, so all of a
packet's inserts of a rule follow one read of the word. A 1,500-byte packet of the sustained mix brings about 49 events, so it holds the drain for 49 cycles.

Because the packet writer needs a free context in every slice, a slice that drains such a packet while its other three
contexts take packets that started meanwhile stops all first beats, and once every admitted packet has ended the event
stream runs dry. On the sustained run this, and the lane hold described below, cost 5 to 14 cycles of the 4,096-cycle
window at 8 of seeds 1 to 24 (996.6 to 998.8 events per 1,000 cycles). The slice therefore hands its context back as
early as the bank allows.

.. list-table::
   :header-rows: 1

   * - Step
     - Release at the last read
     - Early release
   * - bank released, for a 49-event packet
     - with read 49
     - with read 44
   * - ``dist_credit`` after the release
     - 2 cycles
     - 1 cycle
   * - free context seen by the packet writer, after read 49
     - 5 cycles
     - 1 cycle before it

Only the context that the drain is reading can be released early, so a closed context that waits for its turn or for its
last beat keeps its bank. The release comes in the first cycle in which at most six of its reads are left and the event
queue has room for each of them. The room counts the entries in use and the reads already on their way from the bank
(``read_valid`` and the cycle after it). From then on only these reads take entries, so each of them finds room whatever
the lanes and the rule store do, and they are issued in consecutive cycles. Up to four entries in use give the release
with six reads left, and each entry beyond that moves it one read later. With nine in use it comes with the last read,
and the credit still leaves one cycle sooner than in the first column of the table above. The drain raises
``release_pending`` from the cycle after the release until the last read has been issued, and the ingress keeps that
context out of its free set while the signal is high. Counted from the release, in cycle 0:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - ``dist_credit`` pulse
     - 1
   * - packet writer sees the free context
     - 4
   * - last read of the bank issued
     - 5 at the latest
   * - context can be opened again
     - 6 at the latest
   * - first beat or first event of a packet admitted on the credit at the context lookup
     - 9 at the earliest

A context holds the drain for at least one cycle, so the drain releases at most one context a cycle. The ingress can
free a stale context in the same cycle, and it counts every freed context and sends the credits one pulse a cycle, so
none is lost. It checks the order above with two assertions. One fails if a bank is written while its reads are still
pending, the other if a packet needs a context while the only free one still waits for its reads.

The insert queue keeps age order but offers the oldest insert whose lane was ready in the cycle before. A lane that is
still solving a buffer holds the inserts of the next fill of that buffer, and with a plain queue such an insert stopped
the inserts for every other lane behind it, then the bank reads. At seed 21 a slice held all four contexts for about 60
cycles that way while lane 7 finished its solve. Inserts for one lane still leave in their order. The next offer is
worked out from registered state for both outcomes of the handshake, because ``insert_ready`` comes late through the
lanes, and the handshake only chooses between the two. The queue is shared by the lanes, so once eight inserts for one
held lane are waiting in it, the rule reads and then the bank reads stop until that lane has finished its solve, as
with a plain queue.

The end of a fill is a signal of its own (``fill_end``) to every lane. The drain gives it once it has read the last
event of the buffer's context and every event read for that buffer has been dropped or taken by its lane, and fills
end in the order in which they began. No lane therefore sees the end of a packet before its last insert of that packet,
whichever lane's insert was the last to be read and whether or not that event was dropped.

The drain is idle only while it reads no context and no fill is open, and a fill stays open until every event read for
it has left the drain. A freed context alone does not show that its bank is idle. The BIST of a slice starts only while
the slice is idle and the top is paused and empty, and the top is empty only once no packet holds a ticket, so a march
never meets a pending bank read.

Units
-----

.. list-table:: Top
   :header-rows: 1

   * - Unit
     - Job
     - Memories
   * - input registers
     - port flops on the west edge
     -
   * - flow table
     - 4,096 entries split by flow bit 0, each {valid, slice, two slots of busy, sequence and base}
     - 2 x ``sram_2048x39``
   * - distributor
     - lookup with bypass, slot select, steering, busy clear at end of packet, ticket queue
     -
   * - packet writer
     - packet start, context reservation, window lines, base write, beats to the slice
     -
   * - spine pipeline
     - two register stages each way between the west column and the slices
     -
   * - merger
     - packets in ticket order from the slices' alert buffers, dedup per rule, alerts
     - 4 x ``sram_256x64``
   * - ring stop, registers, BIST
     - configuration, counters, flow table access, flow-table sweep after reset, march test of the top's SRAMs
     -

.. list-table:: Slice
   :header-rows: 1

   * - Unit
     - Job
     - Memories
   * - ingress
     - ``dist_`` and ``win_`` input registers, four packet contexts
     -
   * - reorder banks
     - one bank per context in four 64-entry regions by offset bits 11:10
     - 4 x ``sram_256x64``
   * - drain and dispatch
     - drains a closed context in quarter order, skipping empty quarters, reads each event's rule, sends it to its lane
       past inserts held by busy lanes; the next context's first read follows the last read of the one before
     -
   * - rule store
     - 256 rules of 128 bits, one arbiter for the ring, the dispatch and the lanes
     - 2 x ``sram_256x64``
   * - solver lanes, 8
     - sorted candidate rows and the depth-first search, one chain-element check per cycle, a queue of 8 records and
       4 row starts toward the merge
     - 1 x ``sram_64x256`` each
   * - hit output
     - merge of the lanes' records in rule order, byte test, records to the merger, window release
     - 2 x ``sram_256x128``
   * - ring stop, registers, BIST
     - rule programming, counters, march test of the slice's SRAMs
     -

Lane solve
~~~~~~~~~~

Rule ``r`` belongs to lane ``r mod 8``, row ``r div 8`` of the buffer. A buffer holds 32 rows, so one lane's
``sram_64x256`` holds two buffers, one filling while the other is solved. A buffer can take its next fill while the
lanes are still solving it, and each lane then holds the inserts for that buffer until its own rows are solved, so a
slow lane delays only its own inserts. With 8 lanes every slice holds all 256 rules.
LANES = 9 would also hold them, but rule numbers would no longer split on bits, so the plan uses 8. The accepted range
of 3 to 9 lanes is met at 8.

The loop register is the search anchor. Each slot's bounds, ``e - within`` and ``e - distance`` of its own content's link,
are computed when the row is loaded, so the loop holds sixteen pairs of 13-bit compares against the anchor, the live and
content masks, a 16-way first-hit select and a 12-bit one-hot mux back into the anchor. A check either advances, reports a
chain and marks its last candidate dead, or marks the anchor dead and backs up. Each slot is advanced into at most once
and marked dead at most once, so a row of 16 slots takes at most 48 checks, starts included.

A slice takes a new packet only when one of its four contexts is free, and a context is held until its packet has been
drained into the lanes. With a rule base spread over all lanes, a packet of the sustained workload touches about seven
rules in four to five lanes. Each lane therefore queues 8 records and 4 row starts, so that it searches ahead of the
merge, which takes records in rule order, and the next packet's fill and the rule word of its first row are taken while
the current packet is solved. The solve then takes about 30 cycles a packet, where the sustained mix at one event a
cycle brings each slice a packet about every 56 cycles. Where one slice drains a packet of about 50 events while its other
contexts wait, first beats still wait and the event stream can run dry for a few cycles.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate in the plan
     - Measured (run 028)
   * - solver lane
     - 6,000 cells
     - not counted apart
   * - rest of the slice
     - 22,000 cells
     - not counted apart
   * - slice at LANES = 8
     - 70,000 cells, 16 SRAMs
     - 69,256 cells at synthesis, 16 SRAMs
   * - top's own logic
     - 30,000 cells, 6 SRAMs, corrected to about 14,000 cells
     - 13,846 cells at synthesis, 6 SRAMs
   * - all levels
     - 310,000 cells, 70 SRAMs
     - 290,400 cells as placed and routed, 70 SRAMs

The cell counts measured at each synthesis are recorded in the run table. The top's own logic came to less than half
of its estimate at the first synthesis, so its estimate was corrected to about 14,000 cells and the total to about
290,000. No logic was added at either level to reach an estimate, and none was cut.

Floorplan
---------

Utilization is standard-cell area plus macro area over core area, and the top counts the four slices as macros. Both
outlines are set from the measured areas at 63% utilization with a 2:1 aspect, so the core width is
``sqrt(2 * area / 0.63)``.

.. list-table:: Macro areas
   :header-rows: 1

   * - Macro
     - Size (um)
     - Per slice
     - At the top
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 6
     - 4
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 2
     -
   * - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 8
     -
   * - ``fakeram7_2048x39``
     - 20.33 x 166.60
     -
     - 2

A slice has 19,471 um2 of macros and the top 9,583 um2 of its own. With about 0.2 um2 per cell, the plan's 70,000 cells
give 33,471 um2 and a slice of about 326 x 163 um, and the top about 851 x 426 um. The outlines in use are set from the
measured areas and recorded in the run table.

The slice's ports all lie on its south long edge, which faces the spine, with ``core_clk`` at the middle. u_slice0 and
u_slice3 are placed MX, so their port edges face the spine from below. The lanes fill the north half as tiles, with each
pair of candidate SRAMs placed R0 and MY so that their pin edges face the two lanes between them. The reorder banks and
rule stores stand at the west and east ends near the port edge, and the window SRAMs beside the byte test. Macro pins are
on M4 at one side edge, so macros are R0 or MY only.

The top places the four slices in two rows toward the southwest, with a channel of at most 12 um between the west and
the east slice of each row. The spine, about 40 um high, runs between the rows and holds the spine pipeline, the centre of
the clock trunk and the top's ring stop. The west column, about 45 um wide, holds the input registers, the two flow-table
SRAMs upright and stacked with their pins facing east, and the packet writer. The east column holds the four alert
buffers, the merger and decap. ``evt_`` and ``pkt_`` pins are on the west edge, ``alert_`` pins on the east edge,
``ring_``, scan and reset pins on the south edge, and ``core_clk`` at the southwest corner.

Clocking
--------

``core_clk`` runs every datapath and ``ring_clk`` only the ring stops. Each register access crosses into ``core_clk``
through a toggle handshake with two-flop synchronizers.

Insertion delay is at most 650 ps and skew at most 120 ps across all registers of all levels. A repeated M6 or M7 trunk
costs 0.40 to 0.47 ps/um at the slow corner. u_slice2's clock pin lies about 750 um from the port, which is 300 to 353 ps,
so the split is 360 ps from the port to a slice's clock pin and 270 ps inside a slice, with 20 ps left. The trunk runs
north from the southwest port through the west column and then east along the spine to its centre, and from there an H
reaches the four slice clock pins and the top's own leaf clusters. It does not run through the narrow channels. The top's
own leaves are delayed to the slices' arrival. The slice tree uses M5 for its clock wires.

Resets and test
~~~~~~~~~~~~~~~

Resets are asserted asynchronously and released through a synchronizer in each level. Inside the design they are
synchronous, because no ASAP7 scan flop has an asynchronous reset. Each level has four synchronizers: core, ring, and one
for each end of the ring handshake, which takes both resets so that the two ends always restart equal. The synchronizer
flops are the only non-scan flops, and ``test_mode`` bypasses them. Each level has 15 ``core_clk`` scan chains and one
``ring_clk`` chain, stitched by location. Top chain ``k`` runs through the top's segment ``k`` and then chain ``k`` of
u_slice0 to u_slice3, with a lockup latch at each partition boundary. Within a column, the second stitch keeps the flops
of each gated clock together, because a link between two gates meets the skew between their branches on a scan input,
whose hold check applies in every mode.

Clock gating
~~~~~~~~~~~~

Every group of registers that loads under a common enable is clocked through a ``clock_gate`` wrapper, with its test
enable on ``scan_en``. That covers the queue and FIFO entries (the hit queue, ingress and drain queues, merge and scan
queues), pipeline records, the lanes' insert buffers, search state and pending rows, the rule word, the register files,
the ring stops and the BIST marches, and at the top the flow-table write buffers, the spine's window stages, the ticket
queue and the merger's pointers. Registers that take a port or an SRAM output in every cycle stay on the free clock. So
does the top's input beat register, although it loads under an enable, because that enable comes from ``pkt_tvalid`` in
the same cycle and would have to reach a gate whose clock arrives about 250 ps before the registers' clock.

.. list-table:: Registers behind a clock gate, at synthesis
   :header-rows: 1

   * - Level
     - Registers
     - Behind a gate
     - Clock gates
   * - ``src_slice``
     - 17,508
     - 16,502 (94.3%)
     - 293
   * - ``src_top``
     - 3,533
     - 2,167 (61.3%)
     - 50

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a small change of function after the base layers are made
can be done in metal alone. They stand in clusters, one at each point of a 40 um grid over the core, and are placed and
fixed before global placement, so that the placer works around them. A grid point that falls on a macro or a blockage
is moved to the nearest rows that hold a whole cluster, and dropped where those lie more than 20 um away.

Every cell of a level must lie within 45 um of a cluster's centre. An x1 spare gate takes about 50 ps more at SS to
drive 45 um of M2 or M3 (about 8 fF) than a short wire, which is about one more gate. A change of four gates with a wire
from the logic to the cluster and one back then costs about six gate delays, or about 280 ps of the 900.9 ps cycle,
which the ring stops' register paths and most control paths can give. The grid leaves the farthest row site about 34 um
from a cluster in a slice and 42 um at the top, where the north strip's upper rows are farthest, and the floorplan check
measures the farthest placed cell.

.. list-table:: One cluster, 28 cells in two rows, 3.4 um2
   :header-rows: 1

   * - Cells
     - Count
     - Serves
   * - ``SDFHx1``
     - 2
     - a status or state bit. The design's reset is synchronous, so its reset term is built from spare gates at its D
       input, as for every other register
   * - ``NAND2x1``, ``NOR2x1``, ``NAND3x1``, ``NOR3x1``, ``AND2x2``, ``AND3x1``
     - 2, 2, 1, 1, 1, 1
     - a decode of an address or a state
   * - ``AND4x1``
     - 2
     - a wide decode. Four of them compare a 16-bit register address against a constant from the address flops'
       inverted outputs
   * - ``OR2x2``, ``OR3x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 2, 1, 1, 1, 1, 1
     - a term added to a read-data bit or a next state
   * - ``AO22x1``
     - 1
     - a two-input mux with a spare inverter on its select, because the kit has no mux cell
   * - ``XOR2x1``
     - 2
     - a bit compare, or the step of a counter bit
   * - ``INVx1``
     - 2
     - a polarity, or the true output of a scan flop, which has only ``QN``
   * - ``BUFx4f``
     - 1
     - a long net, or a timing fix of a changed path
   * - ``TIELOx1``, ``TIEHIx1``
     - 2, 1
     - the low tie of each row, which holds every spare input of the row, and a constant 1 for a change

A spare flop's ``D`` is tied low, ``SE`` is on ``scan_en``, and ``SI`` and ``QN`` are stitched into a scan chain with
the other flops. Its clock pin is on ``core_clk`` before the tree is built, so the tree gives it a branch and using it
needs neither a new scan link nor a change to the tree. The scan shift test flushes those chains with the spare flops in
them. Every input of a spare gate is on one of its cluster's tie cells and every output is open. The gates and tie nets
are marked so that no repair sizes, moves, buffers or removes them, and the flops from the end of the tree on, since
the tree builder makes no branch to a register it may not touch. A cluster and its cells are named
``spare_<column>_<line>_<kind>_<index>``, by the grid point's column and line, and the tie nets
``spare_<column>_<line>_low0`` and ``low1``, so that reports and the sign-off's checks name them.

.. list-table:: Spare cells by level, at placement (run 029)
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area
     - Utilization without and with them
   * - ``src_slice``
     - 25
     - 700, 1.0% of the cells at synthesis
     - 85 um2, 0.7% of the standard-cell area
     - 64.3% and 64.4%
   * - ``src_top``
     - 95
     - 2,660, 19.2% of the cells at synthesis
     - 321 um2, 9.0% of the standard-cell area
     - 63.2% and 63.3%

The top's clusters follow the area of its rows, not its logic. Its rows fill the spine, the west and east columns and
the north strip, but hold only about 3,500 um2 of cells, so its spare cells are a large share of its own cells and a
small share of its core (0.1 points of utilization).

Power grid and IR drop
----------------------

The limit is 3% per rail at 1.25 times the power-virus power. Static drop is linear in current, so that is 2.4% at the
virus power itself. It is shared as 1.6% for the top (bump to slice pin and to top cells) and 0.8% for a slice (its pins
to its cells). Every drop figure rests on the SRAMs' powers and is an estimate.

The sign-off's power check, whose ``power_mw`` feeds its IR runs, counts each SRAM at the power that the kit's
Liberty tables give for the simulated accesses and adds the requirements' estimate (3.0 mW for a 2048x39, 2.8 mW for a
256x128, 1.6 mW for a 256x64 or 64x256) on top. Under the virus of run 018 that was 49.7 mW by Liberty and 28.0 mW of
estimates in a slice, beside 17.5 mW of standard cells, so ``power_mw`` was 95.2 mW where the requirements' basis
(standard cells and the estimates) gives 45.5 mW. Static drop falls at every node when any sink current falls, so the
sign-off's drop is an upper bound of the drop on the requirements' basis, and the limits are judged on it. The
project's power-ratio check counts standard cells only, as the virus target is defined.

Slices have M1/M2 rails, M5 straps at a 2.7 um pair pitch, M6 straps at 5.4 um and M4/M5 grids over the macros. The
rails end at the macros' halos, and M5 at half the M6 pitch keeps the last cell of a row within 2.7 um of rail from a
via. The top adds M7 straps (0.544 um, 10.368 um pair pitch) that cross every slice at the same places, because the
slices stand a whole number of M7 pitches apart. A slice's supply pins are exactly those landings, 901 for each rail,
so the slice's own IR run is fed only there and its 0.8% includes the spread along its M6 straps, and the top draws
each slice's current over the whole slice. The top's own rows have the slices' M1/M2 rails and M5/M6 straps. Each
alert buffer at the east edge, 45 to 60 um from the last VDD bump column, has a denser grid of its own: M5 0.216 um
at 1.8 um, M6 0.576 um at 2.7 um and M7 at 2.592 um, joined from M2 up to M8.

Above M7 the top fills M8 and M9 with 2 um straps, the widest that the layers allow, 1 um apart, VDD and VSS
alternating. M8 runs east and west at a pair pitch of 6 um. M9 runs north and south at a pair pitch of 100/15 um, so
that a strap of the right net lies under every bump column. The bumps form one array at 50 um pitch, in columns that
alternate VSS and VDD from x = 26.36 um and rows from y = 25 um. Each bump is modelled as a 20 um pad over three M9
straps of its net, fed at three points on each.

The mesh follows from the current that it carries. At the virus power each slice draws about 130 mA, about 2.5 uA per
um2, and a VDD bump feeds 100 x 50 um. M8 then carries the current up to 50 um east or west at 0.2 ohm/um per strap,
about 4 mV at a strap every 6 um. The three M9 straps under a bump carry its 12.5 mA up to 25 um north or south, at
most about 5 mV more, and less where the other M9 straps take a share through M8. Together that is within the 11.2 mV
of the top's 1.6%.

Power virus
-----------

The power virus is the workload of every power and IR figure. It must draw at least 1.3 times the standard-cell power
of the sustained workload. Both are measured on each level's final netlist at the typical corner with extracted
parasitics, over a window of each run:

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Length
   * - sustained
     - the 4,096 cycles that the bench measures for its event and packet figures
     - 4,096 cycles
   * - virus
     - from ``FIGURE virus_window_start_ns`` to ``FIGURE virus_window_end_ns``, after the rules and flows are
       programmed over the ring
     - 13,991 cycles of a 47,415-cycle run

The virus programs 64 one-content rules in each slice, 8 in each lane, each with a four-byte test at a random offset,
and 256 flows over both flow-table halves. The operators are taken in turn, and each test value is chosen so that
random bytes pass it (less and greater against a value near the far end of the range, any bit against a value with a
bit in every byte), apart from equal, whose field the packet carries. Every packet of 2,048 random bytes carries each
rule once at a random end offset, so each match loads a row, completes its chain, reads the window for its byte test
and gives an alert, and the merger drops none. The event link carries an event in every cycle of the window and the
alert link an alert in about 94% of them. A row gives at most about two checks an event, whether it holds one
candidate or sixteen, so with one event a cycle for 32 lanes a lane checks in at most about 6% of the cycles. Rules
of four contents whose rows take their whole search (run 022) switched less, because most of the switching follows
row loads and byte-tested hits per event, and a 16-slot row gives one of each for 16 events.

The ratio is not reached at either level. The clock tree ahead of the gates and the registers on ungated clocks draw
the same in both workloads, and the part that follows the workload is bounded by the event link, which the sustained
run also keeps busy in every cycle. The figures are in the run records and the target is listed as a miss.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS with OCV and uncertainty
   * - ``evt_`` inputs and ``evt_ready``
     - 405 ps outside, so about 440 ps to the port register
   * - ``pkt_`` inputs and ``pkt_tready``
     - 450 ps outside
   * - ``alert_`` outputs and ``alert_ready``
     - 360 ps outside, launched from or captured by a port register
   * - ring ports
     - 2.0 ns at 4 ns
   * - SRAM
     - clock to output 218 ps and setup 50 ps, plus the 10% derate of a typical-only view
   * - spine stage
     - at most about 400 um of buffered wire in one cycle

Every ready signal is a register output or input, so each handshake meets its link's budget on one side of a flop.
