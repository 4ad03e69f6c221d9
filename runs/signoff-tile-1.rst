First whole sign-off of beam_tile
=================================

``signoff run signoff/beam_tile.toml`` on the layout of tile-route-5 (RTL
762b260) took about ten minutes at four cores. Every layout, timing and logic
check passed. The function checks could not build the bench, because the
tile's configuration did not name the SRAM models that the top's bench needs,
and the record check found no row for the tile::

    ERROR bench        the bench does not build: %Error-MODMISSING:
                       rtl/bfn_align_sram.sv:15:3: Cannot find file containing
                       module: 'fakeram_256x128'
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
            note: not a full proof: 384 of 5543 compare points rest on 20000
            random cycles
    ERROR record       runs/signoff.csv has no row for beam_tile
    figures: synth_cells=9131 die_area_um2=2628.3 cell_area_um2=1514.3
    setup_slack_ns=0.032414 hold_slack_ns=0.01222
    SIGNOFF FAIL beam_tile: failed: bench, coverage, mutants, gatesim, power,
    ir, record

The SRAM models are now named in the tile's configuration. The function
group, power and ir wait for the top's bench, and the record for a run with
``--record``.
