source flow/scripts/load.tcl

open_stage [stage_path 2_scan.odb]
set block [ord::get_db_block]
source flow/scripts/outline.tcl

# outline
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, macros %.0f um2, standard cells sized for %.0f um2" \
  $core_width $core_height $die_width $die_height $macro_area $::env(PLACED_AREA_UM2)]

# tracks
# Metal1 to Metal5 get tracks on the cells' own grid, because the kit's tracks miss it and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros
foreach {name x y orientation} [macro_places] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# keep-outs
# Rows end a side halo away from every macro, and the deeper pin-face halo is a hard blockage
# in front of the pins.
cut_rows -halo_width_x $::env(HALO_OTHER_UM) -halo_width_y $::env(HALO_OTHER_UM)
foreach {name region} [pin_face_keepouts] {
  create_blockage -region $region
}

# ties
foreach setting {TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT} {
  lassign $::env($setting) cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# pins
foreach {side names region} [pin_groups] {
  set_io_pin_constraint -pin_names $names -region $side:[join $region -]
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -corner_avoidance 0 -min_distance 2

write_db [stage_path 3_floorplan.odb]
