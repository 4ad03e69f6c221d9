beam_tile from placement to GDS
===============================

Five runs took the tile from placement through the clock tree, global and
detailed routing, the ECO stage and the GDS merge. The global-route stage
stops the run on any overflow or a setup miss of more than 15 ps, and it
stopped two of them.

tile-route-1. The tile met timing with +32.7 ps and routed with two router
markers, which the ECO stage cleared. Its own IR estimate at TT, fed at the
tile's M5 pins, read 0.57% on VSS against the tile's 0.5% share. The drop sat
in the via stacks down to the M1 rails and along the rails between straps, so
we made the M5 straps denser and wider (0.216 um at a 1.488 um pitch, from
0.12 um at 2.976 um). M4 straps would run along the rails and add no path down
to them.

tile-route-2. The new grid's via stacks take M3 and M4 tracks, and global
route overflowed at one gcell edge (horizontal capacity 10, demand 11). The
gate stopped the run before detailed routing.

tile-route-3. Routability-driven placement made it worse (three edges), so it
was dropped.

tile-route-4. M4 and M5 carry no cell pins and already lose tracks to the via
stacks, so their global-route reserve went from 0.25 to 0.15. Global route
then had no overflow, and the run reached GDS with +40.5 ps and no markers
after the ECO moved one flop (``g_weights[6].shadow_word[33]``) by 0.108 um.

tile-route-5. Sign-off read hold 1.4 ps below the flow, and flat timing reads
hold inside a block a few ps worse again, so the hold margin went from 8 to
12 ps. That cost about 750 more hold buffers (1,119 in all, +2.5% cell area).

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold (ps)
     - overflow
     - markers
     - cells
   * - tile-route-1
     - +32.7
     - +8.8
     - 0
     - 2, 0 after ECO
     -
   * - tile-route-4
     - +40.5
     - +6.7
     - 0
     - 0
     - 1,478 um2
   * - tile-route-5
     - +32.4
     - +12.2
     - 0
     - 0
     - 10,931, 1,514 um2

On tile-route-5, ``signoff run signoff/beam_tile.toml --only
slack,electrical,clocks,routing,placement,grid,antenna`` passed every item it
ran (antenna has no rules on ASAP7), with clock-pin slew 26.0 ps at TT, clock
skew 7.9 ps and port-register skew 4.6 ps, and ``--only drc,lvs`` passed on
the same GDS. Not run there: the function and logic groups, sdc, power and ir.
The tile's IR estimate (0.23% VDD, 0.29% VSS) rests on default activity.

tile-route-6. The tile was rebuilt from a clean build folder on a new
machine, from the same RTL and scripts as tile-route-5. The flow's figures
moved a little (setup +23.8 ps against +32.7, hold at FF +12.7 ps), the
router left two markers that the ECO stage cleared, and each timing view was
written in a session of its own.
