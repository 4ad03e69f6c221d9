# Timing of a saved stage of the tile at SS and FF (stage report_FROM, make
# stage-report)

source flow/common.tcl
source flow/report_stage.tcl
set from $::env(REPORT_FROM)
set clock_tree_built [expr {$from ni {floorplan scan place stitch placed}}]
flow_load $from {ss ff}
flow_stage_report $from
