source flow/scripts/load.tcl
source flow/scripts/clock_slew.tcl
source flow/scripts/spare_status.tcl

set ::stage_name 9_eco
open_stage [stage_path 8_route.odb] typ
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/constraints/carina_lrt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_corner_spefs [stage_path 8_route.spef]

proc report_slack {} {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

source flow/scripts/droute.tcl

# The spares stay FIRM and the clock slew within sign-off's limit through every step below, judged
# on the extracted parasitics, with estimates for the nets that a step changes.
spares_begin
proc after_repair {step} {
  spares_check $step
  clock_slew_check $step
}

# routed timing
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "before the eco"
after_repair "detailed route"
report_slack
set before [cell_places $block]

# repair
remove_fillers
global_route -start_incremental
# The parasitics read above carry sign-off's corner factors. Setup is repaired to a small margin by
# sizing alone, so that every net keeps its extracted parasitics. Pins are not swapped, because on
# revision B of run 10 the swaps in a ripple carry read -0.020 ns here and -0.275 ns once rerouted.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap
after_repair "setup sizing"

# electrical repair
# Slew and capacitance are repaired on the extracted parasitics by sizing up the driver, until each
# pin keeps a margin below its limit. Repair at global route met the limits on estimates, but
# detours, antenna diodes and the hold buffers added after it left run 11's revision B with five
# outputs over 300 fF and one net over its slew limit once routed. repair_design is not used here,
# because on the routed database it rebuilds every net from global routes and stops (RSZ-0074).
proc electrical_near_misses {margin_pct checks} {
  set pins {}
  set report [report_path 9_eco_electrical_margin.rpt]
  report_check_types -max_slew -max_capacitance -max_count 400 -digits 4 > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set check ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> check]} {
      continue
    }
    if {$check in $checks && [regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+} $line -> pin limit value]
        && $value > $limit * (1.0 - $margin_pct / 100.0)} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc driving_pin {block pin_name} {
  set split [string last / $pin_name]
  set name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # the database keeps the bus brackets of flattened names escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance for $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

# The next larger drive strength of the same cell, found by name: the strengths of one function
# differ only in their suffix. sta::find_equiv_cells is not used, because it stops OpenROAD with a
# segmentation fault on a cell whose equivalents the resizer never listed, as it did on revision B's
# routed database in release 1.3's trial builds.
proc next_strength {name} {
  if {![regexp {^(sg13g2_.+)_[0-9]+$} $name -> family]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells */$name] 0] area]
  set next ""
  set next_area 0.0
  foreach candidate [get_lib_cells -quiet */${family}_*] {
    set candidate_name [get_name $candidate]
    if {![regexp {^(.+)_[0-9]+$} $candidate_name -> candidate_family] || $candidate_family ne $family
        || [lsearch -exact $::env(DONT_USE_CELLS) $candidate_name] >= 0} {
      continue
    }
    set candidate_area [get_property $candidate area]
    if {$candidate_area > $area && ($next eq "" || $candidate_area < $next_area)} {
      set next $candidate_name
      set next_area $candidate_area
    }
  }
  return $next
}

proc size_up {inst} {
  if {[$inst isDoNotTouch]} {
    return 0
  }
  set next [next_strength [[$inst getMaster] getName]]
  if {$next eq ""} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $next]
  return 1
}

unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path 9_eco_electrical_before.rpt]
set sized 0
for {set round 0} {$round < 3} {incr round} {
  set drivers [dict create]
  foreach pin [electrical_near_misses $::env(ECO_ELECTRICAL_MARGIN_PCT) {slew capacitance}] {
    set driver [driving_pin $block $pin]
    if {$driver ne "" && ![[[$driver getInst] getMaster] isBlock]} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  puts "electrical round $round: [dict size $drivers] drivers within $::env(ECO_ELECTRICAL_MARGIN_PCT)% of a limit"
  set changed 0
  dict for {name inst} $drivers {
    incr changed [size_up $inst]
  }
  incr sized $changed
  if {$changed == 0} {
    break
  }
}
puts "electrical repair: $sized drivers sized up"

# A memory output can't be sized, so a net that it drives near its limit gets a buffer at the pin,
# and setup is sized again behind it.
set buffer_master [[ord::get_db] findMaster $::env(ECO_BUFFER_CELL)]
set buffered 0
foreach pin [electrical_near_misses $::env(ECO_ELECTRICAL_MARGIN_PCT) {slew capacitance}] {
  set driver [driving_pin $block $pin]
  if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set net [$driver getNet]
  if {[$net getSigType] ne "SIGNAL" || [string match eco_memory_net_* [$net getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_memory_buffer_$buffered]
  set pin_net [odb::dbNet_create $block eco_memory_net_$buffered]
  $driver disconnect
  $driver connect $pin_net
  [$buffer findITerm A] connect $pin_net
  [$buffer findITerm X] connect $net
  set box [$driver getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "electrical repair: [$net getName] buffered at [[$driver getInst] getName]"
  incr buffered
}
if {$buffered > 0} {
  detailed_placement
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap
  unset_case_analysis [get_ports {scan_en test_mode}]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path 9_eco_electrical_after.rpt]
after_repair "electrical repair"

# weak drivers on failing paths
# A gate with no larger drive strength left can't be sized, and on a long wire it can take a
# nanosecond: on revision B of release 1.3's clean build an a221oi_1 on 53 fF and a nand4_1 on 78 fF
# took 0.98 and 1.24 ns of the solver's operand path, which sizing left at -0.240 ns. Each such
# driver of ECO_WEAK_DRIVER_CAP or more on a path below the setup margin gets a buffer beside it that
# takes its loads, and setup is sized again. The new nets read as empty wires until extraction.
proc weak_drivers {margin cap_limit} {
  set report [report_path 9_eco_weak_drivers.rpt]
  report_checks -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin \
    -fields {capacitance} -digits 4 > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> cap delay time pin cell]
        && $cap >= $cap_limit && [string match sg13g2_* $cell] && ![string match sg13g2_buf_* $cell]
        && [next_strength $cell] eq ""} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set_case_analysis 0 [get_ports {scan_en test_mode}]
set dbu [$block getDbUnitsPerMicron]
set weak_buffered 0
foreach pin_name [weak_drivers $::env(ECO_SETUP_MARGIN) $::env(ECO_WEAK_DRIVER_CAP)] {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength [get_ports -quiet -of_objects $net]] || ![llength $loads]} {
    continue
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  insert_buffer -buffer_cell $::env(ECO_WEAK_BUFFER_CELL) -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_weak_buffer \
    -net_name eco_weak_net
  puts "weak driver: $pin_name buffered"
  incr weak_buffered
}
puts "weak drivers: $weak_buffered buffered"
if {$weak_buffered > 0} {
  detailed_placement
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap
}
unset_case_analysis [get_ports {scan_en test_mode}]
after_repair "weak drivers"

# hold repair
# New nets have no parasitics here, so the repair reads every new wire as empty. The first ECO, with
# electrical repair ahead of the setup sizing, put a buf_1 on 146 fF in a clock-gate enable path,
# which went from +0.176 ns to -0.678 ns in routed timing and to -1.2 ns at sign-off. The delay
# cells are kept out, because their delay grows most with the wire that the repair cannot see: on
# release 1.3's trial build a dlygate4sd3_1 on an early forward-select branch drove 66 fF over
# 330 um, took 1.015 ns at slow and left a forwarding path at -0.002 ns. The repair also keeps the
# setup margin on the paths through each buffer.
set_dont_use $::env(ECO_HOLD_DONT_USE)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_use $::env(ECO_HOLD_DONT_USE)
detailed_placement
after_repair "hold repair"

# rip up what changed
# Nets of new, resized and moved cells lose their wires, so that the router connects them afresh.
set after [cell_places $block]
set changed_cells 0
set touched [dict create]
dict for {name place} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $place} {
    continue
  }
  incr changed_cells
  foreach pin [[$block findInst $name] getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed_cells 0
dict for {name place} $before {
  if {![dict exists $after $name]} {
    incr removed_cells
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells cells added, resized or moved, $removed_cells removed, [dict size $touched] nets rerouted"
global_route -end_incremental -allow_congestion

# detailed route of the changed nets
filler_placement $::env(FILL_CELLS)
global_connect
route_and_repair_antennas 9_eco
spares_check "detailed route"
report_design_area

# outputs
write_db [stage_path final.odb]
write_def [stage_path final.def]
write_verilog [stage_path final.v]
