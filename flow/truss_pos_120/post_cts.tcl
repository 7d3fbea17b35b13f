# After the clock tree, 120 MHz grade

# res_clk pad driver
# The result link leaves res_clk two margins at its pin, setup against the late data and
# hold against the early data, and the driver's size trades one for the other. On the
# grade's first layout the released nor2_1 left 2.40 ns of setup and 1.53 ns of hold at
# slow, with 0.93 ns of slew into the 30 mA pad. A nor2_2 moves the rising edge about
# 0.38 ns earlier and leaves about 2.0 ns on each side, the most that the smaller margin
# can have among the nor2 sizes.
set res_clk_driver_master sg13g2_nor2_2
set block [ord::get_db_block]
set pad_input [[$block findInst u_pad_res_clk.g_30ma.u_cell] findITerm c2p]
set driver ""
foreach iterm [[$pad_input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
if {$driver eq "" || [[$driver getMaster] getName] ni {sg13g2_nor2_1 sg13g2_nor2_2}} {
    error "the res_clk pad is not driven by a nor2 ([expr {$driver eq "" ? "no driver" : [[$driver getMaster] getName]}])"
}
$driver swapMaster [[ord::get_db] findMaster $res_clk_driver_master]
puts "res_clk pad driver [$driver getName] is now $res_clk_driver_master"

# The released top's steps after the tree
source [file join [file dirname [info script]] .. truss_pos post_cts.tcl]
