Runs
====

One row for each layout run that decided something, failed ones included.
Slack figures are at SS with 5% OCV and the specification's uncertainty. They
come from the flow's own timer unless the row says sign-off. Hold is at FF
after the clock tree and at SS with ideal clocks before it. Each family of runs
has a record (``tile-place.rst``, ``tile-route.rst``, ``top-place.rst``, ``top-route.rst``) with
the paths, the diagnosis and the fix that followed.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - tile-place-1
     - a3a6669
     - beam_tile
     - detailed placement
     - -6.5
     - -6.5
     - +21.5 (ideal)
     - not routed
     - not routed
     - 10,329 cells, 1,322 um2 synthesized
   * - tile-place-2
     - d58be9f
     - beam_tile
     - detailed placement
     - 0 (worst +45.0)
     - 0
     - +21.5 (ideal)
     - not routed
     - not routed
     - 9,178 cells, 1,235 um2 synthesized
   * - tile-route-1
     - d58be9f to 762b260
     - beam_tile
     - GDS
     - 0 (worst +32.7)
     - 0
     - +8.8
     - 0
     - 2, then 0 after the ECO
     - 1,496 um2 design
   * - tile-route-2
     - d58be9f to 762b260
     - beam_tile
     - global route, stopped by the gate
     - 0 (worst +20.3)
     - 0
     - +7.7
     - 1 edge
     - not routed
     - 1,489 um2 design
   * - tile-route-3
     - d58be9f to 762b260
     - beam_tile
     - global route, stopped by the gate
     - 0 (worst +23.3)
     - 0
     - +8.1
     - 3 edges
     - not routed
     -
   * - tile-route-4
     - d58be9f to 762b260
     - beam_tile
     - GDS, partial sign-off PASS
     - 0 (worst +40.5)
     - 0
     - +6.7
     - 0
     - 0
     - 1,478 um2 cells, 60.0%
   * - tile-route-5
     - 762b260
     - beam_tile
     - GDS, partial sign-off PASS, DRC and LVS PASS
     - 0 (worst +32.4, sign-off)
     - 0
     - +12.2 (sign-off)
     - 0
     - 0
     - 10,931 cells, 1,514 um2, 61.5%
   * - top-place-1
     - ca56ff0
     - rumonge_bfn
     - detailed placement, repaired
     - -3.4 (-89 before repair)
     - -3.4 (-874 before repair)
     - +41 (ideal)
     - 0 at trial global route
     - not routed
     - 12,456 cells, 2,168 um2 own logic, die 455.3 x 303.5 um
   * - top-route-1
     - fe905f0
     - rumonge_bfn
     - clock tree
     - -65.0
     - -160
     - +10
     - not routed
     - not routed
     - -
   * - top-route-2
     - fe905f0
     - rumonge_bfn
     - global route, stopped by the gate
     - -50.1
     - -
     - -
     - 9
     - not routed
     - -
   * - top-route-3
     - fe905f0
     - rumonge_bfn
     - detailed route
     - 0 (worst +25.9)
     - 0
     - +8.9
     - 0
     - 0
     - -
   * - top-route-4
     - 3d1bc34 with a collection change
     - rumonge_bfn
     - global route, stopped by the gate
     - -62.2
     - -
     - -
     - 0
     - not routed
     - -
   * - top-route-5
     - 3d1bc34 with a collection change
     - rumonge_bfn
     - detailed route (gate lifted for this run)
     - -35.7
     - -
     - +5.6
     - 0
     - 0
     - -
   * - top-route-6
     - 3d1bc34 with a collection change
     - rumonge_bfn
     - final
     - 0 (worst +16.6)
     - 0
     - +5.3
     - 0
     - 0
     - -
   * - top-route-7
     - 3d1bc34 with a collection change
     - rumonge_bfn
     - GDS, partial sign-off PASS
     - 0 (worst +14.5; sign-off +30.4)
     - 0
     - +5.3 (sign-off +6.6)
     - 0
     - 0
     - 30,232 cells, 62,961 um2 with macros
   * - tile-route-6
     - 762b260 (tile unchanged since)
     - beam_tile
     - GDS and timing views, rebuilt from a clean build folder
     - 0 (worst +23.8)
     - 0
     - +12.7
     - 0
     - 0 after the ECO (2 before)
     - 10,931 cells, 1,527 um2 design
   * - top-route-8
     - 2a629e8
     - rumonge_bfn
     - global route, stopped by the gate
     - 0 (worst +12.6 after the tree)
     - 0
     - -41.9 before repair
     - 43 on 3 gcell edges
     - not routed
     - -
   * - top-route-9
     - 1cb722f
     - rumonge_bfn
     - GDS and timing views
     - 0 (worst +1.8)
     - 0
     - +7.2
     - 0
     - 0
     - 32,929 cells, 63,105 um2 with macros
   * - top-route-10
     - 032ad0f (frozen at 44ec0dc, same netlist)
     - rumonge_bfn
     - GDS and timing views, SIGNOFF PASS (signoff-top-2)
     - 0 (worst +11.0; sign-off +9.3)
     - 0
     - +6.8 (sign-off +7.7)
     - 0
     - 0
     - 30,138 RVT and LVT cells at the top level, fill and taps aside
   * - top-route-11
     - 032ad0f (frozen at 44ec0dc, same netlist)
     - rumonge_bfn
     - ECO from top-route-10's route, 34 link hold cells stepped faster
     - 0 (worst +24.9; sign-off +25.6)
     - 0
     - +6.8 (sign-off +6.9)
     - 0
     - 0
     - 30,138 cells at the top level, 4 of them one site wider
   * - top-route-12
     - aa434be (the restart patch on the frozen RTL)
     - rumonge_bfn
     - restart ECO on top-route-11's route, through GDS and views, SIGNOFF
       PASS (signoff-restart-3)
     - 0 (worst +22.7 at global route, +23.9 routed; sign-off +24.7)
     - 0
     - +7.1 at global route, +6.9 routed (sign-off +7.2)
     - 0
     - 0
     - 1,443 cells added, 560 removed, 0 moved, 2,591 nets rerouted
   * - top-route-13
     - 5fad7cc (the symbol patch after the restart patch)
     - rumonge_bfn
     - symbol ECO on top-route-12's route, 21 scan flops added, through GDS
       and views, SIGNOFF PASS (signoff-symbol-2)
     - 0 (worst +5.0 at global route, +21.9 routed; sign-off +24.5)
     - 0
     - +7.7 at global route, +7.1 routed (sign-off +7.3)
     - 0
     - 0
     - 2,190 cells added, 1,523 removed, 0 moved, 4,534 nets rerouted
       (sign-off)
   * - gap-tile-1200mhz
     - 762b260 (release 1.2's tile)
     - beam_tile
     - tile-route-6's layout timed by sign-off's slack check at 0.833 ns,
       SIGNOFF FAIL (slack)
     - -23.6 (sign-off)
     - -694.7, 91 endpoints
     - +12.2 (sign-off)
     - not routed again
     - not run
     - 10,931 cells
   * - gap-top-1200mhz
     - 5fad7cc (release 1.2's top)
     - rumonge_bfn
     - top-route-13's layout timed by sign-off's slack check at 0.833 ns,
       SIGNOFF FAIL (slack)
     - -16.4 (sign-off)
     - -58.1, 10 endpoints
     - +7.3 (sign-off)
     - not routed again
     - not run
     - -
   * - grade-tile-1
     - 96ce107 (release 1.2's sources, 1.2 GHz grade)
     - beam_tile
     - GDS and views in release 1.2's outline
     - 0 (worst +28.0; -43.6 after the tree before repair)
     - 0 (-295.8 after the tree before repair)
     - +12.4
     - 0
     - 3 router markers, 0 after the ECO
     - 11,375 cells, 9.7% SLVT, 58.72% at the floorplan
   * - grade-top-1
     - 96ce107 (1.2 GHz grade)
     - rumonge_bfn
     - global route, stopped by the gate
     - -24.3 (+0.4 after the tree)
     - -
     - -8.3
     - 0
     - not routed
     - 7.7% SLVT at the top level
   * - grade-top-2
     - 96ce107 (1.2 GHz grade)
     - rumonge_bfn
     - global route with the link hold-cell steps, stopped by the gate
     - -16.2
     - -
     - -
     - -
     - not routed
     - -
   * - grade-top-3
     - 96ce107 (1.2 GHz grade), flow of 0628bc9
     - rumonge_bfn
     - GDS and views, link steps with LVT at global route and in the ECO,
       SIGNOFF PASS (rumonge_bfn_1200mhz)
     - 0 (worst +12.3; -10.8 at global route; sign-off +17.3)
     - 0 (-190.5 at global route)
     - +1.7 (sign-off +0.2)
     - 0
     - 0
     - 30,001 cells at the top level, 7.7% SLVT
   * - grade-top-4
     - 96ce107 (1.2 GHz grade)
     - rumonge_bfn
     - ECO with hold repair under 4 ps, taken back
     - 0 (worst +3.2)
     - 0
     - +1.7
     - 0
     - -
     - -
   * - grade-top-5
     - 96ce107 (1.2 GHz grade)
     - rumonge_bfn
     - ECO that slows link input cells under a setup floor, taken back
     - 0 (worst +8.9 at a 10 ps floor, +4.7 at 5 ps)
     - 0
     - +1.7, +1.8
     - 0
     - -
     - 10 cells slowed at the 10 ps floor
   * - beam_tile_1200mhz
     - 96ce107 (1.2 GHz grade)
     - beam_tile
     - whole sign-off run on grade-tile-1 with ``--record``, SIGNOFF PASS
       (27 passed)
     - 0 (worst +37.2, sign-off)
     - 0
     - +12.2 (sign-off)
     - -
     - 0
     - 1,546.3 um2 of cells, 62.8%
   * - rumonge_bfn_1200mhz
     - 96ce107 (1.2 GHz grade)
     - rumonge_bfn
     - whole sign-off run on grade-top-3 with ``--record``, SIGNOFF PASS
       (30 passed)
     - 0 (worst +17.3, sign-off)
     - 0
     - +0.2 (sign-off)
     - -
     - 0 on 286 of 1,426 windows
     - 3,805.3 um2 of top-level cells
   * - b12-1
     - 96ce107 with eco/b12 (12-beam derivative)
     - rumonge_bfn_b12
     - clock tree, stopped by the placement check (trunk buffers on a
       flipped row)
     - +60.3 (placed)
     - -
     - -
     - -
     - not routed
     - die 389.448 x 259.740 um
   * - b12-2
     - 96ce107 with eco/b12
     - rumonge_bfn_b12
     - final
     - 0 (worst +25.0)
     - 0
     - +9.6
     - 0
     - 3 router markers on one net
     - 22 spare clusters
   * - b12-3
     - 96ce107 with eco/b12
     - rumonge_bfn_b12
     - final; sign-off on the layout groups
     - 0 (worst +26.3; sign-off +27.9)
     - 0
     - +5.3 (sign-off +3.7)
     - 0
     - 0
     - 38 spare clusters, 14 tie cells in each
   * - b12-4
     - 96ce107 with eco/b12
     - rumonge_bfn_b12
     - final; sign-off on the layout groups (b12-layout-1)
     - 0 (worst +18.1)
     - 0
     - +9.1
     - 0
     - 0
     - ir 3.9% on VSS
   * - b12-5
     - 96ce107 with eco/b12, flow of e534826
     - rumonge_bfn_b12
     - whole sign-off run with ``--record``, SIGNOFF PASS (30 passed)
     - 0 (worst +25.3; sign-off +29.4)
     - 0
     - +7.9 (sign-off +5.0)
     - 0
     - 0 on 203 of 1,014 windows
     - 3,544.1 um2 of top-level cells, 38 spare clusters
   * - b12-drc-seed-2 to -4
     - 96ce107 with eco/b12, flow of e534826
     - rumonge_bfn_b12
     - sign-off's drc on b12-5 with ``--seed`` 2, 3 and 4, PASS each
       (derivative-b12-drc-seeds.rst)
     - -
     - -
     - -
     - -
     - 0 on 203 windows each, 388 of 1,014 in the four draws
     - -
   * - lp x0 to x22
     - 96ce107 with eco/lp, flow of 4b10c81 with trial settings
     - beam_tile_lp
     - routed trial tiles judged by sign-off's power and slack checks
       (low-power.rst, Trial runs); eight overflowed global routing by one
       to five edges
     - 0 (sign-off +29.8 to +56.5)
     - 0
     - -
     - 0 on those judged
     - -
     - 3.112 to 3.622 mW at sign-off
   * - lp top1, t1 to t6
     - 96ce107 with eco/lp, flow of 4b10c81 with trial settings
     - rumonge_bfn_lp
     - routed trial tops judged the same way; t2, t5 and t6 overflowed
       global routing by one edge
     - 0 (sign-off +22.2 to +29.9)
     - 0
     - sign-off +3.7 to +8.7
     - 0 on those judged
     - -
     - 10.096 to 10.322 mW of own cells
   * - lp-tile
     - 96ce107 with eco/lp, flow of 4b3e09f
     - beam_tile_lp
     - whole sign-off run with ``--record``, SIGNOFF PASS (27 passed)
     - 0 (sign-off +31.2)
     - 0
     - sign-off +11.7
     - 0
     - 0
     - 1,565.3 um2 of cells, 63.6% of the core, 3.119 mW
   * - lp-top
     - 96ce107 with eco/lp, flow of 4b3e09f
     - rumonge_bfn_lp
     - whole sign-off run with ``--record``, SIGNOFF FAIL on its
       ``cell_power_mw`` goal alone (29 passed)
     - 0 (sign-off +23.7)
     - 0
     - sign-off +8.4
     - 0
     - 0 on 286 of 1,426 windows
     - 3,846.8 um2 of top-level cells, 10.151 mW of own cells
   * - repair-top-1
     - 163953d (eco/repair), flow of 7b2745d
     - rumonge_bfn_repair
     - whole sign-off run with ``--record`` (signoff-repair-1), SIGNOFF
       FAIL on slack and crossings (28 passed)
     - 0 (worst +29.0; sign-off +33.6)
     - 0
     - +4.1 (sign-off -0.2 at ``up_data[31]``)
     - 0
     - 0 on 286 of 1,426 windows
     - flat timing in shift: ``scan_en`` hold -64.9 ps into the tiles
   * - repair-top-2
     - 163953d, tile views with ``scan_en`` arcs
     - rumonge_bfn_repair
     - global route, stopped by the gate
     - -
     - -
     - -
     - 51 on one gcell edge
     - not routed
     - hold buffers at the tiles' ``scan_en`` pins in the spine
   * - repair-top-3
     - 163953d, four delay cells at the ``scan_en`` root
     - rumonge_bfn_repair
     - final
     - 0 (worst +31.1)
     - 0
     - +2.6
     - 0
     - 0
     - the ECO skipped itself at positive hold
   * - repair-top-4
     - 163953d, flow of 624dad9
     - rumonge_bfn_repair
     - whole sign-off run with ``--record`` (signoff-repair-2), SIGNOFF
       PASS (30 passed)
     - 0 (worst +11.4; sign-off +15.5)
     - 0
     - +9.9 (sign-off +6.5)
     - 0
     - 0 on 286 of 1,426 windows
     - 3,867.8 um2 of top-level cells, 31,234 cells
   * - lpx base, M4 to M7, M7 margin 5
     - 163953d with eco/lp, flow of 7b2745d with trial settings
     - rumonge_bfn_lp
     - routed trial tops judged by sign-off's power and slack checks
       (repair.rst, Low-power top trials)
     - 0 (sign-off +22.2 to +29.4)
     - 0
     - sign-off +3.4 to +5.9
     - 0
     - not run
     - 9.534 to 10.296 mW of own cells
   * - grade-top-r1
     - 163953d, the grade's settings, flow of 7b2745d
     - rumonge_bfn_1200mhz
     - final, built before the tile's ``scan_en`` arcs
     - 0 (worst +10.2)
     - 0
     - +1.5
     - 0
     - not run
     - not signed off
   * - grade-top-r2
     - 163953d, tile views with ``scan_en`` arcs and the root chain
     - rumonge_bfn_1200mhz
     - global route, stopped by the gate of -15 ps
     - -19.9
     - -
     - -
     - -
     - not routed
     - link inputs after the hold cells of the ``scan_en`` change
   * - grade-top-r3
     - 163953d, gate of -25 ps (flow of 624dad9)
     - rumonge_bfn_1200mhz
     - whole sign-off runs with ``--record``: signoff-1200mhz-r1 FAIL on levels alone (29 passed), signoff-1200mhz-r2 SIGNOFF PASS (30 passed)
     - 0 (worst +12.0; sign-off +17.9)
     - 0
     - +2.9 (sign-off +0.9)
     - 0
     - 0 on 286 of 1,426 windows
     - 3,822.3 um2 of top-level cells
   * - b12-r1
     - 163953d with eco/b12, flow of 7b2745d
     - rumonge_bfn_b12
     - final, built before the tile's ``scan_en`` arcs
     - 0 (worst +33.8)
     - 0
     - +7.9
     - 0
     - not run
     - not signed off
   * - b12-r2
     - 163953d with eco/b12, flow of 624dad9
     - rumonge_bfn_b12
     - whole sign-off run with ``--record`` (rumonge_bfn_b12), SIGNOFF PASS (30 passed)
     - 0 (worst +36.8; sign-off +34.5)
     - 0
     - +10.8 (sign-off +9.6)
     - 0
     - 0 on a sample of windows
     - 3,598.6 um2 of top-level cells
   * - lp-r1
     - 163953d with eco/lp, M7 wire estimate, flow of 1f4ae2c
     - rumonge_bfn_lp
     - final, built before the tile's ``scan_en`` arcs
     - 0 (worst +26.5)
     - 0
     - +5.7
     - 0
     - not run
     - not signed off
   * - lp-r2
     - 163953d with eco/lp, flow of 624dad9
     - rumonge_bfn_lp
     - whole sign-off run with ``--record`` (rumonge_bfn_lp), SIGNOFF OPEN on the cell-power goal (29 passed)
     - 0 (worst +15.0; sign-off +28.9)
     - 0
     - +10.5 (sign-off +2.4)
     - 0
     - 0 on a sample of windows
     - 3,519.0 um2 of top-level cells, 9.692 mW of own cells
   * - lpx-A, lpx-B, lpx-C (20 trials)
     - 163953d with eco/lp, flow of 4dee6ca with trial settings
     - rumonge_bfn_lp
     - final and sign-off's power check, or global route where stopped
     - from -42.1 to 0 (worst up to +39.7)
     - 0
     - +9.3 to +11.8
     - 0, or 1 gcell edge in two trials
     - not run
     - 9.425 to 9.868 mW of own cells (low-power-repair-steps.rst)
   * - lp-r3
     - 163953d with eco/lp, flow of f94f650
     - rumonge_bfn_lp
     - whole sign-off run with ``--record`` (rumonge_bfn_lp), SIGNOFF OPEN on the cell-power goal (29 passed)
     - 0 (worst +25.3; sign-off +35.2)
     - 0
     - +10.3 (sign-off +3.3)
     - 0
     - 0 on a sample of windows
     - 3,368.8 um2 of top-level cells, 9.425 mW of own cells

The top's runs 4 to 7 were built from a working tree that held a change to
the collection unit's hand-over from the alignment buffer before it was
committed; the record says which commit holds it.

Pictures: ``tile-route-5.png`` and ``tile-route-6.png`` (the routed tile),
``top-place-1.png`` (the placed top, power mesh hidden), ``top-route-7.png`` and
``top-route-9.png`` and ``top-route-10.png`` (the routed top), each drawn by
the flow's picture stage. ``top-layout.png`` and ``tile-layout.png`` draw the
layouts of top-route-11 and tile-route-6 from their DEF, with the supply
mesh left out, macros outlined and named, the pins marked by side and the
tile's registers coloured by group; they come from the picture stages at
82a74b8. ``worst-paths.rst`` sorts the signed-off
layouts' worst setup and hold endpoints into classes, and holds the link
input ECO of top-route-11. Whole sign-off runs have records of their own:
``signoff-tile-1.rst`` to ``signoff-tile-6.rst`` and ``signoff-top-1.rst`` to
``signoff-top-5.rst``, and ``signoff-top-drc-seeds.rst`` holds three more
draws of the top's drc windows. ``release-1.0.rst`` records ``make signoff``
of release 1.0 from a clean clone, with signoff-tile-7 and signoff-top-6,
the first whole runs on top-route-11, and ``handoff.rst`` the hand-off
views that it built. ``eco-restart.rst`` records the restart ECO of release
1.1 (top-route-12) and ``make signoff`` of that release, with signoff-tile-8,
signoff-top-7 and signoff-restart-1 from a first clean run at d595601,
signoff-restart-2 with ``--record``, and signoff-tile-9, signoff-top-8 and
signoff-restart-3 from the release run; ``eco-restart.png`` draws its
layout from the DEF with the added cells marked. ``eco-symbol.rst`` records
the symbol ECO of release 1.2 (top-route-13) and ``make signoff`` of that
release, with signoff-tile-10 and signoff-symbol-1 from the release run,
the record rows written by two partial runs with ``--record``, and
signoff-symbol-2, the sign-off command run again with the release bars on
the same build once the record was whole; ``eco-symbol.png`` draws its
layout with the added cells and flops marked. ``manifest-1.0.txt`` and
``manifest-1.1.txt`` are the hand-off manifests of releases 1.0 and 1.1,
written by ``scripts/release_manifest.py`` (``make manifest-1.0``,
``make manifest-1.1``); ``manifest-1.2.txt`` is that of release 1.2
(``make manifest-1.2``), written from a rebuild at 05e1bd1.

``grade-1200mhz.rst`` records the 1.2 GHz grade of release 1.3: the gap
analysis of release 1.2 at 0.833 ns (gap-tile-1200mhz and gap-top-1200mhz,
with gap-tile-889 and gap-top-889 timing release 1.2 again at 0.889 ns), the
tile's run grade-tile-1, the top's attempts grade-top-1 to grade-top-5, the
whole sign-off runs beam_tile_1200mhz and rumonge_bfn_1200mhz, the SLVT
share by unit, timing by class, power and the grade's own checks.
``grade-1200mhz-tile.png`` and ``grade-1200mhz-top.png`` draw the final
layouts of grade-tile-1 and grade-top-3 with their SLVT cells marked
(``make grade-pictures``).

``release-1.3.rst`` records ``make signoff`` of release 1.3 from a clean
clone of b1d0361: the views of 1.0, 1.1 and 1.2 against their manifests, the
release verdicts of the tile, the symbol ECO and both grade levels, and the
own checks on the grade's layouts.

``derivative-b12.rst`` records the 12-beam derivative of release 1.4: the
floorplan as planned and built, the runs b12-1 to b12-5, b12-layout-1 and
b12-ir (sign-off on the layout groups and on power and IR), the whole
sign-off run ``rumonge_bfn_b12`` with ``--record``, the clock insertion by
segment beside release 1.2's, timing by class, power by group, IR, the
spare cells and the release run's verdicts. ``derivative-b12.png`` draws
the routed layout of b12-5 with its spare clusters marked (``make
b12-picture``). ``manifest-1.3.txt`` is the hand-off manifest of release
1.3 (``make manifest-1.3``), written from a rebuild of both grade levels in
a clean clone of e66ec3d. ``release-1.4.rst`` records ``make signoff`` of
release 1.4 from a clean clone of 60bca95: the views of 1.0 to 1.3 against
their manifests, the release verdicts of the tile, the symbol ECO, both
grade levels and the derivative, and the own checks on their layouts.

``low-power.rst`` records the low-power version of release 1.5: the analysis
of release 1.2's power by unit and cell class, the trial runs of the tile
(x0 to x22) and the top (top1, t1 to t6) with their verdicts, the scan flush
that the synthesis tool's own clock gates broke, the whole sign-off runs
``beam_tile_lp`` and ``rumonge_bfn_lp`` with ``--record``, the power check by
group, unit and class before and after, timing by class beside release 1.2,
the ratios, and what went unchecked. ``low-power-tile.png`` and
``low-power-top.png`` draw both routed levels (``make lp-pictures``).

``repair.rst`` records release 1.6, the repair of release 1.2's sources: the
testbench runs that fail on release 1.2's RTL and pass on the repaired one
(with the bench, coverage and mutant runs of ``sync_race_gaps`` on each
top's design file, gaps-rumonge_bfn_repair and the like),
the layout runs repair-top-1 to repair-top-4 and those of the grade, the
derivative and the low-power top on the repaired sources, the failures of
signoff-repair-1 and of the flat timing check that led to the scan enable's
arcs and root chain and to the ECO's hold aim, the low-power top's trials
of the wire estimate, and the sign-off runs of every level with
``--record``. ``repair-top.png`` draws the routed repair-top-4 (``make
repair-top-final-picture``).

``release-1.6.rst`` records ``make signoff`` of release 1.6 from a clean
clone of 834bba8: the release verdicts of the tile, the repaired top, both
grade levels and the derivative, the hand-off fault that built the
low-power levels again without their settings, the low-power runs made
again at fa3aaea, and the own checks. ``manifest-1.6.txt`` is release 1.6's
manifest (``make manifest-1.6``), written from that build folder, with the
low-power top's six views written again from lp-r3 at f94f650, and
``make signoff`` from start to end on a clean clone of 18a7edc, with every
level passing except the low-power top, which failed its power goal alone.

``low-power-repair-steps.rst`` records the low-power top's trials against
its power goal on the repaired sources (lpx-A to lpx-C), the finding that
timing repair behind the clock tree sized thousands of cells for a few
failing ends, the build lp-r3 that changes only failing paths there, and
its whole sign-off run. ``low-power-top.png`` draws lp-r3 since then.
