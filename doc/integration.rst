Integration notes
=================

``src_top`` is delivered as a hardened block with its four slices inside it. It is instantiated once, beside the pattern
matcher and the alert queue of the IPS processor. Its ports, records and registers are given in the interface
specification, and this note covers what chip integration needs beyond them to place the block and close timing, power
and test around it. Each figure names the run that measured it and the report it comes from, so that it can be replaced
after a new layout. The die is 840.672 x 422.820 um, and a slice 320.544 x 162.540 um (run 035).

Views
-----

``make handoff``, which ``make`` runs by default, writes the views of both levels from their final layouts into
``build/handoff/src_top`` and ``build/handoff/src_slice``. None is committed. ``build/handoff/README.rst`` is written
with them and lists each file with its checksum and what it rests on. ``LEVEL`` below stands for ``src_top`` or
``src_slice``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - The routed layout. The top's contains the slice's. The SRAMs are empty cells, because the kit has only
       abstracts of them.
   * - ``LEVEL.lef``
     - The abstract, with pins and supply straps
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - The timing model at each corner, written from a session with that one corner loaded and from constraints without
       a driving cell. It includes the block's own clock insertion delay, so the fast view carries fast clock-to-output
       figures.
   * - ``LEVEL.v``
     - The final netlist with scan, without physical-only cells
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - The parasitics of the routed layout. The kit's extraction rules hold a single process corner, so the three files
       carry the same nominal RC, which is also how sign-off times every corner. The typical file is the flow's own
       extraction and the other two are extracted again with the same rules.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - The constraints of each mode with the shared file read in. They source the sign-off's ``sdc.tcl`` for
       ``at_mean_arrival``, so that file must be present, or the reference latencies below must be written in instead.
       The Tcl variable ``::clock_tree_built`` must be 1 before they are read, or the port budgets count from the ideal
       clock edge and the port paths fail by hundreds of picoseconds.

Every Liberty view rests on the SRAMs' own Liberty, which exists only for the typical corner (0.7 V, 25 C) and is read
unchanged at the slow and fast corners. The constraints derate the SRAM arcs by 10% early and late against the cells'
5%. The top's views also rest on the slice's view of the same corner.

The flow's extraction in these SPEF files gives more net capacitance than sign-off's own extraction with the same rules,
224.1 against 208.5 pF at the slice and 95.2 against 88.0 pF at the top (run 017 layouts), so timing on them is slightly
pessimistic.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Level
     - Pin, from the die's southwest corner (um)
     - Frequency
   * - ``core_clk``
     - ``src_top``
     - (26.508, 0) on M5, south edge
     - 1.11 GHz (0.9009 ns)
   * - ``ring_clk``
     - ``src_top``
     - (42.588, 0) on M5, south edge
     - 250 MHz, asynchronous to ``core_clk``
   * - ``core_clk``
     - ``src_slice``
     - (160.284, 0) on M5, middle of the south edge
     -
   * - ``ring_clk``
     - ``src_slice``
     - (101.724, 0) on M5, south edge
     -

The chip's clock generator is placed at the southwest corner of the block, next to ``core_clk``. The block's trunk
starts at that pin and runs north through the west column and then east along the spine, so a clock brought in from
elsewhere adds its own wire to every figure below. The limits are 650 ps of insertion and 120 ps of skew over all
registers of all levels. In the table below a register's arrival is the midpoint of its early and late arrival, a pin's
is given from early to late, insertion is the latest arrival at any clock pin, and skew is the spread over the
registers.

.. list-table:: Clock arrival (ps)
   :header-rows: 1

   * - Clock
     - From, to
     - SS
     - FF
     - Run, source
   * - ``core_clk``
     - slice pin, slice registers
     - 204.1 to 245.3, mean 220.5, skew 41.2
     - 127.0 to 162.3, mean 141.6, skew 35.3
     - 035, slice ``6_final_clock.rpt``
   * - ``core_clk``
     - top pin, slice pins
     - 288.8 to 350.5
     - 198.7 to 243.4
     - 035, top ``6_final_clock.rpt``
   * - ``core_clk``
     - top pin, top registers
     - 511.9 to 558.0, mean 533.5, skew 46.1
     - 342.6 to 372.9, mean 356.1, skew 30.2
     - 035, top ``6_final_clock.rpt``
   * - ``core_clk``
     - top pin, every register and SRAM of all levels
     - insertion 563.8, skew 63.2
     - insertion 387.0, skew 52.3
     - 035, ``make flat``
   * - ``ring_clk``
     - top pin, every register of all levels
     - insertion 317.4, skew 16.2
     - insertion 218.0, skew 14.8
     - 035, ``make flat``

The port budgets below count from the mean clock arrival at the top's port registers, which sign-off takes from the
register nearest that mean. For ``core_clk`` this reference is 542.7 ps at SS, 426.4 ps at TT and 364.8 ps at FF after
the edge at the pin, and for ``ring_clk`` 318.7, 254.9 and 221.4 ps (run 035, sign-off timing, ``reference`` lines of
``sta.tsv``). The registers of the matcher and the alert queue that face the block must be clocked at that same
latency, or the difference comes out of the budgets.

Port timing
-----------

Each budget is the delay allowed outside the block, from the launching register's clock pin to the port or from the
port to the capturing register's. The least outside delay is 0 for every port, so hold needs nothing from the outside
paths. Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver, the clocks with ``BUFx8_ASAP7_75t_R``, and outputs with
a 5 fF load. ``evt_`` and ``pkt_`` pins are on the west edge, ``alert_`` pins on the east edge, and ring, scan, test and
reset pins on the south edge.

.. list-table:: Worst slack over each interface's top ports in mode func, flat (run 035, ``make flat``)
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget outside
     - Setup slack at SS
     - Hold slack at FF
   * - events in
     - ``evt_valid``, ``evt_data``
     - ``core_clk``
     - 405 ps
     - 135.1 ps
     - 21.3 ps
   * - events out
     - ``evt_ready``
     - ``core_clk``
     - 405 ps
     - 196.1 ps
     - 105.7 ps
   * - packets in
     - ``pkt_tvalid``, ``pkt_tdata``, ``pkt_tkeep``, ``pkt_tlast``, ``pkt_tuser``
     - ``core_clk``
     - 450 ps
     - 46.0 ps
     - 10.7 ps
   * - packets out
     - ``pkt_tready``
     - ``core_clk``
     - 450 ps
     - 207.0 ps
     - 78.7 ps
   * - alerts out
     - ``alert_valid``, ``alert_data``
     - ``core_clk``
     - 360 ps
     - 186.8 ps
     - 78.3 ps
   * - alerts in
     - ``alert_ready``
     - ``core_clk``
     - 360 ps
     - 43.7 ps
     - 78.5 ps
   * - ring in
     - ``ring_in_valid``, ``ring_in_data``
     - ``ring_clk``
     - 2.0 ns
     - 1145.8 ps
     - 52.2 ps
   * - ring out
     - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 2.0 ns
     - 792.9 ps
     - 180.1 ps
   * - scan in
     - ``scan_in``
     - chains 0 to 14 ``core_clk``, 15 ``ring_clk``
     - 25% of the period
     - 177.8 ps
     - 30.3 ps
   * - scan out
     - ``scan_out``
     - as ``scan_in``
     - 25% of the period
     - 187.5 ps
     - 131.6 ps

The raw resets are bounded to one ``core_clk`` period from their pins to the synchronizers of both levels (at least
423.9 ps of slack at SS to the slices' reset pins, run 035, sign-off timing of the top). ``core_rst_n`` also forces
``evt_ready``, ``pkt_tready`` and ``alert_valid`` low through logic, and ``ring_rst_n`` forces ``ring_out_valid``. These
paths are bounded to one period plus the output's budget, because the outputs fall as soon as a reset is asserted.

Resets
------

Both resets are asserted asynchronously and released through a two-flop synchronizer in each level. The interface
specification gives what each one clears and keeps and the ring's windows after a release.

.. list-table::
   :header-rows: 1

   * - Reset
     - Least assertion
     - After the release
   * - ``core_rst_n``
     - 40 ns (10 ``ring_clk`` cycles)
     - The flow table is swept for at most 4,200 cycles, with ``evt_ready`` and ``pkt_tready`` at 0 until it ends.
   * - ``ring_rst_n``
     - 40 ns (10 ``ring_clk`` cycles)
     - A message that reaches a stop within 6 ``ring_clk`` cycles is lost.

The ring's windows count the first rising edge of ``ring_clk`` after the release as cycle 1. A request that reaches its
stop up to 8 cycles after both resets have risen is answered with an error, and one that reaches it 16 or more cycles
after is served. The four-state reset test of the final netlists (``make scan``, run 025) holds each reset for 41 ns and
finds every control output known from then on at both levels. With ``test_mode`` at 1 the synchronizers are bypassed, so
the tester must hold both resets still while it shifts.

Configuration
-------------

After power-up the flow table and the rule stores hold whatever the SRAMs held, so every flow entry and every rule of
each slice must be written over the ring before traffic. A BIST run ends with these memories at 0, so they are loaded
again after it. A core reset alone keeps them. The ring master may have one request in flight to each of the five stops
at a time, so the four slices can be loaded side by side.

BIST
----

Each level tests its own SRAMs with a March C- test, started and read over the ring. The top must be paused and empty
before any start, and a start that is refused sets ``STATUS`` bit 4. The testbench runs the sequence below in its
``bist`` and ``bist_stuck`` runs.

.. list-table::
   :header-rows: 1

   * - Step
     - Ring access
     - Wait
   * - Pause the top
     - write 1 to ``CONTROL`` (0x0001) at hop 0
     - ``STATUS`` (0x0002) bit 0 at hop 0 reads 1
   * - Test the slices
     - write 2 to ``CONTROL`` at hops 1 to 4, one after another
     - ``STATUS`` bit 2 (done) at each of hops 1 to 4, about 2,600 cycles, with the four slices testing together
   * - Test the top
     - write 3 to ``CONTROL`` at hop 0, which keeps the pause
     - ``STATUS`` bit 2 at hop 0, about 20,500 cycles
   * - Read the result
     - read ``STATUS`` and ``BIST_FAIL`` (0x0003) at hops 0 to 4
     - ``STATUS`` bit 3 and every ``BIST_FAIL`` bit are 0 when every SRAM passes
   * - Resume
     - load every flow entry and every rule again, then write 0 to ``CONTROL`` at hop 0
     -

A set bit of ``BIST_FAIL`` names the failing SRAM, as the register tables give. Sign-off's gate-level check runs
``bist`` and ``bist_stuck`` on the final netlist of each level (run 018). Both pass from three random starts and from
all ones, and with a stuck bit in every ``fakeram_256x128`` each slice reads ``BIST_FAIL`` 0x000000c0 (both window
SRAMs). These runs are two-valued, take the cells' functions from Liberty, and put the other level in as RTL.

Power
-----

The block has one supply, VDD and VSS, with no power switch. It draws from one bump array on M9 at a pitch of 50 um, in
17 columns that alternate VSS and VDD from x = 26.36 um of the top's die and 8 rows from y = 25 um. That gives 72 VSS
and 64 VDD bumps. The top's M9 straps are 2 um wide at a pair pitch of 100/15 um, so a bump pad of about 20 um covers
three straps of its net. The slices draw only through the top's M7 straps.

The slice's supply pins in its LEF are the 0.544 x 0.288 um places on its M6 straps where the top's M7 straps land, so a
slice placed elsewhere must keep the top's M7 pitch of 10.368 um and its VSS straps 2 um east of the slice's west edge.

The drop limit is 3% per rail at 1.25 times the virus power, which is 2.4% at the virus power. The top takes 1.6% from
the bumps to the slice pins and its own cells, and a slice 0.8% from its pins to its cells. The package and the supply
above the bumps are outside these shares.

.. list-table:: Static drop at the virus power (sign-off ``ir`` check, run 035)
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
   * - ``src_top``
     - 1.6%
     - 0.94% (6.6 mV at the alert buffers)
     - 0.40% (2.8 mV)
   * - ``src_slice``
     - 0.8%
     - 0.26% (1.8 mV)
     - 0.28% (2.0 mV)

.. list-table:: Power at TT (mW)
   :header-rows: 1

   * - Level
     - Standard cells, sustained
     - Standard cells, virus
     - SRAMs, estimated
     - All at the virus
   * - ``src_slice``
     - 11.7
     - 13.2
     - 78.8
     - 91.9
   * - ``src_top``, its own cells and SRAMs
     - 16.8
     - 16.7
     - 31.2
     - 415.1 with the four slices

The standard-cell figures are measured on the final netlists with the bench's activity (run 035's layouts, ``make
power-ratio``). The SRAM figures are estimates from sign-off's ``power`` check of run 035, over the virus's traffic
window. They add
the internal power of the SRAMs' Liberty (50.8 mW at the slice, 18.8 mW at the top) to the allowance per SRAM that the
requirements give (28.0 and 12.4 mW). Nearly all of it is clocked power and allowance, so it hardly changes with the
workload. The totals are sign-off's, whose own run of the virus gives 13.0 mW of standard-cell power at the slice and
16.4 mW at the top. At 0.7 V the block draws about 590 mA at the virus.

Test
----

.. list-table:: Test settings
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - ``core_clk`` 0.9009 ns, ``ring_clk`` 4 ns
   * - scan shift
     - 1
     - 1
     - both 10 ns from the tester

``test_mode`` bypasses the reset synchronizers and ``scan_en`` selects the scan inputs and opens every clock gate's test
enable. Top chain ``k`` runs through the top's own segment ``k`` and then through chain ``k`` of u_slice0 to u_slice3,
with a lockup latch ahead of each slice. Some chains invert, because the kit's scan flops have only an inverted output.

.. list-table:: Scan chains (run 035, ``make scan``, with the spare flops)
   :header-rows: 1

   * - Chains
     - Clock
     - Length at the top
     - Of which in each slice
     - Inverted
   * - 0
     - ``core_clk``
     - 4,941
     - 1,176
     - yes
   * - 2, 4, 6, 8, 10, 12
     - ``core_clk``
     - 4,945
     - 1,177
     - yes
   * - 1, 3, 5, 7, 9, 11, 13, 14
     - ``core_clk``
     - 4,946
     - 1,177
     - no
   * - 15
     - ``ring_clk``
     - 832
     - 163
     - no

Each length counts flops, the spare flops among them. The four lockup latches of a top chain add no shift cycle.

Releases and spare cells
------------------------

Release 1.6 is laid out again from synthesis. Its RTL adds to release 1.5 the late end of packet after any number of
closures of its context, the hold of ``evt_ready`` that keeps such ends within the slice's close queue and the ticket
queue, and a rule enable that follows one read of the word for each packet. The slice has one more output port,
``dist_end_credit``, and ``dist_data`` is 52 bits wide, so the slice's views, netlist and pins differ from release
1.5's and replace them at the top. ``ID`` reads 0x5352_0101 at the top and 0x5352_0102 in a slice, as in releases 1.4
and 1.5, because it holds no base-layer revision. Release 1.4's metal change (``eco/``) runs at commit 940dedd, on
release 1.3's databases.

Both levels keep their spare cells for changes in metal only: one cluster of 28 cells within 45 um of every cell (the
plan's section on spare cells), 700 cells in a slice and 2,660 at the top, all unused in release 1.6. Each spare flop
is already on a scan chain and on the clock tree, so a change that uses one keeps the chain lengths below.

Known weaknesses
----------------

- The power virus draws 1.13 times the sustained workload's standard-cell power at the slice and 0.99 times at the
  top, against at least 1.3 (run 035). It does not bound the block's power from above by that margin.
- Every SRAM is a placeholder. Its timing is typical only, its layout is empty and its power is estimated, so the
  timing views at SS and FF, the drop figures and the power figures above rest on those estimates.
- The three SPEF corners hold the same nominal RC, and slow timing with maximum RC has not been run.
- No mode times a capture cycle, with ``test_mode`` at 1 and ``scan_en`` at 0.
- Sign-off's gate-level BIST runs are two-valued and put the other level in as RTL, and no check of the project runs
  BIST in four states on both final netlists together.
- Eight inserts for one lane that is still solving fill a slice's shared insert queue, and the slice's bank reads
  then wait for that lane. The sustained run is not affected at any of 24 seeds, and the bench's ``drain`` run
  measures the case (``drain_f6_events_per_kcycle``).
- Mutants survive the sign-off's draw at both levels (runs 028 to 030). Those of the clock gates' enables load a register
  with its own value, and the rest are not seen at a port under the specification's resets and traffic rules.
