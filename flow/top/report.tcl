# Timing of a saved stage of the top at SS and FF in both modes (stage
# report_FROM, make stage-report)

source flow/common.tcl
source flow/top/geometry.tcl
source flow/top/load.tcl
source flow/top/clock_plan.tcl
source flow/report_stage.tcl
set from $::env(REPORT_FROM)
set clock_tree_built [expr {$from ni {floorplan scan place stitch placed}}]
top_load $from {ss ff}
top_read_shift_mode {ss ff}
flow_stage_report $from
