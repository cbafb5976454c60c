# STROBE CONFLICT FOLLOWS STROBE_CMP
# Each channel's flag_conflict register takes window_conflict | strobe_conflict, and the
# patch adds decode_strobe_cmp to the strobe term. In the routed netlist the strobe
# products (nets that depend on the strobe selects and the samples alone) join the window
# logic at one or two mixed gates in front of the register. These nets are the cut. With
# decode_strobe_cmp at 0 each cut net must act as if no strobe product held, which is its
# value with every strobe select at 0: 0 for the a22o, and2 and nand4 outputs, 1 for the
# nand2 and a22oi outputs.
#
# A net is an existing net of the release 2.1 layout, CMP<c> for channel c's
# decode_strobe_cmp, LO or HI for the island's tie outputs, or a new net (eco_*).

# CUT OF EACH CHANNEL
# channel {island ISLAND cut {NET VALUE ...}}
set eco_channels {
    0 {island r4c1 cut {_04191_ 0 _04192_ 0}}
    1 {island r3c1 cut {_04483_ 0 _04484_ 1}}
    2 {island r3c1 cut {_04655_ 0 _04699_ 0 _04772_ 0}}
    3 {island r2c1 cut {_05074_ 0 _05075_ 1}}
    4 {island r1c1 cut {_05245_ 0 _05310_ 0 _05368_ 1}}
    5 {island r0c1 cut {_05659_ 0 _05660_ 1}}
}

# GATES
# Channel 0: both cut nets feed OR inputs of the o31a, so their OR gated by strobe_cmp
# drives both pins.
# Channels 1, 3 and 5: the a22o term t1 feeds an OR input of the last gate and the nand2
# term t2 an AND input of a NAND in front of it. The NAND takes ~((t1 | ~t2) & strobe_cmp)
# in place of t2, which carries both terms, and the last gate's t1 pin joins the NAND's output.
# Channel 2: the a21oi takes the nor4's strobe term in place of its window term, so that
# its output is the complement of all strobe products, and a multiplexer holds that net
# high while strobe_cmp is 0. The window term moves to the nor4 pin that the strobe term
# left. The nand4 cut nets keep their pins, because their drivers are too weak to reach an
# island within the 0.75 ns slew limit.
# Channel 4: the a21oi takes strobe_cmp and the OR of both strobe terms, made by two NAND
# gates, and the a31oi's strobe pin joins its window input.
set eco_gates {
    spare_r4c1_oai21_0 {A1 _04191_ A2 _04192_ B1 CMP0 Y eco_channel0_strobe_n}
    spare_r4c1_inv_0   {A eco_channel0_strobe_n Y eco_channel0_strobe}
    spare_r3c1_inv_0   {A _04484_ Y eco_channel1_pair}
    spare_r3c1_oai21_0 {A1 _04483_ A2 eco_channel1_pair B1 CMP1 Y eco_channel1_strobe_n}
    spare_r3c1_mux2_0  {S CMP2 A0 HI A1 _04778_ X eco_channel2_strobe_n}
    spare_r2c1_inv_0   {A _05075_ Y eco_channel3_pair}
    spare_r2c1_oai21_0 {A1 _05074_ A2 eco_channel3_pair B1 CMP3 Y eco_channel3_strobe_n}
    spare_r1c1_nand2_0 {A _05245_ B _05310_ Y eco_channel4_pair_n}
    spare_r1c1_nand2_1 {A eco_channel4_pair_n B _05368_ Y eco_channel4_strobe}
    spare_r0c1_inv_0   {A _05660_ Y eco_channel5_pair}
    spare_r0c1_oai21_0 {A1 _05659_ A2 eco_channel5_pair B1 CMP5 Y eco_channel5_strobe_n}
}

# LOADS THAT MOVE
# instance pin net, on the mixed gates of each channel
set eco_loads {
    _09896_ A2 eco_channel0_strobe
    _09896_ A3 eco_channel0_strobe
    _10188_ A  eco_channel1_strobe_n
    _10189_ A1 _04485_
    _10481_ B1 _04772_
    _10482_ D  _04777_
    _10483_ A1 eco_channel2_strobe_n
    _10779_ C1 eco_channel3_strobe_n
    _10780_ A3 _05076_
    _11073_ A1 CMP4
    _11073_ A2 eco_channel4_strobe
    _11075_ A3 _05367_
    _11365_ B  eco_channel5_strobe_n
    _11366_ A1 _05662_
}

# CUT CHECK
# The cut of a channel is found again by query: the support of each net of the register's
# input cone is the set of decode register groups that it depends on, and a strobe-only net
# (strobe selects and samples, nothing else) that drives a gate outside that class is cut.
# Its value with every strobe select at 0 comes from the cells' Liberty functions, on 16
# random sample vectors, and must be constant.
proc eco_channel_name {channel name} {
    return "g_channel\[$channel\].u_channel.$name"
}

proc eco_register_group {name} {
    if {![regexp {u_channel\.(decode_[a-z_]+)} $name -> field]} {
        return other
    }
    switch -glob $field {
        decode_strobe_cmp { return strobe_cmp }
        decode_strobe_* { return strobe }
        decode_hi - decode_lo { return sample }
        decode_own_mask { return window }
        decode_conflict_chk { return conflict_chk }
        default { return other }
    }
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc eco_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend inputs $iterm
    }
    return $inputs
}

proc eco_support {net} {
    set name [$net getName]
    if {[info exists ::eco_support_of($name)]} {
        return $::eco_support_of($name)
    }
    set driver [eco_driver $net]
    if {$driver eq ""} {
        set groups port
    } elseif {[[[$driver getInst] getMaster] isSequential]} {
        set groups [eco_register_group [[$driver getInst] getName]]
    } else {
        set groups {}
        foreach iterm [eco_inputs [$driver getInst]] {
            foreach group [eco_support [$iterm getNet]] {
                if {$group ni $groups} {
                    lappend groups $group
                }
            }
        }
        set groups [lsort $groups]
    }
    set ::eco_support_of($name) $groups
    return $groups
}

proc eco_strobe_only {net} {
    set groups [eco_support $net]
    expr {"strobe" in $groups && [llength [lsearch -all -inline -not -regexp $groups {^(strobe|sample)$}]] == 0}
}

# Value of a net with the strobe selects at 0 and random samples.
proc eco_value {net} {
    set name [$net getName]
    if {[info exists ::eco_value_of($name)]} {
        return $::eco_value_of($name)
    }
    set driver [eco_driver $net]
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        set value [expr {[eco_register_group [$inst getName]] eq "strobe" ? 0 : int(rand() * 2)}]
    } else {
        set port [get_lib_pins */[[$inst getMaster] getName]/[[$driver getMTerm] getName]]
        set function [get_property $port function]
        if {$function eq ""} {
            error "eco: [[$inst getMaster] getName] has no function for [[$driver getMTerm] getName]"
        }
        set expression [string map {* && + ||} $function]
        foreach iterm [eco_inputs $inst] {
            set expression [regsub -all "\\m[[$iterm getMTerm] getName]\\M" $expression [eco_value [$iterm getNet]]]
        }
        set value [expr $expression]
    }
    set ::eco_value_of($name) $value
    return $value
}

# Returns the report lines, and adds each difference from the table to ::eco_map_faults.
proc eco_check_cuts {block} {
    set lines {}
    foreach {channel spec} $::eco_channels {
        set register [$block findInst [eco_channel_name $channel {flag_conflict$_DFF_P_}]]
        if {$register eq "NULL"} {
            lappend ::eco_map_faults "channel $channel: no flag_conflict register"
            continue
        }
        set todo [list [[$register findITerm D] getNet]]
        set seen {}
        set found {}
        while {[llength $todo]} {
            set net [lindex $todo 0]
            set todo [lrange $todo 1 end]
            if {[$net getName] in $seen} continue
            lappend seen [$net getName]
            set driver [eco_driver $net]
            if {$driver eq "" || [[[$driver getInst] getMaster] isSequential]} continue
            foreach iterm [eco_inputs [$driver getInst]] {
                set input [$iterm getNet]
                if {[eco_strobe_only $input]} {
                    lappend found [list $input [$driver getInst] [[$iterm getMTerm] getName]]
                } else {
                    lappend todo $input
                }
            }
        }
        set cut {}
        foreach item $found {
            lassign $item net gate pin
            set values {}
            for {set trial 0} {$trial < 16} {incr trial} {
                array unset ::eco_value_of
                set value [eco_value $net]
                if {$value ni $values} {
                    lappend values $value
                }
            }
            if {[llength $values] != 1} {
                lappend ::eco_map_faults "channel $channel: cut net [$net getName] is not constant with the strobe selects at 0"
            }
            set driver [eco_driver $net]
            lappend cut [$net getName] [lindex $values 0]
            lappend lines [format "channel %d  cut %-8s driven by %-7s %-28s into %s/%s (%s), %d when no strobe product holds" \
                               $channel [$net getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
                               [$gate getName] $pin [[$gate getMaster] getName] [lindex $values 0]]
        }
        set planned [dict get $spec cut]
        if {[lsort -stride 2 $cut] ne [lsort -stride 2 $planned]} {
            lappend ::eco_map_faults "channel $channel: the cut is {$cut}, the map has {$planned}"
        }
    }
    return $lines
}
