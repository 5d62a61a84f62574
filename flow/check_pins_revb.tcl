set misses 0

proc figure {name value target pass} {
  if {$pass} {
    puts [format "%-46s %-14s %s" $name $value $target]
  } else {
    puts [format "%-46s %-14s %s  MISS" $name $value $target]
    incr ::misses
  }
}

# Pin tables hold, after comments, an outline row and one row for each signal pin:
# name, direction, layer, edge, centre x and y, width and height, in um.
proc read_pin_table {path} {
  set in [open $path r]
  set number 0
  set outline {}
  set pins [dict create]
  while {[gets $in line] >= 0} {
    incr number
    if {[string match "#*" $line]} {
      continue
    }
    set fields [regexp -inline -all {\S+} $line]
    if {[lindex $fields 0] eq "outline" && [llength $fields] == 5 && $outline eq {} \
        && [numbers [lrange $fields 1 end]]} {
      set outline [lrange $fields 1 end]
      continue
    }
    lassign $fields name direction layer edge
    if {[llength $fields] != 8 || $direction ni {input output inout} || $edge ni {north east south west} \
        || ![numbers [lrange $fields 4 end]] || [dict exists $pins $name]} {
      close $in
      error "$path line $number is not understood: $line"
    }
    dict set pins $name [list $edge $layer {*}[lrange $fields 4 end]]
  }
  close $in
  if {$outline eq {} || [dict size $pins] == 0} {
    error "$path has no outline or no pins"
  }
  return [list $outline $pins]
}

proc numbers {words} {
  foreach word $words {
    if {![string is double -strict $word]} {
      return 0
    }
  }
  return 1
}

# the same fields from the database, in um
proc database_pins {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes [$bterm getBPins]
    if {[llength $shapes] != 1 || [llength [[lindex $shapes 0] getBoxes]] != 1} {
      dict set pins [$bterm getName] {none {} 0 0 0 0}
      continue
    }
    set box [lindex [[lindex $shapes 0] getBoxes] 0]
    if {[$box yMax] == [$die yMax]} {
      set edge north
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } elseif {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } else {
      set edge none
    }
    dict set pins [$bterm getName] [list $edge [[$box getTechLayer] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
  }
  set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
  return [list $outline $pins]
}

proc check_pins {} {
  # revision a's table and revision b's database
  lassign [read_pin_table $::env(REVA_PINS)] reference_die reference_pins
  read_db $::env(CHECK_ODB)
  lassign [database_pins [ord::get_db_block]] die pins
  lassign $reference_die ax0 ay0 ax1 ay1
  lassign $die bx0 by0 bx1 by1

  # outline
  # The table gives micrometres to three places, so positions agree within half a nanometre.
  set exact 0.0005
  set width_change [expr {($bx1 - $bx0) - ($ax1 - $ax0)}]
  figure "die width, b - a (um)" [format %.3f $width_change] 0 [expr {abs($width_change) < $exact}]
  set cut [expr {$ay1 - $by1}]
  figure "south strip removed (um)" [format %.3f $cut] "above 0" [expr {$cut > 0}]

  # pins by side of revision a
  set missing [lmap name [dict keys $reference_pins] {expr {[dict exists $pins $name] ? [continue] : $name}}]
  set extra [lmap name [dict keys $pins] {expr {[dict exists $reference_pins $name] ? [continue] : $name}}]
  figure "signal pins, b of a" "[dict size $pins] of [dict size $reference_pins]" "same set" \
    [expr {[llength $missing] == 0 && [llength $extra] == 0}]
  foreach name [lrange [concat $missing $extra] 0 4] {
    puts "  not in both: $name"
  }

  foreach side {north west east south} {
    set count 0
    set off_edge {}
    set worst 0
    set shape_changes 0
    set failed {}
    dict for {name reference} $reference_pins {
      lassign $reference side_a layer_a xa ya width_a height_a
      if {$side_a ne $side || ![dict exists $pins $name]} {
        continue
      }
      incr count
      lassign [dict get $pins $name] side_b layer_b xb yb width_b height_b
      set miss 0
      if {$side_b ne $side} {
        lappend off_edge $name
        set miss 1
      }
      if {$side in {north south}} {
        set change [expr {abs($xb - $xa)}]
      } else {
        set change [expr {abs(($by1 - $yb) - ($ay1 - $ya))}]
      }
      set worst [expr {max($worst, $change)}]
      if {$change >= $exact} {
        set miss 1
      }
      if {$layer_a ne $layer_b || abs($width_b - $width_a) >= $exact || abs($height_b - $height_a) >= $exact} {
        incr shape_changes
        set miss 1
      }
      if {$miss} {
        lappend failed [format "%s a %.3f,%.3f b %.3f,%.3f %s" $name $xa $ya $xb $yb $layer_b]
      }
    }
    figure "$side pins" $count "above 0" [expr {$count > 0}]
    figure "$side pins off b's $side edge" [llength $off_edge] 0 [expr {[llength $off_edge] == 0}]
    if {$side in {north south}} {
      figure "$side pins, worst change of x (um)" [format %.3f $worst] 0 [expr {$worst < $exact}]
    } else {
      figure "$side pins, worst change below north edge (um)" [format %.3f $worst] 0 [expr {$worst < $exact}]
    }
    figure "$side pins with another layer or size" $shape_changes 0 [expr {$shape_changes == 0}]
    foreach line [lrange $failed 0 9] {
      puts "  moved: $line"
    }
  }
}

puts "checking $::env(CHECK_ODB) against $::env(REVA_PINS)"
if {[catch {check_pins} message]} {
  puts "check_pins_revb: cannot read the designs: $message"
  exit 2
}
if {$misses} {
  puts "check_pins_revb: $misses misses"
  exit 1
}
puts "check_pins_revb: all pins where revision a puts them"
exit 0
