Run 002, first placement of the real netlists
=============================================

Both levels were placed from the first synthesis of the real RTL, the top around the placed slice's views. The
outlines came out at 308.88 x 154.44 um for the slice and 818.21 x 409.32 um for the top, from the measured areas at
63% and 2:1.

The slice met at placement. Every failing path of the top crossed the spine or ran from a scan port: the worst
started at ``scan_in`` and ended at the scan input of a packet-beat register in the west column, because the chain
order came from the placement without pins and the flops moved in the timing-driven placement after it.

::

  src_slice  worst slack max 37.4    tns max 0.0       worst slack min -5.2
             g_lane[6].u_lane.u_insert.open_row[132]$_DFFE_PP_/D   37.37 (MET)
  src_top    worst slack max -317.4  tns max -66879.1  worst slack min 15.8
             u_input.beat_data[155]$_DFFE_PP_/SI                 -317.36 (VIOLATED)
             scan_out[2] (output)                                -249.23 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Level
     - Before (run 001, stand-ins)
     - After
   * - ``src_slice``
     - -77.3 ps
     - +37.4 ps, TNS 0, utilization 64.1%
   * - ``src_top``
     - -288.8 ps
     - -317.4 ps, TNS -66,879 ps, utilization 63.2%

Unchecked: hold at placement is taken with ideal clocks only. The top's scan order was not looked at until round 2.
