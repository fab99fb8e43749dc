Run 034, trial layouts of the late-end and rule-enable RTL
==========================================================

``make layout`` laid out the RTL of release 1.6 at 8 layout threads in a scratch clone, while the bench runs for the
mends were written, to see early whether the new logic costs timing or area. The final layouts are run 035's, at the
usual 4 threads.

At 6918a25 the slice routed clean, and the top stopped in its floorplan:

::

  The error arose in flow/scripts/regions_top.tcl, line 46.
  Error: macro_place.tcl, 8 too many nested evaluations (infinite loop?)

The top's placement regions take a gate into a group when everything that it drives ends at that group's registers,
and they find registers by the module prefix in their names. The per-slice end counters of the new evt_ready hold
sat in ``src_top`` itself, so their flops had no prefix, and the walk went round the counter's own loop until Tcl's
nesting limit. a373008 moved the counters into the distributor, beside the ends in flight that they add, and the
floorplan then passed.

06c1fd5 added the ``dist_end_credit`` port and laid out both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - CTS setup
     - Global-route setup
     - Final setup, hold
     - Last global-route overflow
     - Router violations
   * - ``src_slice``
     - +31.6 ps
     - -153.8 ps
     - +9.6 ps, +9.6 ps
     - 15 tracks
     - 0
   * - ``src_top``
     - -43.3 ps
     - +14.1 ps
     - +39.3 ps, +6.5 ps
     - 10 tracks
     - 0

The slice's global-route misses are a few bits of the hit output's merge queue (``stored[22]`` and ``stored[43]``),
which the repair on the extracted routes closed, as in run 033 (-27.8 ps at global route there). The close queue of 16
entries and the lanes' disabled bit made the slice's core 316.22 x 158.22 um against 315.79 in run 033, so its die is
about 52,101 um2 against the outline's limit of 52,102. The floorplan checks passed at both levels, with the channels
between slices at 11.23 um and every top cell within 43.2 um of a spare cluster. Nothing in this run was signed off.
