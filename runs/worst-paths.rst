Worst paths by class in the signed-off layouts
==============================================

This record takes the last whole sign-off runs, signoff-top-5 and
signoff-tile-6 (both SIGNOFF PASS at 6c5c10c), and sorts their timing
endpoints into classes by interface and pipeline stage. For each class it
gives the worst setup endpoint at SS and the worst hold endpoint at FF, in
both modes, with the report lines that show where the time goes. The top is
tight only at the link inputs, where setup at SS (+9.3 ps) and hold at FF
(+7.7 ps) pull against each other. Every other class at the top has 63 ps
or more of setup at SS, and the tile's worst is +32.4 ps in its multiplier.
Where a class at either level has under 20 ps of hold at FF (AHB, scan,
SRAM writes, one synchronizer, and the tile's inputs and weights), its worst
hold endpoint has 400 ps or more of setup, so a hold cell there costs
nothing.

How the figures were made
-------------------------

Each sign-off corner writes one line per endpoint with its worst slack and
startpoint (``timing/MODE/CORNER/sta.tsv`` of the run). We classified those
lines, 12,660 setup and 12,372 hold endpoints at the top and 3,740 of each
in the tile, and each endpoint falls in exactly one class, by its worst
path. A line names only the worst startpoint, so SRAM reads and the tile's
weight select, which are never the worst path into their endpoints, were
reported with ``-through`` queries.

The report lines come from our own OpenSTA sessions in openroad, two
threads, which read what the sign-off session read: the run's Liberty files,
its copy of the layout (``layout/final.odb``), its SPEF and the committed
constraints for the mode. The build folder's ``final.odb`` is in a newer
database schema that openroad cannot read. Every class path in these
sessions gave the sign-off slack to within 0.06 ps. Lines are cut to the
cell delay, the arrival and the pin, in ps. Clock tree lines are left out.

rumonge_bfn, functional mode
----------------------------

Figures from signoff-top-5 at 6c5c10c, setup at SS and hold at FF. The
endpoint count is the setup list's.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst setup at SS
     - worst hold at FF
   * - link inputs
     - 137
     - +9.3 ps, ``u_chain.u_link_rx.data_q[73]`` from ``up_data[73]``
     - +7.7 ps, ``u_chain.u_link_rx.data_q[59]`` from ``up_data[59]``
   * - SRAM writes
     - 2,128
     - +63.1 ps, alignment SRAM ``g_column[1]`` ``wd_in[5]`` from
       ``u_chain.u_align_buffer.hold_slot[0]``
     - +17.4 ps, weight SRAM ``g_macro[1]`` ``wd_in[93]`` from
       ``u_control.u_row_receiver.g_row[2].row_word[29]``
   * - antenna input
     - 70
     - +68.2 ps, ``u_seq.ant_ready_q`` from ``ant_valid``
     - +42.5 ps, ``u_seq.port_data[36]`` from ``ant_data[36]``
   * - link outputs
     - 137
     - +78.8 ps, ``dn_data[30]`` from ``u_chain.u_collect.dn_data[30]``
     - +54.7 ps, ``dn_data[51]`` from ``u_chain.u_collect.dn_data[51]``
   * - other register paths
     - 2,927
     - +84.4 ps, ``u_chain.u_collect.dn_data[52]`` from
       ``u_chain.u_collect.upstream[36]`` (the saturating add)
     - +19.7 ps, second stage of ``u_control.u_status_receiver.u_framing_sync``
   * - spine into the tiles
     - 2,224
     - +113.9 ps, ``g_tile[15]`` ``bc_valid`` from
       ``u_bcast.g_column[3].column_valid``
     - +56.8 ps, ``g_tile[0]`` ``wt_data[3]`` from
       ``u_bcast.g_column[0].weight_data[3]``
   * - tiles into the gather registers
     - 35
     - +180.4 ps, ``u_chain.u_collect.gather1[109]`` from ``g_tile[3]``
       ``res_data[45]``
     - +60.8 ps, ``u_chain.u_collect.gather1[3]`` from ``g_tile[8]``
       ``res_data[3]``
   * - SRAM reads
     - within the rows above
     - +309.5 ps, ``u_wstore.read_data[18]`` from ``g_macro[1]``
       ``rd_out[18]``
     - +174.1 ps, ``g_column[3].captured_data[97]`` from its SRAM
   * - raw resets (max delay)
     - 8
     - +389.9 ps recovery, ``u_east_reset_sync.sync_second`` from
       ``core_rst_n``
     - not checked, false path by exception
   * - crossings (max delay)
     - 371
     - +541.5 ps, ``u_control.u_config_receiver.config_word[46]`` from
       ``u_control.u_config_sender.held_word[46]`` (core to fabric +738.8 ps)
     - not checked, false path by exception
   * - scan
     - 4,252
     - +551.1 ps, ``u_bcast.g_column[2].column_data[1]`` ``SI``
     - +9.6 ps, ``u_bcast.g_column[3].column_data[14]`` ``SI`` from
       ``weight_data[15]``
   * - AHB ports
     - 371
     - +1,392.9 ps, ``u_control.u_ahb_slave.response[1]`` from
       ``ahb_haddr[6]``
     - +7.8 ps, ``u_control.u_row_sender.g_held[7].held_word[1]`` from
       ``ahb_hwdata[1]``

The registers that capture the fabric side's held data also take the core
logic reset on their own clock. Those paths are timed in full: +358.0 ps
setup and +69.3 ps hold in signoff-top-5. Hold at SS is looser than at FF
in every class, with its worst at +25.0 ps, again an ``ahb_hwdata`` input.

rumonge_bfn, shift mode
-----------------------

With both clocks at 10 ns, signoff-top-5 finds the worst setup at SS in the
crossings, whose bound stays one core period (+541.5 ps, the same path as
above). Next come the scan input of a north tile (+6,153.5 ps,
``g_tile[1]`` ``scan_in`` from ``scan_in[1]``), the AHB inputs
(+6,192.9 ps), the antenna input (+6,579.2 ps), the link inputs (+6,698.3 ps)
and the link outputs (+6,767.8 ps). Every other class has more than
+9,170 ps. The raw resets are held by case analysis and not timed. Hold in
this mode is the functional hold, endpoint for endpoint, with the same slack
and startpoint at SS and FF, because no hold check depends on the period or
on ``scan_en``.

Top classes
-----------

**Link inputs.** Setup is set by the window between the two corners, not
by wire. The SS path carries 112 ps of hold cells and a 39 ps buffer, which
hold at FF needs. The register stands 20 um from its pin and the wires add
under 1 ps. The reference register (``u_chain.u_pairing.mark_write[1]``,
the one nearest the mean arrival) is read late at 465.3 ps against the
capture clock's early 405.3 ps. About 30 ps of those 60 ps is derate on
the shared trunk, which a port's reference pin gets no pessimism credit
for. At FF the reference is ``u_seq.g_entry[1].stored_group[2]``, 47.4 ps
ahead of ``data_q[59]``'s late clock, so two HB3xp67 cells are needed::

      578.0  1043.3    input external delay (reference clock 465.3)
       28.7  1085.7 v  input241/Y (HB1xp67_ASAP7_75t_L)
       31.2  1117.0 v  hold25537/Y (HB1xp67_ASAP7_75t_R)
       38.9  1155.9 v  rebuffer19262/Y (BUFx2_ASAP7_75t_R)
       80.4  1237.2 v  hold23997/Y (HB3xp67_ASAP7_75t_R)
                1294.3 ^  data_q[73]/CLK, setup 20.7, slack +9.3 (SS)
                 288.9 ^  data_q[59]/CLK, hold 4.4, slack +7.7 (FF)

The padding is uneven. ``data_q[73]``, the worst setup, has +29.2 ps of
hold at FF, and the sum of the two slacks runs from 38 to 63 ps across the
137 endpoints. Next we would resize the hold cells per path on the routed
wires (see below). Register placement is not the limit: the 137 registers
stand 9 to 39 um from their pins, and their slack does not follow the
distance (correlation -0.1).

**SRAM writes.** One register, ``hold_slot[0]``, selects the data of every
alignment SRAM column. Its net runs through a chain of eight BUFx3, each
with 7 to 20 loads (306 ps), and then through 114 ps of hold cells. Those
cells meet the SRAM's own hold time of 50 ps, which it asks at every corner.
Its setup time is also 50 ps::

      106.6   569.3 v  hold_slot[0]/QN (SDFHx1_ASAP7_75t_R)
       38.2   737.3 v  rebuffer10960/Y (BUFx3_ASAP7_75t_L), first of eight
       35.3  1003.1 v  rebuffer22337/Y (BUFx3_ASAP7_75t_L), last of eight
       55.0  1092.0 ^  hold23800/Y (HB2xp67_ASAP7_75t_R), then two HB1xp67
      -50.0  1262.0    library setup time, slack +63.1

A copy of the select for each column, or a balanced tree in place of the
chain, would cut most of the 306 ps. Hold into the weight SRAMs (+17.4 ps)
is the SRAM's 50 ps hold time against two buffers of the row receiver's
data.

**Antenna input.** ``ant_valid`` reaches ``u_seq.ant_ready_q`` by way of
an AO32 gate that was placed at x = 156 um, while the pin is at x = 0 and
the register at x = 41 um. The path covers 374 um for 53 um between its
ends, over six BUFx6f and BUFx12f repeaters (151 ps)::

      400.0   865.3    input external delay
       33.0  1065.7 ^  _22716_/Y (AO32x1_ASAP7_75t_L), at x = 156 um
       25.5  1148.8 ^  rebuffer17566/Y (BUFx6f_ASAP7_75t_L)
      -38.0  1221.6    library setup time, slack +68.2

The other inputs of that gate pull it east. We would try holding the ready
term's cells in the antenna input region, and otherwise leave it.

**Link outputs.** The launch register is a scan flop with only QN (105.7 ps
at SS), followed by an inverter and three buffers (94 ps) to the pin. The
budget is 578 ps outside::

      105.7   570.5 v  u_chain.u_collect.dn_data[30]/QN (SDFHx1_ASAP7_75t_R)
       17.9   589.3 ^  _14870_/Y (INVx1_ASAP7_75t_L)
       31.3   666.5 ^  rebuffer22354/Y (BUFx3_ASAP7_75t_L)
     -578.0   749.3    output external delay, slack +78.8

**Spine into the tiles.** The top's part of the path takes 246 ps and about
114 um of wire from the broadcast column register to the pin of tile 15. The
tile's timing view asks a setup time of 312.6 ps at ``bc_valid``, which is
the tile's own decode (its spine inputs class below). Hold (+56.8 ps) is
the view's 57.8 ps hold time against an inverter::

      103.1   568.7 ^  u_bcast.g_column[3].column_valid/QN (SDFHx1_ASAP7_75t_R)
       29.8   710.9 v  rebuffer22098/Y (BUFx2_ASAP7_75t_L)
     -312.6   825.3    library setup time (tile view), slack +113.9

**Tiles into the gather registers.** The tile's view gives 299.0 ps from
its clock pin to ``res_data``. Tile 3 is in the west column, so four BUFx2
repeaters (243 ps) carry the bit east to the collection. There is no
pressing limit at +180.4 ps.

**SRAM reads.** The weight SRAM's access time is 239.8 ps (its typical view
with the 10% derate), and three BUFx2 repeaters take the data to the
capture register, for +309.5 ps. Both SRAM kinds read with over 170 ps of
hold.

**Crossings and resets.** The crossings use 311 ps of the 889 ps bound.
The core reset crosses the die in 521 ps through eleven buffers against the
same bound. Neither needs work.

**Scan.** The shift path ``weight_data[15]`` to ``column_data[14]``
``SI`` is a bare wire (+9.6 ps at FF), with +727.6 ps of setup in the
functional mode and +9,838.6 ps in shift. The flow repairs hold to a
margin of 5 ps, and a hold cell here would cost nothing. In shift mode the
chain into tile 1, a north tile, starts at the south edge through eleven
HB1xp67 used as long-wire repeaters, about 30 ps each.

**AHB ports.** Setup has over 1.3 ns. Hold at FF (+7.8 ps) is a BUFx4 from
the pin straight into the row sender's held word, whose clock comes 14.6 ps
after the reference register's. The same endpoint has +2,036.9 ps of setup,
so a hold cell is free here too::

        0.0    72.1    input external delay (reference clock 72.1)
       25.2   105.4 v  rebuffer1375/Y (BUFx4_ASAP7_75t_R)
                86.7 ^  u_control.u_row_sender.g_held[7].held_word[1]/CLK
        4.1    98.8    library hold time, slack +7.8

beam_tile
---------

Figures from signoff-tile-6 at 6c5c10c, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst setup at SS
     - worst hold at FF
   * - multiplier stage 1
     - 384
     - +32.4 ps, ``g_antenna[0].g_product[0].low_part[16]`` from ``weight[2]``
     - +41.2 ps, ``g_antenna[1].g_product[2].high_part[0]`` from
       ``weight[56]``
   * - multiplier stage 2
     - 68
     - +45.0 ps, ``stage2_i[15]`` from ``g_antenna[1].g_product[1].low_part[0]``
     - +31.1 ps, ``stage2_q[0]`` from ``g_antenna[0].g_product[3].low_part[0]``
   * - accumulator
     - 76
     - +63.6 ps, ``sum_q[37]`` from ``stage2_first`` (the loop itself,
       ``sum_i[22]`` to ``sum_i[37]``, has +141.3 ps)
     - +26.6 ps, ``sum_q[0]`` from ``stage2_q[0]``
   * - inputs from the spine
     - 206
     - +86.8 ps, ``weight[33]`` from ``bc_valid``
     - +14.9 ps, ``sample[27]`` from ``bc_data[27]``
   * - rounding into the result register
     - 64
     - +129.2 ps, ``res_data[31]`` from ``sum_i[6]``
     - +25.9 ps, ``res_data[28]`` from ``sum_i[34]``
   * - clock gates' enables
     - 22
     - +156.5 ps, root gate ``ENA`` from ``rst_n``
     - +72.3 ps, accumulator gate ``ENA`` from ``rst_n``
   * - scan
     - 1,827
     - +217.8 ps, ``load_data[1]`` ``SI`` from ``scan_in``
     - +12.2 ps, ``res_data[9]`` ``SI`` from ``res_data[8]``
   * - outputs
     - 65
     - +244.0 ps, ``res_data[30]``
     - +52.3 ps, ``res_data[13]``
   * - weight load and select
     - 1,024
     - +585.0 ps, ``weight[33]`` from ``g_weights[6].active_word[33]``
     - +18.0 ps, ``g_weights[5].active_word[20]`` from its shadow word
   * - control and valids
     - 4
     - +639.4 ps, ``stage1_last`` from ``input_last``
     - +24.2 ps, ``sum_done`` from ``stage2_last``

Hold at SS is worst in the scan class (+35.0 ps). In shift mode, with a
10 ns clock, the worst setup at SS is +6,497.8 ps (``weight[33]`` from
``bc_valid``), then the clock gates' enables (+6,567.5 ps), scan
(+6,773.3 ps) and the outputs (+6,805.0 ps). Every register path has more
than +9,140 ps. Hold is again the functional hold, endpoint for endpoint.

Tile classes
------------

**Multiplier stage 1.** A weight bit fans out to the partial products of
its antenna. An OR2x2 drives 25 loads at a 78 ps slew into the first full
adder::

       80.7   265.3 v  weight[2]/QN (SDFHx1_ASAP7_75t_L), 6 loads
       47.0   312.5 v  rebuffer479/Y (BUFx3_ASAP7_75t_L), 16 loads
       65.4   378.2 v  _11576_/Y (OR2x2_ASAP7_75t_L), 25 loads
      112.0   558.1 v  _11596_/SN (FAx1_ASAP7_75t_R)
      -35.6   990.1    library setup time, slack +32.4

The limit is that cell choice on the operand's fanout. In a what-if session
on signoff-tile-6's inputs, an OR2x4 in its place raised the tile's worst
setup to +37.5 ps, where the next multiplier path takes over.

**Multiplier stage 2 and the accumulator.** Stage 2 is the depth of the
four-product sum, 18 cells and 665 ps after the register. In the
accumulator, the loop itself has +141.3 ps. The worst path is the
first-beat select, which clears the carried sum and fans out to 76 bits
through an INVx6 (47 loads) and an INVx3 (19 loads) into a minimum-size
NAND2 at 128 ps of slew::

       91.7   278.3 v  stage2_first/QN (SDFHx2_ASAP7_75t_L)
       46.4   325.1 ^  rebuffer357/Y (INVx6_ASAP7_75t_L), 47 loads
       82.3   450.0 ^  _10597_/Y (NAND2xp33_ASAP7_75t_R)
      -37.0   990.2    library setup time, slack +63.6

**Inputs from the spine.** ``bc_valid`` forms the swap beat, which selects
the weight source of all 64 ``weight`` bits. It runs through three gates
with 17 to 20 loads each. After the 300 ps outside the tile, the path takes
394 ps from the pin::

      300.0   485.3    input external delay
       41.6   559.5 v  _16416_/Y (AND2x4_ASAP7_75t_L), 20 loads
       63.7   667.5 v  _16425_/Y (OR2x4_ASAP7_75t_L), 17 loads
       58.0   877.5 ^  _16602_/Y (OR4x1_ASAP7_75t_L)
      -48.4   967.3    library setup time, slack +86.8

Hold at FF (+14.9 ps) is an input cell and one HB2xp67 against the input
gate's branch, which clocks ``sample`` 14.6 ps after the reference register.
The same endpoint has +403.6 ps of setup.

**Clock gates' enables.** The reset input's BUFx2 drives 19 loads (67.5 ps)
and a NAND2xp5 drives the root gate at 120 ps of slew. There the ICG asks
89.6 ps of setup, for +156.5 ps.

**Outputs, rounding, weights.** ``res_data`` leaves through an HB1xp67 as
its output cell (71.4 ps at a 98 ps slew into the 4 fF load), with +244.0 ps
against the 450 ps budget. The rounding is a ripple of NAND and NOR gates
over 38 bits (+129.2 ps). Hold between the shadow and active weights
(+18.0 ps) is an inverter between two gated branches, 22.3 ps apart, with
+698.0 ps of setup.

**Scan.** ``res_data[8]`` drives ``res_data[9]`` ``SI`` by wire alone
(+12.2 ps at FF), with +772.2 ps of setup in the functional mode. The tile's
``scan_in`` enters through an HB1xp67 that drives 5.7 fF at 133 ps of slew
(80.0 ps).

Trying the link inputs' hold cells
----------------------------------

We edited cells in memory in the functional SS and FF sessions on
signoff-top-5's inputs. The wires kept their extracted parasitics. For each
of the 137 link input paths, every buffer and hold cell was swapped in turn
for a faster or slower one of the same kind, and the path's setup at SS and
hold at FF were read. The chosen sets were then applied together and the
whole top was timed again.

.. list-table::
   :header-rows: 1

   * - edit (what-if, signoff-top-5 inputs)
     - link inputs, setup at SS
     - link inputs, hold at FF
     - top, setup at SS
     - top, hold at FF
   * - none
     - +9.3 ps
     - +7.7 ps
     - +9.3 ps
     - +7.7 ps
   * - capture registers SDFHx2_R
     - +11.2 ps
     - +6.9 ps
     - not read
     - not read
   * - capture registers SDFHx4_R
     - -1.2 ps
     - +10.4 ps
     - not read
     - not read
   * - capture registers SDFHx1_L
     - +13.5 ps
     - +6.5 ps
     - not read
     - not read
   * - one faster hold cell on 36 paths
     - +26.0 ps
     - +7.7 ps
     - +26.0 ps
     - +7.7 ps
   * - 21 cells resized both ways
     - +12.1 ps
     - +15.0 ps
     - +12.1 ps
     - +7.8 ps (AHB)

The 36 paths are all those with under 24.5 ps of setup. Their swaps were
23 HB3xp67 to HB2xp67, six HB4xp67 to HB3xp67, five HB1xp67 to BUFx2 and two
HB2xp67 to HB1xp67, and each path keeps at least 10.8 ps of hold at FF.
``data_q[73]`` alone goes from +9.3 to +32.8 ps of setup and from +29.2 to
+18.7 ps of hold. A step down in the HB cells is one site narrower, so
those 31 cells stay in place, and each BUFx2 needs one more site. The steps
are coarse (about 25 ps at SS for 10 ps at FF), which is why the second set
lifts both sides only to +12.1 and +15.0 ps. A stronger
or faster capture flop moves setup and hold against each other by 1 to 4 ps
and does not widen the window.

For the link outputs, SDFHx4_R or SDFHx1_L on the 138 launch registers
raised the class from +78.8 to +89.0 ps in the same kind of session, where
``up_credit`` (gated by the east reset synchronizer) takes over. Hold fell
from +54.7 ps to +49.1 ps (SDFHx4_R) and +47.7 ps (SDFHx1_L).

The link inputs' hold cells in the ECO stage
--------------------------------------------

The first set above became a step of the top's ECO stage
(``flow/top/eco.tcl``), which finds the link input paths by query and, for
each path under 25 ps of setup, steps the hold cell that gains most setup
while every endpoint behind it keeps 9.5 ps of hold at FF in the flow's
timer. The flow reads hold on these paths 1 to 2 ps under sign-off, so the
floor stands at about 10.5 ps there. Run top-route-11 repeated the ECO,
final, GDS and abstract stages from top-route-10's routed database. It
stepped 34 cells (22 HB3xp67 to HB2xp67, six HB4xp67 to HB3xp67, two
HB2xp67 to HB1xp67 and four HB1xp67 to BUFx2), rerouted 222 nets, and the
router found no violation. Sign-off's slack, clocks, electrical, routing and
placement checks passed on it (``--only``, 82a74b8).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-5 (top-route-10)
     - top-route-11, sign-off ``--only``
   * - worst setup at SS, func
     - +9.3 ps, ``up_data[73]``
     - +25.6 ps, ``up_data[103]``
   * - link endpoints under 25 ps of setup
     - 36
     - 0
   * - worst hold at FF
     - +7.7 ps, ``up_data[59]``
     - +6.9 ps, ``up_data[59]``
   * - next worst hold at FF
     - +7.8 ps, ``ahb_hwdata[1]``
     - +7.8 ps, ``ahb_hwdata[1]``
   * - flow's own worst setup and hold
     - +11.0 ps, +6.8 ps
     - +24.9 ps, +6.8 ps

The path ``up_data[59]`` was not touched. Its hold moved by 0.8 ps because
the register that sign-off takes as the reference at FF (the one nearest
the mean arrival) is now another one, 0.8 ps earlier. The whole sign-off
runs of the release give the final figures.

Not checked
-----------

- The what-if edits kept the old wires and were not placed, routed,
  extracted or signed off. The flow's own timer reads these paths within
  2 ps of sign-off (+11.0 and +6.8 ps in the final report of top-route-10).
- TT was not read. Shift mode was read from the stored lists and our
  sessions for the classes above, not path by path.
- Classes follow each endpoint's worst path. A class path that is second
  into its endpoint shows only where a ``-through`` query was run (SRAM
  reads, the weight select, the accumulator loop).
- The tiles were timed at the top through their timing views, as sign-off
  does. Flat timing across the hierarchy was not run for this record.
