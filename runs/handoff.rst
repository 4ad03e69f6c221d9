Hand-off views of release 1.0
=============================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` at 4160260, from a clean
clone with an empty build folder (runs/release-1.0.rst), built both levels'
views with ``make tile-handoff`` and ``make top-handoff``. The views are not
committed. This record gives the manifest's format and a few lines of each
report. The timing reports of that build are byte for byte those of the
development build of the same layouts.

Manifest
--------

``MANIFEST.txt`` in each hand-off folder starts with the level, the commit
and whether the work tree had changes, and then lists every file with its
size, its SHA-256 and where it came from: a flow stage with the hash of its
stamp, a committed file with its blob, or the power check's run. The script
fails on a listed file that is missing, a file that nothing lists, a missing
stamp, or a copied constraint file that differs from its source. Notes at the
end say what the views rest on. From the top's manifest, cut at the right::

    rumonge_bfn hand-off

    commit 4160260b22c18289f0ed9afd18dbadc5897c9477
    The work tree had no changes.

    file                       bytes  sha256       origin
    rumonge_bfn.gds         84597590  1fd69206...  stage gds, stamp 980eaaca...
    rumonge_bfn.lef            86037  050023bc...  stage abstract_ss, stamp 93933260...
    rumonge_bfn.func.sdc        6460  64f71b24...  constraints/rumonge_bfn.func.sdc, blob 5df3b6d7...
    rumonge_bfn_ss.lib       1260156  bb715c4d...  stage abstract_ss, stamp 93933260...
    rumonge_bfn_ff.spef     53976402  cba00eba...  stage abstract_ff, stamp f5e82db7...
    timing/rumonge_bfn_func_ss.rpt
                              129490  02fbb9b1...  stage timing_func_ss, stamp f0a63cd3...
    power/power_summary.txt     3585  f3df4e21...  make check-power, the testbench's runs ...

The top's folder holds 20 files (GDS, LEF, netlist, Liberty and SPEF at SS
and FF, both mode SDCs, eight timing files and three power files), the
tile's 19 (with Liberty and SPEF at TT too, and no power files).

Timing reports
--------------

Each report reads the routed database, the handed-off SPEF of its corner and
the committed SDC of its mode, with one corner in the session and clocks
propagated. Summary of the top, ``func`` at SS::

    clock        check          endpoints  worst slack        TNS  failing
    core_clk     setup              11220         25.1        0.0        0
    core_clk     hold               10925         37.4        0.0        0
    core_clk     output setup         138         41.6        0.0        0
    fabric_clk   setup               1276        737.7        0.0        0
    fabric_clk   hold                1269         26.3        0.0        0

Port groups of the top, ``func`` at FF, with the spacing narrowed::

    group    dir  ports timed  budget            setup port              hold port
    ant_*    in      67    67  max 400, min 0    244.2 ant_valid         45.6 ant_data[55]
    up_*     in     135   135  max 578, min 0    152.8 up_data[45]        9.0 up_data[59]
    dn_*     out    135   135  max 578, min 0    161.5 dn_data[91]       38.0 dn_data[51]
    ahb_*    in      63    63  max 1800, min 0  1797.4 ahb_haddr[6]       8.4 ahb_hwdata[1]

Clocks of the top at SS::

    clock        registers      min     mean      max  earliest    latest budget mean
    core_clk          3659    416.2    427.7    444.8     386.5     475.6      427.7
    fabric_clk         637    134.0    138.3    142.0     121.7     155.7      138.3
    group    dir  clock        registers      min      max  farthest register
    up_*     in   core_clk           135      0.8     17.1  u_chain.u_link_rx.data_q[26]$_DFF_P_ (17.1)

The tile, ``func`` at SS, then hold at FF::

    core_clk     setup               3674         23.8        0.0        0
    bc_*     in      70    70  max 300, min 0                        69.2 bc_valid                48.4 bc_swap
    res_*    out     65    65  max 450, min 0                       223.5 res_data[30]            94.6 res_data[13]

    core_clk     hold                3674         12.7        0.0        0

In ``shift`` (10 ns) the top's worst setup is +534.2 ps at SS, on a crossing
held to one core period, and hold equals the functional hold. The reports
list the top's eight unread AHB-Lite inputs (``ahb_hburst``, ``ahb_hprot``,
``ahb_htrans[0]``) as unconstrained endpoints, and 30 drivers without
parasitics: tie cells and the 16 tiles' ``res_valid`` outputs, which the top
leaves open.

Power
-----

``power/power_summary.txt`` of the top, estimates at TT::

                                       workload  partial_load      idle
    beam_tile cells (16 instances)       89.427         9.181     3.562
    rumonge_bfn cells                    13.572         8.117     3.042
    SRAMs                                52.000         0.485     0.000
    total                               154.999        17.782     6.604
    standard cells against full load     100.0%         16.8%      6.4%
    total against full load              100.0%         11.5%      4.3%

Not checked
-----------

The manifest's failure cases were tried by hand once and are not among the
project's check tests. The timing reports use the handed-off SPEF, not
sign-off's own extraction, whose clock arrives about 5 ps later at the top.
