rumonge_bfn through placement
=============================

top-place-1 placed the top on a die of 455.274 x 303.480 um, sized from the
routed tile's abstract (62.802 x 41.850 um) and the SRAMs, with the 16 tiles
in four rows of four about a 11.88 um spine, tile channels of 3.024 um, and
the two SRAM blocks at the ends of the spine. Timing used the tile's SS
Liberty with ideal top clocks. Straight after global placement the worst
paths were:

.. list-table::
   :header-rows: 1

   * - path
     - slack before repair (ps)
   * - ``u_collect.beam_select`` to ``gather1`` (the select spans 16 tiles)
     - -89
   * - tile ``res_data`` to ``gather1``
     - -57
   * - ``scan_in[7]`` to tile 7
     - -47
   * - core reset synchronizer to ``ant_ready``, ``up_credit``, ``dn_valid``
     - -40
   * - ``gather2`` and upstream word to ``dn_data`` (32-bit saturating add)
     - -35
   * - ``u_seq.request_sym_index`` to ``ant_ready_q``
     - -23

Repair by sizing and buffering alone left -3.4 ps (TNS -3.4 ps) on
``scan_in[5]`` into tile 5. One core reset synchronizer drives both die
edges, the collection select spans the whole array, and the saturating add
sits in front of the port register. These are RTL fixes: a reset synchronizer
for each end, a first gather stage for each tile column, and the saturated
sum registered ahead of a plain ``dn_data`` port register.

Global route after placement used 4.3% of the resources with no overflow;
the tightest place is 117% in the weight block's channel at the spine. The
top's own IR estimate, on estimated power, read 1.74% on VDD and 1.87% on VSS
against 2.5% with 2.0 um M8 and 3.2 um M9 straps every 10.8 um and 1.6 um M8
every 5.4 um over the SRAMs. An earlier grid at a 21.6 um M8 pitch read 4.3%.
