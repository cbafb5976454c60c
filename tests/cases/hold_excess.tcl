# A copy of the partition's database with 400 unplaced delay cells named as the repair
# names hold buffers, about 3.5% of its cell area.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
if {$master eq "NULL"} {
    error "no delay cell master in $::env(CASE_INPUT)"
}
for {set index 0} {$index < 400} {incr index} {
    odb::dbInst_create $block $master hold_case$index
}
write_db $::env(CASE_OUTPUT)
