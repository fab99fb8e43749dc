Run 028, port buffers, routing reserve and make signoff
=======================================================

``make signoff SIGNOFF_RECORD=--record`` ran from a fresh clone of bc349b0, placed where the locked limits can be read,
so that the ``lock`` check ran, in 139 minutes. It rebuilt both levels from synthesis to GDS and the hand-off views, and
ran the scan shift and reset tests, the SLVT share, flat timing, the power ratio, the whole sign-off of each level and
the IR maps. Against run 027 the RTL and bench are the same, and the layouts have two changes: every data input keeps a
buffer (159a369), and M6 keeps no routing reserve, at both levels (bc349b0).

::

  SIGNOFF PASS src_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS src_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  power src_slice sustained 10.6 mW virus 12.3 mW ratio 1.15 (at least 1.3) FAIL
  power src_top sustained 15.2 mW virus 15.2 mW ratio 1.00 (at least 1.3) FAIL
  SLVT: 31222 of 353766 cells, 8.8% (at most 32%)
  flat func slow setup_wns_ps 25.4 0 pass / core_clk_insertion_ps 494.2 650 pass / core_clk_skew_ps 50.8 120 pass
  flat func fast hold_wns_ps 10.5 0 pass

Both levels pass the sign-off with the outline goals. The scan shift through all 16 chains and the four-state reset
passed at both levels, flat timing passed in func and shift at SS and FF, and the floorplan check passed at
placement. The power ratio is the one miss, listed in ``signoff/pending``, and ``make signoff`` ended with status 2
on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - src_slice, run 027
     - src_slice, run 028
     - src_top, run 027
     - src_top, run 028
   * - setup at SS / hold at FF
     - +14.0 / +10.5 ps
     - +31.0 / +10.9 ps
     - +23.5 / +11.6 ps
     - +43.1 / +10.4 ps
   * - IR drop VDD / VSS
     - 0.30% / 0.32%
     - 0.30% / 0.27%
     - 0.92% / 0.38%
     - 0.92% / 0.38%
   * - ``power_mw`` (standard cells, SRAMs by Liberty and estimate)
     - 91.2 mW
     - 90.9 mW
     - 410.6 mW with the slices
     - 409.4 mW with the slices
   * - standard cells, sustained / virus (``make power-ratio``)
     - 11.0 / 12.6 mW
     - 10.6 / 12.3 mW
     - 15.0 / 15.0 mW
     - 15.2 / 15.2 mW
   * - coverage, lines / branches
     - 99.5% / 98.2%
     - 99.5% / 98.2%
     - 99.4% / 98.4%
     - 99.4% / 98.4%
   * - mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
     - 26 of 30 / 17 of 20
     - 26 of 30 / 17 of 20
   * - global-route overflow, first route / after the repairs (tracks)
     - 21 / 22
     - 10 / 9
     - 13 / 11
     - 4 / 1
   * - ports that meet logic without a buffer
     - 0
     - 0
     - 1 (``alert_ready``)
     - 0
   * - wire length
     - 1,097,270 um
     - 1,078,600 um
     - 540,927 um
     - 540,835 um
   * - die area
     - 51,788 um2
     - 51,788 um2
     - 353,634 um2
     - 353,634 um2

The survivors are those of run 027: at the slice 26, 92, 95 and 99, at the top 0, 4, 21, 23, 90, 106 and 107. The
VDD drop at the top is still at the alert buffers (6.4 mV at ``u_merger.g_buffer[2]``). The IR and power figures rest
on the SRAMs' estimated power and are estimates.

Port buffers
------------

Run 027's top failed ``electrical`` with ``alert_ready`` straight on a gate that the placement's repair had made when
it rewrote the logic behind the port. The placement repair script now inserts a ``BUFx4f`` on any data input that is
left without a buffer, and keeps the input nets as well as the buffers from later repair. In run 028 the check reads:

::

  pass port_buffers: 0 ports meet logic with no buffer or pad between

The slice's ``scan_en`` and ``test_mode`` still meet a clock gate and an inverter directly. Both are held by case
analysis in every mode, and the check passes them.

Global-route overflow
---------------------

Run 027 ended global routing 22 tracks over at the slice and 11 over at the top (21 and 13 after the first route,
before the repairs). A trial layout of 159a369, with the port-buffer change, gave 29 and 14. Each overflowing edge
is one track over, and every one has free tracks beside it.

The slice's report of that trial put the overflow in three places:

- horizontal edges at the outer edges of the two window SRAMs (x = 126.5 and 192.1 um), and at the lists' pin edges
  where a gcell row lies under an M6 strap pair and keeps one track. Over a window M1 to M4 are blocked, so M6 is the
  only horizontal layer across the 66 um of the pair;
- vertical edges at the mouths of the lists' pin channels (y = 112.3 um), where each list's 256 read pins sit on
  every M4 track of its lowest 12.2 um and the 12.2 um channel carries the read bits and the inputs of the list's
  drivers;
- vertical edges at the lower edge of the lane tiles (y = 65 um), west of the high window.

The top's overflow lay at the west end of the spine, over the flow table's write buffer (x = 42 to 51 um,
y = 163 to 173 um), on M2, M4, M5, M6 and M7.

The global router takes the tracks under the straps out of its capacity before the layer adjustment. The slice kept
11% of M6 in reserve on top of the 15.7% that its strap pairs take (run 020), and the top kept the platform's 25% on
every layer. The reserve is there for pin access and vias, and M6 holds no pin at either level and, over an SRAM, no
via down. The trials below were laid out from the same netlists, each to global routing and the fifth to GDS:

.. list-table::
   :header-rows: 1

   * - Trial (slice, then the top on its views)
     - Slice, first route / after the repairs (tracks)
     - Top, first route / after the repairs (tracks)
     - Slice setup at global route, flow's estimate
   * - reserve of run 020, port buffers kept
     - 24 / 29
     - 17 / 14
     - -51.2 ps
   * - 100 rounds in place of 50
     - 8 / 29
     - not run
     - not read
   * - cells kept 4 um from each list's read pins and 3 um below them
     - 32 / 30
     - not run
     - -111.1 ps
   * - the same at 6 um and 4 um
     - 8 / 20
     - not run
     - -259.7 ps
   * - no reserve on M6, and the slice's reserve at the top
     - 10 / 9
     - 4 / 1
     - -41.5 ps
   * - the same and cells kept 6 um from the read pins and 4 um below them
     - 5 / 5
     - not run
     - -126.1 ps
   * - the same at 6 um and 2 um
     - 3 / 10
     - not run
     - -179.0 ps
   * - the same at 4 um and 4 um
     - 17 / 15
     - not run
     - -119.1 ps
   * - no reserve on M6, and M3 at 15%, 25% less the via columns' 10.6%
     - 9 / 10
     - not run
     - -52.7 ps
   * - no reserve on M6, M3 at 15% and M2 at 11%
     - 8 / 8
     - not run
     - -14.0 ps
   * - no reserve on M6, and the list read bits held to M5 and M6
     - 6 / 6
     - not run
     - -45.3 ps
   * - no reserve on M6, and a full second route in 100 rounds after the repairs
     - 10 / 11
     - not run
     - not read
   * - the same with 100 rounds for the first route too
     - 10 / 11
     - not run
     - not read

The keep-outs were soft placement blockages beside each list's read pins. They cost the lane loop up to 200 ps at global
route and gave no steady gain, so they were dropped. The change on main is the fifth row (bc349b0), and both of its
levels were detailed-routed without a violation on the trial, with flow setup +22.3 ps at the slice and +36.1 ps at the
top. The windows' edges and the top's spot are clear. The rest of the slice's overflow lies at the channel mouths and
the tile edge. More capacity on M3 there, or the read bits moved up, only let the router send more wires through the
same mouth, which again ended one track over. A full second route after the repairs, in 100 rounds, ended 11 over. In
run 028 the slice's last nine edges are seven across the mouths of the channels of lists 0 and 1, 2 and 3, and 7, three
of them in the gcell column of a list's pin edge just below its lowest read pins, where each gcell row of the edge holds
12 read pins on consecutive M4 tracks, and two at the lower edge of the lane tiles west of the high window (x = 118.6
and 124.8 um). The top's one edge is at the north-west corner of slice 0. The read pins' pitch is the SRAM's own, and no
setting tried here removed the last tracks at the mouths.

The pictures are ``028_src_slice_congestion_before.png`` and ``028_src_slice_congestion_after.png``, and the same for
``src_top``, each drawn from the last global route's report of the 159a369 trial and of run 028.

After the run
-------------

Two commits after the clone change no layout. ee047b7 adds four rounds to the ``drain`` run's F4 phase, which now fails
on its own on a copy of the RTL whose fill ends one insert early (16 mismatches, each round losing its last match),
where before only F1, F3 and F7 caught that break. The rounds catch it with no cycle to spare, because the lone match
reaches its lane in the cycle that the solve starts. The drain run grows from 69,166 to 69,748 cycles, and
``drain_f5_events_per_kcycle`` moves from 754.7 to 761.3 in both bench builds, since F5 runs behind F4, and
``drain_f6_events_per_kcycle`` from 541.2 to 554.7. A trial of ``.ci/run`` on a fresh clone of ee047b7 with an empty
HOME passed with status 0 in 68 minutes, beside this sign-off run, with the same mutant scores and survivors. 9f08b29
has flat timing print each interface's worst port slack, which the integration notes now take from run 028's layouts.

The layouts are ``028_src_slice_final.png`` and ``028_src_top_final.png``, and the IR maps ``028_*_ir_*.png``.
