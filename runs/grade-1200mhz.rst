1.2 GHz grade (release 1.3)
===========================

Gap analysis
------------

Before implementing the grade we timed release 1.2's routed layouts as they
stand with the grade's constraints, to see which paths must get faster and by
how much. The sign-off command itself did the timing, so parasitics were
extracted and every mode and corner timed exactly as at sign-off.

What was run
~~~~~~~~~~~~

``make gap-1200mhz GAP_TILE_VIEWS=build/beam_tile THREADS=4`` on commit
05e1bd1 with the grade's constraints, design files and sign-off
configurations in the working tree. They were committed unchanged in fa2bee4
and 8cce3d2 while the runs went on, and the configurations made from the
committed files equal those that were run. The target
writes three configurations under ``build/gap_1200mhz/``:
``beam_tile_1200mhz.toml`` and ``rumonge_bfn_1200mhz.toml`` from the grade's
sign-off configurations with ``[files]`` on release 1.2's tile
(``build/beam_tile``) and top (``build/symbol/rumonge_bfn``), and
``rumonge_bfn_symbol.toml``, the released symbol ECO configuration. Both top
configurations take the tile's views from ``GAP_TILE_VIEWS``. It then runs,
one at a time::

    signoff run build/gap_1200mhz/beam_tile_1200mhz.toml --only slack --out build/signoff/gap-tile-1200mhz -j 4
    signoff run signoff/beam_tile.toml --only slack --out build/signoff/gap-tile-889 -j 4
    signoff run build/gap_1200mhz/rumonge_bfn_1200mhz.toml --only slack --out build/signoff/gap-top-1200mhz -j 4
    signoff run build/gap_1200mhz/rumonge_bfn_symbol.toml --only slack --out build/signoff/gap-top-889 -j 4
    scripts/timing_classes.py --level tile --paths 0.833=build/signoff/gap-tile-1200mhz 0.889=build/signoff/gap-tile-889
    scripts/timing_classes.py --level top --paths 0.833=build/signoff/gap-top-1200mhz 0.889=build/signoff/gap-top-889

The sign-off command accepted configurations outside ``signoff/``, and their
include paths, which count from the project's root, resolved unchanged. The
tile's hand-off folder ``build/beam_tile/handoff`` is missing from the build,
so the top's runs read the tile's LEF and Liberty views from
``build/beam_tile`` itself. Release 1.2's manifest names those files, and all
16 views of the manifest matched their checksums (``sha256sum -c``) before
the runs. The grade's top configuration names a bump model
(``build/symbol/rumonge_bfn/bumps.toml``) that is missing too, but the slack
check does not read it.

Both 0.889 ns runs reproduce the release's sign-off figures exactly: tile
+32.4 ps setup and +12.2 ps hold (signoff-tile-10), top +24.5 ps and +7.3 ps
(signoff-symbol-2).

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup SS
     - hold SS
     - hold FF
     - failing setup endpoints, TNS
   * - gap-tile-1200mhz
     - SIGNOFF FAIL (slack)
     - -23.6 ps
     - +35.0 ps
     - +12.2 ps
     - 91, -694.7 ps
   * - gap-tile-889
     - SIGNOFF PARTIAL
     - +32.4 ps
     - +35.0 ps
     - +12.2 ps
     - 0
   * - gap-top-1200mhz
     - SIGNOFF FAIL (slack)
     - -16.4 ps
     - +25.6 ps
     - +7.3 ps
     - 10, -58.1 ps
   * - gap-top-889
     - SIGNOFF PARTIAL
     - +24.5 ps
     - +25.6 ps
     - +7.3 ps
     - 0

Hold fails nowhere in either mode, and shift mode has more than 6 ns of setup
slack at both periods, so the tables below give the functional mode. Hold
does not depend on the period, and its figures are the same in both columns.

Tile by class
~~~~~~~~~~~~~

Worst slack in ps of each class of endpoints, from
``build/gap_1200mhz/tile_classes.txt``. The clock-gate enables are the ENA
pins of the ICG cells, and the accumulator loop is ``sum_i`` and ``sum_q``.

.. list-table::
   :header-rows: 1

   * - class
     - setup SS 0.833
     - hold SS 0.833
     - hold FF 0.833
     - failing 0.833
     - setup SS 0.889
     - hold FF 0.889
   * - multiplier stage 1
     - -23.6
     - +46.8
     - +15.4
     - 85
     - +32.4
     - +15.4
   * - multiplier stage 2
     - -11.0
     - +51.5
     - +16.0
     - 6
     - +45.0
     - +16.0
   * - accumulator loop
     - +7.6
     - +54.2
     - +15.8
     - 0
     - +63.6
     - +15.8
   * - operand registers (``sample``, ``weight``)
     - +30.8
     - +38.1
     - +14.1
     - 0
     - +86.8
     - +14.1
   * - shadow and active weights
     - +285.8
     - +42.8
     - +13.3
     - 0
     - +341.8
     - +13.3
   * - clock-gate enables
     - +100.5
     - +157.3
     - +72.3
     - 0
     - +156.5
     - +72.3
   * - ``res_*`` outputs
     - +188.0
     - +112.9
     - +52.3
     - 0
     - +244.0
     - +52.3
   * - scan ports
     - +189.8
     - +71.4
     - +22.4
     - 0
     - +217.8
     - +22.4
   * - other (valids, rounding into ``res_data``)
     - +73.2
     - +35.0
     - +12.2
     - 0
     - +129.2
     - +12.2

The worst path, from ``gap-tile-1200mhz/timing/func/SS/setup.rpt``::

    Startpoint: weight[2]$_DFF_P_
    Endpoint: g_antenna[0].g_product[0].low_part[16]$_DFF_P_
                        0.0200    0.0011    0.1846 ^ weight[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         6    3.7583    0.0521    0.0807    0.2653 v weight[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        25   15.9457    0.0780    0.0657    0.3782 v _11576_/Y (OR2x2_ASAP7_75t_L)
                                            0.9577   data arrival time
                        0.0295    0.0008    0.9856 ^ g_antenna[0].g_product[0].low_part[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0112    0.9697   clock reconvergence pessimism
                                 -0.0356    0.9341   library setup time
                                           -0.0236   slack (VIOLATED)

The worst stage 2 path (-11.0 ps, from
``g_antenna[1].g_product[1].low_part[0]`` to ``stage2_i[15]``) is not among
the five paths of the sign-off report, so only its per-endpoint line in
``sta.tsv`` stands for it.

Top by class
~~~~~~~~~~~~

From ``build/gap_1200mhz/top_classes.txt``. The top times each tile by its
Liberty view, so paths inside the tiles are not in these figures.

.. list-table::
   :header-rows: 1

   * - class
     - setup SS 0.833
     - hold SS 0.833
     - hold FF 0.833
     - failing 0.833
     - setup SS 0.889
     - hold FF 0.889
   * - sequencer and link counters
     - -16.4
     - +43.5
     - +12.4
     - 10
     - +39.6
     - +12.4
   * - SRAM inputs
     - +2.4
     - +101.0
     - +19.8
     - 0
     - +58.4
     - +19.8
   * - link inputs into the alignment SRAM
     - +4.5
     - +46.2
     - +7.3
     - 0
     - +24.5
     - +7.3
   * - saturating add to ``dn_*``
     - +26.5
     - +54.5
     - +17.1
     - 0
     - +81.8
     - +17.1
   * - antenna input
     - +44.9
     - +113.1
     - +42.2
     - 0
     - +100.9
     - +42.2
   * - spine fan-out to the tiles
     - +58.3
     - +149.1
     - +57.6
     - 0
     - +114.3
     - +57.6
   * - tile resets into the tile clock gates (``rst_n``)
     - +95.6
     - +204.6
     - +93.5
     - 0
     - +151.6
     - +93.5
   * - tiles into the gather registers
     - +124.8
     - +131.2
     - +60.8
     - 0
     - +180.8
     - +60.8
   * - beam-mask enables into the tiles (``bc_enable_next``)
     - +162.4
     - +218.8
     - +89.7
     - 0
     - +218.4
     - +89.7
   * - crossings
     - +177.5
     - +47.3
     - +13.0
     - 0
     - +233.5
     - +13.0
   * - resets
     - +180.9
     - false path
     - false path
     - 0
     - +236.9
     - false path
   * - SRAM reads
     - +427.6
     - +163.0
     - +174.1
     - 0
     - +483.6
     - +174.1
   * - AHB
     - +1,393.5
     - +25.6
     - +9.5
     - 0
     - +1,393.5
     - +9.5
   * - scan
     - false path
     - +61.1
     - +20.0
     - 0
     - false path
     - +20.0
   * - other
     - +7.6
     - +38.2
     - +7.3
     - 0
     - +63.6
     - +7.3

Nearly every class lost the whole 56 ps of the period. The link inputs lost
only 20 ps, because their budget outside shrank with the period
from 578 to 542 ps.

The worst path, from ``gap-top-1200mhz/timing/func/SS/setup.rpt``::

    Startpoint: u_control.u_config_receiver.config_word[37]$_DFF_P_
    Endpoint: u_chain.u_link_rx.remaining[10]$_DFFE_PP_
         1    0.5717    0.0255    0.0802    0.5397 ^ u_control.u_config_receiver.config_word[37]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                                            1.2304   data arrival time
                        0.0296    0.0009    1.2396 ^ u_chain.u_link_rx.remaining[10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0270    1.2126   clock uncertainty
                                  0.0235    1.2362   clock reconvergence pessimism
                                 -0.0221    1.2140   library setup time
                                           -0.0164   slack (VIOLATED)

The next four are ``u_seq.request_sym_index[2]`` to ``u_seq.ant_ready_q``
(-14.0 ps), ``u_chain.u_link_rx.valid_q`` to ``owed[9]`` (-7.7 ps),
``u_seq.port_slot`` to ``request_sym_index[3]`` (-4.8 ps) and
``request_sym_index[2]`` to ``u_chain.u_link_tx.credits[3]`` (-4.3 ps).

Where the beam-mask enables end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan registers the tile's clock-gate enables inside the tile, and the
routed netlist confirms it. Tracing back from the ENA pin of each of the 22
ICG cells in ``build/beam_tile/final.v`` reaches only tile registers
(``busy``, ``beat_enable``, ``input_swap``, ``load_valid`` and
``load_index``, and the four valids) and the ``rst_n`` port, which every
clock-gate wrapper ORs in to force its gate open during reset. The beam-mask
enable from the spine (``u_bcast.first_enable`` to ``bc_enable_next``) ends
at the D pins of ``beat_enable`` and ``busy``. So the only top-level wire that
reaches a tile clock gate within the cycle is the tile reset, from the
column's reset register (``u_bcast.g_column[2].reset_n`` to
``g_tile[11]`` at worst), which keeps +95.6 ps at 0.833 ns.

Diagnosis
~~~~~~~~~

The tile misses by up to 23.6 ps in the first multiplier stage, 91 endpoints
in all, which the netlist synthesized for 0.889 ns cannot make up. Its data
path is 0.77 ns from the weight register through a 25-load OR2 and the
partial-product adders, and the capture clock (behind the stage 1 gate)
arrives 32 ps before the launch clock (behind the input gate), 21 ps after
the credit for the common path. The accumulator loop keeps only +7.6 ps, so
the tree must not buy stage 1 time from it.

The top misses by up to 16.4 ps on 10 endpoints of the link receiver's
counters, the sequencer's admission and the link transmitter's credits. The
three worst have data paths of 0.74 to 0.77 ns, and each launch clock arrives 48 to 67 ps
after the capture clock, 17 to 37 ps after the common-path credit. The SRAM
inputs (+2.4 ps) and link inputs (+4.5 ps) still pass but leave no room.

Each step of the grade's flow must therefore give the following, aiming at
+10 ps at sign-off on both levels:

- Synthesis at 0.833 ns must map the multiplier stages and the top's control
  counters for the new period, about 20 ps on the tile's stage 1, and no
  top control path longer than about 0.70 ns.
- SLVT, through setup repair only, must cover the cones that still fail on
  the last adder levels of stage 1 and stage 2 (about 10 ps), and at the top
  only the link-input and SRAM-input paths if they fail after repair.
- Sizing must split or size the weight bits' high-fanout nets at the head of
  stage 1 (about 5 ps), and at the top must keep the SRAM inputs' hold
  buffers from taking their setup margin.
- Placement must keep the operand registers beside the stage 1 cones in the
  same outline, and the link port registers and SRAM input registers where
  release 1.2 has them.
- The clock tree must keep the tile's input gate and stage 1 gate branches
  within about 10 ps, and take at least 20 ps of the skew against the top's
  failing counter paths, which alone closes them.

The plan's 1.2 GHz grade section gives these as the grade's budgets, with
the SLVT shares.

What was not run
~~~~~~~~~~~~~~~~

Only the slack check was run: no other sign-off check, and no flat timing
across the hierarchy. The report lines of failing classes whose worst path
is not among the five paths of the sign-off report (the tile's stage 2) were
not reproduced in a timing session of our own.

Implementation
--------------

``make grade`` builds both levels from synthesis to GDS and views under
``build/grade_1200mhz`` (``beam_tile`` and ``rumonge_bfn``), running each
level's own stages in a make of their own with ``GRADE=1200mhz``, so that no
stamp of releases 1.0 to 1.2 moves. The grade's constraints
(``constraints/LEVEL_1200mhz.MODE.sdc``) set ``::core_period`` to 833 and
read the 1.125 GHz files, whose link budget, scan half period and crossing
and reset bounds follow that variable. The top reads release 1.2's patched
sources (``build/symbol/src``, made by ``make symbol-src``), and the tile
reads the frozen RTL, which the ECOs never touched. The flow reads the SLVT
libraries in the grade but keeps SLVT cells as cells not to use in every
step except setup repair (``flow/common.tcl`` wraps ``repair_timing``), so
every SLVT cell below was put there or sized there by setup repair. The tile
keeps release 1.2's outline (``fixed_outline`` in
``flow/tile/settings_1200mhz.tcl``) at whatever utilization its cells give.
The top's own settings are in ``flow/top/settings_1200mhz.tcl``. Figures in
this section come from the flow's own timer (SS with 5% OCV for setup, FF
for hold) unless they name a sign-off run.

The tile (grade-tile-1)
~~~~~~~~~~~~~~~~~~~~~~~

One run took the tile through every stage with no change to the flow
(``make grade-tile-final THREADS=8``, stage logs in
``build/grade_1200mhz/beam_tile/logs``). Synthesis at 833 ps gave 9,428
cells against release 1.2's 9,131, and the fixed outline came out a little
fuller than the 58% target::

    flow: outline arithmetic: (1391.6 um2 of cells with scan flops x 1.04 for placement + 10.9 um2 of taps) / (61.722 x 40.230 um of core, 149 rows) = 58.72%, against 0.58; die 62.802 / 41.850 = 1.5006

Release 1.2 gave 57.60% by the same arithmetic. The clock tree cost about
50 ps of setup, and setup repair with the SLVT cells made it up:

.. list-table::
   :header-rows: 1

   * - step of grade-tile-1
     - setup SS (ps)
     - TNS (ps)
     - hold (ps)
     - SLVT cells
   * - placement
     - +19.3
     - 0
     - +21.4 (ideal clocks)
     - 0
   * - clock tree, before repair
     - -43.6
     - -295.8
     - -17.4 (SS), -17.1 (FF)
     - 0
   * - clock tree, after repair
     - +5.4
     - 0
     - +12.0
     - 1,046 (9.5%)
   * - global route, before and after repair
     - +0.3, +17.3
     - 0
     - +9.9, +12.1
     - 1,099 (9.8%)
   * - detailed route
     - +28.5
     - 0
     - +11.9
     - 1,099
   * - ECO, 0 router violations (3 before)
     - +28.5
     - 0
     - +12.4
     - 1,099
   * - final
     - +28.0
     - 0
     - +12.4
     - 1,099 of 11,375 (9.7%)
   * - sign-off (beam_tile_1200mhz)
     - +37.2
     - 0
     - +12.2
     -
   * - release 1.2 final (tile-route-6), sign-off (signoff-tile-10)
     - +23.8, +32.4
     - 0
     - +12.7, +12.2
     - 0

Global route had no overflow. The ECO stage cleared the router's three
markers and moved one flop (``g_weights[6].shadow_word[40]``) by 0.108 um
for an end-of-line keep-out. The sign-off run with ``--record`` gave SIGNOFF
PASS with 27 passed (Verdicts below).

Synthesis at the new period did most of the work. The worst stage 1 path
now starts at an SLVT operand flop and has 0.71 ns of data path, against
0.77 ns at release 1.2, and the weight bit's 25-load OR2 has become an
AND3x2 with 18 loads behind two gates
(``build/signoff/beam_tile_1200mhz/timing/func/SS/setup.rpt``)::

    Startpoint: weight[57]$_DFF_P_
    Endpoint: g_antenna[1].g_product[2].high_part[20]$_DFF_P_
                        0.0282    0.0013    0.1991 ^ weight[57]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
         3    1.6311    0.0288    0.0535    0.2527 v weight[57]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
        18   11.7854    0.0800    0.0695    0.3813 ^ _14114_/Y (AND3x2_ASAP7_75t_L)
                                            0.9093   data arrival time
                        0.0266    0.0011    0.9972 ^ g_antenna[1].g_product[2].high_part[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0270    0.9702   clock uncertainty
                                  0.0112    0.9814   clock reconvergence pessimism
                                 -0.0349    0.9465   library setup time
                                            0.0372   slack (MET)

The capture clock behind the stage 1 gate still arrives 34.9 ps before the
launch clock behind the input gate, 23.7 ps after the credit for the common
path. The plan asked the tree for 10 ps there, and this tree did no better
than release 1.2's (32 and 21 ps), so synthesis and SLVT covered it.

The top
~~~~~~~

The top took five attempts. Each one ran from the same synthesis, floorplan,
placement and clock tree: setup missed by 238.8 ps at global placement and
passed by 70.8 ps at the end of placement, and after the tree it missed by
134.2 ps (TNS -182.2 ps) and hold by 40.0 ps before repair, then passed with
+0.4 ps and +0.6 ps, with 2,303 SLVT cells (8.0%).

grade-top-1 (``make grade THREADS=8``) stopped at global
route, whose gate allows 15 ps::

    flow: rumonge_bfn groute hold_ff_ps -8.3
    flow: rumonge_bfn groute overflow 0
    Error: groute.tcl, 44 setup misses by -24.3 ps at global route, over 15.0 ps

``make grade-stage-report LEVEL=top FROM=groute`` (``flow/top/report.tcl``)
timed the saved database by endpoint. All 40 worst setup endpoints were the
link input registers ``u_chain.u_link_rx.data_q``, and the worst path had
two hold cells on it (``reports/report_groute.timing.rpt``)::

    Startpoint: up_data[116] (input port clocked by core_clk)
    Endpoint: u_chain.u_link_rx.data_q[116]$_DFF_P_
                          564.4  564.4   clock network delay (propagated)
                          542.0 1106.4 ^ input external delay
         1    1.8   45.0   48.7 1165.5 ^ input161/Y (HB1xp67_ASAP7_75t_R)
         1    1.3   41.9   82.1 1247.6 ^ hold26084/Y (HB3xp67_ASAP7_75t_R)
         1    1.1   14.9   37.8 1285.5 ^ hold26085/Y (BUFx2_ASAP7_75t_R)
                               1285.6   data arrival time
                          486.0 1319.0   clock network delay (propagated)
                          -27.0 1292.0   clock uncertainty
                            0.0 1292.0   clock reconvergence pessimism
                          -29.4 1262.7   library setup time
                                -22.9   slack (VIOLATED)

At FF the same path held +15.2 ps of hold against a margin of 5 ps, so it
had been padded past its need once global routing replaced the placement
estimates. The input budget counts from the reference register's clock,
late-derated at SS (564.4 ps), while the capture clock is early-derated
(486.0 ps), and a port path gets no credit for a common clock path. The 5%
derate on some 520 ps of insertion thus costs these ports about 50 ps at
SS, and at FF the same mechanism works against hold: the worst hold at the
same time was -8.5 ps on ``data_q[64]``.

grade-top-2. The link input hold-cell steps that release 1.0's ECO uses
(now ``flow/top/link_steps.tcl``) also run at global route, with a hold
floor of 6 ps: a hold cell on a path under the setup aim is taken one size
faster where every endpoint behind it keeps the floor. Global route reached
-16.2 ps, still over the gate.

grade-top-3. The steps may also take a hold cell to the same size in LVT,
and run three passes (``link_step_flavours {R L}``,
``link_step_passes 3``). From the kit's Liberty tables at a middle slew and
load, HB3xp67 takes 70.2 ps at SS and 36.5 ps at FF in RVT, and 53.6 and
30.5 ps in LVT. A size step (HB3 to HB2, RVT) gains 16.2 ps at SS for 8.0 ps
at FF, about 2.0 ps per ps of hold, and the flavour step gains 16.7 ps for
6.0 ps, about 2.7. At global route the stage made 85 steps on 81 cells (60
to LVT, 25 a size down; ``reports/groute.link_steps.rpt``)::

    u_chain.u_link_rx.data_q[116]$_DFF_P_/D hold26084 HB3xp67_ASAP7_75t_R -> HB3xp67_ASAP7_75t_L, setup -22.6 -> -1.0 ps, hold 9.2 ps
    u_chain.u_link_rx.data_q[113]$_DFF_P_/D input158 HB1xp67_ASAP7_75t_R -> BUFx2_ASAP7_75t_R, setup -18.1 -> 1.5 ps, hold 6.5 ps

Setup at global route went from -22.6 ps (TNS -1,066.5 ps) to -10.8 ps (TNS
-190.5 ps), inside the gate, with hold at -9.0 ps and no overflow. Detailed
routing gave -1.5 ps (TNS -2.0 ps) and +1.7 ps of hold with no router
violation, and the ECO stepped 50 more cells (33 to LVT, 17 a size down),
taking the link inputs from -1.5 to +12.2 ps. The final layout has +12.3 ps
of setup, +1.7 ps of hold at FF (``data_q[64]``), 0 router and 0 limit
violations, and 2,297 SLVT cells of 30,001 (7.7%) at the top level. Both
fixes are in 0628bc9. The sign-off run with ``--record`` gave SIGNOFF PASS
with 30 passed, +17.3 ps of setup and +0.2 ps of hold, on ``data_q[64]`` at
FF in both modes.

grade-top-4 and grade-top-5 tried to raise that hold margin and were taken
back. In grade-top-4 the ECO repaired hold wherever an endpoint lay under
4 ps. Worst hold stayed at 1.7 ps and setup fell to +3.2 ps. grade-top-5
added an ECO step that makes a cell of a link input's shortest path slower
where hold is under 5 ps, as long as the endpoints behind it keep a setup
floor. With a 10 ps floor it slowed 10 cells and setup fell to +8.9 ps, and
with a 5 ps floor setup fell to +4.7 ps. In both the worst endpoint had no
step that kept the floor, so worst hold stayed at 1.7 and 1.8 ps
(the step report of the 5 ps trial, which that trial's ECO wrote as
``reports/eco.link_holds.rpt``; the committed flow writes no such report)::

    u_chain.u_link_rx.data_q[64]$_DFF_P_/D hold 1.7 ps, no step keeps the setup floor
    u_chain.u_link_rx.data_q[36]$_DFF_P_/D hold25882 HB3xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_R, hold 2.8 -> 14.4 ps, setup 6.1 ps

The path of ``data_q[64]`` holds only HB1xp67, a BUFx2 wire-length buffer
and the BUFx3 port buffer, all RVT, and HB1 to HB2 costs about 15 ps of its
20 ps of setup. After both trials the layout of grade-top-3 was built again,
and its ``final.def`` has the checksum of the signed-off one.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router violations
     - SLVT
   * - grade-top-1
     - global route, stopped by the gate
     - -24.3 (+0.4 after the tree)
     - not reported
     - -8.3
     - 0
     - not routed
     - 7.7%
   * - grade-top-2
     - global route, stopped by the gate
     - -16.2
     - not kept
     - not kept
     - not kept
     - not routed
     - not kept
   * - grade-top-3
     - GDS and views, SIGNOFF PASS (rumonge_bfn_1200mhz)
     - -10.8 at global route, +12.3 final (sign-off +17.3)
     - -190.5 at global route, 0 final
     - -9.0 at global route, +1.7 final (sign-off +0.2)
     - 0
     - 0
     - 7.7%
   * - grade-top-4
     - ECO, taken back
     - +3.2
     - 0
     - +1.7
     - 0
     - not kept
     - not kept
   * - grade-top-5
     - ECO, taken back
     - +8.9 (10 ps floor), +4.7 (5 ps floor)
     - 0
     - +1.7, +1.8
     - 0
     - not kept
     - not kept

The logs of grade-top-2, 4 and 5 were not kept, and their figures are
those noted at the time. The stage figures of grade-top-3 come from the
stage logs of its rebuild and from ``grade-2.log``. A partial sign-off run
on grade-top-3 before the whole one (``--only slack,electrical,clocks``,
top-1200mhz-slack-1) passed all 68 items with the same +17.3 and +0.2 ps.

SLVT share
----------

.. figure:: grade-1200mhz-tile.png
   :width: 600
   :alt: routed beam_tile at 1.2 GHz with its SLVT cells in green

   The grade's routed tile (grade-tile-1) with its SLVT cells marked, drawn
   from its final DEF by ``make grade-pictures``. The SLVT cells gather in
   the four product blocks of the first multiplier stage.

.. figure:: grade-1200mhz-top.png
   :width: 600
   :alt: routed rumonge_bfn at 1.2 GHz with its SLVT cells marked

   The grade's routed top (grade-top-3) with its SLVT cells marked, drawn
   from its final DEF by ``make grade-pictures``, supply mesh left out. Most
   of the top's SLVT cells lie at the east end, in the collection unit and
   on the link ports, and along the antenna inputs at the west end.

``scripts/check_slvt.py`` counts kit cells by the flavour suffix of their
names (``_ASAP7_75t_R``, ``_L``, ``_SL``), leaving out fill, taps and decaps,
and counts each of the 16 tiles. With all 16 tiles the design has 19,881
SLVT cells of 212,001, 9.4%, against the specification's 28%::

    CHECK slvt_share PASS 9.4% of 212001 cells in rumonge_bfn (rumonge_bfn 7.7%, beam_tile 9.7%)

The plan gave the tile at most 15% and the top at most 10% of its own cells,
and both stay inside.

By unit we counted ad hoc, with a short script over the project's netlist
reader that is not kept, on the same cells as ``check_slvt.py`` (its totals
match). Synthesis flattens each level, so registers, clock gates and macros
were assigned by the prefix of their instance names. Buffers that the flow
added have names of their own and were counted in rows of their own by
prefix: the clock tree (``clkbuf*``, ``clock_trunk_buffer*``), hold repair
(``hold*``), setup repair (``rebuffer*``, ``split*``), the port buffers
(``input*``, ``output*``, the scan buffers) and slew and wire-length repair
(``max_length*``, ``load_slew*``). Every other cell, which is the
synthesized logic (``_NNNNN_``) and the gates that setup repair restructured
(``remap*``), was given to the unit of the registers, clock gates, macros or
output ports that its output reaches, tracing forward through logic and
through the flow's buffers. A cell that reaches more than one unit is
counted as shared.

.. list-table:: beam_tile (each of the 16 copies)
   :header-rows: 1

   * - unit
     - cells
     - SLVT
     - share
     - release 1.2 cells
   * - multiplier (``g_antenna*`` products, ``stage2_i``, ``stage2_q``)
     - 6,416
     - 754
     - 11.8%
     - 6,168
   * - accumulators (``sum_i``, ``sum_q``)
     - 482
     - 24
     - 5.0%
     - 439
   * - weights (``g_weights*``, ``weight``)
     - 2,030
     - 68
     - 3.3%
     - 2,029
   * - inputs (``sample``, ``load_*``)
     - 133
     - 56
     - 42.1%
     - 133
   * - result (``res_*``)
     - 294
     - 26
     - 8.8%
     - 267
   * - control (valids, ``busy``, ``beat_enable``, ``input_swap``, the
       tile-level clock gates) and one tie cell
     - 42
     - 1
     - 2.4%
     - 42
   * - logic shared by several units
     - 20
     - 5
     - 25.0%
     - 24
   * - clock tree
     - 229
     - 0
     - 0.0%
     - 203
   * - hold buffers
     - 1,217
     - 1
     - 0.1%
     - 1,119
   * - setup repair buffers
     - 305
     - 160
     - 52.5%
     - 300
   * - port buffers
     - 207
     - 4
     - 1.9%
     - 207
   * - all
     - 11,375
     - 1,099
     - 9.7%
     - 10,931

.. list-table:: rumonge_bfn, top level alone
   :header-rows: 1

   * - unit
     - cells
     - SLVT
     - share
   * - ``u_chain.u_link_rx``
     - 382
     - 39
     - 10.2%
   * - ``u_chain.u_link_tx``
     - 117
     - 39
     - 33.3%
   * - ``u_chain.u_collect``
     - 2,895
     - 396
     - 13.7%
   * - ``u_chain.u_align_buffer``
     - 1,414
     - 24
     - 1.7%
   * - ``u_chain.u_pairing``
     - 601
     - 36
     - 6.0%
   * - ``u_chain``, other (``u_holdoff``, ``running``)
     - 44
     - 0
     - 0.0%
   * - ``u_seq``
     - 1,281
     - 78
     - 6.1%
   * - ``u_bcast``
     - 1,117
     - 33
     - 3.0%
   * - ``u_loader``
     - 350
     - 21
     - 6.0%
   * - ``u_wstore``
     - 1,353
     - 15
     - 1.1%
   * - ``u_control``
     - 1,804
     - 31
     - 1.7%
   * - reset synchronizers (``u_east_reset_sync``, ``u_west_reset_sync``)
     - 10
     - 2
     - 20.0%
   * - logic into the tiles' pins
     - 580
     - 3
     - 0.5%
   * - logic into the output ports (``dn_*``, ``ahb_*``)
     - 182
     - 125
     - 68.7%
   * - logic shared by several units
     - 466
     - 93
     - 20.0%
   * - clock tree
     - 417
     - 0
     - 0.0%
   * - hold buffers
     - 1,809
     - 0
     - 0.0%
   * - setup repair buffers
     - 13,458
     - 788
     - 5.9%
   * - port buffers
     - 345
     - 165
     - 47.8%
   * - slew and wire-length repair
     - 1,376
     - 409
     - 29.7%
   * - all
     - 30,001
     - 2,297
     - 7.7%

In the tile, setup repair made 110 of the 128 operand flops SLVT (56 of
the 64 ``sample`` flops, which are the inputs row, and 54 of the 64
``weight`` flops in the weights row), since they launch every stage 1
path. Most of the rest sit in the multiplier's adder trees and among setup
repair's own buffers. At the top the SLVT cells follow the tight port
classes: 119 of the 125 SLVT cells into the output ports are inverters
between the ``dn_*`` registers' QN and their port buffers, 87 of the 165
SLVT port buffers drive ``dn_data``, and 373 of the 409 SLVT wire-length
buffers carry the antenna inputs (367 of them ``ant_data``) from the west
pins to the sequencer's input register. The clock trees stay LVT, and the
hold buffers RVT but for the top's 42 LVT cells from the link steps.

Timing by class
---------------

Worst slack in ps of each endpoint class in the functional mode, setup at SS
and hold at SS and FF, from ``scripts/timing_classes.py --level tile`` and
``--level top`` on the grade's whole sign-off runs (beam_tile_1200mhz,
rumonge_bfn_1200mhz) and on release 1.2 at 0.889 ns (gap-tile-889,
gap-top-889)::

    scripts/timing_classes.py --level tile grade=build/signoff/beam_tile_1200mhz 1.2=build/signoff/gap-tile-889
    scripts/timing_classes.py --level top grade=build/signoff/rumonge_bfn_1200mhz 1.2=build/signoff/gap-top-889

No class fails in either mode. Shift mode keeps more than 6 ns of setup in
both levels, and its hold figures equal the functional mode's, because both
tables hold the scan paths.

.. list-table:: beam_tile
   :header-rows: 1

   * - class
     - grade setup SS
     - grade hold SS
     - grade hold FF
     - 1.2 setup SS (0.889)
     - 1.2 hold SS
     - 1.2 hold FF
   * - multiplier stage 1
     - +37.2
     - +37.3
     - +15.6
     - +32.4
     - +46.8
     - +15.4
   * - multiplier stage 2
     - +60.0
     - +54.3
     - +17.6
     - +45.0
     - +51.5
     - +16.0
   * - accumulator loop
     - +106.4
     - +34.5
     - +14.2
     - +63.6
     - +54.2
     - +15.8
   * - operand registers (``sample``, ``weight``)
     - +105.2
     - +31.3
     - +12.5
     - +86.8
     - +38.1
     - +14.1
   * - shadow and active weights
     - +288.0
     - +36.2
     - +14.6
     - +341.8
     - +42.8
     - +13.3
   * - clock-gate enables
     - +142.6
     - +120.3
     - +60.0
     - +156.5
     - +157.3
     - +72.3
   * - ``res_*`` outputs
     - +170.8
     - +115.9
     - +53.5
     - +244.0
     - +112.9
     - +52.3
   * - scan ports
     - +208.3
     - +51.1
     - +16.2
     - +217.8
     - +71.4
     - +22.4
   * - other (valids, rounding into ``res_data``)
     - +181.7
     - +34.8
     - +12.2
     - +129.2
     - +35.0
     - +12.2

At the grade's shorter period the multiplier stages, the accumulator loop
and the operand registers all have more setup slack than release 1.2 had at
its own, and the accumulator loop, the
plan's worry, gained 43 ps. The tile's worst hold is the same scan shift
path as in release 1.2, ``res_data[44]`` to ``res_data[43]/SI`` at FF
(+12.2 ps, ``timing/func/FF/hold.rpt``)::

                        0.0081    0.0003    0.0945 ^ res_data[44]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.0591    0.0129    0.0274    0.1219 v res_data[44]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0130    0.0001    0.1220 v res_data[43]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                        0.0097    0.0005    0.1120 ^ res_data[43]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.1200   clock uncertainty
                                 -0.0150    0.1050   clock reconvergence pessimism
                                  0.0047    0.1097   library hold time
                                            0.0122   slack (MET)

.. list-table:: rumonge_bfn (tiles by their Liberty views)
   :header-rows: 1

   * - class
     - grade setup SS
     - grade hold SS
     - grade hold FF
     - 1.2 setup SS (0.889)
     - 1.2 hold SS
     - 1.2 hold FF
   * - link inputs into the alignment SRAM
     - +17.3
     - +33.4
     - +0.2
     - +24.5
     - +46.2
     - +7.3
   * - antenna input
     - +36.8
     - +65.2
     - +31.0
     - +100.9
     - +113.1
     - +42.2
   * - saturating add to ``dn_*``
     - +75.5
     - +18.9
     - +5.9
     - +81.8
     - +54.5
     - +17.1
   * - SRAM inputs
     - +81.8
     - +95.7
     - +15.7
     - +58.4
     - +101.0
     - +19.8
   * - other
     - +93.3
     - +21.1
     - +6.6
     - +63.6
     - +38.2
     - +7.3
   * - sequencer and link counters
     - +99.2
     - +24.8
     - +8.3
     - +39.6
     - +43.5
     - +12.4
   * - spine fan-out to the tiles
     - +111.7
     - +179.1
     - +70.2
     - +114.3
     - +149.1
     - +57.6
   * - tiles into the gather registers
     - +123.6
     - +114.7
     - +60.1
     - +180.8
     - +131.2
     - +60.8
   * - resets
     - +136.8
     - false path
     - false path
     - +236.9
     - false path
     - false path
   * - beam-mask enables into the tiles
     - +160.3
     - +183.5
     - +77.2
     - +218.4
     - +218.8
     - +89.7
   * - tile resets into the tile clock gates
     - +185.8
     - +179.1
     - +77.9
     - +151.6
     - +204.6
     - +93.5
   * - crossings
     - +227.2
     - +27.3
     - +10.1
     - +233.5
     - +47.3
     - +13.0
   * - SRAM reads
     - +505.0
     - +159.2
     - +169.5
     - +483.6
     - +163.0
     - +174.1
   * - AHB
     - +1,379.9
     - +89.6
     - +35.8
     - +1,393.5
     - +25.6
     - +9.5
   * - scan
     - false path
     - +32.9
     - +7.1
     - false path
     - +61.1
     - +20.0

The classes that failed in the gap analysis pass with room: the sequencer
and link counters went from -16.4 ps (release 1.2 timed at 0.833 ns) to
+99.2 ps, and the SRAM inputs from +2.4 to +81.8 ps. The link inputs, whose
paths hold no logic to remove, are now the top's worst class at both
corners. The reset class fell by 100 ps because setup repair worked on the
``core_rst_n`` chain under its 833 ps bound: the path to
``u_east_reset_sync.sync_second`` now runs through 26 buffers, most of them
SLVT, and arrives at 710.4 ps. The worst setup path of the top, from
``timing/func/SS/setup.rpt`` (the reference register's clock, then the
port path and the capture clock)::

    Endpoint: u_chain.u_link_rx.data_q[11]$_DFF_P_
                        0.0285    0.0007    0.4915 ^ u_chain.u_collect.entry_count[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.5420    1.0335 v input external delay
         1    0.5212    0.0255    0.0789    1.1206 v hold25770/Y (HB3xp67_ASAP7_75t_R)
         1    0.5840    0.0108    0.0338    1.1544 v hold25771/Y (BUFx2_ASAP7_75t_R)
         1    3.3893    0.0255    0.0370    1.1914 v input165/Y (BUFx2_ASAP7_75t_R)
                                            1.1926   data arrival time
                        0.0313    0.0042    1.2574 ^ u_chain.u_link_rx.data_q[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0270    1.2304   clock uncertainty
                                  0.0000    1.2304   clock reconvergence pessimism
                                 -0.0205    1.2099   library setup time
                                            0.0173   slack (MET)

The capture clock arrives 67.1 ps before the reference register's. The worst
hold path, from ``timing/func/FF/hold.rpt``, has the opposite skew, its
capture clock 43.3 ps after the reference::

    Endpoint: u_chain.u_link_rx.data_q[64]$_DFF_P_
                        0.0158    0.0038    0.2560 ^ u_seq.subcarrier_changed$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0000    0.2560 v input external delay
         1    0.5680    0.0076    0.0152    0.2768 v hold25682/Y (HB1xp67_ASAP7_75t_R)
         1    5.5944    0.0185    0.0183    0.2950 v max_length23647/Y (BUFx2_ASAP7_75t_R)
         1    2.8648    0.0088    0.0190    0.3140 v input231/Y (BUFx3_ASAP7_75t_R)
                                            0.3147   data arrival time
                        0.0238    0.0056    0.2993 ^ u_chain.u_link_rx.data_q[64]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0080    0.3073   clock uncertainty
                                  0.0072    0.3145   library hold time
                                            0.0002   slack (MET)

Power and IR
------------

Power is estimated at the typical corner from the testbench's activity at
the grade's clock. The project's power check (``make checks-1200mhz``,
``build/grade_1200mhz/checks/power/power_summary.txt``) takes a steady
window of each run, each of the 16 tiles at its own activity, and the eight
SRAMs at the specification's figures scaled by their selects:

.. list-table::
   :header-rows: 1

   * - figure (power check)
     - grade
     - release 1.2
   * - full load, standard cells
     - 115.494 mW (tiles 99.162, top level 16.331)
     - 104.673 mW
   * - full load with the SRAMs
     - 167.494 mW
     - 156.673 mW
   * - idle, standard cells against full load
     - 6.1% (7.042 mW)
     - 6.4% (6.665 mW)
   * - idle with the SRAMs
     - 4.2%
     - 4.3%
   * - partial load with the SRAMs
     - 24.9% (41.633 mW)
     - 25.6% (40.058 mW)
   * - partial load, standard cells alone
     - 18.5% (21.384 mW)
     - 18.9% (19.8 mW)

Sign-off's own figures average the whole workload run and count each tile at
the power of its own run:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - grade
     - release 1.2
   * - tile power, ``power_mw``
     - 3.878 mW (beam_tile_1200mhz)
     - 3.564 mW (signoff-tile-10)
   * - top power, ``power_mw``
     - 152.01 mW (rumonge_bfn_1200mhz)
     - 144.86 mW (signoff-symbol-2)
   * - tile static IR drop (limit 0.5%)
     - 0.040% VDD, 0.039% VSS
     - 0.033% VDD (signoff-tile-7, the same tile layout)
   * - top static IR drop (limit 2.5%)
     - 2.11% VDD (14.8 mV at the alignment SRAM ``g_column[0]``), 1.58%
       VSS (11.1 mV at ``clkbuf_leaf_13_core_clk_root``)
     - 2.07% VDD, 1.14% VSS

The clock alone raises dynamic power by 1.067 (1.2/1.125), which would take
the standard cells from 104.7 to 111.7 mW. The other 3.8 mW come from the
grade's larger netlists (each tile has 444 cells more, 248 of them in the
multiplier and 98 hold buffers, and its cell area rose from 1,514.3 to
1,546.3 um2) and from the SLVT cells, which leak more than RVT. Leakage is
still small at the typical corner: the check's report of the idle run gives
16.4 uW in each tile and 40.6 uW in the top's own cells. The SRAMs do not
scale, because their figures are the specification's fixed estimates, so
the ratios with the SRAMs fall slightly. Idle and partial load keep their
margins (limits 15% and 35%). All power and IR figures are estimates: the
SRAMs are only the specification's 8 and 5 mW, their timing views are
typical only, and activity from a run without cell delays leaves glitch
power out. The top's VSS drop grew most, from 1.14 to 1.58%, and its worst
point is now a leaf buffer of the core clock in the east end
(``clkbuf_leaf_13_core_clk_root``, on the branch that clocks the link input
registers). We did not trace why.

Verdicts
--------

Both levels were signed off by whole runs of the sign-off command with
``--record``, without the release bars, which wrote their main figures to
runs/signoff.csv (e531ab2, 69c1799). Their out folders are
``build/signoff/beam_tile_1200mhz`` and
``build/signoff/rumonge_bfn_1200mhz``::

    figures: bench_steady_start_ns=2560.2 bench_steady_end_ns=5645.7 bench_subcarriers_per_us=150.06 bench_latency_cycles=19 bench_cycles=7788 synth_cells=9428 die_area_um2=2628.3 core_area_um2=2483.1 cell_area_um2=1546.3 wire_length_um=44867 power_mw=3.8775 period_ns=0.833 setup_slack_ns=0.037165 hold_slack_ns=0.012242 timed_endpoints=7480 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS beam_tile_1200mhz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    figures: bench_steady_start_ns=2804.3 bench_steady_end_ns=5889.7 bench_subcarriers_per_us=150.06 bench_latency_cycles=19 bench_cycles=8081 synth_cells=12574 die_area_um2=1.3817e+05 core_area_um2=1.3491e+05 cell_area_um2=3805.3 wire_length_um=4.7486e+05 power_mw=152.01 period_ns=0.833 setup_slack_ns=0.017284 hold_slack_ns=0.000223 timed_endpoints=25346 exceptions=19 excepted_endpoints=1356 max_delays_ns=0.833
    SIGNOFF PASS rumonge_bfn_1200mhz: 30 passed; not applicable: frozen, antenna, faults, record

The sustained throughput of 150.06 subcarriers per us meets the grade's
149.3, and latency stays at 19 cycles. Coverage was 100% of lines and
branches in the tile and 100% of lines and 99.7% of branches at the top.
Mutants were 27 of 30 and 17 of 20 in control for the tile, and 30 of 30
and 20 of 20 at the top, with 24 top mutants set aside by the command's
rule and redrawn. Only the tile's own bench catches mutant 96
(``res_valid`` stuck at 0), so by the top's bench alone, which is what
counts at a release, the tile's control draw is 16 of 20, as in release
1.2.

The grade's own checks (``make checks-1200mhz``) passed on the signed-off
layouts. For this record they ran again on the rebuilt layout of grade-top-3
(``make -k checks-1200mhz THREADS=2``, then the flat timing, floorplan and
LEF checks alone) and gave the same lines. The floorplan checks found their
inputs unchanged. The power check began its simulations again and was
stopped, so its two lines are those of its earlier run on the same layout,
in ``make handoff-1200mhz``::

    CHECK slvt_share PASS 9.4% of 212001 cells in rumonge_bfn (rumonge_bfn 7.7%, beam_tile 9.7%)
    CHECK clock_gating PASS 94.5% of 33525 flops behind clock gates in rumonge_bfn (rumonge_bfn 83.2%, beam_tile 96.1%)
    CHECK reset_x PASS 0 outputs unknown in 712 core and 134 fabric cycles from reset
    CHECK operand_hold PASS 0 toggles on masked or idle beats, 100.00% of 511520 idle tile beats held
    CHECK scan_flush_beam_tile PASS 1 chains, longest 1826 flops, 256 bits each past its length
    CHECK scan_flush_rumonge_bfn PASS 22 chains, longest 1826 flops, 256 bits each past its length
    CHECK idle_power PASS 6.1% of full load on standard cells (7.042 of 115.494 mW), 4.2% with the SRAMs (7.042 of 167.494 mW), estimates, ...
    CHECK partial_load_power PASS 24.9% of full load with the SRAMs (41.633 of 167.494 mW), 18.5% on standard cells alone (21.384 of 115.494 mW), estimates, ...
    CHECK flat_timing_func PASS between registers: setup SS 28.0 ps, FF 387.0 ps, hold SS 18.1 ps, FF 6.0 ps, port paths: setup SS 17.3 ps, hold FF 2.5 ps
    CHECK flat_timing_shift PASS between registers: setup SS 442.6 ps, FF 645.8 ps, hold SS 18.1 ps, FF 6.0 ps, port paths: setup SS 6041.6 ps, hold FF 2.5 ps
    CHECK floorplan_beam_tile PASS die 62.802 x 41.85 um, 62.8% of the core, 1 chain
    CHECK floorplan_rumonge_bfn PASS die 455.274 x 303.48 um, 46.7% of the core, 274 ports, registers at most 37.0 um from their pins, 22 chains
    CHECK lef_beam_tile PASS 62.802 x 41.85 um, CLASS BLOCK, 210 pins and 290 port shapes as in build/beam_tile/beam_tile.lef
    CHECK lef_rumonge_bfn PASS 455.274 x 303.48 um, CLASS BLOCK, 490 pins and 740 port shapes as in build/symbol/rumonge_bfn/rumonge_bfn.lef

The power lines are cut at the right, after the word estimates. Flat timing
gives the link ports +2.5 ps of hold at FF, where sign-off, which times the
top by the tile's Liberty views, gives +0.2 ps.

Release run
~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone of
b1d0361 beside the lock folder rebuilt the grade beside releases 1.0 to 1.2
in 111 minutes and gave SIGNOFF PASS for ``beam_tile_1200mhz`` (28 passed)
and ``rumonge_bfn_1200mhz`` (31 passed), with the lock and record checks
passing and every figure equal to the runs above, and every own check on
the grade's layouts passed again with the same lines (runs/release-1.3.rst).

Not checked
-----------

- The top's worst hold is +0.2 ps at sign-off, on ``data_q[64]`` at FF in
  both modes, and +1.7 ps in the flow's own timer. Sign-off read this path
  1.5 ps lower than the flow, where the comment in
  ``flow/top/settings_1200mhz.tcl`` expects it 1 to 2 ps higher. It passes,
  but with no margin. Two trials to raise it (grade-top-4 and grade-top-5)
  cost 3.4 to 9.1 ps of setup in the flow's timer and left it at 1.7 ps,
  because its path holds nothing that a step can slow without taking the
  setup floor.
  We left it as signed off.
- The tile keeps the same six mutant survivors as release 1.2 (8, 10, 17,
  95, 100 and 109, all in the clock-gate wrapper's term that opens a gate
  during reset; see the README's Open items), and mutant 96 survives the
  top's bench alone.
- Sign-off's comparison of the tile's netlist with its RTL rests 384 of
  5,543 compare points (bits of the product registers) on 20,000 random
  cycles, and both levels were compared with ``scan_en`` at 0 only.
- Power and IR drop are estimates, as above, and paths that touch the SRAMs
  are timed by typical-only views.
- The drc deck ran on 286 of the top's 1,426 windows, the default draw.
- The four-state reset check runs its bench at its own clock with no cell
  delays, so the grade's period does not enter it.
- LVS traced the GDS's metal and vias to the cells' pins, with no devices,
  and at the top only to the tile's pins. The crossings check is structural
  and did not search shift mode.
- The plan's clock tree item for the tile (stage 1 and input gate branches
  within 10 ps) was not met (34.9 ps); the tile closed without it.
- Flat timing has the limits that the README lists under Open items.
