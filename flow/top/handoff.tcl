# rumonge_bfn hand-off timing of one mode and corner (stage timing_MODE_CORNER)

source flow/common.tcl
source flow/top/load.tcl
set corner [lindex [split $stage _] end]
top_read_libs $corner
read_db $build_dir/final.odb

# port groups by interface and budget
set port_groups {
    ant_* {ant_*}
    up_* {up_*}
    dn_* {dn_*}
    ahb_* {ahb_*}
    scan_en {scan_en}
    scan {scan_in* scan_out*}
    resets {core_rst_n fabric_rst_n}
}
source flow/handoff.tcl
