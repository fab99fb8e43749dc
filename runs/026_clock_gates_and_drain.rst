Run 026, clock gates and the drain's early release
==================================================

The clock gates and the drain change of run 024 were taken onto main after the RTL freeze, each with its reason
(ce58ae8 and b6882ea), together with the bench run for the drain's review (c753da4) and a change of the slice's
placement that the gated netlist needed (db2e345). This record gives the layouts that decided them. The whole
sign-off from a clean checkout is run 027.

Clock gates
-----------

Reason: run 018's split, where the clock tree ahead of the gates and the ungated registers drew 13.6 of the slice's
18.0 mW. The gates of run 024 were taken with one change. The top's input beat register loads under
``pkt_tvalid && pkt_tready``, and with a gate its enable had to arrive ahead of the gate's clock, which leaves the
tree about 250 ps before the registers' clock. In the first gated top layout that path missed by 2.1 ps at SS:

::

    Startpoint: pkt_tvalid (input port clocked by core_clk)
    Endpoint: u_input.u_beat_gate.u_icg (rising clock gating-check end-point clocked by core_clk)
                      486.5  486.5   clock network delay (propagated)
                      450.0  936.5 ^ input external delay
                            1045.5   data arrival time
                      233.7 1134.6   clock network delay (propagated)
                              -2.1   slack (VIOLATED)

That register stays on the free clock. The same layout showed that setup repair had taken out the buffers of 57
``pkt_tdata`` inputs, which the sign-off's ``port_buffers`` check failed, so the buffers between data ports and their
logic are now kept through every repair (ea86537).

.. list-table:: At synthesis
   :header-rows: 1

   * - Figure
     - Slice, 84da04e
     - Slice, gated with the new drain
     - Top, 84da04e
     - Top, gated
   * - cells
     - 72,769
     - 69,272
     - 14,458
     - 13,856
   * - registers
     - 17,311
     - 17,508
     - 3,531
     - 3,533
   * - behind a gate
     - 11,722 (67.7%)
     - 16,502 (94.3%)
     - 224 (6.3%)
     - 2,167 (61.3%)
   * - clock gates
     - 167
     - 293
     - 5
     - 50

The shares were counted on the synthesized netlists, a register being gated when its clock pin is driven through
buffers from a clock gate's output.

Drain
-----

Reason: 996.6 to 998.8 events per 1000 cycles at 8 of seeds 1 to 24 (run 018). The three reasons that kept the
change of run 024 off main were closed:

- Equivalence. The 43 registers without a partner were all removed by synthesis as unused, but the undecided proof
  came from the 12-entry event queue, whose head was read as ``event_entry[event_read_pointer]``. Pointers 12 to 15
  read x in the RTL and some fixed word in the netlist, and the proof starts from any state. The head now reads
  entry 0 for those pointers. Slice and top prove equivalent.
- Timing. Lane readiness fed the insert queue's pick, its index, an 8:1 mux and a decode in one cycle. Readiness is
  now taken from the cycle before, and the next offer is worked out from registered state for both outcomes of the
  handshake. Each context sums its own four counts. At synthesis the drain's worst path is -44.7 ps against -61.0 ps
  on 84da04e, and the slice's worst -91.0 against -126.4.
- Review. A reviewer who had only the requirements and the plan worked cases through the changed plan section and
  gave ten findings, F1 to F10 in the review table. Nine were unclear text in the plan, where the RTL already did the
  right thing; the plan now states each rule. F6, eight inserts of one held lane filling the shared insert queue, is
  a limit that needs a holding place in each lane, and stays stated. The bench's new ``drain`` run has a phase for
  each finding. It passes on this RTL and on 84da04e. Of nine deliberate breaks of the drain on a scratch copy, each
  of eight was caught by the phase aimed at it. The break that sends a fill's end one insert early was missed by F4's
  phase and caught by F1, F3 and F7.

The release comes once at most six reads of the bank are left and each has room in the event queue, counting the
reads on their way from the bank. ``release_pending`` keeps the context out of the ingress's free set until the last
read is issued. Two assertions in the ingress fail if a bank is written, or a context wanted, while its reads are
pending. Each fired on a scratch copy with the room check removed.

Sustained run, sign-off's Verilator build of the bench, ``+seed=1`` to ``+seed=24``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Seeds at 1000.0
     - Others
     - ``evt_ready`` low
   * - 84da04e (run 018)
     - 16
     - 998.8 (5, 7, 8, 9, 15, 16), 997.6 (17), 996.6 (21)
     - never
   * - b6882ea
     - 24
     - none
     - never

The ``drain`` run's throughput phases print ``drain_f5_events_per_kcycle`` 754.7 (700.8 on 84da04e) and
``drain_f6_events_per_kcycle`` 540.2 (528.3). They have no bar. F6's figure shows the held-lane limit.

Gated placement
---------------

With the gates and the 2 um halo of run 020, the slice's global route overflowed by 1,114 tracks and detailed routing
left shorts at the lane SRAMs' pin edges (run 024). A 3 um halo routed the gated slice of run 024, but with the new
drain it failed too: extraction found 618 nets touching another net's metal.

The lanes' field FIFO registers sat in the channels between facing candidate lists after global placement (mean
height 116.3 um against 74.8 um ungated), and nothing later moved them. On wire length alone both netlists put them
there, since the FIFO's only ties out of the lane are the rule word and the record payload. In the ungated netlist
the timing weights held it in the tile, because the payload path into the merge queue's enable-mux entries was near
critical. With gates, those entries need no mux and the path has 417 ps of slack. The list's read bits then ran down
past the FIFO. The hold buffers came from the scan chains. Stitched by height, 11,465 of 17,282 links crossed from one
gate's branch to another's, and each met up to 20 ps of skew on a scan input, whose hold check applies in every mode.

Each lane's half channel now holds only the drivers of its list's inputs, 264 a lane, and the second stitch keeps the
flops of each gated clock together within a column (744 to 798 links cross gates).

.. list-table:: Gated slice at global route
   :header-rows: 1

   * - Figure
     - Before
     - Stitch only
     - Stitch and channels
   * - overflow after the first route (tracks)
     - 1,114
     - 1,041
     - 41
   * - hold buffers present
     - 9,818
     - 5,141
     - 3,403
   * - cells in the four channels
     - 8,908
     - 8,108
     - 3,497

The same flow gives the ungated netlist 118 tracks, against 6 in run 025, so the change suits the gated netlist only.

Routed layouts
--------------

Both levels were laid out at 6 threads from main's RTL with the changes above and checked with the sign-off's
``slack``, ``electrical`` and ``clocks`` checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, run 025
     - Slice, run 026
     - Top, run 025
     - Top, run 026
   * - setup at SS
     - +52.0 ps
     - +48.7 ps
     - 0 at the lockup latches
     - 0 at the lockup latches
   * - hold at FF
     - +12.8 ps
     - +10.6 ps
     - +9.9 ps
     - +10.8 ps
   * - global-route overflow (tracks)
     - 6
     - 40
     - 12
     - 45
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - clock latency, mean at SS (flow report)
     - 220.6 ps
     - 219.1 ps
     - 423.6 ps
     - 457.0 ps

The scan shift through every chain and the four-state reset passed on both final netlists. The overflow is higher
than in run 025 at both levels, and detailed routing closes without violations at both.

Flat timing and the port buffers
--------------------------------

The first two attempts of run 027 stopped at flat timing, before any sign-off, with one path 4.5 ps short at SS:

::

    Endpoint: u_input.beat_data[169]$_DFFE_PP_
                      503.4  503.4   clock network delay (propagated)
                      450.0  953.4 ^ input external delay
                42.4    0.0  972.6 ^ rebuffer803/A (BUFx2_ASAP7_75t_SL)
                            1265.7   data arrival time
                            1261.2   data required time
                              -4.5   slack (VIOLATED)

The top's own sign-off timing read the same path at +13.2 ps, and run 025 had left its worst ``pkt_`` path at +7.8 ps
flat. The difference was the port buffer. Kept from repair since ea86537, it stayed a BUFx2 at the start of a wire of
four buffers from the west edge to the beat register, where run 025's repair had sized it. A setup margin of 25 ps in
the routed repair (1a7e591) changed nothing, since the repair's only round was undone for too little gain at a lockup
latch, and was taken back (cbb04df). Each input's buffer is now made a BUFx4f before it is kept (8e1f241). On a trial
layout of the same commit the flat check then passed in every mode and corner, with setup +8.2 ps at SS and hold
+11.2 ps at FF. ``make signoff`` now runs flat timing in its recipe (7ecd01e), so a miss there no longer stops the
sign-off.

The sized port buffers moved the slice too. Its flow report gives setup +7.2 ps and hold +8.5 ps for that layout,
against +32.5 and +11.1 ps before, and global-route overflow of 22 tracks against 40. The sign-off's figures of the
final layouts are in run 027.

Power virus
-----------

With the gates, the four-content virus of run 022 drew 0.84 times the sustained run's standard-cell power at the slice
and 0.96 at the top. Run 022's toggle counts had shown that most switching follows row loads and byte-tested hits per
event, and that a 16-slot row gives one of each for 16 events. The virus now programs 64 one-content rules in each
slice with four-byte tests that pass on random bytes, and every packet of 2,048 random bytes carries each rule once,
so nearly every event loads a row, completes a chain, reads the window for its byte test and gives an alert (0f1f1a2).
The rules, flows, bursts, window and FIGURE lines are as before, and the run takes 47,415 cycles. Packets of 256 and
128 bytes with fewer rules each gave 1.02 and 0.95 at the slice, and 96-byte packets ran the event link dry.

Measured with ``scripts/power_ratio.py`` and ``scripts/virus_activity.py`` on the first gated layouts of this run,
typical corner, mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Slice, sustained
     - Slice, chain virus
     - Slice, byte-test virus
     - Top, sustained
     - Top, chain virus
     - Top, byte-test virus
   * - clock buffers ahead of the gates
     - 2.97
     - 2.97
     - 2.97
     - 2.28
     - 2.28
     - 2.28
   * - clock buffers behind them
     - 0.87
     - 0.48
     - 1.30
     - 0.60
     - 0.70
     - 0.79
   * - clock gates
     - 0.15
     - 0.13
     - 0.16
     - 0.03
     - 0.03
     - 0.04
   * - registers on ungated clocks
     - 1.63
     - 1.64
     - 1.69
     - 2.26
     - 2.14
     - 2.17
   * - registers behind a gate
     - 1.65
     - 0.91
     - 2.30
     - 1.42
     - 1.64
     - 1.81
   * - other cells
     - 3.30
     - 2.79
     - 3.75
     - 8.84
     - 7.95
     - 8.47
   * - total
     - 10.6
     - 8.9
     - 12.2
     - 15.4
     - 14.7
     - 15.6
   * - ratio
     -
     - 0.84
     - 1.15
     -
     - 0.96
     - 1.01

.. list-table:: Share of window cycles, writes in brackets
   :header-rows: 1

   * - Unit
     - Sustained
     - Chain virus
     - Byte-test virus
   * - lanes 0 to 7, cycles with a check
     - 4.4 to 7.1%
     - 5.0 to 5.8%
     - 6.0% each
   * - events on ``dist_`` (slice)
     - 29.0%
     - 25.4%
     - 25.4%
   * - records on ``hit_`` (slice)
     - 8.8%
     - 4.0%
     - 24.3%
   * - lane SRAMs
     - 3.9 to 5.5%
     - 5.8 to 6.4%
     - 6.0% (3.0%) each
   * - window SRAMs, low and high
     - 29.9% (23.1%)
     - 30.5% (24.7%)
     - 48.8% (24.7%)
   * - reorder banks 0, 1, 2, 3
     - 23.3, 15.2, 14.8, 1.2%
     - 16.7, 16.7, 16.2, 0.0%
     - 16.7, 16.5, 16.2, 0.0%
   * - rule stores
     - 40.7%
     - 26.0%
     - 48.4%
   * - alerts on ``alert_`` (top)
     - 23.3%
     - 5.0%
     - 93.5%
   * - flow tables 0 and 1
     - 61.1, 60.1% (7.1%)
     - 52.3% (1.5%)
     - 52.3% (1.5%)
   * - alert buffers 0 to 3
     - 13.9 to 18.4%
     - 8.1 to 9.4%
     - 47.5 to 48.6%

The byte-test virus departs from the chain virus of run 022 in one respect: its rules have one content, so its rows
take two checks each and its lanes walk no chain. Its lanes still check in as many cycles as the event link allows,
about one event in 32 for each lane, and its lane search draws more (0.47 against 0.36 mW). Reorder bank 3 stays idle
in both, because a fourth packet on one slice costs the event link more than it gives. The fixed part, the clock
buffers ahead of the gates and the ungated registers, is 4.6 mW of the slice's 12.2 mW, and 1.3 would need the rest
at 9.2 mW against 7.6 mW.
