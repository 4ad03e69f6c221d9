Second whole sign-off of rumonge_bfn: SIGNOFF PASS
==================================================

``signoff run signoff/rumonge_bfn.toml --record`` at 3d26b59, on the layout of
top-route-10 and the tile of signoff-tile-3, took 41 minutes at eight cores,
24 of them in drc. Every check passed::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  crossings    9 of 9 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    figures: bench_subcarriers_per_us=140.61 bench_latency_cycles=19
    synth_cells=12349 die_area_um2=1.3817e+05 power_mw=144.5
    setup_slack_ns=0.009274 hold_slack_ns=0.007728 timed_endpoints=25262
    SIGNOFF PASS rumonge_bfn: 30 passed; not applicable: frozen, antenna,
    faults, record

Report lines behind the figures::

    setup/func/SS   +9.3 ps, up_data[73] to u_chain.u_link_rx.data_q[73]
    port_skew/func/SS/core_clk  18.6 ps (at most 44.5), 0 of 344 port registers over
    drop/VDD        2.0587 % (at most 2.5), 14.4 mV at the east alignment SRAM
    drop/VSS        0.95757 % (at most 2.5)
    lines           100 %, 998 of 998
    branches        99.681 %, 312 of 313; not rtl/bfn_sequencer.sv:497
    mutants (all)   93.333 %, 28 of 30 caught; control 100 %, 20 of 20

Since signoff-top-1, three changes closed its failures: the mesh's via
stacks are capped (top-route-10), which cleared M6.W.2 and M7.W.3; the
routed netlist reads again after the clock trunk's renaming (37f698c), and
its crossings, constant read-data bits and unread AHB inputs are listed with
their reasons (3d26b59); and the testbench passes, so coverage, mutants,
gate-level simulation, power, IR and the goals ran.

.. list-table::
   :header-rows: 1

   * - item
     - signoff-top-1
     - signoff-top-2
   * - setup, hold at SS and FF
     - +8.5 ps, +7.4 ps
     - +9.3 ps, +7.7 ps
   * - drc
     - M6.W.2 (1993), M7.W.3 (194)
     - pass
   * - static drop, VDD
     - not run
     - 2.06% (limit 2.5%)
   * - verdict
     - FAIL, 15 passed
     - PASS, 30 passed

Two mutants survive: the sender's credit count without its clamp at the
buffer depth (rtl/bfn_link_tx.sv:68), and the fabric reset's synchronizer
into the core stuck high (rtl/bfn_sync2.sv:14). Neither is yet shown by a
test. The drc deck ran on 286 of the die's 1,426 windows, as the command
does for a die of this size. The power and IR figures rest on the
SRAM power estimates in the limits (8 mW and 5 mW a macro).
