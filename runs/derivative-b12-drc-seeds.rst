The derivative's drc deck on three more draws of windows
========================================================

The sign-off command runs the kit's deck on 203 of the derivative's 1,014
windows and draws others with ``--seed``. The whole run rumonge_bfn_b12
judged the layout of b12-5 with the default draw. To see more of the die,
we ran ``signoff run signoff/rumonge_bfn_b12.toml --only drc --seed N --out
build/signoff/b12-drc-seed-N -j 4`` for seeds 2, 3 and 4, one after
another, on the same layout (the GDS in the inputs of all four runs has the
SHA-256 5b3e01f2..., that of the hand-off). Each took 25 to 26 minutes of
wall time with four jobs, beside other runs on the machine, and every one
passed::

    run                drc    markers in rules that stock blocks break too   check time
    rumonge_bfn_b12    PASS   113970                                          1344 s (-j 8)
    b12-drc-seed-2     PASS   114922                                          1543 s
    b12-drc-seed-3     PASS   122394                                          1571 s
    b12-drc-seed-4     PASS   116920                                          1503 s
    note: the deck ran on 203 of the die's 1014 windows; --seed draws others
    note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x128

Every run found 0 markers in the judged rules.

Windows covered
---------------

Each run leaves one GDS a window in its drc folder (``window0.gds`` to
``window202.gds``). A window file keeps the die's outline and the shapes
that touch the window, so ``scripts/drc_windows.py`` places it on the die's
grid of 39 x 26 windows (9.986 x 9.990 um) from its wires and vias on M2 to
M9. These reach about 0.6 um past the window's edge, while the cells' own
shapes reach further and are left out. Every window of the four runs fitted
exactly one cell of the grid, with the same result whether a shape may lie
0.7 or 4.5 um outside its window. Windows of two runs that fell in one cell
held the same shapes on every layer (119 to 124 such windows between the
default draw and each seed). The script stops when a window fits no cell or
two, when two windows of one run fall in one cell, or when a run's window
files do not match its note. With 0.4 um allowed outside a window it
stopped on the first file.

The script on the four folders, with the DEF of b12-5 and the LEF of the
tile and the SRAMs::

    $ python3 scripts/drc_windows.py build/signoff/rumonge_bfn_b12 build/signoff/b12-drc-seed-{2,3,4} \
          --def build/b12/rumonge_bfn_b12/final.def --lef build/beam_tile/handoff/beam_tile.lef \
          $FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef
    ...
    together: 388 of 1014 windows, 626 drawn by none, 88 drawn by every run
    drawn: 46 wholly on beam_tile, 12 wholly on fakeram7_256x256, 5 wholly on fakeram_256x128, 325 on the top level
    drawn by none: 192 wholly on beam_tile, 68 wholly on fakeram7_256x256, 11 wholly on fakeram_256x128, 355 on the top level

.. list-table::
   :header-rows: 1

   * - run
     - windows drawn
     - not drawn by the runs above
     - covered together
   * - rumonge_bfn_b12
     - 203
     - 203
     - 203
   * - b12-drc-seed-2
     - 203
     - 81
     - 284
   * - b12-drc-seed-3
     - 203
     - 60
     - 344
   * - b12-drc-seed-4
     - 203
     - 44
     - 388

The four draws cover 388 of the 1,014 windows (38%). They share far more
windows than independent uniform draws would, which would have about 41 in
common between two draws: the default draw and seed 2 share 122, and 88
windows stand in all four. Each further seed therefore adds fewer new
windows, and more seeds would be a slow way to the whole die.

What stays unchecked
--------------------

Of the 1,014 windows, 626 were drawn by none of the four runs. Sorted by the macros'
outlines in the layout's DEF (``--def`` and ``--lef`` of the script), 192
lie wholly on a tile, 79 wholly on an SRAM (68 on a 256x256 and 11 on a
256x128 macro), and 355 are not wholly on a macro (the top's logic, the
channels and the macros' edges). The tile's own sign-off run ran the deck on
all 35 of its windows, on the same tile GDS, so the tile's inside is
checked, but not the top-level wiring over it. The SRAMs are black boxes in
every draw, so the windows on them check only the top's wiring above the
macros. Of the 680 windows that are not wholly on a macro, 325 were drawn
and 355 were not. Those 355 windows and the wiring over the tiles and SRAMs
outside the drawn windows remain unchecked by the deck.
