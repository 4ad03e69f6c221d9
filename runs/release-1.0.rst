Release 1.0: make signoff from a clean clone
============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone of
4160260 with an empty build folder and an empty HOME, beside nothing else
but a CI run in its first ten minutes. It rebuilt both levels from the RTL
to GDS, the top's link input ECO included, built the hand-off views, ran the
sign-off command on each level under the release bars, and ran the
project's own checks. It took 50 minutes 30 seconds and ended with status 0.
The tile and top netlists it built are byte for byte those of the
development build, and so are its hand-off timing reports.

Verdicts::

    SIGNOFF PASS beam_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rumonge_bfn: 30 passed; not applicable: lock, frozen, antenna, faults

These are signoff-tile-7 and signoff-top-6. The clone stood where no lock
folder is beside it, so the lock check had nothing to compare there;
``signoff lock`` in the project's own checkout gave LOCK PASS at the same
commit, and an earlier ``--release`` run of both levels at 189b20f, beside
the lock, passed all 28 and 31 checks. The top's record check held all 20
main figures to runs/signoff.csv, so ``--record`` was not needed: the link
input ECO moved setup by 16.3 ps, inside the 2% of the period (17.8 ps)
that a slack may move.

.. list-table::
   :header-rows: 1

   * - figure
     - beam_tile (signoff-tile-7)
     - rumonge_bfn (signoff-top-6)
   * - setup, worst at SS
     - +32.4 ps
     - +25.6 ps (``up_data[103]``; signoff-top-5 +9.3 ps)
   * - hold, worst at FF
     - +12.2 ps
     - +6.9 ps (``up_data[59]``; signoff-top-5 +7.7 ps)
   * - static IR drop
     - 0.033% VDD
     - 2.06% VDD, 0.96% VSS (estimates)
   * - mutants, all and control
     - 90% and 80% (the extra bench does not count at a release)
     - 100% and 100%
   * - coverage, lines and branches
     - (the top's bench)
     - 100% of 998, 99.68% of 313
   * - throughput and latency
     - 140.61 subcarriers/us, 19 cycles
     - 140.61 subcarriers/us, 19 cycles
   * - drc
     - pass
     - pass on 286 of 1,426 windows

The project's own checks::

    CHECK slvt_share PASS 0.0% of 205034 cells in rumonge_bfn (rumonge_bfn 0.0%, beam_tile 0.0%)
    CHECK clock_gating PASS 94.5% of 33504 flops behind clock gates in rumonge_bfn (rumonge_bfn 83.4%, beam_tile 96.1%)
    CHECK reset_x PASS 0 outputs unknown in 712 core and 134 fabric cycles from reset
    CHECK operand_hold PASS 0 toggles on masked or idle beats, 100.00% of 496768 idle tile beats held
    CHECK scan_flush_beam_tile PASS 1 chains, longest 1826 flops, 256 bits each past its length
    CHECK scan_flush_rumonge_bfn PASS 22 chains, longest 1826 flops, 256 bits each past its length
    CHECK idle_power PASS 6.4% of full load on standard cells (6.604 of 102.999 mW), 4.3% with the SRAMs
    CHECK partial_load_power PASS 11.5% of full load with the SRAMs (17.782 of 154.999 mW), 16.8% on standard cells alone
    CHECK flat_timing_func PASS between registers: setup SS 23.8 ps, FF 420.7 ps, hold SS 35.8 ps, FF 9.7 ps,
          port paths: setup SS 23.1 ps, hold FF 8.5 ps
    CHECK flat_timing_shift PASS between registers: setup SS 534.2 ps, FF 724.4 ps, hold SS 35.8 ps, FF 9.7 ps,
          port paths: setup SS 6134.4 ps, hold FF 8.5 ps

The power lines are cut at the right. Of the 50 minutes, the layout of both
levels took about two, the power check 17 (for the top's hand-off; the
checks then found it up to date), the tile's sign-off 6 and the top's 24,
most of it in drc, and the other own checks under one.

CI (``.ci/run``) passed on another clean clone of 4160260 with an empty HOME
in 659 s, most of it beside this run.

Not checked here: the tile's six clock-gate mutants and the other items that
the README lists under Open items stay as they were. The drc deck covered
286 of the top's 1,426 windows in this run.
