Second whole sign-off of beam_tile
==================================

``signoff run signoff/beam_tile.toml`` on the layout of tile-route-6 (tile RTL
762b260, repository at 1cb722f) took 14 minutes at six cores. Every layout,
timing, crossing, equivalence and logic check passed, with the same slack as
on tile-route-5::

    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed
    PASS  equiv        5 of 5 items passed
    PASS  crossings    2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=9131 die_area_um2=2628.3 cell_area_um2=1514.3
    setup_slack_ns=0.032414 hold_slack_ns=0.01222
    SIGNOFF FAIL beam_tile (not signed off): 20 passed; failed: bench,
    coverage, mutants, gatesim, power, ir, record

Every failure comes from the top's testbench, whose scoreboard still expects
the restart rule that 1cb722f replaced: each run stops at symbol 0,
subcarrier 0, and power and ir need a passing workload run for their
activity. The record check waits for a run with ``--record``. Not judged on
this run: the tile's power and static drop.
