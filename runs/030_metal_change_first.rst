Run 030, the first sign-off of the metal-only change
====================================================

``make signoff SIGNOFF_RECORD=--record`` ran from a fresh clone of 1ea3573, the first commit of release 1.4. It built
release 1.3's layouts again, the same to the byte as run 029's (``6_final.def`` and ``6_final.v`` of both levels), made
the change in metal on them with ``eco/``, and judged the changed levels with ``signoff/src_slice_eco.toml`` and
``signoff/src_top_eco.toml``. It started while run 029's top was still in its sign-off, so the two overlapped for
about twenty minutes.

::

  SIGNOFF PASS src_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  FAIL  design       13 of 14 items passed, 196 s
          fail bench/runs: 13 runs (at most 12)
  /bin/bash: line 4:  6149 Killed                  signoff run signoff/$config.toml --record --out build/signoff/$config
  power src_slice FAIL: 'H'
  power src_top FAIL: 'H'

The slice passed the whole sign-off with ``frozen`` judged against release 1.3's final DEF: no cell added, removed,
moved or resized, ports, clock tree, base layers, pins and outline unchanged, and 26 nets rerouted. ``equiv`` proved
17,541 registers of the final netlist equal to the changed RTL's synthesis, the drop bit's spare flop among them,
and ``rtl`` proved them equal to the changed RTL.

The top failed ``design``: its bench listed thirteen runs, and the sign-off allows twelve. The ring test now follows
``drop_status`` in one run (940dedd). The top's sign-off was then killed by the kernel for want of memory, at 17 GB,
while a CI trial and the next run's layout shared the machine, so its other checks have no verdict here. The
power-ratio script stopped on the spare tie cells as in run 029 (mended in ce9f0fe). ``eco-base-gatesim`` named its
configurations by a shell variable that the suffix ran into (``$level_eco``), so its sign-off runs found no
configuration and left no report; its recipe now sets the name apart. Run 031 repeats the release from a clean clone.

The change's new paths, from ``eco/timing.tcl`` on the final layouts:

::

  src_slice  eco func slow: 9 nets, worst setup 204.4 ps, worst hold 133.3 ps
  src_slice  eco func fast: 9 nets, worst setup 548.8 ps, worst hold 59.2 ps
  src_top    eco func slow: 11 nets, worst setup 142.6 ps, worst hold 127.7 ps
  src_top    eco func fast: 11 nets, worst setup 523.5 ps, worst hold 53.6 ps

Run on run 030's changed layouts afterwards with the mended script, the power ratio reads 1.14 at the slice (12.5 mW
against 11.0 mW) and 1.00 at the top (17.5 against 17.4), as for release 1.3.
