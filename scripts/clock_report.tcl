# Insertion delay and skew at register clock pins, per clock, each sink at the edge it acts on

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
sta::find_timing_cmd 1

# Clock expression of each ff and latch
set functions [dict create]
foreach lib $::env(CLOCK_LIBS) {
    set file [open $lib]
    set cell ""
    set group ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{} $line -> keyword argument]} {
            set group $keyword
            if {$keyword eq "cell"} {
                set cell $argument
            }
        } elseif {[regexp {^\s*\}} $line]} {
            set group ""
        } elseif {[dict exists $functions $cell]} {
            continue
        } elseif {$group in {ff ff_bank} && [regexp {^\s*clocked_on\s*:\s*"?([^";]+)"?\s*;} $line -> expression]} {
            dict set functions $cell [list flops [string map {" " ""} $expression]]
        } elseif {$group in {latch latch_bank} && [regexp {^\s*enable\s*:\s*"?([^";]+)"?\s*;} $line -> expression]} {
            dict set functions $cell [list latches [string map {" " ""} $expression]]
        }
    }
    close $file
}

# Sink kind and active pin transition
set transitions [dict create]
proc sink_transition {pin} {
    global functions transitions
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set pin_name [get_property $pin lib_pin_name]
    if {[dict exists $transitions $master $pin_name]} {
        return [dict get $transitions $master $pin_name]
    }

    # Liberty arcs
    set lib_cell [lindex [get_lib_cells -quiet $master] 0]
    if {$lib_cell eq ""} {
        report_fail "no Liberty cell $master for [get_full_name $pin]"
    }
    set arc_edges {}
    foreach arc_set [$lib_cell timing_arc_sets] {
        if {[get_name [$arc_set from]] ne $pin_name
            || [$arc_set role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
        foreach arc [$arc_set timing_arcs] {
            lappend arc_edges [$arc from_edge_name]
        }
    }
    set arc_edges [lsort -unique $arc_edges]

    # Liberty function
    if {[dict exists $functions $master]} {
        lassign [dict get $functions $master] kind expression
        regsub {^\((.*)\)$} $expression {\1} expression
        if {$expression eq $pin_name} {
            set transition rise
        } elseif {$expression eq "!$pin_name" || $expression eq "$pin_name'"} {
            set transition fall
        } else {
            report_fail "cannot tell the active edge of $master/$pin_name from its function \"$expression\""
        }
        if {[llength $arc_edges] > 0 && $arc_edges ne $transition} {
            report_fail "$master/$pin_name acts on $transition by its function but on $arc_edges by its arcs"
        }
    } else {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
            report_fail "$master has no ff or latch group and is no macro ([get_full_name $pin])"
        }
        if {[llength $arc_edges] != 1} {
            report_fail "cannot tell the active edge of macro pin $master/$pin_name (arcs from: $arc_edges)"
        }
        set kind macros
        set transition $arc_edges
    }
    dict set transitions $master $pin_name [list $kind $transition]
    return [list $kind $transition]
}

# Each arrival counts from the source edge that causes it, not from the rising edge. A flop
# behind an inverter and a latch open while GATE_N is low are then timed after the falling edge.
proc sink_arrival {pin transition clock} {
    set sources {}
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
    lassign [$clock waveform] rise_time fall_time
    set delays [dict create]
    foreach vertex [$pin vertices] {
        set iterator [$vertex path_iterator $transition max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            if {![string match "*(clock*" [$path tag]]} continue
            set start [$path start_path]
            if {[get_full_name [$start pin]] ni $sources} continue
            set edge [expr {[$start edge] eq "^" ? "rise" : "fall"}]
            set time [expr {$edge eq "rise" ? $rise_time : $fall_time}]
            set delay [sta::time_sta_ui [expr {[$path arrival] - $time}]]
            if {![dict exists $delays $edge] || $delay > [dict get $delays $edge]} {
                dict set delays $edge $delay
            }
        }
        $iterator finish
    }
    set name [get_full_name $pin]
    if {[dict size $delays] == 0} {
        report_fail "no $transition arrival of clock [get_name $clock] at $name"
    }
    if {[dict size $delays] > 1} {
        report_fail "$name sees its $transition transition from both edges of clock [get_name $clock]"
    }
    return [dict get $delays]
}

proc add_sinks {groups_name key count minimum maximum total first last} {
    upvar $groups_name groups
    if {![dict exists $groups $key]} {
        dict set groups $key [dict create count 0 min 1e9 max -1e9 total 0.0 first "" last ""]
    }
    set group [dict get $groups $key]
    dict incr group count $count
    dict set group total [expr {[dict get $group total] + $total}]
    if {$minimum < [dict get $group min]} {
        dict set group min $minimum
        dict set group first $first
    }
    if {$maximum > [dict get $group max]} {
        dict set group max $maximum
        dict set group last $last
    }
    dict set groups $key $group
}

proc print_row {clock_name label edge group} {
    dict with group {
        puts [format "%-8s %-22s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $clock_name $label $edge \
                  $count $min $max [expr {$total / $count}] [expr {$max - $min}]]
    }
}

# Hardened blocks: their own sinks' insertion from the block's clock pin, from the block's run
set blocks [dict create]
set summary_header "clock\tcount\tmin\tmax\tmean\tport\tedge\tkind"
if {[info exists ::env(CLOCK_BLOCKS)]} {
    foreach {master summary} $::env(CLOCK_BLOCKS) {
        if {![file exists $summary]} {
            report_fail "no clock summary $summary of block $master"
        }
        dict set blocks $master {}
        set file [open $summary]
        set lines [split [string trimright [read $file] "\n"] "\n"]
        close $file
        if {[lindex $lines 0] ne $summary_header} {
            report_fail "clock summary $summary has no header \"$summary_header\""
        }
        foreach line [lrange $lines 1 end] {
            set fields [split $line "\t"]
            lassign $fields clock count minimum maximum mean port edge kind
            if {[llength $fields] != 8 || ![string is integer -strict $count] || $edge ni {rise fall}
                || ![string is double -strict $minimum] || ![string is double -strict $maximum]
                || ![string is double -strict $mean]} {
                report_fail "unparsed line in $summary: $line"
            }
            set block_rows [expr {[dict exists $blocks $master $port] ? [dict get $blocks $master $port] : {}}]
            dict set blocks $master $port [linsert $block_rows end [list $kind $edge $count $minimum $maximum $mean]]
        }
    }
}

# Spare flops by name, own sinks and a block's alike
set spare_flop {^spare_\w+_flop$}
set spare_counts {}
set clocked_spares [dict create]

set summary [open $::env(CLOCK_SUMMARY) w]
puts $summary $summary_header
puts [format "%-8s %-22s %-5s %6s %8s %8s %8s %8s" clock sinks edge count min max mean spread]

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
        lassign [sink_arrival [sta::get_port_pin $port] rise $clock] edge delay
        set rows [dict create]
        add_sinks rows port 1 $delay $delay $delay $source $source
        print_row $clock_name "port $source" $edge [dict get $rows port]
        continue
    }

    set rows [dict create]
    set kinds [dict create]
    set totals [dict create]
    set spares [dict create]
    set spare_edges [dict create]
    foreach pin $pins {
        set name [get_full_name $pin]
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set pin_name [get_property $pin lib_pin_name]

        # block sinks behind the pin
        if {[dict exists $blocks $master]} {
            if {![dict exists $blocks $master $pin_name]} {
                report_fail "clock summary of $master has no sinks at its pin $pin_name ($name)"
            }
            foreach row [dict get $blocks $master $pin_name] {
                lassign $row kind inner_edge inner inner_min inner_max inner_mean
                lassign [sink_arrival $pin $inner_edge $clock] edge delay
                set sinks [list $inner [expr {$delay + $inner_min}] [expr {$delay + $inner_max}] \
                               [expr {$inner * ($delay + $inner_mean)}] "$name ($master)" "$name ($master)"]

                # The block's spare flops are among its flops already.
                if {$kind eq "spares"} {
                    add_sinks spares [list "$master spare flops" $edge] {*}$sinks
                    add_sinks spare_edges $edge {*}$sinks
                    continue
                }
                add_sinks rows [list "$master $kind" $edge] {*}$sinks
                add_sinks kinds [list $kind $edge] {*}$sinks
                add_sinks totals all {*}$sinks
                if {$kind eq "flops" && $edge eq "rise"} {
                    add_sinks totals rise {*}$sinks
                }
            }
            continue
        }

        lassign [sink_transition $pin] kind transition
        lassign [sink_arrival $pin $transition $clock] edge delay
        set sinks [list 1 $delay $delay $delay $name $name]
        add_sinks rows [list $kind $edge] {*}$sinks
        add_sinks kinds [list $kind $edge] {*}$sinks
        add_sinks totals all {*}$sinks
        if {$kind eq "flops" && $edge eq "rise"} {
            add_sinks totals rise {*}$sinks
        }
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        if {$kind eq "flops" && [regexp $spare_flop $cell_name]} {
            add_sinks spares [list "spare flops" $edge] {*}$sinks
            add_sinks spare_edges $edge {*}$sinks
            dict set clocked_spares $cell_name 1
        }
    }

    # own sinks first
    set keys {}
    foreach kind {flops latches macros} {
        foreach edge {rise fall} {
            if {[dict exists $rows [list $kind $edge]]} {
                lappend keys [list $kind $edge]
            }
        }
    }
    foreach key [dict keys $rows] {
        if {$key ni $keys} {
            lappend keys $key
        }
    }
    foreach key $keys {
        print_row $clock_name {*}$key [dict get $rows $key]
    }
    set counts {}
    foreach key [lsort -command {apply {{a b} {expr {[llength [lindex $a 0]] - [llength [lindex $b 0]]}}}} \
                     [dict keys $spares]] {
        print_row $clock_name {*}$key [dict get $spares $key]
        set label [lindex $key 0]
        set where [expr {$label eq "spare flops" ? "own" : "in [lindex $label 0]"}]
        lappend counts "[dict get $spares $key count] $where"
    }
    if {[llength $counts] > 0} {
        lappend spare_counts "$clock_name [join $counts " and "]"
    }
    if {[dict exists $totals rise]} {
        print_row $clock_name "rising-edge registers" rise [dict get $totals rise]
    }
    print_row $clock_name "all sinks" any [dict get $totals all]
    foreach {label key} {"all sinks" all "rising-edge registers" rise} {
        if {![dict exists $totals $key]} continue
        dict with totals $key {
            puts [format "         %s: earliest %.3f at %s, latest %.3f at %s" $label $min $first $max $last]
        }
    }

    dict for {key group} $kinds {
        lassign $key kind edge
        dict with group {
            puts $summary [format "%s\t%d\t%.4f\t%.4f\t%.4f\t%s\t%s\t%s" \
                               $clock_name $count $min $max [expr {$total / $count}] $source $edge $kind]
        }
    }
    dict for {edge group} $spare_edges {
        dict with group {
            puts $summary [format "%s\t%d\t%.4f\t%.4f\t%.4f\t%s\t%s\t%s" \
                               $clock_name $count $min $max [expr {$total / $count}] $source $edge spares]
        }
    }
}
close $summary

# Spare flops per clock, and those that no reported clock reaches
set unclocked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp $spare_flop $name] && ![dict exists $clocked_spares $name]} {
        lappend unclocked $name
    }
}
puts "spare flops by clock: [expr {[llength $spare_counts] ? [join $spare_counts ", "] : "none"}]"
if {[llength $unclocked] > 0} {
    puts "spare flops on no reported clock: [llength $unclocked], first [lindex $unclocked 0]"
}

# The timer's own view, with the blocks' trees as their Liberty gives them
report_clock_latency -include_internal_latency -digits 3

puts "clock_report: PASS [llength $::env(CLOCK_NAMES)] clocks reported, in ns after the source edge\
      that each sink acts on, late arrivals with derates"
