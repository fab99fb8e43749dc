Run 014, whole sign-off of both levels on the layouts of run 013
================================================================

Every check of the sign-off ran on the routed layouts of run 013, the slice first and then the top, from a checkout of
43fa948 (the RTL of ee366e5), with ``--record`` writing ``runs/signoff.csv``.

The slice failed two checks and passed the other 25. Its ``slack`` check found the input path of run 013
(``win_data[44]``, -21.2 ps), and its ``clocks`` check found 17 clock pins over the 60 ps slew limit, up to 221.6 ps at
``u_hit_output.g_slot[1].touched[22]``, on a leaf where a BUFx12f drives 11 registers of the touched-flag gated clock.
Both stand in ``signoff/pending``. The slice's own static IR drop, fed at its M6 pins, was 0.39% on VDD and 0.35% on
VSS against 0.8%, and its virus power 91.4 mW at TT, with the SRAMs at the requirements' estimated powers.

The top failed ``ir`` and could not run ``rtl`` and ``equiv``, whose configuration listed the slices' scan inputs as
inserted ports; they are pins, and held at 0 instead (dd5f8fd) both checks passed, 6 of 6 items each, in a separate
run on the same layout. Fed at the 50 um bump array, the top's static drop was 18.7% on VDD and 11.5% on VSS, both
worst at the slices' supply pins (131 mV at u_slice3, 80 mV at u_slice0), against the top's 1.6% share. The maps below
were drawn from the per-pin voltages before any repair, and their figures rest on the SRAMs' estimated powers.

::

  src_slice  SIGNOFF FAIL, 25 passed; failed: slack, clocks
             setup_slack_ns=-0.021188 hold_slack_ns=0.009391 power_mw=91.443 synth_cells=72635 die_area_um2=52101
             mutants 29 of 30 (all) and 17 of 20 (control); coverage 99.455% of lines, 98.88% of branches
  src_top    fail drop/VDD: 18.719 % (at most 1.6), 131 mV at u_slice3 (535.68, 83.343)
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

Unchecked here: why VDD drops half as much again as VSS at the slice pins, and the power virus against the sustained
workload's power, for which no own check exists yet.
