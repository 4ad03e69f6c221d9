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
