Run 017, lane fix, power virus and port skew, with the whole sign-off of both levels
====================================================================================

New review cases for the mutation check's survivors found a hang in the lane (review case L2, on the RTL of 6505a5c).
A solve that starts while the lane's rule word fetched ahead is still on its way marks that word stale. When the next
solve started in the cycle in which the word arrived, the word was dropped but the mark stayed, so the pending row's
own word was dropped as well, the row was never searched and slice 0 waited for its hit until the drain timed out.
Clearing the mark with the word (84da04e) closes it, and every run passes. Synthesis then gave 72,769 cells against
72,926, the outlines came out one placement site narrower (below), and both levels were laid out again by ``make``.
The Makefile did not rebuild synthesis before the layout, because the flow names the netlists by absolute path, so
the layout now depends on synthesis (dcd9ed4).

Port skew
---------

The first rebuild (layouts at dcd9ed4) failed only the sign-off's clocks check:

::

  fail port_skew/func/SS/core_clk: 0.0596 ns (at most 0.045045), win_data_q[159]$_DFF_P_/CLK at 0.2847, mean 0.2251; 4 of 423 port registers over

The four window registers hung on a BUFx4 leaf at the end of a 35 um wire from its branch buffer, whose input edge
of about 190 ps made the leaf take 100 ps. Two trial layouts of the same netlist were judged with ``signoff run --only
clocks,slack``. Both cured it. The slice's tree without BUFx4 (eaac302) was taken, because it changes only an
OpenROAD variable.

.. list-table::
   :header-rows: 1

   * - Slice tree
     - Port skew at SS
     - Setup at SS / hold at FF
     - Clock slew at TT
   * - BUFx4, BUFx8, BUFx12f (dcd9ed4)
     - 59.6 ps, 4 registers over
     - +7.0 / +10.2 ps
     - met
   * - the same with the tree's skew bounded to 40 ps
     - 12.3 ps
     - +31.5 / +8.0 ps
     - 32.6 ps
   * - BUFx8 and BUFx12f only (eaac302)
     - 10.0 ps
     - +11.9 / +10.8 ps
     - 23.2 ps

Power virus
-----------

The virus was rewritten (b1cc316) to offer an event and a beat in every cycle on fresh rule rows of every lane, with
random bytes and most byte tests passing. Four variants and eight shorter screening runs were measured with ``make
power-ratio``'s script on the layouts of run 015. The best, now the bench's virus, ran 47,823 cycles with evt_ready
never low and raised the slice's standard-cell power from 14.5 to 16.8 mW against 17.0 mW sustained. Variants with
rows of 16 candidates (more search) or shorter packets drew less. An almost idle run of the bench drew 12.3 mW, so
most of the sustained power does not follow the workload.

On the final layouts of this run ``make power-ratio`` gave:

::

  power src_slice sustained 18.0 mW virus 17.8 mW ratio 0.99 (at least 1.3) FAIL
  power src_top sustained 17.6 mW virus 15.2 mW ratio 0.87 (at least 1.3) FAIL

The slice's sustained figure rose from 17.0 to 18.0 mW with the stronger clock buffers. The miss stays listed in
``signoff/pending``, and the plan's Power virus section gives the reasons.

Sign-off
--------

The whole sign-off ran on the layouts of eaac302, the slice first and then the top, with ``--record`` renewing
``runs/signoff.csv``.

::

  src_slice  SIGNOFF PASS, 27 passed
             setup_slack_ns=0.011917 hold_slack_ns=0.010778 power_mw=95.222 synth_cells=72753 die_area_um2=52101
             ir 0.262 % VDD, 0.26586 % VSS (at most 0.8); mutants 29 of 30 and 18 of 20; coverage 99.455 %, 98.88 %
  src_top    SIGNOFF PASS, 29 passed
             setup_slack_ns=0 hold_slack_ns=0.010576 power_mw=426.54 all_levels_cells=304750
             ir 1.268 % VDD at u_merger.g_buffer[1], 0.55314 % VSS (at most 1.6); mutants 28 of 30 and 17 of 20;
             coverage 99.374 %, 98.878 %

The project's own checks ran on the same layouts: all 16 chains shift with the traced length and polarity at both
levels and the four-state reset leaves no control output unknown (``make scan``), SLVT is 11.2% (``make slvt``), and
flat timing meets setup and hold in func and shift at SS and FF with insertion 495.8 ps and skew 92.9 ps at SS
(``make flat``). The slice's drop maps are ``017_src_slice_ir_VDD.png`` and ``017_src_slice_ir_VSS.png``; their
figures rest on the SRAMs' estimated powers. The bench's eleven runs took 42 s together in the slice's run, over the
40 s that the sign-off asks for, which it reports as a note. The sustained rate was measured at seed 1 only.

.. list-table::
   :header-rows: 1

   * - Level
     - Routed layout
   * - ``src_slice``
     - ``017_src_slice_final.png``
   * - ``src_top``
     - ``017_src_top_final.png``

