# Usage: QT_QPA_PLATFORM=offscreen openroad -gui -exit image.tcl, with IMAGE_DEF and IMAGE_PNG set.
set lefs [list $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEF)]
if {[info exists ::env(FLOW_MACRO_LEFS)]} {
    lappend lefs {*}$::env(FLOW_MACRO_LEFS)
}
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells and clock nets: signal routing, the grid and fill would hide the placement.
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false

# The view is given by the die in microns, because the offscreen window has no size.
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $unit}] [expr {[$die yMin] / $unit}] \
              [expr {[$die xMax] / $unit}] [expr {[$die yMax] / $unit}]]
set width 600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -area $area -width $width $::env(IMAGE_PNG)
if {![file exists $::env(IMAGE_PNG)]} {
    error "image: no picture was written to $::env(IMAGE_PNG)"
}
