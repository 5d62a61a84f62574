source flow/scripts/load.tcl

# One corner a session, because with several corners loaded the fast view takes the slow
# clock-to-output and hides hold misses at the chip level.
set corner $::env(HANDOFF_CORNER)
set out [file join $::env(BUILD_DIR) handoff]
file mkdir $out
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db [stage_path final.odb]
set ::clock_tree_built 1
read_sdc flow/constraints/carina_lrt.sdc
set_propagated_clock [all_clocks]
read_corner_spefs [stage_path final.spef]

write_timing_model -library_name carina_lrt_$corner -cell_name $::env(DESIGN_NAME) \
  [file join $out $::env(DESIGN_NAME)_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $out $::env(DESIGN_NAME).lef]
  write_verilog [file join $out $::env(DESIGN_NAME).v]
  file copy -force [stage_path final.spef] [file join $out $::env(DESIGN_NAME).spef]
  file copy -force flow/constraints/carina_lrt.sdc [file join $out $::env(DESIGN_NAME).sdc]
}
