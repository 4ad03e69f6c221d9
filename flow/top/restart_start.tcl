# rumonge_bfn restart ECO: release 1.0's routed database as its start, with
# a DEF of it for the sign-off command's frozen check

source flow/common.tcl
read_db $build_dir/start.odb
write_def $build_dir/start.def
