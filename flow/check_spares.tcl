source flow/scripts/load.tcl

set misses 0
proc miss {text} {
  puts "MISS $text"
  incr ::misses
}

read_libraries
read_db $::env(CHECK_ODB)
read_sdc flow/constraints/carina_lrt.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# insertion record
set record [open $::env(SPARE_RECORD) r]
set planned [dict create]
set groups 0
while {[gets $record line] >= 0} {
  switch -- [lindex $line 0] {
    group { incr groups }
    cell {
      lassign $line - name cell group clock location orientation
      dict set planned $name [list $cell $group $clock $location $orientation]
    }
    default { error "unparsed line in $::env(SPARE_RECORD): $line" }
  }
}
close $record
if {[dict size $planned] == 0 || $groups == 0} {
  error "$::env(SPARE_RECORD) holds no spare cells"
}

# a metal-only change's record of used spares and changed pins
set used [dict create]
set recorded_pins [dict create]
if {[info exists ::env(ECO_RECORD)]} {
  set record [open $::env(ECO_RECORD) r]
  while {[gets $record line] >= 0} {
    # The record holds the database's names, whose bus brackets are escaped, so a line is split at
    # white space rather than read as a Tcl list, which would drop the backslashes.
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      "#" - net {}
      spare { dict set used [lindex $words 1] [lindex $words 4] }
      pin {
        lassign $words - inst pin net
        dict set recorded_pins $inst/$pin $net
      }
      default { error "unparsed line in $::env(ECO_RECORD): $line" }
    }
  }
  close $record
  if {[dict size $recorded_pins] == 0} {
    error "$::env(ECO_RECORD) records no pin"
  }
  dict for {pin_name net_name} $recorded_pins {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]}]
    set actual [expr {$pin eq "NULL" || [$pin getNet] eq "NULL" ? "-" : [[$pin getNet] getName]}]
    if {$actual ne $net_name} {
      miss "$pin_name is on $actual, recorded on $net_name"
    }
  }
  dict for {name role} $used {
    if {![dict exists $planned $name]} {
      miss "$name is recorded as used ($role) but is no spare"
    }
  }
}

proc recorded {inst pin} {
  return [dict exists $::recorded_pins [$inst getName]/[[$pin getMTerm] getName]]
}

# A spare that the record does not list must still look unused.
proc unused_miss {inst text} {
  if {[info exists ::env(ECO_RECORD)] && ![dict exists $::used [$inst getName]]} {
    append text " (a spare that the ECO record does not list)"
  }
  miss $text
}

# presence, cell and position
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $planned [$inst getName]]} {
    miss "[$inst getName] is not in the insertion record"
  }
}
set present {}
dict for {name plan} $planned {
  lassign $plan cell group clock location orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    miss "$name is missing"
    continue
  }
  lappend present $inst
  if {[[$inst getMaster] getName] ne $cell} {
    miss "$name is [[$inst getMaster] getName], placed as $cell"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orientation} {
    miss "$name moved from $location $orientation to [$inst getLocation] [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    miss "$name is [$inst getPlacementStatus], not FIRM"
  }
  foreach supply {VDD VSS} {
    set pin [$inst findITerm $supply]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne $supply} {
      miss "$name/$supply is not on $supply"
    }
  }
}

# ties
proc tie_level {pin} {
  set net [$pin getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers [$other getInst]
    }
  }
  if {[llength $drivers] != 1 || ![string match spare_* [[lindex $drivers 0] getName]]} {
    return ""
  }
  foreach other [$net getITerms] {
    if {![string match spare_* [[$other getInst] getName]]} {
      return ""
    }
  }
  return [dict get {sg13g2_tielo lo sg13g2_tiehi hi} [[[lindex $drivers 0] getMaster] getName]]
}

proc unloaded {pin} {
  set net [$pin getNet]
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
}

set flops 0
set gates 0
foreach inst $present {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {$cell in {sg13g2_tielo sg13g2_tiehi}} {
    if {![$inst isDoNotTouch]} {
      miss "$name is not dont_touch"
    }
    continue
  }
  if {[$inst findITerm CLK] eq "NULL"} {
    incr gates
    if {![$inst isDoNotTouch]} {
      miss "$name is not dont_touch"
    }
    foreach pin [$inst getITerms] {
      if {[recorded $inst $pin]} {
        continue
      }
      if {[$pin isInputSignal] && [tie_level $pin] ne "lo"} {
        unused_miss $inst "$name/[[$pin getMTerm] getName] is not tied low"
      }
      if {[$pin isOutputSignal] && ![unloaded $pin]} {
        unused_miss $inst "$name/[[$pin getMTerm] getName] drives a load"
      }
    }
    continue
  }
  incr flops
  foreach {pin level} {D lo RESET_B hi} {
    if {![recorded $inst [$inst findITerm $pin]] && [tie_level [$inst findITerm $pin]] ne $level} {
      unused_miss $inst "$name/$pin is not tied [dict get {lo low hi high} $level]"
    }
  }
  set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]
  set wanted [lindex [dict get $planned $name] 2]
  if {$clocks ne [list $wanted]} {
    miss "$name is clocked by {$clocks}, planned on $wanted"
  }
}

# distance rule
# Sample points every SPARE_SAMPLE_UM along every fifth row, each measured to the nearest spare of
# every kind.
set kinds [dict create]
foreach inst $present {
  set cell [[$inst getMaster] getName]
  if {$cell in {sg13g2_tielo sg13g2_tiehi} || [dict exists $used [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend kinds $cell [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set step [expr {$::env(SPARE_SAMPLE_UM) * $dbu}]
set worst 0.0
set worst_at {}
set samples 0
set index 0
foreach row [$block getRows] {
  if {[incr index] % 5} {
    continue
  }
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {set x [expr {$x + $step}]} {
    incr samples
    dict for {cell points} $kinds {
      set nearest Inf
      foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_at [list $cell [format %.0f [expr {$x / $dbu}]] [format %.0f [expr {$y / $dbu}]]]
      }
    }
  }
}
if {$samples == 0} {
  error "no row samples in $::env(CHECK_ODB)"
}
set worst_um [expr {$worst / $dbu}]
if {$worst_um > $::env(SPARE_REACH_UM)} {
  miss [format "a row point at %s um is %.0f um from the nearest %s, over %s um" \
    [lrange $worst_at 1 2] $worst_um [lindex $worst_at 0] $::env(SPARE_REACH_UM)]
}

if {[dict size $used]} {
  puts "spares used by the metal-only change: [dict size $used], the distance rule counts only the others"
}
puts [format "spares: %d groups, %d cells, %d gates, %d flops, %d kinds; worst distance %.0f um (%s at %s um) over %d row points, limit %s um" \
  $groups [dict size $planned] $gates $flops [dict size $kinds] $worst_um [lindex $worst_at 0] [lrange $worst_at 1 2] \
  $samples $::env(SPARE_REACH_UM)]
if {$misses > 0} {
  puts "check_spares: $misses misses"
  exit 1
}
puts "check_spares PASS"
exit 0
