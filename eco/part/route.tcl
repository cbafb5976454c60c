source [file join [file dirname [info script]] .. .. flow common flow.tcl]

# ROUTING OF THE TOUCHED NETS
# A scratch session from the edited DEF. The router moves wires that it finds in its way,
# so every net that the fix leaves alone is made special here, with its wires as special
# wires, and only the touched nets are routed, on met1 to met3: new nets and nets that lost
# a pin in full, nets that only gained pins from their existing wires. Their wires are then
# spliced into the edited DEF.
set_thread_count [flow_setting THREADS 4]
flow_hook start eco_route
flow_read_lefs
read_def [flow_path eco_edit.def]
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

set touched {}
set file [open [flow_path reports/eco_nets.txt]]
foreach line [split [string trim [read $file]] \n] {
    set name [lindex [split $line \t] 0]
    if {[$block findNet $name] eq "NULL"} {
        error "eco: touched net $name is not in the edited DEF"
    }
    lappend touched $name
}
close $file

# HELD NETS
proc shape_via {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    return $via
}

proc via_origin {shape} {
    set box [[shape_via $shape] getBBox]
    list [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]
}

set held 0
set shapes_held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getName] in $touched || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [via_origin $shape] x y
                odb::dbSBox_create $special [shape_via $shape] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes_held
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco: $held nets held with $shapes_held shapes, [llength $touched] nets to route"

# ROUTE
# The new wires take met1 to met3. The detailed router's top layer stays at met4, because
# it routes a net with wire above its top layer anew, and an extended net may hold met4.
set_routing_layers -signal met1-met3
flow_hook net_layers [get_nets $touched] met1-met3
global_route -congestion_iterations 20 -verbose
detailed_route -output_drc [flow_path reports/eco_route_drc.rpt] -bottom_routing_layer met1 \
    -top_routing_layer met4 -verbose 1 {*}[flow_tool_args eco_detailed_route]

if {[llength [$block getInsts]] != $cells_before} {
    error "eco: routing changed the cell count from $cells_before to [llength [$block getInsts]]"
}
set antennas [check_antennas -report_file [flow_path reports/eco_route_antennas.rpt]]
puts "eco: antenna violations $antennas"

# Only the touched nets' wires leave this session, so the held wires are dropped again.
foreach net [$block getNets] {
    if {[$net getName] in $touched || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def [flow_path eco_route.def]
