Fourth whole sign-off of rumonge_bfn: SIGNOFF PASS with every mutant caught
==========================================================================

``signoff run signoff/rumonge_bfn.toml`` at 8a28db0, on the layout of
top-route-10 and the tile of signoff-tile-5, with the frozen RTL, took 21
minutes at eight cores. All 31 checks passed, and the record check found
every main figure within 2% of runs/signoff.csv::

    PASS  slack        39 of 39 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       20 of 20 items passed
    figures: bench_subcarriers_per_us=140.61 bench_latency_cycles=19
    synth_cells=12349 die_area_um2=1.3817e+05 power_mw=144.5
    setup_slack_ns=0.009274 hold_slack_ns=0.007728
    SIGNOFF PASS rumonge_bfn: 31 passed; not applicable: frozen, antenna, faults

The one survivor of signoff-top-3 was the fabric reset's synchronizer into
the core stuck high. The core then keeps slip and framing events that
arrive while the fabric reset is still on its way to it. The interface
document now fixes the outcome at the reset's end (section Fabric reset
alone): a marker error whose beat is taken before the second fabric_clk
edge after fabric_rst_n rises is never reported, and one taken two or more
core cycles after that edge sets STATUS.framing. The fabric_reset run checks
both sides with two more fabric resets in traffic. In seed 1 the early
marker was taken 1.63 core cycles after the first edge and 2.87 before the
second, and the late one 3.70 core cycles after the second::

    signoff-top-3   all 29 of 30 (96.7%), control 20 of 20
    signoff-top-4   all 30 of 30 (100%),  control 20 of 20
    coverage        100% of 998 lines, 99.68% of 313 branches
                    (not rtl/bfn_sequencer.sv:497, as before)

Slack, IR drop and the layout checks give the figures of signoff-top-3,
because the layout did not change. The drc deck again ran on 286 of the
die's 1,426 windows, as the command samples them. Slip events at the
fabric reset's end were not driven, only framing events.
