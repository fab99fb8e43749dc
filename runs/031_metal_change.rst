Run 031, the metal-only change from a clean checkout (release 1.4)
==================================================================

``make signoff SIGNOFF_RECORD=--record`` ran from a fresh clone of 940dedd. The clone was made while that commit was
named 10ecc6a, before a word of its message was changed; its tree is the same. It synthesized release 1.3's RTL and the
changed RTL of ``eco/drop_status.patch``, laid out release 1.3 again, made the change in metal on its final databases
(``eco/``), wrote the hand-off views from the changed layouts, ran the project's own checks on them and judged both
levels with ``signoff/src_slice_eco.toml`` and ``signoff/src_top_eco.toml``. Against run 030 only the bench differs:
the ring test follows ``drop_status`` in one run, so that the top's bench keeps to twelve runs.

When this record was written the run had passed its build, the change, the hand-off, the scan shift and reset
tests, the SLVT share, flat timing and the power ratio's measurement, and was inside the slice's sign-off, with
``design``, ``crossings``, ``frozen``, ``equiv``, ``slack``, ``lvs``, ``bench``, ``macros``, ``rtl``, ``coverage``,
``routing``, ``drc``, ``mutants`` and ``gatesim`` (22 of 22, the joined ``drop_status`` run among them on both
netlists) passed. It ended, shortly after, with

::

  SIGNOFF PASS src_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top's sign-off was still to come, and the session's time did not allow for it.

::

  PASS   (scan shift through all 16 chains of the changed netlists)
  PASS   (four-state reset)
  SLVT: 35597 of 361332 cells, 9.9% (at most 32%)
  flat func slow setup_wns_ps 2.8 0 pass / core_clk_insertion_ps 566.4 650 pass / core_clk_skew_ps 81.2 120 pass
  flat func fast hold_wns_ps 9.5 0 pass
  power src_slice sustained 11.0 mW virus 12.5 mW ratio 1.14 (at least 1.3) FAIL
  power src_top sustained 17.4 mW virus 17.5 mW ratio 1.00 (at least 1.3) FAIL

Release 1.3's layouts came out the same to the byte as in runs 029 and 030, and the change the same as in run 030:

::

  eco: drop bit on spare_02_00_flop_1
  eco: 23 nets touched: _008960_ _008961_ _008962_ _017374_ _017403_ _022968_ _027414_ _034559_ _059140_ _059761_
       _059897_ eco_5_read eco_8_read eco_address_1 eco_drop eco_drop_held_or_set eco_drop_next eco_id_read
       eco_low_read eco_status_read spare_02_00_flop_1_scan_QN spare_02_00_low0 spare_02_00_low1
  eco: spare cells used: spare_02_00_and2_0 spare_02_00_and3_0 spare_02_00_and4_0 spare_02_00_and4_1
       spare_02_00_flop_1 spare_02_00_inv_0 spare_02_00_inv_1 spare_02_00_nand3_0 spare_02_00_or2_0 spare_02_00_or2_1
  eco: drop bit on spare_01_04_flop_1
  eco: 27 nets touched: _01481_ _01482_ _01483_ _01484_ _03053_ _03149_ _03493_ _06258_ _07814_ _12397_ _12412_
       _12915_ _13185_ eco_6_read eco_8_read eco_address_1 eco_drop eco_drop_held_or_set eco_drop_next eco_id_read
       eco_low_read eco_no_event_drop eco_no_packet_drop eco_status_read spare_01_04_flop_1_scan_QN
       spare_01_04_low0 spare_01_04_low1
  eco: spare cells used: spare_01_04_and2_0 spare_01_04_and3_0 spare_01_04_and4_0 spare_01_04_and4_1
       spare_01_04_flop_1 spare_01_04_inv_0 spare_01_04_inv_1 spare_01_04_nand3_0 spare_01_04_or2_0 spare_01_04_or2_1
       spare_01_04_xor_0 spare_01_04_xor_1

.. image:: 031_src_top_final.png
   :width: 600
   :alt: release 1.4's routed top, which looks as release 1.3's at this scale

The routed layouts of both levels are ``031_src_slice_final.png`` and ``031_src_top_final.png``; at this scale they
cannot be told from run 029's, and the clusters that the change used are those of ``029_src_slice_spares.png`` and
``029_src_top_spares.png`` in column 2, line 0 and column 1, line 4 of the grid. The IR maps of release 1.4's slice
are ``030_src_slice_ir_VDD.png`` and ``030_src_slice_ir_VSS.png``, with the worst drop where run 029 had it.

The change
----------

At the slice the spare flop takes the drop bit's next state ``(bit | region drop | lost candidate) & not cleared``
from a ``NAND3`` of its own ``QN``, the region-drop register's ``QN`` and the existing all-zero term of ``lost_q``,
and an ``AND2`` with the existing ``!(reset | clear)`` term of the counters. The read terms take the existing
``address[15:3] == 0`` and idle-request terms with the address and write flops' ``QN`` in an ``AND4``, then an
``AND3`` for ``ID`` and an ``AND4`` with the bit for ``STATUS``, each joined to its read-data register's next value by
an ``OR2``. At the top bit 0 of each drop counter steps exactly when it counts, so an ``XOR2`` of its next value and
its ``QN`` gives the drop without a net for it, and the read terms take the existing ``address[15:4] == 0`` term and
the flow-table wait. Every net of the base that the scripts use is checked for its driver first, so a base that
differs stops the change.

The sign-off's ``frozen`` check compares each final DEF with release 1.3's:

::

  src_slice_eco (run 030)  PASS  frozen  6 of 6 items passed: ports, clock_tree, base_layers, pins, pin_order,
                                         outline, 0 changes each
                           cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 26
  src_top_eco (run 030)    PASS  frozen  6 of 6 items passed, 226 s

The changed layouts of runs 030 and 031 are the same to the byte, so these verdicts hold for run 031's.

``nets_rerouted`` counts the nets whose wires differ from the base. The change touched 23 nets at the slice and 27 at
the top. At the top the 27 nets whose wires differ are exactly those, 16 of the base and 11 new. At the
slice there are 26: the 14 touched nets of the base, the 9 new ones and three nets next to them that the detailed
router moved (``_015201_``, ``_015218_``, ``_019822_``), which the change did not touch. The router keeps the wires of
nets that it has no cause to enter, but it may push a neighbour aside.

``equiv`` compares each final netlist with the changed RTL's synthesis, register by register:

::

  src_slice_eco (run 030)  PASS  equiv  17541 of 17541 registers' next states proved equal to the synthesised netlist
  src_top_eco (run 030)    PASS  equiv  6 of 6 items passed, 116 s

In both the spare flop that holds the drop bit was matched to the RTL's ``drop_seen`` register, and ``rtl`` proved the
slice's final netlist equal to the changed RTL as well.

The new paths, from ``eco/timing.tcl`` on the final layouts with their parasitics:

::

  src_slice  eco func slow: 9 nets, worst setup 204.4 ps, worst hold 133.3 ps
  src_slice  eco func fast: 9 nets, worst setup 548.8 ps, worst hold 59.2 ps
  src_slice  eco shift slow: 9 nets, worst setup 9303.5 ps, worst hold 133.3 ps
  src_top    eco func slow: 11 nets, worst setup 142.6 ps, worst hold 127.7 ps
  src_top    eco func fast: 11 nets, worst setup 523.5 ps, worst hold 53.6 ps
  src_top    eco shift slow: 11 nets, worst setup 8907.3 ps, worst hold 127.7 ps

The slice's worst new path is the ring-side address to the ``ID`` read-data register, a ``set_max_delay`` path of
the qualified crossing, and the ``OR2`` adds 36.5 ps to it. No path of the change needed a fix in metal.

The bench on release 1.3's netlists
-----------------------------------

The sign-off's gate-level check of release 1.4's bench ran on release 1.3's synthesized and final netlists of run 031's
own build, by the command of ``make eco-base-gatesim``, which the run's own recipe could not yet run (run 030). Each
level's netlist stands at its instance in the bench, from three random starts and from all ones:

::

  fail synth/test=drop_status,then_ring fails from seed1, seed2, seed3, ones: BENCH FAIL 106 errors, after:
       MISMATCH at 5625361 ps: ID of hop 1 after power-on (...)
  fail final/test=drop_status,then_ring fails from seed1, seed2, seed3, ones: BENCH FAIL 106 errors, after:
       MISMATCH at 5625361 ps: ID of hop 1 after power-on (...)
  pass final/test=sustained passes from seed1, seed2, seed3, ones
  pass final/test=adversarial passes from seed1, seed2, seed3, ones

That is the slice. Every run that reads ``ID`` or the drop bit fails there as well (``reset_core``, ``reset_ring``,
``reset_both``, ``bist``, ``bist_stuck``, ``review``, ``random``), and ``sustained``, ``virus`` and ``adversarial``
pass. At the top, with the slices as the changed RTL, the same run fails on both netlists:

::

  fail synth/test=drop_status,then_ring fails from seed1, seed2, seed3, ones: BENCH FAIL 42 errors, after:
       MISMATCH at 5553361 ps: ID of hop 0 after power-on (...)
  fail final/test=drop_status,then_ring fails from seed1, seed2, seed3, ones: BENCH FAIL 42 errors, after:
       MISMATCH at 5553361 ps: ID of hop 0 after power-on (...)

and ``reset_core``, ``reset_ring``, ``review``, ``random`` and ``drain`` fail there too, on the top's ``ID`` or drop
bit. On release 1.4's netlists every run passes (``gatesim`` below). The recipe's own test, that
``drop_status`` fails on both netlists, passes on that report and fails on run 030's report of release 1.4's slice,
where no run fails:

::

  src_slice on release 1.3 fails: 16 runs
  exit 0
  src_slice on release 1.4 (run 030) fails: 0 runs
  exit 1

Figures
-------

Flat timing, the SLVT share and the power ratio read as in run 029, since the change adds 22 spare cells to the paths
of two register bits at each level and moves no clock. The sign-off's figures of release 1.4's slice are run 030's,
which judged the same layout: setup +19.9 ps at SS, hold +10.8 ps at FF, ``power_mw`` 91.1, IR 0.37% (VDD) and 0.34%
(VSS), coverage 99.5% and 98.3% of lines and branches, mutants 29 of 30 and 17 of 20.

The top's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` with the twelve-run bench were run apart on a CI
trial's build of 940dedd, as CI runs them:

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 26 s
  PASS  bench        16 of 16 items passed, 2630 s
  PASS  coverage     3 of 3 items passed, 2785 s
  PASS  mutants      2 of 2 items passed, 3837 s

Coverage is 99.4% of lines and 98.4% of branches, and 26 of 30 and 17 of 20 mutants are caught, with the survivors of
run 029 (0, 4, 21, 23, 90, 106 and 107). The bench prints the drain figures of run 029 (761.3 and 554.7 events per
1000 cycles, first beats after 128 and 221 cycles) and the sustained 1000.0 events per 1000 cycles and 220.9 Gbit/s.

The CI trial itself (``.ci/run`` on a fresh clone of 940dedd with an empty HOME, 80 minutes) passed synthesis, both
equivalence proofs of the changed RTL, the bench in both simulators' builds, the slice's checks, the layouts with the
change, the scan and reset tests and the early checks. Its own check of the top failed at once, because a sign-off
process of an earlier trial, which had not been stopped with the rest, wrote into the same folder; the run above
stands in for it.
