# Usage: QT_QPA_PLATFORM=offscreen openroad -gui -exit image.tcl, with IMAGE_DEF, IMAGE_PNG
# and IMAGE_NETS (the touched nets, one a line) set.
foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEF) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

# PATCH
# The touched nets are highlighted over the cells, with the rest of the routing, the grid
# and fill hidden. The view is the box of the spare cells on those nets, with a margin that
# reaches the taps in the configuration channel south of the islands.
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false

set file [open $::env(IMAGE_NETS)]
set names [split [string trim [read $file]] \n]
close $file
set x0 1e30
set y0 1e30
set x1 -1e30
set y1 -1e30
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "image: no net $name in $::env(IMAGE_DEF)"
    }
    select -type Net -name [$net getName] -highlight 0
    foreach iterm [$net getITerms] {
        if {![string match spare_* [[$iterm getInst] getName]]} continue
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set margin [expr {60 * $unit}]
set below [expr {200 * $unit}]
set area [list [expr {($x0 - $margin) / $unit}] [expr {($y0 - $below) / $unit}] \
              [expr {($x1 + $margin) / $unit}] [expr {($y1 + $margin) / $unit}]]
puts "image: area $area um"
save_image -area $area -width 900 $::env(IMAGE_PNG)
if {![file exists $::env(IMAGE_PNG)]} {
    error "image: no picture was written to $::env(IMAGE_PNG)"
}
