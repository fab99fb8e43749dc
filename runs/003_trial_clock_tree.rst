Run 003, trial clock trees at the top
=====================================

The top's clock tree was built on trial, with the stock tree builder and ``4_clock_insertion.rpt`` written by the
flow's clock report, to see whether the plan's split holds: 360 ps from the port to a slice's ``core_clk`` pin and at
most 120 ps of skew. It was built twice against the slices' placed views and three times against views written after
the slice's own tree.

Against placed views the arrival at the slice pins came out between 1.03 and 1.93 ns, with u_slice3 always last, so
those trees say nothing about the real split. Against post-tree views the slice pins were reached in 250 to 298 ps at
the slow corner, inside the 360 ps of the plan, but the top's own registers and the flow-table SRAMs were clocked up
to 590 ps, so skew at the top was 351 to 410 ps. The top's leaves were not held back to the slices' arrival, as the
plan asks, and that is left to the clock-tree round. From this run on, a trial tree at the top is built only against
post-tree views of the slice.

::

  placed views, 22:43       u_slice3/core_clk: (core_clk ^) r 1933.7:2460.0
                            1738.8 skew
  post-tree views, 22:58    u_slice0/core_clk: (core_clk ^) r 254.7:293.6
                            u_slice3/core_clk: (core_clk ^) r 258.3:298.4
                            182.6   534.2 latency   351.5 skew
  post-tree views, 23:01    179.4   589.6 latency   410.3 skew (at u_flow_table.u_memory1.u_macro/clk)

.. list-table::
   :header-rows: 1

   * - Slice views
     - Arrival at the slice pins (ps)
     - Latency at the top (ps)
     - Skew (ps)
   * - placed, 22:43
     - 1087 to 2460
     - 721 to 2460
     - 1739
   * - placed, 23:26
     - 1034 to 1932
     - 684 to 1932
     - 1247
   * - post-tree, 22:47
     - 253 to 294
     - 183 to 538
     - 356
   * - post-tree, 22:58
     - 255 to 298
     - 183 to 534
     - 352
   * - post-tree, 23:01
     - 251 to 294
     - 179 to 590
     - 410

The placed timing of these runs (-787.6, -360.3 and -629.5 ps at the top) mixed netlists and views and was not used.
Why the placed views gave trees of one to two nanoseconds was not found. Hold, the macro tree and the latency of the
top's leaves were not examined.
