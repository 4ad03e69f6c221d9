Symbol ECO (release 1.2, top-route-13)
======================================

Release 1.1 took SYMBOL_LEN 0 as a length of zero in the sequencer, so a
symbol at that setting was dropped whole, and values above 3456 were not cut
at 3456. A lost ``up_sym`` made the local input wait for a whole upstream
symbol (design review row E2). The patch (``eco/symbol``) hands the length in
force to every unit from the control unit, and gives the receiver a 12-bit
count of the subcarriers of each upstream symbol. A first word without
``up_sym`` after SYMBOL_LEN of them is queued as a lost start, which the
pairing discards with the rest of its symbol, and the next local symbol
start then adds zero at once. The interface specification (Link protocol,
Lost and extra symbol markers) gives the rule and its bounds.

The ECO is ``flow/top/symbol.tcl``, which sets the options of the restart
stage (``flow/top/restart.tcl``) for added registers and runs it on the
restart ECO's routed database before fill. Every option defaults to the
restart ECO's behaviour, and ``make compare-1.1`` showed the rebuilt 1.1
views equal to ``manifest-1.1.txt``.

Cone and added flops
--------------------

``scripts/eco_cone.py --added-registers`` found 158 changed endpoints among
12,922 cut points: the sequencer's endpoints that read the length, the
receiver's and the pairing's, and the data inputs of the 21 new flops. Their
cone is 1,218 cells and 1,219 nets reading 414 nets of the start.

The 21 flops are SDFHx1 scan flops, as the top's scan swap uses, placed among
the sinks of the leaf that clocks them:

.. list-table::
   :header-rows: 1

   * - flops
     - clock
     - hold after routing (D, SI)
   * - ``u_chain.u_link_rx.remaining[11:0]``
     - core_clk leaf ``clknet_leaf_105_core_clk_root``, 11 sinks before, 23 after
     - +74.9 ps or more, +26.1 ps or more
   * - ``u_chain.u_pairing.g_mark[0..7].stored_lost``
     - the gated clock of each entry's own clock gate, beside ``stored_slot``
     - +73.5 ps or more, +20.0 ps or more
   * - ``u_chain.u_pairing.lost_pending``
     - core_clk leaf ``clknet_leaf_94_core_clk_root``
     - +65.1 ps, +33.7 ps

No clock gate was added. Each added flop's clock arrives within 1.5 ps of
another sink on its leaf at both corners (395 to 465 ps at SS), from
``reports/symbol.flops_route.txt``. The 21 flops form one segment of scan
chain 20, which breaks one link between ``u_collect.deferred_row[6]`` and
``[7]``, so that chain grows from 1,517 to 1,538 flops and the other 21
chains are unchanged. The scan flush check passed through all 22 chains.

What changed
------------

From the ECO stage of the release build (``make symbol-eco``). The goals
are those of ``signoff/rumonge_bfn_symbol.toml``, each derived there in a
comment from the cone report.

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - goal
     - bound from
   * - cells added
     - 2,190
     - at most 2,893
     - cone cells, added flops, and one buffer for each net the cone drives
       or reads and each added flop's output (1,218 + 21 + 1,654)
   * - cells removed
     - 1,523
     - at most 2,079
     - start cells in the old fan-in cones of the changed endpoints
   * - cells resized
     - 0
     - 0
     - every start cell is held during repair
   * - cells moved
     - 0
     - 0
     - every start cell is locked while the new ones are placed
   * - nets rerouted
     - 4,534 (sign-off; the ECO stage counts 2,859 whose wires it destroyed)
     - at most 5,562
     - three for each net that gains or loses a pin (3 x 1,854)

Timing through the stage, setup at SS and hold at FF from the flow's timer:

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
   * - cone placed, before repair (placement estimate)
     - -2,610.2
     - +8.4
   * - first global route after repair
     - +1.8
     - +7.7
   * - global route, the judgement before detailed routing
     - +5.0
     - +7.7
   * - routed, 0 router violations
     - +21.9
     - +7.1
   * - sign-off (signoff-symbol-2)
     - +24.5 (1.1: +24.7)
     - +7.3 (1.1: +7.2)

Holding the start's own nets during the hold repair was needed. Without it
the repair buffered link-input port paths in an earlier trial, and sign-off
setup fell to +10.1 ps.

Timing by class
---------------

Worst slack of each endpoint class, setup at SS and hold at FF, from
``scripts/timing_classes.py --cone`` with the symbol ECO's cone, on
signoff-restart-3 (1.1) and signoff-symbol-2 (1.2).

.. list-table::
   :header-rows: 1

   * - class
     - 1.1 setup
     - 1.1 hold
     - 1.2 setup
     - 1.2 hold
   * - symbol ECO endpoints
     - 62.0
     - 14.8
     - 39.6
     - 15.5
   * - link inputs
     - 24.7
     - 7.2
     - 24.5
     - 7.3
   * - link outputs
     - 81.6
     - 55.3
     - 81.8
     - 55.1
   * - antenna input
     - 69.2
     - 41.9
     - 100.9
     - 42.2
   * - SRAM inputs
     - 69.2
     - 19.5
     - 58.4
     - 19.8
   * - other register paths
     - 72.1
     - 9.7
     - 42.0
     - 7.3
   * - resets
     - 239.1
     -
     - 236.9
     -
   * - crossings, SRAM reads, AHB, scan, spine and tiles
     - within 1.2 ps of 1.1
     -
     -
     -

The worst ECO endpoint is ``remaining[10]``, from the configuration word
through the length clamp. The fall of the other register paths is the
receiver's credit count ``owed[9]`` (48.3 ps) and the sequencer's
``request_sym_index`` (51.2 ps), whose neighbourhood took the new cells. The
new worst hold of that class, 7.3 ps, is the scan input of
``u_holdoff.count[6]``, a shift path in the func mode's table.

The reset class of 1.1
~~~~~~~~~~~~~~~~~~~~~~

The record of the restart ECO left the reset class's fall from 389.4 to
239.1 ps untraced. Its endpoint is ``u_east_reset_sync.sync_second`` (RESETN,
the recovery check under the 889 ps ``set_max_delay`` from ``core_rst_n``).
In signoff-top-8 (1.0) the path passes 11 buffers and arrives at 521.6 ps. In
signoff-restart-3 (1.1) the same chain has five more, ``eco_restart_buffer_34``
to ``_38`` (BUFx2, LVT), one after each of five long segments, and arrives at
671.9 ps. The restart ECO's log shows no hold violation for its hold repair
and 73 long wires and 210 buffers in 122 nets for its repair of slew and wire
length, so these five come from that repair, which also buffered nets of the
start. This is read from the reports and the log, not rerun. The symbol ECO
holds the start's nets, and the class stays at 236.9 ps.

Verdicts
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone of
f26126b beside the lock folder, with an empty build folder and an empty HOME,
took 67 minutes 44 seconds. It rebuilt the tile, 1.0, 1.1 and 1.2, compared
1.0 and 1.1 with their manifests, and ran the sign-off command on the tile
and on 1.2 and the own checks on 1.2's layout::

    CHECK manifest_1.0 PASS 16 views equal runs/manifest-1.0.txt
    CHECK manifest_1.1 PASS 16 views equal runs/manifest-1.1.txt
    SIGNOFF PASS beam_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 3 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns
    SIGNOFF FAIL rumonge_bfn_symbol (not signed off): 31 passed; failed: record; not applicable: antenna, faults

Every other check of signoff-symbol-1 passed, and so did every own check.
The record row had been written before by a partial run with ``--record``
that did not include the constraint checks. A second partial run with
``--record`` (sdc, exceptions) on the release build wrote the three figures
(96ce107), and ``make signoff-symbol SIGNOFF_FLAGS=--release`` at 96ce107 on
the same build folder gave signoff-symbol-2::

    PASS  frozen       7 of 7 items passed, 129 s
    PASS  drc          3 of 3 items passed, 1689 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rumonge_bfn_symbol: 32 passed; not applicable: antenna, faults

The frozen table held ports, pins, pin order, outline, placement and clock
tree at 0 changes beyond the 1,523 removed cells and the 21 added flops'
clock connections that it lists. Coverage was 100% of 1,012 lines and 325 of
326 branches, mutants 30 of 30 and 20 of 20 for the control draw, IR drop
2.07% on VDD and 1.14% on VSS (estimates), and sign-off power 144.87 mW.
The run took 28 minutes.

The own checks on the ECO's layout (``make checks-symbol``) in the release
run::

    CHECK slvt_share PASS 0.0% of 206584 cells in rumonge_bfn (rumonge_bfn 0.0%, beam_tile 0.0%)
    CHECK clock_gating PASS 94.5% of 33525 flops behind clock gates in rumonge_bfn (rumonge_bfn 83.2%, beam_tile 96.1%)
    CHECK reset_x PASS 0 outputs unknown in 712 core and 134 fabric cycles from reset
    CHECK operand_hold PASS 0 toggles on masked or idle beats, 100.00% of 506208 idle tile beats held
    CHECK scan_flush_rumonge_bfn PASS 22 chains, longest 1826 flops, 256 bits each past its length
    CHECK idle_power PASS 6.4% of full load on standard cells (6.665 of 104.673 mW), 4.3% with the SRAMs
    CHECK partial_load_power PASS 25.6% of full load with the SRAMs (40.058 of 156.673 mW)
    CHECK flat_timing_func PASS between registers: setup SS 23.8 ps, FF 407.1 ps, hold SS 35.8 ps, FF 7.2 ps, port paths: setup SS 22.9 ps, hold FF 9.6 ps
    CHECK flat_timing_shift PASS between registers: setup SS 532.0 ps, FF 723.4 ps, hold SS 35.8 ps, FF 7.2 ps, port paths: setup SS 6073.1 ps, hold FF 9.6 ps
    CHECK floorplan_rumonge_bfn PASS die 455.274 x 303.48 um, 46.8% of the core, 274 ports, registers at most 28.6 um from their pins, 22 chains

The equivalence checker proved the ECO's routed netlist equal to the patched RTL with
``scan_en`` at 0 (``make symbol-equivalence``).

The bench on release 1.1
------------------------

The new run ``test=symbol_len`` fails on release 1.1's patched sources, as it
must (Verilator 5.046, seed 1)::

    [cycle 20549] ERROR dn_data on symbol 0 (index 0) subcarrier 0 pair 0
          got      c1d7d89473cf5e3616963b7a7fff3ce5
          expected c222408476ef0f09174e317c7fffffff
    [cycle 48269] ERROR register 0x0010 SYMBOL_LEN 0, subcarrier 3456 of symbol 0 and the lost start of symbol 1: read 0x0000003c, expected 0x00000021 under mask 0x00000021
    [cycle 52286] ERROR antenna input held off for 4000 cycles at symbol 1 (index 1) subcarrier 0 beat 3; upstream node at symbol 0 subcarrier 628
    run symbol_len: 1 subcarriers checked, 8 downstream words, worst latency 19 cycles, 10 errors
    BENCH FAIL

On 1.2 it checks 10,464 subcarriers with no error. ``slip,lost_marker``,
``registers,symbol_len`` and ``core_reset`` fail on 1.1 too, and the other
eight runs pass there. With the upstream 128 subcarriers behind, a lost
marker made the local input wait 1,033 cycles against 1,032 for the same
stream with the marker present, at every length tried (1, 127, 128, 240,
3456). At 240 release 1.1 waited 2,945 cycles.

Of 27 hand mutants of the RTL patch's lines, each run through all 12 bench
entries, 21 fail the bench. Five of those survived the first bench and got
better tests. The six that survive are argued equivalent, not proved:
``>=`` for ``>`` at 3456, ``lost_start`` without ``synced``, ``remaining``
and ``lost_pending`` kept while the link is down, and ``lost_zero`` without
``sym_normal``. The mutants were selected by a plusarg in one scratch build
of the patched copy.

Not checked
-----------

- The six surviving hand mutants have no proof of equivalence.
- The bench checks ``test=symbol_len`` against its own arithmetic, which
  follows the model's rules, not against case files of the model, because a
  symbol of 3456 subcarriers makes megabytes of case data.
- An extra marker of a newer index pairs up to SYMBOL_LEN - 1 subcarriers
  with the wrong upstream subcarriers, and an upstream symbol longer than
  SYMBOL_LEN costs a symbol (rows M3 of the design review). Both are stated,
  not mended.
- DRC ran on the same sample of windows as before, power and IR are
  estimates, and flat timing has the limits listed in the README.
