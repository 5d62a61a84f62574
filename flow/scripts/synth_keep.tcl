# Sourced by ORFS synthesis (SYNTH_CANONICALIZE_TCL) after the sources are read.
#
# Flat synthesis merges registers that always hold the same value. Both site banks register the
# same write request, so one bank's write-data, request-data and request-half registers served both
# banks' SRAM inputs from one place, and in revision B those paths missed setup by up to 0.56 ns at
# sign-off (run 9, u_bank1.calc_wdata to u_bank0.fwd1_data and u_bank0.u_ram_hi B_DIN). Each bank
# keeps its own copies here: the processes are turned into registers and those registers get the
# keep attribute, which the merge pass respects. The function is unchanged.
yosys proc
foreach bank {u_bank0 u_bank1} {
  foreach name {calc_wdata req_wdata req_mt_hi} {
    # the frontend keeps one module for each instance, named site_bank$carina_lrt.u_bankN
    set pattern "site_bank*.${bank}/w:${name} %ci1 site_bank*.${bank}/c:* %i"
    # A name that matches no register stops synthesis, so a renamed signal can't pass silently.
    yosys select -assert-min 1 {*}$pattern
    yosys setattr -set keep 1 {*}$pattern
  }
}
