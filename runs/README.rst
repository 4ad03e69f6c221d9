Runs
====

One row for each layout run that decided something, failed ones included.
Slack figures are at SS with 5% OCV and the specification's uncertainty. They
come from the flow's own timer unless the row says sign-off. Hold is at FF
after the clock tree and at SS with ideal clocks before it. Each family of runs
has a record (``tile-place.rst``, ``tile-route.rst``, ``top-place.rst``) with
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

Pictures: ``tile-route-5.png`` (the routed tile) and ``top-place-1.png`` (the
placed top, power mesh hidden), each drawn by the flow's picture stage.
