Release 1.3: make signoff from a clean clone
============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone of
b1d0361 placed beside the lock folder, with an empty build folder and an
empty HOME. CI (``.ci/run`` on a clean clone of 2bc328c) and one power check
in the development build ran beside it for its first 25 minutes. It rebuilt
the tile, releases 1.0, 1.1 and 1.2 and both levels of the 1.2 GHz grade
from the committed sources, built the hand-off views of 1.2 and of the
grade, compared the views of 1.0, 1.1 and 1.2 with their manifests, ran the
sign-off command under the release bars on the tile, the symbol ECO and both
grade levels one after another, and ran the project's own checks on the
layouts of 1.2 and of the grade beside them. It took 111 minutes 10 seconds
and ended with status 0::

    signoff: signoff-tile signoff-symbol signoff-tile-1200mhz signoff-1200mhz compare-1.0 compare-1.1 compare-1.2 checks-symbol checks-1200mhz passed
    exit 0 after 6670 s

Verdicts::

    CHECK manifest_1.0 PASS 16 views equal runs/manifest-1.0.txt
    CHECK manifest_1.1 PASS 16 views equal runs/manifest-1.1.txt
    CHECK manifest_1.2 PASS 16 views equal runs/manifest-1.2.txt
    SIGNOFF PASS beam_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rumonge_bfn_symbol: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS beam_tile_1200mhz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rumonge_bfn_1200mhz: 31 passed; not applicable: frozen, antenna, faults

The lock check passed in each run, and the record check held every main
figure of each level to runs/signoff.csv (19 or 20 figures a level). The
rows of the two grade levels were written by the whole runs with
``--record`` (beam_tile_1200mhz and rumonge_bfn_1200mhz of the development
build), and the release run's figures equal them::

    figures: ... bench_subcarriers_per_us=150.06 bench_latency_cycles=19 ... power_mw=3.8775 period_ns=0.833 setup_slack_ns=0.037165 hold_slack_ns=0.012242 ...
    figures: ... bench_subcarriers_per_us=150.06 bench_latency_cycles=19 ... power_mw=152.01 period_ns=0.833 setup_slack_ns=0.017284 hold_slack_ns=0.000223 ...

The first line is the grade's tile and the second its top. The tile of
1.125 GHz gave +32.4 ps and +12.2 ps and the symbol ECO +24.5 ps and
+7.3 ps, as at release 1.2.

The project's own checks on the grade's layouts::

    CHECK floorplan_beam_tile PASS die 62.802 x 41.85 um, 62.8% of the core, 1 chain
    CHECK floorplan_rumonge_bfn PASS die 455.274 x 303.48 um, 46.7% of the core, 274 ports, registers at most 37.0 um from their pins, 22 chains
    CHECK lef_beam_tile PASS 62.802 x 41.85 um, CLASS BLOCK, 210 pins and 290 port shapes as in build/beam_tile/beam_tile.lef
    CHECK lef_rumonge_bfn PASS 455.274 x 303.48 um, CLASS BLOCK, 490 pins and 740 port shapes as in build/symbol/rumonge_bfn/rumonge_bfn.lef
    CHECK slvt_share PASS 9.4% of 212001 cells in rumonge_bfn (rumonge_bfn 7.7%, beam_tile 9.7%)
    CHECK clock_gating PASS 94.5% of 33525 flops behind clock gates in rumonge_bfn (rumonge_bfn 83.2%, beam_tile 96.1%)
    CHECK reset_x PASS 0 outputs unknown in 712 core and 134 fabric cycles from reset
    CHECK operand_hold PASS 0 toggles on masked or idle beats, 100.00% of 511520 idle tile beats held
    CHECK scan_flush_beam_tile PASS 1 chains, longest 1826 flops, 256 bits each past its length
    CHECK scan_flush_rumonge_bfn PASS 22 chains, longest 1826 flops, 256 bits each past its length
    CHECK idle_power PASS 6.1% of full load on standard cells (7.042 of 115.494 mW), 4.2% with the SRAMs (7.042 of 167.494 mW), estimates, ...
    CHECK partial_load_power PASS 24.9% of full load with the SRAMs (41.633 of 167.494 mW), 18.5% on standard cells alone (21.384 of 115.494 mW), estimates, ...
    CHECK flat_timing_func PASS between registers: setup SS 28.0 ps, FF 387.0 ps, hold SS 18.1 ps, FF 6.0 ps, port paths: setup SS 17.3 ps, hold FF 2.5 ps
    CHECK flat_timing_shift PASS between registers: setup SS 442.6 ps, FF 645.8 ps, hold SS 18.1 ps, FF 6.0 ps, port paths: setup SS 6041.6 ps, hold FF 2.5 ps

Every own check on release 1.2's layout passed with the figures of release
1.2 (SLVT 0.0%, gating 94.5%, idle 6.4%, partial load 25.6%, flat port
paths +22.9 ps and +9.6 ps).

Not run here: ``make test-checks`` and ``make test-project-checks`` (the bad
inputs of the own checks), which ran in the development build, and the
sign-off command on releases 1.0 and 1.1 (``make signoff-top``, ``make
signoff-restart``), whose views the manifests hold equal instead. Commits
after b1d0361 change only documents and records.
