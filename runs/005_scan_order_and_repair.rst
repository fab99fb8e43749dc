Run 005, scan order from the placed pins, timing repair, register-only lane regions
===================================================================================

Three changes went in together. The scan stitch now runs a second time after global placement: it takes the level's
own segments apart with the repeaters that placement put on them, cuts the flops into one column per chain, puts
``scan_in`` (and at the slice ``scan_out``) on the nearest free track of the south edge at the column's ends, and
starts each chain at the flop nearest ``scan_in`` and ends it at the flop nearest its way out, the first lockup at
the top. Run 004 showed why the pins must follow: the pin placer had put five of the top's fifteen ``scan_in`` pins
at the east end, where only two columns of the top's flops lie after timing-driven placement, and two chains would
then have started 680 to 715 um from their pin. A setup repair (``repair_timing -setup``) follows the stock buffer
repair at the resize step. The slice got one region per lane, below its candidate list and in its half of the channel
that the list's pins face, with the lane's registers as members, and the top a small region for the alert buffers'
march engine at the west end of the spine.

The repair took the top from -530 to -88 ps before legalization, and the scan ports dropped out of the failing paths.
Legalization then undid both levels: it keeps every cell that is not a member out of a region, so the lanes' gates,
which carry no module name, and the repair's buffers were carried out of the tiles, by up to 107 um at the slice and
683 um at the top. At the slice 545 non-members stood in the tiles after global placement, 1,661 after repair and
none after legalization.

::

  src_slice  3_4  worst slack max 45.8
             3_5  worst slack max -226.3  tns max -1036.2  worst slack min -10.3
                  max displacement 107.4 u
  src_top    3_4  worst slack max -88.2
             3_5  worst slack max -2926.8 tns max -20983.4 worst slack min 8.4

.. list-table::
   :header-rows: 1

   * - Level
     - Before (run 004)
     - After repair, before legalization
     - Placed
   * - ``src_slice``
     - +49.4 ps
     - +45.8 ps
     - -226.3 ps
   * - ``src_top``
     - -530.1 ps
     - -88.2 ps
     - -2,926.8 ps

The floorplan check passed at both levels, with all 16 chains complete and balanced. The regions must hold the
modules' gates as well, and repair must not leave cells stranded in them.
