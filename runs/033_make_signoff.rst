Run 033, release 1.5 from a clean checkout
==========================================

``make signoff SIGNOFF_RECORD=--record`` ran from a fresh clone of 9760269 at 4 layout threads. It synthesized both
levels from the RTL that holds the drop bit and the mends of the four faults at the ports, laid them out to GDS with
the channels between the slices left without rows, wrote the hand-off views, ran the routed, scan, SLVT, flat-timing
and power-ratio checks and the whole sign-off of both levels, and drew the IR maps.

A first clone of f4f4b26 had reached flat timing with the same layouts when its bench was found to take more than 55
minutes to compile in the sign-off's Verilator build: all tests ran from one initial block, which became one
coroutine of 384,000 lines. 9760269 runs each test in a process of its own (largest coroutine 73,000 lines, 4 minutes
to build at 8 jobs), and the run was started again from it. The layouts of both clones came out the same.

::

  SIGNOFF PASS src_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS src_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  power src_slice sustained 11.6 mW virus 13.2 mW ratio 1.14 (at least 1.3) FAIL
  power src_top sustained 16.4 mW virus 16.5 mW ratio 1.01 (at least 1.3) FAIL

Every other check of the project passed: the routed check, the scan shift through all 16 chains and the four-state
reset of both final netlists, the SLVT share, flat timing in both modes and the floorplan check. ``make signoff``
ended with status 1 on the power ratio alone, which is the one row of ``signoff/pending``.

Layout
------

::

  pass: every placed cell within 34.6 um of a spare cluster (_104884_), 45 at most          (slice)
  pass: every placed cell within 42.8 um of a spare cluster (port_buffer8011), 45 at most   (top)
  routed src_slice setup func slow 13.3 ps, hold func fast 11.0 ps, router 0 violations: pass
  routed src_top setup func slow 0.0 ps, hold func fast 12.1 ps, router 0 violations: pass
  SLVT: 35852 of 367057 cells, 9.8% (at most 32%)
  flat func slow setup_wns_ps 0.0 / core_clk_insertion_ps 535.1 (650) / core_clk_skew_ps 71.0 (120): pass
  flat func fast hold_wns_ps 11.0: pass

The top's worst setup slack in the final report and in flat timing is that of the scan lockup latches, whose data
arrives while they are open, so they borrow time and read 0.0 ps. The sign-off reads the same 0.0 ps at the top,
and its worst flop endpoint there has +15.6 ps (``u_ticket_queue.stored[6]``, from the flow-table SRAM's read data).

.. list-table:: Against run 029 (release 1.3)
   :header-rows: 1

   * - Figure
     - Run 029
     - Run 033
   * - slice setup at SS, hold at FF (sign-off)
     - +19.9, +10.8 ps
     - +26.3, +10.7 ps
   * - top setup at SS, hold at FF (sign-off)
     - +16.2, +9.2 ps
     - 0.0 (lockup latches), +15.6 at the worst flop; +12.0 ps
   * - flat insertion and skew of ``core_clk`` at SS
     - 566.4, 81.2 ps
     - 535.1, 71.0 ps
   * - flat setup at SS, hold at FF
     - +2.8, +9.5 ps
     - 0.0 (lockup latches), +11.0 ps
   * - utilization at placement, slice and top
     - 64.4%, 63.3%
     - 64.3%, 63.3%
   * - channels between slices
     - 1.73 um
     - 11.66 um, without rows
   * - global-route overflow, slice and top
     - 19, 3
     - 211, 2
   * - power ratio, slice and top
     - 1.14, 1.00
     - 1.14, 1.01

What the release changes
------------------------

Against release 1.4's RTL (9dc2305), the bench's four new cases fail and pass here, in ``make bench`` and in the
sign-off's ``bench`` and ``gatesim`` checks on the synthesized and final netlists:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - On 9dc2305
   * - ``reset_ring`` then ``access``
     - a ``FLOW`` read and a slice ``RULE`` read cut by a ring reset
     - ``FLOW 1 (hop 0 address 00001001) reads 00000004, expected 00000003``
   * - ``reset_both`` then ``pause``
     - a pause after 18 of 121 beats
     - ``STATUS bit 0 still 0 after 1000 ring cycles, 42 of 121 beats taken``
   * - ``adversarial`` then ``late_end``
     - B's end of packet before A's, and A's late end behind four waiting closes
     - ``traffic did not drain in 4000 cycles``, A's packet-incomplete record missing
   * - ``random`` then ``rewrite``
     - word 3 of rules 10 and 177 written while their packet is judged
     - a hit of rule 10 with the new priority and the old count, and no record for rule 177

The mutants check drew the same survivors as runs 027 and 028 at the slice, and at the top the same
kinds as there, with a slice counter's clock gate held open (``count_step[2]``) among them: 26 of 30 and 17 of 20
caught at the top, 29 of 30 and 17 of 20 at the slice.

Not run or not checked
----------------------

- The routed check reads mode func only. Mode shift is judged by ``make flat`` and the sign-off.
- ``make eco-base-gatesim`` and the metal change of ``eco/`` belong to release 1.4 and were not run; they run at
  940dedd.


.. image:: 033_src_top_final.png
   :width: 600
   :alt: release 1.5's routed top, with the channels between the slices hatched and empty

The slice's routed layout is ``033_src_slice_final.png``, the top's spare clusters ``033_src_top_spares.png``, and
the IR maps ``033_src_slice_ir_VDD.png``, ``033_src_slice_ir_VSS.png``, ``033_src_top_ir_VDD.png`` and
``033_src_top_ir_VSS.png``. The worst drops are 0.32% (VDD) and 0.27% (VSS) in the slice and 0.93% (VDD, at the
alert buffers) and 0.43% (VSS) at the top, against 0.8% and 1.6%.
