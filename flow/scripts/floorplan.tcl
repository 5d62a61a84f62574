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
# Revision A's pins are placed here, before global placement, by name from the committed pin input
# (PIN_INPUT, the data lines of release 1.2's table), and no later step moves them. The die must be
# the table's outline, and every signal port must have exactly one line. Revision B places its own
# pins from revision A's placed database (floorplan_revb.tcl), so it keeps the windows here.
if {[info exists ::env(REVISION)] && $::env(REVISION) eq "b"} {
  foreach {side names region} [pin_groups] {
    set_io_pin_constraint -pin_names $names -region $side:[join $region -]
  }
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
    -corner_avoidance 0 -min_distance 2
} else {
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $::env(PIN_INPUT)]
  set lines [split [read $channel] "\n"]
  close $channel
  set placed [dict create]
  foreach line $lines {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[lindex $line 0] eq "outline"} {
      set die [$block getDieArea]
      set built [format "outline %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] \
        [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
      if {$built ne [join $line]} {
        error "pin input: the die is '$built', the table gives '[join $line]'"
      }
      continue
    }
    if {[llength $line] != 8} {
      error "pin input: unparsed line '$line'"
    }
    lassign $line name direction layer edge x y width height
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin input: no port $name in the netlist"
    }
    if {[string tolower [$bterm getIoType]] ne $direction} {
      error "pin input: $name is [string tolower [$bterm getIoType]] in the netlist and $direction in the table"
    }
    if {[dict exists $placed $name]} {
      error "pin input: $name is listed twice"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
      -force_to_die_boundary
    dict set placed $name $edge
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
      error "pin input: port [$bterm getName] has no line"
    }
  }
  puts "pins: [dict size $placed] placed from $::env(PIN_INPUT)"
}

write_db [stage_path 3_floorplan.odb]
