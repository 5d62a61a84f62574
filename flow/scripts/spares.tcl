set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# Both revisions create the same list of groups, cells, names and clocks, so that revision B's
# netlist stays revision A's. Only the group positions follow each floorplan.

# free row intervals
# Rows already end a halo away from every macro. Blockages and a band along the core's edge,
# where the pins and their buffers sit, are taken out as well.
set core [$spare_block getCoreArea]
set edge [expr {round($::env(SPARE_EDGE_UM) * $spare_dbu)}]
set keepouts [list]
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc subtract_interval {intervals low high} {
  set result {}
  foreach interval $intervals {
    lassign $interval start end
    if {$high <= $start || $low >= $end} {
      lappend result $interval
      continue
    }
    if {$low > $start} {
      lappend result [list $start $low]
    }
    if {$high < $end} {
      lappend result [list $high $end]
    }
  }
  return $result
}

set rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {$y < [$core yMin] + $edge || [$box yMax] > [$core yMax] - $edge} {
    continue
  }
  set intervals [list [list [expr {max([$box xMin], [$core xMin] + $edge)}] \
    [expr {min([$box xMax], [$core xMax] - $edge)}]]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y < $y1 && [$box yMax] > $y0} {
      set intervals [subtract_interval $intervals $x0 $x1]
    }
  }
  lappend rows [list $row $y [$box yMax] [$box xMin] $intervals]
}

# group plan
set master_of [dict create]
proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no spare cell $name"
  }
  return $master
}

proc unit_anchors {pattern count} {
  set points {}
  foreach inst [$::spare_block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $points] < $count} {
    error "spare anchor $pattern matches [llength $points] flops"
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set anchors {}
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set size [expr {[llength $points] / $count + ($part < [llength $points] % $count ? 1 : 0)}]
    set slice [lrange $points $start [expr {$start + $size - 1}]]
    incr start $size
    set mid [expr {[llength $slice] / 2}]
    lappend anchors [list [lindex [lsort -integer [lmap point $slice {lindex $point 0}]] $mid] \
      [lindex [lsort -integer [lmap point $slice {lindex $point 1}]] $mid]]
  }
  return $anchors
}

set groups {}
lassign $::env(SPARE_GRID) columns grid_rows
set pitch_x [expr {double([$core xMax] - [$core xMin]) / $columns}]
set pitch_y [expr {double([$core yMax] - [$core yMin]) / $grid_rows}]
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    lappend groups [list [format grid%02d [expr {$j * $columns + $i}]] grid core_clk \
      [expr {round([$core xMin] + ($i + 0.5) * $pitch_x)}] [expr {round([$core yMin] + ($j + 0.5) * $pitch_y)}]]
  }
}
foreach {name pattern count clock} $::env(SPARE_UNITS) {
  set index 0
  foreach anchor [unit_anchors $pattern $count] {
    lappend groups [list $name$index control $clock {*}$anchor]
    incr index
  }
}

# nearest free spot for a group of the given width
proc free_spot {x y width} {
  set best {}
  foreach entry $::rows {
    lassign $entry row low high origin intervals
    foreach interval [dict get $::spare_taken $low] {
      set intervals [subtract_interval $intervals {*}$interval]
    }
    foreach interval $intervals {
      lassign $interval start end
      set site [[$row getSite] getWidth]
      set first [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
      set last [expr {$origin + (($end - $width - $origin) / $site) * $site}]
      if {$last < $first} {
        continue
      }
      set want [expr {$x - $width / 2}]
      set at [expr {$origin + round(double(min(max($want, $first), $last) - $origin) / $site) * $site}]
      set at [expr {min(max($at, $first), $last)}]
      set distance [expr {hypot($at + $width / 2 - $x, $low - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $row $at $low]
      }
    }
  }
  if {$best eq ""} {
    error "no free row for a spare group of width $width"
  }
  return $best
}
set spare_taken [dict create]
foreach entry $rows {
  dict set spare_taken [lindex $entry 1] {}
}

# cells
set scan_enable [$spare_block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net for the spare flops"
}
set record [open [stage_path 5_place_spares.txt] w]
set held_cells {}
set held_nets {}
set spare_count 0
set spare_area 0.0
set fanout $::env(SPARE_TIE_FANOUT)
set gap [expr {round($::env(SPARE_GAP_UM) * $spare_dbu)}]
foreach group $groups {
  lassign $group name type clock x y
  set cells $::env(SPARE_CELLS)
  if {$type eq "control"} {
    lappend cells {*}$::env(SPARE_CONTROL_EXTRA)
  }
  set clock_net [[$spare_block findBTerm $clock] getNet]

  # cells in row order, each tie cell ahead of the inputs that it holds
  set row_order {}
  set ties {lo 0 hi 0}
  set tie_net {}
  set tie_nets {}
  set loads {lo 0 hi 0}
  set index 0
  foreach cell [lsort -command {apply {{a b} {expr {[string match *dfr* $b] - [string match *dfr* $a]}}}} $cells] {
    set inst [odb::dbInst_create $spare_block [master $cell] spare_${name}_$index]
    incr index
    set tied {}
    foreach pin [$inst getITerms] {
      set term [$pin getMTerm]
      if {[$term getIoType] ne "INPUT" || [$term getSigType] ni {SIGNAL ANALOG}} {
        continue
      }
      switch -- [$term getName] {
        SCE { $pin connect $scan_enable }
        SCD { }
        RESET_B { lappend tied [list hi $pin] }
        default { lappend tied [list lo $pin] }
      }
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      [$inst findITerm CLK] connect $clock_net
    }
    foreach item $tied {
      lassign $item level pin
      if {[dict get $loads $level] % $fanout == 0} {
        set tie_index [dict get $ties $level]
        set tie [odb::dbInst_create $spare_block [master [dict get {lo sg13g2_tielo hi sg13g2_tiehi} $level]] \
          spare_${name}_tie$level$tie_index]
        set net [odb::dbNet_create $spare_block spare_${name}_$level$tie_index]
        [$tie findITerm [dict get {lo L_LO hi L_HI} $level]] connect $net
        dict set tie_net $level $net
        lappend tie_nets $net
        dict incr ties $level
        lappend row_order $tie
      }
      $pin connect [dict get $tie_net $level]
      dict incr loads $level
    }
    lappend row_order $inst
  }

  foreach inst $row_order {
    if {[$inst findITerm CLK] eq "NULL"} {
      lappend held_cells $inst
    }
  }
  lappend held_nets {*}$tie_nets

  # placement
  set width 0
  foreach inst $row_order {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [free_spot $x $y [expr {$width + 2 * $gap}]] distance row at low
  dict lappend spare_taken $low [list $at [expr {$at + $width + 2 * $gap}]]
  set cursor [expr {$at + $gap}]
  puts $record [list group $name $type $clock $x $y $cursor $low [format %.1f [expr {$distance / $spare_dbu}]]]
  foreach inst $row_order {
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $low
    $inst setPlacementStatus FIRM
    incr cursor [[$inst getMaster] getWidth]
    set master [$inst getMaster]
    puts $record [list cell [$inst getName] [$master getName] $name $clock [$inst getLocation] [$inst getOrient]]
    incr spare_count
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($spare_dbu * $spare_dbu)}]
  }
}
close $record

# supplies, then dont_touch
# global_connect skips dont_touch cells, so the spares get their supplies first. A dont_touch flop
# would stop the tree builder, so only the gates, diodes and ties are held.
global_connect
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
puts [format "spare cells: %d groups, %d cells with ties, %.0f um2" [llength $groups] $spare_count $spare_area]
