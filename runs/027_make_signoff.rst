Run 027, make signoff from a clean checkout
===========================================

``make signoff SIGNOFF_RECORD=--record`` ran from a fresh clone of 7ecd01e, placed where the locked limits can be read,
so that the ``lock`` check ran, in 159 minutes. It rebuilt both levels from synthesis to GDS and the hand-off views, and
ran the scan shift and reset tests, the SLVT share, flat timing, the power ratio, the whole sign-off of each level and
the IR maps. The RTL is the clock-gated RTL with the drain's early release, the bench has the ``drain`` run and the
byte-test virus, and the layouts have the placement and port-buffer changes of run 026. Two clones before it, of 0f1f1a2
and 1a7e591, stopped at flat timing (run 026).

::

  SIGNOFF PASS src_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL src_top: 27 passed; failed: mutants, electrical; not applicable: frozen, antenna, rebuilt, faults, record
  power src_slice sustained 11.0 mW virus 12.6 mW ratio 1.15 (at least 1.3) FAIL
  power src_top sustained 15.0 mW virus 15.0 mW ratio 1.00 (at least 1.3) FAIL
  SLVT: 37333 of 356316 cells, 10.5% (at most 32%)
  flat func slow setup_wns_ps 8.2 0 pass / core_clk_insertion_ps 481.0 650 pass / core_clk_skew_ps 57.7 120 pass
  flat func fast hold_wns_ps 11.2 0 pass

``record`` was not applicable because the run renewed ``runs/signoff.csv``. The scan shift through all 16 chains and
the four-state reset passed at both levels, and flat timing passed in func and shift at SS and FF. The power ratio is
the one listed miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - src_slice, run 025
     - src_slice, run 027
     - src_top, run 025
     - src_top, run 027
   * - setup at SS / hold at FF
     - +52.0 / +12.8 ps
     - +14.0 / +10.5 ps
     - 0 at the lockup latches / +9.9 ps
     - +23.5 / +11.6 ps
   * - IR drop VDD / VSS
     - 0.28% / 0.27%
     - 0.30% / 0.32%
     - 0.92% / 0.35%
     - 0.92% / 0.38%
   * - ``power_mw`` (standard cells, SRAMs by Liberty and estimate)
     - 95.3 mW
     - 91.2 mW
     - 427.5 mW with the slices
     - 410.6 mW with the slices
   * - standard cells, sustained / virus (``make power-ratio``)
     - 18.2 / 17.2 mW
     - 11.0 / 12.6 mW
     - 16.6 / 15.7 mW
     - 15.0 / 15.0 mW
   * - coverage, lines / branches
     - 99.5% / 98.9%
     - 99.5% / 98.2%
     - 99.4% / 98.9%
     - 99.4% / 98.4%
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 17 of 20
     - 28 of 30 / 18 of 20
     - 26 of 30 / 17 of 20
   * - cells at synthesis
     - 72,753
     - 69,256
     - 14,448
     - 13,846
   * - global-route overflow (tracks)
     - 6
     - 22
     - 12
     - 13
   * - die area
     - 52,101 um2
     - 51,788 um2
     - 355,453 um2
     - 353,634 um2

The slice's setup margin fell from +52.0 to +14.0 ps. The gates put enables ahead of the registers' clocks, and the
input port buffers, now sized and kept, moved the slice's placement (run 026). The slice survivors are the ring-stop
request synchronizer's reset (26), the insert queue's lane bit in the readiness lookup (92, which changes only which
insert is offered, while the handshake takes the lane's own ready), the solve control's hold-off (95) and the reset
of a hit-scan valid bit (99).

The top failed two checks. ``electrical`` found ``alert_ready`` with no buffer between the port and its logic:

::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: alert_ready

In the placed top the port already fed ``remap7813``, a gate that a repair had made when it rewrote the logic behind
the port, so no buffer stood there to be kept. A trial on the same commit that also kept the input port nets from
repair and inserted a buffer on any input left without one gave every input of the top a buffer, with flow reports of
setup +54.4 ps at the slice and +47.6 ps at the top, but it was not signed off and is not on main. The miss is listed
in ``signoff/pending``. ``mutants`` failed only on its pending row:

::

  fail pending/all: nothing fails under the pending row src_top:mutants:all: remove the row

The new virus already catches mutant 5, the record entry that loads whenever its write pointer is 7, which the chain
virus had missed in the CI trial of 08a5477 (25 of 30). The row was removed in 4426eee, after this run's clone. The
drain run's ``records`` phase of 72e316b catches mutant 5 on its own as well. A CI trial of 4426eee passed with rc 0
in 61 minutes, with 26 of 30 and 17 of 20 at the top.

The top's setup at SS is +23.5 ps where run 025 had 0 at the lockup latches, and its VDD drop is 0.92% at the alert
buffers, as in run 025. Its survivors are a flow-table write buffer's empty flag (0), a ticket-store entry compare
that only a 63-deep queue could show (4), a slice counter's gate held open (21), the reset of the spine's west window
valid (23), a stale mark of the ingress (90), the reset of the solve hold-off (106) and a search state's gate opened
outside reset (107).

The layouts are ``027_src_slice_final.png`` and ``027_src_top_final.png``, and the IR maps ``027_*_ir_*.png``. The
IR and power figures rest on the SRAMs' estimated power and are estimates.
