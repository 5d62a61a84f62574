set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Detailed route with the fill in place, then rounds of antenna repair. Diodes need room in the
# rows, so the fill comes out for each round and goes back after it.
proc route_and_repair_antennas {stage} {
  detailed_route -output_drc [report_path ${stage}_drc.rpt] -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
  set round 0
  while {[set violations [check_antennas]] > 0 && $round < $::env(DRT_ANTENNA_ROUNDS)} {
    incr round
    puts "antenna round $round: $violations nets"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(GRT_ANTENNA_MARGIN)
    detailed_placement
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc [report_path ${stage}_drc.rpt] -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
  }
  check_antennas -report_file [report_path ${stage}_antennas.rpt]
  check_placement -verbose
  puts "router violations [detailed_route_num_drvs]"
}
