Run 010, cell counts and the number of lanes
============================================

The slice's size decides ``LANES``, 8 or 9, whichever comes nearer 70,000 cells. The slice RTL was synthesized as it
stood when the lanes were first in it (commit 814f158), with today's synthesis script, and again at the head: both gave
the same netlist size. A lane was also synthesized alone.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
   * - ``src_slice``, LANES = 8, synthesis of 814f158 and of c26cd0b
     - 64,797
     - 14,698
   * - ``src_lane`` alone
     - 5,234
     - 1,330
   * - ``src_slice``, LANES = 8, placed (run 011, taps and fill left out)
     - 70,728, of which 16 macros
     -
   * - ``src_slice``, LANES = 9, estimate: one more lane and one more candidate SRAM
     - about 70,000 synthesized, 77,000 placed
     -
   * - ``src_top`` own logic, synthesis of c26cd0b
     - 14,458
     - 3,531
   * - ``src_top`` own logic, placed (run 011, taps and fill left out)
     - 20,148, of which 6 macros
     -

``LANES`` stays 8. The requirements give 70,000 cells a slice and 310,000 as placed, which is four slices and the top's
30,000, so the slice's 70,000 is an as-placed figure: the placed slice at 8 lanes has 70,728 cells, and 9 lanes would
place near 77,000. At synthesis alone 9 lanes would come nearer (about 70,000 against 64,797). Eight lanes also keep the
requirements' 64 slice SRAMs and split rule numbers on bits. The 9-lane figures are estimates from the lane's own count
and were not synthesized, because the RTL maps rule ``r`` to lane ``r mod 8`` by its low bits.

The top's own logic is smaller than the plan's 30,000 cells (20,148 placed), so the whole design places at about
303,000 cells against the plan's 310,000.
