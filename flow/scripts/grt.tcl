source flow/scripts/load.tcl
source flow/scripts/clock_slew.tcl
source flow/scripts/spare_status.tcl

set ::stage_name 7_grt
open_stage [stage_path 6_cts.odb] typ
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc report_slack {} {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

# constraints on the built tree
set ::clock_tree_built 1
read_sdc flow/constraints/carina_lrt.sdc
set_propagated_clock [all_clocks]

# The spares stay FIRM and the clock slew within sign-off's limit through every step below
# (flow/scripts/spare_status.tcl, flow/scripts/clock_slew.tcl), judged on global-route parasitics.
spares_begin
proc after_repair {step} {
  spares_check $step
  estimate_parasitics -global_routing
  clock_slew_check $step
}

# memory pin diodes
# The memories' abstracts carry no antenna values, so check_antennas misses long wires into and out
# of them. Each memory input and each gate that a memory drives gets a diode beside it now.
proc is_tie {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [is_tie $net]} {
      continue
    }
    set gates {}
    if {[$pin isInputSignal]} {
      set gates [list $pin]
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend gates $load
        }
      }
    }
    foreach gate $gates {
      set diode [odb::dbInst_create $block $diode_master "macro_antenna_$diodes"]
      set box [$gate getBBox]
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
puts "memory pin diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUST_UPPER)
set congestion_file [report_path 7_grt_congestion.rpt]
file delete $congestion_file
# Overflow is allowed so that the database and the congestion report survive for a look.
global_route -congestion_iterations 50 -congestion_report_file $congestion_file -allow_congestion -verbose

# congestion by 100 um tile
set overflow 0
set tiles [dict create]
if {[file exists $congestion_file]} {
  set channel [open $congestion_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {violation type: (\w+)} $line -> direction]} {
      set direction [string tolower $direction]
    } elseif {[regexp {overflow:(-?\d+)} $line -> amount]} {
      incr overflow $amount
    } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)} $line -> x y]} {
      dict incr tiles [format "%d %d %s" [expr {int($x / 100) * 100}] [expr {int($y / 100) * 100}] $direction] $amount
    }
  }
  close $channel
}
set report [open [report_path 7_grt_overflow.rpt] w]
puts $report "overflow $overflow"
set ranked {}
dict for {tile amount} $tiles {
  lappend ranked [list $amount {*}$tile]
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 19] {
  lassign $entry amount x y direction
  puts $report [format "tile x %d-%d um y %d-%d um %s overflow %d" $x [expr {$x + 100}] $y [expr {$y + 100}] $direction $amount]
}
close $report
puts "global route overflow $overflow in [dict size $tiles] tiles"

# sign-off's clock slew limit on global-route parasitics
# The tree stage's estimate underrates some long clock wires: the trial build's revision A passed
# it at 109 ps and read 163 ps here at FFT bank 1's clock pin, 600 um from the root buffer of its
# gated clock. Clock pins above CLOCK_SLEW_TARGET_GRT_NS, and memories and early registers far from
# their taps, get repeaters here before any timing repair, each round in one incremental route,
# until a round finds nothing more. A repeater changes the slew of the pins beside it: on release
# 1.3's first clean run, FFT bank 0 rose to 141.4 ps after a single round.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set repeaters [clock_slew_repair $::env(CLOCK_SLEW_TARGET_GRT_NS) route 1]
  detailed_placement
  foreach inst $::clock_repeaters {
    $inst setPlacementStatus FIRM
  }
  global_route -end_incremental -allow_congestion
  if {$repeaters == 0} {
    break
  }
}
after_repair "global route"
estimate_parasitics -global_routing
report_clock_skew -setup -digits 3 > [report_path 7_grt_skew.rpt]
report_clock_skew -hold -digits 3 >> [report_path 7_grt_skew.rpt]
report_checks -corner slow -path_delay max -group_path_count 30 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > [report_path 7_grt_setup.rpt]
report_checks -corner fast -path_delay min -group_path_count 30 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > [report_path 7_grt_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path 7_grt_electrical.rpt]
report_clock_skew -setup -digits 3
report_slack

# rebuffer cells whose single load is another rebuffer cell, in runs of at least the given length
proc rebuffer_chains {length} {
  set following [dict create]
  set led [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set loads [lsearch -all -inline -not [$net getITerms] $output]
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0
        && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      dict set following [$inst getName] [[[lindex $loads 0] getInst] getName]
      dict set led [[[lindex $loads 0] getInst] getName] 1
    }
  }
  set names {}
  dict for {name next} $following {
    if {[dict exists $led $name]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $following [lindex $chain end]]} {
      lappend chain [dict get $following [lindex $chain end]]
    }
    if {[llength $chain] >= $length} {
      lappend names $chain
    }
  }
  return $names
}

# Each chain of at least the length, with the worst setup slack through its last cell, so that the
# report shows whether the chains lie on failing paths of this netlist.
proc report_rebuffer_chains {length when} {
  set chains [rebuffer_chains $length]
  set channel [open [report_path 7_grt_rebuffer_chains.rpt] a]
  puts $channel "$when: [llength $chains] chains of $length or more rebuffer cells, [llength [concat {*}$chains]] cells"
  foreach chain $chains {
    set pin [get_pins [lindex $chain end]/X]
    puts $channel [format "  %d cells, %s to %s, worst slack %.3f ns" [llength $chain] [lindex $chain 0] \
      [lindex $chain end] [get_property $pin slack_max]]
  }
  puts $channel "$when: worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
  close $channel
  return $chains
}

# repair on global-route parasitics
# As at the tree, electrical and hold repair see the scan paths and setup repair the functional mode.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
after_repair "electrical repair"
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_buffering
after_repair "setup sizing"
# Buffering here needs its own incremental route. Revision B, at 52.6%, gained it: run 10's repair
# by sizing left -0.756 ns and -45 ns of TNS on wire-heavy paths, and with buffers -0.182 and -0.585.
if {$::env(GRT_SETUP_BUFFERING)} {
  global_route -start_incremental
  # The smallest buffers are kept out of this repair, because its rebuffer chains of buf_1 and
  # buf_2 pass inside it and fail once rerouted: on release 1.3's first clean run revision B read
  # +0.072 ns inside the repair and -1.283 ns after it, through a 45-cell chain. Hold repair below
  # has them back.
  set_dont_use $::env(GRT_BUFFERING_DONT_USE)
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)

  # Buffering can string dozens of single-fanout rebuffer cells on one path, which pass inside the
  # repair and fail once rerouted. Chains of GRT_REBUFFER_CHAIN or more cells whose last cell has
  # negative slack here, inside the repair, are removed and their paths sized. On release 1.3's
  # trial build, revision A's 28-cell buf_1 chain on the solver's result path read -0.048 ns here
  # and -1.066 ns once rerouted, where it took 3.9 ns of the path; its 39-cell chain on a passing
  # side path keeps a long load off the same result path (run 16: -0.186 ns with it, -1.461 ns
  # without) and stays. Revision B, which removed all its chains in run 16 (its one 40-cell chain,
  # -0.640 ns, then -0.007 ns without), read -2.761 ns with all five of its chains removed on the
  # trial build, so it takes the same rule as revision A.
  file delete [report_path 7_grt_rebuffer_chains.rpt]
  set chains [report_rebuffer_chains $::env(GRT_REBUFFER_CHAIN) "after the buffering repair"]
  set rule $::env(GRT_REBUFFER_CHAIN_RULE)
  set chained {}
  foreach chain $chains {
    if {$rule eq "all" || ($rule eq "failing" && [get_property [get_pins [lindex $chain end]/X] slack_max] < 0.0)} {
      lappend chained {*}$chain
    } elseif {$rule ni {all failing none}} {
      error "unknown rebuffer chain rule $rule"
    }
  }
  puts "rebuffer chain rule $rule: [llength $chained] cells removed"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_buffering
    report_rebuffer_chains $::env(GRT_REBUFFER_CHAIN) "after removal and sizing"
  }
  unset_dont_use $::env(GRT_BUFFERING_DONT_USE)
  detailed_placement
  global_route -end_incremental -allow_congestion
  after_repair "setup buffering"
  estimate_parasitics -global_routing
  report_slack
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
after_repair "hold repair"
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -corner slow -path_delay max -group_path_count 30 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > [report_path 7_grt_repaired_setup.rpt]
report_slack

# antennas
# Congestion is allowed here too, because the router otherwise keeps reworking the overflow on every
# rerouted net and the first round did not end within 25 minutes.
repair_antennas sg13g2_antennanp -iterations $::env(GRT_ANTENNA_ITERATIONS) \
  -ratio_margin $::env(GRT_ANTENNA_MARGIN) -allow_congestion
check_placement -verbose
check_antennas -report_file [report_path 7_grt_antennas.rpt]
after_repair "antenna repair"

# timing after antenna repair
estimate_parasitics -global_routing
report_slack
report_design_area

write_guides [stage_path 7_grt.guide]
write_db [stage_path 7_grt.odb]
