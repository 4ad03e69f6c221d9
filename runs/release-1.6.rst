Release 1.6: make signoff from a clean clone
============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone of
834bba8 placed beside the lock folder, with an empty build folder and an
empty HOME. CI (``.ci/run`` on clean clones of 834bba8 and 453b753) and the
bench, coverage and mutant runs of ``sync_race_gaps`` in the development
build ran beside it. It rebuilt the tile, the repaired top, both grade
levels, the derivative and both low-power levels from the committed
sources, with the hand-off views and the power checks of each top, and ran
the sign-off command under the release bars one level after another, with
the project's own checks on the four tops beside them.

The first five sign-off runs passed, and every figure that the record check
holds equalled the row that the whole ``--record`` runs wrote::

    SIGNOFF PASS beam_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rumonge_bfn_repair: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS beam_tile_1200mhz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rumonge_bfn_1200mhz: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS rumonge_bfn_b12: 31 passed; not applicable: frozen, antenna, faults

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 30

   * - level
     - setup at SS, hold at FF
     - timed endpoints
     - other figures
   * - ``beam_tile``
     - +32.4, +12.2 ps
     - 9,328
     - 3.56 mW
   * - ``rumonge_bfn_repair``
     - +15.5, +6.5 ps
     - 29,749
     - 144.90 mW, IR 2.06%, 140.61 subcarriers per us
   * - ``beam_tile_1200mhz``
     - +37.2, +12.2 ps
     - 9,328
     - 3.88 mW
   * - ``rumonge_bfn_1200mhz``
     - +17.9, +0.9 ps
     - 29,749
     - 151.96 mW, IR 2.12%, 150.06 subcarriers per us
   * - ``rumonge_bfn_b12``
     - +34.5, +9.6 ps
     - 27,738
     - 128.75 mW, IR 2.14%, 140.61 subcarriers per us

The run was stopped after 3 hours 4 minutes, during the low-power tile's
sign-off, because the low-power levels in its build folder were not the
version's. ``make all`` built both low-power levels correctly (the tile
with 12,007 cells from synthesis), but the hand-off target that follows
reached the stages of both levels through the checks' make, which did not
pass the version's tile RTL or its price on power. The stages saw new inputs
and built both levels again: the tile from the plain tile RTL (9,131 cells,
no weight load gate) and the top without the price on power. The power
check and ``make checks-lp`` then ran on those levels::

    CHECK clock_gating PASS 94.4% of 33532 flops behind clock gates in rumonge_bfn (rumonge_bfn 83.1%, beam_tile 96.1%)
    CHECK idle_power PASS 5.5% of full load on standard cells (5.480 of 100.415 mW), ...

The tiles' share of full load was 86.263 mW against 79.797 mW for the
version's tile, and only 96.1% of the tile's flops were behind clock gates
(99.8% with the weight load gate). The other levels' hand-off targets pass
the same settings as their builds, and their stages stayed up to date.

Commit fa3aaea gives the checks' make the version's settings and adds
``check-load-gate-lp`` to ``make checks-lp``. It fails on the tile that this
run built (``CHECK load_gate_lp FAIL ... has no weight load gate``). The
clone was brought to fa3aaea, and ``make lp``, ``make handoff-lp checks-lp
test-check-load-gate-lp`` and the two low-power sign-off runs under the
release bars were run in the same build folder, in 34 minutes 33 seconds.
Both levels were built again with the version's settings (the tile with
12,007 cells from synthesis), the checks passed, and ``make
test-check-load-gate-lp`` saw the new check fail on the tile's netlist with
the gate taken out::

    CHECK clock_gating PASS 97.6% of 33532 flops behind clock gates in rumonge_bfn (rumonge_bfn 83.1%, beam_tile 99.8%)
    CHECK idle_power PASS 3.9% of full load on standard cells (3.624 of 93.753 mW), 2.5% with the SRAMs (3.624 of 145.753 mW), ...
    CHECK partial_load_power PASS 24.7% of full load with the SRAMs (35.975 of 145.753 mW), 16.8% on standard cells alone (15.735 of 93.753 mW), ...
    CHECK flat_timing_func PASS between registers: setup SS 21.4 ps, FF 421.5 ps, hold SS 30.8 ps, FF 12.3 ps, port paths: setup SS 20.6 ps, hold FF 6.3 ps
    CHECK load_gate_lp PASS build/lp/beam_tile/final.v holds the weight load gate
    check_expect_fail: load_gate_lp failed as it must: CHECK load_gate_lp FAIL build/lp/checks/tests/load_gate/no_gate.v has no weight load gate (u_load_gate), so it was built without eco/lp

The low-power tile passed and the top failed on its power goal alone. Under
the release bars a goal that ``tb/pending`` lists as open fails, where the
``--record`` run ended open. The record check held every figure of both
levels to their rows (the top's 21 of 21)::

    SIGNOFF PASS beam_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rumonge_bfn_lp (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, faults
        fail cell_power_mw: 9.6923 (at most 9.4) [open: the top's own cells draw 9.69 mW at full load against the 9.4 mW goal ...]

The tile gave +31.2 ps and +11.7 ps at 3.119 mW, and the top +28.9 ps and
+2.4 ps, 136.92 mW and IR 2.05%.

Every own check on the other three tops passed with the figures of the
``--record`` builds: the repaired top (idle 6.2%, partial load 25.5%, flat
port paths +13.1 ps and +9.6 ps, gating 94.4%), the grade (SLVT 9.5%, idle
6.0%, partial load 24.9%, flat port paths +18.2 ps and +0.6 ps) and the
derivative (idle 7.0%, partial load 28.3%, flat port paths +37.3 ps and
+11.1 ps).

``make manifest-1.6`` then wrote runs/manifest-1.6.txt from this build
folder (55 views of every level, the low-power ones after the second
build), and ``make compare-1.6`` found all 55 equal (``CHECK manifest_1.6
PASS 55 views equal runs/manifest-1.6.txt``). ``make compare-1.6
THREADS=8`` in a second, empty build folder at f4b2cc4 rebuilt every level
and found the same 55 views equal.

Not run here: ``make test-checks`` and ``make test-project-checks`` other
than ``make test-check-load-gate-lp``; the sign-off command on releases 1.0,
1.1 and 1.2 (``make signoff-top``, ``make signoff-restart``, ``make
signoff-symbol``); the comparison of releases 1.0 to 1.4 with their
manifests. The first five sign-off runs read the bench of 834bba8, without
``sync_race_gaps``, and the two low-power runs the bench of fa3aaea, with
it. ``make signoff`` has not run from start to end on one commit.

The low-power top built again at f94f650
----------------------------------------

After this run the low-power top was built again at f94f650 (lp-r3, runs
low-power-repair-steps.rst), with timing repair that keeps each cell's
threshold voltage and, behind the clock tree and on global routes, changes
only failing paths. ``make compare-1.6 THREADS=8`` in the development
build folder, after the change, rebuilt every level and found 49 of the 55
views equal and the low-power top's netlist, GDS, Liberty views and
parasitics different, as the change intended; its LEF was equal. ``make
manifest-1.6`` wrote those six views again from that build. lp-r3 ran the
whole sign-off command with ``--record`` (SIGNOFF OPEN, 29 passed, 9.425
mW of own cells) and ``make checks-lp`` passed, but no run under the
release bars has read it, and ``make signoff`` has still not run from
start to end on one commit.

make signoff on one commit, 18a7edc
-----------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran from start to end
on a clean clone of 18a7edc, which was placed beside the lock folder and
had an empty build folder and an empty HOME. It started at 18:01 and built
every level from the committed sources. This build includes lp-r3. The run
then ran the sign-off command under the release bars, one level after
another, with the own checks and the manifest comparison beside it::

    SIGNOFF PASS beam_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rumonge_bfn_repair: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS beam_tile_1200mhz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rumonge_bfn_1200mhz: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS rumonge_bfn_b12: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS beam_tile_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rumonge_bfn_lp (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, faults
        fail cell_power_mw: 9.4247 (at most 9.4) [open: the top's own cells draw 9.42 mW ...]

Each record check passed, so every figure lay within 2% of its row in
runs/signoff.csv. The setup at SS and hold at FF of each level were:

- the tile: +32.4 and +12.2 ps
- the repaired top: +15.5 and +6.5 ps
- the grade's tile: +37.2 and +12.2 ps
- the grade's top: +17.9 and +0.9 ps
- the derivative: +34.5 and +9.6 ps
- the low-power tile: +31.2 and +11.7 ps
- the low-power top: +35.2 and +3.3 ps, failing its power goal alone, which the release bars fail because it is listed as open

The run ended at 21:14 after 11,593 s, and make exited with 2 on signoff-lp alone.

The own checks passed on all four tops (``make checks-repair``,
``checks-1200mhz``, ``checks-b12`` and ``checks-lp``), with the figures of
the ``--record`` builds. The low-power top read 93.406 mW of standard cells
at full load, and its flat port paths gave +34.2 ps of setup and +6.2 ps of
hold. ``make compare-1.6`` gave ``CHECK manifest_1.6 PASS 55 views equal
runs/manifest-1.6.txt``.

Not run here:

- ``make test-checks`` and ``make test-project-checks``.
- The sign-off command on releases 1.0, 1.1 and 1.2.
- The comparison of releases 1.0 to 1.4 with their manifests.
