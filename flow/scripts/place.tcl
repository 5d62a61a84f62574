source flow/scripts/load.tcl
source flow/scripts/spare_status.tcl
set ::stage_name 5_place

open_stage [stage_path 4_pdn.odb]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Placement and repair leave scan_en and test_mode free, because the resizer skips nets under
# case analysis and would leave the scan enable and the reset bypass unbuffered.
unset_case_analysis [get_ports {scan_en test_mode}]

# global placement
# The pins were placed in the floorplan stage and are fixed; no step of placement moves them.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# spare cells
# They are placed on legal sites and fixed before the chains are stitched, because the spare flops
# join the chains and revision B must stitch the same flops in revision A's order.
source flow/scripts/spares.tcl

# scan chains
source flow/scripts/scan_stitch.tcl

# The spares stay FIRM, unsized and in place through the repair steps below (flow/scripts/spare_status.tcl).
spares_begin
spares_check "scan stitching"

# port buffers
# Every port that switches gets a buffer of its own, so that its load and drive are the buffer's.
# The chains are stitched first, because the scan outputs only then have their drivers.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

# repair
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
spares_check "port buffers and electrical repair"

# detailed placement
# Timing is repaired on legal positions, because legalizing after repair undid most of it.
detailed_placement
if {$::env(PLACE_REPAIR_TIMING)} {
  estimate_parasitics -placement
  repair_timing -setup -skip_last_gasp
  spares_check "setup repair"

  # Repair can leave long chains of single-fanout rebuffer cells on a path that it then fails
  # to fix (30 of them on the site bank's forward-select path, -1.05 ns). Remove them and
  # repair again by sizing alone.
  set chained {}
  foreach inst [get_cells -quiet rebuffer*] {
    lappend chained [get_full_name $inst]
  }
  puts "rebuffer cells removed: [llength $chained]"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -skip_last_gasp -skip_buffering
    spares_check "rebuffer removal"
  }
  repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
  spares_check "second electrical repair"
  detailed_placement
}
optimize_mirroring
spares_check "legalization"

# supplies of the cells that repair added
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# reports
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 30 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > [report_path 5_place_setup.rpt]
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 > [report_path 5_place_hold.rpt]
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path 5_place_electrical.rpt]
report_design_area

write_db [stage_path 5_place.odb]
