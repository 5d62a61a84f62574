module reset_domains_bad_names (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic data,
  output logic core_out,
  output logic host_out
);

  // clean domains, but none of the listed synchronizers exists
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_out <= 1'b0;
    end else begin
      core_out <= data;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      host_out <= 1'b0;
    end else begin
      host_out <= data;
    end
  end

endmodule
