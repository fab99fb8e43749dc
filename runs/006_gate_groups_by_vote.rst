Run 006, gates given to regions by their neighbours' vote
=========================================================

Each gate without a module name joined the group that most of its neighbours belonged to, over eight rounds, so that
a lane's region held about 6,100 cells instead of its 1,322 registers. The vote leaked across module edges. At the
top it carried the alert buffers' chip-enable muxes into the march engine's region at the west end, and the enable
path ran from the buffer at x 804 um to x 49 um and back, -711 ps before repair. At the slice the repair's new
buffers were still no members, and 1,953 of them stood in the tiles when legalization moved them out, by up to
173 um.

::

  src_slice  3_4  worst slack max 32.6
             3_5  worst slack max -322.4  tns max -2190.7  worst slack min -12.0
             g_lane[4].u_lane.u_insert.lookup_touched$_DFFE_PP_/D   -322.38 (VIOLATED)
  src_top    3_5  worst slack max -2154.8
             u_merger.g_buffer[3].u_buffer.u_macro/ce_in            -527.34 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Level
     - Before (run 005)
     - After
   * - ``src_slice``
     - -226.3 ps
     - -322.4 ps
   * - ``src_top``
     - -2,926.8 ps
     - -2,154.8 ps

Decided: a gate joins a group only when everything it drives ends at that group's registers, and repair's cells
must be dealt with before legalization.
