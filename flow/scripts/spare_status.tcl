# Spare cells stay FIRM through every repair step (the plan, Spare cells)
# Run 16's revision B lost the FIRM status of one spare flop in a repair step at global route, with
# its cell, place and connections unchanged, and a trial placement of release 1.3's revision B
# resized a FIRM spare flop into its neighbour. Placement, once the chains are stitched, and the
# stages after it therefore mark every spare dont_touch before their repair steps, so that no repair
# resizes, moves or removes one, check every spare's status after each step, and clear the mark
# before they write their database, so that the tree builder can clock the spare flops and a later
# metal-only change finds the spares as placement left them. The spares are those of the
# placement's insertion record, 5_place_spares.txt beside the database.

proc spare_instances {} {
  set path [stage_path 5_place_spares.txt]
  set channel [open $path]
  set names {}
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      group {}
      cell { lappend names [lindex $words 1] }
      default { error "unparsed line in $path: $line" }
    }
  }
  close $channel
  if {![llength $names]} {
    error "$path lists no spare cell"
  }
  set block [ord::get_db_block]
  set insts {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "spare $name of $path is not in the database"
    }
    lappend insts $inst
  }
  return $insts
}

# The stage's reports start empty. The gates, diodes and ties are dont_touch from placement on, so
# only the spares that are not yet (the flops) are marked, and only those are cleared again.
proc spares_hold {} {
  file delete [report_path ${::stage_name}_spare_status.rpt]
  set ::spares_held {}
  foreach inst [spare_instances] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::spares_held $inst
    }
  }
  puts "spares held dont_touch for the repair steps: [llength $::spares_held]"
}

proc spares_release {} {
  foreach inst $::spares_held {
    $inst setDoNotTouch 0
  }
  set ::spares_held {}
}

# Stops the stage if a spare is not FIRM after the step.
proc spares_check {step} {
  set loose {}
  set count 0
  foreach inst [spare_instances] {
    incr count
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend loose "[$inst getName] [$inst getPlacementStatus]"
    }
  }
  set line "spare status after $step: [expr {$count - [llength $loose]}] of $count FIRM"
  puts $line
  set channel [open [report_path ${::stage_name}_spare_status.rpt] a]
  puts $channel $line
  foreach entry $loose {
    puts $channel "  not FIRM: $entry"
  }
  close $channel
  if {[llength $loose]} {
    error "spares not FIRM after $step: [join [lrange $loose 0 9] {, }]"
  }
}
