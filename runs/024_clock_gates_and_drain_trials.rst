Run 024, clock gates and the drain, tried and not taken
=======================================================

Two RTL changes after freeze were worked out on copies of the RTL of 84da04e and judged there. Neither is on main:
the RTL stays at 84da04e, and the figures of this record come from those copies.

Clock gates
-----------

Reason: run 018's split, where the clock tree ahead of the gates and the registers on ungated clocks draw 13.6 of the
slice's 18.0 mW, with 5,589 of the slice's 17,311 registers and 3,371 of the top's 3,595 on ungated clocks.

Every group of registers that loads under an enable was put behind a ``clock_gate`` wrapper with its test enable on
``scan_en``: the hit queue's entries (one gate each), the merge and scan queues, the byte test's seven stages, the
lanes' insert buffers, search state and pending rows, the rule word, the slice and top registers, the ring stops and
the BIST marches, and at the top the flow-table write buffers, the spine's window stages, the input beat, the
ticket queue and the merger's pointers. Registers that copy a port or an SRAM every cycle (the distributor, the
spine's event stages and the slice's window input flops) were left ungated, because a gate there would change their
values.

.. list-table:: At synthesis
   :header-rows: 1

   * - Figure
     - Slice, 84da04e
     - Slice, gated
     - Top, 84da04e
     - Top, gated
   * - registers
     - 17,311
     - 17,310
     - 3,531
     - 3,533
   * - behind a gate
     - 11,722 (67.7%)
     - 15,504 (89.6%)
     - 224 (6.3%)
     - 2,445 (69.2%)
   * - clock gates
     - 167
     - 256
     - 5
     - 51
   * - cells
     - 72,769
     - 71,507
     - 14,458
     - 14,042

Each netlist was proved equivalent to its own RTL, and the bench passed all eleven runs. A proof of the gated
netlists against the RTL of 84da04e ended undecided at both levels, after it had found one real difference in an
earlier version (a beat taken in a reset cycle, hidden by a reset on the spine's strobes, which were then left
without reset). The layout of the gated slice, with the routing of run 020, failed at the final report: the
extraction found 77 places where a net touches another net's metal after the routed repair, and kept no
parasitics. The cause was not found in this session, so the change was not taken, and neither the power split nor
the ratio was measured on gated netlists. By the split, the gates would lower the fixed part of both workloads
alike, and with the virus of run 022 switching less than the sustained run the ratio would stay below 1.0 (an
estimate).

Drain and contexts
------------------

Reason: sustained events below 1000 per 1000 cycles at seeds 5, 7, 8, 9, 15, 16, 17 and 21 (run 018).

``evt_ready`` never goes low at any seed. The cycles are lost with ``evt_valid`` low: every admitted packet has
ended and the next first beat waits at ``pkt_tready``, because one slice has no free context. At seed 5, slice 1
drains a 1,500-byte packet with 49 bank reads, one a cycle, while its other three contexts fill, and the freed
context's credit takes 5 more cycles to reach the packet writer. At seed 21, lane 7 holds its inserts while it
still solves, the drain's in-order insert queue fills behind one of them, and bank reads stop for about 60 cycles.

A trial changed the drain and the ingress, keeping the four 256x64 reorder banks: the drain offers the oldest insert
whose lane is ready, the ingress sends its credit from the freed context one cycle sooner, and a bank is released
when at most 6 reads remain and all fit the drain's event queue, which grew from 4 to 12 entries. With it all 24
seeds gave 1000.0 and the bench passed every run. It was not taken, for these reasons:

- the slice's netlist could not be proved equivalent to its own RTL (the proof ended undecided with 43 registers
  without a partner);
- synthesis estimated a new drain path at -179.7 ps against -126.4 ps for the frozen RTL;
- the early release changes the slice's ports (``dist_credit`` comes 5 cycles before the freed bank is read out) and
  rests on the top taking at least 9 cycles from a release to the next packet's context lookup, which was read from
  the RTL but not checked by a test at the final lead of 6;
- the plan's changed section was not reviewed.

The insert queue alone brought seed 21 to 1000.0, and the insert queue with the earlier credit left 999.0 at five
seeds, 998.8 at seed 7 and 998.0 at seed 17.
