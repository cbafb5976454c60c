# Copies of the partition's routed database with a fault in its spare cells:
# CASE_FAULT=missing removes every cell of island r0c0; CASE_FAULT=load moves the input
# of one function cell onto the output of the spare NAND gate spare_r0c1_nand2_0; and
# CASE_FAULT=driven puts that gate's input A on a function net.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set spare [$block findInst spare_r0c1_nand2_0]
if {$spare eq "NULL"} {
    error "no spare_r0c1_nand2_0 in $::env(CASE_INPUT)"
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
        set net [odb::dbNet_create $block spare_case_net]
        [$spare findITerm Y] connect $net
        set pin [$victim findITerm A]
        $pin disconnect
        $pin connect $net
        puts "case: [$victim getName]/A now on the output of [$spare getName]"
    }
    driven {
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
