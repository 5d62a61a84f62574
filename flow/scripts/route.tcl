source flow/scripts/load.tcl

open_stage [stage_path 7_grt.odb]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/constraints/carina_lrt.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc route {} {
  detailed_route -output_drc [report_path 8_route_drc.rpt] \
    -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
}

# fill
# Fill goes in before routing, so that the router sees the final rows. Plain fill cells only,
# because the decap cells can break M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# detailed route
route

# antennas
# Diodes need room in the rows, so the fill comes out for each round and goes back after it.
set round 0
while {[set violations [check_antennas]] > 0 && $round < $::env(DRT_ANTENNA_ROUNDS)} {
  incr round
  puts "antenna round $round: $violations nets"
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(GRT_ANTENNA_MARGIN)
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  global_connect
  route
}
check_antennas -report_file [report_path 8_route_antennas.rpt]
check_placement -verbose

# reports
set violations [detailed_route_num_drvs]
puts "router violations $violations"
report_design_area

write_db [stage_path 8_route.odb]
