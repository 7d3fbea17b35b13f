# Constraints of one mode as the timer reads them, for a level whose SDC files pick their
# mode from the environment

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# The budgets count from the clock edge here: the layout's mean register arrival, which
# sign-off adds as a reference pin, depends on the corner.
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
foreach constraints $::env(HANDOFF_SDC) {
    read_sdc $constraints
}
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
puts "mode $::env(HANDOFF_MODE): [llength [all_clocks]] clocks written to $::env(HANDOFF_OUT)"
