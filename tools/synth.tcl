# Synthesis of one level, run from tools.mk with the flow's variables in the environment

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_OUT_DIR)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# Libraries: slow corner first (it sets the units), macro views last
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SLOW_LIB_FILES) {*}$::env(MACRO_SLOW_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF) {*}$::env(MACRO_LEFS)

# Registers stay as written, so that sign-off's RTL check and the scan swap find them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_MODULES)
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

read_rtl -top $top -include $::env(RTL_INCLUDE_DIR) {*}$::env(VERILOG_FILES)
link_design $top

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# Constraints that only synthesis reads, where a level has them
if {[info exists ::env(SYNTH_SDC_FILE)] && $::env(SYNTH_SDC_FILE) ne ""} {
    read_sdc $::env(SYNTH_SDC_FILE)
}

# Register clock gates, where a level asks for them: the cell, the fewest and the most bits
# behind one gate, and registers left out
if {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING) ne ""} {
    lassign $::env(SYNTH_CLOCK_GATING) gate_cell least_bits most_bits
    set gating_options [list -cells $gate_cell -min_bits $least_bits -max_bits $most_bits]
    if {[info exists ::env(SYNTH_CLOCK_GATE_EXCEPT)] && $::env(SYNTH_CLOCK_GATE_EXCEPT) ne ""} {
        lappend gating_options -except $::env(SYNTH_CLOCK_GATE_EXCEPT)
    }
    set_clock_gating {*}$gating_options
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/$top.v
write_hints $out/hints

report_results
report_cell_usage
report_checks -path_count 5 -fields {fanout}
