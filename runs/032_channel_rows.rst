Run 032, the top laid out again from synthesis: cells in the channels between slices
====================================================================================

Release 1.5 takes the drop bit into the RTL and mends four faults at the ports, so both levels are laid out again from
synthesis. Two layouts at 4 threads came before the clean run of release 1.5 (run 033): one of 9dc2305, the first
commit with the drop bit in ``rtl/``, and one of 3a6a4fb, with the mends of the ring reset, the pause, the late end of
packet and the rule rewrite. Both routed the slice clean. Both failed the top's floorplan check on the reach of the
spare cells:

::

  9dc2305  FAIL: every placed cell within 63.4 um of a spare cluster (rebuffer8422), 45 at most
  3a6a4fb  FAIL: every placed cell within 89.5 um of a spare cluster (load_slew6792), 45 at most

``rebuffer8422`` stood at (366.0, 265.1) um and ``load_slew6792`` at (371.3, 292.7) um, both in the channel between
``u_slice1`` and ``u_slice2``. The slice's outline follows its synthesized area at 63% utilization, and its core came
out at 315.79 x 158.22 um against run 029's 315.36 x 157.68 um. The slice pitch at the top is rounded up to the strap
pitch, so this small growth added a whole strap pitch to it and left channels of 11.66 um where run 029 had 1.73 um:

::

  macros: slices at a pitch of 331.776 um, channel 11.664 um, spine 40.500 um

The channels stay under the 12 um limit, but their rows now took buffers from the repair at placement. The channels
are soft blockages, so global placement leaves them empty, and no spare cluster fits in them.

A hard blockage over the channels, set before global placement, stopped detailed placement:

::

  [WARNING DPL-9532] 2408 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_0_2_Left_1904.
  [ERROR DPL-0033] detailed placement checks failed during check placement.

The floorplan had already put end caps and taps on the channels' rows. The fix (f4f4b26) takes those rows out before
global placement, with their end caps and taps, so the channels carry wires only. On the top of 9dc2305 placed again
with it:

::

  spare cells: 1204 rows and their 2408 end caps and taps taken out of the channels between slices
  pass: every placed cell within 42.8 um of a spare cluster (port_buffer8392), 45 at most
  pass: channel between u_slice1 and u_slice2 11.66 um, at most 12

The farthest cell is now a port buffer at the top's edge.

.. list-table:: Routed figures of the two layouts before the fix (final report, ps)
   :header-rows: 1

   * - Layout
     - Level
     - Setup at SS
     - Hold at FF
     - Router violations
   * - 9dc2305
     - ``src_slice``
     - +5.8
     - +10.7
     - 0
   * - 9dc2305
     - ``src_top``
     - +50.9
     - +8.7
     - 0
   * - 3a6a4fb
     - ``src_slice``
     - +5.9
     - +11.3
     - 0

The top of 9dc2305 was routed with ``make -k`` past its failed floorplan check. The top of 3a6a4fb stopped at that
check and was not routed.

The routed check
----------------

``make routed`` reads these figures from each level's final reports and judges them against ``signoff/pending``. On
3a6a4fb's slice it passed, and on copies of its reports changed by hand it failed as it should:

::

  real reports                  routed src_slice result pass (exit 0)
  setup line set to -3.2        setup func slow -3.2 ps (at least 0.0) fail: not listed under routed_setup_src_slice
                                in signoff/pending (exit 1)
  hold line deleted             can't be judged: .../6_final_timing.rpt gives no worst hold slack of mode func at the
                                fast corner (exit 1)
  router violations 3           router 3 violations (none allowed) fail: not listed under routed_drc_src_slice in
                                signoff/pending (exit 1)
  the same, listed as 3         router 3 violations (none allowed) pending (routed_drc_src_slice), result pass (exit 0)
  listed, real reports          fail: nothing misses under the pending row routed_drc_src_slice, remove it (exit 1)

A count of router violations other than 0 has been seen only on such a copy.
