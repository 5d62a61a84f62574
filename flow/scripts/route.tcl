source flow/scripts/load.tcl
source flow/scripts/spare_status.tcl

set ::stage_name 8_route
open_stage [stage_path 7_grt.odb]
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc flow/constraints/carina_lrt.sdc
set_propagated_clock [all_clocks]

source flow/scripts/droute.tcl

# fill
# Fill goes in before routing, so that the router sees the final rows. Plain fill cells only,
# because the decap cells can break M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# detailed route
spares_begin
route_and_repair_antennas 8_route
spares_check "detailed route and antenna repair"

report_design_area

write_db [stage_path 8_route.odb]
