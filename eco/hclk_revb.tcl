# hclk repeaters toward the far leaf's sinks
# The leaf buffer clkbuf_4_14__f_hclk stands about 800 um from its seven registers, whose clock
# slew reached 249 ps at typical against 150. Two spare buf_8 split the wire, one halfway and one
# beside the registers.
set leaf_net [find_net clknet_4_14__leaf_hclk]
set sinks {}
set sum_x 0
set sum_y 0
foreach pin [$leaf_net getITerms] {
  if {[$pin isInputSignal]} {
    lappend sinks [list [[$pin getInst] getName] [[$pin getMTerm] getName]]
    lassign [[$pin getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  } else {
    lassign [[$pin getInst] getLocation] leaf_x leaf_y
  }
}
set sink_x [expr {$sum_x / double([llength $sinks]) / $dbu}]
set sink_y [expr {$sum_y / double([llength $sinks]) / $dbu}]
set middle_x [expr {($sink_x + $leaf_x / double($dbu)) / 2}]
set middle_y [expr {($sink_y + $leaf_y / double($dbu)) / 2}]

set first [eco_spare sg13g2_buf_8 $middle_x $middle_y hclk_repeater]
set second [eco_spare sg13g2_buf_8 $sink_x $sink_y hclk_leaf]
set middle_net [eco_net eco_hclk_repeat CLOCK $leaf_net]
set end_net [eco_net eco_hclk_leaf CLOCK $leaf_net]
eco_connect $first A $leaf_net
eco_connect $first X $middle_net
eco_connect $second A $middle_net
eco_connect $second X $end_net
foreach sink $sinks {
  eco_connect {*}$sink $end_net
}
