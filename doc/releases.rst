rumonge-bfn releases
====================

Each release of rumonge-bfn is named by its commit. Release 1.6 is the
current release of every build: it repairs release 1.2's sources and
implements the 16-tile top again from them, and the grade, the derivative
and the low-power version are built again on the repaired sources. The
README gives the 16-tile node's targets and results. Releases are given
newest first, and the sections of releases 1.2 to 1.5 describe those
builds as they were made at their commits.

Release 1.6, the repair
-----------------------

Release 1.6 mends three RTL faults of release 1.2's sources, which every
later build carried, and times ``scan_en`` in shift mode. The RTL and bench
changes are ``eco/repair`` (its README gives each change), and the record of
the runs is runs/repair.rst.

- The pairing pairs a raced upstream start late, or drops it alone, when the
  receiver synchronizes on it, so a restart costs at most one symbol also at
  SYMBOL_LEN under 128 with aligned streams.
- The AHB slave's pending-transfer flag is cleared by no reset, so a
  transfer addressed at the first fabric edges after the fabric reset gets
  the two-cycle ERROR whatever the core's state.
- The link sender counts a credit pulse that comes with the rising
  ``dn_rx_online``.
- ``scan_en`` is timed in shift mode with 3.0 ns outside, from its pin to
  every SE and clock-gate test pin at SS and FF. The tile's Liberty views
  carry its arcs, and a chain of four delay cells at its root gives the
  tiles' pins their hold.

The tiles' RTL did not change, and their layouts are those of releases 1.2
(``beam_tile``, also the derivative's), 1.3 and 1.5, signed off again under
the new shift constraints. Each top was implemented again from synthesis
with its release's floorplan and settings, and with two flow changes that
every top shares: the ECO repairs hold on the routed wires to 10 ps when the
worst endpoint is under 9.5 ps (the grade keeps repairing only misses, as
its link inputs have no setup to give), and the low-power top estimates
long signal wires with M7's figures (runs/repair.rst, Low-power top
trials). From f94f650 the low-power top's timing repair also keeps each
cell's threshold voltage and, behind the clock tree and on global routes,
changes only the cells of failing paths (runs/low-power-repair-steps.rst).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - sign-off (``--record``)
     - setup at SS, hold at FF
     - own checks
   * - ``beam_tile``
     - SIGNOFF PASS, 27 passed (signoff-tile-11)
     - +32.4, +12.2 ps
     - with the top's
   * - ``rumonge_bfn_repair``
     - SIGNOFF PASS, 30 passed (signoff-repair-2)
     - +15.5, +6.5 ps
     - ``make checks-repair``, all pass
   * - ``beam_tile_1200mhz``
     - SIGNOFF PASS, 27 passed
     - +37.2, +12.2 ps
     - with the top's
   * - ``rumonge_bfn_1200mhz``
     - SIGNOFF PASS, 30 passed (signoff-1200mhz-r2)
     - +17.9, +0.9 ps (1.3: +17.3, +0.2)
     - ``make checks-1200mhz``, all pass
   * - ``rumonge_bfn_b12``
     - SIGNOFF PASS, 30 passed (rumonge_bfn_b12)
     - +34.5, +9.6 ps (1.4: +29.4, +5.0)
     - ``make checks-b12``, all pass
   * - ``beam_tile_lp``
     - SIGNOFF PASS, 27 passed (beam_tile_lp), 3.119 mW
     - +31.2, +11.7 ps
     - with the top's
   * - ``rumonge_bfn_lp``
     - SIGNOFF OPEN, 29 passed (lp-r3, f94f650), open on its goal of 9.4 mW of its own cells alone (9.425 mW; lp-r2: 9.692 mW; 1.5: 10.151 mW)
     - +35.2, +3.3 ps (lp-r2: +28.9, +2.4)
     - ``make checks-lp``, all pass; 93.41 mW of standard cells at full load (goal 94.2 mW, met)

The verdicts above come from whole sign-off runs with ``--record``. Under
the release bars from a clean clone (runs/release-1.6.rst) every level gave
the same figures, the first six with SIGNOFF PASS and ``rumonge_bfn_lp``
with SIGNOFF FAIL on its power goal alone, since the release bars fail a
goal that is listed as open. That clean clone built lp-r2; lp-r3, the
low-power top of f94f650, has run the whole sign-off command with
``--record`` only. Release 1.6's 55 views are recorded in
runs/manifest-1.6.txt, the low-power top's six changed views as lp-r3's.

Builds of releases 1.2 to 1.5 that this release supersedes, with the
restart and symbol ECOs and the release manifests' comparisons, are rebuilt
at commit de6784d. Their targets stay in the Makefile but leave ``make
all``, ``make signoff`` and CI.

Make targets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make repair-src``
     - release 1.2's copy of the sources with the repair patches, under
       ``build/repair/src``; the grade, the derivative and the low-power
       version copy it in turn
   * - ``make repair``, ``make handoff-repair``, ``make repair-equivalence``
     - the repaired top under ``build/repair/`` (``make repair-top-STAGE``
       for one stage and those before it), its hand-off views, and the
       equivalence of its routed netlist with the repaired RTL
   * - ``make signoff-repair``, ``make checks-repair``
     - the sign-off command and the project's own checks on the repaired top
   * - ``make ci-function-repair``, ``make ci-early-repair``
     - the function group on the repaired sources and the early checks on
       the top's synthesized netlist (part of ``make ci``)

Release 1.5, the low-power version
----------------------------------

Release 1.5 is a low-power version of release 1.2, ``beam_tile_lp`` and
``rumonge_bfn_lp``, with release 1.2's function, clock, outlines, pins and
bump grid, built again from synthesis with a price on power and with the
tile's weight load register behind a clock gate (eco/lp). It is not signed
off: the tile passes, and the top fails its power goal alone. The layouts
and figures here come from the build of commit 4b3e09f's design files and
scripts (the flow of 4b10c81 and synthesis of 4b3e09f), and the record of
the runs is runs/low-power.rst. ``make signoff`` has not yet run from a
clean clone with the version in it.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - figure
     - release 1.2
     - release 1.5
     - goal, verdict
   * - tile's standard cells at sign-off (``power_mw``)
     - 3.564 mW
     - 3.119 mW (-12.5%)
     - at most 3.20 mW; SIGNOFF PASS, beam_tile_lp (27 passed)
   * - top's own cells at sign-off (``cell_power_mw``)
     - 10.463 mW
     - 10.151 mW (-3.0%)
     - at most 9.4 mW; SIGNOFF FAIL on this goal alone, rumonge_bfn_lp
       (29 passed)
   * - standard cells at full load, power check
     - 104.67 mW
     - 94.60 mW (-9.6%)
     - at most 94.2 mW; missed by 0.40 mW
   * - setup at SS, tile and top
     - +32.4, +24.5 ps
     - +31.2, +23.7 ps
     - met
   * - hold at FF, tile and top
     - +12.2, +7.3 ps
     - +11.7, +8.4 ps
     - met
   * - flat timing, port paths (setup SS, hold FF)
     - 
     - +24.9, +13.6 ps
     - ``make checks-lp``, pass
   * - idle, partial load
     - 6.4%, 25.6%
     - 3.9%, 24.9%
     - at most 15%, 35%; pass
   * - SLVT, flops behind clock gates
     - 0.0%, 94.5%
     - 0.0%, 97.6%
     - at most 28%, at least 92%; pass
   * - static drop at the top, VDD and VSS
     - 2.07%, 1.14%
     - 2.05%, 1.16%
     - at most 2.5%; pass
   * - throughput, latency
     - 140.61 subcarriers/us, 19 cycles
     - the same
     - pass
   * - operand hold, reset, scan flush, floorplan, LEF against 1.2
     - pass
     - pass
     - ``make checks-lp``

The top's miss cannot stand as an open item, since the locked testbench has
no pending list and the project's own list may then hold only faults of the
sign-off command. Its cause is in the run record: buffers from repair on the
broadcast, collection and alignment wires take 46.9% of the top's own cells,
and their length is the drop-in floorplan's.

Make targets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make lp``, ``make handoff-lp``, ``make lp-pictures``
     - both levels under ``build/lp/`` from the patched copy (``make
       lp-src``; ``make lp-tile-STAGE`` and ``lp-top-STAGE`` for one stage
       and those before it), their hand-off views, and pictures of both
       routed levels
   * - ``make signoff-tile-lp``, ``make signoff-lp``
     - the sign-off command on both levels
   * - ``make checks-lp``, ``make test-checks-lp``
     - the project's own checks on both routed levels, with the weight load
       gate in the tile's netlist, and their bad inputs
   * - ``make lp-analysis-1.2``, ``make lp-analysis``
     - power by unit and cell class of release 1.2's and the version's
       routed levels, on the power check's workload window
   * - ``make ci-lp``
     - the tile's function group with the patch, its placement and
       floorplan checks, and the early checks of both levels (part of
       ``make ci``)

Release 1.4, the 12-beam derivative
-----------------------------------

Release 1.4 is the 12-beam derivative ``rumonge_bfn_b12`` of release 1.2,
signed off. The derivative fixes ``NUM_TILES`` at 12, reuses release 1.2's
tile as a hardened macro, and closes a 389.448 x 259.740 um die (101,155 um2)
at 1.125 GHz with every target of the specification. ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a clean clone of 60bca95 beside the lock
folder, with an empty build folder, rebuilt every release, the grade and the
derivative, found the views of 1.0 to 1.3 equal to their manifests, gave
SIGNOFF PASS for ``rumonge_bfn_b12`` (31 passed, its record held) as well as
for ``beam_tile``, ``rumonge_bfn_symbol`` and both grade levels, and passed
every own check on the layouts of 1.2, the grade and the derivative, in 159
minutes (runs/release-1.4.rst). The table below gives every target with its
run, and How it was built tells how the derivative was built.

Targets and results
~~~~~~~~~~~~~~~~~~~

The derivative's limits are the specification's with a die of at most 101,160
um2 (signoff/rumonge_bfn_b12.limits.toml). Figures come from the whole
sign-off run with ``--record`` on layout b12-5 (``rumonge_bfn_b12``), equal to
the release run's, and from ``make checks-b12`` on the same layout, with
release 1.2's figure beside each one for comparison (runs/derivative-b12.rst).

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured (release 1.2)
     - run
   * - throughput
     - at least 140 subcarriers per us
     - 140.61 (140.61)
     - ``rumonge_bfn_b12`` (``test=workload``)
   * - latency
     - at most 24 cycles
     - 17 (19), six link words a subcarrier
     - ``rumonge_bfn_b12`` (``test=workload``)
   * - die
     - at most 101,160 um2
     - 389.448 x 259.740 um, 101,155 um2 (138,167 um2 at 16 tiles)
     - ``rumonge_bfn_b12`` (goals)
   * - setup and hold at sign-off
     - 0 or better
     - +29.4 ps, +5.0 ps (+24.5 ps, +7.3 ps), both at link inputs
     - ``rumonge_bfn_b12``
   * - port paths in flat timing
     - 0 or better
     - setup +26.5 ps at SS, hold +7.9 ps at FF (+22.9, +9.6)
     - ``make checks-b12``
   * - clock insertion at the link registers
     - as low as the structure allows (review of release 1.3)
     - 393.4 ps at SS, 236.1 ps at FF (431.5, 257.3): trunk 153.2 and top
       tree 240.2 ps at SS
     - ``make b12-insertion``, ``make symbol-insertion``
   * - static IR drop at the top
     - at most 2.5%
     - 2.14% VDD, 1.00% VSS (2.07%, 1.14%), estimates
     - ``rumonge_bfn_b12``
   * - DRC, LVS
     - no class beyond a stock block's
     - pass; the drc deck ran on 203 of the die's 1,014 windows, and four
       draws cover 388 (runs/derivative-b12-drc-seeds.rst)
     - ``rumonge_bfn_b12``
   * - coverage
     - at least 90% of lines and branches
     - 100% lines (1,012), 99.7% branches (325 of 326), as release 1.2
     - ``rumonge_bfn_b12``
   * - mutants
     - every survivor gets a better test
     - 30 of 30 (control 20 of 20), no survivor
     - ``rumonge_bfn_b12``
   * - SLVT share
     - at most 28% of cells
     - 0.0% of 158,751 cells
     - ``make checks-b12``
   * - flops behind clock gates
     - at least 92%
     - 94.0% of 26,048 (top level 82.8%, tile 96.1%), 38 spare flops left
       out (94.5%)
     - ``make checks-b12``
   * - idle standard-cell power against full load
     - at most 15%
     - 6.9% (5.5 of 79.1 mW at TT; 6.4%), estimate
     - ``make checks-b12``
   * - partial-load power against full load
     - at most 35%
     - 28.4% with the SRAMs (37.3 of 131.1 mW; 25.6%), estimate; beams 0,
       5, 7 and 10
     - ``make checks-b12``
   * - operand hold, scan, reset
     - operands held on masked and idle beats; every chain flushes; no
       control output unknown after reset
     - 0 toggles over 372,900 idle tile beats (8 tiles masked); 18 chains
       and the tile's chain flush; 0 unknown outputs
     - ``make checks-b12``
   * - floorplan and spare cells
     - pins on their edges, channels of at most 12 um, signals to M7,
       supply on M8 and M9; spare cells near every top register
     - pass; 38 clusters of 11 cells, every top register within 52.8 um of
       a spare flop (60 um allowed)
     - ``make checks-b12`` (``check-floorplan-b12``)

Full load by group in the power check (TT, mW): clock network 11.6 (15.1
in release 1.2), registers 26.1 (34.3), combinational logic 41.4 (55.4),
SRAMs 52.0 (52.0), in all 131.1 (156.7). runs/derivative-b12.rst gives each
level and run.

How it was built
~~~~~~~~~~~~~~~~

Release 1.4 adds the 12-beam derivative ``rumonge_bfn_b12`` and changes
nothing in releases 1.0 to 1.3, whose views a rebuild still finds equal to
their manifests (``make compare-1.0`` to ``compare-1.3``;
runs/manifest-1.3.txt is new, written from a rebuild of both grade levels
before any shared flow script changed). The derivative's sources are a
patch series under ``eco/b12/``, applied after release 1.2's to a copy under
``build/b12/src`` (``make b12-src``): the top module ``rumonge_bfn_b12`` with
``NUM_TILES`` a local parameter of 12, the model's 12-tile vector cases and
their case-list lines, and a bench patch that instantiates the derivative at
12 tiles, runs partial load on beams 0, 5, 7 and 10, and lets two
expectations follow the words per subcarrier (eco/b12/README.rst). ``make
b12`` implements the top under ``build/b12/`` with the top's scripts and
``flow/top/settings_b12.tcl``, reading release 1.2's tile from its own
build. The die follows release 1.0's width rule with three columns; 38
spare-cell clusters stand at the top for metal-only changes; the trunk
takes one buffer stage fewer; and the M9 straps and the bump grids move
west so that a ground pad sits on a ground strap of each alignment SRAM.
runs/derivative-b12.rst gives every run that decided something, the clock
insertion by segment, timing by class, power by group, IR, the spares and
what went unchecked. ``make handoff-b12`` builds the hand-off views, and
``doc/integration.rst`` has a section for the derivative.

.. figure:: ../runs/derivative-b12.png
   :width: 600
   :alt: routed rumonge_bfn_b12, 12 tiles about the spine, spare clusters marked

   The derivative's routed top (b12-5) with its spare clusters marked
   (``make b12-picture``), without its supply mesh.

Release 1.4's design files and scripts are those of 60bca95, which the
release run above built and signed off (runs/release-1.4.rst). The
derivative's record row was written by a whole sign-off run with
``--record`` on the same layout, and the release run's record check held
all of it. Later commits add the ``b12-equivalence`` target, which ``make
signoff`` does not run, and documents and records; the figures of the
derivative given here come from the release run at 60bca95 and the checks on
the same layout.

Make targets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make b12``, ``make handoff-b12``, ``make b12-insertion``
     - the 12-beam derivative's top under ``build/b12/`` from its patched
       copy (``make b12-src``), with release 1.2's tile (``make
       b12-top-STAGE`` for one stage and those before it, ``make
       b12-stage-report``), its hand-off views, and the clock insertion at
       the port registers by segment (``make symbol-insertion`` for release
       1.2's top)
   * - ``make checks-b12``, ``make test-checks-b12``
     - the project's own checks on the derivative's layout at 12 tiles, with
       its 18 chains and spare cells in the floorplan check; and their bad
       inputs, among them an unprefixed stray flop
   * - ``make b12-equivalence``, ``make test-b12-equivalence``
     - the equivalence checker on the derivative's routed netlist against
       its RTL, with undefined values of the RTL free (see Open items), and
       the same on a netlist with one gate changed, which must fail;
       ``make signoff`` does not run them

Release 1.3, the 1.2 GHz grade
------------------------------

Release 1.3 is the 1.2 GHz grade of release 1.2, signed off at both levels.
Both levels were implemented again from synthesis with ``core_clk`` at 833 ps,
from release 1.2's sources and in release 1.2's outlines, pins and floorplan,
so that a chip can take either grade in the same place. ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone of b1d0361 beside the
lock folder, with an empty build folder, rebuilt every release and the grade,
found the views of 1.0, 1.1 and 1.2 equal to their manifests, gave SIGNOFF
PASS for ``beam_tile_1200mhz`` (28 passed) and ``rumonge_bfn_1200mhz`` (31
passed) as well as for ``beam_tile`` and ``rumonge_bfn_symbol``, and passed
every own check on the layouts of 1.2 and of the grade, in 111 minutes
(runs/release-1.3.rst). The grade's table below gives every target at 1.2 GHz
with its run, and How it was built tells how the grade was built.

Targets and results
~~~~~~~~~~~~~~~~~~~

The grade's limits are the specification's with ``core_clk`` at 833 ps: the
link budgets 65% of that period outside (542 ps), the antenna budget 400 ps
as before, and a throughput goal scaled to 149.3 subcarriers/us
(signoff/beam_tile_1200mhz.limits.toml, signoff/rumonge_bfn_1200mhz.limits.toml).
Release 1.2's figure stands beside each one for comparison.

.. list-table::
   :header-rows: 1

   * - target
     - specification at 1.2 GHz
     - measured (release 1.2 at 1.125 GHz)
     - run
   * - throughput
     - at least 149.3 subcarriers per us
     - 150.06 (140.61)
     - release-1.3 (``rumonge_bfn_1200mhz``) (``test=workload``)
   * - latency
     - at most 24 cycles
     - 19 (19)
     - release-1.3 (``rumonge_bfn_1200mhz``) (``test=workload``)
   * - tile setup and hold at sign-off
     - 0 or better
     - +37.2 ps, +12.2 ps (+32.4 ps, +12.2 ps)
     - release-1.3 (``beam_tile_1200mhz``)
   * - top setup and hold at sign-off
     - 0 or better
     - +17.3 ps, +0.2 ps (+24.5 ps, +7.3 ps); the hold is that of one link
       input at FF, see Open items
     - release-1.3 (``rumonge_bfn_1200mhz``)
   * - static IR drop
     - top at most 2.5%, tile at most 0.5%
     - top 2.11% VDD, 1.58% VSS (2.07%, 1.14%); tile 0.04%; estimates
     - release-1.3 (``rumonge_bfn_1200mhz``), release-1.3 (``beam_tile_1200mhz``)
   * - outlines, pins and pin order
     - those of release 1.2
     - tile 62.802 x 41.850 um, 210 pins; die 455.274 x 303.480 um, 490 pins;
       both LEF views equal release 1.2's in outline and pins
     - ``make checks-1200mhz``
   * - DRC, LVS
     - no class beyond a stock block's
     - pass at both levels
     - release-1.3 (``beam_tile_1200mhz``), release-1.3 (``rumonge_bfn_1200mhz``)
   * - coverage
     - at least 90% of lines and branches
     - 100% lines (1,012), 99.7% branches (325 of 326), as release 1.2
     - release-1.3 (``rumonge_bfn_1200mhz``)
   * - mutants
     - every survivor gets a better test
     - top 30 of 30 (control 20 of 20); tile 27 of 30 (control 16 of 20 at a
       release), the same six clock-gate survivors as release 1.2
     - release-1.3 (``rumonge_bfn_1200mhz``), release-1.3 (``beam_tile_1200mhz``)
   * - SLVT share
     - at most 28% of cells
     - 9.4% of 212,001 cells (tile 9.7%, top level 7.7%; release 1.2: 0.0%)
     - ``make checks-1200mhz``
   * - flops behind clock gates
     - at least 92%
     - 94.5% of 33,525 (top level alone 83.2%, tile 96.1%)
     - ``make checks-1200mhz``
   * - flat timing across the hierarchy
     - 0 or better, SS and FF, both modes
     - between registers: func setup +28.0 ps (SS), hold +6.0 ps (FF), shift
       setup +442.6 ps, hold +6.0 ps; port paths: func setup +17.3 ps, hold
       +2.5 ps, shift setup +6,041.6 ps, hold +2.5 ps
     - ``make checks-1200mhz``
   * - idle standard-cell power against full load
     - at most 15%
     - 6.1% (7.0 of 115.5 mW at TT; 6.4%), estimate; 4.2% with the SRAMs
     - ``make checks-1200mhz``
   * - partial-load power against full load
     - at most 35%
     - 24.9% with the SRAMs (41.6 of 167.5 mW at TT; 25.6%), estimate; 18.5%
       on standard cells alone
     - ``make checks-1200mhz``
   * - operand hold, scan, reset
     - operands held on masked and idle beats; every chain flushes; no
       control output unknown after reset
     - 0 toggles over 511,520 idle tile beats; 22 chains and the tile's
       chain of 1,826 flush; 0 unknown outputs
     - ``make checks-1200mhz``

The power runs of the grade's check are those of the testbench at
``+period_ns=0.833``. Full load rises from 104.7 to 115.5 mW on standard
cells, by 10.3%, of which the faster clock gives 6.7%; the rest was not
split between the grade's larger netlist and its SLVT cells. Sign-off's
``power_mw`` is 152.0 mW for the top (144.9 mW in release 1.2) and 3.88 mW
for the tile (3.56 mW).

How it was built
~~~~~~~~~~~~~~~~

Release 1.3 adds the 1.2 GHz grade of release 1.2 and changes nothing in
releases 1.0 to 1.2, whose views a rebuild still finds equal to their
manifests (``make compare-1.0``, ``compare-1.1``, ``compare-1.2``;
runs/manifest-1.2.txt is new). ``make grade`` builds both levels under
``build/grade_1200mhz/`` with the level's own scripts, the grade's
constraints (``constraints/*_1200mhz.*.sdc``, which set the core period and
read the 1.125 GHz files, whose period-dependent budgets follow it) and the
grade's settings (``flow/*/settings_1200mhz.tcl``). The top reads release
1.2's patched sources. The tile keeps release 1.2's outline at the 58.7%
that its cells now need, and SLVT cells are placed only by setup repair, on
the paths that it repairs.

Before the flow, release 1.2's layouts were timed at 833 ps (``make
gap-1200mhz``): the tile missed by 23.6 ps in its first multiplier stage and
the top by 16.4 ps in the link and sequencer counters. Synthesis at 833 ps
and setup repair with SLVT closed the tile in one run. At the top the link
inputs were held between setup at SS and hold at FF. The hold cells of their
paths are stepped faster at global route as well as in the ECO, also to the
same size in LVT, whose delay falls further at SS than at FF, which took
global route from -22.9 to -10.8 ps and the routed top to +17.3 ps at
sign-off. runs/grade-1200mhz.rst gives the gap analysis, every run that
decided something, the SLVT share by level and unit, timing by class,
power and IR beside release 1.2, and what went unchecked. The grade's
hand-off views are built by ``make handoff-1200mhz``, and
``doc/integration.rst`` has a section for the grade.

.. figure:: ../runs/grade-1200mhz-top.png
   :width: 600
   :alt: routed rumonge_bfn of the 1.2 GHz grade with its SLVT cells marked

   The grade's routed top with its SLVT cells marked, most of them at the
   link and collection logic of the east end.

Release 1.3 is commit b1d0361, whose design files and scripts the release
run above built and signed off (runs/release-1.3.rst). The main figures of
both grade levels were first written to runs/signoff.csv by whole sign-off
runs with ``--record`` on the same layouts, and the release run's record
check held all of them. Later commits add only documents and records, and
the grade's figures given here come from the release run at b1d0361 unless a
row names another.

Make targets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make grade``, ``make handoff-1200mhz``, ``make grade-pictures``
     - both levels of the 1.2 GHz grade under ``build/grade_1200mhz/``
       (``make grade-tile-STAGE`` and ``grade-top-STAGE`` for one stage and
       those before it), their hand-off views as for release 1.0 with the
       grade's power check, and pictures of both with the SLVT cells marked
   * - ``make checks-1200mhz``, ``make test-checks-1200mhz``
     - the project's own checks on the grade's layouts, with the testbench at
       the grade's clock, the floorplan check of both levels and a compare of
       both LEF views with release 1.2's; and their bad inputs
   * - ``make gap-1200mhz``
     - release 1.2's layouts timed by sign-off's slack check at 833 ps and at
       889 ps, sorted into endpoint classes

Release 1.2, the symbol ECO
---------------------------

Release 1.2 is the symbol ECO on release 1.1's layout, signed off.
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone of
f26126b beside the lock folder, with an empty build folder, rebuilt the tile
and releases 1.0, 1.1 and 1.2, found the views of 1.0 and 1.1 equal to their
manifests, gave SIGNOFF PASS for ``beam_tile`` (signoff-tile-10) and passed
every own check on the symbol ECO's layout. Its run of ``rumonge_bfn_symbol``
(signoff-symbol-1) failed only the record check, on three figures that the
record row lacked. Once they were recorded (96ce107), the sign-off command
with the release bars on the same build gave SIGNOFF PASS for
``rumonge_bfn_symbol`` (signoff-symbol-2; runs/eco-symbol.rst). The README's
table of targets and results takes its figures from those runs at f26126b and
96ce107 unless a row names another, and from the records that later commits
add, with release 1.1's figure beside each one that moved (signoff-restart-3
and ``make signoff`` of release 1.1).

Release 1.2 is release 1.1 with the symbol ECO. SYMBOL_LEN 0 and every value
above 3456 now act as 3456 in every unit that reads the length, and the
receiver counts the subcarriers of each upstream symbol, so that a lost
``up_sym`` is found at the count. A lost marker costs one symbol of upstream
sums, and the local input waits no longer than for an upstream that lags by
128 subcarriers, save two cycles (interface specification, Link protocol,
Lost and extra symbol markers). The changes are patches under
``eco/symbol/``, applied after the restart patches to a copy under
``build/symbol/src``. The ECO works on the restart ECO's routed top
(``make symbol``), adds 21 scan flops and leaves the tile as released.
runs/eco-symbol.rst gives the patch, the cone, the added flops, the cells
added and removed, timing by class before and after, and the verdicts.

The hand-off manifests of releases 1.0 and 1.1 are committed as
``runs/manifest-1.0.txt`` and ``runs/manifest-1.1.txt``. GDS are streamed
without timestamps, so a rebuild gives the same bytes, and ``make
compare-1.0`` and ``make compare-1.1`` rebuild each release's views and
compare them with its manifest.

Release 1.2 is commit 96ce107. Its design files and scripts are those of
f26126b, at which ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a
clean clone beside the lock folder took 67 minutes 44 seconds, with CI and
two partial sign-off runs beside it. Every step passed but the record check
of ``rumonge_bfn_symbol``. 96ce107 adds the three missing record figures,
and ``make signoff-symbol SIGNOFF_FLAGS=--release`` on that build then
passed. Later commits add only records.

Power in the check and at sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power check and sign-off count different things at full load. The figures
of this paragraph are those of release 1.1; release 1.2 moved them by 0.2 mW
or less (104.7 and 156.7 mW in the check, 144.9 mW in signoff-symbol-2). The
check's 104.5 mW is the standard cells of both levels alone, over a steady
window of the workload run (1,887 ns), with each of the 16 tiles at its own
activity (89.4 mW) and the top level (15.1 mW); it adds the eight SRAMs at
52.0 mW from their select activity, for 156.5 mW. Sign-off's ``power_mw`` of
144.8 mW (signoff-restart-3; 1.0: 144.5 mW) averages the whole workload run
(7,024 ns, with bring-up and drain, so its activity is lower), takes each tile
at the 3.564 mW of the tile's own run, and counts the SRAMs both by their
Liberty views (25.3 mW, nearly constant) and by the specification's figures
(52.0 mW). Its standard cells come to 67.4 mW, 10.4 mW of them at the top
level and 57.0 mW in the tiles.

Make targets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make symbol``, ``make symbol-equivalence``
     - the symbol ECO from the patched sources on the restart ECO's routed
       top, through GDS, views and picture, and the equivalence of its
       netlist with the patched RTL

Release 1.1, the restart ECO
----------------------------

Release 1.1 is release 1.0 with the restart ECO: every restart of either
node, of either clock domain alone, or of the link now costs at most one
symbol of upstream sums, as the interface specification states (Link
protocol, Before the first admission after a core reset). The RTL, model,
case and testbench changes are patches under ``eco/restart/``, which make
applies to a copy under ``build/restart/src``; the frozen sources still
build release 1.0, and ``make signoff`` rebuilds both. The ECO works on
1.0's routed top database (``make restart``) and leaves the tile as
released; runs/eco-restart.rst gives the patch, the cone, the cells added
and removed, timing by class before and after, and the verdicts.

Release 1.1 is commit a0d1953, at which ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a clean clone beside the lock folder took 78
minutes 9 seconds, with CI beside it for its first 15 minutes, and passed all
three sign-off runs and every own check. Later commits add only the records of
that run.

Make targets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make restart``, ``make restart-equivalence``
     - the restart ECO from the patched sources on 1.0's routed top, through
       GDS, views and picture, and the equivalence of its netlist with the
       patched RTL
   * - ``make signoff-restart``, ``make checks-restart``
     - the sign-off command on the restart ECO of release 1.1, and the own
       checks on 1.1's layout

Release 1.0
-----------

Release 1.0 is commit a79b8be. It delivers both levels and their hand-off
views, the constraints of both modes, the scripts that build every result
from the RTL, the integration notes (``doc/integration.rst``) and the run
records. Its design files, scripts and constraints are those of 4160260, at
which ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran from a clean
clone in 50 minutes with both levels at SIGNOFF PASS and every own check
passing (runs/release-1.0.rst). Commit a79b8be adds only the records of that
run and its figures in the README and the integration notes. No tag names
it; the release is named by its commit.

Closed at 1.0 are the outline goals of RTL freeze, port paths judged in flat
timing, partial-load power with the SRAMs counted, the link input ECO
(setup at SS from +9.3 to +25.6 ps, runs/worst-paths.rst) and the hand-off
views. The two-symbol restart case of 1.0 is closed by release 1.1.

Layout
~~~~~~

The tile is 62.802 x 41.850 um with every pin on its spine edge and routing
on M1 to M5. Its outline was sized at the floorplan's 58% utilization of the
synthesized area with 4% growth. Routed, its 1,514.31 um2 of cells fill 61.0%
of the core and 57.6% of the die (signoff-tile-6). The top's placed cells and
macros fill 46% of its core (top-route-10), and the standard cells alone 5.0%
of the core beside the macros after routing (signoff-top-5). The plan's
Utilization section gives each figure. The top is 455.274 x 303.480 um: four
rows of four tiles about a central spine, the weight SRAMs at the west end
beside the antenna pins, the alignment SRAMs at the east end beside the link
pins, and an M8/M9 supply mesh fed from the bump model. ``runs/README.rst``
holds every run that decided something; ``tools/README.rst`` names the
synthesis, router, simulator and equivalence tools and the step each runs.

Make targets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make signoff-top``
     - the sign-off command on the top of release 1.0

Open items
----------

- ``make signoff`` of release 1.6 under the release bars has not run from
  start to end on one commit. The tile, the repaired top, both grade levels
  and the derivative passed in a clean clone of 834bba8, and the low-power
  levels' runs were made again in that build folder at fa3aaea, after the
  hand-off target had built them without the version's settings
  (runs/release-1.6.rst). The low-power top was then built again at
  f94f650 (lp-r3). ``make signoff`` then ran from start to end on a clean
  clone of 18a7edc. Every level gave SIGNOFF PASS with its recorded figures,
  except ``rumonge_bfn_lp``, which failed its power goal alone, so the
  release is not signed off whole.
- The low-power top misses its goal of at most 9.4 mW of its own cells:
  9.425 mW at sign-off (lp-r3), after 10.151 mW in its first build and
  9.692 mW in lp-r2. The flops (2.97 mW) and the clock tree (2.26 mW) are
  set by the function and the floorplan, and of the measures tried on the
  flow only the repairs' own changes moved the figure by more than the
  spread of one layout against the next (runs/low-power-repair-steps.rst).
  The goal is a pending row, so the top's sign-off ends OPEN with
  ``--record`` and FAIL under the release bars.
- The sequencer's branch for a read pointer of 3
  (rtl/bfn_sequencer.sv:497 in the repaired sources) is not covered, since
  the pointer never takes that value. It is not excluded.
- The AHB slave's pending-transfer flag takes its first value at the first
  fabric edge with ``ahb_hready`` high. A bus that holds ``hready`` low
  from power-on through the fabric reset may see one two-cycle ERROR for
  no transfer.
- The unit testbenches of ``make unit`` and ``make checks`` read release
  1.0's RTL and top, for which they were written, so they do not reach the
  repaired units; ``make checks-repair`` runs the own checks on the
  repaired top.
- The derivative's bench lets two expectations follow the words per
  subcarrier. At 16 tiles the held-start lag window equals release 1.2's
  only while no upstream subcarrier is missing from the plan; in the
  ``slip,lost_marker`` run it begins at 1,008 cycles, not 1,016. At six
  words the lag meets the window's lower bound exactly, because the bench's
  upstream node waits at its allowance (eco/b12/README.rst). The bench
  patch gives the ``head_saturate`` run, like the partial-load run, beams 0,
  5, 7 and 10 (0x04A1) at 12 tiles, and ``make ci-function-b12`` passes with
  it. The whole sign-off run of the derivative was made before this change.
  Its later mask 0x7FFE reads back as 0x0FFE at 12 tiles, so only beam 0 is
  left out there, not both end beams.
- ``make b12-equivalence`` proves the derivative's routed netlist equal to
  its RTL only with every undefined value of the RTL free to take any value
  in the netlist, where the symbol ECO's run asks the netlist to match each
  one. With the symbol ECO's settings it gave no answer, because the
  collection reads past the end of the 12-bit beam mask once a cycle after
  its last pair, a value that never reaches a port (runs/derivative-b12.rst,
  Equivalence with the RTL). ``make signoff`` does not run this target.
- The spare cells have not been used in a metal-only change here, and
  their placement is judged only by distance (every top register within
  52.8 um). The drop at an alignment SRAM depends on a pad of its net
  sitting on a strap that crosses it, which the bump grid's phase decides;
  a chip that places the bumps otherwise must run the ir check again.

- The grade's top holds its link inputs by 0.9 ps at FF at sign-off in
  release 1.6 (``up_data[84]`` into ``u_chain.u_link_rx.data_q[84]``,
  signoff-1200mhz-r2), and by 0.6 ps in the flat timing check, against 0.2
  ps in release 1.3 and 6.5 ps in the repaired 16-tile top. The input
  budget counts from the reference register's late clock and the capture
  from an early one, with no common-path credit, so the 5% derate on some
  460 ps of insertion at SS and 275 ps at FF falls on these ports whole.
  In release 1.3 two ECO attempts to buy more hold on routed wires (hold
  repair under 4 ps, and slower cells where hold is under 5 ps) each took
  3 to 9 ps of setup and left the worst endpoint where it was, because its
  path (one hold cell, a wire-length buffer and the port buffer, all RVT)
  has no slower step that keeps its setup (runs/grade-1200mhz.rst). For the
  same reason the grade's ECO repairs only hold misses in release 1.6,
  where the other tops repair to 10 ps.

- Six mutants of the tile survive sign-off, all in the clock-gate wrapper's
  term that opens a gate while reset is asserted, in front of registers that
  have no reset (signoff-tile-9, as in signoff-tile-7). Under the release bars, where the tile's
  own bench does not count, mutant 96 (``res_valid`` stuck at 0, a port
  that the top leaves open) survives too. Three (8, 10, 17) change only values that the interface
  document leaves undefined after a reset: the active weights before the
  first swap and ``res_data`` before the first ``res_valid``. Three (95, 100,
  109) open the stage-1 or input gate in every cycle, which changes power
  and no output. The unit probe of ``make unit``, which reads inside the
  tile, fails on copies of the tile with those three changes made by hand,
  but a sign-off bench may not read inside.
  None of the six is proven equivalent. One branch is not covered
  (rtl/bfn_sequencer.sv:497, a read pointer value that the pointer's count
  from 0 to 2 never reaches).
- Of 27 hand mutants of the symbol patch's lines, each run through the whole
  testbench, 21 fail it. The six that survive are argued equivalent, not
  proved: ``>=`` for ``>`` at 3456, the lost start without ``synced``,
  ``remaining`` and ``lost_pending`` kept while the link is down, and the
  zero after a lost start without ``sym_normal`` (runs/eco-symbol.rst).
  ``test=symbol_len`` checks its 3456-subcarrier symbols against the
  bench's own arithmetic, not against case files of the model.
- An extra ``up_sym`` of a newer index pairs up to SYMBOL_LEN - 1
  subcarriers with the wrong upstream ones, a lost marker after an upstream
  symbol shorter than SYMBOL_LEN can still make the local input wait up to
  that symbol's length, and an upstream symbol longer than SYMBOL_LEN (a
  neighbour set longer) costs a symbol. The interface specification states
  each outcome and the order in which software changes SYMBOL_LEN on a
  running chain (design review, row M3). None is mended.
- Hand mutations of the restart patch's own lines, each run through the
  whole restart testbench, are all caught: dropping the admission-cycle
  gate, ``>`` for ``>=`` at the prestart limit, dropping the index rule, and
  counting SYMBOL_LEN 0 as short. The last three change no sum at the ports,
  and only the testbench's count of the words held before the first
  admission, taken from the credits, tells them apart. The first is caught
  only where a restart is admitted in the very cycle in which the limit is
  reached, which the sweep of eight offsets reaches on every seed tried (6).
  The over-limit restart cases run at 12 tiles only in a build of that size
  made by hand (``scripts/sim_odd_tiles.sh`` builds the frozen sources).
- Flat timing takes one reference register for each clock at both corners,
  where sign-off picks one for each corner, and times the top with the
  parasitics of its own layout rather than sign-off's extraction, whose clock
  arrives about 5 ps later. It finds a port class whose budgets went unread,
  but not a single port of a class.
- The drc deck runs on a sample of the top: 286 of its 1,426 windows a
  run. Four draws on the layout before the link input ECO (signoff-top-4
  and seeds 2 to 4, runs/signoff-top-drc-seeds.rst) and the release run's
  draw on the layout after it (signoff-top-6) pass, and so does the same default draw
  on the ECO's layouts (signoff-restart-3, signoff-symbol-2);
  how much of the die they cover together was not counted.
- Power (144.9 mW at TT in the workload) and IR drop are estimates. The
  SRAMs' power is only the specification's 8 mW for each 256x256 macro and
  5 mW for each 256x128 macro, since their views carry none, and glitch
  power is left out. The power check scales those figures by each macro's
  accesses, with no leakage floor and reads and writes taken as equal.
  With the ECO the receiver is synchronized before the first admission in
  the workload and partial-load runs, by the new rule rather than the runs'
  start order: 45 complete upstream subcarriers wait at the slot start, and
  each alignment SRAM is selected in about a quarter of the cycles of both
  windows, so partial load now counts the alignment buffer at its working
  rate (25.5% with the SRAMs, against 11.5% in release 1.0).
- Sign-off's comparison of the tile's netlist with its RTL rests 384 of
  5,543 compare points (bits of the product registers) on 20,000 random
  cycles rather than a proof. The equivalence check in CI proves the tile's
  netlist after global placement equal to the RTL with ``scan_en`` at 0.
