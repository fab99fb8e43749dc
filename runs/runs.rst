Run table
=========

One line per level and run. WNS and TNS are setup at the slow corner in mode func and hold WNS is the worst over both
corners, in ps, with ideal clocks up to placement and from the flow's final report with extracted parasitics for a
routed run. Utilization counts the macros, as the floorplan check does, and is taken at placement. Overflow is the
global router's total in tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit or state
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC count
     - Utilization
   * - 001
     - 2026-12-23 22:33
     - stand-in netlists
     - src_slice
     - placed
     - -77.3
     - -656.5
     - -5.7
     - not routed
     - not routed
     - 64.1%
   * - 001
     - 2026-12-23 22:33
     - stand-in netlists
     - src_top
     - placed
     - -288.8
     - -58,031.5
     - 16.0
     - not routed
     - not routed
     - 63.2%
   * - 002
     - 2026-12-23 22:45
     - first synthesis of the RTL
     - src_slice
     - placed
     - +37.4
     - 0.0
     - -5.2
     - not routed
     - not routed
     - 64.1%
   * - 002
     - 2026-12-23 22:43
     - first synthesis of the RTL
     - src_top
     - placed
     - -317.4
     - -66,879.1
     - 15.8
     - not routed
     - not routed
     - 63.2%
   * - 003
     - 2026-12-23 22:43 to 23:26
     - trial trees, placed and post-tree slice views
     - src_top
     - trial clock tree
     - not used
     - not used
     - not used
     - not routed
     - not routed
     - 63.2% to 63.5%
   * - 004
     - 2026-12-23 23:25
     - end of round 1
     - src_slice
     - placed
     - -60
     - not kept
     - not kept
     - not routed
     - not routed
     - 64.0%
   * - 004
     - 2026-12-23 23:26
     - end of round 1
     - src_top
     - placed
     - -369
     - not kept
     - not kept
     - not routed
     - not routed
     - 63.2%
   * - 004
     - 2026-12-23 23:41
     - 2b8e800 with the ticket head registered
     - src_slice
     - placed
     - +49.4
     - 0.0
     - -4.8
     - not routed
     - not routed
     - 64.1%
   * - 004
     - 2026-12-23 23:44
     - 2b8e800 with the ticket head registered
     - src_top
     - placed
     - -530.1
     - -73,394.3
     - 11.7
     - not routed
     - not routed
     - 63.2%
   * - 005
     - 2026-12-23 23:59
     - fbd7218 netlists of 23:43, scan order, repair, register-only regions
     - src_slice
     - placed
     - -226.3
     - -1,036.2
     - -10.3
     - not routed
     - not routed
     - 64.5%
   * - 005
     - 2026-12-24 00:00
     - as above
     - src_top
     - placed
     - -2,926.8
     - -20,983.4
     - 8.4
     - not routed
     - not routed
     - 63.2%
   * - 006
     - 2026-12-24 00:02
     - as above, gates grouped by vote
     - src_slice
     - placed
     - -322.4
     - -2,190.7
     - -12.0
     - not routed
     - not routed
     - 64.3%
   * - 006
     - 2026-12-24 00:03
     - as above
     - src_top
     - placed
     - -2,154.8
     - -20,240.4
     - 9.0
     - not routed
     - not routed
     - 63.2%
   * - 007
     - 2026-12-24 00:06
     - as above, gates grouped by fanout
     - src_slice
     - placed
     - +32.3
     - 0.0
     - -10.5
     - not routed
     - not routed
     - 64.4%
   * - 007
     - 2026-12-24 00:07
     - as above
     - src_top
     - placed
     - -46.8
     - -220.5
     - 9.1
     - not routed
     - not routed
     - 63.2%
   * - 008
     - 2026-12-24 00:24
     - as above, regions for global placement only
     - src_slice
     - placed
     - +85.5
     - 0.0
     - -10.4
     - not routed
     - not routed
     - 64.3%
   * - 008
     - 2026-12-24 00:25
     - as above
     - src_top
     - placed
     - -107.9
     - -7,339.8
     - -6.4
     - not routed
     - not routed
     - 63.2%
   * - 009
     - 2026-12-24 00:30
     - as above, ticket queue and alert compare held, reset pin west
     - src_slice
     - placed
     - +85.5
     - 0.0
     - -10.4
     - not routed
     - not routed
     - 64.3%
   * - 009
     - 2026-12-24 00:31
     - as above
     - src_top
     - placed
     - -34.9
     - -34.9
     - -0.1
     - not routed
     - not routed
     - 63.2%
   * - 010
     - 2026-12-24 01:20
     - 814f158 and c26cd0b, synthesis only
     - src_slice
     - synthesized, 64,797 cells
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - not placed
   * - 011
     - 2026-12-24 00:58
     - ad65371 with c26cd0b's RTL
     - src_slice
     - placed
     - +85.5
     - 0.0
     - -10.4
     - not routed
     - not routed
     - 64.1%
   * - 011
     - 2026-12-24 00:59
     - as above
     - src_top
     - placed
     - +14.5 at flip-flops, 0.0 at lockup latches
     - 0.0
     - 11.4
     - not routed
     - not routed
     - 63.2%
   * - 012
     - 2026-12-24 02:30
     - 05936e2 with the RTL of d4df7e7
     - src_slice
     - routed, GDS
     - +68.8
     - 0.0
     - +8.1
     - 855
     - 0
     - 66%
   * - 012
     - 2026-12-24 02:30
     - as above
     - src_top
     - routed, GDS
     - +64.0 at flip-flops
     - 0.0
     - +7.6
     - 6
     - 0
     - 63%
   * - 013
     - 2026-12-24 04:12
     - c556b4b with the RTL of ee366e5
     - src_slice
     - routed, GDS
     - -21.4
     - -21.4
     - +9.8
     - 12,669
     - 0
     - 64.5%
   * - 013
     - 2026-12-24 04:12
     - as above
     - src_top
     - routed, GDS
     - +48.4 at flip-flops
     - 0.0
     - +10.7
     - 9
     - 0
     - 63.2%
   * - 015
     - 2026-12-24 10:00
     - 09dac3e (flow of 5c57f2f, RTL of 6505a5c)
     - src_slice
     - routed, GDS
     - +16.0
     - 0.0
     - +8.4
     - 17,117
     - 0
     - 64.3%
   * - 015
     - 2026-12-24 10:00
     - as above
     - src_top
     - routed, GDS
     - 0.0 at lockup latches
     - 0.0
     - +10.0
     - 7
     - 0
     - 63.2%
   * - 017
     - 2026-12-24 18:05
     - dcd9ed4 (RTL of 84da04e), slice tree with BUFx4
     - src_slice
     - routed, GDS
     - +6.3
     - 0.0
     - +10.8
     - 8,159
     - 0
     - 64.2%
   * - 017
     - 2026-12-24 19:40
     - eaac302 (RTL of 84da04e)
     - src_slice
     - routed, GDS
     - +6.5
     - 0.0
     - +10.9
     - 8,347
     - 0
     - 64.2%
   * - 017
     - 2026-12-24 19:40
     - as above
     - src_top
     - routed, GDS
     - 0.0 at lockup latches
     - 0.0
     - +10.8
     - 11
     - 0
     - 63.2%
   * - 020
     - 2026-12-25 03:34
     - 84da04e netlist, routing reserve of 3e36cfc and b97d410
     - src_slice
     - routed, GDS
     - +42.3
     - 0.0
     - +13.0
     - 6
     - 0
     - 64.2%
   * - 025
     - 2026-12-25 06:10
     - 2749d23 (RTL of 84da04e)
     - src_slice
     - routed, GDS, whole sign-off
     - +52.0
     - 0.0
     - +12.8
     - 6
     - 0
     - 64.2%
   * - 025
     - 2026-12-25 06:10
     - as above
     - src_top
     - routed, GDS, whole sign-off
     - 0.0 at lockup latches
     - 0.0
     - +9.9
     - not read
     - 0
     - 63.2%
   * - 026
     - 2026-12-25 10:19
     - gated RTL with the new drain, 3 um halo
     - src_slice
     - routed; extraction found 618 nets touching another net's metal
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - 026
     - 2026-12-25 10:26
     - 08a5477 (gated RTL, new drain, channel drivers and stitch by gate)
     - src_slice
     - routed, GDS, sign-off slack
     - +48.7
     - 0.0
     - +10.6
     - 40
     - 0
     - 64.2%
   * - 026
     - 2026-12-25 10:26
     - as above
     - src_top
     - routed, GDS, sign-off slack
     - 0.0 at lockup latches
     - 0.0
     - +10.8
     - 45
     - 0
     - 63.2%
   * - 027
     - 2026-12-25 12:39
     - 7ecd01e (input port buffers sized and kept)
     - src_slice
     - routed, GDS, whole sign-off
     - +14.0
     - 0.0
     - +10.5
     - 22
     - 0
     - 64.3%
   * - 027
     - 2026-12-25 12:39
     - as above
     - src_top
     - routed, GDS, whole sign-off
     - +23.5
     - 0.0
     - +11.6
     - 13
     - 0
     - 63.2%
   * - 028
     - 2026-12-25 17:07
     - bc349b0 (input nets kept, no M6 reserve)
     - src_slice
     - routed, GDS, whole sign-off
     - +31.0
     - 0.0
     - +10.9
     - 9
     - 0
     - 64.3%
   * - 028
     - 2026-12-25 17:08
     - as above
     - src_top
     - routed, GDS, whole sign-off
     - +43.1
     - 0.0
     - +10.4
     - 1
     - 0
     - 63.2%
   * - 029
     - 2026-12-26 00:24
     - b671bff (spare cells, release 1.3)
     - src_slice
     - routed, GDS, whole sign-off
     - +19.9
     - 0.0
     - +10.8
     - 19
     - 0
     - 64.4%
   * - 029
     - 2026-12-26 00:27
     - as above
     - src_top
     - routed, GDS, whole sign-off
     - +16.2
     - 0.0
     - +9.2
     - 3
     - 0
     - 63.3%

   * - 030
     - 2026-12-26 02:14
     - 1ea3573 (the change in metal, release 1.4)
     - src_slice
     - metal change on run 029's layout, whole sign-off
     - +19.9
     - 0.0
     - +10.8
     - as 029
     - 0
     - 64.4%
   * - 030
     - 2026-12-26 02:20
     - as above
     - src_top
     - metal change, sign-off failed (bench count) and stopped
     - -
     - -
     - -
     - as 029
     - -
     - 63.3%
   * - 031
     - 2026-12-26 04:23
     - 940dedd (release 1.4, twelve-run bench)
     - src_slice
     - metal change, the same layout as 030, whole sign-off
     - +19.9
     - 0.0
     - +10.8
     - as 029
     - 0
     - 64.4%
   * - 031
     - 2026-12-26 04:28
     - as above
     - src_top
     - metal change, the same layout as 030; sign-off not reached
     - -
     - -
     - -
     - as 029
     - -
     - 63.3%
   * - 032
     - 2026-12-26 19:17
     - 9dc2305 (drop bit in the RTL)
     - src_slice
     - routed, GDS
     - +5.8
     - 0.0
     - +10.7
     - 30
     - 0
     - 64.2%
   * - 032
     - 2026-12-26 19:22
     - as above
     - src_top
     - routed past a failed floorplan check (spare reach)
     - +50.9
     - 0.0
     - +8.7
     - 4
     - 0
     - 63.3%
   * - 032
     - 2026-12-26 19:35
     - 3a6a4fb (mends of four faults)
     - src_slice
     - routed, GDS
     - +5.9
     - 0.0
     - +11.3
     - 106
     - 0
     - 64.5%
   * - 032
     - 2026-12-26 19:37
     - as above
     - src_top
     - placed, floorplan check failed (spare reach)
     - -
     - -
     - -
     - -
     - -
     - 63.4%
   * - 033
     - 2026-12-26 22:40
     - 9760269 (release 1.5)
     - src_slice
     - routed, GDS, whole sign-off
     - +26.3
     - 0.0
     - +10.7
     - 211
     - 0
     - 64.3%
   * - 033
     - 2026-12-26 23:48
     - as above
     - src_top
     - routed, GDS, whole sign-off
     - 0.0
     - 0.0
     - +12.0
     - 2
     - 0
     - 63.3%
   * - 034
     - 2026-12-27 02:47
     - 6918a25
     - src_slice
     - routed, GDS
     - +10.1
     - 0.0
     - +11.1
     - -
     - 0
     - 64.4%
   * - 034
     - 2026-12-27 02:58
     - a373008
     - src_top
     - stopped in floorplan (placement regions)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 034
     - 2026-12-27 03:20
     - 06c1fd5
     - src_slice
     - routed, GDS
     - +9.6
     - 0.0
     - +9.6
     - 15
     - 0
     - 64.4%
   * - 034
     - 2026-12-27 03:33
     - 06c1fd5
     - src_top
     - routed, GDS
     - +39.3
     - 0.0
     - +6.5
     - 10
     - 0
     - 63.3%
   * - 035
     - 2026-12-27 06:38
     - 4308a7b (release 1.6)
     - src_slice
     - routed, GDS, whole sign-off
     - +9.8
     - 0.0
     - +8.7
     - 15
     - 0
     - 64.4%
   * - 035
     - 2026-12-27 07:49
     - as above
     - src_top
     - routed, GDS, whole sign-off
     - +40.5
     - 0.0
     - +8.1
     - 10
     - 0
     - 63.3%

Run 018 made no new layout. Its record gives the split of the standard-cell power and the sustained seeds, measured
on the layouts of run 017.

Run 019 made no new layout either. Its record takes apart the sign-off's power figure and the power-ratio check's
figure of run 018.

Run 020 laid out the slice alone on the netlist of run 017 to find the cause of its global-route overflow. Its record
gives the figures before and after the change of the routing reserve.

Runs 021, 022 and 024 made no layout of the frozen design; 024 laid out trial copies. Run 023's repair is measured on
the layouts of run 025, which ``make signoff`` built from a clean checkout. Its WNS and hold are the sign-off's.

Run 026 laid out the clock-gated RTL with the new drain, first with a 3 um halo, which failed at extraction, and then
with the lanes' channel drivers and the scan stitch by gate. Its WNS and hold are the sign-off's. Run 027's are the
sign-off's too.

Run 028's WNS and hold are the sign-off's, and its overflow is the last global route's, after the repairs (10 and 4
after the first route). Run 029's are taken the same way (20 and 3 after the first route), and its utilization counts
the spare cells. Runs 030 and 031 change run 029's layouts in metal alone, with global routes for the changed nets
only, so their overflow is run 029's. Run 031's slice figures are run 030's sign-off of the same layout. Its record also lists the routing trials that led to it, laid out from the same netlists.

Run 032's layouts are those of 9dc2305 and 3a6a4fb at 4 threads, before the channels between slices lost their rows.
Their WNS, hold and router violations are the final report's, and their overflow is the last global route's.
Run 033's WNS and hold are the sign-off's. The top's WNS of 0.0 is that of scan lockup latches that borrow time, and
its worst flop has +15.6 ps.

Run 034 laid out the late-end and rule-enable RTL at 8 threads as a trial. Its figures are the final report's, and its
overflow is the last global route's, except at 6918a25, whose route log the next trial overwrote. The top at a373008
stopped before placement (see its record).

Run 035's WNS and hold are the sign-off's, and its overflow is the last global route's.
