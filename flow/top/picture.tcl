# Picture of a top layout: macros, cells, regions and pins

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(TOP_MACRO_LEFS)] {
    read_lef $lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
read_def $::env(FLOW_BUILD)/$stage.def

# cells, macros, regions and pins; the supply mesh would hide the cells
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image {*}$options -resolution 0.25 [file normalize $::env(FLOW_BUILD)/$stage.png]
