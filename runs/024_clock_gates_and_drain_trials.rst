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
extraction found 77 nets touching another net's metal and kept no parasitics.

The shorts came from detailed routing, which ended with 87 violations (46 shorts, 44 of them on M6) at the pin edges
of lane SRAMs 2 to 5, and the routed repair carried them on. Global routing had ended with 1,114 tracks of overflow
against 6 for the ungated netlist. In the gated placement the lanes' field FIFO registers spread over the height of
the SRAMs (mean height 118.0 um against 71.5 um), and the narrow channels between facing SRAM pin edges filled with
2,715 cells against 2,004, of them 1,253 hold buffers against 366, most on scan inputs, whose hold checks in the
kit's scan flops have no condition on the scan enable. Why the gated placement moves those registers was not found.
A halo of 3 um beside the macros' rows, in place of 2 um, routed the gated slice without violations:

.. list-table::
   :header-rows: 1

   * - Slice
     - Ungated, halo 2 um
     - Gated, halo 2 um
     - Gated, halo 3 um
     - Ungated, halo 3 um
   * - global-route overflow (tracks)
     - 6
     - 1,114
     - 217
     - 240
   * - router violations
     - 0
     - 87
     - 0
     - 0
   * - routed wire (um)
     - 1,098,345
     - 1,268,556
     - 1,285,940
     - 1,260,776
   * - setup at SS / hold at FF, sign-off's slack check
     - +52.0 / +12.8 ps
     - not reached
     - +41.9 / +10.6 ps
     - +30.1 / +10.2 ps

The wider halo costs the ungated slice 22 ps of setup and 15% more wire, so it was not taken with the frozen RTL.

``scripts/power_ratio.py`` was run on the gated slice with the 3 um halo and the virus of run 022, beside the ungated
slice of run 025 (typical corner, mW):

.. list-table::
   :header-rows: 1

   * - Class
     - Ungated, sustained
     - Ungated, virus
     - Gated, sustained
     - Gated, virus
   * - clock buffers ahead of the gates
     - 5.78
     - 5.78
     - 3.50
     - 3.50
   * - clock buffers behind them
     - 0.23
     - 0.16
     - 0.83
     - 0.40
   * - clock gates
     - 0.07
     - 0.07
     - 0.13
     - 0.11
   * - registers on ungated clocks
     - 7.78
     - 7.71
     - 2.68
     - 2.68
   * - registers behind a gate
     - 0.59
     - 0.40
     - 1.41
     - 0.75
   * - other cells
     - 3.70
     - 3.04
     - 3.72
     - 3.18
   * - total
     - 18.2
     - 17.2
     - 12.3
     - 10.6

The gates take 5.9 mW off the sustained run and 6.6 mW off the virus, so the ratio falls from 0.94 to 0.86, as the
split of run 018 foretold. The gated RTL and the layout of the gated top were not carried to sign-off in this
session.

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
