# The flow times CORNERS. A stage can add corners that it only reports on, such as typical, at which
# sign-off judges clock slew (flow/scripts/clock_slew.tcl); ::flow_corners holds the session's list.
proc read_libraries {{extra_corners {}}} {
  set ::flow_corners [concat $::env(CORNERS) $extra_corners]
  define_corners {*}$::flow_corners
  foreach corner $::flow_corners {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
}

proc open_stage {odb {extra_corners {}}} {
  read_libraries $extra_corners
  read_db $odb
  read_sdc flow/constraints/carina_lrt.sdc
  set_corner_rc
}

# Sign-off extracts the routed layout with the kit's rules and scales the capacitance for each
# corner (1.12 at slow, 0.88 at fast, in RC_CAP_SCALE). With the platform's nominal values alone,
# run 9's revision A read +0.189 ns of setup slack in routed timing and -0.086 ns at sign-off. The
# platform's layer and wire values are therefore set once for each corner, with the capacitance
# scaled, for the estimates of placement, clock tree and global route.
proc corner_cap_scale {corner} {
  if {![dict exists $::env(RC_CAP_SCALE) $corner]} {
    error "RC_CAP_SCALE has no factor for corner $corner"
  }
  return [dict get $::env(RC_CAP_SCALE) $corner]
}

proc set_corner_rc {} {
  rename ::set_layer_rc ::nominal_set_layer_rc
  rename ::set_wire_rc ::nominal_set_wire_rc
  proc ::set_layer_rc {args} { corner_rc ::nominal_set_layer_rc $args }
  proc ::set_wire_rc {args} { corner_rc ::nominal_set_wire_rc $args }
  set failed [catch {source $::env(PLATFORM_DIR)/setRC.tcl} message]
  rename ::set_layer_rc {}
  rename ::set_wire_rc {}
  rename ::nominal_set_layer_rc ::set_layer_rc
  rename ::nominal_set_wire_rc ::set_wire_rc
  if {$failed} {
    error $message
  }
}

proc corner_rc {command arguments} {
  set at [lsearch -exact $arguments -capacitance]
  foreach name $::flow_corners {
    set scaled $arguments
    if {$at >= 0} {
      set value [lindex $arguments [expr {$at + 1}]]
      lset scaled [expr {$at + 1}] [expr {$value * [corner_cap_scale $name]}]
    }
    $command {*}$scaled -corner $name
  }
}

# The same factors on the extracted parasitics: a copy of the SPEF for each corner whose capacitance
# unit carries the factor, as sign-off's corner files do, read for that corner.
proc read_corner_spefs {spef} {
  foreach name $::flow_corners {
    set copy "[file rootname $spef].$name.spef"
    scale_spef $spef $copy [corner_cap_scale $name]
    read_spef -corner $name $copy
  }
}

proc scale_spef {source target scale} {
  set in [open $source r]
  set out [open $target.tmp w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      puts $out "*C_UNIT $scale PF"
      set found 1
      break
    }
    puts $out $line
    if {[string match {\*NAME_MAP*} $line] || [string match {\*D_NET*} $line]} {
      break
    }
  }
  if {!$found} {
    close $in
    close $out
    file delete $target.tmp
    error "no '*C_UNIT 1 PF' line in the header of $source"
  }
  fconfigure $in -translation binary
  fconfigure $out -translation binary
  fcopy $in $out
  close $in
  close $out
  file rename -force $target.tmp $target
}

proc stage_path {name} {
  return [file join $::env(BUILD_DIR) $name]
}

proc report_path {name} {
  file mkdir [file join $::env(BUILD_DIR) reports]
  return [file join $::env(BUILD_DIR) reports $name]
}
