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

Derivative with 12 beams
------------------------

``rumonge_bfn_b12`` is the node for radio units that form 12 beams. It is
release 1.2 with ``NUM_TILES`` fixed at 12 and no change of function, and it
reuses release 1.2's ``beam_tile`` as a hardened macro with its released GDS,
LEF and timing views. A subcarrier still takes eight cycles, so the throughput
stays at 140.6 M subcarriers/s, and it leaves the node as six link words
instead of eight. The last word of a subcarrier therefore goes out two cycles
earlier, and we expect the measured latency to fall from 19 to 17 cycles. The
clocks, modes, port names, budgets and targets are those of release 1.2, and
only the die goal changes. The scan ports follow the tile count, 18 chains
(``NUM_TILES + 6``), and every node of a chain must be the same derivative.

This section was written before the derivative's flow ran, by arithmetic on
release 1.2's design and figures. Those come from the symbol ECO's run record
(signoff-symbol-2 and the project's own checks of its release run), the
release 1.3 run record (the own checks on release 1.2's layout), the
integration notes, release 1.2's routed layout (top-route-13) and the grade's
run record (gap-top-889, sign-off's timing of release 1.2's top at 889 ps).
Every figure below for the derivative is a plan or an estimate. Its run
record will give the built figures.

Die and array
~~~~~~~~~~~~~

The die follows release 1.0's width rule (First synthesis) with three tile
columns in place of four, so one 62.802 um column and one 3.024 um channel
come out of release 1.0's width. The 3:2 height is then 945.6 rows of 0.27 um
inside the margins, which the floorplan rounds to 946 rows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - part
     - size (um)
     - derivation
   * - weight block
     - 88.100
     - 2 x 33.25 with a 21.6 um channel, as before
   * - sequencer strip
     - 17.28
     - as before
   * - tile columns
     - 194.454
     - 3 x 62.802 with two 3.024 um channels
   * - collection strip
     - 17.28
     - as before
   * - alignment block
     - 50.720
     - 2 x 16.72 with a 17.28 um channel, as before
   * - port strip
     - 17.28
     - as before
   * - core width
     - 385.128
     - 385.114 rounded up to the 0.054 um site
   * - die width
     - 389.448
     - with 2.16 um margins, and 455.274 - 62.802 - 3.024
   * - die height
     - 259.740
     - 389.448 / 1.5 = 259.632, or 945.6 rows inside the margins, rounded
       to 946 rows (255.42 um)
   * - die area
     - 101,155 um2
     - against the specification's limit of 101,160 um2, and 138,167 um2
       at 16 tiles
   * - array height
     - 203.04
     - 4 x 41.85 with the 11.88 um spine and two 11.88 um row channels
   * - bands above and below the array
     - 28.35 each
     - from the die's edge, 26.19 um of rows inside the margin (50.22 um at
       16 tiles)

The 12 tiles sit in four rows of three about the spine. Tile t stands in
column t/4, west to east, at x 107.568, 173.664 and 239.328 um. Within a
column the pair 4c and 4c+1 takes the inner rows, so that the two beams of a
link word come from one column, and 4c+2 and 4c+3 take the outer rows. The
north rows are flipped, so every pin edge faces the spine.

.. list-table::
   :header-rows: 1
   :widths: 25 25 20 30

   * - row
     - y (um)
     - orientation
     - tiles, west to east
   * - north outer
     - 189.54 to 231.39
     - MX
     - 3, 7, 11
   * - north inner
     - 135.81 to 177.66
     - MX
     - 1, 5, 9
   * - spine
     - 123.93 to 135.81
     -
     -
   * - south inner
     - 82.08 to 123.93
     - R0
     - 0, 4, 8
   * - south outer
     - 28.35 to 70.20
     - R0
     - 2, 6, 10

The south band holds the control band, that is the AHB-Lite slave, the
register file and the crossings, with the fabric clock's small tree, at the
west end above the AHB-Lite pins. In release 1.2 the control unit's 1,013
named cells (377 um2) stood between y 37 and 97 um, mostly west of x 110 um,
in the room that the weight block left below it. The weight block now starts
38.88 um above the die's edge, so that room is 105 x 36 um, about
3,800 um2, which holds the control unit well under the 50% that the
floorplan allows top logic. The north band carries only spare clusters and
the supply mesh. It is there because of the 3:2 outline, as at 16 tiles.

Pins
~~~~

Release 1.2's pin rules apply to the new edges unchanged, and every port
keeps its edge. The spine's middle line is at y 129.87 um. Spans are in um
from the lower left corner in R0.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 27 15

   * - edge
     - ports
     - pins
     - span (um)
     - layer
   * - west
     - ``core_clk``, ``core_rst_n`` on the spine's middle line
     - 2
     - y 129.67 to 130.47
     - M4
   * - west
     - ``ant_data[31:0]``, ``ant_valid``, ``ant_ready`` below the clock
     - 34
     - y 123.38 to 129.27
     - M4
   * - west
     - ``ant_sym``, ``ant_slot``, ``ant_data[63:32]`` above the reset
     - 34
     - y 130.47 to 135.58
     - M4
   * - east
     - upstream link, ``up_data`` first and the handshakes next to the
       spine
     - 137
     - y 89.91 to 129.37
     - M4, 0.288 um pitch
   * - east
     - downstream link, the handshakes next to the spine
     - 137
     - y 130.37 to 169.83
     - M4, 0.288 um pitch
   * - south
     - AHB-Lite, ``fabric_clk``, ``fabric_rst_n``
     - 99
     - x 6.16 to 101.20
     - M5, 0.96 um pitch
   * - south
     - ``scan_in`` and ``scan_out`` (18 each), ``scan_en``
     - 37
     - x 40.7 to 349.9 (pin centres)
     - M5, 1.08 um apart
   * - north
     - none
     -
     -
     -

That is 480 signal pins, 8 fewer than release 1.2, since four tiles' scan
ports go. The antenna pins stay in the 13.2 um gap between the weight SRAM
pairs, at about 0.15 um between centres in the upper group (0.14 um in
release 1.2). The link pins stand beside the alignment block, so each link
port register can stay within about 50 um of its pin in the 16.76 um port
strip. Each scan chain's pins lie below its flops: a tile chain's below its
column (x 139.0, 205.1 and 270.7 um), a top core chain's below its fifth of
the core (x 40.7, 117.7, 194.7, 271.8 and 348.8 um), the fabric chain's at
x 103.2 um beside the AHB-Lite pins and ``scan_en`` at the die's middle,
each moved east by 1.08 um where it would meet another.

SRAM blocks
~~~~~~~~~~~

The weight block stays at the west end of the spine and the alignment block
at its east end, four ``fakeram7_256x256`` and four ``fakeram_256x128`` as
before. Each block is two mirrored pairs facing their channel, one pair below
the spine and one above it.

.. list-table::
   :header-rows: 1
   :widths: 25 25 35 15

   * - block
     - x (um)
     - y (um)
     - height (um)
   * - weight SRAMs
     - 2.16 to 90.27
     - 38.88 to 122.88 and 136.08 to 220.08
     - 181.2
   * - alignment SRAMs
     - 319.68 to 370.53
     - 38.88 to 122.88 and 136.08 to 220.08
     - 181.2
   * - tile array
     - 107.57 to 302.13
     - 28.35 to 231.39
     - 203.04

The floorplan reserves two 84 um macros, the spine and two 2.16 um grid
steps for each block, 184.2 um, which stays inside the array's 203.04 um. So
the array sets the die's height, as at 16 tiles.

Why the memories stay four and four
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The weight store addresses a row as {bank, group, tile, half}, and the two
top bits (bank and group[3]) pick the macro, so each macro holds eight weight
sets of 32 rows. The tile field keeps its four bits at 12 tiles. A set then
fills 24 of its 32 rows, three quarters of the store, and the rows of tiles
12 to 15 stay in the map, as the AHB-Lite weight addresses do. Three macros
would just hold 32 sets of 24 rows (768 rows), but only with a new map whose
sets are 24 rows apart, so that its fields are no longer address bits, and
a translation from the register file's weight addresses.

The alignment buffer keeps slot s of its 1024-word ring in row s[9:2] of
macro s[1:0]. Every subcarrier starts on an even slot, a write puts two
words into the two macros of an even/odd pair in an even cycle, and reads
take the odd cycles, so a write and a read never meet on a macro. That rule
relies on four macros. At 12 tiles a subcarrier is six words, an even count,
so the ring keeps all 1024 words and returns 1024 credits. Three macros would
hold 768 words, exactly the specification's 128 subcarriers of skew at six
words, with nothing left for the 192 words of the longest link round trip.

Neither change would narrow the die. Its width is set by the tile columns
and the widths of the two blocks, and a block of three macros is still two
macros wide. Each block's 184 um fit inside the array's 203 um, so the height
does not shrink either. The unused rows cost only leakage.

Clock plan
~~~~~~~~~~

The clock structure of release 1.2 carries over. ``core_clk`` enters on the
west edge at the spine, one buffered trunk runs to the middle of the spine,
and a balanced tree reaches every tile clock pin, the SRAMs and both ends
from its root. The tree balances each tile's pin against the tile's own
insertion delay, so the insertion at the port registers (the link and
antenna registers) is the trunk, the top's tree down to a tile's pin and the
tile's own tree together. We split release 1.2's insertion that way. The
trunk's share is read from sign-off's clock paths in gap-top-889, the mean
and the tile's tree come from the integration notes (Clocks), and the top's
tree takes the difference.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - part of the insertion (ps)
     - release 1.2, SS
     - aim, SS
     - release 1.2, FF
     - aim, FF
   * - pin, input buffer and trunk to the root's output
     - about 180 (168 early, 192 late)
     - about 150
     - about 108 (101 early, 115 late)
     - about 92
   * - the top's tree, root to a tile's clock pin
     - about 83
     - about 80
     - about 53
     - about 50
   * - the tile's own tree
     - 170.4
     - 170.4
     - 97.4
     - 97.4
   * - mean arrival at the top's registers, the port registers within
       22 ps of it
     - 432.9
     - about 400
     - 258.9
     - about 240

The tile's own tree is fixed by the reused tile, so the whole saving has to
come from the top. The trunk now runs 194.7 um from the pin to the die's
middle, against 227.6 um. Its sites stood 60 um apart in release 1.2, which on
the narrower die would still give four buffers and the root. We set them
about 63 um apart, three buffers and the root, which takes one BUFx12f stage
(25 to 28 ps at SS in release 1.2's trunk) and 33 um of wire out. Release
1.2's 55 um segments kept the trunk's slew at 16 to 19 ps, so 63 um segments
stay well under the tree's 50 ps aim. Below the root the tree spans three
columns instead of four and drives 12 tile pins instead of 16, and we aim at
a few picoseconds less there. The top's registers stay balanced against the
tiles' registers. Clocking them earlier than the tiles would take the
difference out of the spine's hold into the tiles.

Less insertion matters because of OCV. A port path's budget counts from the
reference register's late clock, the capturing register's clock is early,
and the two get no credit for their common path. The 5% derate on each side
thus falls on the whole insertion, about 43 ps at SS on release 1.2's 433 ps.
At FF the same spread works against hold, which is why the 1.2 GHz grade
held its link inputs by only 0.2 ps. At the aim the spread shrinks by about
3 ps at SS and 2 ps at FF, which the link inputs gain in setup and in hold.
The port registers still aim at half of sign-off's 44 ps window from the
mean.

Supply mesh and bumps
~~~~~~~~~~~~~~~~~~~~~

The supply mesh is release 1.2's. M5 straps pick up the cell rails, M8 runs
2.0 um straps every 10.8 um (1.6 um every 5.4 um over the SRAMs), and M9 runs
3.2 um straps every 10.8 um for each net, about 36 of each net across the
new die (42 at 16 tiles). Signals route on M2 to M7, and the tiles' M5 supply
pins join the M8 straps through stacked vias.

The bump model keeps its rule: 16 um pads on M9, each rail on a 50 um grid,
the two grids a quarter pitch either side of the die's centre, and one more
row or column as close to an edge as the pads fit where the grid leaves more
than half a pitch. On the new die that gives 8 x 6 pads of each rail, 96 in
all (140 at 16 tiles):

- VDD at x 10.0 and 57.224 + 50 i (i from 0 to 6), and at y 17.37 + 50 j
  (j from 0 to 4) and 249.74,
- VSS at x 32.224 + 50 i (i from 0 to 6) and 379.448, and at y 10.0 and
  42.37 + 50 j (j from 0 to 4).

Both blocks have pads of both rails over them, as before. Sign-off's power
of release 1.2 (144.9 mW) less four tiles at 3.564 mW gives about 131 mW,
187 mA in each rail at 0.70 V, or about 3.9 mA a pad against 3.0 mA. The
SRAMs keep their power on a smaller die, so the current per pad rises.
Release 1.2's worst drop (2.07% on VDD) sits at an alignment SRAM, whose
mesh and pad pitch do not change, so we expect the derivative's worst drop
near 2.1% against the top's 2.5%. Only the ir check will tell.

As built, the ir check found 3.9% on VSS at the east alignment SRAMs with
the grids centred, because no ground pad sat on the one ground strap that
crosses them. The layout therefore moves the M9 straps 1.8 um and both
bump grids 8.7 um west, which gives 102 pads and 2.14% on VDD and 1.00% on
VSS (runs/derivative-b12.rst).

Spare cells
~~~~~~~~~~~

The derivative carries spare cells at the top level for later metal-only
changes. A cluster has 11 cells, all ASAP7 RVT.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - cell
     - count
   * - ``NAND2xp5``
     - 2
   * - ``NOR2xp33``
     - 2
   * - ``INVx2``
     - 2
   * - ``BUFx2``
     - 1
   * - ``AOI21xp5``
     - 1
   * - ``OAI21xp5``
     - 1
   * - ``SDFHx1``, a scan flop
     - 1
   * - ``TIELOx1``
     - 1

The tie cell holds every input of the cluster low, the flop's clock, data,
scan input and scan enable included. Outputs stay open. Every cell is named
with the prefix ``spare_``, the cluster's number and its own name (for
example ``spare_c07_nand2_1``). A cluster is 3.6 um wide in one row. The
clusters are placed after global placement and scan stitching, at the points
of a 40 um grid over the core that fall in the top's standard-cell rows and
not on a macro or its halo, and then legalized with the rest. The floorplan
check holds the cluster count and that every top-level register has a cluster
within 60 um. The reused tile has none.

We lay the grid so that one row of its points runs along the spine (y 126.16
um), which puts two more rows in the bands (y 6.16 and 246.16 um), with its
columns at x 16.16 + 40 i um. The points that fall in rows are 10 in each
band, 10 in the spine and 4 each in the sequencer strip (x 96.16 um) and the
port strip (x 376.16 um), which estimates 38 clusters, 418 cells. Mapped onto
the new die, release 1.2's placed registers (less those of the fourth column)
all lie within about 57 um of such a grid's points. A grid laid from the
core's corner instead would put no point in the spine and leave the antenna
input and the weight store's read registers up to about 90 um from a cluster.
The count is an estimate, and the derivative's run record will give the built
one.

A spare flop is on no chain and has no clock, so the project's scan and
gating checks leave out every cell with the prefix, with the reason written
beside the rule, and report their count.

Cell counts
~~~~~~~~~~~

The tile is release 1.2's, so its counts stand. In the RTL the top loses one
broadcast column, whose 265 flops, two clock gates and a few gates make about
300 synthesized cells, and four bits of each beam mask, so we take about 350
cells off the synthesized count. In the layout it also loses the repeaters,
hold cells and clock buffers that the fourth column's spine and row channels
carried. In release 1.2's layout 2,631 of the top's 31,688 cells stand over
the fourth column's span, and we take that share off the routed count.
Release 1.2's routed top count is that of signoff-top-5 with both ECOs' cells
added and removed. All derivative figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - derivative, estimate
   * - tile cells, routed
     - 10,931
     - 10,931
   * - tile flops
     - 1,826
     - 1,826
   * - top's own cells, synthesized
     - 12,516
     - about 12,150
   * - top's own cells, routed
     - 31,688
     - about 29,000, and 418 spare cells
   * - top's own flops
     - 4,309
     - about 4,040
   * - whole design, routed
     - 206,584 (16 x 10,931 + 31,688)
     - about 160,600 (12 x 10,931 + 29,400)

Flops behind clock gates come to 94.5% of 33,525 in release 1.2, with the
tile at 96.1% and the top level at 83.2%. At 12 tiles the tiles give 21,912
flops at 96.1%, and the top about 4,040 at about 82%, since the flops of the
broadcast column that goes are gated but for two. That is about 93.9% of
25,956 flops against the specification's 92%. Spare flops are left out of the
count.

Power estimates
~~~~~~~~~~~~~~~

We estimate the derivative's power from release 1.2's power check (TT, the
workload, idle and partial-load runs), which gives totals per run. The tiles'
share comes from release 1.1's check (89.4 mW for 16 tiles, the integration
notes' Power), since the tile did not change, and the top level takes the
rest (15.3 mW). A tile draws 5.59 mW at full load and about 0.22 mW with its
root gate closed, as in idle (3.56 mW for 16 tiles in the hand-off record of
release 1.0). We keep the top's own cells at release 1.2's figures in every
run. They will draw somewhat less, since the links carry six words a
subcarrier and one broadcast column goes, but that lowers partial load more
than full load, so keeping them errs toward higher ratios. The power check
scales each SRAM from its selects to the specification's figure at full load,
so the SRAMs count 52.0 mW at full load at any tile count.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - run
     - release 1.2 (mW)
     - derivative, estimate (mW)
     - against full load (limit)
   * - full load, standard cells
     - 104.7 (tiles 89.4)
     - 82.3 (tiles 67.1)
     - 100%
   * - full load with the SRAMs
     - 156.7
     - 134.3
     - 100%
   * - idle, standard cells
     - 6.7 (6.4%)
     - 5.8
     - 7.0% (15%)
   * - partial load with the SRAMs
     - 40.1 (25.6%)
     - 39.3
     - 29.3% (35%)
   * - partial load, standard cells
     - 19.8 (18.9%)
     - 18.9
     - 23.0%

Full load loses four tiles at full activity. Idle and partial load lose four
closed tiles only, 0.9 mW, because partial load keeps its four enabled beams
and a quarter of the PRB groups, and the alignment buffer, collection and
links still run at the full rate to pass the upstream sums. The alignment
SRAMs keep their 19.8 mW at partial load, and the weight SRAMs rise from 0.5
to about 0.7 mW, since a full load now reads 24 rows a set while four beams
still read 8. So the partial-load ratio rises from 25.6% to about 30%, and
idle stays near release 1.2's ratio, both within their limits. Every figure
here is an estimate for the reasons given in the integration notes (Power).

Low-power version
-----------------

The low-power version is release 1.2 with less standard-cell power at full
load, for radio units with a tighter power budget. Its levels are
``beam_tile_lp`` and ``rumonge_bfn_lp``. They keep release 1.2's function,
``core_clk`` at 1.125 GHz, outlines, pins and bump grid, and the locked
testbench, so that a chip can take either version in the same place. The
goals are measured as release 1.2's figures were:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2
     - goal
     - cut
   * - sign-off's ``power_mw`` of the tile, on the locked tile design
       file's bench (whole run)
     - 3.564 mW
     - 3.20 mW
     - 10.2%
   * - sign-off's ``cell_power_mw`` of the top (clock, sequential and
       combinational groups, macros left out)
     - 10.46 mW
     - 9.4 mW
     - 10.1%
   * - the power check's standard cells at full load (TT, workload window)
     - 104.7 mW
     - 94.2 mW
     - 10.0%

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make lp-analysis-1.2`` reads release 1.2's routed levels with the
activity of the power check's workload window and gives each instance's
internal, switching and leakage power at TT (scripts/power_breakdown.tcl),
then sums them by unit and by cell class (scripts/power_breakdown.py). A
logic cell counts toward the register group whose inputs it reaches, and a
buffer toward the cell that drives it. The tables are in the run record
(runs/low-power.rst, Analysis). In short, for one tile (5.59 mW in the
window):

* The multipliers, the stage-1 product registers and the buffers on their
  operands take 3.18 mW, 57%: 1.91 mW in logic, 1.01 mW in the 384
  product flops and 0.25 mW in repair buffers.
* The clock tree and gates take 0.76 mW (14%): 203 buffers for 1,848 clock
  pins, most of them there to hold skew to 20 ps.
* The adder tree, accumulators and control take 0.49, 0.30 and 0.39 mW.
* The weight load register, 67 flops on the free-running clock, takes
  0.094 mW although it loads in about 4% of the cycles.
* Leakage is 0.004 mW, so threshold choice saves only the few percent of
  dynamic energy by which LVT cells exceed RVT ones.

The top's own cells take 15.23 mW in the window. Buffers from repair take
7.0 mW (46%), nearly all on the broadcast to the 16 tiles, the collection
from them and the wires to the alignment SRAMs. The clock tree takes
2.9 mW, flops 4.1 mW and hold cells 0.5 mW.

Measures
~~~~~~~~

Each measure was judged on the routed tile (about two minutes a run) with
sign-off's power check in a run of its own, and for the top on a routed top
built on the version's tile. The tile's figures below are those runs'
results against release 1.2's tile built again in the same flow (3.564 mW,
equal to release 1.2's).

.. list-table::
   :header-rows: 1
   :widths: 24 32 14 30

   * - measure
     - cause in the reports
     - tile, measured
     - cost
   * - synthesis with a price on power (weight 100: 1% of power is worth
       100% of area)
     - the multipliers' logic is 34% of the tile; synthesis at its default
       maps them for area and delay alone
     - -0.19 mW with the clock clusters (3.371 mW)
     - 6% more cell area, utilization 61% against 57%; setup slack rose
       from 24 to 56 ps
   * - clock gate on the weight load register (``eco/lp/rtl.patch``)
     - 0.094 mW of clock-pin power in 67 flops that load in 4% of cycles
     - -0.100 mW (3.464 mW)
     - one clock gate; 67 more flops behind gates
   * - clock tree: sink clusters of up to 32 within 50 um, skew limit
       30 ps instead of 20
     - 203 clock buffers, most of them for balance
     - -0.13 mW (0.49 to 0.38 mW of clock)
     - port registers still within 30 ps of each other, against sign-off's
       44 ps from the mean
   * - repair margin of 5 ps instead of 10, placement density 0.70
       instead of 0.65
     - upsizing for slack that the netlist no longer needs; wire between
       the products and sums
     - -0.035 and -0.025 mW
     - none measured beyond the slack given back
   * - together
     -
     - 3.119 mW, -12.5%
     - goal 3.20 mW

The weight load register's gate opens on ``wt_valid`` itself. This departs
from the plan's rule that every clock gate in the tile takes an enable
registered inside the tile: that rule serves the beam-mask and busy
enables, which the top computes late in the cycle. ``wt_valid`` leaves the
spine register with the weight data that it qualifies and has the same
300 ps input budget, and the shadow registers read the load register only
in the cycle after a beat, so the function and every port stay as they
were.

Measures that the runs rejected: power recovery after repair
(``repair_timing -recover_power``) left setup 33 ps short after the tree
and overflowed global routing; RVT clock buffers added 0.058 mW, since the
weaker cells need more of them; larger clusters with a 65 ps slew aim gave
less than the 30 ps skew limit alone; a synthesis weight of 300, high
synthesis effort and densities of 0.75 and 0.85 overflowed global routing
by one to five gcell edges.

The top gains from the same synthesis weight, 10.46 to 10.10 mW in its
first run (-3.5%), since it is built again from synthesis rather than by
ECO. Its clock tree holds the link port registers, whose hold at FF has a
few picoseconds to spare, so a wider skew limit is tried on the top only
with the link timing in view. The remaining candidates there are the skew
limit, slack given back for power by placement and repair, and a higher
synthesis weight; the run record gives the outcome of each.

Ratios
~~~~~~

Idle and partial load are taken against the new full load, so both rise.
With the tiles at about 12% less and the top's cells at about 5% less, full
load with the SRAMs falls from 156.7 to about 145 mW. Idle is mostly the
open part of the clock trees and the ungated flops, which the measures cut
by about as much as full load, so it stays near 6.5% of standard cells
(limit 15%). Partial load keeps its SRAM share (20.2 mW) and its open tiles
and top logic fall less than full load, so its ratio rises from 25.6% to
about 27% (limit 35%). The run record gives the figures after the flow.

Tile utilization
~~~~~~~~~~~~~~~~

The tile keeps release 1.2's outline, 62.802 x 41.850 um, and its
utilization follows its cells. The synthesis weight makes the cells larger,
not smaller, so the tile fills 61% of its core at synthesis against 57%.
The floorplan check holds the outline itself for ``beam_tile_lp`` and takes
its floor from the settings, 0.50, with the reason beside it: a tile that
fell below half its core would have lost logic, not gained a saving. The
ceiling stays the grade's 0.66.
