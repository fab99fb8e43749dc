Run 016, whole sign-off of both levels on the layouts of run 015
================================================================

Every check of the sign-off ran on the routed layouts of run 015 (09dac3e, RTL of 6505a5c), the slice first and then
the top, with ``--record`` writing ``runs/signoff.csv`` and ``signoff/pending`` empty of sign-off rows. Both levels
gave SIGNOFF PASS. A first start of the slice's run was stopped after its slack check reported that the pending rows
of run 014 no longer failed; the rows were removed and the run started again.

::

  src_slice  SIGNOFF PASS, 27 passed
             setup_slack_ns=0.030455 hold_slack_ns=0.00844 power_mw=91.529 synth_cells=72910 die_area_um2=52171
             ir 0.25629 % VDD, 0.26171 % VSS (at most 0.8); mutants 29 of 30 and 16 of 20; coverage 99.455 %, 98.88 %
  src_top    SIGNOFF PASS, 29 passed
             setup_slack_ns=0 hold_slack_ns=0.007377 power_mw=409.62 all_levels_cells=305238
             ir 1.2319 % VDD at u_merger.g_buffer[1], 0.49 % VSS (at most 1.6); mutants 28 of 30 and 17 of 20;
             coverage 99.374 %, 98.878 %

The project's own checks ran on the same layouts (``make scan slvt flat``): all 16 chains shift with the traced
length and polarity at both levels, the four-state reset leaves no control output unknown, flat timing meets setup and
hold in func and shift at SS and FF with insertion 525.6 ps and skew 100.6 ps at SS, and SLVT is 11.6%. The own check of
virus against sustained standard-cell power (``make power-ratio``, added after this run on the same layouts) fails:
0.85 at the slice and 0.84 at the top against at least 1.3. The slice's drop maps are
``016_src_slice_ir_VDD.png`` and ``016_src_slice_ir_VSS.png``; their figures rest on the SRAMs' estimated powers.
