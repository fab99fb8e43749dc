Run 035, release 1.6 from a clean checkout
==========================================

``make signoff SIGNOFF_RECORD=--record`` ran from a fresh clone of 4308a7b at 4 layout threads. It synthesized both
levels from the RTL with the late-end and rule-enable mends, laid them out to GDS, wrote the hand-off views, ran the
routed, scan, SLVT, flat-timing and power-ratio checks and the whole sign-off of both levels, and drew the IR maps.
The layouts gave the same final figures as run 034's trial of 06c1fd5 at 8 threads, whose RTL is the same.

::

  SIGNOFF PASS src_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS src_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  power src_slice sustained 11.7 mW virus 13.2 mW ratio 1.13 (at least 1.3) FAIL
  power src_top sustained 16.8 mW virus 16.7 mW ratio 0.99 (at least 1.3) FAIL

Every other check of the project passed: the routed check, the scan shift through all 16 chains and the four-state
reset of both final netlists, the SLVT share, flat timing in both modes and the floorplan check. ``make signoff``
ended with status 1 on the power ratio alone, which is the one row of ``signoff/pending``.

Layout
------

::

  pass: every placed cell within 34.6 um of a spare cluster (_079616_), 45 at most          (slice)
  pass: every placed cell within 43.2 um of a spare cluster (port_buffer7697), 45 at most   (top)
  pass: channel between u_slice0 and u_slice3 11.23 um, at most 12
  routed src_slice setup func slow 9.6 ps, hold func fast 9.6 ps, router 0 violations: pass
  routed src_top setup func slow 39.3 ps, hold func fast 6.5 ps, router 0 violations: pass
  SLVT: 36671 of 364392 cells, 10.1% (at most 32%)
  flat func slow setup_wns_ps 10.0 / core_clk_insertion_ps 563.8 (650) / core_clk_skew_ps 63.2 (120): pass
  flat func fast hold_wns_ps 10.7: pass

The sign-off's worst setup at SS is +9.8 ps in the slice (lane 7's read pointer to the hit output's merge queue) and
+40.5 ps at the top (``pkt_tvalid`` to the input register) at the top, and its worst hold at FF +8.7 ps in the slice (``win_data`` to its input register) and
+8.1 ps at the top (``pkt_tdata`` to the input register) at the top. The top's scan lockup latches no longer set its worst setup: flat setup is +10.0 ps, where run
033 read 0.0 ps at the latches.

.. list-table:: Against run 033 (release 1.5)
   :header-rows: 1

   * - Figure
     - Run 033
     - Run 035
   * - slice setup at SS, hold at FF (sign-off)
     - +26.3, +10.7 ps
     - +9.8, +8.7 ps
   * - top setup at SS, hold at FF (sign-off)
     - 0.0 (lockup latches), +15.6 at the worst flop; +12.0 ps
     - +40.5, +8.1 ps
   * - flat insertion and skew of ``core_clk`` at SS
     - 535.1, 71.0 ps
     - 563.8, 63.2 ps
   * - flat setup at SS, hold at FF
     - 0.0 (lockup latches), +11.0 ps
     - +10.0, +10.7 ps
   * - utilization at placement, slice and top
     - 64.3%, 63.3%
     - 64.4%, 63.3%
   * - die area, slice and top (limits 52,102 and 355,453 um2)
     - 52,031, 354,817 um2
     - 52,101.2, 355,452.9 um2
   * - global-route overflow, slice and top
     - 211, 2
     - 15, 10
   * - IR drop, slice VDD and VSS, top VDD and VSS
     - 0.32%, 0.27%, 0.93%, 0.43%
     - 0.26%, 0.28%, 0.94%, 0.40%
   * - power ratio, slice and top
     - 1.14, 1.01
     - 1.13, 0.99

The slice's 16-entry close queue, its lanes' disabled bit and the top's end counters grew the synthesized slice from
69,439 to 70,245 cells, so the outline, which follows the synthesized area, grew to within 1 um2 of its limit at both
levels. The slice's global-route overflow fell from 211 to 15 tracks with the new placement; the sign-off's setup
slack in the slice fell from +26.3 to +9.8 ps, on a path through the hit output's merge queue that the global route
had left 154 ps short before the repair on the extracted routes (run 034).

What the release changes
------------------------

Against release 1.5's RTL (c2a2665), the bench's new cases fail, and they pass here in ``make bench`` and in the
sign-off's ``bench`` and ``gatesim`` checks:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - On c2a2665
   * - ``adversarial`` then ``late_repeat``
     - a late end of packet after its context was closed and reused (L1), and six late ends behind four packets
       holding every context (L2)
     - ``traffic did not drain in 4000 cycles`` (A's packet-incomplete record missing), and the packet writer's
       assertion that a slice has at most 256 free lines
   * - ``random`` then ``enable``
     - a disabled rule enabled while 48 of its matches are inserted (L3)
     - a hit of rule 26 at offset 33, priority 18, overflow set, which no allowed outcome gives

``end_hold`` and ``end_wait`` (L4 and L5) and ``early_event`` came after 4308a7b and are not in this run's bench.
``make check`` at bcb63fe ran the whole bench with them: it passed at both levels, with mutants 29 of 30 and 16 of 20
caught at the slice and 26 of 30 and 17 of 20 at the top, where ``early_event`` catches the inverted ``dist_open``
condition that this run's draw left alive.

This run's mutants check caught 29 of 30 and 16 of 20 at the slice and 26 of 30 and 16 of 20 at the top. Its
survivors are those of run 033 at both levels, with two more: the reset of the slice's new ``dist_end_credit`` pulse,
which no port shows because the top's counter and the spine are held in the same core reset, and the inverted
``dist_open`` condition at the top, which ``early_event`` now catches.

Not run or not checked
----------------------

- The routed check reads mode func only. Mode shift is judged by ``make flat`` and the sign-off.
- ``make eco-base-gatesim`` and the metal change of ``eco/`` belong to release 1.4 and were not run; they run at
  940dedd.

.. image:: 035_src_top_final.png
   :width: 600
   :alt: release 1.6's routed top

The slice's routed layout is ``035_src_slice_final.png``, the top's spare clusters ``035_src_top_spares.png``, and
the IR maps ``035_src_slice_ir_VDD.png``, ``035_src_slice_ir_VSS.png``, ``035_src_top_ir_VDD.png`` and
``035_src_top_ir_VSS.png``.
