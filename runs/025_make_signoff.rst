Run 025, make signoff from a clean checkout
===========================================

``make signoff SIGNOFF_RECORD=--record`` ran from a fresh clone of 2749d23 (RTL of 84da04e, the routing reserve of
run 020, the top's grid of run 023, the virus of run 022 and the bench of run 021) in 145 minutes. It rebuilt both
levels from synthesis to GDS and the hand-off views, and ran the scan shift and reset tests, the SLVT share, flat timing,
the power ratio, the whole sign-off of each level and the IR maps. A first clone of f11fc39 stopped at flat timing,
where hold buffers of the top's routed repair at 11 ps on the ``pkt_`` inputs failed setup at SS by up to 24.1 ps on
five paths. Each level now has its own margin, 11 ps in the slice and 8 ps at the top (0da6ae7, 2749d23).

::

  SIGNOFF PASS src_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS src_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  power src_slice sustained 18.2 mW virus 17.2 mW ratio 0.94 (at least 1.3) FAIL
  power src_top sustained 16.6 mW virus 15.7 mW ratio 0.95 (at least 1.3) FAIL
  SLVT: 38021 of 392165 cells, 9.7% (at most 32%)
  flat func slow core_clk_insertion_ps 493.5 650 pass / core_clk_skew_ps 80.3 120 pass
  flat func fast hold_wns_ps 10.0 0 pass

``record`` was not applicable because the run renewed ``runs/signoff.csv``. The scan shift through all 16 chains and
the four-state reset passed at both levels. The power ratio is the one listed miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - src_slice
     - src_top
   * - setup at SS / hold at FF
     - +52.0 / +12.8 ps
     - 0 at the lockup latches / +9.9 ps
   * - IR drop VDD / VSS
     - 0.28% / 0.27%
     - 0.92% / 0.35%
   * - ``power_mw`` (standard cells, SRAMs by Liberty and estimate)
     - 95.3 mW
     - 427.5 mW with the slices
   * - coverage, lines / branches
     - 99.5% / 98.9%
     - 99.4% / 98.9%
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - die area
     - 52,101 um2
     - 355,453 um2

The layouts are ``025_src_slice_final.png`` and ``025_src_top_final.png``, and the IR maps ``025_*_ir_*.png``. The
IR figures rest on the SRAMs' estimated power and are estimates. Not run: a CI trial at 2749d23 (one at f11fc39,
with the same RTL and bench, passed with rc 0 in 51 minutes).
