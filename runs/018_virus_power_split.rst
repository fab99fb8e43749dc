Run 018, where the standard-cell power goes, and the sustained seeds on the frozen RTL
=====================================================================================

The power virus draws less standard-cell power than the sustained workload (run 017: 0.99 at the slice, 0.87 at the
top, against at least 1.3). Before any design change was weighed, the power-ratio check was extended (8c111c9) to
split each level's standard-cell power by its place on the clock network. The script walks the netlist forward from
each clock port through buffers, inverters and clock gates, so every cell is a clock buffer ahead of the gates, a
clock buffer behind them, a gate, a register on an ungated clock, a register behind a gate, or another cell. It
fails when a class is missing or when the classes do not add up to the total. It was seen to fail on a log with one
class removed and on one with a class changed.

Split
-----

``make power-ratio`` on the layouts of run 017 (RTL of 84da04e), TT corner, in mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Slice, sustained
     - Slice, virus
     - Top, sustained
     - Top, virus
   * - clock buffers ahead of the gates
     - 5.82
     - 5.70
     - 2.92
     - 2.86
   * - registers on ungated clocks
     - 7.76
     - 7.69
     - 5.07
     - 4.83
   * - clock buffers behind the gates
     - 0.22
     - 0.25
     - 0.01
     - 0.02
   * - clock gates
     - 0.07
     - 0.07
     - 0.00
     - 0.00
   * - registers behind a gate
     - 0.54
     - 0.54
     - 0.04
     - 0.08
   * - other cells
     - 3.59
     - 3.49
     - 9.57
     - 7.46
   * - total
     - 18.0
     - 17.8
     - 17.6
     - 15.2

The slice has 5,589 registers on ungated clocks and 11,722 behind a clock gate; the top has 3,371 and 224.

Diagnosis
---------

At the slice, the clock tree ahead of the gates and the registers on ungated clocks draw 13.6 of 18.0 mW sustained and
13.4 of 17.8 mW in the virus. This is mostly clock-pin power. The ungated registers are 292 in each lane (touched and pending
masks, the search path) and 3,253 elsewhere, among them FIFO entries and pipeline records with a load enable (the hit
queue's 456 entry bits, the ingress queue's 344, the drain's 200). The power that
does follow the workload (the gates, the buffers and registers behind them and the other cells) is 4.35 mW in the virus
against 4.42 mW sustained, a ratio of 0.98. The registers behind the gates draw the same 0.54 mW in both, because their gates open
for row loads and inserts, which follow the events, and both workloads deliver events at the link's limit of one a
cycle.

So clock gates on the ungated registers would lower both figures by about the same amount and leave the ratio near
1.0. A ratio of 1.3 would need a workload that drives the workload-dependent part about twice as hard as the
sustained run does, through the same links that the sustained run already fills, and four reworked viruses and eight
shorter screening runs (run 017) did not find one. At the top, the other cells draw 2.1 mW less in the virus, probably
because its events use 16 flows and 16 rules against the sustained run's 256 flows and 64 rules, so fewer event bits
toggle between the links and the slices. More flows and rules in the virus were not
tried, because they are programmed over the ring inside the run, which already takes 47,823 of its 50,000 cycles.

No design change was made. The miss stays in ``signoff/pending`` with these figures, and the plan's Power virus
section now gives the split.

Sustained seeds
---------------

The 24 seeds of the sustained run were measured again on the frozen RTL, with the sign-off's own build of the bench
from run 017 (``+seed=1`` to ``+seed=24``):

.. list-table::
   :header-rows: 1

   * - Seeds
     - Events per 1000 cycles
     - Packet rate
   * - 1 to 4, 6, 10 to 14, 18 to 20, 22 to 24 (16 seeds)
     - 1000.0
     - 215.3 to 221.5 Gbit/s over all 24
   * - 5, 7, 8, 9, 15, 16
     - 998.8
     -
   * - 17
     - 997.6
     -
   * - 21
     - 996.6
     -

All 24 runs pass. The spread is the one that review row U2 describes. The X fill of the build does not change the
figure (seed 1 gave 1000.0 with four different X seeds). The project's own build of the bench with the simulator named
in ``tools/`` (``make bench``) gives 998.8 at seed 1, against 1000.0 in the sign-off's build and in a plain Verilator
build of the same files. Its plan of the sustained packets already differs (7.2 against 7.0 rules matched a packet on
average), so the stimulus that the bench draws depends on the simulator, probably through the order in which
concurrent threads draw from the shared random source. This was not pursued further and is listed in the README.
