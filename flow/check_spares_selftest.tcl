set source_db $::env(CHECK_ODB)
set bad_db [file join [file dirname $source_db] selftest_spares.odb]

# copy with one spare moved, one input untied and one spare flop removed
read_db $source_db
set block [ord::get_db_block]
set moved [$block findInst spare_grid05_2]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 960}] $y
$moved setPlacementStatus FIRM
set untied [$block findInst spare_regs0_3]
set tie [[$untied findITerm A] getNet]
$tie setDoNotTouch 0
$untied setDoNotTouch 0
[$untied findITerm A] disconnect
$untied setDoNotTouch 1
$tie setDoNotTouch 1
set removed [$block findInst spare_fft1_0]
set held {}
foreach pin [$removed getITerms] {
  if {[$pin getNet] ne "NULL" && [[$pin getNet] isDoNotTouch]} {
    lappend held [$pin getNet]
    [$pin getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $removed
foreach net $held {
  $net setDoNotTouch 1
}

# with a metal-only change's record, one more spare is put to use without being recorded
set expected 3
if {[info exists ::env(ECO_RECORD)]} {
  set unlisted [$block findInst spare_grid00_7]
  set tie [[$unlisted findITerm A] getNet]
  $tie setDoNotTouch 0
  $unlisted setDoNotTouch 0
  [$unlisted findITerm A] disconnect
  [$unlisted findITerm A] connect [[[$block findInst spare_grid00_0] findITerm CLK] getNet]
  $unlisted setDoNotTouch 1
  $tie setDoNotTouch 1
  incr expected
}
write_db $bad_db

set ::env(CHECK_ODB) $bad_db
set status 0
if {[catch {exec openroad -no_init -no_splash -exit flow/check_spares.tcl 2>@1} output options]} {
  set code [dict get $options -errorcode]
  if {[lindex $code 0] eq "CHILDSTATUS"} {
    set status [lindex $code 2]
  } else {
    set status -1
  }
}
file delete $bad_db
puts [join [lsearch -all -inline [split $output \n] *MISS*] \n]

set caught 0
set patterns {"*MISS spare_grid05_2 moved*" "*MISS spare_regs0_3/A is not tied low*" "*MISS spare_fft1_0 is missing*"}
if {$expected == 4} {
  lappend patterns "*MISS spare_grid00_7/A is not tied low (a spare that the ECO record does not list)*"
}
foreach pattern $patterns {
  if {[string match $pattern $output]} {
    incr caught
  }
}
if {$status == 1 && $caught == $expected} {
  puts "check_spares_selftest: all $expected faults were caught"
  exit 0
}
puts "check_spares_selftest: $caught of $expected faults caught (exit status $status)"
exit 1
