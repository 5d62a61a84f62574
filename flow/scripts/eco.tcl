source flow/scripts/load.tcl

open_stage [stage_path 8_route.odb]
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

# routed timing
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "before the eco"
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

# Hold is repaired only where it misses, with no margin and no electrical repair, because nets that a
# repair creates have no parasitics here and fall back to wire-load models. The first ECO, with a
# hold margin and electrical repair, put a buf_1 on 146 fF in a clock-gate enable path, which went
# from +0.176 ns to -0.678 ns in routed timing and to -1.2 ns at sign-off.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.0
detailed_placement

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
report_design_area

# outputs
write_db [stage_path final.odb]
write_def [stage_path final.def]
write_verilog [stage_path final.v]
