# Abstract and slow-corner timing view of the placed tile, as the top reads it
#
# The view is written from the tile's constraints without their driving
# cells, since the model would otherwise count the port driver into every
# arc, and with one corner loaded, so that its delays are that corner's own.

source flow/common.tcl

flow_read_libs
read_db $::env(TILE_DB)

set file [open $::env(TILE_SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $file] ""]
close $file
set view_sdc $build_dir/beam_tile_view.sdc
set file [open $view_sdc w]
puts $file $constraints
close $file
read_sdc $view_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build_dir/beam_tile.lef
write_timing_model -library_name beam_tile_ss $build_dir/beam_tile_ss.lib
