Run 004, placement at the start of round 2
==========================================

The last placements of round 1 (23:25 for the slice, 23:26 for the top, with a trial tree at the top) read -60 ps
at the slice and -369 ps at the top. The slice's worst path went from a lane's state register through the address
mux and about 370 ps of long-wire buffers to ``g_lane[0].u_lane.u_sram.u_macro/addr_in``: the lane logic sat in the
middle band, far from its candidate list at the north edge. Their placed reports were overwritten by the rebuild
below, so those two figures cannot be read again; their logs keep the floorplan check (passed at both levels) and
the trial tree of run 003.

Both levels were then rebuilt from a fresh synthesis of commit 2b8e800 with the ticket head registered in the ticket
queue and the merger. The slice met by 49 ps, without any change to its floorplan, so its lane placement was left to
chance. The top missed by 530 ps. Its failing paths, read with ``report_failing_paths``, fell into four causes:

- the scan chains were ordered on the placement without pins, and ``scan_in[11]`` reached the scan input of
  ``u_input.beat_data[99]`` over 1,083 um of wire;
- the alert buffers' march engine was pulled to the buffers at the east edge, 725 um from the register block that
  starts it with a 420 ps decode, and the shared start logic sat in the middle of the spine, which also gave the
  flow table's engine a path of 554 um between registers 22 um apart;
- the ticket queue takes a push behind the flow-table read and a pop behind the alert buffers' read in the same cycle,
  and wherever it stands one of the two crosses the spine;
- long wires were buffered for slew alone: 650 to 1,730 ps/mm against 320 to 335 ps/mm for repeaters of the right
  size and spacing, and the raw core reset took 1,095 ps to reach ``alert_valid``.

::

  src_slice  worst slack max 49.4    tns max 0.0       worst slack min -4.8
  src_top    worst slack max -530.1  tns max -73394.3  worst slack min 11.7
             u_input.beat_data[99]$_DFFE_PP_/SI                  -530.11 (VIOLATED)
             u_registers.u_alert_bist.address[5]$_SDFFE_PP0P_/D  -292.54 (VIOLATED, ring_clk to core_clk bound)
             alert_valid (output)                                -289.72 (VIOLATED, from core_rst_n)
             u_ticket_queue.stored[6]$_SDFF_PP0_/D               -221.04 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Level
     - Round 1, last placement
     - Rebuild at 23:41
   * - ``src_slice``
     - -60 ps
     - +49.4 ps, TNS 0, utilization 64.1%
   * - ``src_top``
     - -369 ps
     - -530.1 ps, TNS -73,394 ps, utilization 63.2%

Unchecked: the round-1 figures rest on a report that no longer exists.
