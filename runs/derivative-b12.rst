12-beam derivative (release 1.4)
================================

``rumonge_bfn_b12`` is release 1.2 with ``NUM_TILES`` fixed at 12, built
from its own patched copy of the sources (``make b12-src``, eco/b12) and
implemented from synthesis with the top's scripts and
``flow/top/settings_b12.tcl`` (``make b12``). The tile is release 1.2's,
read from the tile's own build and not implemented again. Every run below
used ``THREADS=8``.

Floorplan as planned and as built
---------------------------------

The floorplan script derives the outline from the macros, so the plan's
arithmetic (the plan, Derivative with 12 beams) came out of the first run
unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - built (b12-5)
   * - die
     - 389.448 x 259.740 um, 946 rows, 101,155 um2
     - 389.448 x 259.740 um, 101,155 um2 (sign-off's ``die_area_um2``
       1.0116e+05 against at most 101,160)
   * - array, spine
     - 203.04 um tall, bands of 28.35 um
     - 203.040 um; spine 194.562 x 11.880 um
   * - top logic after synthesis
     - about 12,150 cells
     - 12,108 cells, 2,095.6 um2, 4.6% of the free rows
   * - top cells routed
     - about 29,000 and 418 spare cells
     - 27,579 with the spares (24,934 RVT, 2,645 LVT, no SLVT)
   * - trunk
     - three buffers and the root, 63 um apart
     - four sites (three buffers and the root)
   * - spare clusters
     - about 38
     - 38 clusters, 418 cells; every top register within 52.8 um of a
       spare flop (reach 60 um)
   * - bump pads
     - 96 (48 a rail), grids centred on the die
     - 102 (54 VDD, 48 VSS), both grids moved 8.7 um west (b12-5)

Runs
----

Each row is a run of ``make b12`` (or of the stages up to the one named)
on the committed RTL patch. Slacks are the flow's own at SS with 5% OCV
unless the row says sign-off; hold is at FF.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - setup, hold (ps)
     - outcome
   * - b12-1
     - first run, release 1.2's settings with the derivative's spares
     - clock tree: the five trunk buffers failed the placement check
       (DPL-0033)
     - -
     - the spine's middle row is a flipped one on this die, and the trunk
       buffers were placed unflipped
   * - b12-2
     - trunk buffers take their row's orientation
     - final; 3 router markers left
     - +25.0, +9.6
     - an end-of-line marker on M2 at
       ``u_chain.u_pairing.complete_count[5]``, which the ECO's reroute of
       the marked nets brought back three times
   * - b12-3
     - the ECO moves a cell that a marker names by four sites; trunk step
       63 um; spare grid laid along the spine
     - final, 0 markers
     - +26.3, +5.3; sign-off (layout groups) +27.9, +3.7
     - trunk 148.1 ps at SS (166.6 in b12-2); 38 clusters; the floorplan
       check then failed: repair had given every tied spare input a tie
       cell of its own (14 in a cluster)
   * - b12-4
     - spares and their tie nets marked do-not-touch
     - final, 0 markers
     - +18.1, +9.1; flat port paths +15.5, +11.8
     - every own layout check passed; sign-off's ir failed at 3.9% on VSS
       at the east alignment SRAMs (b12-layout-1)
   * - b12-5
     - M9 straps 1.8 um and both bump grids 8.7 um west
     - final; 2 router markers, both cleared by the ECO (one cell moved)
     - +25.3, +7.9
     - sign-off ir 2.14% VDD, 1.00% VSS (b12-ir); the whole
       ``--record`` run below

b12-1 stopped in the clock-tree stage with ``[ERROR DPL-0033] detailed
placement checks failed`` on ``clock_trunk_buffer_0`` to ``4``. The trunk's
keep-outs sit on the spine's middle row, which is row 471 (MX) on this die
and an unflipped row on the 16-tile die. ``flow/top/clock_plan.tcl`` now
gives each trunk buffer the orientation of the row it stands on.

b12-2's three markers all named one net and one flop, on M2 at
(292.83, 132.98)::

    violation type: Lef58EolKeepOut
        srcs: net:net16445 inst:u_chain.u_pairing.complete_count\[5\]$_DFF_P_
        bbox = (292.8290, 132.9840) - (292.8580, 132.9840) on Layer M2

The ECO destroyed the net's wires and routed it again from the same pin
access, with the same result. ``flow/top/eco.tcl`` now moves every cell
that a marker names by four sites before its detailed placement, so that
the cell's nets route from another access; b12-3 came out clean, and b12-5
moved ``u_chain.u_pairing.g_mark[5].stored_lost`` for two markers and
ended with none.

In b12-3 the floorplan check found ``spares: cluster spare_c00 holds 14
TIELOx1, not 1``. The repair steps of the placed and later stages split a
tie net into one tie cell a load. ``flow/top/spares.tcl`` now marks the
spare cells and their tie nets do-not-touch, which keeps each cluster to
its own tie cell and keeps repair from resizing the spares.

b12-4 passed every layout check of sign-off but ir (``make`` then ran
``signoff run ... --only`` on the layout groups, b12-layout-1)::

    FAIL  ir           1 of 2 items passed, 664 s
            fail drop/VSS: 3.8863 % (at most 2.5), 27.2 mV at u_chain.u_align_buffer.g_column[3].u_sram.u_macro (362.168, 177.984)

Each alignment SRAM is fed by the M9 straps that cross it, through the
denser M8 of its macro grid, which spans only the macro. The east pair had
one ground strap (x 361.26), and no ground pad sat on it, so its current
ran along that strap to the die's edge bands first. The west pair had
the same on VDD (2.13%). On the 16-tile die a ground pad happened to sit on
a ground strap of each alignment SRAM. With 50 um between pads and the two
SRAMs 34 um apart, no grid phase covers a ground strap of both with the
strap positions of b12-4. b12-5 moves the M9 straps 1.8 um west
(``m9_offset``), which gives each alignment SRAM two power straps and one
or two ground straps, and both bump grids 8.7 um west (``bump_shift``), so
that a ground pad sits on a ground strap of each alignment SRAM and a power
pad on a power strap of the east pair. b12-ir, ``--only power,ir`` on
b12-5::

    PASS  ir           2 of 2 items passed, 484 s
    drop/VDD: 2.1436 % (at most 2.5), 15 mV at u_wstore.g_macro[1].u_sram.u_macro (73.649, 80.784)
    drop/VSS: 1.0027 % (at most 2.5), 7.02 mV at clkbuf_leaf_13_core_clk_root (339.066, 136.08)

Clock insertion at the port registers
-------------------------------------

The tree builder balances the tiles' clock pins against the tile's own
insertion (171.8 ps at SS in the tile's timing report), so the top's
registers, the link and antenna registers among them, come out near the
tiles' registers. What the top can take off is the trunk and the tree down
to the tiles' pins. The derivative's array is a column narrower, so the
trunk from the west pin to the die's middle is 194.7 um long (227.6 um at
16 tiles). With the sites 63 um apart it takes three buffers and the root
(four and the root at 60 um). ``make b12-insertion`` and, for release 1.2,
``make symbol-insertion`` report the midway arrival by segment
(``reports/insertion_ss.rpt`` and ``insertion_ff.rpt`` of each top)::

    rumonge_bfn_b12 clock insertion by segment, corner SS (ps, midway arrival)
    group              sinks   trunk   top tree min/mean/max      total min/mean/max
    link                 275   153.2   235.1 / 240.2 / 244.0   388.3 / 393.4 / 397.3
    antenna               69   153.2   236.7 / 238.3 / 239.7   389.9 / 391.5 / 392.9
    tile clock pins       12   153.2      69.5 / 78.0 / 84.9   222.7 / 231.2 / 238.1
    tile registers        12   153.2      69.5 / 78.0 / 84.9   394.5 / 403.0 / 409.9

.. list-table::
   :header-rows: 1

   * - mean midway arrival (ps)
     - release 1.2, SS
     - derivative, SS
     - release 1.2, FF
     - derivative, FF
   * - trunk (pin to the root's output)
     - 176.6
     - 153.2
     - 104.9
     - 92.1
   * - top tree to the link registers
     - 254.9
     - 240.2
     - 152.5
     - 144.0
   * - link registers in all
     - 431.5
     - 393.4
     - 257.3
     - 236.1
   * - antenna registers in all
     - 423.6
     - 391.5
     - 254.3
     - 230.7
   * - top tree to the tiles' clock pins
     - 90.0
     - 78.0
     - 56.6
     - 48.2
   * - tile's own tree
     - 171.8
     - 171.8
     - 97.9
     - 97.9

The link registers' insertion came down by 38 ps at SS, 23 of it in the
trunk and the rest below the root, where the tree reaches three columns of
tiles instead of four. The plan aimed at about 400 ps.

Timing by class
---------------

Port paths against their budgets, worst at each corner, from the flat
timing check (``make checks-b12``, ``make checks-symbol``) and sign-off:

Port paths against their budgets, worst at each corner. Sign-off's figures
come from the whole run of each level (rumonge_bfn_b12 below, release 1.2's
from the release run's ``rumonge_bfn_symbol``), the flat ones from the flat
timing check, which times the top with every tile's netlist and parasitics
(``make checks-b12``; release 1.2's from ``make checks-symbol``).

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2
     - derivative
   * - link inputs, setup at SS (sign-off)
     - +24.5 ps (``up_data[103]``)
     - +29.4 ps (``up_data[81]``)
   * - link inputs, hold at FF (sign-off)
     - +7.3 ps (``up_data[59]``)
     - +5.0 ps (``up_data[11]``)
   * - outputs, setup at SS (sign-off)
     - +81.8 ps (``dn_data[26]``)
     - +64.7 ps (``dn_data[83]``)
   * - outputs, hold at FF (sign-off)
     - +55.1 ps (``dn_data[51]``)
     - +51.2 ps (``dn_sym_index[1]``)
   * - port paths, flat, setup SS / hold FF
     - +22.9 / +9.6 ps
     - +26.5 / +7.9 ps
   * - between registers, flat, setup SS / hold FF
     - +23.8 / +7.2 ps
     - +23.8 / +7.9 ps

The link inputs gained 4.9 ps of setup and lost 2.3 ps of hold at FF
against release 1.2. The 5% derate now falls on about 393 ps of insertion
at SS and 236 ps at FF instead of 432 and 257, worth about 2 ps at SS and
1 ps at FF, and the rest is the placement of each layout. The flow
steps the link inputs' hold cells to a floor of 9.5 ps in its own timer,
which read the worst of them 4.7 ps above sign-off here (9.7 ps). Nothing was done to buy
the hold back, since it passes and every picosecond of it costs two to
three of setup at SS on these paths (the plan, Port budgets).

The outputs lost 17 ps of setup at SS, to +64.7 ps, which leaves them well
inside their budget; the path was not examined. The flat check's worst
register-to-register setup (+23.8 ps at SS) lies inside the tile in both,
since the tile is the same.

Power by group
--------------

The power check (``make checks-b12``, ``make checks-symbol``) runs the
testbench's workload, partial-load and idle runs on the routed netlists of
both levels with extracted parasitics at TT, and scales each SRAM from its
selects to the specification's figure at full load. Full load by group, in
mW:

.. list-table::
   :header-rows: 1

   * - group
     - release 1.2
     - derivative
   * - clock network
     - 15.053 (9.6%)
     - 11.568 (8.8%)
   * - registers
     - 34.270 (21.9%)
     - 26.099 (19.9%)
   * - combinational logic
     - 55.350 (35.3%)
     - 41.388 (31.6%)
   * - macros (SRAMs)
     - 52.000 (33.2%)
     - 52.000 (39.7%)
   * - total
     - 156.673
     - 131.055
   * - of it the tiles
     - 89.438 (16 instances)
     - 66.991 (12 instances)
   * - of it the top level's cells
     - 15.234
     - 12.064

.. list-table::
   :header-rows: 1

   * - ratio to full load
     - limit
     - plan
     - release 1.2
     - derivative
   * - idle, standard cells
     - at most 15%
     - 7.0%
     - 6.4%
     - 6.9% (5.486 of 79.055 mW)
   * - partial load with the SRAMs
     - at most 35%
     - 29.3%
     - 25.6%
     - 28.4% (37.252 of 131.055 mW)
   * - partial load, standard cells
     - -
     - 23.0%
     - 18.9%
     - 21.5%

Partial load keeps four beams and a quarter of the PRB groups, and the
alignment buffer still runs at full rate, so its share of a smaller full
load rises, as the plan said. The partial-load run enables beams 0, 5, 7
and 10 (0x04A1); the operand-hold check on the same run counts 372,900
idle tile beats, eight tiles masked, and no operand toggle on any of them.
Sign-off's ``power_mw`` of the derivative is 128.97 mW (144.9 mW for
release 1.2): it averages the whole workload run with bring-up and drain
and counts each tile at its own run's 3.564 mW, so it is not the check's
figure. Every power figure is an estimate: the SRAMs have no power view of
their own.

IR drop
-------

Sign-off's static drop of the derivative (rumonge_bfn_b12, b12-5) is
2.14% on VDD, at weight SRAM ``u_wstore.g_macro[1]``, and 1.00% on VSS, at a
clock buffer beside the alignment block, against the top's share of 2.5%
(release 1.2: 2.07% and 1.14%). The tile's own drop (0.04%) comes on top.
The figures are estimates, since the SRAMs' currents are the specification's
power figures spread over their pins. b12-4 shows how much the drop at an
alignment SRAM depends on a pad of its net sitting on a strap that crosses
it (3.9% without).

Spare cells
-----------

``flow/top/spares.tcl`` adds the clusters in the placed stage, after
global placement and scan stitching, at the points of a 40 um grid from
(14, 4) um off the core's corner that fall in the top's rows and on no
macro or halo. Each cluster is two NAND2xp5, two NOR2xp33, two INVx2, a
BUFx2, an AOI21xp5, an OAI21xp5, an SDFHx1 and a TIELOx1 whose net holds
every input low, all RVT, named ``spare_cNN_*``. The cells and tie nets are
marked do-not-touch, so repair neither splits the tie nor resizes them, and
detailed placement legalizes them with the rest. The floorplan check on the
routed database (``make checks-b12``)::

    check_floorplan: pass scan: 4106 registers, 4106 scan flops, 38 spare flops left out
    check_floorplan: pass spares: 38 clusters, 38 complete, 418 spare cells, 38 spare flops, 4136 registers, farthest 52.8 um from a spare flop

The gating check leaves the 38 spare flops out and counts 94.0% of 26,048
flops behind clock gates (the top level 82.8%, the tile 96.1%). Both checks
were seen to fail on an unprefixed flop with tied inputs, on the
derivative's own database and netlist (``make test-checks-b12``), and the
floorplan check on a cluster without its flop, a renamed spare flop, a
driven spare input and a used spare output. ``runs/derivative-b12.png``
marks the clusters.

Verdicts
--------

The whole run ``signoff run signoff/rumonge_bfn_b12.toml --record --out
build/signoff/rumonge_bfn_b12 -j 8`` on b12-5, whose flow, settings and
bump model are those of e534826, wrote the derivative's 18 record figures to
``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed, 67 s
    PASS  bench        16 of 16 items passed, 223 s
    PASS  gatesim      24 of 24 items passed, 608 s
    PASS  ir           2 of 2 items passed, 742 s
    PASS  mutants      2 of 2 items passed, 1140 s
    PASS  drc          3 of 3 items passed, 1344 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... bench_subcarriers_per_us=140.61 bench_latency_cycles=17 ... synth_cells=12108 die_area_um2=1.0116e+05 ... power_mw=128.97 period_ns=0.889 setup_slack_ns=0.029432 hold_slack_ns=0.005017 ...
    SIGNOFF PASS rumonge_bfn_b12: 30 passed; not applicable: frozen, antenna, faults, record

The levels check found the tile's own whole run (``make signoff-tile``,
SIGNOFF PASS, 28 passed) on the same GDS. The own checks on b12-5
(``make checks-b12``)::

    CHECK slvt_share PASS 0.0% of 158751 cells in rumonge_bfn_b12 (rumonge_bfn_b12 0.0%, beam_tile 0.0%)
    CHECK clock_gating PASS 94.0% of 26048 flops behind clock gates in rumonge_bfn_b12 (rumonge_bfn_b12 82.8%, beam_tile 96.1%), 38 spare flops left out
    CHECK reset_x PASS 0 outputs unknown in 712 core and 134 fabric cycles from reset
    CHECK operand_hold PASS 0 toggles on masked or idle beats, 100.00% of 372900 idle tile beats held
    CHECK scan_flush_rumonge_bfn_b12 PASS 18 chains, longest 1826 flops, 256 bits each past its length
    CHECK idle_power PASS 6.9% of full load on standard cells (5.486 of 79.055 mW), 4.2% with the SRAMs (5.486 of 131.055 mW), ...
    CHECK partial_load_power PASS 28.4% of full load with the SRAMs (37.252 of 131.055 mW), 21.5% on standard cells alone (16.957 of 79.055 mW), ...
    CHECK flat_timing_func PASS between registers: setup SS 23.8 ps, FF 420.7 ps, hold SS 35.8 ps, FF 7.9 ps, port paths: setup SS 26.5 ps, hold FF 7.9 ps
    CHECK flat_timing_shift PASS between registers: setup SS 547.0 ps, FF 729.1 ps, hold SS 35.8 ps, FF 7.9 ps, port paths: setup SS 6243.5 ps, hold FF 7.9 ps
    CHECK floorplan_rumonge_bfn_b12 PASS die 389.448 x 259.74 um, 53.0% of the core, 274 ports, registers at most 31.6 um from their pins, 18 chains, 38 spare clusters, registers at most 52.8 um from a spare flop

The release run (``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a
clean clone of 60bca95, runs/release-1.4.rst) rebuilt the derivative with
the same figures and gave ``SIGNOFF PASS rumonge_bfn_b12: 31 passed``, its
record check holding all 18 figures, with the same own checks.

Equivalence with the RTL
------------------------

With the symbol ECO's settings the equivalence checker gave no answer on
the derivative's routed netlist (``make b12-equivalence``, exit 2 after
360 s), with the spare cells in the netlist and without them, while
sign-off's equiv and rtl checks passed on the same netlist. The cause is
a read past the end that only the 12-tile RTL has. The collection stage
loads ``stage1_enable`` from ``mask_wide[2*run_pair +: 2]`` of a 12-bit
mask, and ``run_pair`` counts on to 6 after the last pair, so the RTL leaves
the value undefined there. The netlist loads ``run_mask[4] | run_mask[8]``
into bit 0 in that case. ``stage1_pair`` comes from the same count and then
matches no beam, so the value never reaches a port, but the checker finds no
proof while the netlist must match every value of it. The checker's own
hints pointed elsewhere: it asked for the reset, which gave no answer after
614 s, and listed AHB read data as suspect, which it also lists for a netlist
with a real fault.

We tried one change at a time on the same inputs. With that one value
written into the reference as the netlist's own, the symbol ECO's settings
passed in 3 s with the spare cells in place, so the spares, the names, the
tile boxes, scan and the clock gates were not the cause. ``make
b12-equivalence`` now lets values that the RTL leaves undefined take any
value and passes in 5 s. ``make test-b12-equivalence`` runs it on the
routed netlist with one NOR2 made a NAND2 and expects a difference (exit 1,
found at ``ahb_hrdata[2]`` in 25 s). Every run and its log lines are listed
in the tools' README (Log excerpts).

What went unchecked
-------------------

- The four draws of the drc deck (the default and seeds 2 to 4) cover 388
  of the 1,014 windows, and 355 top-level windows were drawn by none
  (runs/derivative-b12-drc-seeds.rst).
- Power and IR drop are estimates: the SRAMs have no power view, and their
  currents are the specification's figures spread over their pins.
- The spare cells were not used in a metal-only change. Their count and
  spread are checked, not whether an ECO can route to them.
- The project's own equivalence run (``make b12-equivalence``) lets every
  value that the RTL leaves undefined take any value in the netlist, where
  the symbol ECO's run asks the netlist to match each such value. Only the
  masked read of the collection stage needed it (Equivalence with the RTL).
- The Liberty views were compared with the hand-off reports and sign-off
  in the integration notes (12-beam derivative, Timing model of the
  derivative against sign-off). At the outputs sign-off reads 15 to 38 ps
  more slack than the reports, more than the grade's 19 to 24 ps, and the
  cause was not traced.
- The whole run above used the bench patch of its commit, in which the
  ``head_saturate`` run kept its 16-tile beam mask 0x8421 and ran three
  beams at 12 tiles. The patch now gives that run beams 0, 5, 7 and 10
  (0x04A1), as in the partial-load run, and ``make ci-function-b12`` passed
  on it with the same bench, coverage and mutants figures. Gatesim, which
  runs the same testbench on the netlists, was not run again with it.
- Sign-off's LVS traces the GDS's metal and vias to the cells' pins, since
  the kit has no LVS deck, and treats the tiles and SRAMs as black boxes.
