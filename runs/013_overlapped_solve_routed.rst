Run 013, both levels routed with the overlapped drain and solve
===============================================================

The slice RTL of f8286c0 and ee366e5 (deeper lane record queues, the next fill taken during a solve, the bank freed at
its last read) added 7,854 cells at synthesis (64,797 to 72,651) and brought the sustained run from 842.5 to 992.9
events per 1000 cycles. Both levels were laid out again with the flow of run 012, in two rounds.

The first round (flow of 7e8d8e5) met at both levels in the flow's own report, slice +8.4 ps and top +3.1 ps, but the
sign-off of the slice failed twice. Its ``rtl`` check could not read the RTL: the lane's record entries, written as one
array from eight gated clocks, read as a memory with eight write clocks (fixed in ee366e5). Its ``electrical`` check
found 37 scan-enable pins at up to 355 ps against 320 ps, because the extracted slew came out about a fifth above the
global-route estimate that the 10% margin was set against (margin 25% in c556b4b). The second round, of ee366e5 with
c556b4b's flow, passed ``electrical`` and missed setup at one slice input.

::

  src_slice  6_final  setup WNS -21.4 ps (flow), -21.2 ps (sign-off)   hold WNS +9.8 ps, +9.4 ps at FF
             win_data[44] to win_data_q[44]$_DFF_P_/D: input external delay 540 ps, then input446 and eight hold
             buffers, hold19526 to hold34113, 272 ps in all
  src_top    6_final  setup WNS 0.0 ps at lockup latches, +48.4 ps at flip-flops   hold WNS +10.7 ps
  clock      slice registers 212 to 294 ps, skew 82 ps; top registers 431 to 483 ps, skew 52 ps, slice pins 240 to 272 ps

.. list-table::
   :header-rows: 1

   * - Level
     - Run 012
     - Run 013, second round
   * - ``src_slice``
     - +68.8 ps, overflow 855, 66% utilization placed
     - -21.4 ps, overflow 12,669 tracks, 64.5% placed, 91,900 cells routed, DRC 0
   * - ``src_top``
     - +64.0 ps at flip-flops, overflow 6
     - +48.4 ps at flip-flops, overflow 9, 63.2% placed, DRC 0

The slice's one miss comes from hold repair: the flow's two-corner session found hold misses at 331 endpoints after
global route, about as many as the slice has input ports, and inserted 2,277 hold buffers there, where the sign-off,
timing each corner alone, finds the worst hold slack at +9.4 ps. Why the flow sees those input ports early was not
found in this run. The slice's global-route overflow also grew from 855 to 12,669 tracks with the larger netlist and
the extra scan-enable buffers, although detailed routing still closed without violations.
