beam_tile through placement
===========================

The first synthesis of the tile (RTL a3a6669) gave 10,329 cells and 1,763
flops, far under the plan's estimate of 24,000 cells. The outline is sized from
the synthesized area at 58% and 1.5:1, so it shrank to 64.8 x 43.2 um. Placed
at SS, the worst path missed by 6.5 ps::

    input_beat[0] -> 8:1 weight select -> g_antenna[1].g_product[1].high_part

The weight select sat between the input register and the multiplier. We moved
it into the input register's stage, where it has about 550 ps after the 300 ps
port budget, so stage 1 starts from registered samples and weights. The
latency is unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells
     - outline (um)
     - WNS (ps)
     - worst path
   * - tile-place-1
     - a3a6669
     - 10,329
     - 64.800 x 43.200
     - -6.5
     - weight select into the multiplier
   * - tile-place-2
     - d58be9f
     - 9,178
     - 62.802 x 41.850
     - +45.0
     - weight[60] into the radix-4 partial products

A smaller outline of 63.6 x 42.4 um on the old RTL read -42.2 ps, so placement
swings by about 35 ps with small outline changes. The margin on the new RTL is
larger than that swing.
