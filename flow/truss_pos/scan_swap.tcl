# Scan flops in place of the top's flops
# Runs before the power grid is built.
# Each flop gets its scan twin under the same name, with the enable on scan_en and the
# scan input left open until the chains are stitched after global placement.

proc pad_core_net {port} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isPad]} {
            return [[$inst findITerm p2c] getNet]
        }
    }
    error "no input pad on port $port"
}

set block [ord::get_db_block]
set scan_enable [pad_core_net scan_en]
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# The res_clk divider is held in reset in test mode and stays out of the chains.
set unscanned {u_result_path.u_serializer.res_clk*}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master] || [string match $unscanned [$inst getName]]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK RESET_B Q} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_master [[ord::get_db] findMaster [dict get $scan_twins $master]]
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"
