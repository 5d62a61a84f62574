module peak_search_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         start,
  input logic         abort,
  input logic [191:0] xf,
  input logic [11:0]  slip_tol,
  input logic [4:0]   radius,
  input logic         pk_rd_valid,
  input logic [31:0]  pk_rd_data0,
  input logic [31:0]  pk_rd_data1
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SCAN = 3'd1;

  logic [31:0] gold_peak0, gold_peak1, gold_peak0_nb_u, gold_peak0_nb_v, gold_peak1_nb_u, gold_peak1_nb_v, gold_pairing;
  logic [31:0] gate_peak0, gate_peak1, gate_peak0_nb_u, gate_peak0_nb_v, gate_peak1_nb_u, gate_peak1_nb_v, gate_pairing;
  logic        gold_request, gold_busy, gold_done, gold_rd_en, gold_slip;
  logic        gate_request, gate_busy, gate_done, gate_rd_en, gate_slip;
  logic [8:0]  gold_rd_word, gate_rd_word;

  peak_search gold (
    .clk (clk), .rst_n (rst_n), .start (start), .abort (abort), .xf (xf), .slip_tol (slip_tol), .radius (radius),
    .clock_request (gold_request), .busy (gold_busy), .done (gold_done), .pk_rd_en (gold_rd_en),
    .pk_rd_word (gold_rd_word), .pk_rd_valid (pk_rd_valid), .pk_rd_data0 (pk_rd_data0), .pk_rd_data1 (pk_rd_data1),
    .peak0 (gold_peak0), .peak1 (gold_peak1), .peak0_nb_u (gold_peak0_nb_u), .peak0_nb_v (gold_peak0_nb_v),
    .peak1_nb_u (gold_peak1_nb_u), .peak1_nb_v (gold_peak1_nb_v), .pairing (gold_pairing), .slip (gold_slip)
  );

  peak_search_mutant gate (
    .clk (clk), .rst_n (rst_n), .start (start), .abort (abort), .xf (xf), .slip_tol (slip_tol), .radius (radius),
    .clock_request (gate_request), .busy (gate_busy), .done (gate_done), .pk_rd_en (gate_rd_en),
    .pk_rd_word (gate_rd_word), .pk_rd_valid (pk_rd_valid), .pk_rd_data0 (pk_rd_data0), .pk_rd_data1 (pk_rd_data1),
    .peak0 (gate_peak0), .peak1 (gate_peak1), .peak0_nb_u (gate_peak0_nb_u), .peak0_nb_v (gate_peak0_nb_v),
    .peak1_nb_u (gate_peak1_nb_u), .peak1_nb_v (gate_peak1_nb_v), .pairing (gate_pairing), .slip (gate_slip)
  );

  // reads in flight
  logic [1:0] requested = 2'b00;
  logic       first = 1'b1;

  always_ff @(posedge clk) begin
    requested <= {requested[0], gold_rd_en};
    first <= 1'b0;
  end

  logic [9:0] returned;
  logic       same_best;
  logic       first_pass;

  assign returned = gold.cand_valid && gold.cand_last ? 10'd512 : {1'b0, gold.return_word};
  assign same_best = {gold.best_valid, gold.best_point, gold.best_m} == {gate.best_valid, gate.best_point, gate.best_m};
  assign first_pass = gold.state == SCAN && !gold.second_pass;

  // The block starts a search only when an FFT ends. A new FFT needs a tile armed while FFT_BUSY,
  // which covers the search, is 0, so no start meets a running search, an abort or a read in flight.
  // PEAK_RADIUS is 0 or at least 2, because a radius of 1 leaves no bin to search. tile_fft answers
  // each read two cycles later while the search runs, because the FFT is idle then and MEMTEST aborts
  // the search before any memory test access. The block gates this clock, which only drops edges at
  // which the search is idle and no read returns, so the assumptions hold on the edges it keeps.
  always_comb begin
    if (first) assume (!rst_n);
    if (start) assume (!gold_busy && !abort && radius != 5'd1 && !gold_rd_en && !requested[0] && !requested[1]);
    if (gold_busy) assume (pk_rd_valid == requested[1]);
    else if (pk_rd_valid) assume (requested[1]);

    outputs_equal: assert (
      {gold_request, gold_busy, gold_done, gold_rd_en, gold_rd_word, gold_peak0, gold_peak1, gold_peak0_nb_u,
       gold_peak0_nb_v, gold_peak1_nb_u, gold_peak1_nb_v, gold_pairing, gold_slip} ==
      {gate_request, gate_busy, gate_done, gate_rd_en, gate_rd_word, gate_peak0, gate_peak1, gate_peak0_nb_u,
       gate_peak0_nb_v, gate_peak1_nb_u, gate_peak1_nb_v, gate_pairing, gate_slip});

`ifndef OUTPUTS_ONLY
    // the original alone
    assert (gold.state <= 3'd3 && gold.busy == (gold.state != IDLE));
    assert (!gold.busy || gold.radius_limit >= 10'd4);
    assert (gold.state == SCAN || gold.return_word == 9'd0);
    assert (!(gold.cand_valid && gold.cand_last) || gold.return_word == 9'd0);
    assert (gold.state != SCAN || (gold.issue_count <= 10'd512 && gold.issuing == (gold.issue_count != 10'd512)));
    assert (gold.state != SCAN ||
            gold.cand_last == ((gold.return_word == 9'd511 && !gold.cand_valid) ||
                               (gold.return_word == 9'd0 && gold.cand_valid)));
    assert (gold.state != SCAN || gold.issue_count == returned + gold_rd_en + requested[0] + requested[1]);
    assert (!first_pass || !(gold.return_word >= 9'd3 || gold.cand_last) || gold.best_valid);
    assert (!first_pass || gold.return_word != 9'd2 || gold.best_valid ||
            (gold.cand_valid && gold.cand_word == 9'd1 && gold.cand_low_ok));

    // the copies differ only in the candidate flag and the running best
    assert (gold.cand_valid == gate.cand_valid ||
            (gate.cand_valid && !gold.cand_valid && !gold.cand_last &&
             (gold.state == IDLE || (!gold.cand_low_ok && !gold.cand_high_ok))));
    assert (same_best || gold.state == IDLE || (first_pass && !gold.best_valid && !gate.best_valid));
    assert ({gold.state, gold.second_pass, gold.issuing, gold.issue_count, gold.return_word, gold.step,
             gold.nb_issue, gold.nb_return, gold.cand_last, gold.cand_word, gold.cand_low_m, gold.cand_high_m,
             gold.cand_low_ok, gold.cand_high_ok, gold.row0_u, gold.row0_v, gold.row1_u, gold.row1_v,
             gold.tolerance, gold.radius_limit, gold.peak0_point, gold.peak0_m, gold.peak1_point, gold.peak1_m,
             gold.abs_minus_u, gold.abs_minus_v, gold.abs_plus_u, gold.abs_plus_v, gold.swapped,
             gold.paired_first, gold.paired_second} ==
            {gate.state, gate.second_pass, gate.issuing, gate.issue_count, gate.return_word, gate.step,
             gate.nb_issue, gate.nb_return, gate.cand_last, gate.cand_word, gate.cand_low_m, gate.cand_high_m,
             gate.cand_low_ok, gate.cand_high_ok, gate.row0_u, gate.row0_v, gate.row1_u, gate.row1_v,
             gate.tolerance, gate.radius_limit, gate.peak0_point, gate.peak0_m, gate.peak1_point, gate.peak1_m,
             gate.abs_minus_u, gate.abs_minus_v, gate.abs_plus_u, gate.abs_plus_v, gate.swapped,
             gate.paired_first, gate.paired_second});
    for (int n = 0; n < 8; n++) assert (gold.nb_m[n] == gate.nb_m[n]);
    for (int n = 0; n < 4; n++) assert (gold.distance[n] == gate.distance[n]);
`endif

`ifdef COVER
    // the mutation acts, after a start and after an abort in the scan
    cover (gold.state == SCAN && gate.cand_valid && !gold.cand_valid);
    cover (gold.state == IDLE && !same_best);
    cover (first_pass && gold.best_valid && gold.return_word == 9'd4);
`endif
  end

endmodule
