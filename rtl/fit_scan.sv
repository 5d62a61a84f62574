module fit_scan #(
  parameter LANE = 0,
  parameter SCAN_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        abort,
  input  logic        accumulate,
  input  logic [23:0] threshold,
  output logic        clock_request,
  output logic        busy,
  output logic        done,
  output logic        clr0_valid,
  output logic [8:0]  clr0_addr,
  input  logic        rd0_valid,
  input  logic [63:0] rd0_data,
  output logic        clr1_valid,
  output logic [8:0]  clr1_addr,
  input  logic        rd1_valid,
  input  logic [63:0] rd1_data,
  output logic [47:0] n00,
  output logic [47:0] n01,
  output logic [47:0] n02,
  output logic [47:0] n11,
  output logic [47:0] n12,
  output logic [47:0] n22,
  output logic [39:0] bx0,
  output logic [39:0] bx1,
  output logic [39:0] bx2,
  output logic [39:0] by0,
  output logic [39:0] by1,
  output logic [39:0] by2,
  output logic [10:0] sat_count
);

  localparam int WORDS = (SCAN_LANES == 1) ? 1024 : 512;
  localparam bit USE_BANK0 = (SCAN_LANES == 1) || (LANE == 0);
  localparam bit USE_BANK1 = (SCAN_LANES == 1) || (LANE == 1);

  // x * k for k in -16..15, k = 4*k[4:2] + k[1:0], from registered multiples of x
  function automatic logic signed [35:0] times_small(
    input logic signed [35:0] x,
    input logic signed [35:0] x3,
    input logic signed [35:0] xn,
    input logic signed [35:0] xn3,
    input logic        [4:0]  k
  );
    logic signed [35:0] high;
    logic signed [35:0] low;
    case (k[4:2])
      3'd0:    high = '0;
      3'd1:    high = x;
      3'd2:    high = x <<< 1;
      3'd3:    high = x3;
      3'd4:    high = xn <<< 2;
      3'd5:    high = xn3;
      3'd6:    high = xn <<< 1;
      default: high = xn;
    endcase
    case (k[1:0])
      2'd0:    low = '0;
      2'd1:    low = x;
      2'd2:    low = x <<< 1;
      default: low = x3;
    endcase
    return (high <<< 2) + low;
  endfunction

  // issue
  logic        issuing;
  logic [10:0] issue_count;
  logic        scan_accumulate;
  logic [23:0] scan_threshold;
  logic        issue_last;
  logic        issue_bank;
  logic [8:0]  issue_word;

  assign issue_last = (issue_count == 11'(WORDS - 1));
  assign issue_bank = (SCAN_LANES == 1) ? issue_count[0] : LANE[0];
  assign issue_word = (SCAN_LANES == 1) ? issue_count[9:1] : issue_count[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_count <= '0;
      scan_accumulate <= 1'b0;
      scan_threshold <= '0;
    end else if (abort) begin
      issuing <= 1'b0;
    end else if (start && !busy) begin
      issuing <= 1'b1;
      issue_count <= '0;
      scan_accumulate <= accumulate;
      scan_threshold <= threshold;
    end else if (issuing) begin
      issuing <= !issue_last;
      issue_count <= issue_count + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clr0_valid <= 1'b0;
      clr1_valid <= 1'b0;
    end else begin
      clr0_valid <= USE_BANK0 && issuing && !issue_bank && !abort;
      clr1_valid <= USE_BANK1 && issuing && issue_bank && !abort;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clr0_addr <= '0;
      clr1_addr <= '0;
    end else begin
      if (USE_BANK0 && issuing && !issue_bank) begin
        clr0_addr <= issue_word;
      end
      if (USE_BANK1 && issuing && issue_bank) begin
        clr1_addr <= issue_word;
      end
    end
  end

  // reads in flight, one cycle behind clr_valid
  logic read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (clr0_valid || clr1_valid) && !abort;
    end
  end

  // returned word and its site
  logic        rd_valid;
  logic [63:0] rd_data;
  logic [9:0]  return_count;
  logic        return_bank;
  logic [8:0]  return_word;

  assign rd_valid = (USE_BANK0 && rd0_valid) || (USE_BANK1 && rd1_valid);
  assign rd_data = (USE_BANK1 && rd1_valid) ? rd1_data : rd0_data;
  assign return_bank = (SCAN_LANES == 1) ? return_count[0] : LANE[0];
  assign return_word = (SCAN_LANES == 1) ? return_count[9:1] : return_count[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_count <= '0;
    end else if (start && !busy) begin
      return_count <= '0;
    end else if (rd_valid) begin
      return_count <= return_count + 10'd1;
    end
  end

  // p0: decode and classify
  logic               p0_valid;
  logic               p0_use;
  logic               p0_saturated;
  logic [23:0]        p0_s;
  logic signed [19:0] p0_mx;
  logic signed [19:0] p0_my;
  logic [4:0]         p0_ic;
  logic [4:0]         p0_jc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      p0_use <= 1'b0;
      p0_saturated <= 1'b0;
    end else begin
      p0_valid <= rd_valid && !abort;
      p0_use <= rd_valid && !abort && scan_accumulate && (rd_data[63:40] != 24'hFFFFFF) && (rd_data[63:40] >= scan_threshold);
      p0_saturated <= rd_valid && !abort && scan_accumulate && (rd_data[63:40] == 24'hFFFFFF);
    end
  end

  always_ff @(posedge clk) begin
    p0_s <= rd_data[63:40];
    p0_mx <= rd_data[39:20];
    p0_my <= rd_data[19:0];
    p0_ic <= {~return_word[3], return_word[2:0], return_bank};
    p0_jc <= {~return_word[8], return_word[7:4]};
  end

  // p1: multiples of s, mx, my
  logic               p1_valid;
  logic               p1_use;
  logic [4:0]         p1_ic;
  logic [4:0]         p1_jc;
  logic signed [35:0] p1_s;
  logic signed [35:0] p1_s3;
  logic signed [35:0] p1_sn;
  logic signed [35:0] p1_sn3;
  logic signed [35:0] p1_mx;
  logic signed [35:0] p1_mx3;
  logic signed [35:0] p1_mxn;
  logic signed [35:0] p1_mxn3;
  logic signed [35:0] p1_my;
  logic signed [35:0] p1_my3;
  logic signed [35:0] p1_myn;
  logic signed [35:0] p1_myn3;
  logic signed [35:0] p0_s_wide;
  logic signed [35:0] p0_mx_wide;
  logic signed [35:0] p0_my_wide;

  assign p0_s_wide = 36'(p0_s);
  assign p0_mx_wide = 36'(p0_mx);
  assign p0_my_wide = 36'(p0_my);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_use <= 1'b0;
    end else begin
      p1_valid <= p0_valid && !abort;
      p1_use <= p0_use && !abort;
    end
  end

  always_ff @(posedge clk) begin
    p1_ic <= p0_ic;
    p1_jc <= p0_jc;
    p1_s <= p0_s_wide;
    p1_s3 <= p0_s_wide + (p0_s_wide <<< 1);
    p1_sn <= -p0_s_wide;
    p1_sn3 <= p0_s_wide - (p0_s_wide <<< 2);
    p1_mx <= p0_mx_wide;
    p1_mx3 <= p0_mx_wide + (p0_mx_wide <<< 1);
    p1_mxn <= -p0_mx_wide;
    p1_mxn3 <= p0_mx_wide - (p0_mx_wide <<< 2);
    p1_my <= p0_my_wide;
    p1_my3 <= p0_my_wide + (p0_my_wide <<< 1);
    p1_myn <= -p0_my_wide;
    p1_myn3 <= p0_my_wide - (p0_my_wide <<< 2);
  end

  // p2: first order products
  logic               p2_valid;
  logic               p2_use;
  logic [4:0]         p2_ic;
  logic [4:0]         p2_jc;
  logic signed [35:0] p2_s;
  logic signed [35:0] p2_mx;
  logic signed [35:0] p2_my;
  logic signed [35:0] p2_s_ic;
  logic signed [35:0] p2_s_jc;
  logic signed [35:0] p2_mx_ic;
  logic signed [35:0] p2_mx_jc;
  logic signed [35:0] p2_my_ic;
  logic signed [35:0] p2_my_jc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_use <= 1'b0;
    end else begin
      p2_valid <= p1_valid && !abort;
      p2_use <= p1_use && !abort;
    end
  end

  always_ff @(posedge clk) begin
    p2_ic <= p1_ic;
    p2_jc <= p1_jc;
    p2_s <= p1_s;
    p2_mx <= p1_mx;
    p2_my <= p1_my;
    p2_s_ic <= times_small(p1_s, p1_s3, p1_sn, p1_sn3, p1_ic);
    p2_s_jc <= times_small(p1_s, p1_s3, p1_sn, p1_sn3, p1_jc);
    p2_mx_ic <= times_small(p1_mx, p1_mx3, p1_mxn, p1_mxn3, p1_ic);
    p2_mx_jc <= times_small(p1_mx, p1_mx3, p1_mxn, p1_mxn3, p1_jc);
    p2_my_ic <= times_small(p1_my, p1_my3, p1_myn, p1_myn3, p1_ic);
    p2_my_jc <= times_small(p1_my, p1_my3, p1_myn, p1_myn3, p1_jc);
  end

  // p3: multiples of s*ic and s*jc
  logic               p3_valid;
  logic               p3_use;
  logic [4:0]         p3_ic;
  logic [4:0]         p3_jc;
  logic signed [35:0] p3_s_ic;
  logic signed [35:0] p3_s_ic3;
  logic signed [35:0] p3_s_icn;
  logic signed [35:0] p3_s_icn3;
  logic signed [35:0] p3_s_jc;
  logic signed [35:0] p3_s_jc3;
  logic signed [35:0] p3_s_jcn;
  logic signed [35:0] p3_s_jcn3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_use <= 1'b0;
    end else begin
      p3_valid <= p2_valid && !abort;
      p3_use <= p2_use && !abort;
    end
  end

  always_ff @(posedge clk) begin
    p3_ic <= p2_ic;
    p3_jc <= p2_jc;
    p3_s_ic <= p2_s_ic;
    p3_s_ic3 <= p2_s_ic + (p2_s_ic <<< 1);
    p3_s_icn <= -p2_s_ic;
    p3_s_icn3 <= p2_s_ic - (p2_s_ic <<< 2);
    p3_s_jc <= p2_s_jc;
    p3_s_jc3 <= p2_s_jc + (p2_s_jc <<< 1);
    p3_s_jcn <= -p2_s_jc;
    p3_s_jcn3 <= p2_s_jc - (p2_s_jc <<< 2);
  end

  // p4: second order products
  logic               p4_valid;
  logic               p4_use;
  logic signed [35:0] p4_s_ic_ic;
  logic signed [35:0] p4_s_ic_jc;
  logic signed [35:0] p4_s_jc_jc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
      p4_use <= 1'b0;
    end else begin
      p4_valid <= p3_valid && !abort;
      p4_use <= p3_use && !abort;
    end
  end

  always_ff @(posedge clk) begin
    p4_s_ic_ic <= times_small(p3_s_ic, p3_s_ic3, p3_s_icn, p3_s_icn3, p3_ic);
    p4_s_ic_jc <= times_small(p3_s_ic, p3_s_ic3, p3_s_icn, p3_s_icn3, p3_jc);
    p4_s_jc_jc <= times_small(p3_s_jc, p3_s_jc3, p3_s_jcn, p3_s_jcn3, p3_jc);
  end

  // sums
  logic clear_sums;

  assign clear_sums = start && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n02 <= '0;
      n12 <= '0;
      n22 <= '0;
      bx0 <= '0;
      bx1 <= '0;
      bx2 <= '0;
      by0 <= '0;
      by1 <= '0;
      by2 <= '0;
    end else if (clear_sums) begin
      n02 <= '0;
      n12 <= '0;
      n22 <= '0;
      bx0 <= '0;
      bx1 <= '0;
      bx2 <= '0;
      by0 <= '0;
      by1 <= '0;
      by2 <= '0;
    end else if (p2_use) begin
      n02 <= n02 + 48'(p2_s_ic);
      n12 <= n12 + 48'(p2_s_jc);
      n22 <= n22 + 48'(p2_s);
      bx0 <= bx0 + 40'(p2_mx_ic);
      bx1 <= bx1 + 40'(p2_mx_jc);
      bx2 <= bx2 + 40'(p2_mx);
      by0 <= by0 + 40'(p2_my_ic);
      by1 <= by1 + 40'(p2_my_jc);
      by2 <= by2 + 40'(p2_my);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n00 <= '0;
      n01 <= '0;
      n11 <= '0;
    end else if (clear_sums) begin
      n00 <= '0;
      n01 <= '0;
      n11 <= '0;
    end else if (p4_use) begin
      n00 <= n00 + 48'(p4_s_ic_ic);
      n01 <= n01 + 48'(p4_s_ic_jc);
      n11 <= n11 + 48'(p4_s_jc_jc);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_count <= '0;
    end else if (clear_sums) begin
      sat_count <= '0;
    end else if (p0_saturated) begin
      sat_count <= sat_count + 11'd1;
    end
  end

  // completion
  logic draining;

  assign draining = issuing || clr0_valid || clr1_valid || read_pending || rd_valid || p0_valid || p1_valid || p2_valid || p3_valid || p4_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && !draining && !abort;
      if (abort) begin
        busy <= 1'b0;
      end else if (start && !busy) begin
        busy <= 1'b1;
      end else if (!draining) begin
        busy <= 1'b0;
      end
    end
  end

  assign clock_request = busy || done;

endmodule
