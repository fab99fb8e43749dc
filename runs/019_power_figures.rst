Run 019, what the two power figures count
=========================================

The whole sign-off of run 018 gives ``power_mw`` 95.2 mW for ``src_slice`` under the power virus, while the
project's power-ratio check gives 17.8 mW for the same level and workload. Both figures were taken apart from the
files of those runs (the sign-off's ``power/instances.tsv`` and ``report.json``, and the ratio check's log). No new
simulation was run for this record.

Both take the same bench run (``+test=virus``, seed 1, 47,823 core cycles, 0 to 44,000 ns), the typical corner, the
SDC's clock period and the extracted parasitics of the run 017 layouts. They differ in what they count of the SRAMs.

.. list-table::
   :header-rows: 1

   * - Part, slice under the virus (run 018)
     - Sign-off ``power_mw``
     - Power-ratio check
   * - standard cells
     - 17.52 mW
     - 17.76 mW
   * - 16 SRAMs by the kit's Liberty tables at the simulated accesses
     - 49.70 mW
     - not counted
   * - 16 SRAMs at the requirements' estimates (``[power.macro_mw]``, added to each instance)
     - 28.00 mW
     - not counted
   * - total
     - 95.22 mW
     - 17.76 mW

The sign-off adds ``macro_mw`` to the power that the macro's Liberty gives. The ASAP7 fakeram models carry internal
power tables of about 3.1 mW per macro at these accesses, so each SRAM is counted twice, at its Liberty power and at
its estimate, 77.7 mW in all where the requirements count 28.0 mW. At the top the same holds for its own six SRAMs
(18.43 mW by Liberty and 12.4 mW of estimates), and each slice is counted at its own run's 95.22 mW, so ``power_mw``
is 426.5 mW, of which the top's own standard cells are 14.82 mW.

The standard-cell parts agree within 1.4% at the slice (17.52 against 17.76 mW) and 2.6% at the top (14.82 against
15.2 mW). The two checks trace the same run with different simulators, the sign-off with its own counter and the
ratio check from Verilator's SAIF, and glitches are counted by neither. The ratio check compares standard-cell power,
as the requirements define the ratio, so it was left as it is.

On the requirements' basis (standard cells as measured and the SRAMs at their estimates) the virus power is 45.5 mW
for a slice and 209.3 mW for the top with its four slices. These rest on the SRAM estimates.

IR drop read again
------------------

The sign-off's IR check draws each instance's current from ``power/instances.tsv`` plus the added estimates, so the
IR runs of runs 017 and 018 fed every SRAM with its Liberty power and its estimate together. Static drop in a
resistive grid fed from fixed sources is a sum of non-negative terms, one for each sink current, so lowering any sink
current can only lower the drop at every node. On the requirements' basis every cell current stays the same and every
SRAM current is lower, so the drops of run 017 (slice 0.26% VDD and 0.27% VSS, top 1.27% VDD and 0.55% VSS) are upper
bounds of the drops that the requirements ask for. The hot spot at the top's east edge (830.1, 164.0 um) lies at an
alert buffer's supply pins, where the SRAM share of the current is largest, so it is the one most overstated.

These figures are estimates, since they rest on the SRAM models. The IR limits are judged by the sign-off on its own
basis, which is the stricter one, and the project does not recompute the drop.
