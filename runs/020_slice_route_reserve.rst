Run 020, the slice's global-route overflow
==========================================

Run 017's slice ended global routing with 8,347 tracks of overflow against the derated capacity, while detailed
routing closed without a violation. The run was rebuilt from its netlist (RTL of 84da04e) and gave a byte-identical
final DEF, so the figures below compare like with like.

Cause
-----

By layer, M6 held 6,247 of the 8,347 tracks (M3 786, M5 512, M2 414, M4 388). By place, 5,363 tracks lay on
horizontal edges over the two window SRAMs and 1,223 at their edges, 658 on vertical edges in the south logic, and
about 660 in the lanes' channels and at the lane SRAMs' pin edges. So the overflow was not in the compare arrays.
The window SRAMs are 84 um tall and block M1 to M4, which leaves M6 as the only horizontal layer across them, and
about 900 nets cross each window.

The global router takes the tracks under the power straps out of its capacity before it applies the layer
adjustment. With every adjustment at zero its M6 capacity is 84.5% of the nominal tracks, which matches the count
from the grid script and the technology LEF:

.. list-table::
   :header-rows: 1

   * - Layer
     - What the grid puts there
     - Tracks lost
   * - M2
     - rails on one track of seven in each row
     - 14.3%
   * - M3
     - via columns under the M5 straps
     - 10.6%
   * - M5
     - a strap pair every 2.7 um
     - 17.9%
   * - M6
     - a strap pair every 5.4 um
     - 15.7%

The flow's 25% reserve then came on top of the straps' share, so a gcell over a window kept 6 of its 8 or 9 M6 tracks
where 7 were wanted. Detailed routing needs much less: in run 017's routed layout the busiest 5.4 um band over the
low window used 64 of its 71 free M6 tracks.

Fix
---

The layer adjustment before global routing (3e36cfc) keeps 25% on M2 to M4, which carry the pin access of cells and
SRAMs, and on M5 and M6 only what remains of 25% once the straps are counted: 9% and 11%. With that reserve the
router was still gaining at its stock limit of 30 rounds, so it now gets 50. The reserve is not applied during
placement, where it gave 4.8% more wire and 250 tracks of overflow. The routed repair's hold margin went from 8 to
11 ps (b97d410), because hold at FF came out at 8.45 ps on the new route.

.. list-table::
   :header-rows: 1

   * - Slice (RTL of 84da04e)
     - Run 017
     - Reserve only
     - Reserve and 11 ps hold margin
   * - overflow M2 / M3 / M4 / M5 / M6 (tracks)
     - 414 / 786 / 388 / 512 / 6,247
     - 0 / 2 / 1 / 1 / 2
     - 0 / 2 / 1 / 1 / 2
   * - overflow after global route / after the repairs
     - 8,347 / 7,884
     - 6 / 10
     - 6 / 10
   * - setup at SS, sign-off's slack check
     - +11.9 ps
     - +52.2 ps
     - +52.0 ps
   * - hold at FF, sign-off's slack check
     - +10.8 ps
     - +8.45 ps
     - +12.8 ps
   * - router violations
     - 0
     - 0
     - 0
   * - routed wire length
     - 1,134,261 um
     - 1,096,764 um
     - 1,098,345 um

Routes now cross the windows rather than detour around them, which shortened the wire by 3.2% and gave the setup
slack. The pictures are ``020_src_slice_congestion_before.png`` and ``020_src_slice_congestion_after.png``. The
sign-off figures come from ``signoff run --only slack,electrical`` on that layout, which passed both groups.

Tried and dropped: the reserve during placement too (250 tracks), M2 and M3 lowered as well (26 tracks), 100 rounds
(5 tracks), M6 at no reserve (497 tracks), and lanes 3 and 4 kept to one side of the windows (1,923 tracks).

Open
----

The overflow is 6 tracks after global routing and 10 after the repairs, not zero. Each is a single gcell edge with
free tracks beside it, at the windows' outer edges, at the mouths of the lane SRAM channels and near the high
window. Lanes 3 and 4 each have registers on both sides of a window, which is a likely placement cause that was not
solved. The router's estimate of the die share beyond what detailed routing can fill rose from 6.4% to 9.2%, and
detailed routing still closed without a violation. The top was not laid out again in this run.
