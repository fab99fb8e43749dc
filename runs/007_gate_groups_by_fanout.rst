Run 007, gates given to regions by what they drive
==================================================

A gate now joins a group only when everything it drives ends at that group's registers: a lane's next-state and
search logic goes with the lane, a gate that also feeds the hit output or a macro pin stays free. The lanes held
5,609 to 5,676 cells, in tiles of 1,819 to 1,830 um2 below their lists and in their half of the channel (the tiles of
lanes 3 and 4 step around the window SRAMs down to 47 um). The march engine's region held 98 cells. Cells that
repair left standing in a region were made members before legalization.

The slice met with 32 ps in hand and no lane path among the worst. The top reached -46.8 ps. What was left crossed
the spine in one cycle: the alert fail flags behind the compare timing registers at the west end (-46.7 ps), the
``alert_ready`` register, which placement puts beside the event counter in the register block (-23.9 ps), the
register read of those fail flags (-11.2 ps) and the ticket queue's push (-8.0 ps). Legalization still took 6 ps
at the top and 27 ps at the slice from what repair had left.

::

  src_slice  worst slack max 32.3    tns max 0.0       worst slack min -10.5
             g_lane[6].u_lane.room$_SDFF_PP0_/D                    32.28 (MET)
  src_top    worst slack max -46.8   tns max -220.5    worst slack min 9.1
             u_registers.u_alert_bist.fail[0]$_SDFFE_PP0P_/D      -46.75 (VIOLATED)
             u_merger.alert_sent$_SDFF_PP0_/D                     -23.88 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Level
     - Before (run 006)
     - After
   * - ``src_slice``
     - -322.4 ps
     - +32.3 ps, TNS 0, utilization 64.4%, largest move in legalization 47 um
   * - ``src_top``
     - -2,154.8 ps
     - -46.8 ps, TNS -220.5 ps, utilization 63.2%
