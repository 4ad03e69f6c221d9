Low-power version patches
=========================

``beam_tile_lp`` and ``rumonge_bfn_lp`` are release 1.2 built again for
power. Their sources are release 1.2's, the restart and symbol patches on the
frozen RTL, with the patches here applied after them to a copy that
``make lp-src`` builds under ``build/lp/src``. No committed source, case or
testbench changes, and the locked testbench, cases and case list run on the
copy as they stand.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - patch
     - change
   * - ``rtl.patch``
     - ``rtl/beam_tile.sv``: the weight load register (``load_data`` and
       ``load_index``, 67 flops) moves from the free-running clock behind a
       clock gate enabled by ``wt_valid``. In release 1.2's workload window
       it took 0.094 mW a tile (1.7%) while it loaded in about 4% of the
       cycles. The shadow registers read it only in the cycle after a
       weight beat, so the tile's function and ports are unchanged.

The plan's section Low-power version gives the reason for each measure, and
the run record runs/low-power.rst the runs that decided them.
