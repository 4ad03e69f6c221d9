Third whole sign-off of rumonge_bfn: SIGNOFF PASS at the frozen RTL
===================================================================

``signoff run signoff/rumonge_bfn.toml`` at ba1ed23, whose RTL is the frozen
44ec0dc, on the layout of top-route-10 and the tile of signoff-tile-4, took
about 40 minutes at eight cores, 23 of them in drc. All 31 checks passed,
and the record check found every main figure within 2% of
runs/signoff.csv::

    PASS  slack        39 of 39 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       20 of 20 items passed
    figures: bench_subcarriers_per_us=140.61 bench_latency_cycles=19
    synth_cells=12349 die_area_um2=1.3817e+05 power_mw=144.5
    setup_slack_ns=0.009274 hold_slack_ns=0.007728
    SIGNOFF PASS rumonge_bfn: 31 passed; not applicable: frozen, antenna, faults

The layout and every figure of signoff-top-2 stand, since the frozen RTL
gives the same netlist. The testbench's new checks (the restart near a slot
end with the upstream 119 subcarriers ahead, the input stop on a downstream
drop, a neighbour that returns more credits than its depth) raised the
mutants caught from 28 to 29 of 30::

    mutants (all)   96.667 %, 29 of 30 caught; control 100 %, 20 of 20
    survivor 26 (all): rtl/bfn_sync2.sv:14:
        u_control.u_resets.u_fabric_reset_to_core.sync_second stuck at 1

The survivor holds the fabric reset, as the core domain sees it, released.
It feeds only the clearing of the slip and framing toggles of the status
sender, and no test yet shows it. The drc deck ran on 286 of the die's 1,426
windows, as the command samples a die of this size.
