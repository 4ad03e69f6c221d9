Repair of release 1.2: three RTL faults and the scan enable
===========================================================

Release 1.2's top carried three faults that every later build inherited:
the pairing lost a raced upstream start when the receiver synchronized, the
AHB slave forgot an address phase accepted at the first fabric edges after
the fabric reset while the core was still in reset, and the link sender
dropped a credit pulse that came with the rising ``dn_rx_online``. Neither
mode timed ``scan_en``. The repair (eco/repair) mends the RTL once, in the
sources that every build reads, and each laid-out top was implemented again
from synthesis: ``rumonge_bfn_repair`` (the 16-tile top, in release 1.2's
floorplan and with its tile), the 1.2 GHz grade's top, the 12-beam
derivative and the low-power top. The tiles' RTL and layouts did not
change.

Faults at the ports
-------------------

The testbench runs of eco/repair/tb.patch were run on release 1.2's RTL with
only the bench patch (a scratch sign-off configuration, ``--only
design,bench``), and on the repaired sources with
``signoff/rumonge_bfn_repair.toml``:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - run
     - release 1.2's RTL
     - repaired RTL
   * - ``sync_race``
     - 9 error lines, for example ``symbol 43 (index 1) added zero on 40 of
       its 40 subcarriers ... its upstream start came with the local one, so
       only the first may``, after both resets, after chain-head mode,
       after a link-up and at SYMBOL_LEN 20, 40, 80 and 127
     - pass, every raced symbol paired in full
   * - ``reset_edges``
     - 15 error lines, for example ``PARAM read at fabric edge 1: OKAY with
       0x00000000, expected ERROR or 0x00000810``
     - pass, edges 1 to 3 give ERROR and edge 4 is served
   * - ``reset_pending``
     - 4 error lines, ``OKAY, expected ERROR``
     - pass
   * - ``credit_linkup``
     - ``0 downstream words within 600 cycles of a subcarrier on offer, on a
       link-up of 8 credits``
     - pass, 8 words 28 cycles after the offer
   * - ``sync_race_gaps``
     - 6 error lines, five symbols that added zero on all 40 subcarriers
       and ``the sweep dropped no raced start at 3 of the 3 places``
     - pass, 2, 3 and 3 raced starts dropped alone after a core reset, at
       the end of chain-head mode and after a link-up, and every other
       subcarrier paired

With the repair, ``--only design,bench`` gave 14 of 14 and 16 of 16 items,
and ``--only coverage`` 100% of 1,031 lines and 99.4% of 335 branches. The
grade's, the derivative's and the low-power version's design files ran the
same runs in scratch configurations (7 of 7 items each).

That coverage left the pairing's branch for a raced start that is not whole
by the tenth cycle after the admission (``bfn_align_pairing.sv`` line 331,
the else of the late-pair wait) unreached, so ``sync_race_gaps`` was added
to the bench patch. It repeats the sweep of ``sync_race`` with the raced
start's words sent one every four cycles, so its last word reaches the
ports 25 or 26 cycles after the admission and the start is dropped alone.
The run must see at least one such drop at each place where the receiver
synchronizes. A scratch pairing whose raced start never times out passed
``sync_race`` and failed this run on 8 credits per raced start that never
came back. With it, ``signoff run --only design,bench,coverage,mutants`` on
each top's design file gave:

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - design file
     - bench
     - coverage
     - mutants
   * - ``rumonge_bfn_repair``
     - 16 of 16
     - 100% of 1,031 lines, 334 of 335 branches
     - 30 of 30, control 20 of 20
   * - ``rumonge_bfn_1200mhz``
     - 16 of 16
     - 100% of 1,031 lines, 334 of 335 branches
     - 30 of 30, control 20 of 20
   * - ``rumonge_bfn_b12``
     - 16 of 16
     - 100% of 1,031 lines, 334 of 335 branches
     - 30 of 30, control 20 of 20
   * - ``rumonge_bfn_lp``
     - 16 of 16
     - 100% of 1,031 lines, 334 of 335 branches
     - 30 of 30, control 20 of 20

The one branch left is ``bfn_sequencer.sv`` line 497, the pointer value 3,
which the sequencer's read pointer never takes: it leaves reset at 0 and
steps 0, 1, 2, 0. The branch stays uncovered and is not excluded. These
runs came after the sign-off runs below and the release run, which ran the
bench without ``sync_race_gaps``.

Layout runs
-----------

Each top ran from synthesis to GDS at eight threads; the flow figures are
the flow's own timer at SS (setup) and FF (hold) after the ECO.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - run
     - what changed
     - setup, hold (ps)
     - outcome
   * - repair-top-1
     - repaired sources, release 1.2's settings
     - +29.0, +4.1
     - signoff-repair-1 FAIL (below)
   * - repair-top-2
     - tile views with ``scan_en`` arcs
     - -
     - 51 global-route overflows on one gcell edge in the spine, from hold
       buffers at the tiles' ``scan_en`` pins
   * - repair-top-3
     - four HB4xp67 at the ``scan_en`` root
     - +31.1, +2.6
     - no overflow; the ECO skipped itself, since hold was positive
   * - repair-top-4
     - ECO hold aim 9.5 ps, margin 10 ps
     - +11.4, +9.9
     - signoff-repair-2
   * - grade-top-r1
     - repaired sources, the grade's settings
     - +10.2, +1.5
     - built before the ``scan_en`` arcs, not signed off
   * - grade-top-r2
     - tile views with ``scan_en`` arcs and the root chain
     - -19.9 at global route
     - stopped by the gate of -15 ps
   * - grade-top-r3
     - gate of -25 ps
     - +12.0, +2.9
     - signoff-1200mhz-r1 and -r2 (below)
   * - b12-r1, b12-r2
     - repaired sources; then the ``scan_en`` arcs, the root chain and the
       ECO's hold aim
     - +33.8, +7.9; +36.8, +10.8
     - b12-r2 to sign-off
   * - lp-r1, lp-r2
     - repaired sources with the M7 wire estimate; then as b12-r2
     - +26.5, +5.7; +15.0, +10.5
     - lp-r2 to sign-off

signoff-repair-1 (repair-top-1, ``--record``) ended SIGNOFF FAIL with 28
passed, on two checks:

- ``slack``: ``hold/func/FF -0.000157 ns (at least 0), up_data[31] to
  u_chain.u_link_rx.data_q[31]$_DFF_P_/D``. Sign-off counts the port budget
  from ``u_chain.u_pairing.current_index[3]`` at FF, whose clock arrives
  42 ps before the link register's, and the flow's timer, which takes one
  reference for both corners, read +4.1 ps. 109 of the 111 endpoints under
  10 ps at FF were link and antenna inputs, so the ECO now repairs hold up
  to 10 ps when the worst endpoint is under 9.5 ps.
- ``crossings``: ``unlisted/shift 2 crossings with no [[crossing]] entry:
  u_control.u_resets.u_core_reset_sync.sync_second (core_clk) to
  u_control.u_resets.u_core_reset_to_fabric.sync_first (fabric_clk)`` and
  the same from the fabric side. The functional mode's reset entry now
  names the shift mode as well.

The project's flat timing check on the same layout failed in shift mode,
``hold FF -64.9 ps, scan_en to g_tile[10].u_tile/g_weights[1].shadow_word[33]$_DFF_P_/SE``:
the tiles' registers are clocked behind their own trees, and the tile's
Liberty views held ``scan_en`` at 0, so neither the top's flow nor its
sign-off saw the path past the tile's pin. The tile's views now carry the
``scan_en`` arcs (no other pin of the view changed, and the tile's layout is
the same), and the root chain gives the tiles' pins their hold.

Low-power top trials
--------------------

The low-power top's own cells were judged on routed trial tops of the
repaired sources under ``build/lpx/NAME`` (four threads, sign-off's
``--only power,slack`` on a copy of the configuration), with the signal
wires estimated from one layer (``signal_wire_layer``):

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 14 12 12

   * - trial
     - clock (mW)
     - sequential
     - combinational
     - cell power
     - setup (ps)
     - buffers
   * - settings as before
     - 2.409
     - 2.934
     - 4.953
     - 10.296
     - +26.2
     - 14,677
   * - M4
     - 2.279
     - 2.926
     - 4.823
     - 10.028
     - +22.2
     - 14,171
   * - M5
     - 2.486
     - 2.942
     - 4.744
     - 10.173
     - +25.4
     - 13,358
   * - M6
     - 2.312
     - 2.940
     - 4.708
     - 9.960
     - +25.5
     - 12,212
   * - M7
     - 2.150
     - 2.969
     - 4.442
     - 9.562
     - +29.4
     - 10,545
   * - M7, 5 ps repair margin
     - 2.148
     - 2.970
     - 4.416
     - 9.534
     - +25.7
     - 10,537

The kit's signal estimate carries 2.6 times M7's resistance, so repair had
buffered the long broadcast, collection and alignment wires for delay that
the routed layout does not have. M7 was kept; the smaller margin gave
nothing beyond run-to-run spread. Hold at FF stayed between +3.4 and +5.9
ps in every trial.

The low-power top of release 1.6 (lp-r2) then drew, in the power check's
workload window (``make lp-analysis``), 13.955 mW of its own cells against
14.806 mW in its first build, with the buffers from repair at 6.070 mW
(10,836 cells, 43.5%) against 7.008 mW (14,956 cells, 46.0%) in release
1.2's top. Its clock tree (2.358 mW) and flops (4.099 mW) are the next
largest classes; the collection, broadcast and alignment units still carry
4.771 mW of repair buffers between them.

Sign-off runs
-------------

Every level ran the whole sign-off command with ``--record`` at eight
threads, each top on its build of the repaired sources and each tile on its
unchanged layout, and wrote its figures to runs/signoff.csv:

.. list-table::
   :header-rows: 1
   :widths: 22 26 24 28

   * - run
     - verdict
     - setup at SS, hold at FF
     - other figures
   * - signoff-tile-11 (``beam_tile``)
     - SIGNOFF PASS, 27 passed
     - +32.4, +12.2 ps
     - 9,328 timed endpoints (7,480 before ``scan_en`` was timed)
   * - ``beam_tile_1200mhz``
     - SIGNOFF PASS, 27 passed
     - +37.2, +12.2 ps
     - 9,328 timed endpoints
   * - ``beam_tile_lp``
     - SIGNOFF PASS, 27 passed
     - +31.2, +11.7 ps
     - 3.119 mW
   * - signoff-repair-1 (repair-top-1)
     - SIGNOFF FAIL, 28 passed; slack and crossings (above)
     - +33.6, -0.2 ps
     -
   * - signoff-repair-2 (repair-top-4)
     - SIGNOFF PASS, 30 passed
     - +15.5, +6.5 ps
     - IR 2.06% VDD, 1.20% VSS; 144.90 mW; mutants 30 of 30, control 20
       of 20
   * - signoff-1200mhz-r1 (grade-top-r3)
     - SIGNOFF FAIL, 29 passed; levels alone
     - +17.9, +0.9 ps
     - the build folder held no run of the grade tile's own on its GDS, and
       the power figure (89.92 mW) lacked the tiles' power, which sign-off
       takes from that run; signoff-1200mhz-r2 wrote its figures over these
   * - signoff-1200mhz-r2 (grade-top-r3)
     - SIGNOFF PASS, 30 passed
     - +17.9 ps (``up_data[3]``), +0.9 ps (``up_data[84]``)
     - IR 2.12% VDD, 1.23% VSS; 151.96 mW; mutants 30 of 30, control 20
       of 20
   * - ``rumonge_bfn_b12`` (b12-r2)
     - SIGNOFF PASS, 30 passed
     - +34.5, +9.6 ps
     - IR 2.14% VDD, 0.76% VSS; 128.75 mW
   * - ``rumonge_bfn_lp`` (lp-r2)
     - SIGNOFF OPEN, 29 passed; open on the goal of 9.4 mW of the top's own
       cells
     - +28.9, +2.4 ps
     - 9.692 mW of own cells (1.5: 10.151); IR 2.05% VDD, 1.09% VSS

signoff-tile-11 and the grade tile's run were made again on a new build
folder before signoff-1200mhz-r2, from the same commit, and gave the same
figures as on the first build folder. The project's own checks passed on
each top (``make checks-repair``, ``checks-1200mhz``, ``checks-b12`` and
``checks-lp``, at six threads); the low-power top's power check read
93.753 mW of standard cells at full load against its goal of 94.2 mW. The
flat timing check gave the grade's link inputs +0.6 ps of hold at FF.
