First whole sign-off of rumonge_bfn
===================================

``signoff run signoff/rumonge_bfn.toml`` on the layout of top-route-9
(1cb722f, with the flow of 9720a4d) took 44 minutes at eight cores, most of
it in drc. Timing, clocks, electrical limits, the grid, routing and the
macros passed::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  macros       15 of 15 items passed
    FAIL  drc          3 of 5 items passed
        fail rule/M6.W.2: 1993 of 'Max. vertical width of M6 : 640nm'
        fail rule/M7.W.3: 194 of 'M7 horizontal width may not be an even
        integer multiple of its minimum width'
    figures: setup_slack_ns=0.008519 hold_slack_ns=0.007403
    die_area_um2=1.3817e+05 timed_endpoints=25262 exceptions=19
    SIGNOFF FAIL rumonge_bfn (not signed off): 15 passed; failed: coverage,
    mutants, gatesim, equiv, rtl, structure, crossings, power, ir, drc,
    parasitics, rebuilt, levels, goals, record; open: bench

Causes, as read from the reports:

- rtl, structure, crossings and equiv could not read the routed netlist,
  which declared a wire and a cell both named ``clock_trunk_0``; parasitics
  failed on the same four trunk nets. Mended in 37f698c, not yet signed off.
- rebuilt found no ``build/rumonge_bfn/bumps.toml``, because ``make top`` did
  not build the bump model; ``make top-bumps`` builds it.
- drc: the M6 and M7 widths are the supply mesh's straps over the tile
  array, which the flow's own checks do not see. Open.
- bench is open under its pending rows, and coverage, mutants, gatesim,
  power, ir and goals need a passing testbench. levels fails because the
  tile is not signed off, and record waits for a run with ``--record``.
