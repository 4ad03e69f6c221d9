Fourth whole sign-off of beam_tile: SIGNOFF PASS at the frozen RTL
==================================================================

``signoff run signoff/beam_tile.toml`` at ba1ed23, whose RTL is the frozen
44ec0dc, on the same tile layout as signoff-tile-3, took 14 minutes at eight
cores. Every check passed, and the record check found every main figure
within 2% of runs/signoff.csv::

    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    figures: bench_subcarriers_per_us=140.61 bench_latency_cycles=19
    synth_cells=9131 die_area_um2=2628.3 power_mw=3.5644
    setup_slack_ns=0.032414 hold_slack_ns=0.01222
    SIGNOFF PASS beam_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults

Since signoff-tile-3 only the testbench changed (the restart near a slot
end, the input stop on a downstream drop, the credit cap, the clocks in
processes of their own). Four mutants survive, all in the clock-gate
wrapper's reset term, which forces a gate open while reset is asserted::

    survivor 8 (all): rtl/bfn_clock_gate.sv:17: g_weights[0].u_active_gate.rst_n stuck at 1
    survivor 10 (all): rtl/bfn_clock_gate.sv:17: '~rst_n' stuck at 0 in 'enable | ~rst_n' (u_result_gate)
    survivor 17 (all): rtl/bfn_clock_gate.sv:17: '~rst_n' stuck at 0 (g_weights[7].u_active_gate)
    survivor 95 (control): rtl/bfn_clock_gate.sv:17: '~rst_n' stuck at 1 (u_stage1_gate)

No test yet shows a register behind one of these gates keeping a stale
value through a reset.
