The top's drc deck on three more draws of windows
=================================================

The sign-off command runs the kit's deck on 286 of the top's 1,426 windows
and draws others with ``--seed``. To see more of the die, we ran
``signoff run signoff/rumonge_bfn.toml --only drc --seed N`` for seeds 2, 3
and 4 at 728d7b5, on the layout of top-route-10 that signoff-top-4 judged
with the default draw. Each run took about 17 minutes at eight cores, and
every one passed::

    run              drc     markers in rules that stock blocks break too
    signoff-top-4    PASS    165817
    seed 2           PASS    177409
    seed 3           PASS    172649
    seed 4           PASS    167155
    note: the deck ran on 286 of the die's 1426 windows; --seed draws others
    note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x128

The counts of markers that are not judged differ from run to run, so each
seed drew other windows. How many windows the four draws cover together
was not counted, and windows that no draw reached remain unchecked. The
SRAMs are black boxes in every draw.
