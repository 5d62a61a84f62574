source flow/scripts/load.tcl
source flow/scripts/clock_slew.tcl

# The database is read and never written here, because extraction drops the router's patches.
set ::stage_name $::env(EXTRACT_STAGE)_extract
open_stage $::env(EXTRACT_ODB) typ
set ::clock_tree_built 1
read_sdc flow/constraints/carina_lrt.sdc
set_propagated_clock [all_clocks]
set stage $::env(EXTRACT_STAGE)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef [stage_path $stage.spef]

# With two corners defined, timing straight after extraction read 0.8 ns better in setup and 0.2 ns
# worse in hold than with the same file read for each corner, so the file is read back per corner,
# scaled as sign-off scales it.
read_corner_spefs [stage_path $stage.spef]

# routed timing in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -corner slow -path_delay max -group_path_count 30 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > [report_path ${stage}_setup.rpt]
report_checks -corner fast -path_delay min -group_path_count 30 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > [report_path ${stage}_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_path ${stage}_electrical.rpt]
report_clock_skew -setup -digits 3 > [report_path ${stage}_skew.rpt]
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# sign-off's clock slew limit at typical, on the extracted parasitics
clock_slew_check "extraction of $stage"
