# beam_tile scan chain, stitched by location after global placement

source flow/common.tcl
flow_load place

dict for {scan_in length} [flow_scan_stitch $scan_chains $scan_band] {
    flow_figure "chain_$scan_in" $length
    if {$length > $scan_max_length} { error "chain $scan_in has $length flops, over $scan_max_length" }
}

flow_save -verilog -def
