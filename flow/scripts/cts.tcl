source flow/scripts/load.tcl
source flow/scripts/clock_slew.tcl
source flow/scripts/spare_status.tcl

set ::stage_name 6_cts
open_stage [stage_path 5_place.odb] typ
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# loads of a tree net, with each memory clock pin counted twice for the antenna diode that global
# route puts beside it
proc tree_fanout {net} {
  set fanout 0
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} {
      incr fanout [expr {[[[$load getInst] getMaster] isBlock] ? 2 : 1}]
    }
  }
  return $fanout
}

# latency of the clock at one corner, from the rising edge at an output pin of the tree
# The vertex's paths are read directly, so timing is brought up to date first.
proc pin_latency {inst pin_name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins -quiet [$inst getName]/$pin_name]
  if {[llength $pin] == 0} {
    return ""
  }
  set times [::clock_arrival::at_vertex [lindex [[lindex $pin 0] vertices] 0] rise 1]
  foreach clock [dict keys $times] {
    if {[dict exists $times $clock $corner]} {
      return [ns [dict get $times $clock $corner]]
    }
  }
  return ""
}

# memory clocks off the tree
# The memories are hung on the finished tree by hand, because the tree builder gives them a
# shallow tree of their own and ignores set_clock_latency on pins.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {A_CLK B_CLK} {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    dict lappend macro_clocks $inst [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

# clock tree
repair_clock_inverters
# The tree is built without non-default rules, because repair_timing after the tree can stop with
# ODB-0445 on their wires.
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# memory clock taps
# Each memory takes the buffer output nearest to it among those that reach the lead ahead of the mean
# flop at slow and still have room under the fanout limit of 8.
set flop_mean [mean_clock_arrival core_clk slow]
set target [expr {$flop_mean - $::env(CTS_MACRO_LEAD_NS)}]
puts [format "core_clk mean flop latency %.3f ns at slow, memory target %.3f ns" $flop_mean $target]
dict for {inst pins} $macro_clocks {
  set root [$block findNet [lindex $pins 0 1]]
  set frontier [list $root]
  set taps {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach load [$net getITerms] {
      set buffer [$load getInst]
      if {![$load isInputSignal] || ![is_clock_buffer $buffer]} {
        continue
      }
      set output [[$buffer findITerm X] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend frontier $output
      if {[tree_fanout $output] + 2 * [llength $pins] > 8} {
        continue
      }
      set latency [pin_latency $buffer X slow]
      if {$latency ne "" && $latency <= $target} {
        lappend taps [list $output $buffer $latency]
      }
    }
  }
  if {![llength $taps]} {
    error "no clock tap reaches [$inst getName] $::env(CTS_MACRO_LEAD_NS) ns ahead of the flops"
  }
  lassign [center_of [[lindex $pins 0 0] getBBox]] x y
  set best ""
  foreach tap $taps {
    lassign $tap net buffer latency
    lassign [center_of [$buffer getBBox]] bx by
    set cost [expr {abs($bx - $x) + abs($by - $y)}]
    if {$latency < $target - 0.15} {
      set cost [expr {$cost + 1e9}]
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $buffer $latency]
    }
  }
  lassign $best cost net buffer latency
  foreach entry $pins {
    [lindex $entry 0] connect $net
  }
  puts [format "%s clock from %s at %.3f ns, %.0f um away" [$inst getName] [$buffer getName] $latency \
    [expr {fmod($cost, 1e9) / [$block getDbUnitsPerMicron]}]]
}
estimate_parasitics -placement

# early forward selects
# Each select register of a site bank drives 64 mux inputs across both memories, and the path on
# to the forwarding adder is the longest in the bank. The register is moved up its own branch of
# the tree to the first buffer output that leads its leaf by CTS_EARLY_LEAD_NS at slow and has room
# under the fanout limit. Its input comes straight from a register or a 9-bit compare.
set early_registers {}
foreach inst [$block getInsts] {
  foreach pattern $::env(CTS_EARLY_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      lappend early_registers $inst
      break
    }
  }
}
if {[llength $::env(CTS_EARLY_REGISTERS)] && ![llength $early_registers]} {
  error "CTS_EARLY_REGISTERS matches no instance"
}
foreach inst $early_registers {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "[$inst getName] has no clock pin on the tree"
  }
  set own [pin_latency $inst CLK slow]
  set net [$clock_pin getNet]
  set tap ""
  while {$tap eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      error "no buffer on the branch of [$inst getName] leads it by $::env(CTS_EARLY_LEAD_NS) ns"
    }
    set buffer [$driver getInst]
    set net [[$buffer findITerm A] getNet]
    set upstream [$net getFirstOutput]
    if {$upstream eq "NULL" || ![is_clock_buffer [$upstream getInst]]} {
      error "no buffer on the branch of [$inst getName] leads it by $::env(CTS_EARLY_LEAD_NS) ns"
    }
    set latency [pin_latency [$upstream getInst] X slow]
    if {$latency <= $own - $::env(CTS_EARLY_LEAD_NS) && [tree_fanout $net] < 8} {
      set tap [list $net $latency]
    }
  }
  lassign $tap net latency
  $clock_pin disconnect
  $clock_pin connect $net
  puts [format "%s clock moved to %s at %.3f ns, %.3f ns ahead of its leaf" [$inst getName] [$net getName] \
    $latency [expr {$own - $latency}]]
}

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# constraints on the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/constraints/carina_lrt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sign-off's clock slew limit at typical, on the tree as built, before any repair
clock_slew_placement {
  clock_slew_repair $::env(CLOCK_SLEW_TARGET_NS) tree
  clock_slew_check "the tree"
}

# Every repair step below leaves the spares FIRM and the clock slew within the limit.
spares_begin
spares_check "the tree"

# memory clock report
set flop_means {}
foreach corner $::env(CORNERS) {
  dict set flop_means $corner [mean_clock_arrival core_clk $corner]
}
set report [open [report_path 6_cts_macro_clocks.rpt] w]
dict for {inst pins} $macro_clocks {
  foreach entry $pins {
    set pin_name [[[lindex $entry 0] getMTerm] getName]
    set line "[$inst getName]/$pin_name"
    foreach corner $::env(CORNERS) {
      set latency [pin_latency $inst $pin_name $corner]
      append line [format " %s %.3f lead %.3f" $corner $latency [expr {[dict get $flop_means $corner] - $latency}]]
    }
    puts $report $line
  }
}
foreach inst $early_registers {
  set line "[$inst getName]/CLK"
  foreach corner $::env(CORNERS) {
    set latency [pin_latency $inst CLK $corner]
    append line [format " %s %.3f lead %.3f" $corner $latency [expr {[dict get $flop_means $corner] - $latency}]]
  }
  puts $report $line
}
close $report

# repair
# Electrical and hold repair leave scan_en and test_mode free as in placement, so that the scan enable
# and the shift paths are repaired too. Setup is repaired in functional mode only, because the scan
# enable has no setup check at the functional period and would take the whole effort.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
after_repair "electrical repair"
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
after_repair "setup repair"

# rebuffer chains, as in placement
set chained {}
foreach inst [get_cells -quiet rebuffer*] {
  lappend chained [get_full_name $inst]
}
puts "rebuffer cells removed: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering
  after_repair "rebuffer removal"
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
after_repair "hold repair"
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
after_repair "legalization"

# reports
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_cts -out_file [report_path 6_cts_tree.rpt]
report_clock_skew -setup -digits 3 > [report_path 6_cts_skew.rpt]
report_clock_skew -hold -digits 3 >> [report_path 6_cts_skew.rpt]
report_checks -corner slow -path_delay max -group_path_count 30 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > [report_path 6_cts_setup.rpt]
report_checks -corner fast -path_delay min -group_path_count 30 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > [report_path 6_cts_hold.rpt]
report_checks -corner slow -path_delay min -group_path_count 10 -digits 3 > [report_path 6_cts_hold_slow.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path 6_cts_electrical.rpt]
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

write_db [stage_path 6_cts.odb]
