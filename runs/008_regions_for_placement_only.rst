Run 008, regions steer global placement only
============================================

Two trials first. A repair margin of 30 ps, meant to cover legalization, made repair add more buffers, and the rule
that made a repair cell a member of the region it stood in caught a shared driver: the inverter that takes the
drain's fill start to all eight lanes (43 fF) joined lane 1's region and was held at x 40 um, and the slice fell to
-191.6 ps. At the top a region for the ``alert_ready`` register beside the alert buffers cost more than it gained:
the event counter's carry chain then ran after the crossing, with 482 ps of logic, and the top fell to -136.8 ps. That
region was dropped.

The regions are now taken out after global placement, before repair and legalization. The lanes stay in their tiles,
since legalization moves cells little (at most 10.8 um at the slice, against 47 to 173 um with regions), and repair is
free to place buffers where the nets need them. The slice gained 53 ps. At the top the ticket queue was placed at the
west end this time (x about 110 um), and its pop behind the alert buffers' read missed by 107.9 ps while its push met
by 85.3 ps.

::

  src_slice  worst slack max 85.5    tns max 0.0       worst slack min -10.4
             max displacement           10.8 u
  src_top    worst slack max -107.9  tns max -7339.8   worst slack min -6.4
             u_ticket_queue.stored  <-  u_merger.g_buffer[3].u_buffer.u_macro/rd_out   -107.9

.. list-table::
   :header-rows: 1

   * - Level
     - Before (run 007)
     - Margin and join rule
     - Regions dropped after global placement
   * - ``src_slice``
     - +32.3 ps
     - -191.6 ps
     - +85.5 ps, TNS 0, utilization 64.3%
   * - ``src_top``
     - -46.8 ps
     - -136.8 ps
     - -107.9 ps, TNS -7,340 ps, utilization 63.2%

The top's result swings with where global placement puts the ticket queue, which the next run fixes.
