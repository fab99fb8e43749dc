Integration notes
=================

``src_top`` is delivered as a hardened block with its four slices inside it. It is instantiated once, beside the pattern
matcher and the alert queue of the IPS processor. Its ports, records and registers are given in the interface
specification, and this note covers what chip integration needs beyond them.

Views
-----

``make`` builds every view of both levels from the committed sources into ``build/handoff/src_top`` and
``build/handoff/src_slice``. None is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - the merged layout of the top with its slices
   * - LEF
     - the top's abstract, with pins and supply straps
   * - Liberty, one file for each corner
     - written from a session with that one corner loaded, from constraints without a driving cell, so the fast view
       carries fast clock-to-output figures
   * - netlist
     - the final netlist with scan
   * - SPEF
     - parasitics extracted from the routed layout, with one set of RC rules for the slow and the fast corner
   * - SDC
     - the constraints of mode ``func`` as the layout used them; both modes, ``func`` and ``shift``, are in
       ``constraints/``

Clocks and resets
-----------------

``core_clk`` enters at the southwest corner, beside the chip's clock generator. Its insertion delay inside the block is
at most 650 ps, which the matcher and the alert queue are balanced against. ``ring_clk`` is asynchronous to it and runs at
250 MHz. Both resets are asserted asynchronously and must be held for at least 40 ns. The core comes out of reset with
``evt_ready`` and ``pkt_tready`` at 0 for up to 4,200 cycles while the flow table is swept.

The matcher must hold ``pkt_tready`` as its own back-pressure, because the first beat of every packet has to be accepted
on ``pkt_`` before the packet's first event is sent on ``evt_``.

Configuration
-------------

After power-up the flow table and the rule stores hold whatever the SRAMs held, so every flow entry and every rule of
each slice must be written over the ring before traffic. A BIST run ends with these memories at 0, so they are loaded again
after it. A core reset alone keeps them. The ring master may have one request in flight to each of the five stops at a
time, so the four slices can be loaded side by side.

Power
-----

The block draws from one bump array on M9 at a pitch of 50 um, in columns that alternate VSS and VDD from x = 26.36 um
of the top's die, with rows from y = 25 um. The top's M9 straps are 2 um wide at a pair pitch of 100/15 um, so a
bump pad of about 20 um covers three straps of its net. The static drop figures of the sign-off rest on estimated SRAM
powers and are marked as estimates.

The slice's supply pins in its LEF are the 0.544 x 0.288 um places on its M6 straps where the top's M7 straps land,
so a slice placed elsewhere must keep the top's M7 pitch of 10.368 um and its VSS straps 2 um east of the slice's west
edge.

Test
----

``test_mode`` bypasses the reset synchronizers, and ``scan_en`` shifts the 16 chains. Chain 15 is on ``ring_clk``. Every
chain of the top runs through the top's own segment and then through the same chain of u_slice0 to u_slice3, with a
lockup latch at each boundary. The chains of ``core_clk`` hold 4,094 to 4,099 flops and the chain of ``ring_clk`` 832,
and some chains invert, because the kit's scan flops have only an inverted output: the scan shift test
(``tests/scan``) gives each chain's length and inversion.
