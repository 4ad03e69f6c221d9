Restart ECO: release 1.1 on the released top
============================================

Release 1.0 loses two symbols of upstream sums in one restart case: after a
core reset, an upstream start of symbol 0 that arrives before the antenna
input's first admission is dropped, the receiver synchronizes on symbol 1,
and if the upstream then lags, symbol 1 is discarded too. The ECO keeps such
a start, as the interface specification's link protocol now states (Before
the first admission after a core reset), so that every restart costs at most
one symbol. It was made as a functional ECO on the routed top of release
1.0 (top-route-11), with the tile as released.

Patch
-----

The patches under ``eco/restart/`` apply to a copy of the frozen sources
under ``build/restart/src``, so ``make`` still rebuilds release 1.0 from the
frozen files. In brief:

- The link receiver synchronizes on the first upstream symbol start after
  link-up, of any index, also before the first admission, when SYMBOL_LEN is
  128 or more (0 counts as 3456). Below that it keeps nothing before the
  first admission, as in 1.0, because a whole slot of short symbols fits in
  the buffer.
- Before the first admission the pairing trims the buffer from its head: a
  complete head of index other than 0 goes, and the head also goes once 96
  subcarriers are complete (80 at 13 and 14 tiles, 128 at 12), so that the
  upstream keeps the credits of its round trip. Trimming stops while the
  slot start waits for its decision and in the cycle of an admission, and a
  decision made in a cycle with such a drop is void.
- Discards that decide the restart's slot start do not set ``STATUS.slip``.

No register is added or removed. The review of the plan (rows E1 to E11 of
the design review) and the testbench (rows T1 to T3) found the faults that
shaped these rules.

Cone and database edits
-----------------------

``make restart-cone`` synthesizes the patched RTL as the top was and compares
it with the 1.0 netlist endpoint by endpoint (equivalence where Yosys can
prove it, random vectors, and the support set). 100 endpoints changed: the
alignment SRAMs' selects and write enables, the receiver's position, owed
credits and synchronization state, the pairing's discard, decision and slip
registers, and the buffer's hold register and its clock gate's enable. Their
resynthesized fan-in cones hold 815 cells and 819 nets, reading 257 nets of
the start.

``make restart-eco`` (``flow/top/restart.tcl``) then works on 1.0's routed
database after its link input step: it removes the old cones, splices in the
new ones with the registers keeping their names, removes the 560 cells that
no longer drive anything, places the new cells in the gaps with every start
cell locked, repairs only the new cells, runs one repair round at global
route, judges the result there, and routes only the nets whose pins changed.
Fill, extraction, GDS and views follow the main flow. The added cells are
named ``eco_restart_*``, and ``eco-restart.png`` marks them: they lie along
the spine between the tiles and the alignment SRAMs, beside the link pins.

.. list-table::
   :header-rows: 1

   * - stage (flow timer)
     - setup at SS (ps)
     - hold at FF (ps)
   * - new cells placed, before repair
     - -1,929.5
     - +7.5
   * - first global route
     - -13.7
     - +6.9
   * - global route after the repair round (the gate)
     - +22.7
     - +7.1
   * - detailed route, no router violations
     - +23.9
     - +6.9

The placed figure is the cone's unbuffered wires before any sizing; the
repair of the new cells closed it, and global route was judged at +22.7 ps
before detailed routing began.

Sign-off's frozen check and goals, against bounds derived in the
configuration from the cone:

.. list-table::
   :header-rows: 1

   * - figure
     - measured (signoff-restart-3)
     - goal
     - bound from
   * - cells added
     - 1,443
     - at most 1,891
     - every cone cell, and one buffer for each net that the cone drives or
       reads (815 + 819 + 257)
   * - cells removed
     - 560
     - at most 1,030
     - the start's cone cells of the 100 endpoints
   * - cells resized
     - 0
     - (not bounded)
     -
   * - cells moved
     - 0
     - at most 0
     - every start cell locked
   * - nets rerouted
     - 2,591
     - at most 3,528
     - three for each net that gains or loses a pin (3 x 1,176)

The frozen table keeps ports, pins, pin order, outline, placement and the
clock tree, each with 0 changes; the 560 removed cells stand under except,
with their reason, as ``make restart-eco`` writes them.

Timing by class
---------------

Worst slack of each endpoint class at sign-off, setup at SS and hold at FF,
from ``scripts/timing_classes.py`` on signoff-top-8 (1.0) and
signoff-restart-3 (1.1). The ECO endpoints are the 100 changed ones.

.. list-table::
   :header-rows: 1

   * - class
     - 1.0 setup
     - 1.0 hold
     - 1.1 setup
     - 1.1 hold
   * - restart ECO endpoints
     - 63.1
     - 13.4
     - 62.0
     - 14.6
   * - link inputs
     - 25.6
     - 6.9
     - 24.7
     - 7.2
   * - link outputs
     - 77.2
     - 55.5
     - 81.6
     - 55.3
   * - SRAM inputs
     - 126.4
     - 17.4
     - 126.4
     - 22.5
   * - other register paths
     - 84.4
     - 9.6
     - 72.1
     - 9.7
   * - AHB
     - 1,392.9
     - 7.8
     - 1,393.5
     - 9.5
   * - resets
     - 389.4
     -
     - 239.1
     -
   * - antenna input, crossings, SRAM reads, scan, spine and tiles
     - within 1.1 ps of 1.0
     -
     -
     -

The link inputs stay the worst class, 0.9 ps under 1.0 at setup. The reset
class fell from 389 to 239 ps, with margin; the paths behind either change
were not traced.

Verdicts
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone of
a0d1953, beside the lock folder, with an empty build folder and an
empty HOME, rebuilt the tile, the top of 1.0 and the ECO, and ran the
sign-off command on all three and the own checks on the ECO's layout in
78 minutes 9 seconds, with CI running beside it for its first 15
minutes::

    SIGNOFF PASS beam_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rumonge_bfn: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS rumonge_bfn_restart: 32 passed; not applicable: antenna, faults

These are signoff-tile-9, signoff-top-8 and signoff-restart-3. The lock
check compared and passed in all three, and the ECO's record check held its
18 figures to ``runs/signoff.csv``. In the ECO's run every check passed,
frozen, goals, equiv, rtl, bench (16 of 16), coverage (100% of 998 lines,
314 of 315 branches), mutants (30 of 30, control 20 of 20), gatesim, lvs, ir
and drc among them. Its figures equal those of the first run below but for
the bench's longest run (45,784 cycles against 41,047), which the added
restart cases lengthen; the ECO's netlist is the same byte for byte.

A first such run, at d595601, passed every check of all three but the ECO's
record check (signoff-tile-8, signoff-top-7, signoff-restart-1)::

    SIGNOFF FAIL rumonge_bfn_restart (not signed off): 31 passed; failed: record; not applicable: antenna, faults
            error run: runs/signoff.csv has no row for rumonge_bfn_restart: run once with --record, and commit it

The configuration was new, so ``runs/signoff.csv`` had no row for it. A run
of its own with ``--record`` and without the release bars
(signoff-restart-2, SIGNOFF PASS) wrote its 18 figures, which were
committed. Release 1.0's top lib built in these runs equals the 1.0
manifest's checksum (``rumonge_bfn_ss.lib``, bb715c4d).

Equivalence of the ECO's netlist with the patched RTL, with ``scan_en`` at
0 (``make restart-equivalence``)::

    equivalence: rumonge_bfn netlist equals its RTL

The project's own checks on the ECO's layout (``make checks-restart``), cut
at the right::

    CHECK slvt_share PASS 0.0% of 205917 cells in rumonge_bfn (rumonge_bfn 0.0%, beam_tile 0.0%)
    CHECK clock_gating PASS 94.5% of 33504 flops behind clock gates in rumonge_bfn (rumonge_bfn 83.4%, ...
    CHECK reset_x PASS 0 outputs unknown in 712 core and 134 fabric cycles from reset
    CHECK operand_hold PASS 0 toggles on masked or idle beats, 100.00% of 506208 idle tile beats held
    CHECK scan_flush_beam_tile PASS 1 chains, longest 1826 flops, 256 bits each past its length
    CHECK scan_flush_rumonge_bfn PASS 22 chains, longest 1826 flops, 256 bits each past its length
    CHECK idle_power PASS 6.3% of full load on standard cells (6.629 of 104.548 mW), 4.2% with the SRAMs ...
    CHECK partial_load_power PASS 25.5% of full load with the SRAMs (39.940 of 156.548 mW), 18.8% on ...
    CHECK flat_timing_func PASS between registers: setup SS 23.8 ps, FF 420.7 ps, hold SS 35.8 ps, FF 10.5 ps,
          port paths: setup SS 23.7 ps, hold FF 9.6 ps
    CHECK flat_timing_shift PASS between registers: setup SS 534.0 ps, FF 724.3 ps, hold SS 35.8 ps, FF 10.5 ps,
          port paths: setup SS 6073.9 ps, hold FF 9.6 ps
    CHECK floorplan_rumonge_bfn PASS die 455.274 x 303.48 um, 46.7% of the core, 274 ports, registers at
          most 28.6 um from their pins, 22 chains

The restart runs of the testbench, from the bench logs of signoff-restart-3::

    restart with the upstream slot start first, then lagging at symbol 1: 0 of symbols 37 to 39 lost upstream sums
    restart with 120 upstream subcarriers ahead, prestart limit 96, link delay 96: 1 of symbols 12 to 14 lost ...
    upstream link down and up while the rest of a symbol was discarded: 0 of symbols 22 to 24 lost upstream sums
    restart with up_sym lost on its symbol 1: 1 of symbols 19 to 21 lost upstream sums 20 (24 zero, 0 wrong)

The first line is the case that lost two symbols in 1.0 (``test=core_reset``).
In the workload and partial-load runs the receiver is now synchronized by the
new rule before the first admission: 45 complete upstream subcarriers are
held when the slot start is taken, and each alignment SRAM is selected in
about a quarter of the window's cycles in both runs (530 of 2,124 cycles in
the workload window, 6,892 of 27,575 at partial load), where 1.0 left the
buffer busy in 443 of 2,123 cycles and idle at partial load. Partial load
rose from 11.5% to 25.5% of full load with the SRAMs, under the 35% target.

Not checked
-----------

- The lost-``up_sym`` stall (row E2) stays as in 1.0: a whole upstream
  symbol can pass before the local input pairs again.
- The drc deck ran on 286 of the die's 1,426 windows, one draw.
- Power and IR drop stay estimates, as for 1.0.
- Hand mutations of the patch's own lines were each run through the whole
  testbench. Four survived the first bench (the admission-cycle gate, ``>``
  for ``>=`` at the limit, the index rule, and SYMBOL_LEN 0 as short); the
  bench now counts the words held before the first admission and sweeps
  the admission across the limit, and all four fail it. Sign-off's own
  mutants draw over the whole design, not over the patch.
- The over-limit cases at 12 tiles run only in a build of that size made by
  hand.
- SYMBOL_LEN 0 does not act as 3456 in the frozen sequencer (README, Open
  items); the testbench runs no symbol at that setting.
- Only the top's lib of 1.0 was compared with the 1.0 manifest's checksum
  (bb715c4d, equal); its GDS differs only in the library's creation date in
  the GDS header, and the tile's views were built once and shared by both
  releases.
