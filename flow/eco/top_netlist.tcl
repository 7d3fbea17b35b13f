# ECO top netlist: the changed cones on the frozen top, and the gates they leave unloaded
source [file join [file dirname [info script]] eco_lib.tcl]

eco_read_design $::env(ECO_IN) 0

eco_apply_patch $::env(ECO_PATCH)

# Scan enable of the new flops
# The port scan_en reaches the core through its input pad, so the new flops take the
# pad's core-side net, as the frozen scan flops do.
set pad [eco_find_inst $::env(ECO_SCAN_ENABLE_PAD)]
set scan_enable [[$pad findITerm p2c] getNet]
set flops 0
foreach inst [eco_new_insts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
        eco_connect $inst SCE $scan_enable
        incr flops
    }
}
puts "ECO: $flops new flops on scan enable [$scan_enable getName]"

set removed [eco_sweep]
set file [open $::env(ECO_REMOVED) w]
foreach name $removed {
    puts $file $name
}
close $file

write_db $::env(ECO_OUT)
