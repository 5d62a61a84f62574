# Clock slew at the typical corner
# Sign-off holds the slew at every clock pin, the memories' included, to 150 ps at the typical
# corner. The flow's slow and fast corners never show that limit: run 16's
# revision B left seven hclk registers at 249 ps behind a leaf buffer that the tree builder had
# placed about 800 um away. The clock-tree, global-route and final stages therefore time the
# typical corner beside slow and fast (open_stage's extra corners), the tree is repaired to
# CLOCK_SLEW_TARGET_NS once it is built, and each stage fails above CLOCK_SLEW_LIMIT_NS after
# every repair step.

# how the clock network meets a cell: "through" a buffer or inverter, at the clock pin of a "gate"
# that passes it on, or at the clock pin of a register or memory ("sink")
proc clock_slew_kind {cell} {
  set name [get_property $cell ref_name]
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} {
    return through
  }
  if {[string match sg13g2_*lgcp_* $name]} {
    return gate
  }
  return sink
}

# the clock pins that sign-off holds to its slew limit: those of registers, clock gates and
# memories, found from the clocks' source ports through buffers, inverters and clock gates
proc clock_slew_loads {} {
  set loads {}
  set seen [dict create]
  set frontier {}
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock slew: clock [get_name $clock] has a source that is no connected port"
      }
      lappend frontier [get_nets [[$port getNet] getName]]
    }
  }
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      # An antenna diode beside a memory's clock pin has no output and no clock pin.
      if {![llength [get_pins -quiet -of_objects $cell -filter "direction == output"]]} {
        continue
      }
      set kind [clock_slew_kind $cell]
      if {$kind ne "through"} {
        lappend loads $pin
      }
      if {$kind ne "sink"} {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne "" && $next ne "NULL"} {
            lappend frontier $next
          }
        }
      }
    }
  }
  if {![llength $loads]} {
    error "clock slew: no clock pin found"
  }
  return $loads
}

# the larger of the rising and falling slew at one corner, in ns
proc clock_slew_at {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set value [string trim [$vertex slew_scenes_string $edge [list $scene] max 0 6]]
    if {![string is double -strict $value]} {
      error "clock slew: no slew at [get_full_name $pin] ($value)"
    }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# {worst pin count} over the clock network at the corner, with count the pins above the limit
proc clock_slew_worst {corner limit_ns} {
  sta::worst_slack_cmd max
  set scene [sta::find_scene $corner]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [clock_slew_loads] {
    set slew [clock_slew_at $pin $scene]
    if {$slew > $limit_ns} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin $over]
}

# Reports the worst clock slew at the typical corner after a step, and stops the stage above the
# limit.
proc clock_slew_check {step} {
  if {![info exists ::clock_slew_started]} {
    file delete [report_path ${::stage_name}_clock_slew.rpt]
    set ::clock_slew_started 1
  }
  lassign [clock_slew_worst typ $::env(CLOCK_SLEW_LIMIT_NS)] worst pin over
  set line [format "clock slew at typical after %s: %.1f ps at %s, %d pins over %.0f ps" $step \
    [expr {$worst * 1000}] $pin $over [expr {$::env(CLOCK_SLEW_LIMIT_NS) * 1000}]]
  puts $line
  set channel [open [report_path ${::stage_name}_clock_slew.rpt] a]
  puts $channel $line
  close $channel
  if {$over > 0} {
    error "clock slew at typical above $::env(CLOCK_SLEW_LIMIT_NS) ns after $step"
  }
}

# Repairs the tree to the target: the clock pins of a net that are above it, or farther than
# CLOCK_REPEATER_DISTANCE_UM from their driver, get a repeater beside them, and the wire from the
# driver is split by further repeaters at most that distance apart. The distance catches the far
# leaves that the estimate underrates: on the trial build of release 1.3, revision A's tree read at
# most 109 ps at this stage, and 227 ps at an hclk register once globally routed, where three hclk
# leaves lay 700 to 750 um from their registers. Each
# repeater adds to the loads' insertion delay, which the port budgets bound for port registers, so
# the distance is long: release 1.2 mended revision B's 800 um hclk leaf with two buf_8 (33 ps at
# the sinks). The repeaters are legalized and placed FIRM.
# The memories and the early forward-select registers take their clock from a tap that the tree
# stage chose for its latency (flow/scripts/cts.tcl), and a repeater there takes from their lead. In
# the trial build, three repeaters in front of revision B's bank 1 memory, 666 um from its tap, left
# the tree stage at -1.429 ns on bank 1's forwarding path. The tree stage therefore leaves them
# alone, and global route repairs them on its own parasitics, with one repeater beside them.
proc clock_slew_own_tap {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  foreach pattern $::env(CTS_EARLY_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# the middle of a pin's shapes in database units, because a memory's origin lies hundreds of microns
# from its clock pins
proc clock_slew_pin_place {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# At the tree stage the distance or the slew of a register or clock-gate pin calls for repeaters,
# and the memories and early registers are left alone. At global route ("route") the slew alone
# counts for those pins, and a memory or early register gets one repeater beside it, which costs
# its lead the least, when its pin is above the target or farther than the distance from its tap.
# The distance catches what the global-route parasitics underrate: on release 1.3's first clean run
# bank 1's lower memory, 673 um from its tap, read below 135 ps there and 151.4 ps once extracted.
# With rounds 1 the caller legalizes, routes and estimates.
proc clock_slew_repair {target_ns stage {rounds 4}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step_um $::env(CLOCK_REPEATER_DISTANCE_UM)
  set ::clock_repeaters {}
  set cell $::env(CLOCK_REPEATER_CELL)
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    sta::worst_slack_cmd max
    set scene [sta::find_scene typ]
    set nets [dict create]
    foreach pin [clock_slew_loads] {
      set db_pin [sta::sta_to_db_pin $pin]
      set own [clock_slew_own_tap [$db_pin getInst]]
      if {$stage eq "tree" && $own} {
        continue
      }
      set far 0
      set driver [[$db_pin getNet] getFirstOutput]
      if {$driver ne "NULL" && ($stage eq "tree" || $own)} {
        lassign [clock_slew_pin_place $driver] driver_x driver_y
        lassign [clock_slew_pin_place $db_pin] x y
        set far [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $step_um}]
      }
      if {$far || [clock_slew_at $pin $scene] > $target_ns} {
        dict lappend nets [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    puts [format "clock slew repair round %d: %d nets with clock pins above %.0f ps at typical or over %.0f um from their driver" \
      $round [dict size $nets] [expr {$target_ns * 1000}] $step_um]
    if {![dict size $nets]} {
      break
    }
    dict for {name pins} $nets {
      set net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [clock_slew_pin_place $driver] from_x from_y
      } else {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set from_x [$box xMin]
        set from_y [$box yMin]
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach pin $pins {
        lassign [clock_slew_pin_place [sta::sta_to_db_pin $pin]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set to_x [expr {$sum_x / [llength $pins]}]
      set to_y [expr {$sum_y / [llength $pins]}]
      set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu}]
      set count [expr {max(1, int(ceil($length / $step_um)))}]
      if {$stage eq "route" && [clock_slew_own_tap [[sta::sta_to_db_pin [lindex $pins 0]] getInst]]} {
        set count 1
      }
      # from the loads back toward the driver, each repeater driving the one before
      set loads $pins
      for {set k $count} {$k >= 1} {incr k -1} {
        set fraction [expr {double($k) / $count}]
        set x [expr {($from_x + $fraction * ($to_x - $from_x)) / $dbu}]
        set y [expr {($from_y + $fraction * ($to_y - $from_y)) / $dbu}]
        insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] -buffer_name clock_repeater \
          -net_name clock_repeater_net
        # insert_buffer numbers the names that it is given, so the repeater is found as the new
        # driver of the loads
        set driver [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $cell} {
          error "clock slew repair: no repeater drives [get_full_name [lindex $loads 0]]"
        }
        lappend ::clock_repeaters [$driver getInst]
        set loads [get_pins [[$driver getInst] getName]/A]
        incr added
      }
      puts [format "clock slew repair: %s, %d loads at %.0f um from the driver, %d repeaters" $name [llength $pins] \
        $length $count]
    }
    if {$rounds == 1} {
      break
    }
    detailed_placement
    foreach inst $::clock_repeaters {
      $inst setPlacementStatus FIRM
    }
    estimate_parasitics -placement
  }
  puts "clock slew repair: $added repeaters"
  return $added
}

# At the clock tree, placement estimates give every wire the platform's signal wire values
# (2.1 ohm/um); the clock wire values are not applied to the tree's nets there. Long clock wires
# are routed on the upper layers, at about a quarter of that resistance. On run 16's trees these
# estimates read 340 ps (revision A) and 377 ps (revision B) at typical, where sign-off found 138 ps
# and 249 ps. With Metal4's values (CLOCK_SLEW_LAYER) revision A read 141 ps. The slew check and
# repair at this stage therefore estimate wires at that layer's values, and the platform's values
# are restored afterwards for the stage's timing repair.
proc clock_slew_placement {body} {
  foreach corner $::flow_corners {
    set_wire_rc -signal -layer $::env(CLOCK_SLEW_LAYER) -corner $corner
    set_wire_rc -clock -layer $::env(CLOCK_SLEW_LAYER) -corner $corner
  }
  estimate_parasitics -placement
  set failed [catch {uplevel 1 $body} message options]
  set_corner_rc
  estimate_parasitics -placement
  if {$failed} {
    return -options $options $message
  }
}

# the checks after each repair step of a placement-estimated stage
proc after_repair {step} {
  spares_check $step
  clock_slew_placement [list clock_slew_check $step]
}
