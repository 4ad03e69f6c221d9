# beam_tile hand-off timing of one mode and corner (stage timing_MODE_CORNER)

source flow/common.tcl
set corner [lindex [split $stage _] end]
flow_read_libs $corner
read_db $build_dir/final.odb

# port groups by budget: spine inputs, reset, results to the gather
# registers, the scan enable and the scan data
set port_groups {
    bc_* {bc_*}
    wt_* {wt_*}
    rst_n {rst_n}
    res_* {res_*}
    scan_en {scan_en}
    scan {scan_in scan_out}
}
source flow/handoff.tcl
