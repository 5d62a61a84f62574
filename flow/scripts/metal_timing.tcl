source flow/scripts/load.tcl

# Sign-off judges clock slew at the typical corner as well, which the flow's slow and fast corners
# never show, so typical is loaded beside them here.
# Each corner is timed in a session of its own, as sign-off times it.
set mode $::env(SIGNOFF_MODE)
set corner $::env(ECO_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db [stage_path final.odb]
set ::clock_tree_built 1
read_sdc flow/constraints/carina_lrt.sdc
set_propagated_clock [all_clocks]

set spef [stage_path final.spef]
if {[dict exists $::env(RC_CAP_SCALE) $corner]} {
  set spef_copy "[file rootname $spef].${mode}_$corner.spef"
  scale_spef $spef $spef_copy [corner_cap_scale $corner]
  read_spef $spef_copy
} else {
  read_spef $spef
}

set out [open [report_path eco_timing_${mode}_$corner.txt] w]
set misses 0
proc result {text {miss 0}} {
  puts $::out $text
  puts $text
  if {$miss} {
    incr ::misses
  }
}

# setup and hold
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
result [format "%s %s setup %.3f ns hold %.3f ns" $mode $corner $setup $hold] [expr {$setup < 0 || $hold < 0}]
report_checks -path_delay max -group_path_count 10 -digits 3 > [report_path eco_setup_${mode}_$corner.rpt]
report_checks -path_delay min -group_path_count 10 -digits 3 > [report_path eco_hold_${mode}_$corner.rpt]

# clock slew at the register and memory clock pins
# Sign-off holds clock slew to its limit at the typical corner, so the other corners only report it.
set limit_ns $::env(ECO_CLOCK_SLEW_NS)
set worst 0.0
set worst_pin ""
set over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $limit_ns} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
result [format "%s %s clock slew %.3f ns at %s, %d pins over %.3f ns" $mode $corner $worst $worst_pin $over $limit_ns] \
  [expr {$over > 0 && $corner eq "typ"}]

# insertion delay at the clock pins that the change moved
if {[info exists ::env(ECO_RECORD)]} {
  set channel [open $::env(ECO_RECORD)]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "pin" && [lindex $line 2] eq "CLK"} {
      set pin [get_pins [lindex $line 1]/CLK]
      result [format "%s %s insertion delay %.3f ns, slew %.3f ns at %s" $mode $corner \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max] [get_full_name $pin]]
    }
  }
  close $channel
}

# slew and capacitance
# Fanout is left to sign-off, whose count differs from the timer's here: the base's registers that
# fan out to more than eight loads pass there.
report_check_types -max_slew -max_capacitance -violators > [report_path eco_electrical_${mode}_$corner.rpt]
set channel [open [report_path eco_electrical_${mode}_$corner.rpt]]
set violators [regexp -all -line {VIOLATED} [read $channel]]
close $channel
result "$mode $corner slew and capacitance violators $violators" [expr {$violators > 0}]

close $out
if {$misses} {
  error "$misses timing misses in $mode mode, see [report_path eco_timing_${mode}_$corner.txt]"
}
