set outline_block [ord::get_db_block]
set outline_tech [ord::get_db_tech]
set dbu [$outline_block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# grid
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set track_pitch_y [um [[$outline_tech findLayer Metal1] getPitch]]

# macros by master
set ram_2p RM_IHPSG13_2P_512x32_c2_bm_bist
set ram_1p RM_IHPSG13_1P_512x32_c2_bm_bist

proc macro_instance {master pattern} {
  set found {}
  foreach inst [$::outline_block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set macro_roles [list \
  bank0_lo $ram_2p *u_bank0.u_ram_lo* \
  bank0_hi $ram_2p *u_bank0.u_ram_hi* \
  bank1_lo $ram_2p *u_bank1.u_ram_lo* \
  bank1_hi $ram_2p *u_bank1.u_ram_hi* \
  tile $ram_1p *u_tile.u_ram* \
  fft0 $ram_1p *u_fft.u_bank0* \
  fft1 $ram_1p *u_fft.u_bank1*]
set macro_area 0.0
foreach {role master pattern} $macro_roles {
  set inst [macro_instance $master $pattern]
  set macro($role) [$inst getName]
  set macro_master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$macro_master getWidth]] * [um [$macro_master getHeight]]}]
}
set master_2p [[ord::get_db] findMaster $ram_2p]
set master_1p [[ord::get_db] findMaster $ram_1p]
set width_2p [um [$master_2p getWidth]]
set height_2p [um [$master_2p getHeight]]
set width_1p [um [$master_1p getWidth]]
set height_1p [um [$master_1p getHeight]]

# outline
set logic_area [expr {$::env(PLACED_AREA_UM2) / $::env(TARGET_UTILIZATION)}]
set core_area [expr {$macro_area + $logic_area}]
set core_height [snap [expr {sqrt($core_area / $::env(CORE_ASPECT))}] $row_height]
set core_width [snap [expr {$::env(CORE_ASPECT) * $core_height}] $site_width]
set margin_x [snap_up $::env(DIE_MARGIN_UM) $site_width]
set margin_y [snap_up $::env(DIE_MARGIN_UM) $row_height]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# macro places
set halo_pin $::env(HALO_PIN_FACE_UM)
set halo_side $::env(HALO_OTHER_UM)
set west_channel [snap [expr {($core_width - 2 * $width_2p - 2 * $halo_side - $width_1p) / 2}] $site_width]
set row_left [expr {$core_left + $west_channel}]
set row_right_start [snap_up [expr {$row_left + $width_2p + 2 * $halo_side}] $site_width]
set column_left [expr {$core_right - $width_1p}]
set fft0_left [snap [expr {$column_left - 2 * $halo_side - $width_1p}] $site_width]
set north_row_bottom [expr {$core_top - $height_2p}]
set south_row_top [expr {$core_bottom + $height_2p}]
set tile_bottom [expr {$core_top - $height_1p}]
set fft_top [expr {$core_bottom + $height_1p}]

# Rows along the north edge face their pins south (R0), rows along the south edge face them north (MX).
# The FFT banks sit side by side at the east end of the south row, because stacked across a
# butterfly channel their pins could only be reached from the west and global routing overflowed there.
proc macro_places {} {
  global macro row_left row_right_start column_left fft0_left core_bottom north_row_bottom tile_bottom
  return [list \
    $macro(bank0_lo) $row_left $north_row_bottom R0 \
    $macro(bank0_hi) $row_right_start $north_row_bottom R0 \
    $macro(bank1_lo) $row_left $core_bottom MX \
    $macro(bank1_hi) $row_right_start $core_bottom MX \
    $macro(tile) $column_left $tile_bottom R0 \
    $macro(fft0) $fft0_left $core_bottom MX \
    $macro(fft1) $column_left $core_bottom MX]
}

proc pin_face_keepouts {} {
  global macro row_left row_right_start width_2p width_1p column_left fft0_left core_right north_row_bottom
  global south_row_top tile_bottom fft_top halo_pin halo_side
  set keepouts {}
  foreach role {bank0_lo bank0_hi} x [list $row_left $row_right_start] {
    lappend keepouts $macro($role) [list [expr {$x - $halo_side}] [expr {$north_row_bottom - $halo_pin}] \
      [expr {$x + $width_2p + $halo_side}] $north_row_bottom]
  }
  foreach role {bank1_lo bank1_hi} x [list $row_left $row_right_start] {
    lappend keepouts $macro($role) [list [expr {$x - $halo_side}] $south_row_top \
      [expr {$x + $width_2p + $halo_side}] [expr {$south_row_top + $halo_pin}]]
  }
  lappend keepouts $macro(tile) [list [expr {$column_left - $halo_side}] [expr {$tile_bottom - $halo_pin}] \
    $core_right $tile_bottom]
  lappend keepouts $macro(fft0) [list [expr {$fft0_left - $halo_side}] $fft_top \
    [expr {$fft0_left + $width_1p + $halo_side}] [expr {$fft_top + $halo_pin}]]
  lappend keepouts $macro(fft1) [list [expr {$column_left - $halo_side}] $fft_top \
    $core_right [expr {$fft_top + $halo_pin}]]
  return $keepouts
}

# pin windows
# West and east pins stay within the northern window of both revisions. East pins also stay
# between the tile buffer's keep-out and the FFT banks' keep-out at their revision B place.
set pin_window_bottom [expr {$die_height - $::env(NORTH_PIN_WINDOW_UM)}]
set revb_cut [expr {$::env(REVB_CUT_FRACTION) * $core_height}]
set west_pins [list [expr {max($pin_window_bottom, $south_row_top + $halo_pin)}] [expr {$north_row_bottom - $halo_pin}]]
set east_pins [list [expr {max($pin_window_bottom, $fft_top + $halo_pin + $revb_cut)}] [expr {$tile_bottom - $halo_pin}]]
set north_pins [list $core_left [expr {$row_left - $halo_side}]]
set south_pins [list $core_left [expr {$row_left - $halo_side}]]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

proc pin_groups {} {
  global west_pins east_pins north_pins south_pins
  return [list \
    left [port_names {pix_* core_clk core_rst_n}] $west_pins \
    right [port_names {tag_*}] $east_pins \
    top [port_names {ahb_* irq hclk hresetn}] $north_pins \
    bottom [port_names {scan_* test_mode}] $south_pins]
}
