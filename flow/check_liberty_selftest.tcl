source flow/scripts/load.tcl

set name $::env(DESIGN_NAME)
set model [file join [stage_path handoff] ${name}_slow.lib]

proc run_check {liberty} {
  set ::env(CHECK_CORNER) slow
  set ::env(CHECK_LIBERTY) $liberty
  set status 0
  if {[catch {exec openroad -no_init -no_splash -exit flow/check_liberty.tcl 2>@1} output options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
    } else {
      set status -1
    }
  }
  puts [join [lsearch -all -inline -regexp [split $output \n] {MISS|check_liberty:}] \n]
  return [list $status $output]
}

# Writes a copy of the slow model with edit applied to each line inside pin's group.
proc edited_copy {target pin edit} {
  set in [open $::model r]
  set out [open $target w]
  set inside 0
  while {[gets $in line] >= 0} {
    if {[string first "pin(\"$pin\") \{" $line] >= 0} {
      set inside 1
    } elseif {$inside && [regexp {^    (pin|bus)\(|^  \}} $line]} {
      set inside 0
    }
    if {$inside} {
      set line [apply $edit $line]
    }
    puts $out $line
  }
  close $in
  close $out
}

set failures 0
proc expect {case status output wanted_status wanted_text} {
  if {$status == $wanted_status && [string match $wanted_text $output]} {
    puts "check_liberty_selftest: $case was caught"
  } else {
    puts "check_liberty_selftest: $case was not caught (exit status $status)"
    incr ::failures
  }
}

# tag_valid's clock-to-output 50 ps late at every load
set altered [stage_path selftest_altered_arc.lib]
set ::seen 0
edited_copy $altered tag_valid {{line} {
  if {[string match "*cell_rise(*" $line]} {
    set ::seen 1
  } elseif {$::seen == 1 && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
    set ::seen 2
    set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {$value + 0.050}]}] ,]
    return "$head$numbers$tail"
  }
  return $line
}}
lassign [run_check $altered] status output
expect "an altered arc" $status $output 1 "*tag_valid rising_edge cell_rise*MISS*"
file delete $altered

# pix_data[0]'s setup arc without its timing type
set missing [stage_path selftest_missing_arc.lib]
edited_copy $missing {pix_data[0]} {{line} {
  return [expr {[string match "*timing_type : setup_rising;*" $line] ? "" : $line}]
}}
lassign [run_check $missing] status output
expect "a missing arc" $status $output 2 "*no setup_rising*"
file delete $missing

# a line the reader does not know
set garbled [stage_path selftest_garbled_line.lib]
edited_copy $garbled ahb_readyout {{line} {
  return [expr {[string match "*direction : output;*" $line] ? "$line\n      direction = output" : $line}]
}}
lassign [run_check $garbled] status output
expect "an unparsed line" $status $output 2 "*not understood: direction = output*"
file delete $garbled

# no model at all
lassign [run_check [stage_path selftest_no_such_model.lib]] status output
expect "a missing file" $status $output 2 "*cannot read the model*"

exit [expr {$failures > 0}]
