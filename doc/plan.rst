rumonge-bfn plan
================

rumonge-bfn is the uplink beam-domain reduction node of a daisy-chained
massive-MIMO radio unit. Each radio unit carries one node on its front-end
ASIC, and four nodes in a chain serve 64 antennas and 16 beams. A node takes
the frequency-domain samples of its own 16 antennas, forms one weighted sum per
beam, adds the partial sums that the upstream node sends, and passes the
result downstream. The last node's output is the beam-domain signal of all 64
antennas. We harden it on ASAP7 at 1.125 GHz (SS, 0.63 V, 100 C) as the top
level ``rumonge_bfn`` with one hardened partition, ``beam_tile``, placed
``NUM_TILES`` times. The ports, registers, link protocol and resets are in the
rumonge-bfn interface specification, and the bit-exact arithmetic is in the
reference model (``model/bfn_model.py``).

Function
--------

A subcarrier arrives as eight 64-bit beats, two antennas per beat, 16-bit I
and Q each. Every tile holds the Q1.15 weights of its beam for the current PRB
group, multiplies both antennas of a beat by their weights, adds the two
complex products and accumulates eight beats in 38-bit I and Q accumulators.
Each product fits 33 bits, so 16 of them fit 37. The sum is rounded half-up
by adding 32 and shifting right arithmetically by six, which leaves 32 bits.
The largest rounded value is 2^29, so the rounding never overflows and needs
no saturation. For example, an accumulator of 32 gives 1 and one of -32 gives
0, and -96 gives -1.

The node then adds its beam sum to the matching upstream sum with signed
saturation at 32 bits. A masked beam, and every beam in a subcarrier of an
inactive PRB group, adds zero, so the upstream value passes unchanged. The
first node of a chain is set to chain-head mode and takes its upstream sums as
zero. Results go out on the downstream link as 128-bit words of two beams,
``NUM_PAIRS`` words per subcarrier (8 at 16 tiles).

Weights come in 32 sets, one for each of the 16 PRB groups of 18 PRBs (216
subcarriers) in each of two slot banks. Software writes the bank that is not in
use over AHB-Lite and selects the bank for the next slot. The weight loader
fills every tile's shadow register with the next group's weights while the
current group runs, 64 bits per cycle to one tile at a time, 128 cycles for a
whole set. At the first subcarrier of the new group the shadow register becomes
active. The first group of the next symbol is loaded during the last group of
the current one. A slot start that switches banks, or a symbol that ends early,
makes the first beat wait about 130 cycles in the input register while group 0
is reloaded.

One subcarrier takes eight cycles, so the node handles 140.6 M subcarriers/s.
A 100 MHz carrier at 30 kHz spacing needs 3276 subcarriers in each of 28,000
symbols per second, 91.7 M/s, so the node has a margin of about 50% for gaps
and reloads.

Upstream partial sums wait in the alignment buffer, which covers up to 128
subcarriers of skew between the nodes. Every upstream subcarrier carries the
symbol-start flag and symbol index of its symbol, and the node pairs each of
its own subcarriers with an upstream one only when both carry the same index
and agree on whether they start the symbol. The check runs at every
subcarrier, so a missing upstream subcarrier costs one subcarrier, an extra
one costs nothing, and a lost symbol marker costs one symbol, never more.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - unit
     - level
     - contents
   * - beam tile
     - ``beam_tile``
     - input registers, weight select, two complex multipliers in two stages,
       38-bit accumulators, rounding, result register, 512-bit shadow and
       512-bit active weight registers, clock gates
   * - antenna input and sequencer
     - top, west end
     - input register and admission, beat, subcarrier, group, symbol and slot
       counters, restart at ``ant_slot``
   * - broadcast
     - top, spine
     - pipeline registers that fan samples, weights and tile controls out
   * - weight store
     - top, west end
     - four ``fakeram7_256x256``, the loader, the AHB row crossing
   * - alignment buffer
     - top, east end
     - four ``fakeram_256x128`` as a 1024-word FIFO with one write and one read
       per cycle, symbol tags, pairing, credit return
   * - collection
     - top, east end
     - result select in beam-pair order, saturating add, downstream registers,
       credit counter
   * - control
     - top, south band
     - AHB-Lite slave and register file on ``fabric_clk``, crossings, resets
   * - wrappers
     - both
     - SRAMs, clock gates, two-flop synchronizers, reset synchronizers

The alignment SRAMs form two banks of 256-bit double words. Writes gather two
upstream words and use even cycles, reads fetch two words and use odd cycles,
so a write and a read never meet on a bank. Each subcarrier starts on a double
word. With an odd word count (13 or 14 tiles) the last double word is half
used, and the depth given as credits drops to 896 words.

The kit's SRAM models OR a write into the old word and give X on ``rd_out``
when the macro is not selected. Each wrapper therefore has the project's own
simulation model, which overwrites and keeps read data valid only in the cycle
after a read, and every read is captured in a register in that cycle.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - cycles
   * - antenna port to input register
     - 1
   * - spine register
     - 1
   * - tile input register
     - 1
   * - weight select and first multiplier stage
     - 1
   * - second multiplier stage and complex sum
     - 1
   * - accumulation of the last beat
     - 1
   * - rounding into the result register
     - 1
   * - gather into the east end
     - 2
   * - saturating add into the downstream register
     - 1
   * - the remaining seven beam pairs, one per cycle
     - 7
   * - last antenna beat to last downstream word
     - 17

The specification allows 24 cycles, so up to seven stages can be added where
placement asks for them, in the spine or the gather. The accumulator loop
stays one cycle. A tile's result register holds its sum for at least eight
cycles, and every path is single-cycle, with no multicycle path. Admission
reserves the downstream credits and decides the upstream partner before a
subcarrier's first beat leaves the input register, so nothing after the
input register ever stalls.

Clocks and resets
-----------------

``core_clk`` (889 ps) runs the datapath and ``fabric_clk`` (4 ns) the AHB-Lite
slave, asynchronous to each other. Configuration snapshots and weight rows
cross to the core, and status crosses back, by toggle handshakes with held
data. Each reset is asserted asynchronously through its synchronizer and
released synchronously, and is carried into the other domain through a
two-flop synchronizer on both edges. The interface specification says what a
reset of each domain alone does.

Every register is a scan flop except the synchronizer stages. ASAP7's scan
flop has no asynchronous reset, so the datapath and control use synchronous
resets, and the reset synchronizer's output is ANDed into every handshake
output so that no port completes a transfer in the cycle that reset asserts.
Every clock-gate wrapper forces its enable on during reset. Scan chains stay
within one clock domain with at most about 2,000 flops each. There is one per
tile, five for the top's core logic and one for the fabric side.

Floorplan
---------

The sizes below are first estimates from the specification's cell counts.
The first synthesis came out far smaller, and the outlines that the flow now
uses are derived from it in First synthesis.

Tile
~~~~

The tile holds about 1,500 flops (1,024 weight bits, the input, product,
accumulator and result registers) at 0.36 um² each as scan flops, and about
22,500 other cells averaging 0.093 um². That is about 0.11 um² a cell, or
2,640 um² for 24,000 cells, and 4,550 um² at the specification's 58%
utilization. At 1.5:1 this is about 83 x 55 um, wider than tall. Its roughly
210 pins all sit on one long edge, the one facing the spine, at about 0.4 um
spacing on M4 and M5. It routes M1 to M5 and has its supply pins on M5.

Top
~~~

A horizontal spine, 12 um high, runs west to east through the middle of the
die. The tiles sit in four columns and four rows, two rows on each side of the
spine, with the north rows flipped so that every pin edge faces the spine. The
outer rows' pins face a 12 um channel between the two rows on their side, and
the top reaches them on M6 and M7 over the inner tile. The 12 um channels
between columns hold repeaters and the top's vertical wires.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - size (um)
     - derivation
   * - array width
     - 368
     - 4 x 83 plus three 12 um channels
   * - array height
     - 256
     - 4 x 55 plus the spine and two 12 um channels
   * - weight block
     - 77 x 170
     - 2 x 2 of 33.25 x 84 with a 10 um pin channel in the middle
   * - alignment block
     - 44 x 170
     - 2 x 2 of 16.72 x 84 with a 10 um pin channel in the middle
   * - west end
     - 100
     - weight block plus the input register, sequencer and loader
   * - east end
     - 52
     - alignment block plus collection and the link port registers
   * - die
     - 520 x 347
     - 100 + 368 + 52 wide, and 3:2

The array needs less height than the 3:2 outline gives, so bands of about
45 um above and below it are spare. The south band holds the AHB-Lite slave,
register file and crossings. The SRAM pins are all on one edge, so in each
block the west column is mirrored and both columns face the middle channel.
The weight block sits at the west end of the spine next to the antenna input,
so weights and samples start down the spine together, and the alignment block
sits at the east end between collection and the link ports.

The spine's 12 um give about 770 horizontal tracks on M2, M4 and M6 for the
sample broadcast, the tile controls and their repeaters. The per-tile weight
and result buses (about 133 wires a tile) run over the tile rows on M6, where
the busiest point of a row needs about 340 of the 860 tracks over a 55 um
tile. The outer tiles' 210 signals cross the inner tile on M7, about 16% of
its 1,300 tracks.

The antenna ports are on the west edge, both links on the east edge, and
AHB-Lite, the fabric clock and scan on the south edge. The 274 link pins sit
in the middle of the east edge, beside the alignment block, so that each link
port register can be within about 50 um of its pin. The top routes signals
on M2 to M7 and carries power on M8 and M9, with stacked vias down to the
tiles' M5 pins.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers. Inside a
port's share of the period we keep room for the setup uncertainty (27 ps),
for sign-off's allowed offset of a port register from the mean arrival (5% of
the period, 44 ps on ``core_clk`` and 200 ps on ``fabric_clk``) and for the
5% late derate on what is left.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 16 22

   * - ports
     - outside (ps)
     - inside (ps)
     - after margins (ps)
     - source
   * - link, ``up_*`` and ``dn_*``, credits and online levels included
     - 578
     - 311
     - about 225
     - specification, 65%
   * - antenna input, and ``ant_ready`` by the same rule
     - 400
     - 489
     - about 395
     - specification, with the output a plan assumption
   * - AHB-Lite
     - 1,800
     - 2,200
     - about 1,870
     - specification, 45% of 4 ns
   * - tile inputs, ``bc_*``, ``wt_*``, ``rst_n``
     - 300
     - 589
     - about 490
     - derived below
   * - tile outputs, ``res_*``
     - 450
     - 439
     - about 350
     - derived below
   * - other ports in ``func``
     - 50%
     - 50%
     -
     - specification
   * - every port in ``shift``
     - 3,000
     - 7,000
     -
     - plan assumption, 10 ns period

For a link port, 889 less 578 leaves 311 ps, and the margins leave about
225 ps, of which the flop and the port buffer take about 120 ps. So each link
port gets exactly one register next to its pin, within about 50 um, with no
logic between them. The saturating add therefore sits in the east end right
before the downstream registers, and the upstream words go through a second
register before the alignment SRAMs.

The tile's budgets follow from the top. A tile input comes from a spine
register, whose clock-to-output (about 60 ps at SS) and up to 120 um of
buffered M6 and M7 wire to an outer tile's pin (about 150 ps) take most of
300 ps. A tile output goes to a gather register in the spine, and we give it
450 ps outside because the tile's result register sits at its pins and needs
only its clock-to-output and a buffer inside. Every port has a BUFx4 (RVT)
driver and a 4 fF load, a plan assumption because the specification gives
none.

Clock structure
---------------

``core_clk`` enters on the west edge at the spine and runs on one buffered net
to the middle of the spine, about 280 um. From there a balanced tree reaches
every tile clock pin, the SRAMs and both ends, so the west antenna registers
and the east link registers see the same arrival. Sign-off allows a port
register 44 ps from the mean arrival of the top's registers, and the tree aims
at half of that. A trunk that simply ran west to east along the spine would
put the east end 200 to 290 ps after the west end, far outside that window.
The tree allows for each tile's own insertion delay as its timing view gives
it.

Each tile has one clock pin on its spine edge, a root clock gate enabled by a
registered busy flag, and fine gates on every register group with an enable.
The beam-mask and busy enables are computed one cycle ahead and registered in
the tile, next to the gates that they drive, so no top-level wire ends at a
clock gate. The SRAM clock pins hang on the register tree. ``fabric_clk``
enters on the south edge and has its own small tree in the south band. In
``shift`` both clocks run at 10 ns and ``scan_en`` opens every clock gate
through its SE pin.

Power
-----

The block has one supply pair, VDD and VSS, with no power domains, switches,
retention or isolation. The kit has no power switch cell, and the idle target
is met by clock gating alone.

The specification allows a static IR drop of 3% per rail (18.9 mV at 0.63 V).
Because the drops of the two levels add, we share it as 2.5% (15.8 mV) at the
top and 0.5% (3.2 mV) in the tile. The tile's current only has to travel from
its M5 supply pins, which cover the whole tile, down to M1, so a small share
is enough. The top carries the current of the whole die from the bumps through
M9 and M8 to the tiles, and the SRAM blocks are its worst spots. With the
specification's estimates of 8 mW per 256x256 macro and 5 mW per 256x128 macro,
the weight block draws about 2.4 W/mm² and the alignment block about
2.7 W/mm², several times the tiles.

The top is fed from C4 bump pads on M9, VDD and VSS alternating on a regular
array, with a pad of each net over each SRAM block. The power-grid script sets
the pitch. For IR analysis each pad is given to sign-off as a row of source
points along the M9 strap under it, not as one point. One point per pad forces
the pad's whole current through one via stack, and the plan review estimated
about 4.5% drop at the SRAM blocks that way against about 2.1% with the feed
along the strap. The M8 and M9 mesh is denser over both SRAM blocks.

Clock gating carries the power targets. In idle (TDD downlink slots with no
uplink symbols) ``ant_valid`` stays low, every tile's root gate is closed, the
spine registers hold and the SRAMs are not selected. What remains is the clock
trunk up to the gates, the ungated enable and synchronizer flops, the fabric
side and leakage. Under partial load (4 beams, a quarter of the PRB groups)
twelve tiles stay closed at their root gates, the four enabled tiles work only
on subcarriers of active groups and hold their multiplier operands otherwise,
and the spine holds its data registers for subcarriers in which no tile is
enabled. The alignment buffer, collection and links still run at the full
rate, because the upstream sums pass through, and they set the floor of the
partial-load figure.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - target
     - limit
     - measured by
   * - setup at SS with 5% OCV, hold at SS and FF
     - met
     - sign-off
   * - sustained throughput (``test=workload``)
     - at least 140 subcarriers/us
     - testbench
   * - latency, last antenna beat to last downstream word
     - at most 24 cycles
     - testbench
   * - SLVT share of cells
     - at most 28%
     - own script
   * - flops behind clock gates
     - at least 92%
     - own script
   * - idle standard-cell power against full load
     - at most 15%
     - own script, ``test=idle``
   * - partial-load power against full load
     - at most 35%
     - own script, ``test=partial_load``
   * - multiplier operands held in masked and idle lanes
     - held
     - own script, ``test=partial_load`` activity
   * - static IR drop, top and tile
     - 2.5% and 0.5%
     - sign-off
   * - cells, tile and top
     - 48,000 and 32,000
     - sign-off

First synthesis
---------------

The plan sizes the design at 16 tiles, 16 x 24,000 + 16,000 = 400,000 placed
cells. The first synthesis gives the real counts. ``NUM_TILES`` is then set
within 12 to 16 to come nearest 400,000 placed cells, as NUM_TILES = (400,000
- top cells) / tile cells rounded to the nearest whole tile, where the top's
count includes its per-tile broadcast and gather registers at that size. The
outlines above follow from the tile's placed area at 58%.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - figure
     - estimate
     - first synthesis
   * - tile cells
     - 24,000
     - 10,329 (RTL a3a6669), 9,131 after the weight select moved (762b260)
   * - tile flops
     - about 1,500
     - 1,763, then 1,826
   * - top cells, without the tiles
     - 16,000
     - 12,513 standard cells and 24 macros
   * - synthesized cells at 16 tiles
     - 400,000
     - 16 x 9,131 + 12,513 = 158,609
   * - NUM_TILES chosen
     - 16
     - 16, the largest that the architecture accepts
   * - tile outline at 58%
     - 83 x 55 um
     - 62.802 x 41.850 um (2,628 um2)
   * - die outline at 3:2
     - 520 x 347 um
     - 455.274 x 303.480 um (138,167 um2)

With these counts the rule above gives (400,000 - 12,513) / 9,131 = 42 tiles,
which is far beyond the architecture's 16. We keep ``NUM_TILES`` at 16, and the
corrected planned size of the design is about 160,000 synthesized cells, or
about 190,000 placed cells once the routed tile's 10,931 cells (scan, clock
tree and hold buffers in) and the top's growth in layout are counted. The
design is neither padded nor cut to meet the old estimate.

The tile's outline comes from the synthesized area with flops counted at
their scan twins' area, 4% for placement growth and the taps, at 58% and
1.5:1. The die keeps 3:2 and takes its width from the array: the weight block
(2 x 33.25 um SRAMs and a 21.6 um channel), a 17.28 um strip, four tile
columns with 3.024 um channels, a 17.28 um strip, the alignment block (2 x
16.72 um SRAMs and a 17.28 um channel) and a 17.28 um port strip, 450.94 um in
all with 2.16 um margins. The array of four tile rows, two 11.88 um row
channels and the 11.88 um spine is 203 um tall, so about 48 um bands above
and below it stay spare.

RTL freeze
----------

The RTL is frozen at commit 44ec0dc. Its last change of function, in 032ad0f,
lets a local subcarrier take zero at once against a newer upstream symbol
start, before that subcarrier is whole; 44ec0dc changed a comment and the
netlist did not change. From here on, a change to rtl/ needs a reason from a
report, a review or a failing test, and its commit message gives it.

At the specification's 58% tile utilization the tile is 62.802 x 41.850 um,
and the die at 3:2 is 455.274 x 303.480 um, a die_area_um2 of 138,167. These
outlines are the goals of the locked limits (at most 2,630 um2 for the tile
and 138,170 um2 for the die).

Utilization
~~~~~~~~~~~

Three different figures are called utilization here, and they should not be
mixed up. The 58% is the floorplan's figure. It sizes the tile's core from the
synthesized area, with each flop counted at its scan twin's area and 4% added
for placement growth: 1,364.8 um2 x 1.04 plus 10.9 um2 of taps is 57.6% of the
61.722 x 40.230 um core (floorplan stage of tile-route-6). The layout then
grows, because scan stitching, the clock tree and hold and timing repair add
cells. The other two figures are measured on the layout.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - level and stage
     - cell area
     - utilization
   * - tile, floorplan
     - 1,364.8 um2 synthesized, x 1.04 growth
     - 57.6% of the core (target 58%), tile-route-6
   * - tile, placed
     - 1,417 um2 with taps
     - 57% of the core, tile-route-6 (the flow's report)
   * - tile, routed
     - 1,514.31 um2 in 10,931 cells, no fill
     - 61.0% of the 2,483.08 um2 core, 57.6% of the 2,628.26 um2 die,
       signoff-tile-6 (whose own utilisation figure reads 61.5%)
   * - top, placed
     - 62,566 um2 with the 16 tiles, 8 SRAMs and taps
     - 46% of the 134,907 um2 core, top-route-10 (the flow's report)
   * - top, routed
     - 3,776.18 um2 in 30,138 top-level cells, and 58,842.14 um2 of macros
     - 46.4% of the core with the macros, 5.0% of the core left beside them,
       signoff-top-5 (whose own utilisation figure reads 46.7%)

The top is sparse by design. Its own logic is the spine's registers, the link
and the control unit, and most of its area outside the macros is the
channels, the spine and the spare bands above and below the array.

1.2 GHz grade
-------------

The 1.2 GHz grade is release 1.2 implemented again from synthesis with
``core_clk`` at 833 ps. Function, outlines (62.802 x 41.850 um for the tile,
455.274 x 303.480 um for the die), pins, floorplan and clock structure stay
those of release 1.2, so that a chip can take either grade in the same place.
The levels are ``beam_tile_1200mhz`` and ``rumonge_bfn_1200mhz``.

The specification's rule carries over with the period. The link budgets are
65% of the period outside, rounded up to the next picosecond, so 542 ps, and
the antenna input keeps its 400 ps. AHB-Lite keeps 45% of the fabric period
and scan shift keeps its 3.0 ns at 10 ns, since neither clock changes. The
sustained throughput goal scales with the clock to 149.3 subcarriers/us
(140 x 1200/1125), and the latency stays at most 24 cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 16 22

   * - ports
     - outside (ps)
     - inside (ps)
     - after margins (ps)
     - source
   * - link, ``up_*`` and ``dn_*``
     - 542
     - 291
     - about 210
     - specification, 65%
   * - antenna input and ``ant_ready``
     - 400
     - 433
     - about 345
     - specification, as before
   * - AHB-Lite
     - 1,800
     - 2,200
     - about 1,870
     - specification, 45% of 4 ns
   * - tile inputs, ``bc_*``, ``wt_*``, ``rst_n``
     - 300
     - 533
     - about 440
     - kept from 1.125 GHz
   * - tile outputs, ``res_*``
     - 450
     - 383
     - about 300
     - kept from 1.125 GHz
   * - other ports in ``func``
     - 50% (416.5)
     - 50%
     -
     - specification
   * - every port in ``shift``
     - 3,000
     - 7,000
     -
     - plan assumption, 10 ns period

The margins are those of the port budget section, with sign-off's allowed
port-register offset now 42 ps (5% of 833). At a link port 833 less 542 less
the 27 ps uncertainty leaves 264 ps, 20 ps less than at 1.125 GHz, and about
210 ps after the offset and the derate. The port-register rule stays: one
register next to each link pin, with no logic between them.

The tile keeps its port budgets of 300 ps on the spine inputs and 450 ps on
the ``res_*`` outputs. Both follow from the top's wires and the spine and
gather registers' clock-to-output, which do not scale with the period. The
gap analysis of release 1.2 at 833 ps (the grade's run record, Gap analysis)
also shows nothing to gain from moving them. Every failing tile endpoint is
between registers in the multiplier, while the tile's input-port paths pass
with +30.8 ps (``bc_valid`` through the weight select) and its outputs with
+188.0 ps. At the top the spine's paths into the tiles pass with +58.3 ps and
the tiles' outputs into the gather registers with +124.8 ps.

Closing the grade
~~~~~~~~~~~~~~~~~

Timed at 833 ps, release 1.2's tile misses setup at SS by 23.6 ps in the
first multiplier stage and 11.0 ps in the second, and its accumulator loop
keeps +7.6 ps. The top misses by 16.4 ps in the sequencer's and link unit's
counters, whose launch clocks arrive 48 to 67 ps after their capture clocks
(17 to 37 ps after the credit for the common clock path), and its SRAM inputs and link inputs keep only +2.4 and +4.5 ps. Hold does
not move with the period. We aim both levels at +10 ps of setup at sign-off,
and each step of the flow must give its share.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - step
     - tile
     - top
   * - synthesis at 833 ps
     - maps both multiplier stages and the accumulator for the new period,
       about 20 ps of the 34 ps that stage 1 needs
     - maps the counters, the admission logic and the credit counter for
       the new period, so that no control path is longer than about 0.70 ns
   * - SLVT
     - the cones that still fail after the tree, in setup repair only,
       about 10 ps on the last adder levels of stage 1 and stage 2
     - only cones that fail after repair, most likely the link input and
       SRAM input paths, which have no logic to remove
   * - sizing
     - the weight bits' high-fanout nets at the head of stage 1 (one OR2
       drives 25 loads for 66 ps), about 5 ps
     - the hold buffers that the SRAM inputs need must leave those paths
       +10 ps of setup
   * - placement
     - operand registers beside the stage 1 cones, with no loss in
       legalisation at the 58% outline
     - link port registers within 50 um of their pins and SRAM input
       registers at the macros' pin channel, as at 1.125 GHz
   * - clock tree
     - the input gate's and stage 1 gate's branches within 10 ps, where
       the worst path sees 21 ps against it, without taking from the
       accumulator loop
     - at least 20 ps less skew against the paths into the link unit's and
       the sequencer's counters, which alone closes the 10 failing
       endpoints

SLVT cells go only where setup repair puts them, on cones that fail without
them, and never as a library preference. The specification allows 28% of all
cells. We give the tile at most 15% of its cells and the top at most 10% of
its own cells, which at release 1.2's counts (16 x 10,931 and 30,138) is
about 29,000 SLVT cells, 14% of all cells. The grade came in under both
shares. Its sign-off runs passed the tile at +37.2 ps of setup with 9.7% SLVT
(1,099 of 11,375 cells) and the top at +17.3 ps with 7.7% of its own cells,
9.4% of all cells with every tile counted (the grade's run record,
Implementation and SLVT share).
