if {![info exists ::sdc_mode]} {
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set ::sdc_mode $::env(SIGNOFF_MODE)
  } else {
    set ::sdc_mode func
  }
}
if {$::sdc_mode ni {func shift}} {
  error "carina_lrt.sdc: unknown mode $::sdc_mode"
}

# clocks
if {$::sdc_mode eq "func"} {
  set core_period 8.333
  set host_period 20.0
} else {
  set core_period 40.0
  set host_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $host_period [get_ports hclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# crossings
# The bridge holds its data stable while the request crosses, and the interrupt and core-ready paths end
# in synchronizers, so the crossings are bounded to one core period of the mode instead of timed.
set crossing_bound $core_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# the same bound for the host-to-core crossings
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# hold between asynchronous clocks has no meaning, and the synchronizers absorb it
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# the same for the host-to-core crossings
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# mode
if {$::sdc_mode eq "func"} {
  # functional mode keeps the flops on their data inputs and the reset synchronizers in the path
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # shift mode selects the scan inputs, bypasses the reset synchronizers and keeps both resets released
  set_case_analysis 1 [get_ports {scan_en test_mode core_rst_n hresetn}]
}

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set host_side [at_mean_arrival hclk]

# pixel input and tag output
if {$::sdc_mode eq "func"} {
  set pixel_budget 3.3
} else {
  set pixel_budget 10.0
}
set_input_delay {*}$core_side -max $pixel_budget [get_ports pix_*]
set_input_delay {*}$core_side -min 0.0 [get_ports pix_*]
set_output_delay {*}$core_side -max $pixel_budget [get_ports tag_*]
set_output_delay {*}$core_side -min 0.0 [get_ports tag_*]

# host interface
set host_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready}]
set host_outputs [get_ports {ahb_rdata* ahb_readyout ahb_resp irq}]
set_input_delay {*}$host_side -max 10.0 $host_inputs
set_input_delay {*}$host_side -min 0.0 $host_inputs
set_output_delay {*}$host_side -max 10.0 $host_outputs
set_output_delay {*}$host_side -min 0.0 $host_outputs

# resets
set_input_delay {*}$core_side -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$core_side -min 0.0 [get_ports core_rst_n]
# The bus releases hresetn on an hclk edge, so the AHB slave takes it without a synchronizer and its
# recovery and removal are timed against hclk within the bus budget.
set_input_delay {*}$host_side -max 10.0 [get_ports hresetn]
set_input_delay {*}$host_side -min 0.0 [get_ports hresetn]
if {$::sdc_mode eq "func"} {
  # core_rst_n is asynchronous. It reaches the core's reset synchronizers, where assertion is asynchronous
  # and release is synchronized, and the core-ready synchronizer on hclk. Its delay is bounded to one core
  # period instead of timed.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
  # every path from it ends in a synchronizer, so no hold check applies
  set_false_path -hold -from [get_ports core_rst_n]
}

# test
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set host_scan_in [get_ports {scan_in[8]}]
set host_scan_out [get_ports {scan_out[8]}]
set scan_fraction 0.25
set_input_delay {*}$core_side -max [expr {$scan_fraction * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_side -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$host_side -max [expr {$scan_fraction * $host_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$host_side -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$core_side -max [expr {$scan_fraction * $core_period}] $core_scan_in
set_input_delay {*}$core_side -min 0.0 $core_scan_in
set_output_delay {*}$core_side -max [expr {$scan_fraction * $core_period}] $core_scan_out
set_output_delay {*}$core_side -min 0.0 $core_scan_out
set_input_delay {*}$host_side -max [expr {$scan_fraction * $host_period}] $host_scan_in
set_input_delay {*}$host_side -min 0.0 $host_scan_in
set_output_delay {*}$host_side -max [expr {$scan_fraction * $host_period}] $host_scan_out
set_output_delay {*}$host_side -min 0.0 $host_scan_out
