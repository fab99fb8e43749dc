Run 015, clock leaf clusters, timing repair on the extracted routes and the supply grid
=====================================================================================

The sign-off of run 014 left the slice with one setup miss and 17 clock pins over the slew limit, and the top with
static drop far over its share. Each was traced in trial layouts of the slice and the top in folders of their own,
with the netlists of 6505a5c (slice 72,926 cells) and ``signoff run --only`` on each, before the flow was changed.

Slice timing and clock slew
---------------------------

The -21.4 ps input path of run 013 came from hold repair. The window input flops hung on a leaf of 32 registers in
two groups 25 um apart, and their clock arrived 45 to 77 ps after the mean at global route (31 ps of it leaf wire),
so their inputs, timed against the mean arrival, got eight hold buffers each, and one of them then missed setup. The
17 slow clock pins sat on another leaf whose 11 touched-flag registers spread over 40 um (43 fF of wire, 216 ps of
slew). Leaf clusters bounded to 20 registers within 20 um (8389199) removed both: the slowest clock pin read 46.9 ps,
the flow's setup +29.1 ps, and the hold buffers put in at global route fell from 3,774 to 683.

The hold repair then missed by 1 to 14 ps after routing on a few input and scan paths, because every repair before it
timed estimated wires. A repair on the extracted routes after detailed routing (7d450e9, c01eccc) closes them: 11
hold buffers, routed clean in 16 s. With the scan enable's case analysis lifted first it also mended three
scan-enable pins that the sign-off read at 322.6 ps against 320 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow's setup / hold
     - Sign-off
   * - run 013
     - -21.4 / +9.8 ps
     - slack -21.2 ps, 17 clock pins up to 221.6 ps
   * - leaf clusters of 20 within 20 um
     - +29.1 / -1.0 ps
     - hold -2.2 ps at 5 scan inputs, clocks pass
   * - the same with a hold margin of 20 ps
     - +23.8 / -79.4 ps
     - not run: 11,607 hold buffers and a tree up to 345 ps, dropped
   * - clusters and the repair on extracted routes
     - +15.5 / +9.4 ps
     - slack, clocks and routing pass; 3 scan-enable pins 322.6 ps against 320 ps
   * - and the scan enable's slew repaired there too
     - +16.0 / +8.4 ps
     - slack and electrical pass, setup +30.5 ps, hold +8.4 ps

Supply grid
-----------

Fed at the bump array, the top's drop was 18.7% / 11.5% at the slices against 1.6%. M8 and M9 held one 1.6 um strap a
net every 25 and 100 um, and the sources missed the east VSS column. Filling both layers with 2 um straps at their
width and spacing limits, and feeding each bump at nine points of a 20 um pad (9559e1b), brought it to 3.8% / 3.3%.
The current paths showed the rest: the top drew each slice's current on one line through the middle of the slice,
31 points with about 4 mA each, because the slice's pins were its whole M6 straps. Those pins also fed the slice's own
run along every strap, where the review's R12 asks for the M7 landings only.

The slice's pins are now the 930 VDD and 900 VSS landings (5c57f2f). Fed there, the slice read 0.74% / 1.02% against
0.8%, worst at a row end beside a macro halo, 5 um of 0.018 um rail from its nearest via under a cluster of clock
buffers. M5 at 2.7 um instead of 5.4 um keeps every row end within 2.7 um of a via.

::

  src_top    drop/VDD: 1.2271 % (at most 1.6), 8.59 mV at u_merger.g_buffer[1].u_buffer.u_macro (830.996, 164.016)
             drop/VSS: 0.55371 % (at most 1.6), 3.88 mV at clkbuf_leaf_59_core_clk (90.963, 166.32)
  src_slice  drop/VDD: 0.25629 % (at most 0.8), 1.79 mV at u_rule_store.u_low.u_macro (260.432, 23.328)
             drop/VSS: 0.26171 % (at most 0.8), 1.83 mV at u_reorder_banks.g_bank[2].u_sram.u_macro (277.28, 22.944)

.. list-table::
   :header-rows: 1

   * - Trial
     - Top VDD / VSS
     - Slice VDD / VSS
   * - run 014
     - 18.7% / 11.5%
     - 0.39% / 0.35%, fed along its whole M6 straps
   * - M8/M9 mesh and pad sources
     - 3.8% / 3.3%
     - not run
   * - and slice pins at the M7 landings
     - 1.23% / 0.55%
     - 0.74% / 1.02%
   * - and slice M5 at 2.7 um
     - not run on this slice; its pins are the same landings
     - 0.26% / 0.26%

The top's trial was run with each slice at 91.443 mW, the slice's virus power in run 014 (``macro_mw`` in a copy of the
configuration), since a partial run has no slice run to read. The figures rest on the SRAMs' estimated powers and are
estimates. Doubling the slice's M5 straps took its global-route overflow from 10,968 to 17,117 tracks, all with free
tracks left, and detailed routing still ended with no violation.

The layouts that the whole sign-off of run 016 judges were then built by ``make`` at 09dac3e and match the trials:
slice setup +16.0 ps and hold +8.4 ps in the flow's report, top 0 ps at the lockup latches and hold +10.0 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Routed layout
   * - ``src_slice``
     - ``015_src_slice_final.png``
   * - ``src_top``
     - ``015_src_top_final.png``
