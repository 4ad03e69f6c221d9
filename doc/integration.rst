rumonge-bfn integration notes
=============================

``rumonge_bfn`` is a hard block of 455.274 x 303.480 um on ASAP7. It runs
its datapath at 1.125 GHz (``core_clk``, 889 ps) and its AHB-Lite slave at
250 MHz (``fabric_clk``), and it holds 16 placements of the hardened
partition ``beam_tile`` (62.802 x 41.850 um) and eight SRAM macros. These
notes were written for release 1.1, the restart ECO on the released layout
of 1.0, whose top passed sign-off under the release bars in
signoff-restart-3 and the tile in signoff-tile-9. Every figure below comes
from those two runs unless its line names another. The current 16-tile top
is release 1.6's ``rumonge_bfn_repair``, release 1.2's sources with three
RTL repairs implemented again from synthesis in the same floorplan, pins,
outline and tile, with ``scan_en`` timed in shift mode. Its own figures are
in the section Release 1.6, and those below were not read again for it.
Release 1.3 adds a 1.2 GHz grade of release 1.2, whose figures are given in
the section 1.2 GHz grade.
The clock table and the comparison of the timing model with
the reports were read on release 1.0's layout. These notes give what the chip must provide around
the block. What the ports do cycle by cycle is in the rumonge-bfn interface
specification, and the sizes and margins are derived in the rumonge-bfn
plan.

Hand-off views
--------------

``make tile-handoff`` writes the tile's views to ``build/beam_tile/handoff/``
and ``make handoff-repair`` writes the views of the current 16-tile top,
``rumonge_bfn_repair``, to ``build/repair/rumonge_bfn/handoff/``, building
the tile's first. The tile is the same in every release of the 16-tile node
at 1.125 GHz. The views of releases 1.0 to 1.2 are rebuilt at commit de6784d
(``make top-handoff-1.0``, ``make top-handoff-1.1``, ``make top-handoff``),
and ``runs/manifest-1.0.txt`` to ``runs/manifest-1.4.txt`` hold the
checksums of their netlist, GDS, LEF, Liberty and SPEF. Each folder holds a manifest that lists
every file with its checksum, so a delivery can be checked against its
build, and the 1.1 manifest also gives the checksums of the tile's GDS,
Liberty and LEF that it was built with.

.. csv-table::
   :header: "view", "files", "corners and modes"
   :widths: 18 44 38

   "GDS", "``LEVEL.gds``, the top's with the tile's layout in it", "as routed, rows filled with decap and filler cells, no metal fill"
   "LEF abstract", "``LEVEL.lef``", "pins, supply pins and blockages as below"
   "Liberty", "``LEVEL_ss.lib`` and ``LEVEL_ff.lib``, and ``beam_tile_tt.lib``", "functional mode, ``scan_en`` at 0 in the top's and timed in the tile's"
   "routed netlist", "``LEVEL.v``, scan stitched, taps and fill left out", "the top's names ``beam_tile`` and the SRAMs as cells"
   "SPEF", "``LEVEL_ss.spef`` and ``LEVEL_ff.spef``, and ``beam_tile_tt.spef``", "one extraction, written in each corner's session"
   "SDC", "``LEVEL.func.sdc`` and ``LEVEL.shift.sdc``", "the constraints that sign-off reads, in ps and fF"
   "timing reports", "``timing/LEVEL_MODE_CORNER.rpt``, with the constraints as the timer held them in ``.sdc``", "``func`` and ``shift`` at SS and FF, one corner to a session"
   "power reports", "``power/`` in the top's folder, the table of the power check and each level's report", "TT, the testbench's workload, idle and partial-load runs, estimates"
   "manifest", "``MANIFEST.txt``", "the commit, each file's stage or source, size and SHA-256"

Each timing report gives WNS, TNS and the worst hold of every clock, the
worst setup and hold path of every port group against its budget, the
clock's insertion delay with the spread of the port registers, and the worst
paths in full. The SDC files source ``/opt/signoff/sdc.tcl`` of the sign-off
installation, whose procedures find the reference register of the port
budgets. It is not copied into the hand-off.

The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). The kit has one set of extraction rules, so the SPEF files of
the corners hold the same parasitics (80.77 pF of wire at the top in every
corner of signoff-restart-3). The Liberty views leave out the port drivers.
The top's view holds ``scan_en`` at 0, because a timing model cannot carry a
constant into the block, so shift-mode timing at the chip comes from the
routed netlists with their SPEF and the ``shift`` constraints. The tile's
view leaves ``scan_en`` free, so that it carries setup and hold arcs from
``scan_en`` to ``core_clk``, by which the top times and repairs the enable
up to each tile's pin, and the top's functional mode holds the pin at 0. For timing across
the hierarchy, the tile's netlist and SPEF go under each of the 16 tile
instances of the top's netlist.

Outline and placement
---------------------

.. csv-table::
   :header: "figure", "``rumonge_bfn``", "``beam_tile``"
   :widths: 26 40 34

   "outline", "455.274 x 303.480 um (138,166.6 um2)", "62.802 x 41.850 um (2,628.3 um2)"
   "signal pins", "488, on the west, east and south edges", "208, all on the north edge"
   "pin layers and pitch", "west M4 at 0.144 and 0.192 um, east M4 at 0.288 um, south M5 at 0.96 um (AHB-Lite) and in groups at about 1.1 um (scan)", "M5 at 0.288 um, a few at 0.24 and 0.336 um"
   "supply pins", "VDD and VSS on M9", "VDD and VSS on M5"
   "layers used", "M1 to M7, signals routed on M2 to M7, supply mesh on M8 and M9", "M1 to M5, signals routed on M2 to M5"
   "blocked in the abstract", "M1 to M9 and the threshold implants, whole outline", "M1 to M5 and the threshold implants, whole outline"
   "open to the parent above", "none, the bumps land on the M9 straps", "M6 and up"
   "orientation signed off", "R0", "R0 in the two south rows, MX in the two north rows"

Every pin shape is 0.024 x 0.084 um and touches the outline, so the parent's
wire meets it at the edge on the pin's own layer, horizontally on the west
and east edges and vertically on the south edge. The top's own M6 and M7
run over the tiles and its M8 and M9 mesh covers the die, so its abstract
blocks every layer and the parent places no cell and routes no wire over it.

The block was built and signed off in R0, with the antenna input on the west
edge, both links on the east edge and AHB-Lite on the south edge, as the
specification places them. A mirror about the y axis (MY) swaps the west and
east edges and reverses the order of the south pins. A mirror about the x
axis (MX) moves the AHB-Lite, fabric clock and scan pins to the north edge
and turns the link groups over, so that downstream lies below upstream.
R180 does both. The M9 straps and the bump pattern mirror with the block,
and the IR analysis was run for R0 only.

Inside the top the tile stands R0 in the south rows and MX in the north
rows, so that its pin edge faces the spine. A parent that places the tile
on its own must keep that edge toward its drivers, since the tile's input
budget of 300 ps assumes a short run from a register.

Ports and budgets
-----------------

Positions are pin centres in um from the lower left corner in R0. A budget
is the delay outside the block, the same on inputs and outputs, with a
minimum of 0 ps. It counts from the mean clock arrival at the block's
registers, not from the clock pin, so the parent's registers on these paths
must see the block's insertion delay (see Clocks) or take the difference
out of the budget. Every budget assumes a BUFx4 (RVT) driving each input
and 4 fF on each output. The specification gives no driver or load, so
these are the plan's assumptions, and the Liberty views leave the driver out
for the parent to count its own.

.. csv-table::
   :header: "ports", "dir", "width", "edge and position", "layer", "outside in ``func``"
   :widths: 34 6 7 25 6 22

   "``core_clk``", "in", "1", "west, y 151.740", "M4", "clock, 889 ps"
   "``core_rst_n``", "in", "1", "west, y 152.124", "M4", "asynchronous"
   "``ant_valid``, ``ant_data``, ``ant_sym``, ``ant_slot``", "in", "67", "west, y 145.07 to 157.12", "M4", "400 ps"
   "``ant_ready``", "out", "1", "west, y 151.068", "M4", "400 ps"
   "``up_valid``, ``up_sym``, ``up_sym_index``, ``up_data``, ``up_tx_online``", "in", "135", "east, y 111.95 to 150.54", "M4", "578 ps"
   "``up_credit``, ``up_rx_online``", "out", "2", "east, y 150.83, 151.12", "M4", "578 ps"
   "``dn_valid``, ``dn_sym``, ``dn_sym_index``, ``dn_data``, ``dn_tx_online``", "out", "135", "east, y 152.36 to 191.53", "M4", "578 ps"
   "``dn_credit``, ``dn_rx_online``", "in", "2", "east, y 154.38, 154.67", "M4", "578 ps"
   "``fabric_clk``", "in", "1", "south, x 36.396", "M5", "clock, 4 ns"
   "``fabric_rst_n``", "in", "1", "south, x 37.356", "M5", "asynchronous"
   "AHB-Lite inputs, ``ahb_hsel`` to ``ahb_hwdata``", "in", "63", "south, x 6.64 to 99.76", "M5", "1,800 ps"
   "``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``", "out", "34", "south, x 38.32 to 100.72", "M5", "1,800 ps"
   "``scan_en``", "in", "1", "south, x 229.788", "M5", "held at 0"
   "``scan_in``, ``scan_out``", "in, out", "22 each", "south, x 47.24 to 409.12", "M5", "hold only (see Scan)"

In ``shift`` every port has 3.0 ns outside of the 10 ns period. The link
budgets are the specification's 65% of the period and leave the block
little to spare. Its worst setup path starts at ``up_data[103]`` with
+24.7 ps at SS, and its worst hold path at ``up_data[59]`` with +7.2 ps at
FF. The parent must therefore hold to 578 ps on the link inputs, and their
data must not change at the pins before the block's mean clock arrival.

The tile's 208 pins sit on its north edge on M5, with ``core_clk`` at
x 31.404 um, the lane 0 samples and weights west of it and lane 1 east of
it. Its budgets follow from the top's spine and gather registers.

.. csv-table::
   :header: "tile ports", "dir", "width", "outside in ``func``"
   :widths: 50 8 10 32

   "``core_clk``", "in", "1", "clock, 889 ps"
   "``rst_n``, ``bc_valid``, ``bc_beat``, ``bc_data``, ``bc_swap``, ``bc_enable_next``, ``wt_valid``, ``wt_index``, ``wt_data``", "in", "139", "300 ps"
   "``res_valid``, ``res_data``", "out", "65", "450 ps"
   "``scan_en``, ``scan_in``, ``scan_out``", "in, out", "3", "444.5 ps, ``scan_en`` held at 0"

Clocks
------

``core_clk`` enters on the west edge at the middle of the die height, in
line with the spine. A buffered trunk carries it to the middle of the spine,
and a balanced tree reaches the tiles, the SRAMs and the registers at both
ends from there. ``fabric_clk`` enters on the south edge among the AHB-Lite
pins and has its own small tree in the south band. The two clocks are
asynchronous, and sign-off assumed 27 ps of setup and 8 ps of hold
uncertainty on both, which must cover the parent's jitter.

The insertion delay is the mean arrival at the top's own registers from the
clock pin. Sign-off allows each port register 44.45 ps from that mean on
``core_clk`` and 200 ps on ``fabric_clk``. The top has 344 port registers on
``core_clk``, behind the antenna and link ports, and 337 on ``fabric_clk``.
We read the spread of the 344 from the register arrivals in the timing
reports of signoff-top-5, whose clock tree the later ECO left as it was. For ``fabric_clk`` and the tile we give the worst
offset from the clocks check and the spread of all the clock's registers,
which bounds that of the port registers.

.. csv-table::
   :header: "clock", "insertion delay SS / TT / FF (ps)", "port registers at SS and FF", "hand-off timing reports, SS and FF"
   :widths: 18 20 36 26

   "top ``core_clk``", "432.9 / 321.4 / 258.9", "spread 23.8 ps (427.7 to 451.5) and 15.6 ps (256.3 to 271.9), worst offset 18.6 and 13.0 ps", "mean 427.7 and 254.2, link input registers up to 17.1 and 12.1 ps after the mean"
   "top ``fabric_clk``", "139.2 / 100.2 / 79.0", "worst offset 3.1 and 3.3 ps, all registers within 6.2 and 5.8 ps", "mean 138.3 and 78.5, AHB-Lite registers within 3.7 ps"
   "tile ``core_clk``", "170.4 / 123.5 / 97.4", "worst offset 4.2 and 4.1 ps of 270, all registers within 7.4 and 7.8 ps", "mean 171.8 and 97.9, port registers 3.2 ps before to 4.0 ps after"

The hand-off reports time the layout of top-route-11, whose ECO changed no
clock net, on the handed-off SPEF, so their means are about 5 ps earlier
than sign-off's, which extracts its own parasitics.

The top's tree balances each tile's clock pin against the tile's own
insertion delay from its timing view, so the tiles' registers are clocked
close to the top's mean. The Liberty views carry the insertion delay inside
their clock-to-output and setup arcs.

Timing model against the reports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table sets a few arcs of the top's Liberty views beside the same paths
in the hand-off timing reports, and gives the slack of each path there and
at sign-off. Each Liberty figure is read from the table at the path's own
slews and, for outputs, its load. The report figures are the path's arrival
or required time less the reference register's clock arrival, from
``timing/rumonge_bfn_func_ss.rpt`` and ``_func_ff.rpt`` of the hand-off. The
sign-off slacks are those of the same endpoints in signoff-top-6.

.. csv-table::
   :header: "arc", "corner", "Liberty (ps)", "report (ps)", "slack in the report (ps)", "slack at sign-off (ps)"
   :widths: 34 8 14 14 15 15

   "``up_data[103]`` setup to ``core_clk``", "SS", "-195.5", "-195.9", "25.1", "25.6"
   "``up_data[45]`` setup to ``core_clk``", "FF", "-140.3", "-140.4", "152.8", "154.0"
   "``up_data[59]`` hold to ``core_clk``", "SS", "330.3", "330.9", "50.3", "46.0"
   "``up_data[59]`` hold to ``core_clk``", "FF", "215.1", "215.8", "9.0", "6.9"
   "``dn_sym_index[3]`` clock to output, late", "SS", "627.8", "655.0", "41.6", "78.0"
   "``dn_data[51]`` clock to output, early", "SS", "536.6", "509.6", "87.0", "115.9"
   "``dn_data[91]`` clock to output, late", "FF", "351.8", "370.2", "161.5", "180.0"
   "``dn_data[51]`` clock to output, early", "FF", "310.2", "295.0", "38.0", "55.5"
   "``core_clk`` insertion, min and max tree path", "SS", "393.1, 439.2", "373.5, 460.4", "", ""
   "``core_clk`` insertion, min and max tree path", "FF", "234.4, 264.9", "223.7, 277.7", "", ""

The input arcs agree with the reports within 1 ps, and the inputs' slacks
at sign-off lie within 5 ps of the reports', the hold at FF 2.1 ps tighter
at sign-off. At the outputs the model's arcs are 15 to 27 ps shorter on the
late side and longer on the early side than the reports' paths, so the
model is optimistic against the reports by about the clock reconvergence
credit that the reports give those paths (30.0 ps at SS, 17.7 ps at FF).
Sign-off, however, reads the same outputs 17 to 36 ps better than the
reports, so the model lies within about 9 ps of sign-off there. Why the
reports and sign-off differ at the outputs was not found; both take the
register nearest the mean arrival as the reference, but sign-off extracts
its own parasitics. The model's insertion delays lie 10 to 20 ps inside the
earliest and latest register arrivals. A parent that needs the outputs
exactly should time the block from its netlist and SPEF.

Resets
------

Both resets are active low, asserted asynchronously and released through
two-flop synchronizers, and each is carried into the other domain through a
synchronizer on both edges. The logic behind them resets synchronously, so
both clocks must run while either reset is asserted. The block bounds the
spread of each raw reset over its synchronizers to one core period
(recovery slack +390 ps at SS), so the parent need not time the reset pins
against a clock.

.. csv-table::
   :header: "reset", "clock", "shortest assertion", "pin"
   :widths: 20 20 25 35

   "``core_rst_n``", "``core_clk``", "32 cycles (28.4 ns)", "west, beside ``core_clk``"
   "``fabric_rst_n``", "``fabric_clk``", "32 cycles (128 ns)", "south, beside ``fabric_clk``"

At power-up both resets are asserted, and they may be released in either
order. The control unit's testbench draws the order at random. Software
waits for ``STATUS.core_in_reset`` to read 0 before it writes the
configuration.

A core reset alone stops the datapath. ``ant_ready``, ``dn_valid``,
``up_credit`` and both online levels drop to 0 at once, even within a
cycle, so both links go down and the neighbours drop their partial
subcarriers. The register file and the weight SRAMs keep their contents.
While ``STATUS.core_in_reset`` reads 1, WEIGHTS accesses and writes to CTRL,
BEAM_MASK, GROUP_MASK and SYMBOL_LEN get ERROR, and reads get OKAY. After
the reset the configuration crosses again, the online levels rise 256
cycles later, and the antenna input drops beats until one carries
``ant_slot``.

A fabric reset alone returns the register file and the slave to their reset
values and holds ``ahb_hreadyout`` at 0, while the datapath runs on with the
configuration it holds. Transfers are served again from the fourth
``fabric_clk`` edge after the release, and software then rewrites the whole
configuration, ending with CTRL. The interface specification gives every
outcome in Core reset alone, Fabric reset alone and Both resets.

Chain links
-----------

Four nodes form a chain. Each node receives partial sums from its upstream
neighbour on ``up_*`` and sends its own on ``dn_*``, at most one 128-bit
word of two beams per cycle and eight words per subcarrier. The link layer
and the SerDes sit across the die, and the 578 ps outside each link
port cover their register, the wire and any clock offset. The ports are
synchronous to ``core_clk``, so the link layer's parallel side must run on
the same clock.

The link carries every word with its ``sym`` flag and 4-bit symbol index,
every credit pulse, and the online level of each end. At full rate that is
one 133-bit word per cycle in each direction, about 150 Gb/s, of which a
100 MHz carrier at 30 kHz spacing uses about 65%. The link must deliver all
of it in order and without loss. The protocol has no retry, so a lost word
or credit stays lost until the link goes down and comes up again.

.. csv-table::
   :header: "link figure", "value"
   :widths: 50 50

   "receiver depth, returned as credits at link-up", "1,024 words at 16 tiles (896 at 13 or 14)"
   "credits reserved per subcarrier", "8 words, sent in consecutive cycles"
   "credit return", "one pulse per freed word, at most one a cycle"
   "online level after a core reset", "low in reset and for 256 cycles after it (227.6 ns)"
   "longest round trip, word out to its credit back", "192 cycles (170.7 ns)"
   "skew between neighbours", "at most 128 subcarriers"
   "latency, last antenna beat to last downstream word", "at most 24 cycles, 19 measured (``test=workload``)"

The round trip is the figure that the link restart depends on. An end whose
core leaves reset keeps its online level low for 256 cycles, so every word
and credit that was in flight when it went down arrives and is ignored
before it counts again. That covers a round trip of up to 192 cycles. A
longer link layer would let a stale credit through after a restart, and the
sender could then overfill the receiver. The neighbours must follow the same
protocol, with ``up_sym`` only on the first word of a subcarrier, a
registered online level that is low while that end is in reset, and 14
symbols per slot. The interface specification gives the protocol in Link
protocol and the pairing of upstream and local symbols in Pairing by symbol
index.

The first node of a chain has CTRL.chain_head set, adds zero to every
subcarrier and returns a credit for every word that it receives. Where it
has no upstream neighbour, ``up_tx_online`` and ``up_valid`` can be tied
low, which keeps its upstream link down. The last node needs a receiver that
returns credits, because a node whose downstream link is down holds no
credits and stops its antenna input.

Antenna input
~~~~~~~~~~~~~

The front end delivers a subcarrier as eight 64-bit beats on a valid/ready
handshake, two antennas of 16-bit I and Q per beat. The node takes up to one
beat per cycle, 140.6 M subcarriers/s (140.61 measured in signoff-restart-3),
against the 91.7 M/s of a 100 MHz carrier. ``ant_ready`` comes from a
register. It is low in core reset, until the configuration has arrived,
while CTRL.run is clear, and whenever admission waits, for example while the
downstream link is down. At a slot start that switches weight banks it
drops for about 130 cycles, and the front end must be able to hold its
samples that long. ``ant_sym`` and ``ant_slot`` are read on beat 0 only. The
interface specification gives the details in Antenna input.

AHB-Lite
~~~~~~~~

The slave decodes a 64 KB window (``ahb_haddr[15:0]``) and takes single
32-bit transfers. It needs the bus's ``ahb_hready`` as well as its own
``ahb_hsel``, ignores ``ahb_hburst`` and ``ahb_hprot``, and reads 0 on
``ahb_hrdata[31:16]``. Register accesses have no wait states. A write that
completes a weight row (word position 7) can wait up to 16 ``fabric_clk``
cycles while the previous row crosses to the core. Other sizes, unaligned
and unmapped addresses, and accesses that the register map forbids get the
two-cycle ERROR response. A register write reaches the core within 64
``core_clk`` cycles, so software writes at least that far ahead of the
symbol start that it aims at. The register map and the weight addresses are
in Register map of the interface specification.

Supply
------

The block has one supply pair, VDD and VSS, and no power domains. The top's
supply pins are the M9 straps of its mesh, 42 of each net, 3.2 um wide and
the full height of the die. Each net repeats every 10.8 um, and VDD and VSS
alternate 5.4 um apart. The tile's supply pins are 41 M5 straps of each net,
0.216 um wide, a VDD and VSS pair every 1.488 um across the tile. The top
reaches them from its M8 straps through stacked vias over every tile.

For the IR analysis the top is fed from C4 bump pads on M9, which
``make top-bumps`` gives to sign-off. The pads are not drawn in the GDS, so
the chip's bump layout must put them where the model did:

- 16 um square pads, 70 for VDD and 70 for VSS,
- each net on a 50 um grid, the two grids offset by 25 um in x and y,
- VDD pad centres at x 15.137 + 50 i (i from 0 to 8) and 445.274, and at
  y 14.24 + 50 j (j from 0 to 5) and 293.48,
- VSS pad centres at x 10.0 and 40.137 + 50 i, and at y 10.0 and
  39.24 + 50 j,
- each pad feeding the M9 straps of its own net under it, at points 4 um
  apart along each strap (448 points for each net).

Sign-off takes every point as an ideal source. The drop in the package, the
bumps and the chip's own grid is therefore outside the block's 3%, and the
parent must deliver the nominal supply at every one of the 140 pads within
its own budget.

.. csv-table::
   :header: "supply figure", "top (signoff-restart-3)", "tile (signoff-tile-9)"
   :widths: 40 32 28

   "power at full load, TT, ``test=workload``", "144.8 mW, 16 tiles included", "3.564 mW"
   "current in each rail at 0.70 V", "207 mA, about 3.0 mA a pad", "5.1 mA"
   "share of the 3% static drop", "2.5%", "0.5%"
   "static drop on VDD", "2.07% (14.5 mV), at an alignment SRAM", "0.033% (0.23 mV)"
   "static drop on VSS", "1.09% (7.7 mV), at a clock buffer", "0.031% (0.22 mV)"

The currents are the sign-off power divided by the 0.70 V of the analysis.
The drops of the two levels add, so the block uses 2.10% on VDD and 1.12% on
VSS of its 3%. Against the 0.63 V of the slow corner the 14.5 mV are 2.30%,
still within the top's 2.5%. The SRAMs enter at the specification's
estimates of 8 mW for each 256x256 macro and 5 mW for each 256x128 macro,
so power and drop are estimates.

Sign-off feeds the tile over the full length of its M5 pins, and a parent
that reaches them at a few points only sees more drop inside the tile. On
the signed-off tile, the typical stage (``make tile-typical``) estimates
1.17% on VDD with each strap fed at two points 21.6 um apart, at the
constraints' default activity (21.6 mW, six times the workload's power).
The top feeds each net from M8 every 10.8 um, so that estimate is on the
safe side. Dynamic drop was not analysed, and no electromigration limit was
checked.

Scan
----

The block has 22 scan chains, each within one clock, with their ports on
the south edge below their flops. Chain t (0 to 15) runs from ``scan_in[t]``
through tile t to ``scan_out[t]``, with no top-level flop in it. The top's
own flops make five chains on ``core_clk``, one for each fifth of the core
from west to east, and one on ``fabric_clk``. Only the 30 synchronizer
flops stay out of the chains.

.. csv-table::
   :header: "chains", "clock", "flops each", "flops of"
   :widths: 15 20 30 35

   "0 to 15", "``core_clk``", "1,826", "tile 0 to tile 15"
   "16 to 20", "``core_clk``", "603, 860, 336, 323, 1,517", "the top's core logic, west to east"
   "21", "``fabric_clk``", "619", "AHB-Lite slave, register file and crossings"

The lengths come from the stitch stage of the signed-off layouts, and the
scan flush of ``make checks`` passes all 22 chains on those netlists. The
kit's scan flop has only an inverted output, so a chain inverts at every
flop, and ``scan_out`` shows ``scan_in`` inverted on chains 16, 19, 20 and
21, whose lengths are odd.

In ``shift`` both clocks run at 10 ns (100 MHz), both resets are held
released, and every port has 3.0 ns outside. ``scan_en`` is timed there like
any input, with up to 3.0 ns outside, against both clocks from its pin to the
SE pin of every scan flop and every clock gate, at SS and FF, in the
sign-off of each level and in the flat timing check across the hierarchy.
The change between shift and capture therefore has one shift period: the
tester changes ``scan_en`` at most 3.0 ns after a clock edge, and the next
edge, shift or capture, comes one shift period (10 ns) after that edge. The
hand-off timing reports give the worst ``scan_en`` path of each level in the
``shift`` mode's port table (group ``scan_en``). At the top the path into a
tile ends at the tile's ``scan_en`` arcs, and inside the tile it is timed by
the tile's own sign-off from its pin, and across both levels by the flat
timing check. In ``func`` ``scan_en`` is held at 0,
the scan inputs are timed for hold only, and nothing samples the scan
outputs.

Power
-----

The power check (``make check-power-restart`` for release 1.1) takes these figures from the
testbench's three runs on the routed netlists with extracted parasitics, at
TT, over a steady window of each run. Standard cells are timed with their
activity. The SRAMs' views carry no usable power, so each macro counts with
the specification's 8 mW (256x256) or 5 mW (256x128), scaled by its own
select activity against its type's mean in the workload window. All figures
are estimates, made by ``make signoff`` of release 1.1 on the layouts of
the restart ECO (top-route-12) and tile-route-6.

.. csv-table::
   :header: "run", "test", "standard cells (mW)", "SRAMs (mW)", "total (mW)", "of full load", "limit"
   :widths: 22 14 14 10 10 20 10

   "full load", "``test=workload``", "104.5", "52.0", "156.5", "100%", ""
   "idle, downlink slots", "``test=idle``", "6.6", "0.0", "6.6", "6.3% of cells, 4.2% of total", "15%, on cells"
   "partial load, 4 beams, a quarter of the PRB groups", "``test=partial_load``", "19.7", "20.2", "39.9", "25.5% of total, 18.8% of cells", "35%, on total"

Of the standard cells at full load, the 16 tiles draw 89.4 mW and the top
level 15.1 mW. The receiver now synchronizes before the first admission in
both runs, so the alignment buffer works at the workload's rate in each:
every alignment SRAM is selected in about a quarter of the window's cycles,
and the four count 20.0 mW at full load and 19.8 mW at partial load. In
release 1.0 the buffer was idle at partial load, which then came to 11.5%.

Sign-off's own power figure (144.8 mW in signoff-restart-3, on which the IR
analysis rests) counts differently. It averages the whole workload run,
bring-up and drain included, takes each tile at the figure of the tile's own
sign-off run, and counts the SRAMs both by their Liberty views (25.3 mW) and
by the specification's figures (52.0 mW).

1.2 GHz grade
-------------

Release 1.3 is a 1.2 GHz grade of release 1.2. Both levels were implemented
again from synthesis with ``core_clk`` at 833 ps, from release 1.2's sources
and in its outlines, pins and floorplan, so that a chip can take either
grade in the same place. The grade's levels are ``beam_tile_1200mhz`` and
``rumonge_bfn_1200mhz``, and both gave SIGNOFF PASS in whole sign-off runs
of those names with ``--record`` (27 and 30 checks passed, the rest with
nothing to judge). The tile passed with +37.2 ps of setup and +12.2 ps of
hold, and the top with +17.3 ps and +0.2 ps. The figures of this section
come from the grade's sign-off runs, beam_tile_1200mhz and
rumonge_bfn_1200mhz, unless a line names another source.

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "item", "1.2 GHz grade", "release 1.2"
   :widths: 30 40 30

   "function and registers", "release 1.2's sources", "the same"
   "outline, pins and pin order", "the same, see below", "as in Outline and placement"
   "bump pattern", "the same bump model (``signoff/rumonge_bfn.bumps.toml``)", "as in Supply"
   "``core_clk``", "833 ps", "889 ps"
   "``fabric_clk`` and uncertainty", "4 ns, 27 ps setup and 8 ps hold", "the same"
   "link budget that the neighbour must meet", "542 ps", "578 ps"
   "longest link round trip, 192 cycles", "159.9 ns", "170.7 ns"
   "shortest ``core_rst_n`` assertion, 32 cycles", "26.7 ns", "28.4 ns"
   "throughput (``test=workload``)", "150.06 subcarriers/us", "140.61"
   "SLVT cells (``make checks-1200mhz``)", "9.4% of all cells (tile 9.7%, top level 7.7%)", "none"
   "netlist, Liberty, SPEF and GDS", "new, from the grade's layouts", ""

The grade's own check (``make checks-1200mhz``) compares both LEF views
with release 1.2's and finds the same outline, class, pins and port shapes,
62.802 x 41.85 um, CLASS BLOCK, 210 pins and 290 port shapes for the tile,
and 455.274 x 303.48 um, CLASS BLOCK, 490 pins and 740 port shapes for the
top. The pin counts include VDD and VSS, so the 208 and 488 signal pins of
Outline and placement stand where they were. The grade's top configuration
includes the same committed bump model as release 1.2, and sign-off's
rebuilt check found it equal to the one that the grade's build wrote, so
the chip's bump layout serves both grades.

Hand-off views of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-1200mhz`` writes the grade's views to
``build/grade_1200mhz/beam_tile/handoff/`` and
``build/grade_1200mhz/rumonge_bfn/handoff/``. Each folder holds the views
of the table in Hand-off views, built from the grade's layouts, and a
``MANIFEST.txt`` with the commit and each file's size, SHA-256 and origin:

- ``LEVEL.gds``, ``LEVEL.lef`` and the routed netlist ``LEVEL.v``,
- ``LEVEL_ss.lib`` and ``LEVEL_ff.lib`` with ``LEVEL_ss.spef`` and
  ``LEVEL_ff.spef``, and for the tile also ``beam_tile_tt.lib`` and
  ``beam_tile_tt.spef``,
- ``LEVEL_1200mhz.func.sdc`` and ``LEVEL_1200mhz.shift.sdc``, with
  ``LEVEL.func.sdc`` and ``LEVEL.shift.sdc`` beside them,
- ``timing/LEVEL_MODE_CORNER.rpt`` for ``func`` and ``shift`` at SS and FF,
  each with the constraints as the timer held them in ``.sdc``,
- in the top's folder, ``power/`` with the grade's ``power_summary.txt`` and
  a report of each level.

The file names are those of the 1.125 GHz views, so a delivery is told
apart by its folder and manifest. The grade's constraints are the
``_1200mhz`` files. Each sets the core period to 833 ps and then reads the
1.125 GHz file of its mode from its own folder, whose period-dependent
budgets follow that period, so both files must stay together. The top's
reports time the tiles with the grade tile's Liberty views, which the top's
manifest names.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

The clock structure is that of Clocks. Sign-off now allows each port
register 41.65 ps (5% of 833 ps) from the mean arrival on ``core_clk``, and
still 200 ps on ``fabric_clk``. The top has 344 port registers on
``core_clk`` and 337 on ``fabric_clk``, and the tile has 271. The worst
offsets are those of the clocks check.

.. csv-table::
   :header: "clock", "insertion delay SS / TT / FF (ps)", "port registers, worst offset at SS / TT / FF (ps)", "hand-off timing reports, SS and FF"
   :widths: 18 20 26 36

   "top ``core_clk``", "458.3 / 341.3 / 275.4", "15.1 / 9.9 / 6.4 of 41.65", "mean 453.0 and 270.7, link input registers 8.6 ps before to 6.3 ps after the mean at SS and 1.9 before to 5.5 after at FF"
   "top ``fabric_clk``", "132.2 / 95.5 / 75.3", "5.2 / 4.2 / 4.5 of 200", "mean 133.0 and 75.6"
   "tile ``core_clk``", "180.6 / 131.3 / 103.7", "9.3 / 6.6 / 5.8 of 41.65", "mean 181.8 and 104.1, port registers 9.6 ps before to 3.3 ps after the mean at SS and FF"

As at 1.125 GHz, the means in the top's hand-off reports lie about 5 ps
before sign-off's.

Port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

Budgets count from the mean clock arrival and assume the driver and load of
Ports and budgets. Only those that follow the core period change.

.. csv-table::
   :header: "ports", "outside in ``func`` at 833 ps", "release 1.2", "source"
   :widths: 34 22 16 28

   "antenna input and ``ant_ready``", "400 ps", "400 ps", "specification"
   "links, ``up_*`` and ``dn_*``, data, credit and online", "542 ps", "578 ps", "specification, 65% of the period, rounded up"
   "AHB-Lite", "1,800 ps", "1,800 ps", "specification, 45% of 4 ns"
   "other ports in ``func`` (the scan ports)", "50% of their chain's clock period, 416.5 ps on ``core_clk`` and 2,000 ps on ``fabric_clk``", "444.5 and 2,000 ps", "specification"
   "every port in ``shift``", "3.0 ns of 10 ns", "the same", "plan assumption"
   "tile ``bc_*``, ``wt_*`` and ``rst_n``", "300 ps", "300 ps", "kept from 1.125 GHz"
   "tile ``res_*``", "450 ps", "450 ps", "kept from 1.125 GHz"

The link layer on each side must therefore fit into 542 ps outside every
link port, in both directions, in place of 578 ps. The worst setup path
starts at ``up_data[11]`` with +17.3 ps at SS, and the worst hold path at
``up_data[64]`` with +0.2 ps at FF. The data at the link input pins must not
change before the block's mean clock arrival, since the grade has only
0.2 ps to spare there.

Timing model against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table sets a few arcs of the grade top's Liberty views
(``rumonge_bfn_ss.lib`` and ``_ff.lib`` of its hand-off) beside the same
paths in its hand-off timing reports (``timing/rumonge_bfn_func_ss.rpt`` and
``_func_ff.rpt``), and gives the slack of each path there and at sign-off in
rumonge_bfn_1200mhz. Each Liberty figure is read from its table at the
path's own clock and data slews and, for outputs, at the path's load (the
4 fF and the pin's own capacitance, where the tables start). Since the views
leave out the port drivers, the report figures count from the clock pin, not
from the clock source, and leave out the uncertainty. For an input they are
the setup or hold time at the pin that the path implies, and for an output
the arrival at the pin.

.. csv-table::
   :header: "arc", "corner", "Liberty (ps)", "report (ps)", "slack in the report (ps)", "slack at sign-off (ps)"
   :widths: 34 8 14 14 15 15

   "``up_data[11]`` setup to ``core_clk``", "SS", "-232.4", "-232.9", "16.9", "17.3"
   "``up_data[64]`` hold to ``core_clk``", "FF", "238.2", "239.0", "3.0", "0.2"
   "``dn_tx_online`` clock to output, late", "SS", "624.7", "655.7", "58.3", "80.2"
   "``dn_data[101]`` clock to output, early", "SS", "536.3", "509.7", "74.3", "93.1"
   "``dn_tx_online`` clock to output, late", "FF", "370.1", "388.7", "135.4", "159.7"
   "``dn_data[48]`` clock to output, early", "FF", "322.7", "307.1", "29.4", "52.0"
   "``core_clk`` insertion, min and max tree path", "SS", "408.9, 457.6", "392.8, 480.6", "", ""
   "``core_clk`` insertion, min and max tree path", "FF", "246.6, 276.4", "240.1, 290.6", "", ""

The input arcs agree with the reports within 1 ps. The output arcs match
the reports once the 5% derate is put on them. Multiplied by 1.05 on the
late side and 0.95 on the early side they come within 0.5 ps of the
reports, so a parent that derates the block's arcs as it derates its own
cells times the outputs as the reports do. The model's insertion delays lie
6 to 23 ps inside the earliest and latest register arrivals of the reports.
Sign-off, with its own
extraction, puts the clock about 5 ps later at the registers than the
reports, which takes 2.8 ps from the link input hold at FF. At the outputs
sign-off reads 19 to 24 ps more slack than the reports, as for release 1.1,
and the cause was not traced here either.

Supply and power of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins, the mesh and the bump pattern are those of Supply, and the
IR analysis is fed from the same bump model. The drops are those of the
grade's sign-off ir checks.

.. csv-table::
   :header: "supply figure", "top, grade", "top, release 1.2 (signoff-symbol-2)", "tile, grade", "tile, release 1.2 (signoff-tile-9, as in Supply)"
   :widths: 24 22 20 17 17

   "power at full load, TT, ``test=workload``", "152.0 mW", "144.9 mW", "3.878 mW", "3.564 mW"
   "current in each rail at 0.70 V", "217 mA, about 3.1 mA a pad", "207 mA", "5.5 mA", "5.1 mA"
   "static drop on VDD", "2.11% (14.8 mV), at an alignment SRAM", "2.07%", "0.040% (0.28 mV)", "0.033%"
   "static drop on VSS", "1.58% (11.1 mV), at a clock buffer", "1.14%", "0.039% (0.27 mV)", "0.031%"

The two levels' drops add to 2.15% on VDD and 1.62% on VSS of the 3%.
Against the 0.63 V of the slow corner the top's 14.8 mV are 2.35%, within
its 2.5%. Power and drop are estimates for the reasons given in Supply.

The power check of the grade (``make check-power-1200mhz``, whose table is
``power/power_summary.txt`` of the top's hand-off) counts as in Power, with
the testbench's runs at ``+period_ns=0.833`` on the grade's routed netlists.

.. csv-table::
   :header: "run", "standard cells (mW)", "SRAMs (mW)", "total (mW)", "of full load", "release 1.2"
   :widths: 18 13 10 10 25 24

   "full load, ``test=workload``", "115.5", "52.0", "167.5", "100%", "104.7 mW of cells, 156.7 mW in all"
   "idle, ``test=idle``", "7.0", "0.0", "7.0", "6.1% of cells, 4.2% of total", "6.7 mW, 6.4% of cells, 4.3% of total"
   "partial load, ``test=partial_load``", "21.4", "20.2", "41.6", "24.9% of total, 18.5% of cells", "40.1 mW, 25.6% of total, 18.9% of cells"

Release 1.2's figures are those of its own power check (``make
checks-symbol``). Of the standard cells at full load, the 16 tiles draw
99.2 mW and the top level 16.3 mW. Standard cells draw 10% more than in
release 1.2, at a clock 6.7% faster. Every figure is an estimate.

The grade at 1.125 GHz
~~~~~~~~~~~~~~~~~~~~~~

A chip can also run the grade at 889 ps. The grade was signed off at 833 ps
only, and no sign-off run was made at 889 ps, so what follows is arithmetic
on the grade's sign-off and not a result. Every setup check between
registers on ``core_clk`` gains the 56 ps of longer period. The port budgets
at 889 ps would be those of release 1.2, so the link ports gain 20 ps (56 ps
of period less 36 ps of budget) and the antenna ports the full 56 ps, while
paths on ``fabric_clk`` alone do not change. Hold does not depend on the
period, so the link inputs keep the +0.2 ps of hold at FF. The hand-off's
``LEVEL.func.sdc`` and ``LEVEL.shift.sdc``, read without the ``_1200mhz``
files, give release 1.2's constraints with ``core_clk`` at 889 ps.

12-beam derivative
------------------

Release 1.4 adds ``rumonge_bfn_b12``, the node for radio units that form 12
beams. It is release 1.2 with ``NUM_TILES`` fixed at 12 and no change of
function, on a smaller die. Its 12 placements of ``beam_tile`` are release
1.2's tile, reused as a hardened macro with the views of the tile's hand-off
(``build/beam_tile/handoff/``), so everything these notes say about the tile
holds as written. The top was implemented again from synthesis with the
top's scripts and the derivative's settings (``make b12``, run b12-5 of the
derivative's run record). Its whole sign-off run of the name
``rumonge_bfn_b12``, with ``--record``, gave SIGNOFF PASS (30 checks passed,
the rest with nothing to judge) with +29.4 ps of setup and +5.0 ps of hold,
and its levels check found the tile's own run passed on the same GDS. The
figures of this section come from that run and from the layout's reports in
``build/b12/rumonge_bfn_b12/`` unless a line names another source.

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "item", "``rumonge_bfn_b12``", "release 1.2"
   :widths: 34 38 28

   "tiles and beams", "12, beams 0 to 11", "16"
   "outline", "389.448 x 259.740 um (101,155 um2)", "455.274 x 303.480 um (138,167 um2)"
   "signal pins", "480, on the same edges", "488"
   "link words per subcarrier, credits reserved per subcarrier", "6, beams 2p and 2p+1 in word p", "8"
   "receiver depth, returned as credits at link-up", "1,024 words", "the same"
   "PARAM", "0x0000060C (12 tiles, 6 words)", "0x00000810"
   "BEAM_MASK", "bits 11:0, reset 0x0FFF", "bits 15:0, reset 0xFFFF"
   "scan chains", "18", "22"
   "spare cells", "38 clusters of 11 cells", "none"
   "bump pads in the IR model", "102, both grids 8.7 um west of the centre", "140, centred"
   "throughput (``test=workload``)", "140.61 subcarriers/us", "140.61"
   "latency, last antenna beat to last downstream word (``test=workload``)", "17 cycles", "19"
   "clocks, modes, resets, port budgets and AHB-Lite", "the same", ""

A subcarrier still takes eight cycles at the antenna input, so the node runs
at the rate of release 1.2. Its six words leave two cycles earlier than the
eight did, which is where the latency drops. GROUP_MASK, the weight
addresses and the other registers keep their layout. Writes to BEAM_MASK
keep bits 11:0 and read 0 in bits 15:12, and WEIGHTS writes for tiles 12 to
15 are accepted and never used, as the interface specification gives in
12-beam derivative.

Hand-off views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-b12`` writes the derivative's views to
``build/b12/rumonge_bfn_b12/handoff/``. They are the views of the table in
Hand-off views, built from the derivative's layout and named after it:

- ``rumonge_bfn_b12.gds``, ``rumonge_bfn_b12.lef`` and the routed netlist
  ``rumonge_bfn_b12.v``,
- ``rumonge_bfn_b12_ss.lib`` and ``_ff.lib``, with ``rumonge_bfn_b12_ss.spef``
  and ``_ff.spef``,
- ``rumonge_bfn_b12.func.sdc`` and ``rumonge_bfn_b12.shift.sdc``, with
  ``rumonge_bfn.func.sdc`` and ``rumonge_bfn.shift.sdc`` beside them,
- ``timing/rumonge_bfn_b12_MODE_CORNER.rpt`` for ``func`` and ``shift`` at SS
  and FF, each with the constraints as the timer held them in ``.sdc``,
- ``power/`` with the power check's ``power_summary.txt`` and its report of
  each level,
- ``MANIFEST.txt`` with the commit and each file's size, SHA-256 and origin.

The derivative's constraint files add nothing of their own. Each reads the
top's file of its mode from its own folder, so the two must be delivered
together. The tile's views are not copied. The manifest gives the checksums
of the tile's GDS, Liberty and LEF that the derivative was built with, and
they are those of the tile's hand-off. For timing across the hierarchy the
tile's netlist and SPEF go under each of the 12 tile instances.

Outline and pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract (``rumonge_bfn_b12.lef``) is a CLASS BLOCK that blocks M1 to M9
and the threshold implants over the whole outline, and its supply pins are
the M9 straps, now 36 of each net.
Every pin shape is 0.024 x 0.084 um and touches the outline, and every port
keeps the edge and layer that it has in release 1.2. The table counts the
pins of the LEF. Positions are pin centres in um from the lower left corner
in R0.

.. csv-table::
   :header: "edge", "ports", "pins", "span (um)", "layer and pitch"
   :widths: 8 46 7 22 17

   "west", "``ant_data[31:0]``, ``ant_valid``, ``ant_ready``", "34", "y 123.468 to 129.180", "M4, 0.144 and 0.192 um"
   "west", "``core_clk``, ``core_rst_n``", "2", "y 129.852 and 130.284", "M4"
   "west", "``ant_sym``, ``ant_slot``, ``ant_data[63:32]``", "34", "y 130.524 to 135.516", "M4, 0.144 and 0.192 um"
   "east", "upstream link, ``up_data`` lowest and the handshakes next to the spine", "137", "y 90.060 to 129.228", "M4, 0.288 um"
   "east", "downstream link, the handshakes next to the spine and ``dn_data`` above them", "137", "y 130.524 to 169.692", "M4, 0.288 um"
   "south", "AHB-Lite, with ``fabric_clk`` at x 36.396 and ``fabric_rst_n`` at x 37.356", "99", "x 6.636 to 100.716", "M5, 0.96 um"
   "south", "``scan_in`` and ``scan_out``, 18 each, and ``scan_en`` at x 196.908", "37", "x 40.668 to 349.836", "M5, in pairs about 1.1 um apart"
   "north", "none", "", "", ""

The antenna, clock and reset pins sit about the spine's middle line
(y 129.87 um), and the link pins in the port strip beside the alignment
SRAMs. Each scan pair lies below its chain's
flops, with ``scan_in[t]`` and ``scan_out[t]`` of tile t below its column
(x 139.0 to 146.5 um for tiles 0 to 3, 205.1 to 212.6 for 4 to 7 and 270.7
to 278.3 for 8 to 11). The 8 pins fewer than release 1.2 are the scan ports
of tiles 12 to 15.

The orientation and keep-outs are those of Outline and placement. The block
was signed off in R0 only, and the mirrors given there move its edges in the
same way. Inside, the tiles stand three to a row in four rows about the
spine, R0 in the two south rows and MX in the two north rows, at x 107.568,
173.664 and 239.328 um.

Scan of the derivative
~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "chains", "clock", "flops each", "flops of"
   :widths: 15 20 30 35

   "0 to 11", "``core_clk``", "1,826", "tile 0 to tile 11"
   "12 to 16", "``core_clk``", "610, 755, 376, 436, 1,318", "the top's core logic, west to east"
   "17", "``fabric_clk``", "611", "AHB-Lite slave, register file and crossings"

The lengths are those of the layout's stitch stage (``logs/stitch.log``),
and the scan flush of ``make checks-b12`` passes all 18 chains on the routed
netlists. ``scan_out`` shows ``scan_in`` inverted on chains 13 and 17, whose
lengths are odd. Shift mode and the rules of Scan are unchanged, and the
spare flops are on no chain.

Clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The clock structure is that of Clocks, with a shorter trunk. ``core_clk``
enters at the spine's middle line, and three buffers and the root, about
63 um apart, carry it to the middle of the spine, one stage fewer than at 16
tiles. The tree below the root balances the 12 tile clock pins against the
tile's own tree and the top's registers against the tiles' registers.

The table splits the insertion at the port registers and the tiles into the
trunk (pin to the root's output), the top's tree below the root and the
tile's own tree. It gives the midway point between early and late arrival,
as the port budgets count it, from the routed layouts with their extracted
parasitics, read by ``make b12-insertion`` (``reports/insertion_ss.rpt`` and
``insertion_ff.rpt``) and ``make symbol-insertion`` for release 1.2
(``build/symbol/rumonge_bfn/reports/``). The tile's own tree is the mean
insertion of the tile's hand-off timing reports, 171.8 ps at SS and 97.9 ps
at FF.

.. csv-table::
   :header: "segment (ps)", "SS, ``rumonge_bfn_b12``", "SS, release 1.2", "FF, ``rumonge_bfn_b12``", "FF, release 1.2"
   :widths: 32 17 17 17 17

   "trunk, pin to the root", "153.2", "176.6", "92.1", "104.9"
   "top's tree, root to the link registers (275)", "240.2", "254.9", "144.0", "152.5"
   "link registers, total, mean (min to max)", "393.4 (388.3 to 397.3)", "431.5 (427.0 to 444.8)", "236.1 (232.7 to 242.1)", "257.3 (254.2 to 266.3)"
   "antenna registers (69), total", "391.5 (389.9 to 392.9)", "423.6 (419.0 to 424.4)", "230.7 (230.2 to 231.7)", "254.3 (249.4 to 255.2)"
   "tile clock pins (12 or 16), total", "231.2 (222.7 to 238.1)", "266.6 (259.8 to 276.2)", "140.4 (133.7 to 143.2)", "161.5 (154.8 to 167.1)"
   "tile registers, with the tile's own tree", "403.0", "438.4", "238.3", "259.4"

The port registers see 38.1 ps less at SS and 21.2 ps less at FF on the
links, and 32.1 and 23.6 ps less at the antenna input. The trunk gives 23.4
and 12.8 ps of that, and the top's tree, which now spans three columns, the
rest.

Sign-off puts the insertion delay on ``core_clk`` at 397.5 / 295.0 /
237.6 ps at SS / TT / FF (432.9 / 321.4 / 258.9 ps at 16 tiles, in Clocks),
with the 344 port registers at most 6.2, 7.9 and 9.4 ps from the mean, of
the 44.45 ps allowed. ``fabric_clk`` arrives at 127.6 / 91.7 / 72.5 ps, and
its 333 port registers lie within 4.6 ps of the mean.

The link inputs gained setup at SS, about what the 5% derate on each side
gives on 38 ps less insertion. Their worst path (``up_data[81]``) has
+29.4 ps against release 1.2's +24.5 ps (signoff-symbol-2). Hold at FF did
not gain. The worst hold path is still a link input (``up_data[11]``), with
+5.0 ps against release 1.2's +7.3 ps, so the data at the link input pins
must not change before the block's mean clock arrival, as in Ports and
budgets.

Timing model of the derivative against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table sets a few arcs of the derivative's Liberty views
(``rumonge_bfn_b12_ss.lib`` and ``_ff.lib`` of its hand-off) beside the same
paths in its hand-off timing reports (``timing/rumonge_bfn_b12_func_ss.rpt``
and ``_func_ff.rpt``), and gives the slack of each path there and in the
sign-off run rumonge_bfn_b12. Each path is the worst of its kind in the
reports, and at sign-off too except for the late output at FF, where
``dn_data[80]`` has 0.5 ps less. The figures are read as for the grade (1.2 GHz
grade, Timing model against sign-off). Each Liberty figure comes from its
table at the path's own clock and data slews and, for outputs, at the 4 fF
load plus the pin's own capacitance. The report figures count from the clock
pin and leave out the uncertainty. ``scripts/liberty_lookup.py`` interpolates
the tables, and it gives the grade's Liberty figures of that section again.

.. csv-table::
   :header: "arc", "corner", "Liberty (ps)", "report (ps)", "slack in the report (ps)", "slack at sign-off (ps)"
   :widths: 34 8 14 14 15 15

   "``up_data[81]`` setup to ``core_clk``", "SS", "-161.8", "-162.3", "29.1", "29.4"
   "``up_data[11]`` hold to ``core_clk``", "FF", "198.0", "198.6", "7.5", "5.0"
   "``dn_data[83]`` clock to output, late", "SS", "598.7", "628.3", "26.7", "64.7"
   "``dn_sym_index[1]`` clock to output, early", "SS", "490.6", "466.2", "71.9", "106.8"
   "``dn_data[83]`` clock to output, late", "FF", "332.6", "349.1", "164.4", "180.2"
   "``dn_sym_index[1]`` clock to output, early", "FF", "284.7", "271.0", "36.6", "51.2"
   "``core_clk`` insertion, min and max tree path", "SS", "358.6, 400.6", "343.6, 415.9", "", ""
   "``core_clk`` insertion, min and max tree path", "FF", "213.2, 241.0", "204.2, 253.0", "", ""

As for the grade, the input arcs agree with the reports within 0.6 ps, and
the output arcs come within 0.5 ps of them once multiplied by 1.05 on the
late side and 0.95 on the early side. The model's insertion delays lie 9 to
15 ps inside the earliest and latest register arrivals of the reports.
Sign-off leaves the worst link input hold at FF 2.5 ps below the report's,
at +5.0 ps, while at the outputs it reads 15 to 38 ps more slack than the
reports, 35 to 38 ps of it at SS against the grade's 19 to 24 ps. The cause
of the difference at the outputs was not traced.

Supply and bumps of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply mesh is that of Supply, with the M9 straps (3.2 um wide, each net
every 10.8 um) starting 1.8 um further west. VDD straps are centred at
x 8.46 + 10.8 k um and VSS straps at x 3.06 + 10.8 k um.

For the IR analysis the derivative is fed from 102 C4 pads on M9, 54 for VDD
and 48 for VSS. The rule is that of Supply, 16 um square pads with each net
on a 50 um grid and the two grids 25 um apart in x and y, but both grids are
moved 8.7 um west of the die's centre. The chip's bump layout must put the
pads where the model did (``signoff/rumonge_bfn_b12.bumps.toml``, written by
``make b12-top-bumps``):

- VDD pad centres at x 10.0, 48.524 + 50 i (i from 0 to 6) and 379.448, and
  at y 17.37 + 50 j (j from 0 to 4) and 249.74,
- VSS pad centres at x 23.524 + 50 i (i from 0 to 7), and at y 10.0 and
  42.37 + 50 j (j from 0 to 4),
- each pad feeding the M9 straps of its own net under it, at points 4 um
  apart along each strap (336 points for VDD and 288 for VSS).

The shift puts a ground pad on a ground strap of each alignment SRAM and a
power pad on a power strap of the east pair. With release 1.2's strap
positions and the grids centred, the east pair's drop on VSS came to 3.9%
(sign-off run b12-layout-1, on layout b12-4). As in Supply, sign-off takes
every point as an ideal source, so the package, the bumps and the chip's
grid are outside the block's 3%, and the chip must deliver the nominal
supply at each of the 102 pads within its own budget.

.. csv-table::
   :header: "supply figure", "top, ``rumonge_bfn_b12``", "top, release 1.2 (signoff-symbol-2)", "tile (its own run, as in Supply)"
   :widths: 28 32 20 20

   "power at full load, TT, ``test=workload``", "129.0 mW, 12 tiles included", "144.9 mW", "3.564 mW"
   "current in each rail at 0.70 V", "184 mA, about 3.4 mA a VDD pad and 3.8 mA a VSS pad", "207 mA, about 3.0 mA a pad", "5.1 mA"
   "static drop on VDD", "2.14% (15.0 mV), at weight SRAM ``u_wstore.g_macro[1]``", "2.07%", "0.033% (0.23 mV)"
   "static drop on VSS", "1.00% (7.0 mV), at a clock buffer", "1.14%", "0.031% (0.22 mV)"

The drops of the two levels add to 2.18% on VDD and 1.03% on VSS of the 3%.
Against the 0.63 V of the slow corner the top's 15.0 mV are 2.38%, within
its 2.5%. Sign-off counts each tile at the 3.564 mW of the tile's own run
and the SRAMs at the specification's figures, so power and drop are
estimates for the reasons given in Supply.

Chains of derivatives
~~~~~~~~~~~~~~~~~~~~~

Every node of a chain must be the same derivative. A receiver counts
``NUM_PAIRS`` words a subcarrier from each ``up_sym``, six at 12 tiles and
eight at 16, so a 12-beam node behind a 16-beam one, or in front of it,
would pair words of different subcarriers and beams and add the wrong partial
sums. Nothing on the link tells the two apart, so software reads PARAM on
every node before it sets CTRL.run. A chain of four 12-beam nodes serves 64
antennas and 12 beams. The link figures of Chain links hold with six words
in place of eight. With the receiver's 1,024 credits a node can have 170
whole subcarriers (1,020 words) in flight, and four credits stay unused.

Spare cells
~~~~~~~~~~~

The derivative carries 38 clusters of spare cells at the top level, 418
cells in all, for metal-only changes (``logs/placed.log`` of the layout).
The tile has none. Each cluster holds the 11 RVT cells
below in one row, about 3.6 um wide.

.. csv-table::
   :header: "cell", "count", "name in cluster NN"
   :widths: 30 15 55

   "``NAND2xp5``", "2", "``spare_cNN_nand2_0``, ``spare_cNN_nand2_1``"
   "``NOR2xp33``", "2", "``spare_cNN_nor2_0``, ``spare_cNN_nor2_1``"
   "``INVx2``", "2", "``spare_cNN_inv_0``, ``spare_cNN_inv_1``"
   "``BUFx2``", "1", "``spare_cNN_buf``"
   "``AOI21xp5``", "1", "``spare_cNN_aoi21``"
   "``OAI21xp5``", "1", "``spare_cNN_oai21``"
   "``SDFHx1``, a scan flop", "1", "``spare_cNN_flop``"
   "``TIELOx1``", "1", "``spare_cNN_tie``, driving ``spare_cNN_low``"

The cluster's own tie cell holds every input of the cluster low, the flop's
clock, data, scan input and scan enable included, and every output is open.
The clusters stand at the points of a 40 um grid (x 16.16 + 40 i and
y 6.16 + 40 j um) that fall in the top's free rows, ten in each band, ten
along the spine and four each in the sequencer and port strips. They were
legalized with the rest, which moved nine of them by up to 20 um, and their
places are those of ``spare_cNN_tie`` in ``final.def``. The floorplan check
(``make checks-b12``) found every one of the top's 4,136 registers within
52.8 um of a spare flop, of the 60 um it allows. Every spare cell and its
tie net carry a do-not-touch mark in the layout, so the flow's repair
neither resized them nor gave each tied input a tie cell of its own. The
project's scan, gating and flat timing checks leave out every cell with the
prefix ``spare_`` and count them.

In a metal-only change we take the cluster nearest the logic to be changed,
move the inputs that the fix needs from the cluster's tie net onto their new
nets, and route the output to its load. Inputs that the fix does not use stay
on the tie net. A spare flop also needs its clock from a nearby leaf of its
clock's tree. Only wires and vias change, and no cell moves, so no placement
or repair step may run, and the do-not-touch mark must stay on every spare
that is left. A cell put to use loses the prefix in the netlist, so that the
project's checks see it as logic again. A flop that is put to use then needs
a place on a scan chain as well, which is wiring too. The floorplan check
wants every cluster complete, so it fails on a used cluster until its rule
changes with the ECO.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The power check of the derivative (``make check-power-b12``, whose table is
``power/power_summary.txt`` of the hand-off) counts as in Power, with the
testbench's runs at 12 tiles on the derivative's routed netlists. Its
partial-load run enables beams 0, 5, 7 and 10 (BEAM_MASK 0x04A1) and a
quarter of the PRB groups. Release 1.2's figures are those of its own power
check (``make checks-symbol``). Every figure is an estimate.

.. csv-table::
   :header: "at full load, ``test=workload``", "``rumonge_bfn_b12`` (mW)", "share", "release 1.2 (mW)"
   :widths: 40 20 15 25

   "clock network", "11.6", "8.8%", "15.1"
   "registers", "26.1", "19.9%", "34.3"
   "combinational", "41.4", "31.6%", "55.4"
   "SRAMs", "52.0", "39.7%", "52.0"
   "total", "131.1", "100%", "156.7"
   "of the standard cells, the tiles", "67.0 (12 tiles)", "", "89.4 (16 tiles)"
   "of the standard cells, the top level", "12.1", "", "15.2"

.. csv-table::
   :header: "run", "standard cells (mW)", "SRAMs (mW)", "total (mW)", "of full load", "release 1.2", "limit"
   :widths: 18 11 9 9 21 22 10

   "full load, ``test=workload``", "79.1", "52.0", "131.1", "100%", "104.7 mW of cells, 156.7 mW in all", ""
   "idle, ``test=idle``", "5.5", "0.0", "5.5", "6.9% of cells, 4.2% of total", "6.4% of cells, 4.3% of total", "15%, on cells"
   "partial load, ``test=partial_load``", "17.0", "20.3", "37.3", "28.4% of total, 21.5% of cells", "25.6% of total, 18.9% of cells", "35%, on total"

Full load loses 25.6 mW, all of it in the standard cells, 22.4 mW with the
four tiles and 3.2 mW at the top level. Partial load loses only 2.8 mW,
because the alignment buffer still passes the upstream sums at the
workload's rate, and its four SRAMs count 19.7 mW of the 20.3. The ratio
therefore rises from 25.6% to 28.4%, within the 35% limit, against 29.3% in
the estimate of the rumonge-bfn plan (Derivative with 12 beams, Power
estimates). Sign-off's own figure of 129.0 mW, on which the IR analysis
rests, counts as described in Power.

Low-power version
-----------------

Release 1.5 is a low-power version of release 1.2. Both levels were built
again from synthesis with a price on power, from release 1.2's sources with
one tile patch, at 1.125 GHz and in release 1.2's outlines, pins, floorplan
and bump grid, so that a chip can take it in release 1.2's place. Its levels
are ``beam_tile_lp`` and ``rumonge_bfn_lp``. The tile gave SIGNOFF PASS in
the whole sign-off run beam_tile_lp with ``--record`` (27 checks passed),
with 3.119 mW against release 1.2's 3.564 mW. The figures of this section
come from the version's sign-off runs, beam_tile_lp and rumonge_bfn_lp, and
from ``make checks-lp``, unless a line names another source.

What changes for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "item", "low-power version", "release 1.2"
   :widths: 30 40 30

   "function, registers and ports", "release 1.2's, with the tile's weight load register behind a clock gate", "as in Ports and budgets"
   "outline, pins and pin order", "the same (``make check-lef-tile-lp``, ``check-lef-top-lp``)", "as in Outline and placement"
   "bump pattern", "the same bump model (``signoff/rumonge_bfn.bumps.toml``)", "as in Supply"
   "``core_clk``, budgets and modes", "the same", "889 ps"
   "tile's clock insertion at SS (flow's final report)", "134 to 183 ps", "153 to 191 ps"
   "tile's standard cells (sign-off, tile bench)", "3.119 mW", "3.564 mW"
   "tile's cells and cell area", "13,406 cells, 1,565 um2 (sign-off)", "10,931 cells, 1,514 um2"
   "netlist, Liberty, SPEF and GDS", "new, from the version's layouts", ""

The tile's LEF view holds the same outline, class, pins and port shapes as
release 1.2's (62.802 x 41.85 um, CLASS BLOCK, 210 pins and 290 port
shapes), and so does the top's. Inside, the tile has more cells of less
activity: synthesis with a price on power took 6% more cell area, and the
tile fills 63.6% of its core (``make check-floorplan-tile-lp``). Its clock
tree holds 30 ps of skew instead of 20 ps, so its registers' clocks spread
further around a mean that comes earlier, and its timing views carry that.
A parent must read the
version's tile views, never release 1.2's, with the version's top.

Hand-off views of the version
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-lp`` writes the version's views to
``build/lp/beam_tile/handoff/`` and ``build/lp/rumonge_bfn/handoff/``, with
the same files and names as the grade's (Hand-off views of the grade): GDS,
LEF, routed netlist, Liberty and SPEF at SS and FF (and TT for the tile),
the ``_lp`` constraints of both modes with release 1.2's files that they
read, timing reports of each mode at SS and FF, and in the top's folder the
version's power reports. The ``_lp`` constraint files set nothing of their
own and read release 1.2's file of their mode from their own folder.

Power of the version
~~~~~~~~~~~~~~~~~~~~

At full load (TT, the power check's workload window, ``make checks-lp``)
the version's standard cells draw 94.6 mW against release 1.2's 104.7 mW:

.. csv-table::
   :header: "group (mW)", "16 tiles", "top's own cells", "release 1.2, tiles and top"
   :widths: 28 20 24 28

   "clock network", "8.51", "2.70", "12.16, 2.89"
   "registers", "28.25", "4.07", "30.21, 4.06"
   "combinational", "43.04", "8.03", "47.07, 8.29"
   "standard cells", "79.80", "14.81", "89.44, 15.23"

The SRAMs add the same 52.0 mW, so full load is 146.6 mW. Idle is 3.7 mW,
3.9% of full load on standard cells (release 1.2: 6.4%), and partial load
36.5 mW, 24.9% of full load with the SRAMs (release 1.2: 25.6%). Both fell
rather than rose, because the tiles' weight load register and its clock no
longer tick while a tile's root gate is closed. At sign-off the tile draws
3.119 mW on its own bench (goal 3.20 mW) and the top's own cells 10.151 mW
(goal 9.4 mW, missed). The static drop is 2.05% on VDD and 1.16% on VSS at
the top and 0.04% in the tile. As for release 1.2, every figure is an
estimate (Power).

Release 1.6
-----------

Release 1.6 repairs release 1.2's sources and builds every top again from
them, in the same outlines, pins, floorplans and bump grids, so that a chip
takes each level in its earlier place. The repaired 16-tile top is
``rumonge_bfn_repair`` (its views are named ``rumonge_bfn`` as before). What
changes for the chip:

- A restart at SYMBOL_LEN under 128 with aligned streams now costs at most
  symbol 0, as the interface specification's Cost of a restart states.
- An AHB transfer addressed at the first or second ``fabric_clk`` edge after
  ``fabric_rst_n`` rises gets the two-cycle ERROR also with the core in
  reset, and the pending-transfer flop takes its first value at the first
  edge with ``ahb_hready`` high, so the bus must drive ``ahb_hready`` high at
  one edge at least during the power-up reset.
- A downstream receiver may return its first credit in the cycle in which
  its online level rises.
- ``scan_en`` is timed in shift mode with 3.0 ns outside (Scan), and the
  tile's Liberty views carry its arcs.

The repaired top signed off in signoff-repair-2 with +15.5 ps of setup at SS
and +6.5 ps of hold at FF, against release 1.2's +24.5 ps and +7.3 ps; the
link inputs gave some of their setup to a hold margin that the ECO now
repairs to on the routed wires. Static drop is 2.06% on VDD and 1.20% on
VSS. Across the hierarchy (``make checks-repair``) the port paths hold +13.1
ps of setup and +9.6 ps of hold in the functional mode, and ``scan_en``
+4,923.9 ps of setup at SS and +158.8 ps of hold at FF in shift mode. The
power check reads 104.76 mW of standard cells at full load, 6.2% of it idle
and 25.5% with the SRAMs at partial load. The figures of the grade, the
derivative and the low-power top on the repaired sources are in the
releases document (Release 1.6); the sections above give those of their
first builds.

Known limits
------------

The README's Open items list what this release leaves open. In short:

- Six mutants of the tile survive, all in the clock-gate wrapper's reset
  term, and none changes an output that the interface specification
  defines.
- Flat timing across the hierarchy takes one reference register for each
  clock at both corners, where sign-off picks one at each corner.
- The DRC deck runs on a sample of the top's windows, and four draws pass.
- Power and IR drop are estimates, since the SRAMs carry only the
  specification's figures and glitch power is left out.
- Sign-off's comparison of the tile's netlist with its RTL rests 384 of its
  5,543 compare points on random simulation.
- A 12-beam and a 16-beam node in one chain pair the wrong words, and the
  link cannot tell them apart, so software must read PARAM on every node.
- The derivative's spare cells have not been used in a metal-only change,
  and the floorplan check fails on a cluster that has been used.
- The low-power top draws 9.425 mW of its own cells at sign-off against a
  goal of 9.4 mW, and its sign-off fails on that goal alone (releases
  document, Release 1.6).

Three more limits come from the kit. The SRAMs are abstract macros without
a layout, so the top's GDS holds them as empty cells, which the chip must
fill with memories of the same outline and pins. Their timing views are
typical only, so the constraints derate them by 10% and their paths are
estimates. The kit has no antenna rules, and it has no LVS deck, so
sign-off traced the metal to the cells' pins but extracted no devices.
