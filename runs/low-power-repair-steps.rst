Low-power top: repair steps that change only failing paths
===========================================================

The low-power top (``rumonge_bfn_lp``, release 1.6's build lp-r2) signed
off at 9.692 mW of its own cells against the goal of at most 9.4 mW. This
record gives the trial runs that looked for the rest, the cause that they
found, and the build that followed (lp-r3).

Method
------

Each trial was the committed low-power top with one change, built from its
placement stage on in a work tree of its own (lpx-A, lpx-B and lpx-C, each
with a build folder of its own, four threads), and judged by the sign-off command's power check alone
(``signoff run signoff/rumonge_bfn_lp.toml --only power``) on that folder.
The same check on the unchanged build gave 9.6923 mW, the figure of the
whole lp-r2 run to the last digit, so the trials read the goal's own
figure. Setup and hold are the flow's own at the final stage, at SS and FF.
A layout of the committed settings built at four threads and at eight came
out byte for byte the same.

What the logs showed
--------------------

Read against the power by instance of lp-r2 (``power/instances.tsv``):

- The top's own cells are 2.23 mW of clock, 2.97 mW of flops and 4.49 mW
  of the rest, and 3.53 mW of that rest is the 10,921 buffers that timing-
  driven placement put on the broadcast, collection, link and alignment
  wires. 603 of those buffers are LVT cells, and they drew 0.286 mW, half as
  much again per buffer as the RVT ones.
- Of the 4,316 flops, 3,585 stand behind clock gates. The 699 ungated ones
  on ``core_clk`` draw 1.03 mW, 0.23 mW of it in the link receiver's data
  register, which takes a word in every cycle; the rest are small control
  registers of 16 bits or fewer. The broadcast's column registers, the
  largest single group of flops (0.35 mW), are gated already. The RTL
  offers no large ungated register, so no RTL change was tried.
- The setup repair behind the clock tree sized 6,205 cells (3,869 up, 919
  to another threshold voltage) for one failing end, and the repair on
  global routes 3,381 cells (2,181 up, 1,061 to LVT) for 99 ends that
  missed by up to 47 ps. The router's log says that this repair sizes all
  cells together, for slack and area, most of them on paths that meet.

Trials
------

Power in mW, by sign-off's groups; the last columns give the flow's setup
and hold at the final stage in ps.

.. list-table::
   :header-rows: 1
   :widths: 36 9 9 9 9 14 14

   * - trial
     - clock
     - flops
     - other
     - own cells
     - setup, hold
     - verdict
   * - lp-r2's settings
     - 2.234
     - 2.972
     - 4.486
     - 9.692
     - +15.0, +10.5
     - base
   * - placement prices power
     - 2.343
     - 2.977
     - 4.536
     - 9.856
     - +12.8, +10.1
     - worse
   * - placement gives slack beyond the target to area and power
     -
     -
     -
     -
     -
     - global route overflowed on one gcell edge; not judged
   * - clock slew aim 70 ps (from 50)
     - 2.147
     - 2.968
     - 4.614
     - 9.730
     - +39.7, +10.4
     - worse
   * - RVT clock buffers
     - 2.252
     - 2.970
     - 4.616
     - 9.838
     - +23.3, +9.3
     - worse
   * - placement keeps none of its own repairs
     - 2.277
     - 2.994
     - 4.598
     - 9.868
     - +21.4, +10.9
     - worse
   * - placement keeps only its last repair
     - 2.178
     - 2.970
     - 4.503
     - 9.651
     - +16.1, +10.3
     - within the spread
   * - power recovery after the tree's repair, or after that on global
       routes
     - 2.235
     - 2.971
     - 4.469 to 4.488
     - 9.675 to 9.695
     -
     - the recovery changed no cell
   * - f1: failing paths only, on global routes
     -
     -
     -
     -
     -
     - global route overflowed on one gcell edge; not judged
   * - f2: failing paths only, behind the tree and on global routes
     - 2.235
     - 2.971
     - 4.268
     - 9.474
     - +8.8, +10.2
     - kept
   * - f2, and failing paths only at placement too
     -
     -
     -
     -
     - -42.1, +11.8
     - setup missed; not judged
   * - v1: f2, and placement keeps each cell's threshold voltage
     - 2.263
     - 2.969
     - 4.228
     - 9.460
     - +34.0, +10.3
     - kept
   * - v2: v1, and the tree's and the global routes' repairs keep it too
     - 2.261
     - 2.969
     - 4.194
     - 9.425
     - +25.3, +10.3
     - built as lp-r3
   * - v2 with each of: slack given to area and power, clock slew aim 60
       or 70 ps, skew limit 30 ps, a lower price of speed in placement
       (0.6 or 0.3 of the default), only placement's last repair
     - 2.261 to 2.400
     - 2.969 to 3.009
     - 4.194 to 4.354
     - 9.425 to 9.752
     - -2.3 to +25.3
     - none better than v2; the skew limit gave v2's layout byte for byte,
       the slew aim of 70 ps missed setup, and placement's last repair alone
       missed setup by 35.6 ps at global route

The changes to the clock tree, the prices of placement and the keeping of
placement's repairs moved the clock group by up to 0.17 mW and the rest by
up to 0.16 mW either way without a cause that the reports showed, which is
the spread of one layout against the next. Only the repairs' own changes
were larger than that spread and went one way: changing only failing
paths behind the tree and on global routes took 0.22 mW off, and keeping
each cell's threshold voltage 0.05 mW more, nearly all of it in the LVT
repair buffers (603 cells, 0.286 mW, against 150 cells, 0.049 mW, in v2).
Placement keeps its full repair: the long wires need the buffers and sizes
that it gives, and without them setup missed by 42 ps after the ECO.

lp-r3
-----

``flow/top/settings_lp.tcl`` sets both measures (``repair_timing_args`` and
``repair_failing_paths_only``); the router's option for the second stands
in the tools folder. ``make lp-top-final THREADS=8`` built the top byte for
byte as trial v2. Every other level runs the same commands as before, and
``make compare-1.6`` found their views equal to release 1.6's manifest.

``make signoff-tile-lp THREADS=8`` gave the unchanged tile SIGNOFF PASS (28
passed, 3.119 mW) in the same build folder, for the top's levels check.
``make signoff-lp THREADS=8 SIGNOFF_FLAGS=--record`` then ran the whole
sign-off command on lp-r3 and wrote its row in runs/signoff.csv. Its first
run failed only the rebuilt check, since that build folder lacked the
bump model (``make lp-top-bumps``, equal to the committed one); the run
again after it gave::

    PASS  equiv        6 of 6 items passed, 90 s
    PASS  slack        39 of 39 items passed, 135 s
    PASS  bench        16 of 16 items passed, 224 s
    PASS  clocks       16 of 16 items passed, 261 s
    PASS  power        4 of 4 items passed, 312 s
    PASS  ir           2 of 2 items passed, 618 s
    PASS  mutants      2 of 2 items passed, 1052 s
    PASS  drc          3 of 3 items passed, 1401 s
            note: the deck ran on 286 of the die's 1426 windows; --seed draws others
    OPEN  goals        3 of 4 items passed, 0 s
            fail cell_power_mw: 9.4247 (at most 9.4) [open: the top's own cells draw 9.42 mW ...]
    SIGNOFF OPEN rumonge_bfn_lp (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - lp-r2
     - lp-r3
   * - own cells (``cell_power_mw``)
     - 9.692 mW
     - 9.425 mW
   * - clock, flops, other
     - 2.234, 2.972, 4.486 mW
     - 2.261, 2.969, 4.194 mW
   * - setup at SS, hold at FF
     - +28.9, +2.4 ps
     - +35.2, +3.3 ps
   * - top-level cell area
     - 3,519.0 um2
     - 3,368.8 um2
   * - static drop, VDD and VSS
     - 2.05%, 1.09%
     - 2.05%, 0.99%
   * - clock slew at TT, port skew
     - 37.0 ps, 13.9 ps
     - 40.8 ps, 18.4 ps

``make checks-lp THREADS=4`` passed every own check on lp-r3: 93.406 mW of
standard cells at full load (goal 94.2 mW; lp-r2: 93.753 mW), idle 3.8% and
partial load 24.7% with the SRAMs, flat port paths +34.2 ps of setup at SS
and +6.2 ps of hold at FF, all 22 chains flush, and 83.1% of the top's flops
behind clock gates.

What stays open: the goal, by 0.025 mW. The flops and the clock tree, 5.23
mW together, were moved by no measure beyond the spread, and the rest is
mostly the repair buffers that the floorplan's wire lengths ask for. No RTL
change was tried. Under the release bars, in ``make signoff`` on a clean clone of 18a7edc,
lp-r3 failed its power goal alone (runs/release-1.6.rst).
