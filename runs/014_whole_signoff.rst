Run 014, whole sign-off of both levels on the layouts of run 013
================================================================

Every check of the sign-off ran on the routed layouts of run 013, the slice first and then the top, from a checkout of
43fa948 (the RTL of ee366e5), with ``--record`` writing ``runs/signoff.csv``.

The slice failed two checks and passed the other 25. Its ``slack`` check found the input path of run 013
(``win_data[44]``, -21.2 ps), and its ``clocks`` check found 17 clock pins over the 60 ps slew limit, up to 221.6 ps at
``u_hit_output.g_slot[1].touched[22]``, on a leaf where a BUFx12f drives 11 registers of the touched-flag gated clock.
Both stand in ``signoff/pending``. The slice's own static IR drop, fed at its M6 pins, was 0.39% on VDD and 0.35% on
VSS against 0.8%, and its virus power 91.4 mW at TT, with the SRAMs at the requirements' estimated powers.

The top passed 24 checks, among them gate-level runs, mutants (28 of 30 and 17 of 20), coverage (99.4% of lines and
98.9% of branches), DRC, LVS, routing, clocks and slack (0 ps at the lockup latches, +10.6 ps hold). Its ``levels``
check failed on the slice's verdict and its ``goals`` check on the event rate, which stands in ``signoff/pending``. It
failed ``ir`` and could not run ``rtl`` and ``equiv``, whose configuration listed the slices' scan inputs as
inserted ports; they are pins, and held at 0 instead (dd5f8fd) both checks passed, 6 of 6 items each, in a separate
run on the same layout. Fed at the 50 um bump array, the top's static drop was 18.7% on VDD and 11.5% on VSS, both
worst at the slices' supply pins (131 mV at u_slice3, 80 mV at u_slice0), against the top's 1.6% share. The maps below
were drawn from the per-pin voltages before any repair, and their figures rest on the SRAMs' estimated powers.

::

  src_slice  SIGNOFF FAIL, 25 passed; failed: slack, clocks
             setup_slack_ns=-0.021188 hold_slack_ns=0.009391 power_mw=91.443 synth_cells=72635 die_area_um2=52101
             mutants 29 of 30 (all) and 17 of 20 (control); coverage 99.455% of lines, 98.88% of branches
  src_top    SIGNOFF FAIL, 24 passed; failed: equiv, rtl, ir, levels, goals
             power_mw=410.08 setup_slack_ns=0 hold_slack_ns=0.010593 all_levels_cells=304246
             fail drop/VDD: 18.719 % (at most 1.6), 131 mV at u_slice3 (535.68, 83.343)
             fail drop/VSS: 11.475 % (at most 1.6), 80.3 mV at u_slice0 (203.904, 83.727)

.. list-table::
   :header-rows: 1

   * - Level
     - VDD map
     - VSS map
   * - ``src_slice``
     - ``014_src_slice_ir_VDD.png``
     - ``014_src_slice_ir_VSS.png``
   * - ``src_top``
     - ``014_src_top_ir_VDD.png``
     - ``014_src_top_ir_VSS.png``

The top's two surviving mutants in the all-module draw (the write buffer's empty flag stuck at 0, and the spine's
west beat valid without its reset) change nothing that the ports show within the bench's reach: the first moves
"paused and empty" by at most 8 cycles, and the second clears itself in the first cycle of a reset that lasts at least
40 ns. Unchecked here: why VDD drops half as much again as VSS at the slice pins, and the power virus against the sustained
workload's power, for which no own check exists yet.
