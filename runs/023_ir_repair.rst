Run 023, IR drop repair at the top
==================================

The maps of run 017 (sign-off ``ir`` check at the virus of that run) were read with their voltage tables. The
figures rest on the SRAMs' power, which the sign-off counts as the Liberty's power plus the estimate (run 019), so
they are estimates and upper bounds.

.. list-table::
   :header-rows: 1

   * - Level and rail
     - Worst drop
     - Place
     - Cause
   * - top, VDD
     - 8.88 mV (1.27%)
     - the four alert buffers at the east edge, (830.1, 122 to 248) um, 4.68 mW each
     - About 4.5 mV is distance: the last VDD bump column is at x = 776.36 um, 45 to 60 um away, and M8 is the only
       layer that carries current east. About 3.9 mV is the buffers' own feed from M8 to their M4 pins, through one
       VDD M7 strap a buffer, the 0.288 um M6 and M5 at 5.4 um. The cells beside the buffers sit at 4.8 to 5 mV.
   * - top, VDD, west column
     - 4.4 mV
     - the clock trunk's buffers at x = 24 to 33 um, y = 160 to 220 um
     - distance, since the nearest VDD bump column is 50 to 75 um away; the VSS column at x = 26.36 um is beside it,
       so VSS is low there
   * - top, VSS
     - 3.87 mV (0.55%)
     - clock leaf buffers and the slices' window flops at (194, 167) um, the spine's west part
     - local: on the top's M5 at 5.4 um the cells draw through rails up to 2.7 um long and single cuts from M2 to M5
   * - slice, VDD and VSS
     - 1.82 and 1.86 mV (0.26 and 0.27%)
     - window flops and hold buffers east of the low window SRAM near y = 15 um, and the reorder banks' pins
     - the spread towards the south edge; the lanes and their compare arrays are at 0.03 to 1.0 mV

The grid change (286bc55) gives the top's own rows M5 at 2.7 um, as in the slices, and gives each alert buffer a macro
grid of its own (M5 0.216 um at 1.8 um, M6 0.576 um at 2.7 um, M7 at 2.592 um, joined from M2 up to M8) in place of the
core's M5 to M7 over it. The M7 pitch and offset over the slices are unchanged, so the slices' landings are the same.
The slice's grid was left as it is: it uses a third of its 0.8%, its compare arrays are not hot, and a change of its M5
or M6 would take tracks over the window SRAMs that the routing reserve of run 020 counts on.

The rest of the east edge's VDD drop is the distance from the bumps, which the grid cannot shorten. A VDD bump column
nearer the east edge, or the alert buffers moved west, would.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Run 017, its virus and grid
     - Grid before the repair, virus of run 022 (``make ir-before``)
     - Run 025, repaired grid, virus of run 022
   * - top, VDD
     - 1.27% at (830.1, 164.0) um
     - 1.26% (8.8 mV) at (830.1, 164.0) um
     - 0.92% (6.4 mV) at (830.1, 206.2) um
   * - top, VSS
     - 0.55% at (194.2, 167.4) um
     - 0.61% (4.3 mV) at (114.2, 166.3) um
     - 0.35% (2.4 mV) at (100.2, 167.9) um
   * - slice, VDD
     - 0.26%
     - grid not changed
     - 0.28% (2.0 mV) at (195.5, 15.4) um
   * - slice, VSS
     - 0.27%
     - grid not changed
     - 0.27% (1.9 mV) at (276.8, 22.9) um

The maps are drawn at a fixed scale, red at each level's share (11.2 mV at the top, 5.6 mV in a slice). The top's
maps before the repair are ``023_src_top_ir_VDD_before.png`` and ``023_src_top_ir_VSS_before.png``, from ``make
ir-before`` on the layouts of run 025 (32 minutes), and the slice's are those of run 017 (``023_src_slice_ir_*``).
The maps after are ``025_src_top_ir_VDD.png``, ``025_src_top_ir_VSS.png``, ``025_src_slice_ir_VDD.png`` and
``025_src_slice_ir_VSS.png``. Timing after the repair is closed in func and shift at SS and FF at both levels, by the
sign-off's slack check and by ``make flat`` in run 025.
