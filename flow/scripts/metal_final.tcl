source flow/scripts/load.tcl

read_libraries
read_db [stage_path eco_routed.odb]
write_db [stage_path final.odb]
write_def [stage_path final.def]
write_verilog [stage_path final.v]
