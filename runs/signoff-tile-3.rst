Third whole sign-off of beam_tile: SIGNOFF PASS
===============================================

``signoff run signoff/beam_tile.toml --record`` at 3d26b59, on the tile's
layout from the flow of that commit (the tile's RTL and flow are those of
tile-route-6), took 14 minutes at eight cores and passed every check::

    PASS  slack        30 of 30 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    figures: bench_subcarriers_per_us=140.61 bench_latency_cycles=19
    synth_cells=9131 die_area_um2=2628.3 cell_area_um2=1514.3 power_mw=3.5644
    setup_slack_ns=0.032414 hold_slack_ns=0.01222
    SIGNOFF PASS beam_tile: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

Two changes since signoff-tile-2 made the testbench items pass. The
testbench moved to the new restart rule, and its resets now fall 1 ps after
time zero: with registers that start at random values, as the gate-level
runs start them, a reset held low from time zero gave the reset
synchronizers' asynchronous clears no edge, and ``up_credit`` stood high at
the first clock edge (every gatesim run failed from seed 2 on in a run at
29a7838).

.. list-table::
   :header-rows: 1

   * - item
     - signoff-tile-2
     - signoff-tile-3
   * - bench, gatesim
     - fail
     - 15 of 15, 24 of 24
   * - coverage (lines, branches)
     - not run
     - 100% (63), 100% (11)
   * - mutants (all, control)
     - not run
     - 90% (27 of 30), 80% (16 of 20)
   * - power, static drop
     - not run
     - 3.564 mW at TT, 0.033% VDD

Three mutants survive, all in the clock-gate wrapper's reset term (the gate
forced open while reset is asserted): the testbench does not yet show a
register behind a closed gate that keeps a stale value through reset. The
record check was not applicable on a recording run; the figures went to
runs/signoff.csv.
