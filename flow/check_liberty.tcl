source flow/scripts/load.tcl

set misses 0

proc figure {name value target pass} {
  if {$pass} {
    puts [format "%-52s %-12s %s" $name $value $target]
  } else {
    puts [format "%-52s %-12s %s  MISS" $name $value $target]
    incr ::misses
  }
}

# Reads the timing groups of a model into a dict keyed by pin, related pin, timing type and table,
# each holding its load index (empty for a scalar) and values. Every line must be understood.
proc read_arcs {path} {
  set in [open $path r]
  set number 0
  set stack {}
  set libraries 0
  set arcs [dict create]
  while {[gets $in line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [regexp {^/\*.*\*/$} $line]} {
      continue
    }
    if {[regexp {^(\w+) ?\(([^()]*)\) \{$} $line -> kind name]} {
      set name [string trim $name {" }]
      switch -- $kind {
        library { incr libraries }
        pin { set pin $name }
        timing { set timing [dict create related "" type "" tables {}] }
      }
      lappend stack $kind
      continue
    }
    if {$line eq "\}"} {
      if {![llength $stack]} {
        error "$path line $number closes a group that was never opened"
      }
      if {[lindex $stack end] eq "timing"} {
        dict for {table entry} [dict get $timing tables] {
          set key [list $pin [dict get $timing related] [dict get $timing type] $table]
          if {[dict exists $arcs $key]} {
            error "$path line $number repeats $key"
          }
          dict set arcs $key $entry
        }
      }
      set stack [lrange $stack 0 end-1]
      continue
    }
    set parent [lindex $stack end-1]
    if {[regexp {^(\w+) *: *([^;]*);?$} $line -> key value]} {
      if {[lindex $stack end] eq "pin" && $key eq "capacitance"} {
        if {![string is double -strict $value]} {
          error "$path line $number has '$value' where a capacitance belongs"
        }
        dict set arcs [list $pin capacitance] $value
      }
      if {[lindex $stack end] eq "timing" && $key in {related_pin timing_type}} {
        dict set timing [expr {$key eq "related_pin" ? "related" : "type"}] [string trim $value {" }]
      }
      continue
    }
    if {[regexp {^(\w+) ?\((.*)\);$} $line -> key value]} {
      if {$parent eq "timing" && $key in {index_1 values}} {
        set numbers [lmap word [split [string trim $value {"}] ,] {string trim $word}]
        foreach word $numbers {
          if {![string is double -strict $word]} {
            error "$path line $number has '$word' where a number belongs"
          }
        }
        dict set timing tables [lindex $stack end] $key $numbers
      }
      continue
    }
    error "$path line $number is not understood: $line"
  }
  close $in
  if {[llength $stack]} {
    error "$path ends inside [join $stack /]"
  }
  if {$libraries != 1} {
    error "$path holds $libraries library groups"
  }
  return $arcs
}

# linear in load between the table's points, as the timer reads it
proc table_at {entry load} {
  if {![dict exists $entry values]} {
    error "a table without values"
  }
  set values [dict get $entry values]
  set index [expr {[dict exists $entry index_1] ? [dict get $entry index_1] : {}}]
  if {![llength $index] && [llength $values] == 1} {
    return [lindex $values 0]
  }
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "a table of [llength $index] loads holds [llength $values] values"
  }
  set at 0
  while {$at < [llength $index] - 2 && $load > [lindex $index $at+1]} {
    incr at
  }
  lassign [lrange $index $at $at+1] x0 x1
  lassign [lrange $values $at $at+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc model_value {arcs pin related type table} {
  set key [list $pin $related $type $table]
  if {![dict exists $arcs $key]} {
    error "the model has no $type $table arc from $related to $pin"
  }
  return [dict get $arcs $key]
}

set corner $::env(CHECK_CORNER)
set liberty $::env(CHECK_LIBERTY)
set name $::env(DESIGN_NAME)
# A timer that reads the model adds the output pin's own capacitance (the port net's wire) to the
# external load, so each clock-to-output table is read at the sum. The rest of the difference
# comes from the linear reading of a load table whose first step is 93 fF. Setup arcs agree to
# 0.1 ps.
set tolerance 0.005
set load 0.020

# arcs checked: a pixel input, a tag output and the AHB response
set checked {
  {pix_data[0] core_clk setup_rising}
  {tag_valid core_clk rising_edge}
  {ahb_readyout hclk rising_edge}
}

# the model's side
puts "checking $liberty against the routed database at the $corner corner"
if {[catch {read_arcs $liberty} arcs]} {
  puts "check_liberty: cannot read the model: $arcs"
  exit 2
}
set expected {}
if {[catch {
  foreach arc $checked {
    lassign $arc pin related type
    if {$type eq "setup_rising"} {
      set tables {rise_constraint fall_constraint}
      set table_load $load
    } else {
      set tables {cell_rise cell_fall}
      if {![dict exists $arcs [list $pin capacitance]]} {
        error "the model gives $pin no capacitance"
      }
      set table_load [expr {$load + [dict get $arcs [list $pin capacitance]]}]
    }
    foreach table $tables {
      lappend expected [list $pin $related $type $table \
        [table_at [model_value $arcs $pin $related $type $table] $table_load]]
    }
  }
} message]} {
  puts "check_liberty: $message"
  exit 2
}

# the timer's side
# The model is written without derates, uncertainty or port delays, so the timer reads the same
# constraints with those taken off, and each checked port timed from or to the clock edge itself.
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db [stage_path final.odb]
read_spef -corner $corner [file join [stage_path handoff] ${name}_$corner.spef]
set ::sdc_mode func
read_sdc [stage_path handoff_model.sdc]
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

foreach arc $checked {
  lassign $arc pin related type
  if {$type eq "setup_rising"} {
    set_input_delay 0 -clock $related [get_ports $pin]
  } else {
    set_output_delay 0 -clock $related [get_ports $pin]
    set_load $load [get_ports $pin]
  }
}

foreach item $expected {
  lassign $item pin related type table model
  set period [get_property [get_clocks $related] period]
  set edge [expr {[string match "*rise*" $table] ? "rise" : "fall"}]
  if {$type eq "setup_rising"} {
    set path [find_timing_paths -${edge}_from [get_ports $pin] -path_delay max]
  } else {
    set path [find_timing_paths -${edge}_to [get_ports $pin] -path_delay max]
  }
  if {$path eq ""} {
    figure "$pin $type $table (ns)" "no path" [format %.4f $model] 0
    continue
  }
  set timed [expr {$period - [get_property $path slack]}]
  figure "$pin $type $table (ns)" [format %.4f $timed] \
    [format "%.4f +- %.3f" $model $tolerance] [expr {abs($timed - $model) <= $tolerance}]
}

if {$misses} {
  puts "check_liberty: $misses arcs differ from the timer at the $corner corner"
  exit 1
}
puts "check_liberty: the $corner model agrees with the timer"
exit 0
