Run 018, where the standard-cell power goes, ring error responses and the whole sign-off again
===============================================================================================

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

Ring error responses
--------------------

The mutation check's survivor 111 at the top ('state == WAIT' stuck at 1 in ``u_slice2.u_ring_stop.acknowledged``)
reloads a stop's reply data from the core end's read register whenever the link is ready and the toggles are equal.
After a core reset, a read that was taken while the link was still down and is answered with an error then returns
stale read data in flits 2 and 3. The specification left those flits undefined. It now says (0015234) that an error
response carries the request's flits 1 to 3 unchanged, as the RTL already did. The bench (5d87f50) sends reads
with random data flits wherever an error may answer, judges flits 2 and 3 of every error response, and sweeps a
read's arrival at each of the five stops over the end of a core reset. Every stop answers with an error up to the
twelfth ring edge after the release and serves the read from the thirteenth. With the mutant applied to a copy of the
RTL, ``reset_core`` fails at hop 3 with six mismatches, such as::

  MISMATCH at 43593361 ps: read of hop 3 with data 11d06c66 at edge 7 after a core reset answered with 0c36 0000 11d0 001b

The unchanged bench passed every run on that copy.

Whole sign-off
--------------

The whole sign-off ran again on the layouts of run 017 with the new bench, the slice first, with ``--record``. No
recorded figure changed.

::

  src_slice  SIGNOFF PASS, 27 passed (28 min)
             mutants 29 of 30 and 18 of 20; coverage 99.455 %, 98.88 %; bench runs 35.0 s
             survivors 24, 95 and 101, as in run 017
  src_top    SIGNOFF PASS, 29 passed (51 min)
             mutants 28 of 30 and 18 of 20 (17 of 20 in run 017); coverage 99.374 %, 98.878 %; bench runs 38.9 s
             111,control,caught,test=reset_core
             survivors 0, 17, 90 and 105

The bench's eleven runs now take under the 40 s that the sign-off asks for at both levels (42 s in the slice's run of
017). The IR maps match those of run 017 (slice 0.26% and 0.27%, top 1.27% and 0.55%). The scan, SLVT, flat and
floorplan checks were not run again, because the layouts did not change.

The new sweep accepts an error up to the sixteenth edge and a served read from the ninth. The specification does not
say from which edge after the release its 8 and 16 cycles count, so both bounds are the loosest reading. The RTL's
boundary lies well inside them. The checks added after the claims in ``reset_ring`` and ``reset_both`` never ran in
these runs, since no response arrived there before the reset.
