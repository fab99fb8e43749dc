Run 012, clock trees, routing and GDS at both levels
====================================================

Both levels were taken from the netlists of the RTL of d4df7e7, which differs from run 011's only in the lane's live-bit
write, through the clock tree, global and detailed routing to GDS, the slice first and the top around the slice's views
written from its routed layout, one session a corner. After the tree the SDC is read again, so that the port budgets count from the mean
register arrival, and setup and hold are repaired with 10 ps margins each. Clock buffers are SLVT.

Four findings shaped the flow (commit 05936e2):

- Abutting candidate SRAMs left gaps of 14 to 20 nm from rounding to the site grid, which break M4's wide-metal
  spacing. One extra site left 3 violations and two sites left none (detailed-route DRC 14, 3, 0).
- The west window SRAM had 565 loads west of it while its pins face east, so its read bits ran back over it on M6, the
  only horizontal layer over a macro. The window pair now stands 32.4 um apart: overflow after repair fell from 4,155
  to 3,129 tracks.
- A macro row halo of 2 um in x took overflow to 855 to 1,256 tracks, against 2,045 to 3,129 at 1 um. A halo of 3 um
  (4,737 tracks, -120 ps at global route), a density of 0.55 (3,378, -117 ps), a y halo of 2 um (2,551) and windows
  lifted by 10.8 um (2,299) were tried and dropped. A density of 0.63 gave the best result.
- Case analysis left ``scan_en`` and ``test_mode`` unbuffered at the top: 38 scan-enable pins saw 337 ps against the
  320 ps limit. They are now repaired at global route with the case analysis lifted, and timing is repaired after it
  (348 ps to 140 ps).

::

  src_slice  6_final  setup WNS +68.8 ps (SS), +222.7 ps (FF)   hold WNS +22.4 ps (SS), +8.1 ps (FF)
  src_top    6_final  setup WNS +64.0 ps at flip-flops (SS)     hold WNS +30.2 ps (SS), +7.6 ps (FF)
  sign-off slack,electrical: src_slice setup_slack_ns=0.076125 hold_slack_ns=0.008978, PASS
                             src_top   setup_slack_ns=0       hold_slack_ns=0.007737, PASS (0 at a lockup latch)

.. list-table::
   :header-rows: 1

   * - Level
     - Overflow (tracks)
     - DRC
     - Utilization
     - Clock
   * - ``src_slice``
     - 855
     - 0
     - 66%
     - registers at 207 to 232 ps, skew 26 ps
   * - ``src_top``
     - 6
     - 0
     - 63%
     - slice pins at 223 to 231 ps, own registers at 381 to 421 ps

Across the levels the slice registers are reached at about 430 to 463 ps, inside the plan's 650 ps, with about 82 ps of
skew against 120 ps; these were read from the two levels' reports, not timed flat. A full rebuild from the netlists to
both finals and views took 6 min 20 s on 8 threads, and three rebuilds gave identical DEFs and views. The slice's
overflow sits at the channel mouths under the candidate lists and along the window edges; detailed routing closed it
without violations. Unchecked in this run: everything in the sign-off beyond slack and electrical.
