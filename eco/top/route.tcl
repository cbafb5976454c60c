source [file join [file dirname [info script]] .. .. flow common flow.tcl]

# ROUTING OF THE TOUCHED NETS
# A scratch session on the layout that prepare.py writes. The router moves wires that it
# finds in its way, so every other net is made special here, with its wires as special
# wires. A touched net keeps its own wiring as special wires of its own, which the router
# treats as part of the net, and reaches each pin on its contact's met1 landing. Only the
# new wires leave this session.
set_thread_count [flow_setting THREADS 4]
flow_read_lefs
read_lef [flow_path eco_scratch.lef]
read_def [flow_path eco_scratch.def]
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

set touched {}
set file [open [flow_path reports/eco_nets.txt]]
foreach name [split [string trim [read $file]] \n] {
    if {[$block findNet $name] eq "NULL"} {
        error "eco: touched net $name is not in the scratch DEF"
    }
    lappend touched $name
}
close $file

# HELD WIRES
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
    if {[$net isSpecial]} continue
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
    if {[$net getName] ni $touched} {
        $net setSpecial
        incr held
    }
}
puts "eco: $held nets held, $shapes_held wire shapes kept, [llength $touched] nets to route"

# ROUTE
set_routing_layers -signal met1-met3
global_route -congestion_iterations 20 -verbose
detailed_route -output_drc [flow_path reports/eco_route_drc.rpt] -bottom_routing_layer met1 \
    -top_routing_layer met3 -no_timing -bridge_antennas -verbose 1 {*}[flow_tool_args detailed_route]

if {[llength [$block getInsts]] != $cells_before} {
    error "eco: routing changed the cell count from $cells_before to [llength [$block getInsts]]"
}
foreach name $touched {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "eco: the router left $name without new wires"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def [flow_path eco_route.def]
