source flow/scripts/load.tcl

open_stage [stage_path 3_floorplan.odb]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 carries the block pins, and TopMetal2 stays free for the chip. Metal1 and Metal5 both run
# horizontally, and pdngen builds no Metal1 to TopMetal1 stack through a grid layer, so the followpins
# reach Metal5 through Metal4 straps laid under the TopMetal1 straps, where the stacks' own pads
# already took the Metal4 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $::env(PDN_M4_WIDTH) -pitch $::env(PDN_TM1_PITCH) \
  -offset [expr {$::env(PDN_TM1_OFFSET) + ($::env(PDN_TM1_WIDTH) - $::env(PDN_M4_WIDTH)) / 2}]
add_pdn_stripe -grid core -layer Metal5 -width $::env(PDN_CORE_M5_WIDTH) -pitch $::env(PDN_CORE_M5_PITCH) \
  -offset $::env(PDN_CORE_M5_OFFSET)
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) -pitch $::env(PDN_TM1_PITCH) \
  -offset $::env(PDN_TM1_OFFSET)
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memory grid
# The memories bring their supplies up as Metal4 bars, so Metal5 straps cross them over the whole macro.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memory -macro -cells [lsort -unique $memories] -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
  -offset $::env(PDN_M5_OFFSET)
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen

write_db [stage_path 4_pdn.odb]
