Sixth whole sign-off of beam_tile: SIGNOFF PASS with the two-symbol restart check
================================================================================

``signoff run signoff/beam_tile.toml`` at 6c5c10c, on the tile layout and
frozen RTL of signoff-tile-5, took 6 minutes at eight cores. Since then only
the top-level testbench changed: its ``core_reset`` run now checks the
restart case that costs two symbols (runs/signoff-top-5.rst). Every check
passed, with the record check holding every main figure within 2% of
runs/signoff.csv::

    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    figures: bench_subcarriers_per_us=140.61 bench_latency_cycles=19
    synth_cells=9131 die_area_um2=2628.3 power_mw=3.5644
    setup_slack_ns=0.032414 hold_slack_ns=0.01222
    SIGNOFF PASS beam_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults

Mutants stand as in signoff-tile-5: all 27 of 30 (90%), control 17 of 20
(85%), with the same six survivors in the clock-gate wrapper's reset term.
