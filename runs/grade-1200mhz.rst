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
