Run 001, layout flow bring-up
=============================

The layout flow was first run end to end on stand-in netlists, to prove the hooks before the real RTL was
synthesized: the outline from the netlist's area, the scan swap after the floorplan, the macro and pin scripts, the
power grids, the stitch by location after the placement without pins, and the floorplan check. The slice was a
stand-in with four lanes (``u_lane0`` to ``u_lane3``) and the top read an early timing view of it, so the cores
(282.5 x 141.5 um and 754.3 x 377.5 um) are smaller than those of the real design.

Both levels reached placement, and the floorplan check passed at both. The timing was not used for any decision on
the design, except that the top's two worst groups, the alert buffers' march engine and the scan outputs, were
already paths that cross the spine.

::

  src_slice  worst slack max -77.3   tns max -656.5    worst slack min -5.7
             u_lane3.hit_q[4]$_DFF_P_/D                           -77.26 (VIOLATED)
  src_top    worst slack max -288.8  tns max -58031.5  worst slack min 16.0
             u_registers.u_alert_bist.done$_SDFFE_PP0P_/D         -227.91 (VIOLATED)
             scan_out[3] (output)                                -221.42 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ``src_slice``
     - not placed
     - placed, WNS -77.3 ps, utilization 64.1%
   * - ``src_top``
     - not placed
     - placed, WNS -288.8 ps, utilization 63.2%

Unchecked: the stand-in netlists were not equivalence-checked and carry no meaning for the real design's timing.
