rumonge_bfn from placement to GDS
=================================

Seven runs took the top through the clock tree, global and detailed routing,
the ECO stage, fill and the GDS merge. The clock runs from the west pin
through five buffers in the spine's keep-out sites to a root in the middle of
the spine, and the tree builder balances everything below it. After the tree
the constraints are read again, and repair sees both modes at SS and FF, so
shift-mode hold is repaired in the same pass. The global-route stage stops a
run on overflow or a setup miss of more than 15 ps.

top-route-1. Setup missed by 65 ps after the tree. The tiles' timing view
times ``scan_in`` unconditionally, and a north tile's chain runs about 200 um
from the south edge. In the functional mode ``scan_en`` is held at 0, so
nothing that ``scan_in`` carries is captured; the constraints now give
setup-only false paths from ``scan_in[*]`` and to ``scan_out[*]`` in that mode,
with hold still checked. Hanging the SRAM clock pins on tree leaves after the
tree, as the closing notes suggest, gave a 206 ps slew at their pins and moved
the antenna registers 29 ps later, so the SRAMs stay on the tree: this tree
builder kept their clock pins within 16 ps of the registers' mean.

top-route-2. Global route overflowed at nine places, at the corners of both
SRAM blocks where they meet the spine. Lower layer adjustments
(0.15, 0.15, 0.05, 0.05, 0, 0 on M2 to M7) cleared it in top-route-3, which
routed with no marker and met setup and hold.

top-route-4. After a change of the collection unit, global route met the gate
on overflow but missed setup by 62 ps. One core reset synchronizer drives
every handshake output at both ends of the die, and the link port registers
stood up to 60 um from their pins. A placement region now holds the link
registers within 8 um of their pins' span (top-route-5, -35.7 ps).

top-route-5. ``repair_design`` on global routes took about 1,400 nets as long
wires and strung up to 14 delay cells on one antenna input, over-padding hold
there by 247 ps at SS. Dropping it at global route gave top-route-6, +16.6 ps.

top-route-6. Sign-off's electrical check failed on 23 pins of the ``scan_en``
tree (slew 439 ps against 320). Case analysis hid those nets from the flow's
timer, so the sizer had shrunk the tree's buffers. The ECO stage now repairs
slew and capacitance with ``scan_en`` free (top-route-7).

On top-route-7, ``signoff run signoff/rumonge_bfn.toml --only
slack,electrical,clocks`` passed 39 of 39 slack items, 13 of 13 electrical and
16 of 16 clocks in 3.5 minutes::

    setup slack +30.4 ps, hold slack +6.6 ps
    port register skew 14.9 ps (limit 44 ps, aim 22 ps)
    clock-pin slew at TT 32.6 ps (limit 60 ps)
    clock latency at SS 395 ps, skew among the top's registers 35.9 ps

Not run on it: placement, routing, grid, drc, lvs, ir, and the sdc,
constrained and exceptions checks on the new exceptions. The link inputs are
the tightest paths (setup +30 ps, hold +6.6 ps), and the reset distribution
still rests on one synchronizer for both die edges, to be split in the RTL.

top-route-8. The build folder was rebuilt from the committed sources on a
new machine, with the collection unit's change committed (2a629e8). Global
route overflowed by one track on three horizontal gcell edges at
x = 435.5 um, y = 145 to 149 um, the mouth of the 13 um channel between the
two east alignment SRAMs, where it meets the link registers' region. The
placer had filled that channel with chain registers at a density of 0.6 to
0.7, and the link data nets (``up_data[69]`` to ``up_data[124]``) cross it to
the SRAMs' pins::

    violation type: Horizontal congestion
        comment: capacity:21 usage:21 congestion:1
        bbox = (435.4800, 146.4900) - (436.0500, 147.0600)

top-route-9. A partial blockage of 30% over each of the four channels between
stacked SRAMs now guides global placement, and is removed before
legalization, which would otherwise refuse the taps and end caps already in
the channels. The run also carries the restart rule of 1cb722f (the
receiver's symbol-start synchronization and the sender's grant). Global route
had no overflow, detailed routing no marker, and the ECO stage found nothing
to mend.

    ========================  ============  ============
    figure                    top-route-8   top-route-9
    ========================  ============  ============
    global route overflow     43 (3 edges)  0
    setup at global route     +12.6 ps      +8.5 ps
    setup after routing       not routed    +1.8 ps
    hold after routing (FF)   not routed    +7.2 ps
    router markers            not routed    0
    ========================  ============  ============

Not run on top-route-9 at the time of this record: the sign-off command.

top-route-10. The supply mesh's via stacks from M5 to M8 are capped at eight
rows and one column (flow/top/grid.tcl), and the run carries the pairing
change of 032ad0f. Before the cap, each stack took the whole crossing of an
M5 and an M8 strap and left M6 pads 1.6 to 2.0 um tall and M7 pads 0.192 um
wide, which break the deck's M6.W.2 and M7.W.3 (signoff-top-1). The deck's M5
to M9 rules, run alone on the old and the new floorplan, gave::

    rule          top-route-9   top-route-10
    M6.W.2        10256         0
    M7.W.3        656           0
    V5.M6.AUX.2   196           6
    V6.M7.AUX.2   55            0
    V7.M8.AUX.2   253           50

The AUX rules are among those that stock blocks break, and are not judged.
Global route had no overflow, detailed routing and the ECO stage no marker.

    ========================  ============  =============
    figure                    top-route-9   top-route-10
    ========================  ============  =============
    setup after routing       +1.8 ps       +11.0 ps
    hold after routing (FF)   +7.2 ps       +6.8 ps
    router markers            0             0
    ========================  ============  =============

The sign-off command passed on this layout (signoff-top-2).
