set misses 0

proc figure {name value target pass} {
  if {$pass} {
    puts [format "%-44s %-14s %s" $name $value $target]
  } else {
    puts [format "%-44s %-14s %s  MISS" $name $value $target]
    incr ::misses
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

proc check_design {} {
  global block dbu

  # libraries and database
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(CHECK_ODB)
  read_sdc flow/constraints/carina_lrt.sdc
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [box_um [$block getDieArea]]
  set core [box_um [$block getCoreArea]]
  lassign $die die_x0 die_y0 die_x1 die_y1
  lassign $core core_x0 core_y0 core_x1 core_y1
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]

  # outline
  # Revision B keeps revision A's width over a shorter core, so its aspect is higher.
  set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "a"}]
  set nominal [expr {$revision eq "b" ? $::env(CORE_ASPECT) / (1 - $::env(REVB_CUT_FRACTION)) : $::env(CORE_ASPECT)}]
  set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  figure "die width / height" [format %.3f $aspect] [format "%.3g to %.3g" [expr {0.95 * $nominal}] [expr {1.05 * $nominal}]] \
    [expr {$aspect >= 0.95 * $nominal && $aspect <= 1.05 * $nominal}]
  set margin [expr {min($core_x0 - $die_x0, $core_y0 - $die_y0, $die_x1 - $core_x1, $die_y1 - $core_y1)}]
  set margin_max [expr {max($core_x0 - $die_x0, $core_y0 - $die_y0, $die_x1 - $core_x1, $die_y1 - $core_y1)}]
  figure "die margin (um)" [format "%.2f-%.2f" $margin $margin_max] "about $::env(DIE_MARGIN_UM)" \
    [expr {$margin >= $::env(DIE_MARGIN_UM) - 0.5 && $margin_max <= $::env(DIE_MARGIN_UM) + 4}]

  # macros
  set macros {}
  set macro_area 0.0
  set cell_area 0.0
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    } elseif {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
      lappend cells $inst
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  figure "macros" [llength $macros] 7 [expr {[llength $macros] == 7}]

  # utilization
  # Placement still lacks the clock tree and timing repair, which add about a fifth of the cell area,
  # so the placed figure must sit between the target over 1.25 and the target itself. The finished
  # layout must be within two points of the target.
  set free_area [expr {$core_width * $core_height - $macro_area}]
  set utilization [expr {$cell_area / $free_area}]
  set target $::env(TARGET_UTILIZATION)
  if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"} {
    set low [expr {$target - 0.02}]
    set high [expr {$target + 0.02}]
  } else {
    set low [expr {$target / 1.25}]
    set high [expr {$target + 0.005}]
  }
  figure "standard cell area (um2)" [format %.0f $cell_area] "" 1
  figure "utilization, cells / (core - macros)" [format %.3f $utilization] [format "%.3f to %.3f" $low $high] \
    [expr {$utilization >= $low && $utilization <= $high}]
  set sized [expr {$::env(PLACED_AREA_UM2) / $free_area}]
  figure "outline sized for, planned area / free area" [format %.3f $sized] [format "%.3f +-0.01" $target] \
    [expr {abs($sized - $target) <= 0.01}]

  # macro roles, places and pin faces
  set roles {
    bank0_lo RM_IHPSG13_2P_512x32_c2_bm_bist *u_bank0.u_ram_lo* north south
    bank0_hi RM_IHPSG13_2P_512x32_c2_bm_bist *u_bank0.u_ram_hi* north south
    bank1_lo RM_IHPSG13_2P_512x32_c2_bm_bist *u_bank1.u_ram_lo* south north
    bank1_hi RM_IHPSG13_2P_512x32_c2_bm_bist *u_bank1.u_ram_hi* south north
    tile RM_IHPSG13_1P_512x32_c2_bm_bist *u_tile.u_ram* north south
    fft0 RM_IHPSG13_1P_512x32_c2_bm_bist *u_fft.u_bank0* south north
    fft1 RM_IHPSG13_1P_512x32_c2_bm_bist *u_fft.u_bank1* south north
  }
  set keepouts {}
  foreach {role master pattern edge face} $roles {
    set found {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      figure "macro $role" "[llength $found] found" "one $master" 0
      continue
    }
    set inst [lindex $found 0]
    set box [box_um [$inst getBBox]]
    set place($role) $box
    lassign $box x0 y0 x1 y1
    set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    figure "macro $role fixed" [$inst getPlacementStatus] "FIRM or LOCKED" $placed
    set inside [expr {$x0 >= $core_x0 - 1e-3 && $y0 >= $core_y0 - 1e-3 && $x1 <= $core_x1 + 1e-3 && $y1 <= $core_y1 + 1e-3}]
    figure "macro $role inside core" $inside 1 $inside

    # pin face from the signal pins' shapes
    set pins_y {}
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [box_um [$pin getBBox]] px0 py0 px1 py1
      lappend pins_y [expr {($py0 + $py1) / 2}]
    }
    set middle [expr {([tcl::mathfunc::min {*}$pins_y] + [tcl::mathfunc::max {*}$pins_y]) / 2}]
    set actual [expr {abs($middle - $y0) < abs($middle - $y1) ? "south" : "north"}]
    figure "macro $role pins face ([$inst getOrient])" $actual $face [expr {$actual eq $face}]
    if {$edge eq "north"} {
      figure "macro $role on north edge" [format %.2f [expr {$core_y1 - $y1}]] "0 um" [expr {abs($core_y1 - $y1) < 1}]
    } elseif {$edge eq "south"} {
      figure "macro $role on south edge" [format %.2f [expr {$y0 - $core_y0}]] "0 um" [expr {abs($y0 - $core_y0) < 1}]
    }
    if {$role in {fft1 tile}} {
      figure "macro $role on east edge" [format %.2f [expr {$core_x1 - $x1}]] "0 um" [expr {abs($core_x1 - $x1) < 1}]
    }

    # keep-out: side halo all round, pin-face halo in front of the pins
    set side $::env(HALO_OTHER_UM)
    set deep $::env(HALO_PIN_FACE_UM)
    lappend keepouts $role [list [expr {$x0 - $side}] [expr {$y0 - $side}] [expr {$x1 + $side}] [expr {$y1 + $side}]]
    if {$face eq "south"} {
      lappend keepouts "$role pins" [list [expr {$x0 - $side}] [expr {$y0 - $deep}] [expr {$x1 + $side}] $y0]
    } else {
      lappend keepouts "$role pins" [list [expr {$x0 - $side}] $y1 [expr {$x1 + $side}] [expr {$y1 + $deep}]]
    }
  }

  # FFT banks side by side, east bank on the east edge
  if {[info exists place(fft0)] && [info exists place(fft1)]} {
    set gap [expr {[lindex $place(fft1) 0] - [lindex $place(fft0) 2]}]
    figure "gap between FFT banks (um)" [format %.2f $gap] [format "%.0f +-1" [expr {2 * $::env(HALO_OTHER_UM)}]] \
      [expr {abs($gap - 2 * $::env(HALO_OTHER_UM)) <= 1}]
  }

  # keep-outs
  foreach {name region} $keepouts {
    set intruders 0
    foreach inst $cells {
      if {[overlap [box_um [$inst getBBox]] $region]} {
        incr intruders
      }
    }
    figure "cells inside keep-out $name" $intruders 0 [expr {$intruders == 0}]
  }

  # pins
  set window $::env(NORTH_PIN_WINDOW_UM)
  # Revision A keeps its east pins clear of FFT bank 1's revision B place, where B already has it.
  set revb_cut [expr {$revision eq "b" ? 0 : $::env(REVB_CUT_FRACTION) * $core_height}]
  set east_low [expr {max($die_y1 - $window, [lindex $place(fft1) 3] + $::env(HALO_PIN_FACE_UM) + $revb_cut)}]
  set east_high [expr {[lindex $place(tile) 1] - $::env(HALO_PIN_FACE_UM)}]
  set north_high [expr {min([lindex $place(bank0_lo) 0], [lindex $place(bank1_lo) 0])}]
  set sides [list \
    west {pix_* core_clk core_rst_n} [list $die_x0 $die_x0] [list [expr {$die_y1 - $window}] $die_y1] \
    east {tag_*} [list $die_x1 $die_x1] [list $east_low $east_high] \
    north {ahb_* irq hclk hresetn} [list $die_x0 $north_high] [list $die_y1 $die_y1] \
    south {scan_* test_mode} [list $die_x0 $north_high] [list $die_y0 $die_y0]]
  set all_ports 0
  foreach {side patterns xs ys} $sides {
    lassign $xs low_x high_x
    lassign $ys low_y high_y
    set outside {}
    set count 0
    foreach port [get_ports $patterns] {
      incr count
      set bterm [$block findBTerm [get_name $port]]
      set pins [$bterm getBPins]
      if {[llength $pins] != 1} {
        lappend outside [get_name $port]
        continue
      }
      lassign [box_um [[lindex $pins 0] getBBox]] px0 py0 px1 py1
      set x [expr {$side eq "west" ? $px0 : $side eq "east" ? $px1 : ($px0 + $px1) / 2}]
      set y [expr {$side eq "south" ? $py0 : $side eq "north" ? $py1 : ($py0 + $py1) / 2}]
      if {$x < $low_x - 0.01 || $x > $high_x + 0.01 || $y < $low_y - 0.01 || $y > $high_y + 0.01} {
        lappend outside [get_name $port]
      }
    }
    incr all_ports $count
    set window_text [format "x %.0f-%.0f y %.0f-%.0f" $low_x $high_x $low_y $high_y]
    figure "$side pins outside window" "[llength $outside] of $count" $window_text [expr {[llength $outside] == 0 && $count > 0}]
    foreach name [lrange $outside 0 4] {
      puts "  outside: $name"
    }
  }
  set ports [llength [$block getBTerms]]
  set supply 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      incr supply
    }
  }
  figure "signal ports on the four sides" "$all_ports of [expr {$ports - $supply}]" "all" [expr {$all_ports == $ports - $supply}]

  # layers
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
          dict set supply_layers $layer 1
        } else {
          dict set pin_layers $layer 1
        }
      }
    }
  }
  set signal_layers {Metal2 Metal3 Metal4 Metal5}
  set wrong [lmap layer [dict keys $pin_layers] {expr {$layer in $signal_layers ? [continue] : $layer}}]
  figure "signal pin layers" [join [lsort [dict keys $pin_layers]] ,] "Metal2-Metal5" [expr {[llength $wrong] == 0}]
  set supply_pin_layers [expr {[info exists supply_layers] ? [lsort [dict keys $supply_layers]] : {}}]
  figure "supply pin layers" [join $supply_pin_layers ,] TopMetal1 [expr {$supply_pin_layers eq "TopMetal1"}]
  figure "signal routing layers" "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)" "Metal2-Metal5" \
    [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}]
  set grid_layers {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set grid_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
  set grid_layers [lsort [dict keys $grid_layers]]
  # The straps are on Metal5 and TopMetal1. Metal1 carries the followpins, and Metal4 the straps
  # under TopMetal1 that join the followpins to Metal5, both horizontal.
  figure "power grid layers" [join $grid_layers ,] "Metal1,Metal4,Metal5,TopMetal1" \
    [expr {$grid_layers eq {Metal1 Metal4 Metal5 TopMetal1}}]

  # scan chains
  set clock_of [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set names {}
    foreach clock [get_property $pin clocks] {
      lappend names [get_name $clock]
    }
    dict set clock_of [$inst getName] $names
  }
  set lengths {}
  set seen [dict create]
  set expected [expr {$::env(SCAN_CORE_CHAINS) + $::env(SCAN_HOST_CHAINS)}]
  for {set index 0} {$index < $expected} {incr index} {
    set want [expr {$index < $::env(SCAN_CORE_CHAINS) ? "core_clk" : "hclk"}]
    set start [$block findBTerm "scan_in\[$index\]"]
    set end [$block findBTerm "scan_out\[$index\]"]
    set chain [trace_chain [$start getNet] [$end getNet]]
    set clocks {}
    foreach inst $chain {
      dict set seen [$inst getName] 1
      lappend clocks {*}[dict get $clock_of [$inst getName]]
    }
    set clocks [lsort -unique $clocks]
    lappend lengths $want [llength $chain]
    set last [expr {[llength $chain] ? [first_stage [lindex $chain end] $clock_of] : 0}]
    figure "scan chain $index" "[llength $chain] flops" "on $want, reaches scan_out" \
      [expr {[llength $chain] > 0 && $clocks eq $want && !$last}]
    if {$last} {
      puts "  ends on a synchronizer first stage: [[lindex $chain end] getName]"
    }
  }
  set stitched [llength [lmap {name size} $lengths {expr {$size > 0 ? $size : [continue]}}]]
  figure "scan chains stitched" $stitched $expected [expr {$stitched == $expected}]
  foreach clock {core_clk hclk} {
    set sizes [lmap {name size} $lengths {expr {$name eq $clock ? $size : [continue]}}]
    if {[llength $sizes]} {
      set spread [expr {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]}]
      figure "scan chain balance on $clock" "$spread flops" "at most 1" [expr {$spread <= 1}]
    }
  }
  set missing [expr {[dict size $clock_of] - [dict size $seen]}]
  figure "scan flops on no chain" $missing 0 [expr {$missing == 0}]
}

proc first_stage {inst clock_of} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set source [$pin getInst]
    if {[string match *tie* [[$source getMaster] getName]]} {
      return 1
    }
    set name [$source getName]
    if {[dict exists $clock_of $name] && [dict get $clock_of $name] ne [dict get $clock_of [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Follow the chain from a net through buffers and hold delay cells to the next scan data pin until the
# scan output's net.
proc trace_chain {net end} {
  set chain {}
  while {$net ne "NULL" && $net ne $end} {
    set next [scan_load $net $end]
    if {$next eq "end"} {
      break
    }
    if {$next eq "NULL" || [llength $chain] > 100000} {
      return {}
    }
    lappend chain $next
    set net [[$next findITerm Q] getNet]
  }
  return $chain
}

proc scan_load {net end} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq $end} {
      return end
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set name [[$pin getMTerm] getName]
      if {$name eq "SCD"} {
        return $inst
      }
      set master [[$inst getMaster] getName]
      if {([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]) && $name eq "A"} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return NULL
}

if {![info exists ::env(CHECK_ODB)]} {
  set ::env(CHECK_ODB) build/carina_lrt/5_place.odb
}
puts "checking $::env(CHECK_ODB)"
if {[catch {check_design} message]} {
  puts "check_floorplan: cannot read the design: $message"
  exit 2
}
if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
exit 0
