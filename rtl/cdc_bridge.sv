module cdc_bridge (
  input  logic        hclk,
  input  logic        h_rst_n,
  input  logic        h_core_up,
  input  logic        core_clk,
  input  logic        c_rst_n,
  input  logic        h_start,
  input  logic        h_write,
  input  logic [9:0]  h_addr,
  input  logic [31:0] h_wdata,
  output logic        h_done,
  output logic [31:0] h_rdata,
  output logic        h_error,
  output logic        h_busy,
  output logic        c_access,
  output logic        c_write,
  output logic [9:0]  c_addr,
  output logic [31:0] c_wdata,
  input  logic [31:0] c_rdata,
  input  logic        c_error
);

  logic        pending;
  logic        req;
  logic        accepted;
  logic        launch;
  logic        ack_synced;
  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        req_synced;
  logic [1:0]  sampled;
  logic        armed;
  logic        ack;
  logic [31:0] rdata_hold;
  logic        error_hold;

  // hclk half
  assign accepted = h_start & !req;
  assign launch = (accepted | pending) & !req & !ack_synced;

  // a core reset arrives only through h_core_up and drops the request it will never answer
  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      pending <= 1'b0;
      req <= 1'b0;
    end else if (!h_core_up) begin
      pending <= 1'b0;
      req <= 1'b0;
    end else begin
      if (launch) begin
        pending <= 1'b0;
      end else if (accepted) begin
        pending <= 1'b1;
      end

      if (launch) begin
        req <= 1'b1;
      end else if (ack_synced) begin
        req <= 1'b0;
      end
    end
  end

  // no reset, because the core reads these while a request is up
  always_ff @(posedge hclk) begin
    if (accepted) begin
      hold_write <= h_write;
      hold_addr <= h_addr;
      hold_wdata <= h_wdata;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (h_rst_n),
    .d     (ack),
    .q     (ack_synced)
  );

  // the response registers have been stable since before ack rose
  assign h_done = req & ack_synced;
  assign h_rdata = rdata_hold;
  assign h_error = error_hold;
  assign h_busy = pending | req | ack_synced;

  // core_clk half
  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (core_clk),
    .rst_n (c_rst_n),
    .d     (req),
    .q     (req_synced)
  );

  // after a reset a request is served only once the line has been seen low, so a request raised
  // before the hclk half saw a core reset is never performed. sampled skips the synchronizer's
  // reset value, which is no sample
  assign c_access = armed & req_synced & !ack;
  assign c_write = hold_write;
  assign c_addr = hold_addr;
  assign c_wdata = hold_wdata;

  always_ff @(posedge core_clk or negedge c_rst_n) begin
    if (!c_rst_n) begin
      sampled <= 2'b00;
      armed <= 1'b0;
      ack <= 1'b0;
    end else begin
      sampled <= {sampled[0], 1'b1};
      if (sampled[1] && !req_synced) begin
        armed <= 1'b1;
      end

      if (c_access) begin
        ack <= 1'b1;
      end else if (!req_synced) begin
        ack <= 1'b0;
      end
    end
  end

  // no reset, because the hclk half reads these on ack
  always_ff @(posedge core_clk) begin
    if (c_access) begin
      rdata_hold <= c_rdata;
      error_hold <= c_error;
    end
  end

endmodule
