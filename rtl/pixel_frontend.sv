module pixel_frontend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pix_valid,
  input  logic [63:0]  pix_data,
  input  logic         pix_frame_start,
  input  logic         pix_line_start,
  input  logic         pix_frame_end,
  input  logic         front_enable,
  input  logic         acc_allow,
  input  logic [191:0] xf_next,
  output logic [191:0] xf_active,
  output logic         frame_start_evt,
  output logic         frame_end_evt,
  output logic         armed,
  output logic         s2_valid,
  output logic         s2_frame_start,
  output logic         s2_line_start,
  output logic         s2_frame_end,
  output logic         s2_acc,
  output logic [63:0]  s2_pixels,
  output logic [127:0] s2_u,
  output logic [127:0] s2_v
);

  logic         s1_valid;
  logic         s1_frame_start;
  logic         s1_line_start;
  logic         s1_frame_end;
  logic [63:0]  s1_data;

  logic         in_frame;
  logic         acc_frame;
  logic         new_frame;
  logic         group_armed;

  logic [191:0] next_xf;
  logic         next_acc;
  logic         next_enable;
  logic [31:0]  next_a_x3;
  logic [31:0]  next_c_x3;
  logic [31:0]  next_a;
  logic [31:0]  next_b;
  logic [31:0]  next_c;
  logic [31:0]  next_d;
  logic [31:0]  next_tu;
  logic [31:0]  next_tv;

  logic [31:0]  active_a;
  logic [31:0]  active_b;
  logic [31:0]  active_c;
  logic [31:0]  active_d;
  logic [31:0]  active_a_x3;
  logic [31:0]  active_c_x3;

  logic [31:0]  group_u;
  logic [31:0]  group_v;
  logic [31:0]  line_u;
  logic [31:0]  line_v;

  logic [31:0]  base_u;
  logic [31:0]  base_v;
  logic [31:0]  step_u [1:4];
  logic [31:0]  step_v [1:4];

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_frame_start <= 1'b0;
      s1_line_start <= 1'b0;
      s1_frame_end <= 1'b0;
    end else begin
      s1_valid <= pix_valid;
      s1_frame_start <= pix_frame_start;
      s1_line_start <= pix_line_start;
      s1_frame_end <= pix_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    s1_data <= pix_data;
  end

  // frame tracking
  // A frame start arms the front end only if the front end was also enabled on the edge before it,
  // the edge at which next_acc is sampled, so that arming and the accumulate decision follow one
  // rule: a frame start on the edge that ends a clearing pass is neither armed nor accumulated.
  assign new_frame = s1_valid & s1_frame_start & front_enable & next_enable;
  assign group_armed = s1_valid & front_enable & ((s1_frame_start & next_enable) | (armed & in_frame));

  assign frame_start_evt = new_frame;
  assign frame_end_evt = group_armed & s1_frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      in_frame <= 1'b0;
      acc_frame <= 1'b0;
    end else begin
      armed <= front_enable & (armed | new_frame);
      if (s1_valid & s1_frame_end) begin
        in_frame <= 1'b0;
      end else if (new_frame) begin
        in_frame <= 1'b1;
      end
      if (new_frame) begin
        acc_frame <= next_acc;
      end
    end
  end

  // next transform
  // xf_next and acc_allow are sampled at every edge and a frame start takes these copies,
  // so the frame-start group and the active transform always come from one register state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_xf <= '0;
      next_acc <= 1'b0;
      next_enable <= 1'b0;
      next_a_x3 <= '0;
      next_c_x3 <= '0;
    end else begin
      next_xf <= xf_next;
      next_acc <= acc_allow;
      next_enable <= front_enable;
      next_a_x3 <= xf_next[31:0] + (xf_next[31:0] << 1);
      next_c_x3 <= xf_next[95:64] + (xf_next[95:64] << 1);
    end
  end

  assign next_a = next_xf[31:0];
  assign next_b = next_xf[63:32];
  assign next_c = next_xf[95:64];
  assign next_d = next_xf[127:96];
  assign next_tu = next_xf[159:128];
  assign next_tv = next_xf[191:160];

  // active transform
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xf_active <= '0;
      active_a_x3 <= '0;
      active_c_x3 <= '0;
    end else if (new_frame) begin
      xf_active <= next_xf;
      active_a_x3 <= next_a_x3;
      active_c_x3 <= next_c_x3;
    end
  end

  assign active_a = xf_active[31:0];
  assign active_b = xf_active[63:32];
  assign active_c = xf_active[95:64];
  assign active_d = xf_active[127:96];

  // coordinate generator
  // the selects use the raw S1 markers to keep valid and front_enable off the adder paths;
  // coordinates of a group that is not tagged are never used
  always_comb begin
    if (s1_frame_start) begin
      base_u = next_tu;
      base_v = next_tv;
    end else if (s1_line_start) begin
      base_u = line_u;
      base_v = line_v;
    end else begin
      base_u = group_u;
      base_v = group_v;
    end
  end

  always_comb begin
    if (s1_frame_start) begin
      step_u[1] = next_a;
      step_u[2] = next_a << 1;
      step_u[3] = next_a_x3;
      step_u[4] = next_a << 2;
      step_v[1] = next_c;
      step_v[2] = next_c << 1;
      step_v[3] = next_c_x3;
      step_v[4] = next_c << 2;
    end else begin
      step_u[1] = active_a;
      step_u[2] = active_a << 1;
      step_u[3] = active_a_x3;
      step_u[4] = active_a << 2;
      step_v[1] = active_c;
      step_v[2] = active_c << 1;
      step_v[3] = active_c_x3;
      step_v[4] = active_c << 2;
    end
  end

  // lane coordinates
  always_ff @(posedge clk) begin
    s2_u[31:0] <= base_u;
    s2_u[63:32] <= base_u + step_u[1];
    s2_u[95:64] <= base_u + step_u[2];
    s2_u[127:96] <= base_u + step_u[3];
    s2_v[31:0] <= base_v;
    s2_v[63:32] <= base_v + step_v[1];
    s2_v[95:64] <= base_v + step_v[2];
    s2_v[127:96] <= base_v + step_v[3];
    s2_pixels <= s1_data;
  end

  // next group and next line bases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_u <= '0;
      group_v <= '0;
      line_u <= '0;
      line_v <= '0;
    end else if (s1_valid) begin
      group_u <= base_u + step_u[4];
      group_v <= base_v + step_v[4];
      if (s1_frame_start) begin
        line_u <= next_tu + next_b;
        line_v <= next_tv + next_d;
      end else if (s1_line_start) begin
        line_u <= line_u + active_b;
        line_v <= line_v + active_d;
      end
    end
  end

  // S2 markers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_frame_start <= 1'b0;
      s2_line_start <= 1'b0;
      s2_frame_end <= 1'b0;
      s2_acc <= 1'b0;
    end else begin
      s2_valid <= group_armed;
      s2_frame_start <= group_armed & s1_frame_start;
      s2_line_start <= group_armed & s1_line_start;
      s2_frame_end <= group_armed & s1_frame_end;
      s2_acc <= group_armed & (new_frame ? next_acc : acc_frame);
    end
  end

endmodule
