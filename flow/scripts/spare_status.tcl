# Spare cells stay FIRM and unsized through every repair step (the plan, Spare cells)
# Run 16's revision B lost the FIRM status of one spare flop in a repair step at global route, with
# its cell, place and connections unchanged, and a trial placement of release 1.3's revision B
# resized a FIRM spare flop over the spare beside it. The gates, diodes and ties are dont_touch
# from their insertion on. The spare flops cannot be: the tree builder stops at a dont_touch flop,
# and repair stops (RSZ-3006) where it must buffer a net in front of a dont_touch pin, such as a
# chain input. Placement, once the chains are stitched, and every later stage therefore check the
# spares after each repair step: a spare that the step resized gets its recorded cell back at once,
# before any legalization, one that the step left PLACED at its place is set FIRM again, and the
# stage stops on a spare that is not where the insertion record (5_place_spares.txt beside the
# database) puts it. The report lists every spare that a step touched.

proc spare_records {} {
  set path [stage_path 5_place_spares.txt]
  set channel [open $path]
  set records {}
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      group {}
      cell {
        # cell NAME MASTER GROUP CLOCK {X Y} ORIENTATION
        if {![regexp {^cell (\S+) (\S+) \S+ \S+ \{(-?\d+) (-?\d+)\} (\S+)$} $line -> name master x y orientation]} {
          error "unparsed line in $path: $line"
        }
        lappend records [list $name $master $x $y $orientation]
      }
      default { error "unparsed line in $path: $line" }
    }
  }
  close $channel
  if {![llength $records]} {
    error "$path lists no spare cell"
  }
  return $records
}

proc spares_begin {} {
  file delete [report_path ${::stage_name}_spare_status.rpt]
  set ::spare_records [spare_records]
  set block [ord::get_db_block]
  foreach record $::spare_records {
    if {[$block findInst [lindex $record 0]] eq "NULL"} {
      error "spare [lindex $record 0] of the insertion record is not in the database"
    }
  }
}

# Gives every resized spare its recorded cell back, and stops the stage if a spare is not FIRM or
# not at its recorded place.
proc spares_check {step} {
  set block [ord::get_db_block]
  set restored {}
  set unfixed {}
  set loose {}
  foreach record $::spare_records {
    lassign $record name master x y orientation
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
      lappend restored "$name [[$inst getMaster] getName]"
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    lassign [$inst getLocation] at_x at_y
    if {$at_x != $x || $at_y != $y} {
      lappend loose "$name [$inst getPlacementStatus] at $at_x $at_y"
    } elseif {[$inst getPlacementStatus] ne "FIRM"} {
      # repair_antennas sets spare flops PLACED without moving them (run 16, and five on the trial
      # build's revision B)
      lappend unfixed "$name [$inst getPlacementStatus]"
      $inst setPlacementStatus FIRM
    }
  }
  set line [format "spare status after %s: %d of %d FIRM at their places, %d resized and %d unfixed by the step and restored" \
    $step [expr {[llength $::spare_records] - [llength $loose]}] [llength $::spare_records] [llength $restored] \
    [llength $unfixed]]
  puts $line
  set channel [open [report_path ${::stage_name}_spare_status.rpt] a]
  puts $channel $line
  foreach entry $restored {
    puts $channel "  restored from $entry"
  }
  foreach entry $unfixed {
    puts $channel "  FIRM again, the step left it $entry at its place"
  }
  foreach entry $loose {
    puts $channel "  moved: $entry"
  }
  close $channel
  if {[llength $loose]} {
    error "spares moved by $step: [join [lrange $loose 0 9] {, }]"
  }
}
