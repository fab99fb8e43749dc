Run 021, the same traffic in both simulators, and the surviving mutants
=======================================================================

``make bench`` builds the bench with the simulator named in ``tools/``, and the sign-off builds it with Verilator.
At seed 1 the two planned different sustained traffic and measured 998.8 against 1000.0 events per 1000 cycles
(run 018). Every draw of both builds was traced. They were equal up to 40.745 us of the sustained run's packet
planning, at the first call with two draws among its arguments. Three causes were found, each confirmed with a small
test:

- Verilator evaluates the arguments of a call from right to left and the other simulator from left to right, and
  the operands of an expression such as ``a * 10 + b`` in opposite orders too. About 15 statements of the stimulus
  drew more than once.
- Verilator's ``sort with`` is not stable and the other's is, which gave 174 hits against 175 in review case L1.
- The stream driver's own ``initial`` seeded its generator with 1 after the testbench had seeded it from ``+seed``,
  so the stream drew from seed 1 at every seed.

The two stimulus threads already had generators of their own, so sharing was not the cause. The fix (f4a437d) seeds
each thread's generator from the run's seed and the thread, read by the driver itself, takes one draw a statement in
Verilator's order (so the sign-off's traffic at seed 1 did not move), and breaks the ties of the sort by rule and
content. The virus's rules were given the same treatment (a36c610).

.. list-table:: Sustained run, identical in both builds
   :header-rows: 1

   * - Seed
     - Events per 1000 cycles
     - Packet rate (Gbit/s)
     - ``evt_ready`` low cycles
   * - 1
     - 1000.0
     - 219.9
     - 0
   * - 2
     - 1000.0
     - 218.2
     - 0
   * - 3
     - 1000.0
     - 217.3
     - 0

Before the fix ``make bench`` gave 998.8, 218.3 Gbit/s and 0 at seed 1. The logs of all eleven runs at seed 1, and
of the sustained run at seeds 2 and 3, are the same in both builds apart from the simulators' own lines, except the
virus of a36c610, whose gate-level build still draws a few rows differently. All eleven runs pass in both builds.
The sign-off's mutation check at the top, run again with this bench, gave 28 of 30 and 18 of 20 with the same
verdict for every mutant as run 018. The slice's was not run again here.

Surviving mutants
-----------------

Seven mutants survive run 018. The bench's runs start from zeros, the mutation check's from all ones, and the
gate-level runs also from random states. Each lost-reset mutant was applied by hand to a scratch copy of the RTL
with logic beside it that computes the mutated signal, and the eleven runs were made from zeros and seven of them
from all ones and from a random state. No port showed any of them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
     - What the runs saw
   * - slice 24, reset of a ring-stop request synchronizer
     - During the ring reset both stages copy the request toggle, which the ring end holds at 0 from the first
       ``ring_clk`` edge, so they are 0 two core edges later, well inside the 40 ns minimum reset
     - 0 at every one of 2,688 reset ends in reset_core, from all three starts
   * - slice 101, reset of a hit-scan row valid
     - the scan is held idle in reset and the row loses one lane a cycle, so the valid clears within 8 cycles
     - 0 at every reset end
   * - top 105, reset of the solve hold-off flag
     - the flag copies a start that needs a filled buffer, which the reset has cleared, so it is 0 after two edges
     - 0 at every reset end
   * - top 17, reset of the spine's west window valid
     - it copies a window valid that needs a beat valid, which is reset, so it is 0 after one edge
     - 0 at every reset end
   * - slice 95, hold-off of the solve control inverted
     - the buffer is freed the cycle after a solve starts rather than when the lanes end, but the free and solving
       states differ only for the idle flag, which also waits for the lanes and the packet's end
     - the fill-ready, start and idle signals equal in every cycle, though the buffer states differed in thousands
   * - top 90, a stale mark of the ingress
     - a context is never both drained and window-seen, and one closed by its own end of packet is no longer open
       in the cycle of the check
     - the mark never differed, over 59 ends of packet at context 3 in review
   * - top 0, a flow-table write buffer's empty flag
     - while the level is paused nothing else uses the flow table, so a ring write drains in the next cycle, and the
       top stop's next access comes tens of cycles later
     - the status's empty bit would differ only in the one cycle after each write to an even flow

The first four can be seen only after a reset shorter than about 8 core cycles, which the specification's minimum
forbids. The last could be seen only by a BIST start through another stop in that one cycle, and the specification
does not say whether a posted flow-table write makes the level non-empty. No check was added, because none could
fail on these designs. They stay listed in the README as weaknesses.

Run times of the sign-off's Verilator build, in seconds, under a load of about 10: adversarial 1.0, bist 3.9,
bist_stuck 3.7, random 2.1, reset_both 1.9, reset_core 6.4, reset_ring 1.3, review 8.2, ring 2.6, sustained 6.1,
virus 6.5 (the virus of run 018). With the virus of a36c610 the eleven runs took 35.4 s together.

Open: the specification says that no port takes a transfer from the fall of ``core_rst_n``, while the drivers begin
to check two cycles into the reset.
