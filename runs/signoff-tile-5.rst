Fifth whole sign-off of beam_tile: SIGNOFF PASS with the unit testbench as a second bench
=======================================================================================

``signoff run signoff/beam_tile.toml`` at 8a28db0, on the same tile layout
and frozen RTL as signoff-tile-4, took 8 minutes at eight cores. Every
check passed, and the record check found every main figure within 2% of
runs/signoff.csv::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    figures: bench_subcarriers_per_us=140.61 bench_latency_cycles=19
    synth_cells=9131 die_area_um2=2628.3 power_mw=3.5644
    setup_slack_ns=0.032414 hold_slack_ns=0.01222
    SIGNOFF PASS beam_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults

The top leaves the tile's ``res_valid`` unconnected, because it knows the
tile's latency, so the top-level testbench could not see mutant 96
(``res_valid`` stuck at 0). The tile's unit testbench checks ``res_valid``
and ``res_data`` in every cycle, and it now runs as an ``[[extra_bench]]``
with three seeds. Its operand-hold check reads inside the tile, which a
sign-off bench may not, so it moved to a probe that only ``make unit``
binds in. The unit bench catches mutant 96::

    signoff-tile-4   all 27 of 30 (90%), control 16 of 20 (80%)
    signoff-tile-5   all 27 of 30 (90%), control 17 of 20 (85%)
    note: control: 80.0% by the design's own bench alone, which is what binds at a release

Six mutants survive. signoff-tile-4 listed seven, and its record named
only four of them. All six sit in the clock-gate wrapper's term that forces
a gate open while reset is asserted, in gates whose registers have no reset:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port shows it
   * - 8, 17
     - active-weight gates of parts 4 and 7 not forced open in reset
     - only the active weights between a reset and the first swap differ,
       and the interface document leaves sums on them undefined
   * - 10
     - result gate not forced open in reset
     - ``res_data`` keeps its old value through the reset, and the document
       leaves it undefined until the first ``res_valid`` after a reset
   * - 95, 100
     - stage-1 gate always open
     - stage 2 loads only on the edge after stage 1 took a valid beat, so
       the extra loads change power alone; the unit probe fails on it from
       9b65e30 on
   * - 109
     - input gate always open
     - the operands change on disabled beats, which breaks the operand-hold
       rule but no output; the unit probe (``make unit``) fails on it

None is proven equivalent. Simulating each change by hand on a copy of the
RTL with the unit bench (seeds 1 to 10) and comparing ``res_valid`` and
``res_data`` with the unchanged RTL in every cycle (seeds 1 to 3) showed
differences only in reset cycles and before the first sum after a reset.

The rtl check passed with this note, as in earlier runs::

    note: not a full proof: 384 of 5543 compare points rest on 20000 random
    cycles (g_antenna[0].g_product[0].high_part[10] ... and 381 more)
