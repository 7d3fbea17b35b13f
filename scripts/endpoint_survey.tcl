# Endpoint survey of one flat session, as rows for endpoint_survey.py

source [file join [file dirname [info script]] flat_timing.tcl]

set survey_name [file join $::env(SURVEY_DIR) $::env(SIGNOFF_MODE)_$::env(SIGNOFF_CORNER)]
set survey [open $survey_name.tsv w]
puts $survey [join [list period [get_property [get_clocks clk] period]] \t]

proc full_name {object} {
    if {$object eq "" || $object eq "NULL"} {
        return -
    }
    return [get_property $object full_name]
}

proc tile_of {name} {
    if {[regexp {^(u_tile[0-9]+)/} $name -> tile]} {
        return $tile
    }
    return ""
}

# The tile port that a path crosses, as the net of its first pin inside the tile or of its
# last pin before leaving it. The tiles' netlists put a buffer on every port, so that net
# carries the port's name. The timer gives the points of only the first 1023 path ends of
# one search, so the path is searched again on its own.
proc crossing {path_end start end delay} {
    set from [tile_of $start]
    if {$from eq [tile_of $end]} {
        return -
    }
    set path_end [find_timing_paths -path_delay $delay -to [get_property $path_end endpoint] \
        -path_group [$path_end path_group_name] -group_path_count 1 -endpoint_path_count 1]
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set tile [tile_of [get_full_name $pin]]
        if {$tile ne $from} {
            if {$tile ne ""} {
                return [get_full_name [get_nets -of_objects $pin]]
            }
            return [get_full_name [get_nets -of_objects $previous]]
        }
        set previous $pin
    }
    error "endpoint survey: no tile port on the path from $start to $end"
}

proc arrivals {pin} {
    lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slack_max slack_min} {
        get_property $pin $property
    }
}

proc write_row {kind args} {
    puts $::survey [join [list $kind {*}$args] \t]
}

# Every endpoint, worst path per path group
foreach {kind delay} {setup max hold min} {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        set start [full_name [get_property $path_end startpoint]]
        set end [full_name [get_property $path_end endpoint]]
        write_row $kind [get_property $path_end slack] [get_property $path_end arrival] $start $end \
            [full_name [get_property $path_end startpoint_clock]] [full_name [get_property $path_end endpoint_clock]] \
            [$path_end path_group_name] [crossing $path_end $start $end $delay]
    }
}

# Register clock pins and SRAMs
set srams {}
foreach clock_pin [all_registers -clock_pins] {
    set instance [get_property $clock_pin instance]
    if {[get_property $instance is_memory]} {
        lappend srams $instance
    }
    write_row clock [get_full_name $clock_pin] [get_property $instance ref_name] {*}[arrivals $clock_pin]
}
if {![llength $srams]} {
    error "endpoint survey: no SRAM among the registers"
}

# SRAM input pins
foreach sram $srams {
    foreach pin [get_pins -of_objects $sram] {
        if {[get_property $pin direction] eq "input"} {
            write_row pin [get_full_name $pin] {*}[arrivals $pin]
        }
    }
}

# Read paths, SRAM data out to read register
# Times from the path end's methods are in seconds.
foreach sram $srams {
    set sram_name [get_full_name $sram]
    set clock_arrival [get_property [get_pins $sram_name/A_CLK] arrival_max_rise]
    set data_outputs [get_pins $sram_name/A_DOUT*]
    set read_clock_pins {}
    foreach path_end [find_timing_paths -through $data_outputs -path_delay max -group_path_count 1000 \
            -endpoint_path_count 1] {
        set points [get_property $path_end points]
        set capture_pin [get_property $path_end endpoint_clock_pin]
        lappend read_clock_pins $capture_pin
        write_row read $sram_name [get_full_name [get_property [lindex $points 0] pin]] \
            [full_name [get_property $path_end endpoint]] [full_name $capture_pin] [llength $points] \
            [get_property $path_end slack] $clock_arrival [get_property [lindex $points 0] arrival] \
            [get_property $path_end arrival] [get_property $capture_pin arrival_max_rise] \
            [get_property $capture_pin arrival_min_rise] [expr {[$path_end target_clk_time] * 1e9}] \
            [expr {[$path_end target_clk_delay] * 1e9}] [expr {[$path_end crpr] * 1e9}] \
            [expr {[$path_end margin] * 1e9}] [get_property $path_end required]
    }
    foreach path_end [find_timing_paths -from $read_clock_pins -path_delay max -group_path_count 1 \
            -endpoint_path_count 1] {
        write_row read_out $sram_name [get_property $path_end slack] \
            [full_name [get_property $path_end startpoint]] [full_name [get_property $path_end endpoint]]
    }
}

# Spine to SRAM address, apart from the tiles' own write address
set address_pins [get_pins [lmap sram $srams { string cat [get_full_name $sram] /A_ADDR* }]]
set read_address [get_pins u_tile*/rd_addr*]
foreach delay {max min} {
    foreach path_end [find_timing_paths -path_delay $delay -through $read_address -to $address_pins \
            -group_path_count 1 -endpoint_path_count 1] {
        write_row spine_address $delay [get_property $path_end slack] [full_name [get_property $path_end startpoint]] \
            [full_name [get_property $path_end endpoint]]
    }
}

# Tile ports
foreach tile [get_cells u_tile*] {
    if {[get_property $tile is_hierarchical]} {
        foreach pin [get_pins -of_objects $tile] {
            write_row tile_pin [get_full_name $pin] [get_property $pin direction] {*}[arrivals $pin]
        }
    }
}

# Result link and its forwarded clock
set result_outputs [get_ports {res_valid res_data[*]}]
foreach port [concat $result_outputs [get_ports res_clk]] {
    write_row port [get_full_name $port] {*}[arrivals $port]
}
foreach {kind delay} {link_setup max link_hold min} {
    foreach path_end [find_timing_paths -to $result_outputs -path_delay $delay -group_path_count 100 \
            -endpoint_path_count 1] {
        write_row $kind [full_name [get_property $path_end endpoint]] [get_property $path_end slack] \
            [get_property $path_end arrival] [full_name [get_property $path_end startpoint]] \
            [expr {[$path_end target_clk_time] * 1e9}] [expr {[$path_end target_clk_delay] * 1e9}] \
            [expr {[$path_end crpr] * 1e9}] [get_property $path_end required]
    }
}
close $survey

# Whole reports of the paths that the run record quotes
set data_outputs [get_pins [lmap sram $srams { string cat [get_full_name $sram] /A_DOUT* }]]
set reports [open $survey_name.paths.rpt w]
foreach {title options} [list \
        "read path" [list -through $data_outputs] \
        "spine to SRAM address, setup" [list -through $read_address -to $address_pins] \
        "spine to SRAM address, hold" [list -path_delay min -through $read_address -to $address_pins] \
        "result setup" [list -to $result_outputs] \
        "result hold" [list -path_delay min -to $result_outputs]] {
    puts $reports "== $title"
    with_output_to_variable text {report_checks {*}$options -format full_clock -digits 3}
    puts $reports $text
}
close $reports
