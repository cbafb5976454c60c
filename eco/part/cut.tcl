# Usage: CUT_DB=database KIT_LIB_slow=Liberty, in the router's shell
# The map's cut check alone on a routed partition: each channel's strobe-only nets into
# the mixed gates in front of flag_conflict must be those of the map.
source [file join [file dirname [info script]] map.tcl]
foreach name {CUT_DB KIT_LIB_slow} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL cut setup: $name is not set or names no file"
        exit 1
    }
}
read_db $::env(CUT_DB)
read_liberty $::env(KIT_LIB_slow)
set eco_map_faults {}
puts [join [eco_check_cuts [ord::get_db_block]] \n]
foreach fault $eco_map_faults {
    puts "FAIL cut wcu_part: $fault"
}
if {[llength $eco_map_faults]} {
    exit 1
}
puts "PASS cut wcu_part: the cut of every channel is the map's"
