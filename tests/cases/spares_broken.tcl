# Copies of a routed database with a fault in its spare cells. In the partition's:
# CASE_FAULT=missing removes every cell of island r0c0; CASE_FAULT=load moves the input
# of one function cell onto the output of the spare NAND gate spare_r0c1_nand2_0;
# CASE_FAULT=driven puts that gate's input A on a function net; and CASE_FAULT=strong
# removes the strong buffer of island r1c0 with any pin diode of it. In the top's ECO
# database, CASE_FAULT=unlisted puts input A of the free gate spare_east0n_nand2_0 on a
# function net, so that a connected spare is missing from the ECO's list. CASE_SPARE names
# another gate for it, such as one in the partition's ECO database.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set spare_name [expr {$::env(CASE_FAULT) eq "unlisted" ? "spare_east0n_nand2_0" : "spare_r0c1_nand2_0"}]
if {[info exists ::env(CASE_SPARE)]} {
    set spare_name $::env(CASE_SPARE)
}
set spare [$block findInst $spare_name]
if {$spare eq "NULL"} {
    error "no $spare_name in $::env(CASE_INPUT)"
}
# The gate must still be free in the ECO's database, or the case would test nothing.
if {$::env(CASE_FAULT) eq "unlisted"} {
    regexp {^spare_([^_]+)_} $spare_name -> island
    set low [$block findNet spare_${island}_lo]
    foreach iterm [$spare getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            set free [expr {$net eq $low}]
        } else {
            set free [expr {$net eq "NULL" || [llength [$net getITerms]] == 1}]
        }
        if {!$free} {
            error "$spare_name/[$mterm getName] is not free in $::env(CASE_INPUT)"
        }
    }
}
# A function cell: the first buffer of the netlist that is no spare.
set victim ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[regexp {__buf_[0-9]+$} [[$inst getMaster] getName]] && [[$inst findITerm A] getNet] ne "NULL"} {
        set victim $inst
        break
    }
}
if {$victim eq ""} {
    error "no function buffer in $::env(CASE_INPUT)"
}
# The spares are do-not-touch, which the database enforces on every edit.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
switch $::env(CASE_FAULT) {
    missing {
        set removed 0
        foreach inst [$block getInsts] {
            if {[string match spare_r0c0_* [$inst getName]]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "case: $removed cells of island r0c0 removed"
    }
    load {
        set net [[$spare findITerm Y] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block spare_case_net]
            [$spare findITerm Y] connect $net
        }
        set pin [$victim findITerm A]
        $pin disconnect
        $pin connect $net
        puts "case: [$victim getName]/A now on the output of [$spare getName]"
    }
    strong {
        set buffer [$block findInst spare_r1c0_strong_0]
        if {$buffer eq "NULL"} {
            set buffer [$block findInst spare_r1c0_buf_0]
        }
        if {$buffer eq "NULL"} {
            error "no strong buffer of island r1c0 in $::env(CASE_INPUT)"
        }
        set buffer_name [$buffer getName]
        set net [[$buffer findITerm X] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[string match spare_r1c0_diode_* [[$iterm getInst] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
        }
        odb::dbInst_destroy $buffer
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        puts "case: $buffer_name and any pin diode of it removed"
    }
    driven -
    unlisted {
        set pin [$spare findITerm A]
        $pin disconnect
        $pin connect [[$victim findITerm A] getNet]
        puts "case: [$spare getName]/A now on net [[$victim findITerm A] getNet] of [$victim getName]"
    }
    default {
        error "unknown CASE_FAULT $::env(CASE_FAULT)"
    }
}
write_db $::env(CASE_OUTPUT)
