set stitch_block [ord::get_db_block]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

proc net_of {inst pin_name} {
  set pin [$inst findITerm $pin_name]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::stitch_block "scan_[$inst getId]_$pin_name"]
    $pin connect $net
  }
  return $net
}

proc port_net {name} {
  set port [$::stitch_block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::stitch_block "scan_port_[$port getId]"]
    $port connect $net
  }
  return $net
}

# Order one clock's flops along serpentine stripes, one band of equal count for each chain, so that
# every chain starts and ends at the west side of its band.
proc serpentine_chains {flops count} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[center_of $inst]]
  }
  set placed [lsort -integer -index 2 $placed]
  set total [llength $placed]
  set chains {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set size [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set band [lrange $placed $start [expr {$start + $size - 1}]]
    incr start $size
    set low [lindex $band 0 2]
    set high [lindex $band end 2]
    set stripes [expr {max(2, 2 * round(($high - $low) / (2.0 * $::scan_stripe_dbu)))}]
    set pitch [expr {max(1.0, double($high - $low + 1) / $stripes)}]
    set ordered {}
    foreach entry $band {
      lassign $entry inst x y
      set stripe [expr {min($stripes - 1, int(($y - $low) / $pitch))}]
      set key [expr {$stripe % 2 ? -$x : $x}]
      lappend ordered [list $inst $stripe $key]
    }
    set chain {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $ordered]] {
      lappend chain [lindex $entry 0]
    }
    lappend chains $chain
  }
  return $chains
}

# scan flops by clock
set scan_stripe_dbu [expr {20 * [$stitch_block getDbUnitsPerMicron]}]
set flops_of [dict create]
set clock_of [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] is clocked by [llength $clocks] clocks"
  }
  dict lappend flops_of [get_name [lindex $clocks 0]] $inst
  dict set clock_of [$inst getName] [get_name [lindex $clocks 0]]
}

# synchronizer first stages
# A flop whose data comes straight from another clock's flop or from a tie cell is the first stage of
# a synchronizer. It is kept off the chain ends and followed by its second stage.
set first_stage [dict create]
foreach name [dict keys $clock_of] {
  set inst [$stitch_block findInst $name]
  set source [driver_of [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} {
    continue
  }
  set source_name [$source getName]
  set constant [string match *tie* [[$source getMaster] getName]]
  set crossing [expr {[dict exists $clock_of $source_name] && [dict get $clock_of $source_name] ne [dict get $clock_of $name]}]
  if {$constant || $crossing} {
    dict set first_stage $name 1
  }
}

proc second_stage_of {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "D" && [dict exists $::clock_of [[$pin getInst] getName]]} {
      return [$pin getInst]
    }
  }
  return NULL
}

proc keep_stages_together {chain} {
  foreach inst $chain {
    if {![dict exists $::first_stage [$inst getName]]} {
      continue
    }
    set second [second_stage_of $inst]
    set at [lsearch -exact $chain $second]
    if {$second eq "NULL" || $at < 0} {
      continue
    }
    set chain [lreplace $chain $at $at]
    set chain [linsert $chain [expr {[lsearch -exact $chain $inst] + 1}] $second]
  }
  if {[dict exists $::first_stage [[lindex $chain end] getName]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }

  # A spare flop's data input is tied, so it counts as a first stage too. Spares at the tail of a
  # chain move to its head.
  set tail {}
  while {[llength $chain] > 1 && [string match spare_* [[lindex $chain end] getName]]} {
    set tail [linsert $tail 0 [lindex $chain end]]
    set chain [lrange $chain 0 end-1]
  }
  return [concat $tail $chain]
}

# Revision B's netlist must stay revision A's, scan chains included, so B takes A's chain order
# from SCAN_ORDER_IN (written by A's placement) instead of ordering its flops by its own placement.
proc planned_chains {clock count} {
  if {![info exists ::env(SCAN_ORDER_IN)] || $::env(SCAN_ORDER_IN) eq ""} {
    set chains {}
    foreach chain [serpentine_chains [dict get $::flops_of $clock] $count] {
      lappend chains [keep_stages_together $chain]
    }
    return $chains
  }
  set chains {}
  set in [open $::env(SCAN_ORDER_IN) r]
  while {[gets $in line] >= 0} {
    set names [lassign $line chain_clock]
    if {$chain_clock ne $clock} {
      continue
    }
    set chain {}
    foreach name $names {
      set inst [$::stitch_block findInst $name]
      if {$inst eq "NULL" || ![dict exists $::clock_of $name] || [dict get $::clock_of $name] ne $clock} {
        error "scan order names $name, which is not a scan flop on $clock here"
      }
      lappend chain $inst
    }
    lappend chains $chain
  }
  close $in
  set ordered 0
  foreach chain $chains {
    incr ordered [llength $chain]
  }
  if {[llength $chains] != $count || $ordered != [llength [dict get $::flops_of $clock]]} {
    error "scan order has [llength $chains] chains and $ordered flops on $clock, against $count chains and\
      [llength [dict get $::flops_of $clock]] flops here"
  }
  return $chains
}

# stitch
set chain_plan [list core_clk $::env(SCAN_CORE_CHAINS) hclk $::env(SCAN_HOST_CHAINS)]
set report [open [report_path 5_place_scan_chains.rpt] w]
set order [open [stage_path 5_place_scan_order.txt] w]
set port_index 0
foreach {clock count} $chain_plan {
  foreach chain [planned_chains $clock $count] {
    if {[dict exists $first_stage [[lindex $chain end] getName]]} {
      error "scan chain $port_index ends on [[lindex $chain end] getName], a synchronizer first stage or spare"
    }
    puts $order [list $clock {*}[lmap inst $chain {$inst getName}]]
    set net [port_net "scan_in\[$port_index\]"]
    foreach inst $chain {
      [$inst findITerm SCD] connect $net
      set net [net_of $inst Q]
    }
    set port [$stitch_block findBTerm "scan_out\[$port_index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      foreach pin [$old getITerms] {
        if {[string match *tie* [[[$pin getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$pin getInst]
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    puts $report "chain $port_index clock $clock length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
    puts "scan chain $port_index on $clock: [llength $chain] flops"
    incr port_index
  }
}
close $report
close $order
