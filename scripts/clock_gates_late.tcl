# Bad input for the clock-gate check: the inferred gate with the least enable slack gets its
# enable through a chain of delay gates, one more until it misses by a nanosecond

read_db $::env(CLOCK_GATES_DB_IN)
foreach lib $::env(CLOCK_GATES_LIBS) {
    read_liberty $lib
}
read_sdc $::env(CLOCK_GATES_SDC)
set_propagated_clock [all_clocks]

set target ""
foreach gate [get_cells -hierarchical -quiet -filter "ref_name == $::env(CLOCK_GATES_CELL)"] {
    set name [get_full_name $gate]
    if {[string match $::env(CLOCK_GATES_INSTANTIATED) $name]} {
        continue
    }
    set slack [get_property [get_pins -of_objects $gate -filter "lib_pin_name == GATE"] slack_max]
    if {$target eq "" || $slack < $least_slack} {
        set target $gate
        set least_slack $slack
    }
}
if {$target eq ""} {
    error "no inferred $::env(CLOCK_GATES_CELL) in $::env(CLOCK_GATES_DB_IN)"
}
set target_name [get_full_name $target]
set enable_pin [get_pins -of_objects $target -filter "lib_pin_name == GATE"]

# Delay chain, placed on the gate
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set gate_inst [sta::sta_to_db_inst $target]
set enable_term [$gate_inst findITerm GATE]
set chain_net [$enable_term getNet]
set count 0
set slack $least_slack
while {$slack > -1.0} {
    if {$count == 40} {
        error "$target_name still has $slack ns after $count delay gates"
    }
    incr count
    set delay [odb::dbInst_create $block $delay_master clock_gate_late_$count]
    $delay setLocation {*}[$gate_inst getLocation]
    $delay setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_gate_late_net_$count]
    $enable_term disconnect
    [$delay findITerm A] connect $chain_net
    [$delay findITerm X] connect $net
    $enable_term connect $net
    set chain_net $net
    set slack [get_property $enable_pin slack_max]
}

puts "delayed enable: $target_name through $count [$delay_master getName], slack [format %.3f $least_slack] to [format %.3f $slack] ns without parasitics"
write_db $::env(CLOCK_GATES_DB_OUT)
