# Bad input for the read-offset check: the buffers in front of the read registers' clock made
# delay gates. These are the grade's leaf buffers, or the low-power tile's trunks ahead of its
# read gates.

read_db $::env(LATE_DB_IN)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set count 0
foreach pattern {read_clock_leaf_* read_clock_trunk_*} {
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            error "[$inst getName] is a [[$inst getMaster] getName], not a buffer that a delay gate can replace"
        }
        $inst swapMaster $delay_master
        incr count
    }
    if {$count > 0} {
        puts "read registers: $count buffers ([string trimright $pattern *]) made [$delay_master getName]"
        break
    }
}
if {$count == 0} {
    error "no read_clock_leaf_* or read_clock_trunk_* buffers in $::env(LATE_DB_IN)"
}
write_db $::env(LATE_DB_OUT)
