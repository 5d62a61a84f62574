source flow/scripts/load.tcl

# Latencies count from an ideal edge at the clock pin, without derates, as the Liberty models
# count them, so the models' constraints and parasitics from the hand-off are read.
set corner $::env(CLOCK_CORNER)
set odb [stage_path final.odb]
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $odb
read_spef -corner $corner [file join [stage_path handoff] $::env(DESIGN_NAME)_$corner.spef]
set ::sdc_mode func
read_sdc [stage_path handoff_model.sdc]
set_propagated_clock [all_clocks]
unset_timing_derate

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}

puts "clock latency and skew of $odb at the $corner corner"
puts [format "%-6s %-7s %-9s %-10s %6s %9s %9s %9s %9s" level corner clock sinks count "min ns" "mean ns" "max ns" "skew ns"]
foreach clock {core_clk hclk} {
  set latencies [dict create registers {} memories {}]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set inst [string range $name 0 [string last / $name]-1]
    dict lappend latencies [expr {$inst in $macros ? "memories" : "registers"}] [get_property $pin arrival_max_rise]
  }
  set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
  if {$falling} {
    error "$falling registers take the falling edge of $clock, which this report leaves out"
  }
  dict for {sinks values} $latencies {
    if {![llength $values]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-6s %-7s %-9s %-10s %6d %9.3f %9.3f %9.3f %9.3f" $::env(LEVEL) $corner $clock $sinks \
      [llength $values] $low $mean $high [expr {$high - $low}]]
  }
}
