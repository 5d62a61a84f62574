module fit_solver_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         start,
  input logic         abort,
  input logic         base_load,
  input logic [191:0] base_xf,
  input logic [15:0]  gain,
  input logic [95:0]  n00,
  input logic [95:0]  n01,
  input logic [95:0]  n02,
  input logic [95:0]  n11,
  input logic [95:0]  n12,
  input logic [95:0]  n22,
  input logic [79:0]  bx0,
  input logic [79:0]  bx1,
  input logic [79:0]  bx2,
  input logic [79:0]  by0,
  input logic [79:0]  by1,
  input logic [79:0]  by2
);

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] SOLVE = 4'd3;
  localparam logic [3:0] SOLVE_DRAIN = 4'd4;
  localparam logic [3:0] DIVIDE_SETUP = 4'd5;
  localparam logic [3:0] DIVIDE_END = 4'd7;
  localparam logic [3:0] COMPOSE = 4'd8;
  localparam logic [3:0] COMPOSE_DRAIN = 4'd9;
  localparam logic [3:0] FINISH = 4'd10;

  // op index of the last op for each write-back target, cofactors to py2 in the solve program
  // and eu to xtv in the compose program
  localparam logic [5:0] WRITTEN_AT [27] = '{
    6'd1, 6'd3, 6'd5, 6'd7, 6'd9, 6'd11, 6'd14, 6'd17, 6'd20, 6'd23, 6'd26, 6'd29, 6'd32,
    6'd2, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11, 6'd13, 6'd15, 6'd17, 6'd19, 6'd22, 6'd25};
  localparam int SOLVE_TARGETS = 13;

  logic         gold_request, gold_busy, gold_done, gold_ok, gold_singular, gold_range;
  logic         gate_request, gate_busy, gate_done, gate_ok, gate_singular, gate_range;
  logic [191:0] gold_result, gold_step, gate_result, gate_step;

  fit_solver gold (
    .clk (clk), .rst_n (rst_n), .start (start), .abort (abort), .base_load (base_load), .base_xf (base_xf),
    .gain (gain), .n00 (n00), .n01 (n01), .n02 (n02), .n11 (n11), .n12 (n12), .n22 (n22), .bx0 (bx0),
    .bx1 (bx1), .bx2 (bx2), .by0 (by0), .by1 (by1), .by2 (by2), .clock_request (gold_request),
    .busy (gold_busy), .done (gold_done), .ok (gold_ok), .singular (gold_singular), .range_error (gold_range),
    .result_xf (gold_result), .step (gold_step)
  );

  fit_solver_mutant gate (
    .clk (clk), .rst_n (rst_n), .start (start), .abort (abort), .base_load (base_load), .base_xf (base_xf),
    .gain (gain), .n00 (n00), .n01 (n01), .n02 (n02), .n11 (n11), .n12 (n12), .n22 (n22), .bx0 (bx0),
    .bx1 (bx1), .bx2 (bx2), .by0 (by0), .by1 (by1), .by2 (by2), .clock_request (gate_request),
    .busy (gate_busy), .done (gate_done), .ok (gate_ok), .singular (gate_singular), .range_error (gate_range),
    .result_xf (gate_result), .step (gate_step)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // last ops in the original's pipeline
  logic [3:0]      stage_valid;
  logic [3:0][4:0] stage_target;

  assign stage_valid = {gold.acc_valid && gold.acc_op.last, gold.m2_valid && gold.m2_op.last,
                        gold.m1_valid && gold.m1_op.last, gold.m0_valid && gold.m0_op.last};
  assign stage_target = {gold.acc_op.target, gold.m2_op.target, gold.m1_op.target, gold.m0_op.target};

  // A target counts as written once the last op of its program has left the accumulator, and it stays
  // written while that program and the result of the run last.
  logic [26:0] written;

  always_comb begin
    for (int target = 0; target < 27; target++) begin
      logic in_flight;
      logic passed;
      in_flight = 1'b0;
      for (int stage = 0; stage < 4; stage++) begin
        in_flight |= stage_valid[stage] && stage_target[stage] == 5'(target);
      end
      if (target < SOLVE_TARGETS) begin
        passed = (gold.state == SOLVE && gold.op_index > WRITTEN_AT[target]) ||
                 (gold.state >= SOLVE_DRAIN && gold.state <= COMPOSE_DRAIN);
      end else begin
        passed = (gold.state == COMPOSE && gold.op_index > WRITTEN_AT[target]) || gold.state == COMPOSE_DRAIN ||
                 (gold.state == FINISH && gold.ok) || (gold.state == IDLE && gold.done && gold.ok);
      end
      written[target] = passed && !in_flight;
    end
  end

  logic same_targets;

  always_comb begin
    same_targets = 1'b1;
    for (int n = 0; n < 6; n++) begin
      same_targets &= !written[n] || gold.cofactor[n] == gate.cofactor[n];
      same_targets &= !written[7 + n] || {gold.numerator_magnitude[n], gold.numerator_negative[n]} ==
                                         {gate.numerator_magnitude[n], gate.numerator_negative[n]};
      same_targets &= !written[21 + n] || gold_result[32*n +: 32] == gate_result[32*n +: 32];
    end
    same_targets &= !written[6] || gold.det == gate.det;
    same_targets &= !written[13] || gold.eu == gate.eu;
    same_targets &= !written[14] || gold.ev == gate.ev;
    same_targets &= !written[15] || gold.g00 == gate.g00;
    same_targets &= !written[16] || gold.g01 == gate.g01;
    same_targets &= !written[17] || gold.g10 == gate.g10;
    same_targets &= !written[18] || gold.g11 == gate.g11;
    same_targets &= !written[19] || gold.gu == gate.gu;
    same_targets &= !written[20] || gold.gv == gate.gv;
  end

  // The solver is started only while it is idle in the block, but a start in a run is ignored and
  // is left free here. The clock gate only drops edges, and every output is a function of the state,
  // so a proof over every edge covers the gated clock.
  always_comb begin
    if (first) assume (!rst_n);

    // The proof script cuts both booth trees from their operands, because the solver cannot match two
    // copies of the multiplier. Both copies hold the same logic, so they agree for equal operands, and
    // every real trace is still a trace of the cut model.
    assume ({gold.mul_a, gold.mul_b} != {gate.mul_a, gate.mul_b} ||
            {gold.level6[1], gold.level6[0]} == {gate.level6[1], gate.level6[0]});

    outputs_equal: assert (
      {gold_request, gold_busy, gold_done, gold_ok, gold_singular, gold_range, gold_step} ==
      {gate_request, gate_busy, gate_done, gate_ok, gate_singular, gate_range, gate_step});

    // the block stages result_xf only with a done pulse of an accepted fit
    result_equal: assert (!(gold_done && gold_ok) || gold_result == gate_result);

`ifndef OUTPUTS_ONLY
    // the original alone
    assert (gold.state <= FINISH && gold.quotient_index <= 3'd5);
    assert (!gold.done || gold.state == IDLE);
    assert (!gold.ok || gold.state == IDLE || gold.state == FINISH);
    assert (gold.state == SOLVE || gold.state == SOLVE_DRAIN || gold.state == COMPOSE ||
            gold.state == COMPOSE_DRAIN || !gold.pipe_busy);
    assert (gold.state != SOLVE || gold.op_index <= 6'd32);
    assert (gold.state != COMPOSE || gold.op_index <= 6'd25);
    for (int stage = 0; stage < 4; stage++) begin
      assert (!(gold.state == SOLVE && stage_valid[stage]) ||
              (stage_target[stage] < 5'(SOLVE_TARGETS) &&
               WRITTEN_AT[stage_target[stage]] == gold.op_index - 6'(stage + 1)));
      assert (!(gold.state == COMPOSE && stage_valid[stage]) ||
              (stage_target[stage] >= 5'(SOLVE_TARGETS) && stage_target[stage] <= 5'd26 &&
               WRITTEN_AT[stage_target[stage]] == gold.op_index - 6'(stage + 1)));
    end

    // the copies differ in the accumulator flag while idle and in targets not yet written in a run
    assert (gold.state == IDLE || gold.acc_valid == gate.acc_valid);
    assert (same_targets);
    assert ({gold.state, gold.op_index, gold.quotient_index, gold.bit_count, gold.done, gold.ok, gold.singular,
             gold.range_error, gold.shift_now, gold.sum_n00, gold.sum_n01, gold.sum_n02, gold.sum_n11,
             gold.sum_n12, gold.sum_n22, gold.sum_bx0, gold.sum_bx1, gold.sum_bx2, gold.sum_by0, gold.sum_by1,
             gold.sum_by2, gold.base_next, gold.base, gold.run_gain, gold.m0_valid, gold.m1_valid,
             gold.m2_valid, gold.m0_op, gold.m1_op, gold.m2_op, gold.acc_op, gold.acc, gold.remainder,
             gold.dividend_low, gold.quotient_bits, gold.quotient_negative, gold_step} ==
            {gate.state, gate.op_index, gate.quotient_index, gate.bit_count, gate.done, gate.ok, gate.singular,
             gate.range_error, gate.shift_now, gate.sum_n00, gate.sum_n01, gate.sum_n02, gate.sum_n11,
             gate.sum_n12, gate.sum_n22, gate.sum_bx0, gate.sum_bx1, gate.sum_bx2, gate.sum_by0, gate.sum_by1,
             gate.sum_by2, gate.base_next, gate.base, gate.run_gain, gate.m0_valid, gate.m1_valid,
             gate.m2_valid, gate.m0_op, gate.m1_op, gate.m2_op, gate.acc_op, gate.acc, gate.remainder,
             gate.dividend_low, gate.quotient_bits, gate.quotient_negative, gate_step});
    for (int n = 0; n < 6; n++) assert (gold.quotient[n] == gate.quotient[n]);
    assert (!gold.m0_valid || {gold.mul_a, gold.mul_b} == {gate.mul_a, gate.mul_b});
    assert (!gold.m1_valid || {gold.m1_sum, gold.m1_carry} == {gate.m1_sum, gate.m1_carry});
    assert (!gold.m2_valid || gold.product == gate.product);
`endif

`ifdef COVER
    // the late write-back, and a run that starts over a working register it changed
    cover (gold.state == IDLE && gate.write_back && gate.acc_op.target == 5'd0);
    cover (gold.state == SOLVE && gold.cofactor[0] != gate.cofactor[0]);
`endif
  end

endmodule
