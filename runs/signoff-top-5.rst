Fifth whole sign-off of rumonge_bfn: SIGNOFF PASS with the two-symbol restart check
==================================================================================

``signoff run signoff/rumonge_bfn.toml`` at 6c5c10c, on the layout of
top-route-10 and the tile of signoff-tile-6, with the frozen RTL, took 22
minutes at eight cores. All 31 checks passed, and the record check found
every main figure within 2% of runs/signoff.csv::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       20 of 20 items passed
    figures: bench_subcarriers_per_us=140.61 bench_latency_cycles=19
    synth_cells=12349 die_area_um2=1.3817e+05 power_mw=144.5
    setup_slack_ns=0.009274 hold_slack_ns=0.007728
    SIGNOFF PASS rumonge_bfn: 31 passed; not applicable: frozen, antenna, faults

A probe run on a scratch copy of the testbench showed that a restart can
cost two symbols. After a core reset, an upstream symbol-0 start that
arrives before the antenna input's first admission is dropped, and the
receiver synchronizes on symbol 1. With the upstream lagging at symbol 1,
symbols 0 and 1 both got zero. The interface document had promised one
symbol. It now states the case (Pairing by symbol index), and the
``core_reset`` run checks it. In seed 1::

    restart slot start: upstream word at up_* in cycle 23691, ant_slot beat
      taken in cycle 23696 (5 cycles later)
    restart symbol 1: local start taken in cycle 24464, upstream start at
      up_* in cycle 24671, 207 cycles (25.9 subcarriers) behind
    restart with the upstream node 25 subcarriers behind at symbol 1:
      symbols 0 and 1 checked as zero, symbols 2 and 3 as paired

A copy of the check that expects symbol 1 paired fails at the first word of
symbol 1. Mutants stay at 30 of 30 (control 20 of 20), and coverage at 100%
of 998 lines and 99.68% of 313 branches. The layout figures are those of
signoff-top-4. The opposite placement, with the upstream word after the
first admission, where one symbol is lost, ran only in the probe.
