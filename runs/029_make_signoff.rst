Run 029, spare cells in the base layers (release 1.3)
=====================================================

``make signoff SIGNOFF_RECORD=--record`` ran from a fresh clone of b671bff, placed where the locked limits can be read,
in 172 minutes. Against run 028 the RTL, bench and constraints are the same, and both levels gain spare cells: one
cluster of 28 cells at each point of a 40 um grid over the standard-cell rows, fixed before global placement
(4817efd), with only the low tie cells driving the clusters' tie nets (b671bff). The plan's section on spare cells gives
the mix and the reach.

::

  SIGNOFF PASS src_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS src_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  pass: 700 spare cells in 25 clusters, 85 um2, every input of a spare gate on a tie cell
  pass: every placed cell within 34.6 um of a spare cluster (rebuffer6477), 45 at most
  pass: 2660 spare cells in 95 clusters, 321 um2, every input of a spare gate on a tie cell
  pass: every placed cell within 31.8 um of a spare cluster (port_buffer8139), 45 at most
  SLVT: 35597 of 361332 cells, 9.9% (at most 32%)
  flat func slow setup_wns_ps 2.8 0 pass / core_clk_insertion_ps 566.4 650 pass / core_clk_skew_ps 81.2 120 pass
  flat func fast hold_wns_ps 9.5 0 pass
  power src_slice FAIL: 'H'
  power src_top FAIL: 'H'

Both levels pass the sign-off with the outline goals, and the scan shift through all 16 chains (the spare flops in
them), the four-state reset, flat timing in func and shift at SS and FF, the SLVT share and the floorplan check passed.
The power-ratio script stopped at both levels on the spare ``TIEHI`` cells, whose output is open, while it listed the
nets tied high. It was mended and run again on this run's layouts, outside ``make signoff``; its figures are below. No sign-off setting names the spare cells. A trial before the run had the high tie drive the low tie's net,
which the ``structure`` check failed as 25 nets with drivers that can fight, and ``equiv`` and ``rtl`` passed with
the spare flops in the chains.

.. image:: 029_src_slice_spares.png
   :width: 600
   :alt: the slice's 25 spare clusters, each drawn as a 12 um square, between its 16 SRAMs

.. image:: 029_src_top_spares.png
   :width: 600
   :alt: the top's 95 spare clusters over the spine, the west and east columns and the north strip, around the four
         slices

Each cluster is drawn at its centre as a square much larger than its 6 by 0.5 um, over the macros of the placed DEF
(``scripts/spare_map.py``). The routed layouts are ``029_src_slice_final.png`` and ``029_src_top_final.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - src_slice, run 028
     - src_slice, run 029
     - src_top, run 028
     - src_top, run 029
   * - setup at SS / hold at FF
     - +31.0 / +10.9 ps
     - +19.9 / +10.8 ps
     - +43.1 / +10.4 ps
     - +16.2 / +9.2 ps
   * - utilization at placement, without / with the spare cells
     - 64.3% / none
     - 64.3% / 64.4%
     - 63.2% / none
     - 63.2% / 63.3%
   * - cells placed (sign-off ``placed_cells``)
     - 82,746
     - 83,416
     - 22,782
     - 27,668
   * - IR drop VDD / VSS
     - 0.30% / 0.27%
     - 0.37% / 0.34%
     - 0.92% / 0.38%
     - 0.92% / 0.40%
   * - ``power_mw``
     - 90.9 mW
     - 91.1 mW
     - 409.4 mW with the slices
     - 412.9 mW with the slices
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
     - 10 / 9
     - 20 / 19
     - 4 / 1
     - 3 / 3
   * - wire length
     - 1,078,599 um
     - 1,073,259 um
     - 540,835 um
     - 560,376 um
   * - die area
     - 51,788 um2
     - 51,788 um2
     - 353,634 um2
     - 353,634 um2

The survivors are those of run 028: at the slice 26, 92, 95 and 99, at the top 0, 4, 21, 23, 90, 106 and 107. The IR
and power figures rest on the SRAMs' estimated power and are estimates.

The clock tree at the top
-------------------------

The top's 190 spare flops are sinks of its tree. The top's own registers all lie between y = 77 and 222 um, and 111
spare flops stand more than 40 um from any of them, 42 in the north strip alone. The tree now spans the whole core, and
it is deeper:

.. list-table:: Clock arrival at SS (ps), each level's ``6_final_clock.rpt``
   :header-rows: 1

   * - From, to
     - Run 028
     - Run 029
   * - top pin, slice pins
     - 236.6 to 278.4
     - 288.9 to 353.1
   * - top pin, top registers
     - 443.6 to 484.4, mean 459.8, skew 40.8
     - 485.2 to 556.9, mean 508.8, skew 71.7
   * - top pin, every register of all levels (``make flat``)
     - insertion 494.2, skew 50.8
     - insertion 566.4, skew 81.2

Insertion and skew still meet 650 and 120 ps, but flat setup fell from +25.4 to +2.8 ps and the top's own setup
from +43.1 to +16.2 ps, where the scan lockup latches after ``u_slice1`` now set the worst path. A later base release
could leave the flops out of the clusters in the north strip, where the top has no logic, to take back most of this.

Global-route overflow
---------------------

The slice's overflow after the repairs rose from 9 to 19 tracks, at the places of run 028: the mouths of the
candidate lists' pin channels (y = 112.3 um) and the lower edge of the lane tiles (y = 65 um). Five clusters stand in
the lists' channels above those mouths. Detailed routing closes without violations at both levels, and the ``routing``
and ``drc`` checks pass.

Power ratio
-----------

Once the script passed over the open tie output, the power tool refused the activity file, in which the spare high
tie stood as an instance with no pin (``STA-0169``); the file now leaves such an instance out. Run on this run's layouts
afterwards (``POWER_BUILD`` at this run's build folder), the ratio still misses, as in run 028:

::

  power src_slice sustained 11.0 mW virus 12.5 mW ratio 1.14 (at least 1.3) FAIL
  power src_top sustained 17.4 mW virus 17.5 mW ratio 1.00 (at least 1.3) FAIL

Both workloads draw more than in run 028 (10.6 and 15.2 mW), mostly in the clock buffers ahead of the gates, which
now also drive the spare flops: 2.94 to 3.19 mW at the slice and 2.25 to 3.61 mW at the top in the sustained run, with
the registers on ungated clocks (the spare flops among them) at 1.64 to 1.71 and 2.26 to 2.54 mW.

What was not run
----------------

``make ir-before`` was not run again; the grid is that of run 023. No CI run was made on b671bff itself.
