Run 009, ticket queue at its balance point, alert compare at the buffers, core reset in the west column
=======================================================================================================

The ticket queue's push follows the flow-table read at the west end and its pop follows the alert buffers' read at
the east end, both in the same cycle, and the queue's registers take both. Across runs 007 and 008 the queue sat at
0.45 and at 0.09 of the spine from its west end, and the two paths measured as below. The queue is now held during
global placement at 0.43, where they arrive with about equal slack.

.. list-table::
   :header-rows: 1

   * - Queue position
     - Push (ps)
     - Pop (ps)
   * - 0.09 of the spine (run 008)
     - +85.3
     - -107.9
   * - 0.45 of the spine (run 007)
     - -8.0
     - +14.3
   * - 0.43 of the spine, held, first trial
     - -35.4
     - -33.4
   * - 0.43 of the spine, held, second trial
     - +5.2
     - +24.6

A first trial also held the alert fail flags beside the buffers, and they then missed by 106.5 ps, since the start
pulse that clears them comes from the register decode at the west end in the same cycle. The flags are free again,
between the compare and the start pulse; only the two registers that time the compare and the compare gates are held
beside the buffers. The raw core reset now stays in the west column: left free, the pin placer had put it at the east
end in two runs, and ``evt_ready`` then missed its bound from ``core_rst_n`` by 47.9 ps.

The top then had one failing endpoint, the ``alert_ready`` register at -34.9 ps: the input keeps 540 ps of the
period, and the register stands at the west end beside the event counter that it feeds.

::

  src_top    worst slack max -34.9   tns max -34.9     worst slack min -0.1
             u_merger.alert_sent$_SDFF_PP0_/D                     -34.93 (VIOLATED)
             u_registers.u_alert_bist.fail[3]$_SDFFE_PP0P_/D       40.54 (MET, ring_clk to core_clk bound)

.. list-table::
   :header-rows: 1

   * - Level
     - Before (run 008)
     - After
   * - ``src_slice``
     - +85.5 ps
     - +85.5 ps (unchanged)
   * - ``src_top``
     - -107.9 ps
     - -34.9 ps, TNS -34.9 ps, utilization 63.2%

The ticket queue meets by a few picoseconds at best and only at the held position: it needs a register on its push
or pop. Hold at placement is taken with ideal clocks (-0.1 ps at the top) and is left to the clock-tree round.
