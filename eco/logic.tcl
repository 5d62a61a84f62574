# fit edge fix in the register file
# The nets are found by the registers and the gate that synthesis named, which both revisions share.
# _177806_ is the nand of frame_end_evt and frame_is_acc, so its output is fit_request inverted.
set late_d [[find_pin {u_regs.late_cond_q$_DFF_PN0_} D] getNet]
set acc_allow [[find_pin {u_regs.acc_allow_q$_DFF_PN0_} D] getNet]
set solver_done [[find_pin {u_solver.done$_DFF_PN0_} Q] getNet]
set fit_request_n [[find_pin _177806_ Y] getNet]
set count0_d [[find_pin {u_regs.fit_count[0]$_DFFE_PN0P_} D] getNet]
set count1_d [[find_pin {u_regs.fit_count[1]$_DFFE_PN0P_} D] getNet]

proc pin_point {inst_name} {
  lassign [[find_inst $inst_name] getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# The solver's done flag and the fit request come from a single-strength flop and from a nand2
# whose nets lie on core_clk's worst paths (the discard counter and the solver's clock gate). A
# long branch to the register file slowed those paths by up to 0.45 ns at slow, so each signal
# reaches the register file through a spare buffer placed beside its driver, which adds only a
# buffer's input to the critical net.
set at [pin_point {u_solver.done$_DFF_PN0_}]
set done_buffer [eco_spare sg13g2_buf_2 {*}$at done_repeat]
set done_net [eco_net eco_solver_done]
eco_connect $done_buffer A $solver_done
eco_connect $done_buffer X $done_net

set at [pin_point _177806_]
set request_buffer [eco_spare sg13g2_buf_2 {*}$at fit_request_repeat]
set request_net [eco_net eco_fit_request_n]
eco_connect $request_buffer A $fit_request_n
eco_connect $request_buffer X $request_net

# late_cond_q also counts the solver's done cycle
# D = old D | (acc_allow & solver_done)
set at [pin_point {u_regs.late_cond_q$_DFF_PN0_}]
set term [eco_spare sg13g2_a21oi_1 {*}$at late_done_term]
set invert [eco_spare sg13g2_inv_1 {*}$at late_done_invert]
set term_net [eco_net eco_late_term_n]
set late_net [eco_net eco_late_cond]
eco_connect $term A1 $acc_allow
eco_connect $term A2 $done_net
eco_connect $term B1 $late_d
eco_connect $term Y $term_net
eco_connect $invert A $term_net
eco_connect $invert Y $late_net
eco_connect {u_regs.late_cond_q$_DFF_PN0_} D $late_net

# fit_count loads 2 on a fit request
# bit 0: D = old D & !fit_request
set at [pin_point {u_regs.fit_count[0]$_DFFE_PN0P_}]
set gate [eco_spare sg13g2_nand2_1 {*}$at count0_clear]
set invert [eco_spare sg13g2_inv_1 {*}$at count0_invert]
set gate_net [eco_net eco_fit_count0_n]
set count0_net [eco_net eco_fit_count0]
eco_connect $gate A $count0_d
eco_connect $gate B $request_net
eco_connect $gate Y $gate_net
eco_connect $invert A $gate_net
eco_connect $invert Y $count0_net
eco_connect {u_regs.fit_count[0]$_DFFE_PN0P_} D $count0_net

# bit 1: D = old D | fit_request
set at [pin_point {u_regs.fit_count[1]$_DFFE_PN0P_}]
set invert [eco_spare sg13g2_inv_1 {*}$at count1_invert]
set gate [eco_spare sg13g2_nand2_1 {*}$at count1_set]
set invert_net [eco_net eco_fit_count1_n]
set count1_net [eco_net eco_fit_count1]
eco_connect $invert A $count1_d
eco_connect $invert Y $invert_net
eco_connect $gate A $invert_net
eco_connect $gate B $request_net
eco_connect $gate Y $count1_net
eco_connect {u_regs.fit_count[1]$_DFFE_PN0P_} D $count1_net
