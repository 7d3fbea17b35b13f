# Bad input for the read-offset check: the read registers' leaf buffers made delay gates

read_db $::env(LATE_DB_IN)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set count 0
foreach inst [$block getInsts] {
    if {[string match read_clock_leaf_* [$inst getName]]} {
        $inst swapMaster $delay_master
        incr count
    }
}
if {$count == 0} {
    error "no read_clock_leaf_* buffers in $::env(LATE_DB_IN)"
}
puts "read registers: $count leaf buffers made [$delay_master getName]"
write_db $::env(LATE_DB_OUT)
