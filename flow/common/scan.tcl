# SCAN TWINS
# The kit names each scan flop after its plain flop with an s in front (dfxtp_1, sdfxtp_1).
proc scan_twin {master} {
    set name [$master getName]
    if {![regexp {^(.*__)(df[a-z]+_[0-9]+)$} $name -> prefix base]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${prefix}s$base]
    if {$twin eq "NULL" || $twin eq ""} {
        return ""
    }
    foreach pin {SCD SCE} {
        if {[$twin findMTerm $pin] eq "NULL"} {
            return ""
        }
    }
    foreach mterm [$master getMTerms] {
        if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
            return ""
        }
    }
    return $twin
}

proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# A new instance of the twin takes the flop's name and nets. SCE goes to scan_en, and SCD
# to the flop's own Q, which holds each flop in shift until the chains are stitched.
proc scan_swap_flops {{enable scan_en}} {
    set block [ord::get_db_block]
    set enable_net [scan_port_net $enable]
    set swapped 0
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential]} continue
        set twin [scan_twin $master]
        if {$twin eq ""} {
            if {![regexp {__s?dlclkp_} [$master getName]]} {
                lappend plain "[$inst getName] ([$master getName])"
            }
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable_net
        if {[dict exists $nets Q]} {
            [$scan findITerm SCD] connect [dict get $nets Q]
        }
        if {$status ne "NONE"} {
            $scan setLocation {*}$location
            $scan setOrient $orient
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped for their scan twins"
    if {[llength $plain]} {
        error "scan: [llength $plain] sequential cells have no scan twin: [lrange $plain 0 9]"
    }
    return $swapped
}

# STITCHING BY LOCATION
# The flops are cut into equal columns by x, one chain each, west to east. Within its
# column a chain runs north along the western half and comes back south along the eastern
# half, so that it starts and ends near the scan ports on the south edge. Within a half,
# the flops go by 20 um bands, in alternate directions.
proc scan_band_order {flops up} {
    set band 20.0
    set keyed {}
    foreach entry $flops {
        lassign $entry inst x y
        set row [expr {int(floor($y / $band))}]
        if {!$up} {
            set row [expr {-$row}]
        }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    # lsort is stable, so the second sort keeps the order along each band.
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    return [lmap entry $keyed { lindex $entry 2 }]
}

proc scan_stitch {chains buffer {scan_in scan_in} {scan_out scan_out}} {
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master findMTerm SCD] eq "NULL"} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {$x / $unit}] [expr {$y / $unit}]]
    }
    set count [llength $flops]
    if {$count < $chains} {
        error "scan: $count scan flops for $chains chains"
    }
    set flops [lsort -real -index 1 $flops]

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set column [lrange $flops $first $last]
        set half [expr {[llength $column] / 2}]
        set order [concat [scan_band_order [lrange $column 0 [expr {$half - 1}]] 1] \
                          [scan_band_order [lrange $column $half end] 0]]

        set previous [scan_input_buffer "$scan_in\[$chain\]" $buffer [lindex $order 0]]
        foreach inst $order {
            set pin [$inst findITerm SCD]
            $pin disconnect
            $pin connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm Q] connect $previous
            }
        }
        scan_drive_output "$scan_out\[$chain\]" $previous $buffer [lindex $order end]
        lappend lengths [llength $order]
    }
    puts "scan: $chains chains of [join $lengths {, }] flops"
    return $lengths
}

# The RTL ties the scan outputs low until the chains exist. The tie and its buffers go, and
# a buffer beside the last flop of the chain drives the port.
proc scan_remove_dead {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            foreach driver $drivers {
                scan_remove_dead $driver
            }
        }
    }
}

# The scan inputs had no load when the port buffers were put in, so each gets its own
# buffer beside the first flop of its chain.
proc scan_input_buffer {port buffer first_flop} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    if {$master eq "NULL"} {
        error "scan: no buffer cell $buffer"
    }
    set name [string map {\[ _ \] _} $port]
    set inst [odb::dbInst_create $block $master ${name}buffer]
    set net [odb::dbNet_create $block ${name}buffered]
    [$inst findITerm A] connect [scan_port_net $port]
    [$inst findITerm X] connect $net
    $inst setLocation {*}[$first_flop getLocation]
    $inst setPlacementStatus PLACED
    return $net
}

proc scan_drive_output {port chain_net buffer last_flop} {
    set block [ord::get_db_block]
    set net [scan_port_net $port]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        scan_remove_dead $driver
    }
    set master [[ord::get_db] findMaster $buffer]
    if {$master eq "NULL"} {
        error "scan: no buffer cell $buffer"
    }
    set name [string map {\[ _ \] _} $port]buffer
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $chain_net
    [$inst findITerm X] connect $net
    $inst setLocation {*}[$last_flop getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

# CHAIN REPORT
# One line a chain: "chain <k> <flops>". A level above reads it to balance its own chains.
proc scan_report {file lengths} {
    set out [open $file w]
    set chain 0
    foreach length $lengths {
        puts $out "chain $chain $length"
        incr chain
    }
    close $out
}

proc scan_read_report {file} {
    set in [open $file]
    set lengths {}
    foreach line [split [string trim [read $in]] \n] {
        if {![regexp {^chain ([0-9]+) ([0-9]+)$} $line -> chain length] || $chain != [llength $lengths]} {
            close $in
            error "scan: unreadable line in $file: $line"
        }
        lappend lengths $length
    }
    close $in
    if {![llength $lengths]} {
        error "scan: no chains in $file"
    }
    return $lengths
}
