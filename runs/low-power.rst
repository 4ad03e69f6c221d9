Low-power version (release 1.5)
===============================

Analysis of release 1.2
-----------------------

Before the flow we measured where release 1.2's standard-cell power goes at
full load. ``make lp-analysis-1.2 THREADS=2`` takes the routed tile and top
of release 1.2 and the activity of the power check's workload window (the
testbench's ``test=workload`` run on the routed netlists, 3,111 to 4,999 ns,
from ``make check-power-symbol``) and gives each instance's internal,
switching and leakage power at TT, summed over the 16 tile instances
(scripts/power_breakdown.tcl). scripts/power_breakdown.py then sums them by
unit and by cell class. A logic cell counts toward the first register group
whose inputs it reaches, a buffer or inverter toward the cell behind it, and
a cell without a hierarchical name toward the first named register behind
it. The check stops if more than 2% of a level's power cannot be given to a
unit. The tile's table gives the mean of the 16 instances, so its total
(5.59 mW) is the power check's 89.44 mW over 16.

Switching and internal power are about equal at both levels, and leakage is
0.1% of the total at TT, so every measure must cut switching or clock-pin
energy. The glitch share of the multipliers could not be measured: the power
check and sign-off both take activity from zero-delay runs of the simulator,
which shows no glitch, and neither figure counts one (review row L3). The
multipliers are therefore judged by cell count and zero-delay power alone.

The ten largest contributors of the tile are the multipliers' logic
(1.91 mW), the 384 stage-1 product flops (1.01 mW), the clock buffers
(0.69 mW), the control flops (0.39 mW), the adder tree's logic (0.30 mW),
the repair buffers on the multipliers' operands (0.25 mW), the adder tree's
flops (0.19 mW), the accumulator flops (0.18 mW), the accumulator logic
(0.12 mW) and the weight load register (0.09 mW). Those of the top are its
clock buffers (2.72 mW), the repair buffers of the collection (2.33 mW), of
the broadcast (1.77 mW) and of the alignment buffer (1.34 mW), the flops of
the collection (1.36 mW) and of the broadcast (0.84 mW), the link's repair
buffers (0.72 mW), the sequencer's flops (0.55 mW), the alignment buffer's
flops (0.51 mW) and the collection's logic (0.46 mW).

The tables below are the target's output (build/lp/analysis/1.2/tile.txt and
top.txt), in mW.

::

    release 1.2 workload run: beam_tile, mean of 16 instances, mW
    
    unit                                       cells  internal switching  leakage    total  share
    multipliers (stage-1 products)              5618    1.3962    1.7825   0.0015   3.1802  56.9%
    clock tree and gates                         225    0.3344    0.4247   0.0010   0.7601  13.6%
    adder tree (stage 2)                         668    0.2607    0.2266   0.0002   0.4876   8.7%
    control                                      171    0.2990    0.0880   0.0003   0.3873   6.9%
    accumulators                                 464    0.1943    0.1077   0.0001   0.3021   5.4%
    weight active registers                     1057    0.0162    0.0986   0.0002   0.1150   2.1%
    operand registers and weight select          363    0.0372    0.0686   0.0001   0.1059   1.9%
    weight load register                         108    0.0929    0.0013   0.0000   0.0942   1.7%
    rounding and result register                 350    0.0423    0.0141   0.0002   0.0566   1.0%
    ports                                        386    0.0204    0.0333   0.0003   0.0541   1.0%
    weight shadow registers                     1500    0.0095    0.0367   0.0002   0.0463   0.8%
    unattributed                                  21    0.0001    0.0005   0.0000   0.0006   0.0%
    total                                      10931    2.7032    2.8826   0.0042   5.5899
    
    cell class                                 cells  internal switching  leakage    total  share
    logic                                       7255    0.8084    1.6487   0.0017   2.4588  44.0%
    flops                                       1826    1.4823    0.4050   0.0010   1.8883  33.8%
    clock buffers                                203    0.3050    0.3890   0.0009   0.6949  12.4%
    buffers from repair                          293    0.0482    0.3572   0.0005   0.4059   7.3%
    hold cells                                  1332    0.0300    0.0469   0.0001   0.0769   1.4%
    clock gates                                   22    0.0294    0.0357   0.0001   0.0652   1.2%
    total                                      10931    2.7032    2.8826   0.0042   5.5899
    
    ten largest contributors (unit, cell class)
      multipliers (stage-1 products), logic                          1.9117 mW  34.2%
      multipliers (stage-1 products), flops                          1.0069 mW  18.0%
      clock tree and gates, clock buffers                            0.6949 mW  12.4%
      control, flops                                                 0.3862 mW   6.9%
      adder tree (stage 2), logic                                    0.3013 mW   5.4%
      multipliers (stage-1 products), buffers from repair            0.2522 mW   4.5%
      adder tree (stage 2), flops                                    0.1863 mW   3.3%
      accumulators, flops                                            0.1751 mW   3.1%
      accumulators, logic                                            0.1167 mW   2.1%
      weight load register, flops                                    0.0932 mW   1.7%

    release 1.2 workload run: rumonge_bfn's own cells, mW
    
    unit                                       cells  internal switching  leakage    total  share
    collection                                  6739    2.1964    2.0730   0.0018   4.2712  28.0%
    clock tree and gates                         557    1.2375    1.6524   0.0020   2.8919  19.0%
    broadcast                                   5151    1.4986    1.2640   0.0009   2.7635  18.1%
    alignment buffer logic                      2816    0.8936    1.0671   0.0004   1.9611  12.9%
    link receive and send                       1833    0.5710    0.6053   0.0007   1.1769   7.7%
    sequencer                                   2197    0.6634    0.3156   0.0006   0.9795   6.4%
    ports                                       1953    0.1527    0.1606   0.0003   0.3136   2.1%
    weight store and loader                     2951    0.1863    0.1072   0.0016   0.2951   1.9%
    control                                     5641    0.1667    0.1239   0.0015   0.2922   1.9%
    alignment pairing                            975    0.1343    0.0057   0.0005   0.1405   0.9%
    unattributed                                 754    0.0420    0.0619   0.0001   0.1040   0.7%
    chain, other                                 121    0.0227    0.0220   0.0001   0.0447   0.3%
    total                                      31696    7.7652    7.4587   0.0105  15.2344
    
    cell class                                 cells  internal switching  leakage    total  share
    buffers from repair                        14956    2.2650    4.7378   0.0055   7.0083  46.0%
    flops                                       4309    3.7376    0.3187   0.0012   4.0575  26.6%
    clock buffers                                484    1.1464    1.5682   0.0015   2.7161  17.8%
    logic                                       8378    0.2856    0.5001   0.0015   0.7871   5.2%
    hold cells                                  3488    0.2396    0.2496   0.0003   0.4895   3.2%
    clock gates                                   73    0.0911    0.0842   0.0005   0.1758   1.2%
    total                                      31696    7.7652    7.4587   0.0105  15.2344
    
    ten largest contributors (unit, cell class)
      clock tree and gates, clock buffers                            2.7161 mW  17.8%
      collection, buffers from repair                                2.3292 mW  15.3%
      broadcast, buffers from repair                                 1.7654 mW  11.6%
      collection, flops                                              1.3565 mW   8.9%
      alignment buffer logic, buffers from repair                    1.3380 mW   8.8%
      broadcast, flops                                               0.8411 mW   5.5%
      link receive and send, buffers from repair                     0.7197 mW   4.7%
      sequencer, flops                                               0.5519 mW   3.6%
      alignment buffer logic, flops                                  0.5109 mW   3.4%
      collection, logic                                              0.4637 mW   3.0%

By sign-off's own groups, on the locked tile design file's bench (whole run),
release 1.2's tile reads 3.564 mW: clock 0.558, sequential 1.271 and
combinational 1.736 mW. The top reads 10.463 mW of its own cells: clock
2.529, sequential 2.923 and combinational 5.011 mW (the release 1.4 run of
``rumonge_bfn_symbol``).

Trial runs
----------

Each measure was tried on a tile of its own under ``build/lpx/NAME``
(settings file ``flow/tile/settings_lp_NAME.tcl`` read through
``VARIANT=NAME``, not committed), built from synthesis to the routed layout
with four threads, and judged by the sign-off command's power and slack
checks alone (``signoff run ... --only power,slack``) on a copy of the
tile's configuration that pointed at that folder. A tile took about two
minutes to route and three to judge, so each judgement came from the routed
tile rather than from placement. x0 is release 1.2's tile built again in the
version's flow: it gives exactly release 1.2's 3.564 mW. Power is sign-off's
``power_mw`` on the locked tile design file's bench, in mW, and the slack is
sign-off's setup slack at SS.

.. list-table::
   :header-rows: 1
   :widths: 8 46 10 10 10 16

   * - run
     - change against x0
     - power
     - clock
     - slack (ps)
     - verdict
   * - x0
     - none
     - 3.564
     - 0.558
     - 32.4
     - equals release 1.2
   * - x1
     - power recovery after repair (``recover_power 100``)
     -
     -
     - -33.3 after the tree
     - global route overflowed on 2 edges; rejected
   * - x2
     - sink clusters of 32 within 50 um
     - 3.545
     - 0.531
     - 31.3
     - kept
   * - x3b
     - synthesis weight 1, density 0.60
     - 3.482
     -
     - 42.7
     - weight raised
   * - x4
     - synthesis weight 20
     - 3.445
     - 0.581
     - 35.8
     - weight raised
   * - x6
     - RVT clock buffers, clusters as x2
     - 3.622
     - 0.610
     - 27.9
     - rejected: weaker buffers, more of them
   * - x7
     - clock gate on the weight load register (RTL)
     - 3.464
     - 0.518
     - 32.7
     - kept
   * - x9
     - synthesis weight 100, clusters
     - 3.371
     - 0.484
     - 56.5
     - kept
   * - x10
     - weight 20, clusters, gate
     - 3.261
     - 0.476
     - 36.0
     -
   * - x11
     - weight 100, clusters, gate
     - 3.240
     - 0.494
     - 32.4
     - base of the next runs
   * - x13
     - x11 with clusters of 48 within 80 um and a 65 ps slew aim
     - 3.251
     - 0.502
     - 31.9
     - rejected
   * - x14
     - x11 with a 5 ps repair margin
     - 3.205
     - 0.492
     - 42.0
     - kept
   * - x15
     - x11 with density 0.70
     - 3.215
     - 0.483
     - 29.8
     - kept
   * - x16
     - x11 with a 30 ps skew limit
     - 3.112
     - 0.377
     - 36.8
     - kept
   * - x19
     - x11 with all three
     - 3.119
     - 0.379
     - 31.2
     - the version's settings

Runs that stopped at global route with one to five gcell edges over the
reserve, each with free tracks: x3 and x5 (weight 1, density 0.75, with the
released quarter of M2 and M3 kept back), x12 (weight 300), x17 (weight
200), x18 (high synthesis effort), x21 (x16 with a 5 ps margin, before the
density) and x22 (placement and repair giving slack for power, with 100
rounds of global routing). After x3 to x6 the version keeps a fifth of M2
and M3 for the detailed router instead of a quarter. Runs that overflowed
were not judged; a different measure may save more than these figures show
once its layout routes.

The top was tried the same way on a routed top built on the version's tile
(``build/lpx/tN``, ``flow/top/settings_lp_tN.tcl``), with sign-off's power
and slack checks. Power is sign-off's ``cell_power_mw``, the top's own
cells:

.. list-table::
   :header-rows: 1
   :widths: 10 50 12 12 16

   * - run
     - change against release 1.2's top settings
     - cells (mW)
     - hold (ps)
     - verdict
   * - top1
     - synthesis weight 100, on the tile of x11
     - 10.096
     -
     - kept
   * - t1
     - top1 with clusters of 32 within 50 um and a 5 ps repair margin, on
       the tile of x19
     - 10.322
     - 8.7
     - rejected
   * - t4
     - top1 with a 30 ps skew limit, on the tile of x19
     - 10.280
     - 3.7
     - no effect: the same layout as the version's top
   * - t2, t5, t6
     - power recovery at 50%; synthesis weight 300; slack given for power
       in placement and repair
     -
     -
     - global route overflowed on one edge; not judged

The skew limit never reached the top's tree: t3 (t1 with a 30 ps skew
limit) gave t1's power and slack to the last digit, and t4 those of the
version's own top, built with release 1.2's settings on the same tile. The
cause was not traced.

The top's trial runs above and its first build used synthesis with its own
clock gating, which a price on power turns on: it added 21 clock gates at the
top (none in the tile). The project's scan flush then failed on that top,
with 2,545 bits wrong in chains 18 and 19, while every other chain and the
tile flushed. Why those gates broke the two chains was not traced. Synthesis
with a price on power now adds no gates, since the design's gates stand in
its RTL, and the version's top was built again that way: all 22 chains
flush (``make check-scan-flush-top-lp``), and the tile's netlist came out
byte for byte as before.

The version's levels
--------------------

``make lp THREADS=8`` built both levels from the committed settings: the
tile of x19 (synthesis weight 100, the load register's gate, clusters of 32
within 50 um, 30 ps of skew, a 5 ps repair margin, density 0.70) and a top
with release 1.2's settings and the same synthesis weight, without the
synthesis tool's own clock gates. The tile's netlist, 13,406 cells against
release 1.2's 10,931, fills 63.6% of its core (``make checks-lp``).

Sign-off
~~~~~~~~

Both levels ran whole with ``--record`` (``signoff run
signoff/beam_tile_lp.toml --record -j 6`` and ``signoff run
signoff/rumonge_bfn_lp.toml --record -j 8``), which wrote their rows in
runs/signoff.csv. The tile passed every check. The top failed its power
goal alone::

    SIGNOFF PASS beam_tile_lp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  goals        3 of 4 items passed, 0 s
            fail cell_power_mw: 10.151 (at most 9.4)
    SIGNOFF FAIL rumonge_bfn_lp (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, faults, record

The top's miss cannot stand as an open item: the locked testbench has no
pending list, so the project's list may hold only rows whose reason is a
fault of the sign-off command, and a second list beside it stops the run
(``SIGNOFF ERROR: there are two lists of open items``). The top therefore
stays SIGNOFF FAIL, on this goal alone.

In the first top run the goal's formula equals the top's own cells: the sum
of ``total_w`` over ``power/instances.tsv`` without the tiles and SRAMs is
10.1514 mW, and so are ``cell_power_mw`` and the clock, sequential and
combinational groups together (review row L1). The tile's figure comes from
the locked tile design file's bench, 7,613 cycles, the same whole run as
release 1.2's 3.564 mW, and neither configuration sets a power key (L2).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - sign-off figure
     - release 1.2
     - version
     - change
     - goal
   * - tile ``power_mw``
     - 3.564
     - 3.119
     - -12.5%
     - 3.20, met
   * - tile clock, sequential, combinational (mW)
     - 0.558, 1.271, 1.736
     - 0.379, 1.160, 1.580
     -
     -
   * - top ``cell_power_mw``
     - 10.463
     - 10.151
     - -3.0%
     - 9.4, missed
   * - top clock, sequential, combinational (mW)
     - 2.529, 2.923, 5.011
     - 2.362, 2.929, 4.860
     -
     -
   * - tile setup at SS, hold at FF (ps)
     - +32.4, +12.2
     - +31.2, +11.7
     -
     -
   * - top setup at SS, hold at FF (ps)
     - +24.5, +7.3
     - +23.7, +8.4
     -
     -
   * - static drop, top (VDD, VSS)
     - 2.07%, 1.14%
     - 2.05%, 1.16%
     -
     - 2.5%
   * - static drop, tile
     -
     - 0.036%, 0.036%
     -
     - 0.5%

Power check
~~~~~~~~~~~

``make checks-lp THREADS=6`` ran every own check on both routed levels, and
all passed::

    CHECK slvt_share PASS 0.0% of 246323 cells in rumonge_bfn (rumonge_bfn 0.0%, beam_tile 0.0%)
    CHECK clock_gating PASS 97.6% of 33525 flops behind clock gates in rumonge_bfn (rumonge_bfn 83.2%, beam_tile 99.8%)
    CHECK reset_x PASS 0 outputs unknown in 712 core and 134 fabric cycles from reset
    CHECK operand_hold PASS 0 toggles on masked or idle beats, 100.00% of 506208 idle tile beats held
    CHECK scan_flush_beam_tile PASS 1 chains, longest 1826 flops, 256 bits each past its length
    CHECK scan_flush_rumonge_bfn PASS 22 chains, longest 1826 flops, 256 bits each past its length
    CHECK idle_power PASS 3.9% of full load on standard cells (3.670 of 94.603 mW), 2.5% with the SRAMs (3.670 of 146.603 mW), ...
    CHECK partial_load_power PASS 24.9% of full load with the SRAMs (36.511 of 146.603 mW), 17.2% on standard cells alone (16.271 of 94.603 mW), ...
    CHECK flat_timing_func PASS between registers: setup SS 21.4 ps, FF 421.5 ps, hold SS 28.8 ps, FF 8.1 ps, port paths: setup SS 24.9 ps, hold FF 13.6 ps
    CHECK flat_timing_shift PASS between registers: setup SS 515.4 ps, FF 714.0 ps, hold SS 28.8 ps, FF 8.1 ps, port paths: setup SS 5985.7 ps, hold FF 13.6 ps
    CHECK floorplan_beam_tile PASS die 62.802 x 41.85 um, 63.6% of the core, 1 chain
    CHECK floorplan_rumonge_bfn PASS die 455.274 x 303.48 um, 46.7% of the core, 274 ports, registers at most 31.3 um from their pins, 22 chains
    CHECK lef_beam_tile PASS 62.802 x 41.85 um, CLASS BLOCK, 210 pins and 290 port shapes as in build/beam_tile/beam_tile.lef
    CHECK lef_rumonge_bfn PASS 455.274 x 303.48 um, CLASS BLOCK, 490 pins and 740 port shapes as in build/symbol/rumonge_bfn/rumonge_bfn.lef

By group at full load (TT, workload window, mW), from the same check on
release 1.2 (``make check-power-symbol``) and on the version:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group
     - 16 tiles, 1.2
     - 16 tiles, version
     - top, 1.2
     - top, version
   * - clock network
     - 12.161
     - 8.508
     - 2.892
     - 2.703
   * - registers
     - 30.212
     - 28.249
     - 4.058
     - 4.071
   * - combinational
     - 47.065
     - 43.041
     - 8.285
     - 8.031
   * - total
     - 89.438
     - 79.797 (-10.8%)
     - 15.234
     - 14.806 (-2.8%)

Standard cells at full load come to 94.603 mW against release 1.2's
104.673 mW (-9.6%), 0.40 mW over the 94.2 mW goal. With the SRAMs' 52.0 mW
full load is 146.6 mW.

The ratios fell where the plan expected them to rise. Idle fell from 6.665
to 3.670 mW, because the tiles' idle power fell from 3.562 to 0.817 mW: in
release 1.2 the weight load register and its share of the clock tree ticked
on the free-running clock in every tile while the root gates were closed.
So idle is 3.9% of the new full load on standard cells (release 1.2: 6.4%,
limit 15%), and partial load with the SRAMs 24.9% (release 1.2: 25.6%,
limit 35%), since its closed tiles gain the same.

By unit and class after the flow (``make lp-analysis``, the version's
workload window), beside the analysis of release 1.2 above::

    low-power version workload run: beam_tile, mean of 16 instances, mW
    
    unit                                       cells  internal switching  leakage    total  share
    multipliers (stage-1 products)              7379    1.3122    1.6507   0.0013   2.9642  59.4%
    clock tree and gates                         149    0.1841    0.3470   0.0006   0.5317  10.7%
    adder tree (stage 2)                         924    0.2456    0.2204   0.0002   0.4661   9.3%
    control                                      169    0.3009    0.0847   0.0004   0.3860   7.7%
    accumulators                                 728    0.1788    0.1055   0.0000   0.2843   5.7%
    weight active registers                     1089    0.0129    0.0848   0.0002   0.0979   2.0%
    operand registers and weight select          598    0.0242    0.0693   0.0001   0.0936   1.9%
    weight shadow registers                     1369    0.0080    0.0484   0.0002   0.0566   1.1%
    rounding and result register                 411    0.0375    0.0159   0.0002   0.0536   1.1%
    ports                                        453    0.0201    0.0309   0.0002   0.0512   1.0%
    weight load register                         111    0.0016    0.0003   0.0000   0.0019   0.0%
    unattributed                                  26    0.0000    0.0001   0.0000   0.0002   0.0%
    total                                      13406    2.3259    2.6580   0.0034   4.9873
    
    cell class                                 cells  internal switching  leakage    total  share
    logic                                      10068    0.6865    1.6405   0.0014   2.3284  46.7%
    flops                                       1826    1.3876    0.3770   0.0010   1.7656  35.4%
    clock buffers                                126    0.1600    0.3302   0.0005   0.4907   9.8%
    buffers from repair                          267    0.0392    0.2510   0.0003   0.2905   5.8%
    hold cells                                  1096    0.0285    0.0426   0.0000   0.0712   1.4%
    clock gates                                   23    0.0242    0.0168   0.0001   0.0410   0.8%
    total                                      13406    2.3259    2.6580   0.0034   4.9873
    
    ten largest contributors (unit, cell class)
      multipliers (stage-1 products), logic                          1.7785 mW  35.7%
      multipliers (stage-1 products), flops                          0.9926 mW  19.9%
      clock tree and gates, clock buffers                            0.4907 mW   9.8%
      control, flops                                                 0.3847 mW   7.7%
      adder tree (stage 2), logic                                    0.2881 mW   5.8%
      multipliers (stage-1 products), buffers from repair            0.1839 mW   3.7%
      adder tree (stage 2), flops                                    0.1780 mW   3.6%
      accumulators, flops                                            0.1711 mW   3.4%
      accumulators, logic                                            0.1094 mW   2.2%
      operand registers and weight select, logic                     0.0641 mW   1.3%

    low-power version workload run: rumonge_bfn's own cells, mW
    
    unit                                       cells  internal switching  leakage    total  share
    collection                                  6813    2.0657    1.9472   0.0016   4.0145  27.1%
    broadcast                                   5211    1.5244    1.3127   0.0008   2.8380  19.2%
    clock tree and gates                         503    1.1112    1.5902   0.0018   2.7032  18.3%
    alignment buffer logic                      2468    0.8779    1.0686   0.0004   1.9469  13.1%
    link receive and send                       1623    0.5545    0.5450   0.0004   1.0999   7.4%
    sequencer                                   2314    0.6450    0.2798   0.0004   0.9253   6.2%
    ports                                       2061    0.2163    0.1726   0.0004   0.3893   2.6%
    weight store and loader                     3022    0.1902    0.1090   0.0013   0.3006   2.0%
    control                                     5512    0.1654    0.1150   0.0013   0.2816   1.9%
    alignment pairing                            841    0.1330    0.0036   0.0003   0.1368   0.9%
    unattributed                                1344    0.0447    0.0878   0.0001   0.1326   0.9%
    chain, other                                 115    0.0210    0.0159   0.0001   0.0369   0.2%
    total                                      31835    7.5494    7.2474   0.0088  14.8056
    
    cell class                                 cells  internal switching  leakage    total  share
    buffers from repair                        14156    2.2929    4.6470   0.0046   6.9445  46.9%
    flops                                       4309    3.7394    0.3303   0.0012   4.0710  27.5%
    clock buffers                                430    1.0163    1.4927   0.0013   2.5103  17.0%
    logic                                       9800    0.2470    0.5271   0.0010   0.7751   5.2%
    hold cells                                  3059    0.1589    0.1528   0.0002   0.3119   2.1%
    clock gates                                   73    0.0949    0.0975   0.0005   0.1929   1.3%
    total                                      31835    7.5494    7.2474   0.0088  14.8056
    
    ten largest contributors (unit, cell class)
      clock tree and gates, clock buffers                            2.5103 mW  17.0%
      collection, buffers from repair                                2.1835 mW  14.7%
      broadcast, buffers from repair                                 1.8296 mW  12.4%
      collection, flops                                              1.3571 mW   9.2%
      alignment buffer logic, buffers from repair                    1.3318 mW   9.0%
      broadcast, flops                                               0.8437 mW   5.7%
      link receive and send, buffers from repair                     0.6658 mW   4.5%
      sequencer, flops                                               0.5481 mW   3.7%
      alignment buffer logic, flops                                  0.5273 mW   3.6%
      collection, logic                                              0.4008 mW   2.7%

Release bars and the earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile then ran whole under the release bars (``signoff run
signoff/beam_tile_lp.toml --release -j 6``), and its record check held all of
the rows that the ``--record`` run wrote::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS beam_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top was not run under the release bars, which its missed goal fails.
After the version's changes to the shared flow scripts (the clock tree's
optional arguments and the floorplan check's outline rule), ``make
compare-1.0 compare-1.1 compare-1.2 compare-1.3 compare-1.4 THREADS=8``
rebuilt every earlier release and found all 80 views equal to their
manifests, and ``make test-checks THREADS=8`` passed every bad-input test.

Timing by class
~~~~~~~~~~~~~~~

Worst slack by endpoint class in functional mode, release 1.2's sign-off
runs (beam_tile, and rumonge_bfn_symbol of the release 1.4 run) beside the
version's (``scripts/timing_classes.py --level tile 1.2=build/signoff/beam_tile
lp=build/signoff/beam_tile_lp`` and the same for the top), in ps::

    tile, mode func, worst slack (ps) and failing endpoints by class
    class	1.2 setup SS	1.2 hold SS	1.2 hold FF	1.2 fails	lp setup SS	lp hold SS	lp hold FF	lp fails
    clock-gate enables	156.5	157.3	72.3	0/0/0	107.5	136.1	63.9	0/0/0
    res_* outputs	244.0	112.9	52.3	0/0/0	226.4	109.0	49.9	0/0/0
    scan ports	217.8	71.4	22.4	0/0/0	231.5	55.4	19.9	0/0/0
    multiplier stage 1	32.4	46.8	15.4	0/0/0	31.2	30.3	13.5	0/0/0
    multiplier stage 2	45.0	51.5	16.0	0/0/0	51.8	45.1	15.2	0/0/0
    accumulator loop	63.6	54.2	15.8	0/0/0	91.4	48.8	15.7	0/0/0
    operand registers	86.8	38.1	14.1	0/0/0	114.1	42.8	12.6	0/0/0
    shadow and active weights	341.8	42.8	13.3	0/0/0	316.3	36.2	11.7	0/0/0
    other	129.2	35.0	12.2	0/0/0	134.0	36.6	12.9	0/0/0

    top, mode func, worst slack (ps) and failing endpoints by class
    class	1.2 setup SS	1.2 hold SS	1.2 hold FF	1.2 fails	lp setup SS	lp hold SS	lp hold FF	lp fails
    resets	236.9	-	-	0/0/0	417.9	-	-	0/0/0
    crossings	233.5	47.3	13.0	0/0/0	240.0	40.6	9.2	0/0/0
    link inputs into the alignment SRAM	24.5	46.2	7.3	0/0/0	23.7	47.9	11.7	0/0/0
    saturating add to dn_*	81.8	54.5	17.1	0/0/0	73.9	51.1	15.5	0/0/0
    antenna input	100.9	113.1	42.2	0/0/0	70.1	116.4	41.4	0/0/0
    AHB	1393.5	25.6	9.5	0/0/0	1204.7	58.2	22.2	0/0/0
    scan	-	61.1	20.0	0/0/0	-	32.7	14.3	0/0/0
    SRAM inputs	58.4	101.0	19.8	0/0/0	123.7	88.2	16.4	0/0/0
    SRAM reads	483.6	163.0	174.1	0/0/0	558.7	164.9	175.2	0/0/0
    beam-mask enables into the tiles	218.4	218.8	89.7	0/0/0	171.3	184.5	73.9	0/0/0
    tile resets into the tile clock gates	151.6	204.6	93.5	0/0/0	115.3	225.0	94.3	0/0/0
    spine fan-out to the tiles	114.3	149.1	57.6	0/0/0	129.6	144.0	60.3	0/0/0
    tiles into the gather registers	180.8	131.2	60.8	0/0/0	201.6	111.6	52.1	0/0/0
    sequencer and link counters	39.6	43.5	12.4	0/0/0	105.7	32.0	11.3	0/0/0
    other	63.6	38.2	7.3	0/0/0	117.7	27.4	8.4	0/0/0

The multipliers' stage stays the tile's worst class, 1.2 ps below release
1.2's. The tile's hold at FF falls by 0.5 to 2.5 ps in most classes, as its
clocks spread further, and the top's link inputs gain 4.4 ps of hold at FF.

What went unchecked
-------------------

- The top's goal (9.4 mW of its own cells) and the power check's goal
  (94.2 mW of standard cells) were missed, by 0.75 and 0.40 mW. The top's
  miss cannot be listed as open (Sign-off above), so its sign-off stays
  FAIL on that goal. The repair buffers on the broadcast, collection and
  alignment wires, 46.9% of the top's cells in the window, are set by the
  drop-in floorplan's wire lengths, and no measure that the flow offered
  reached them.
- The measures were judged on routed trial layouts with sign-off's power
  check, not on placement. Trials that overflowed global routing were not
  judged, so their savings are unknown.
- Glitch power is counted nowhere (review row L3).
- Power and IR drop are estimates, as for release 1.2: the SRAMs have no
  power view.
- The drc deck ran on the default draw of windows (286 of 1,426 at the top).
- Why the synthesis tool's own clock gates broke two of the top's scan
  chains was not traced; the version is built without them.
- The top's skew limit did not reach its tree in two trial runs, and the
  cause was not traced.
