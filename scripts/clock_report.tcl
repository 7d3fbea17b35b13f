# Insertion delay and skew at register clock pins, per clock, with hardened blocks' own trees added

proc report_fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

if {![file exists $::env(CLOCK_DB)]} {
    report_fail "no clock tree yet ($::env(CLOCK_DB) does not exist)"
}
read_db $::env(CLOCK_DB)
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_sdc $::env(CLOCK_SDC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
}
set_propagated_clock [all_clocks]

if {[llength [get_cells -quiet clkbuf_*]] == 0} {
    report_fail "no clock tree yet (no clock buffers in $::env(CLOCK_DB))"
}

# Hardened blocks: their own registers' insertion from the block's clock pin, from the block's run
set blocks [dict create]
if {[info exists ::env(CLOCK_BLOCKS)]} {
    foreach {master summary} $::env(CLOCK_BLOCKS) {
        if {![file exists $summary]} {
            report_fail "no clock summary $summary of block $master"
        }
        set file [open $summary]
        foreach line [split [read $file] "\n"] {
            lassign [split $line "\t"] clock count minimum maximum mean port
            if {$clock eq "clock" || $clock eq ""} continue
            dict set blocks $master $port [list $count $minimum $maximum $mean]
        }
        close $file
    }
}

set summary [open $::env(CLOCK_SUMMARY) w]
puts $summary "clock\tcount\tmin\tmax\tmean\tport"
puts [format "%-8s %8s %8s %8s %8s %8s %8s" clock registers macros min max mean skew]

foreach clock_name $::env(CLOCK_NAMES) {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        report_fail "no clock $clock_name in $::env(CLOCK_SDC)"
    }
    set source [get_name [lindex [get_property $clock sources] 0]]
    set pins [all_registers -clock $clock_name -clock_pins]

    # A forwarded clock clocks nothing inside: its insertion is the arrival at its own pin.
    if {[llength $pins] == 0} {
        set port [get_ports -quiet $source]
        if {$port eq "" || [get_property $port direction] ne "output"} {
            report_fail "clock $clock_name reaches no register"
        }
        set arrival [get_property $port arrival_max_rise]
        puts [format "%-8s %8s %8s %8.3f %8.3f %8.3f %8s   (forwarded, at port %s)" \
                  $clock_name - - $arrival $arrival $arrival - $source]
        continue
    }

    set count 0
    set registers 0
    set macros 0
    set minimum 1e9
    set maximum -1e9
    set total 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            report_fail "no clock arrival at [get_full_name $pin]"
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set pin_name [lindex [split [get_full_name $pin] "/"] end]
        if {[dict exists $blocks $master $pin_name]} {
            # every register inside the block, at its own arrival plus the pin's
            lassign [dict get $blocks $master $pin_name] inner inner_min inner_max inner_mean
            incr count $inner
            incr registers $inner
            set minimum [expr {min($minimum, $arrival + $inner_min)}]
            set maximum [expr {max($maximum, $arrival + $inner_max)}]
            set total [expr {$total + $inner * ($arrival + $inner_mean)}]
            continue
        }
        incr count
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            incr macros
        } else {
            incr registers
        }
        set minimum [expr {min($minimum, $arrival)}]
        set maximum [expr {max($maximum, $arrival)}]
        set total [expr {$total + $arrival}]
    }
    set mean [expr {$total / $count}]
    puts [format "%-8s %8d %8d %8.3f %8.3f %8.3f %8.3f" \
              $clock_name $registers $macros $minimum $maximum $mean [expr {$maximum - $minimum}]]
    puts $summary [format "%s\t%d\t%.4f\t%.4f\t%.4f\t%s" $clock_name $count $minimum $maximum $mean $source]
}
close $summary

# The timer's own view, with the blocks' trees as their Liberty gives them
report_clock_latency -include_internal_latency -digits 3

puts "clock_report: PASS [llength $::env(CLOCK_NAMES)] clocks reported, late arrivals with derates, in ns"
