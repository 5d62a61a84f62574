set folder [file dirname $::env(CHECK_ODB)]
set table $::env(REVA_PINS)

proc run_check {reference} {
  set ::env(REVA_PINS) $reference
  set status 0
  if {[catch {exec openroad -no_init -no_splash -exit flow/check_pins_revb.tcl 2>@1} output options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      set status [lindex $code 2]
    } else {
      set status -1
    }
  }
  puts [join [lsearch -all -inline -regexp [split $output \n] {MISS|moved:|cannot read}] \n]
  return [list $status $output]
}

proc copy_table {source target edit} {
  set in [open $source r]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  set out [open $target w]
  foreach line $lines {
    puts $out [apply $edit $line]
  }
  close $out
}

# copy of revision a's table with core_clk ten tracks lower
set moved [file join $folder selftest_moved_pin.txt]
copy_table $table $moved {{line} {
  if {[lindex $line 0] eq "core_clk"} {
    lset line 5 [format %.3f [expr {[lindex $line 5] - 4.2}]]
  }
  return $line
}}
lassign [run_check $moved] moved_status moved_output
file delete $moved

# copy with a row that has lost its layer
set broken [file join $folder selftest_broken_row.txt]
copy_table $table $broken {{line} {
  if {[lindex $line 0] eq "core_clk"} {
    set line [lreplace $line 2 2]
  }
  return $line
}}
lassign [run_check $broken] broken_status broken_output
file delete $broken

set failures 0
if {$moved_status == 1 && [string match "*moved: core_clk*" $moved_output]} {
  puts "check_pins_revb_selftest: the moved pin was caught"
} else {
  puts "check_pins_revb_selftest: the moved pin was not caught (exit status $moved_status)"
  incr failures
}
if {$broken_status == 2 && [string match "*cannot read*core_clk*" $broken_output]} {
  puts "check_pins_revb_selftest: the broken row was refused"
} else {
  puts "check_pins_revb_selftest: the broken row was not refused (exit status $broken_status)"
  incr failures
}
exit [expr {$failures > 0}]
