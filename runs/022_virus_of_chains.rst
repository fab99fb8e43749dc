Run 022, a power virus of four-content chains
=============================================

The virus of run 017 programmed 16 one-content rules, so its lanes never walked a chain, and at the top it used 16
flows and 16 rules against the sustained run's 256 flows and 64 rules. It was rewritten (a36c610):

- 64 four-content rules in each slice, 8 in each lane on random rows, with three links of random distance and
  within, random test offsets and priorities, and four-byte tests of every operator (8 equal, 15 not equal, 8 less,
  16 greater, 17 any bit);
- 256 flows over both flow-table halves and all slices, and the filler rule disabled;
- rules and flows programmed over the ring in parallel, the rules done by cycle 28,345 and the flows by 31,524;
- each rule's row filled with four chains that are each valid on their own, at random end offsets on random packet
  bytes, so that every row takes its whole search;
- 220 packets of 2,048 bytes, each with two rules in each of two lanes, sent to one slice in bursts of three, with
  each chain kept inside one quarter of its packet so that a lane's inserts alternate between its two rows through
  the drain;
- the traffic window printed as ``FIGURE virus_window_start_ns`` and ``FIGURE virus_window_end_ns``, which the
  sign-off's ``[power]`` and the ratio check both take, and the run fails itself at 50,000 cycles.

The window runs from 28,819.8 to 41,424.2 ns, 13,991 cycles from cycle 31,988. In it the event link carries an event
in every cycle (13,991 events, 212 of them fillers), with 13,567 beats and 702 alerts. The whole run takes 46,807
cycles and 3.2 s in Verilator.

Check bound
-----------

The plan's 64 checks for a 16-slot row (16 x 3 + 16) are a loose upper bound. The lane marks a slot dead once the
search backs out of it or completes on it, so a row takes at most twice the slots below the last content, plus the
slots of the last content, plus one: 29 checks for a row of four contents with four slots each. The gate-level activity shows exactly 29 checks a row. A search therefore takes at
most about two checks an event, and each lane sees about one event in 32 of the link, so the event link caps every
lane near 5.7% of cycles with a check. The sustained run reaches about 5.5% with its small rows.

Activity
--------

``scripts/virus_activity.py`` counts a lane's checks from the toggles of its search depth and record pointers, and an
SRAM's accesses from the time high of its chip enable, in the gate-level activity of each window. It was seen to fail
on copies of the activity with one SRAM's enable and one lane's depth removed. Share of window cycles, writes in
brackets, on the netlists of run 017:

.. list-table::
   :header-rows: 1

   * - Unit
     - Sustained
     - Virus
   * - lanes 0 to 7, cycles with a check
     - 4.9 to 7.2%
     - 5.0 to 5.8%
   * - lane SRAMs 0 to 7
     - 3.9 to 5.4% (2.2 to 3.1%)
     - 5.8 to 6.4% (2.9 to 3.2%)
   * - window SRAMs, low and high
     - 25.9% (19.8%)
     - 30.5% (24.7%)
   * - reorder banks 0, 1, 2, 3
     - 27.5, 8.4, 12.4, 0.4%
     - 16.7, 16.6, 16.2, 0.0%
   * - rule stores, low and high
     - 36.9%
     - 26.0%
   * - flow tables 0 and 1 (top)
     - 61.4, 59.4% (7.0%)
     - 52.3% (1.5%)
   * - alert buffers 0 to 3 (top)
     - 14.8 to 16.1%
     - 8.5 to 9.1%

Reorder bank 3 stays idle, because a fourth packet on one slice fills its contexts and the top stops admitting
packets; bursts of four gave 18% fillers. The alert link is not full, since 16-candidate rows give at most one
alert in 16 events.

Ratio
-----

``scripts/power_ratio.py`` on the netlists of run 017, typical corner, in mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Slice, sustained
     - Slice, virus
     - Top, sustained
     - Top, virus
   * - clock buffers ahead of the gates
     - 5.82
     - 5.82
     - 2.92
     - 2.92
   * - clock buffers behind them
     - 0.22
     - 0.16
     - 0.01
     - 0.00
   * - clock gates
     - 0.07
     - 0.07
     - 0.00
     - 0.00
   * - registers on ungated clocks
     - 7.76
     - 7.70
     - 5.07
     - 5.07
   * - registers behind a gate
     - 0.54
     - 0.40
     - 0.04
     - 0.02
   * - other cells
     - 3.59
     - 3.10
     - 9.57
     - 8.68
   * - total
     - 18.0
     - 17.2
     - 17.6
     - 16.7

The ratio is 0.96 at the slice (0.99 with the virus of run 017) and 0.95 at the top (0.87). The virus now meets the
definition's lane and SRAM terms as far as the links allow, but it switches less than the sustained run. Flop
toggles per window cycle show why: byte test 9.4 against 30.9, lane search 6.2 against 20.0, hit merge 1.6 against
6.2, and lane inserts 24.0 against 17.5. Most switching follows row loads and byte-tested chains per event, and the
sustained run's small rows give more of both than rows of 16 slots. The fixed part (the clock tree ahead of the gates
and the ungated registers) is 13.5 of the slice's 18.0 mW, so 1.3 would need the part that follows the workload at
9.9 mW, 2.2 times the sustained run's 4.42 mW.

The sign-off's power check on the slice, run with this window on the layouts of run 017, took its activity from
28,819.8 to 41,424.2 ns and gave ``power_mw`` 95.37 mW. Four earlier variants of this virus gave 0.95 or 0.96. A
virus of small rows that end in byte tests, which the toggle counts favour, was not tried.

On the layouts of run 025 ``make power-ratio`` gave 18.2 against 17.2 mW at the slice (0.94) and 16.6 against 15.7 mW
at the top (0.95).
