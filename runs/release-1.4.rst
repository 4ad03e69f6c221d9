Release 1.4: make signoff from a clean clone
============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone of
60bca95 placed beside the lock folder, with an empty build folder and an
empty HOME. CI (``.ci/run`` on a clean clone of the same commit) ran beside
it for its first 21 minutes, and an equivalence run and the bad-input tests
of the derivative's checks in the development build for its first hour. It
rebuilt the tile, releases 1.0, 1.1 and 1.2, both levels of the 1.2 GHz
grade and the 12-beam derivative from the committed sources, built the
hand-off views of 1.2, the grade and the derivative, compared the views of
1.0 to 1.3 with their manifests, ran the sign-off command under the release
bars on the tile, the symbol ECO, both grade levels and the derivative one
after another, and ran the project's own checks on the layouts of 1.2, the
grade and the derivative beside them. It took 159 minutes 9 seconds and ended with status 0::

    signoff: signoff-tile signoff-symbol signoff-tile-1200mhz signoff-1200mhz signoff-b12 compare-1.0 compare-1.1 compare-1.2 compare-1.3 checks-symbol checks-1200mhz checks-b12 passed
    rc=0 seconds=9549

Verdicts::

    CHECK manifest_1.0 PASS 16 views equal runs/manifest-1.0.txt
    CHECK manifest_1.1 PASS 16 views equal runs/manifest-1.1.txt
    CHECK manifest_1.2 PASS 16 views equal runs/manifest-1.2.txt
    CHECK manifest_1.3 PASS 16 views equal runs/manifest-1.3.txt
    SIGNOFF PASS beam_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rumonge_bfn_symbol: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS beam_tile_1200mhz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rumonge_bfn_1200mhz: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS rumonge_bfn_b12: 31 passed; not applicable: frozen, antenna, faults

The views of 1.0 to 1.3 came out equal to their manifests after the shared
flow scripts changed for the derivative (a settings suffix for a variant,
the top's name from the level, the trunk buffers' orientation, the trunk
step, the M9 offset and bump shift as settings, the ECO's marker moves and
the spare-cell hook), so those changes leave every earlier release as it
was. The lock check passed in each run. The record check held all 18 main
figures of the derivative to the row that the whole ``--record`` run wrote
(60bca95), and the release run's figures equal it::

    figures: ... bench_subcarriers_per_us=140.61 bench_latency_cycles=17 ... synth_cells=12108 die_area_um2=1.0116e+05 ... power_mw=128.97 period_ns=0.889 setup_slack_ns=0.029432 hold_slack_ns=0.005017 ...

The other levels gave the figures of release 1.3: the tile +32.4 ps and
+12.2 ps, the symbol ECO +24.5 ps and +7.3 ps, the grade's tile +37.2 ps
and +12.2 ps, and the grade's top +17.3 ps and +0.2 ps.

The project's own checks on the derivative's layout::

    CHECK floorplan_rumonge_bfn_b12 PASS die 389.448 x 259.74 um, 53.0% of the core, 274 ports, registers at most 31.6 um from their pins, 18 chains, 38 spare clusters, registers at most 52.8 um from a spare flop
    CHECK slvt_share PASS 0.0% of 158751 cells in rumonge_bfn_b12 (rumonge_bfn_b12 0.0%, beam_tile 0.0%)
    CHECK clock_gating PASS 94.0% of 26048 flops behind clock gates in rumonge_bfn_b12 (rumonge_bfn_b12 82.8%, beam_tile 96.1%), 38 spare flops left out
    CHECK reset_x PASS 0 outputs unknown in 712 core and 134 fabric cycles from reset
    CHECK operand_hold PASS 0 toggles on masked or idle beats, 100.00% of 372900 idle tile beats held
    CHECK scan_flush_beam_tile PASS 1 chains, longest 1826 flops, 256 bits each past its length
    CHECK scan_flush_rumonge_bfn_b12 PASS 18 chains, longest 1826 flops, 256 bits each past its length
    CHECK idle_power PASS 6.9% of full load on standard cells (5.486 of 79.055 mW), 4.2% with the SRAMs (5.486 of 131.055 mW), estimates, ...
    CHECK partial_load_power PASS 28.4% of full load with the SRAMs (37.252 of 131.055 mW), 21.5% on standard cells alone (16.957 of 79.055 mW), estimates, ...
    CHECK flat_timing_func PASS between registers: setup SS 23.8 ps, FF 420.7 ps, hold SS 35.8 ps, FF 7.9 ps, port paths: setup SS 26.5 ps, hold FF 7.9 ps
    CHECK flat_timing_shift PASS between registers: setup SS 547.0 ps, FF 729.1 ps, hold SS 35.8 ps, FF 7.9 ps, port paths: setup SS 6243.5 ps, hold FF 7.9 ps

Every own check on the layouts of 1.2 and of the grade passed with the
figures of release 1.3 (1.2: SLVT 0.0%, gating 94.5%, idle 6.4%, partial
load 25.6%, flat port paths +22.9 ps and +9.6 ps; grade: SLVT 9.4%, idle
6.1%, partial load 24.9%, flat port paths +17.3 ps and +2.5 ps). The
operand-hold check on 1.2 counted 506,208 idle tile beats, all held.

Not run here: ``make test-checks`` and ``make test-project-checks`` (the
bad inputs of the own checks; ``make test-checks-b12`` ran in the
development build on the same layout and passed), the sign-off command on
releases 1.0 and 1.1 (``make signoff-top``, ``make signoff-restart``), whose
views the manifests hold equal instead, and ``make b12-equivalence``, which
gives no answer (README, Open items). Commits after 60bca95 add the
b12-equivalence target, which ``make signoff`` does not run, and documents
and records.
