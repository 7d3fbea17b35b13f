# Clock gate test enables
# Synthesis ties an inferred gate's test enable low, so each inferred gate (clockgate$_N)
# joins ::scan_enable_net here, and the flops behind it shift in scan. The gates that the
# RTL places keep the test enable that the RTL gives them.
set block [ord::get_db_block]
set scan_net [$block findNet $::scan_enable_net]
if {$scan_net eq "NULL"} {
    error "clock gates: no net $::scan_enable_net"
}

set moved 0
set placed 0
set ties 0
set gates [lsearch -all -inline -exact -index 1 \
    [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] sg13g2_slgcp_1]
foreach entry $gates {
    set inst [lindex $entry 0]
    if {![string match {clockgate$*} [$inst getName]]} {
        incr placed
        continue
    }
    set test_pin [$inst findITerm SCE]
    set net [$test_pin getNet]
    if {$net ne "NULL"} {
        set drivers [lmap iterm [$net getITerms] {
            expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
        }]
        if {$drivers ne "sg13g2_tielo"} {
            error "clock gates: [$inst getName]/SCE is on [$net getName], driven by '$drivers', not a tie-low"
        }
        $test_pin disconnect

        # A tie cell left without loads goes, with its net.
        if {[llength [$net getITerms]] == 1} {
            set tie [[lindex [$net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr ties
        }
    }
    $test_pin connect $scan_net
    incr moved
}
puts "Clock gates: $moved inferred gates' test enables joined $::scan_enable_net ($ties tie cells left without loads removed), $placed gates of the RTL kept theirs"
