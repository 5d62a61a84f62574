module fit_solver #(
  parameter SCAN_LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic                     abort,
  input  logic                     base_load,
  input  logic [191:0]             base_xf,
  input  logic [15:0]              gain,
  input  logic [SCAN_LANES*48-1:0] n00,
  input  logic [SCAN_LANES*48-1:0] n01,
  input  logic [SCAN_LANES*48-1:0] n02,
  input  logic [SCAN_LANES*48-1:0] n11,
  input  logic [SCAN_LANES*48-1:0] n12,
  input  logic [SCAN_LANES*48-1:0] n22,
  input  logic [SCAN_LANES*40-1:0] bx0,
  input  logic [SCAN_LANES*40-1:0] bx1,
  input  logic [SCAN_LANES*40-1:0] bx2,
  input  logic [SCAN_LANES*40-1:0] by0,
  input  logic [SCAN_LANES*40-1:0] by1,
  input  logic [SCAN_LANES*40-1:0] by2,
  output logic                     clock_request,
  output logic                     busy,
  output logic                     done,
  output logic                     ok,
  output logic                     singular,
  output logic                     range_error,
  output logic [191:0]             result_xf,
  output logic [191:0]             step
);

  typedef enum logic [3:0] {
    IDLE,
    NORMALISE_CHECK,
    NORMALISE,
    SOLVE,
    SOLVE_DRAIN,
    DIVIDE_SETUP,
    DIVIDE_RUN,
    DIVIDE_END,
    COMPOSE,
    COMPOSE_DRAIN,
    FINISH
  } state_t;

  // operand a sources
  localparam logic [4:0] A_N00 = 5'd0;
  localparam logic [4:0] A_N01 = 5'd1;
  localparam logic [4:0] A_N02 = 5'd2;
  localparam logic [4:0] A_N11 = 5'd3;
  localparam logic [4:0] A_N12 = 5'd4;
  localparam logic [4:0] A_C00 = 5'd5;
  localparam logic [4:0] A_C01 = 5'd6;
  localparam logic [4:0] A_C02 = 5'd7;
  localparam logic [4:0] A_C11 = 5'd8;
  localparam logic [4:0] A_C12 = 5'd9;
  localparam logic [4:0] A_C22 = 5'd10;
  localparam logic [4:0] A_ECU = 5'd11;
  localparam logic [4:0] A_ECV = 5'd12;
  localparam logic [4:0] A_M16 = 5'd13;
  localparam logic [4:0] A_GAIN = 5'd14;
  localparam logic [4:0] A_G00 = 5'd15;
  localparam logic [4:0] A_G01 = 5'd16;
  localparam logic [4:0] A_G10 = 5'd17;
  localparam logic [4:0] A_G11 = 5'd18;
  localparam logic [4:0] A_GU = 5'd19;
  localparam logic [4:0] A_GV = 5'd20;

  // operand b sources
  localparam logic [4:0] B_N00 = 5'd0;
  localparam logic [4:0] B_N01 = 5'd1;
  localparam logic [4:0] B_N02 = 5'd2;
  localparam logic [4:0] B_N11 = 5'd3;
  localparam logic [4:0] B_N12 = 5'd4;
  localparam logic [4:0] B_N22 = 5'd5;
  localparam logic [4:0] B_BX0 = 5'd6;
  localparam logic [4:0] B_BX1 = 5'd7;
  localparam logic [4:0] B_BX2 = 5'd8;
  localparam logic [4:0] B_BY0 = 5'd9;
  localparam logic [4:0] B_BY1 = 5'd10;
  localparam logic [4:0] B_BY2 = 5'd11;
  localparam logic [4:0] B_ONE = 5'd12;
  localparam logic [4:0] B_D00 = 5'd13;
  localparam logic [4:0] B_D01 = 5'd14;
  localparam logic [4:0] B_D10 = 5'd15;
  localparam logic [4:0] B_D11 = 5'd16;
  localparam logic [4:0] B_EU = 5'd17;
  localparam logic [4:0] B_EV = 5'd18;
  localparam logic [4:0] B_XA = 5'd19;
  localparam logic [4:0] B_XB = 5'd20;
  localparam logic [4:0] B_XC = 5'd21;
  localparam logic [4:0] B_XD = 5'd22;
  localparam logic [4:0] B_XTU = 5'd23;
  localparam logic [4:0] B_XTV = 5'd24;
  localparam logic [4:0] B_P20 = 5'd25;

  // accumulator destinations
  localparam logic [4:0] W_C00 = 5'd0;
  localparam logic [4:0] W_C01 = 5'd1;
  localparam logic [4:0] W_C02 = 5'd2;
  localparam logic [4:0] W_C11 = 5'd3;
  localparam logic [4:0] W_C12 = 5'd4;
  localparam logic [4:0] W_C22 = 5'd5;
  localparam logic [4:0] W_DET = 5'd6;
  localparam logic [4:0] W_PX0 = 5'd7;
  localparam logic [4:0] W_PX1 = 5'd8;
  localparam logic [4:0] W_PX2 = 5'd9;
  localparam logic [4:0] W_PY0 = 5'd10;
  localparam logic [4:0] W_PY1 = 5'd11;
  localparam logic [4:0] W_PY2 = 5'd12;
  localparam logic [4:0] W_EU = 5'd13;
  localparam logic [4:0] W_EV = 5'd14;
  localparam logic [4:0] W_G00 = 5'd15;
  localparam logic [4:0] W_G01 = 5'd16;
  localparam logic [4:0] W_G10 = 5'd17;
  localparam logic [4:0] W_G11 = 5'd18;
  localparam logic [4:0] W_GU = 5'd19;
  localparam logic [4:0] W_GV = 5'd20;
  localparam logic [4:0] W_XA = 5'd21;
  localparam logic [4:0] W_XB = 5'd22;
  localparam logic [4:0] W_XC = 5'd23;
  localparam logic [4:0] W_XD = 5'd24;
  localparam logic [4:0] W_XTU = 5'd25;
  localparam logic [4:0] W_XTV = 5'd26;

  localparam int SOLVE_OPS = 33;
  localparam int COMPOSE_OPS = 26;

  typedef struct packed {
    logic [4:0] source_a;
    logic [4:0] source_b;
    logic       first;
    logic       subtract;
    logic       last;
    logic [4:0] target;
  } op_t;

  function automatic op_t make_op(
    input logic [4:0] source_a,
    input logic [4:0] source_b,
    input logic       first,
    input logic       subtract,
    input logic       last,
    input logic [4:0] target
  );
    op_t op;
    op.source_a = source_a;
    op.source_b = source_b;
    op.first = first;
    op.subtract = subtract;
    op.last = last;
    op.target = target;
    return op;
  endfunction

  // cofactors, determinant, numerators
  // a written result is read back no earlier than five ops later
  function automatic op_t solve_op(input logic [5:0] index);
    case (index)
      6'd0:    return make_op(A_N11, B_N22, 1'b1, 1'b0, 1'b0, W_C00);
      6'd1:    return make_op(A_N12, B_N12, 1'b0, 1'b1, 1'b1, W_C00);
      6'd2:    return make_op(A_N02, B_N12, 1'b1, 1'b0, 1'b0, W_C01);
      6'd3:    return make_op(A_N01, B_N22, 1'b0, 1'b1, 1'b1, W_C01);
      6'd4:    return make_op(A_N01, B_N12, 1'b1, 1'b0, 1'b0, W_C02);
      6'd5:    return make_op(A_N02, B_N11, 1'b0, 1'b1, 1'b1, W_C02);
      6'd6:    return make_op(A_N00, B_N22, 1'b1, 1'b0, 1'b0, W_C11);
      6'd7:    return make_op(A_N02, B_N02, 1'b0, 1'b1, 1'b1, W_C11);
      6'd8:    return make_op(A_N01, B_N02, 1'b1, 1'b0, 1'b0, W_C12);
      6'd9:    return make_op(A_N00, B_N12, 1'b0, 1'b1, 1'b1, W_C12);
      6'd10:   return make_op(A_N00, B_N11, 1'b1, 1'b0, 1'b0, W_C22);
      6'd11:   return make_op(A_N01, B_N01, 1'b0, 1'b1, 1'b1, W_C22);
      6'd12:   return make_op(A_C00, B_N00, 1'b1, 1'b0, 1'b0, W_DET);
      6'd13:   return make_op(A_C01, B_N01, 1'b0, 1'b0, 1'b0, W_DET);
      6'd14:   return make_op(A_C02, B_N02, 1'b0, 1'b0, 1'b1, W_DET);
      6'd15:   return make_op(A_C00, B_BX0, 1'b1, 1'b0, 1'b0, W_PX0);
      6'd16:   return make_op(A_C01, B_BX1, 1'b0, 1'b0, 1'b0, W_PX0);
      6'd17:   return make_op(A_C02, B_BX2, 1'b0, 1'b0, 1'b1, W_PX0);
      6'd18:   return make_op(A_C01, B_BX0, 1'b1, 1'b0, 1'b0, W_PX1);
      6'd19:   return make_op(A_C11, B_BX1, 1'b0, 1'b0, 1'b0, W_PX1);
      6'd20:   return make_op(A_C12, B_BX2, 1'b0, 1'b0, 1'b1, W_PX1);
      6'd21:   return make_op(A_C02, B_BX0, 1'b1, 1'b0, 1'b0, W_PX2);
      6'd22:   return make_op(A_C12, B_BX1, 1'b0, 1'b0, 1'b0, W_PX2);
      6'd23:   return make_op(A_C22, B_BX2, 1'b0, 1'b0, 1'b1, W_PX2);
      6'd24:   return make_op(A_C00, B_BY0, 1'b1, 1'b0, 1'b0, W_PY0);
      6'd25:   return make_op(A_C01, B_BY1, 1'b0, 1'b0, 1'b0, W_PY0);
      6'd26:   return make_op(A_C02, B_BY2, 1'b0, 1'b0, 1'b1, W_PY0);
      6'd27:   return make_op(A_C01, B_BY0, 1'b1, 1'b0, 1'b0, W_PY1);
      6'd28:   return make_op(A_C11, B_BY1, 1'b0, 1'b0, 1'b0, W_PY1);
      6'd29:   return make_op(A_C12, B_BY2, 1'b0, 1'b0, 1'b1, W_PY1);
      6'd30:   return make_op(A_C02, B_BY0, 1'b1, 1'b0, 1'b0, W_PY2);
      6'd31:   return make_op(A_C12, B_BY1, 1'b0, 1'b0, 1'b0, W_PY2);
      default: return make_op(A_C22, B_BY2, 1'b0, 1'b0, 1'b1, W_PY2);
    endcase
  endfunction

  // offsets, gain, composition
  function automatic op_t compose_op(input logic [5:0] index);
    case (index)
      6'd0:    return make_op(A_ECU, B_ONE, 1'b1, 1'b0, 1'b0, W_EU);
      6'd1:    return make_op(A_M16, B_D00, 1'b0, 1'b0, 1'b0, W_EU);
      6'd2:    return make_op(A_M16, B_D01, 1'b0, 1'b0, 1'b1, W_EU);
      6'd3:    return make_op(A_ECV, B_ONE, 1'b1, 1'b0, 1'b0, W_EV);
      6'd4:    return make_op(A_M16, B_D10, 1'b0, 1'b0, 1'b0, W_EV);
      6'd5:    return make_op(A_M16, B_D11, 1'b0, 1'b0, 1'b1, W_EV);
      6'd6:    return make_op(A_GAIN, B_D00, 1'b1, 1'b0, 1'b1, W_G00);
      6'd7:    return make_op(A_GAIN, B_D01, 1'b1, 1'b0, 1'b1, W_G01);
      6'd8:    return make_op(A_GAIN, B_D10, 1'b1, 1'b0, 1'b1, W_G10);
      6'd9:    return make_op(A_GAIN, B_D11, 1'b1, 1'b0, 1'b1, W_G11);
      6'd10:   return make_op(A_GAIN, B_EU, 1'b1, 1'b0, 1'b1, W_GU);
      6'd11:   return make_op(A_GAIN, B_EV, 1'b1, 1'b0, 1'b1, W_GV);
      6'd12:   return make_op(A_G00, B_XA, 1'b1, 1'b0, 1'b0, W_XA);
      6'd13:   return make_op(A_G01, B_XC, 1'b0, 1'b0, 1'b1, W_XA);
      6'd14:   return make_op(A_G00, B_XB, 1'b1, 1'b0, 1'b0, W_XB);
      6'd15:   return make_op(A_G01, B_XD, 1'b0, 1'b0, 1'b1, W_XB);
      6'd16:   return make_op(A_G10, B_XA, 1'b1, 1'b0, 1'b0, W_XC);
      6'd17:   return make_op(A_G11, B_XC, 1'b0, 1'b0, 1'b1, W_XC);
      6'd18:   return make_op(A_G10, B_XB, 1'b1, 1'b0, 1'b0, W_XD);
      6'd19:   return make_op(A_G11, B_XD, 1'b0, 1'b0, 1'b1, W_XD);
      6'd20:   return make_op(A_GU, B_P20, 1'b1, 1'b0, 1'b0, W_XTU);
      6'd21:   return make_op(A_G00, B_XTU, 1'b0, 1'b0, 1'b0, W_XTU);
      6'd22:   return make_op(A_G01, B_XTV, 1'b0, 1'b0, 1'b1, W_XTU);
      6'd23:   return make_op(A_GV, B_P20, 1'b1, 1'b0, 1'b0, W_XTV);
      6'd24:   return make_op(A_G10, B_XTU, 1'b0, 1'b0, 1'b0, W_XTV);
      default: return make_op(A_G11, B_XTV, 1'b0, 1'b0, 1'b1, W_XTV);
    endcase
  endfunction

  // checked one shift ahead when a shift is under way
  function automatic logic out_of_range_n(input logic [47:0] value, input logic ahead);
    if (ahead) begin
      return !((&value[47:16]) || !(|value[47:16]));
    end
    return !((&value[47:15]) || !(|value[47:15]));
  endfunction

  function automatic logic out_of_range_b(input logic [39:0] value, input logic ahead);
    if (ahead) begin
      return !((&value[39:18]) || !(|value[39:18]));
    end
    return !((&value[39:17]) || !(|value[39:17]));
  endfunction

  state_t state;
  logic [5:0] op_index;
  logic [2:0] quotient_index;
  logic [4:0] bit_count;

  // lane sums
  logic [47:0] lane_n00;
  logic [47:0] lane_n01;
  logic [47:0] lane_n02;
  logic [47:0] lane_n11;
  logic [47:0] lane_n12;
  logic [47:0] lane_n22;
  logic [39:0] lane_bx0;
  logic [39:0] lane_bx1;
  logic [39:0] lane_bx2;
  logic [39:0] lane_by0;
  logic [39:0] lane_by1;
  logic [39:0] lane_by2;

  always_comb begin
    lane_n00 = '0;
    lane_n01 = '0;
    lane_n02 = '0;
    lane_n11 = '0;
    lane_n12 = '0;
    lane_n22 = '0;
    lane_bx0 = '0;
    lane_bx1 = '0;
    lane_bx2 = '0;
    lane_by0 = '0;
    lane_by1 = '0;
    lane_by2 = '0;
    for (int lane = 0; lane < SCAN_LANES; lane++) begin
      lane_n00 = lane_n00 + n00[48*lane +: 48];
      lane_n01 = lane_n01 + n01[48*lane +: 48];
      lane_n02 = lane_n02 + n02[48*lane +: 48];
      lane_n11 = lane_n11 + n11[48*lane +: 48];
      lane_n12 = lane_n12 + n12[48*lane +: 48];
      lane_n22 = lane_n22 + n22[48*lane +: 48];
      lane_bx0 = lane_bx0 + bx0[40*lane +: 40];
      lane_bx1 = lane_bx1 + bx1[40*lane +: 40];
      lane_bx2 = lane_bx2 + bx2[40*lane +: 40];
      lane_by0 = lane_by0 + by0[40*lane +: 40];
      lane_by1 = lane_by1 + by1[40*lane +: 40];
      lane_by2 = lane_by2 + by2[40*lane +: 40];
    end
  end

  // normal equations, normalised in place
  logic signed [47:0] sum_n00;
  logic signed [47:0] sum_n01;
  logic signed [47:0] sum_n02;
  logic signed [47:0] sum_n11;
  logic signed [47:0] sum_n12;
  logic signed [47:0] sum_n22;
  logic signed [39:0] sum_bx0;
  logic signed [39:0] sum_bx1;
  logic signed [39:0] sum_bx2;
  logic signed [39:0] sum_by0;
  logic signed [39:0] sum_by1;
  logic signed [39:0] sum_by2;
  logic               needs_shift;
  logic               shift_now;

  assign needs_shift = out_of_range_n(sum_n00, shift_now)
                     || out_of_range_n(sum_n01, shift_now)
                     || out_of_range_n(sum_n02, shift_now)
                     || out_of_range_n(sum_n11, shift_now)
                     || out_of_range_n(sum_n12, shift_now)
                     || out_of_range_n(sum_n22, shift_now)
                     || out_of_range_b(sum_bx0, shift_now)
                     || out_of_range_b(sum_bx1, shift_now)
                     || out_of_range_b(sum_bx2, shift_now)
                     || out_of_range_b(sum_by0, shift_now)
                     || out_of_range_b(sum_by1, shift_now)
                     || out_of_range_b(sum_by2, shift_now);

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      sum_n00 <= lane_n00;
      sum_n01 <= lane_n01;
      sum_n02 <= lane_n02;
      sum_n11 <= lane_n11;
      sum_n12 <= lane_n12;
      sum_n22 <= lane_n22;
      sum_bx0 <= lane_bx0;
      sum_bx1 <= lane_bx1;
      sum_bx2 <= lane_bx2;
      sum_by0 <= lane_by0;
      sum_by1 <= lane_by1;
      sum_by2 <= lane_by2;
    end else if (state == NORMALISE && shift_now) begin
      sum_n00 <= sum_n00 >>> 1;
      sum_n01 <= sum_n01 >>> 1;
      sum_n02 <= sum_n02 >>> 1;
      sum_n11 <= sum_n11 >>> 1;
      sum_n12 <= sum_n12 >>> 1;
      sum_n22 <= sum_n22 >>> 1;
      sum_bx0 <= sum_bx0 >>> 1;
      sum_bx1 <= sum_bx1 >>> 1;
      sum_bx2 <= sum_bx2 >>> 1;
      sum_by0 <= sum_by0 >>> 1;
      sum_by1 <= sum_by1 >>> 1;
      sum_by2 <= sum_by2 >>> 1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_now <= 1'b0;
    end else if (state == NORMALISE_CHECK || (state == NORMALISE && shift_now)) begin
      shift_now <= needs_shift;
    end else begin
      shift_now <= 1'b0;
    end
  end

  // base transform, double buffered so a load during a run is kept for the next one
  logic [191:0] base_next;
  logic [191:0] base;

  always_ff @(posedge clk) begin
    if (base_load) begin
      base_next <= base_xf;
    end
    if (state == IDLE && start) begin
      base <= base_load ? base_xf : base_next;
    end
  end

  // gain of this run
  logic [15:0] run_gain;

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      run_gain <= gain;
    end
  end

  // working values
  logic signed [31:0] cofactor [6];
  logic signed [49:0] det;
  logic [51:0]        numerator_magnitude [6];
  logic               numerator_negative [6];
  logic signed [23:0] quotient [6];
  logic signed [23:0] eu;
  logic signed [23:0] ev;
  logic signed [31:0] g00;
  logic signed [31:0] g01;
  logic signed [31:0] g10;
  logic signed [31:0] g11;
  logic signed [31:0] gu;
  logic signed [31:0] gv;

  // op issue
  op_t op;
  logic op_valid;

  always_comb begin
    if (state == COMPOSE) begin
      op = compose_op(op_index);
    end else begin
      op = solve_op(op_index);
    end
    op_valid = (state == SOLVE) || (state == COMPOSE);
  end

  logic signed [31:0] select_a;
  logic signed [31:0] select_b;

  always_comb begin
    case (op.source_a)
      A_N00:   select_a = 32'($signed(sum_n00[15:0]));
      A_N01:   select_a = 32'($signed(sum_n01[15:0]));
      A_N02:   select_a = 32'($signed(sum_n02[15:0]));
      A_N11:   select_a = 32'($signed(sum_n11[15:0]));
      A_N12:   select_a = 32'($signed(sum_n12[15:0]));
      A_C00:   select_a = cofactor[0];
      A_C01:   select_a = cofactor[1];
      A_C02:   select_a = cofactor[2];
      A_C11:   select_a = cofactor[3];
      A_C12:   select_a = cofactor[4];
      A_C22:   select_a = cofactor[5];
      A_ECU:   select_a = 32'(quotient[2]);
      A_ECV:   select_a = 32'(quotient[5]);
      A_M16:   select_a = -32'sd16;
      A_GAIN:  select_a = {16'd0, run_gain};
      A_G00:   select_a = g00;
      A_G01:   select_a = g01;
      A_G10:   select_a = g10;
      A_G11:   select_a = g11;
      A_GU:    select_a = gu;
      default: select_a = gv;
    endcase
  end

  always_comb begin
    case (op.source_b)
      B_N00:   select_b = 32'($signed(sum_n00[15:0]));
      B_N01:   select_b = 32'($signed(sum_n01[15:0]));
      B_N02:   select_b = 32'($signed(sum_n02[15:0]));
      B_N11:   select_b = 32'($signed(sum_n11[15:0]));
      B_N12:   select_b = 32'($signed(sum_n12[15:0]));
      B_N22:   select_b = 32'($signed(sum_n22[15:0]));
      B_BX0:   select_b = 32'($signed(sum_bx0[17:0]));
      B_BX1:   select_b = 32'($signed(sum_bx1[17:0]));
      B_BX2:   select_b = 32'($signed(sum_bx2[17:0]));
      B_BY0:   select_b = 32'($signed(sum_by0[17:0]));
      B_BY1:   select_b = 32'($signed(sum_by1[17:0]));
      B_BY2:   select_b = 32'($signed(sum_by2[17:0]));
      B_ONE:   select_b = 32'sd1;
      B_D00:   select_b = 32'(quotient[0]);
      B_D01:   select_b = 32'(quotient[1]);
      B_D10:   select_b = 32'(quotient[3]);
      B_D11:   select_b = 32'(quotient[4]);
      B_EU:    select_b = 32'(eu);
      B_EV:    select_b = 32'(ev);
      B_XA:    select_b = base[31:0];
      B_XB:    select_b = base[63:32];
      B_XC:    select_b = base[95:64];
      B_XD:    select_b = base[127:96];
      B_XTU:   select_b = base[159:128];
      B_XTV:   select_b = base[191:160];
      default: select_b = 32'sd1 <<< 20;
    endcase
  end

  // multiplier stage 0: operands
  logic signed [31:0] mul_a;
  logic signed [31:0] mul_b;
  logic               m0_valid;
  op_t                m0_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m0_valid <= 1'b0;
    end else begin
      m0_valid <= op_valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    mul_a <= select_a;
    mul_b <= select_b;
    m0_op <= op;
  end

  // radix-4 booth rows, products are exact in 56 bits
  localparam int PW = 56;

  logic [PW-1:0] partial [17];
  logic [PW-1:0] multiplicand;
  logic [32:0]   multiplier_bits;

  assign multiplicand = PW'(mul_a);
  assign multiplier_bits = {mul_b, 1'b0};

  always_comb begin
    logic          one;
    logic          two;
    logic          negative;
    logic [PW-1:0] magnitude;
    partial[16] = '0;
    for (int digit = 0; digit < 16; digit++) begin
      one = multiplier_bits[2*digit+1] ^ multiplier_bits[2*digit];
      two = (multiplier_bits[2*digit+2] & !multiplier_bits[2*digit+1] & !multiplier_bits[2*digit]) | (!multiplier_bits[2*digit+2] & multiplier_bits[2*digit+1] & multiplier_bits[2*digit]);
      negative = multiplier_bits[2*digit+2];
      magnitude = one ? multiplicand : (two ? (multiplicand << 1) : '0);
      partial[digit] = (magnitude ^ {PW{negative}}) << (2*digit);
      partial[16][2*digit] = negative;
    end
  end

  // carry-save tree, 17 rows to 2
  function automatic logic [2*PW-1:0] compress(
    input logic [PW-1:0] x,
    input logic [PW-1:0] y,
    input logic [PW-1:0] z
  );
    logic [PW-1:0] sum;
    logic [PW-1:0] carry;
    sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {carry << 1, sum};
  endfunction

  logic [PW-1:0] level1 [12];
  logic [PW-1:0] level2 [8];
  logic [PW-1:0] level3 [6];
  logic [PW-1:0] level4 [4];
  logic [PW-1:0] level5 [3];
  logic [PW-1:0] level6 [2];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      {level1[2*k+1], level1[2*k]} = compress(partial[3*k], partial[3*k+1], partial[3*k+2]);
    end
    level1[10] = partial[15];
    level1[11] = partial[16];
    for (int k = 0; k < 4; k++) begin
      {level2[2*k+1], level2[2*k]} = compress(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
    for (int k = 0; k < 2; k++) begin
      {level3[2*k+1], level3[2*k]} = compress(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int k = 0; k < 2; k++) begin
      {level4[2*k+1], level4[2*k]} = compress(level3[3*k], level3[3*k+1], level3[3*k+2]);
    end
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
  end

  // multiplier stage 1: carry-save pair
  logic [PW-1:0] m1_sum;
  logic [PW-1:0] m1_carry;
  logic          m1_valid;
  op_t           m1_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= m0_valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    m1_sum <= level6[0];
    m1_carry <= level6[1];
    m1_op <= m0_op;
  end

  // multiplier stage 2: product
  logic [PW-1:0] product;
  logic          m2_valid;
  op_t           m2_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    product <= m1_sum + m1_carry;
    m2_op <= m1_op;
  end

  // accumulator
  logic signed [PW-1:0] acc;
  logic                 acc_valid;
  op_t                  acc_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= m2_valid && !abort;
    end
  end

  always_ff @(posedge clk) begin
    if (m2_valid) begin
      acc <= (m2_op.first ? '0 : acc) + (product ^ {PW{m2_op.subtract}}) + PW'(m2_op.subtract);
    end
    acc_op <= m2_op;
  end

  // write back
  logic signed [31:0] acc_q14;
  logic signed [31:0] acc_q20;
  logic [51:0]        acc_magnitude;
  logic               write_back;

  assign acc_q14 = 32'(acc >>> 14);

  // Magnitude of the accumulator without a carry chain: the two's complement of a negative value
  // keeps each bit up to and including the lowest set bit and inverts every bit above it. The OR of
  // the bits below each position is built as a parallel prefix of six OR levels. The negation as
  // written before (-acc) was mapped to a 45-gate ripple and missed the 8.333 ns period at the slow
  // corner by 0.595 ns in revision B (run 9, u_solver.acc to u_solver.numerator_magnitude). The
  // levels are kept as wires, because area mapping otherwise folds the prefix back into the ripple.
  (* keep *) logic [51:0] below_any [7];
  always_comb begin
    below_any[0] = {acc[50:0], 1'b0};
    for (int level = 0; level < 6; level++) begin
      for (int bit_index = 0; bit_index < 52; bit_index++) begin
        if (bit_index >= (1 << level)) begin
          below_any[level + 1][bit_index] = below_any[level][bit_index] | below_any[level][bit_index - (1 << level)];
        end else begin
          below_any[level + 1][bit_index] = below_any[level][bit_index];
        end
      end
    end
  end
  assign acc_magnitude = acc[51:0] ^ ({52{acc[PW-1]}} & below_any[6]);
  assign acc_q20 = 32'(acc >>> 20);
  assign write_back = acc_valid && acc_op.last;

  always_ff @(posedge clk) begin
    if (write_back) begin
      case (acc_op.target)
        W_C00:   cofactor[0] <= 32'(acc);
        W_C01:   cofactor[1] <= 32'(acc);
        W_C02:   cofactor[2] <= 32'(acc);
        W_C11:   cofactor[3] <= 32'(acc);
        W_C12:   cofactor[4] <= 32'(acc);
        W_C22:   cofactor[5] <= 32'(acc);
        W_DET:   det <= 50'(acc);
        W_PX0: begin
          numerator_magnitude[0] <= acc_magnitude;
          numerator_negative[0] <= acc[PW-1];
        end
        W_PX1: begin
          numerator_magnitude[1] <= acc_magnitude;
          numerator_negative[1] <= acc[PW-1];
        end
        W_PX2: begin
          numerator_magnitude[2] <= acc_magnitude;
          numerator_negative[2] <= acc[PW-1];
        end
        W_PY0: begin
          numerator_magnitude[3] <= acc_magnitude;
          numerator_negative[3] <= acc[PW-1];
        end
        W_PY1: begin
          numerator_magnitude[4] <= acc_magnitude;
          numerator_negative[4] <= acc[PW-1];
        end
        W_PY2: begin
          numerator_magnitude[5] <= acc_magnitude;
          numerator_negative[5] <= acc[PW-1];
        end
        W_EU:    eu <= 24'(acc);
        W_EV:    ev <= 24'(acc);
        W_G00:   g00 <= acc_q14;
        W_G01:   g01 <= acc_q14;
        W_G10:   g10 <= acc_q14;
        W_G11:   g11 <= acc_q14;
        W_GU:    gu <= acc_q14;
        W_GV:    gv <= acc_q14;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_xf <= '0;
    end else if (write_back) begin
      case (acc_op.target)
        W_XA:    result_xf[31:0] <= base[31:0] - acc_q20;
        W_XB:    result_xf[63:32] <= base[63:32] - acc_q20;
        W_XC:    result_xf[95:64] <= base[95:64] - acc_q20;
        W_XD:    result_xf[127:96] <= base[127:96] - acc_q20;
        W_XTU:   result_xf[159:128] <= base[159:128] - acc_q20;
        W_XTV:   result_xf[191:160] <= base[191:160] - acc_q20;
        default: ;
      endcase
    end
  end

  // restoring divider, one quotient bit per cycle on magnitudes
  logic [51:0]        divide_magnitude;
  logic [48:0]        remainder;
  logic [23:0]        dividend_low;
  logic [23:0]        quotient_bits;
  logic               quotient_negative;
  logic [49:0]        trial;
  logic [50:0]        difference;
  logic               quotient_too_large;
  logic signed [23:0] quotient_signed;

  assign divide_magnitude = numerator_magnitude[quotient_index];
  assign trial = {remainder, dividend_low[23]};
  assign difference = {1'b0, trial} - {1'b0, det};
  assign quotient_signed = quotient_negative ? -$signed(quotient_bits) : $signed(quotient_bits);

  // bit 23 is set when |num| >= det * 2^7, which is rejected like an oversized quotient
  always_comb begin
    if (quotient_index == 3'd2 || quotient_index == 3'd5) begin
      quotient_too_large = quotient_bits[23] || quotient_bits[22];
    end else begin
      quotient_too_large = |quotient_bits[23:17];
    end
  end

  always_ff @(posedge clk) begin
    if (state == DIVIDE_SETUP) begin
      remainder <= 49'(divide_magnitude >> 8);
      dividend_low <= {divide_magnitude[7:0], 16'd0};
      quotient_bits <= '0;
      quotient_negative <= numerator_negative[quotient_index];
    end else if (state == DIVIDE_RUN) begin
      remainder <= difference[50] ? trial[48:0] : difference[48:0];
      dividend_low <= dividend_low << 1;
      quotient_bits <= {quotient_bits[22:0], !difference[50]};
    end
    if (state == DIVIDE_END && !quotient_too_large) begin
      quotient[quotient_index] <= quotient_signed;
    end
  end

  // sequencer
  logic pipe_busy;

  assign pipe_busy = m0_valid || m1_valid || m2_valid || acc_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      op_index <= '0;
      quotient_index <= '0;
      bit_count <= '0;
      done <= 1'b0;
      ok <= 1'b0;
      singular <= 1'b0;
      range_error <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= NORMALISE_CHECK;
            ok <= 1'b0;
            singular <= 1'b0;
            range_error <= 1'b0;
          end
        end
        NORMALISE_CHECK: begin
          state <= NORMALISE;
        end
        NORMALISE: begin
          op_index <= '0;
          if (!shift_now) begin
            state <= SOLVE;
          end
        end
        SOLVE: begin
          op_index <= op_index + 6'd1;
          if (op_index == 6'(SOLVE_OPS - 1)) begin
            state <= SOLVE_DRAIN;
          end
        end
        SOLVE_DRAIN: begin
          quotient_index <= '0;
          if (!pipe_busy) begin
            if (det <= 0) begin
              singular <= 1'b1;
              state <= FINISH;
            end else begin
              state <= DIVIDE_SETUP;
            end
          end
        end
        DIVIDE_SETUP: begin
          bit_count <= 5'd23;
          state <= DIVIDE_RUN;
        end
        DIVIDE_RUN: begin
          bit_count <= bit_count - 5'd1;
          if (bit_count == 5'd0) begin
            state <= DIVIDE_END;
          end
        end
        DIVIDE_END: begin
          op_index <= '0;
          if (quotient_too_large) begin
            range_error <= 1'b1;
            state <= FINISH;
          end else if (quotient_index == 3'd5) begin
            state <= COMPOSE;
          end else begin
            quotient_index <= quotient_index + 3'd1;
            state <= DIVIDE_SETUP;
          end
        end
        COMPOSE: begin
          op_index <= op_index + 6'd1;
          if (op_index == 6'(COMPOSE_OPS - 1)) begin
            state <= COMPOSE_DRAIN;
          end
        end
        COMPOSE_DRAIN: begin
          if (!pipe_busy) begin
            ok <= 1'b1;
            state <= FINISH;
          end
        end
        default: begin
          done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // step of an accepted fit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (state == FINISH && ok) begin
      step <= {32'(ev), 32'(eu), 32'(quotient[4]), 32'(quotient[3]), 32'(quotient[1]), 32'(quotient[0])};
    end
  end

  assign busy = (state != IDLE);
  assign clock_request = busy || done;

endmodule
