module reset_domains_bad_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_n = test_mode ? arst_n : stage[1];

endmodule

module reset_domains_bad (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic test_mode,
  input  logic data,
  output logic core_out,
  output logic host_out
);

  logic core_rst_sync_n;
  logic bridge_core_rst_n;
  logic bridge_host_rst_n;
  logic both_rst_n;
  logic core_state;
  logic core_crossed;
  logic host_state;
  logic host_direct;

  assign both_rst_n = core_rst_n & hresetn;

  reset_domains_bad_sync u_core_rst (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  // cleared by either reset
  reset_domains_bad_sync u_bridge_core_rst (
    .clk       (core_clk),
    .arst_n    (both_rst_n),
    .test_mode (test_mode),
    .rst_n     (bridge_core_rst_n)
  );

  reset_domains_bad_sync u_bridge_host_rst (
    .clk       (hclk),
    .arst_n    (both_rst_n),
    .test_mode (test_mode),
    .rst_n     (bridge_host_rst_n)
  );

  // allowed: own synchronizer
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      core_state <= 1'b0;
    end else begin
      core_state <= data;
    end
  end

  // not allowed: hresetn through the combined synchronizer
  always_ff @(posedge core_clk or negedge bridge_core_rst_n) begin
    if (!bridge_core_rst_n) begin
      core_crossed <= 1'b0;
    end else begin
      core_crossed <= core_state;
    end
  end

  // not allowed: core_rst_n through the combined synchronizer
  always_ff @(posedge hclk or negedge bridge_host_rst_n) begin
    if (!bridge_host_rst_n) begin
      host_state <= 1'b0;
    end else begin
      host_state <= data;
    end
  end

  // not allowed: a core_clk synchronizer resetting an hclk flop
  always_ff @(posedge hclk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      host_direct <= 1'b0;
    end else begin
      host_direct <= host_state;
    end
  end

  assign core_out = core_crossed;
  assign host_out = host_direct;

endmodule
