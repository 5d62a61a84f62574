read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
file mkdir $::env(SCAN_SIM_DIR)

# placed netlist
write_verilog [file join $::env(SCAN_SIM_DIR) 5_place.v]

# chains from the database
# Repair buffers some chain nets and the scan ports, and hold repair puts delay cells on shift paths,
# so the trace walks through both.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc scan_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set name [[$pin getMTerm] getName]
    if {$name eq "SCD"} {
      lappend loads $inst
    } elseif {[is_repeater $inst] && [$pin isInputSignal]} {
      lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  return $loads
}

proc port_loads {net} {
  set ports {}
  foreach port [$net getBTerms] {
    lappend ports [$port getName]
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[is_repeater $inst] && [$pin isInputSignal]} {
      lappend ports {*}[port_loads [[$inst findITerm X] getNet]]
    }
  }
  return $ports
}

set table [open [file join $::env(SCAN_SIM_DIR) scan_chains.txt] w]
set order [open [file join $::env(SCAN_SIM_DIR) scan_order.txt] w]
set failures 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set seen [dict create]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [lindex $loads 0]
    if {[dict exists $seen [$inst getName]]} {
      break
    }
    dict set seen [$inst getName] 1
    incr length
    puts $order "$index [$inst getName]"
    set net [[$inst findITerm Q] getNet]
  }
  if {[lsearch -exact [port_loads $net] "scan_out\[$index\]"] < 0} {
    puts "chain $index: trace stops after $length flops on [$net getName], not at scan_out\[$index\]"
    incr failures
  }
  puts $table "$index $length"
  puts "chain $index: $length flops"
}
close $table
close $order

if {$index == 0 || $failures > 0} {
  puts "scan netlist: $failures broken chains of $index"
  exit 1
}
