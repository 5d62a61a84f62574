module peak_search (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         abort,
  input  logic [191:0] xf,
  input  logic [11:0]  slip_tol,
  input  logic [4:0]   radius,
  output logic         clock_request,
  output logic         busy,
  output logic         done,
  output logic         pk_rd_en,
  output logic [8:0]   pk_rd_word,
  input  logic         pk_rd_valid,
  input  logic [31:0]  pk_rd_data0,
  input  logic [31:0]  pk_rd_data1,
  output logic [31:0]  peak0,
  output logic [31:0]  peak1,
  output logic [31:0]  peak0_nb_u,
  output logic [31:0]  peak0_nb_v,
  output logic [31:0]  peak1_nb_u,
  output logic [31:0]  peak1_nb_v,
  output logic [31:0]  pairing,
  output logic         slip
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SCAN = 3'd1;
  localparam logic [2:0] NEIGHBOUR = 3'd2;
  localparam logic [2:0] PAIR = 3'd3;

  logic [2:0]  state;
  logic        second_pass;
  logic        issuing;
  logic [9:0]  issue_count;
  logic [8:0]  return_word;
  logic [3:0]  step;

  logic signed [20:0] row0_u;
  logic signed [20:0] row0_v;
  logic signed [20:0] row1_u;
  logic signed [20:0] row1_v;
  logic [11:0] tolerance;
  logic [9:0]  radius_limit;

  logic [31:0] low_data;
  logic [31:0] high_data;
  logic [15:0] low_magnitude;
  logic [15:0] high_magnitude;
  logic        low_eligible;
  logic        high_eligible;

  logic        cand_valid;
  logic        cand_last;
  logic [8:0]  cand_word;
  logic [15:0] cand_low_m;
  logic [15:0] cand_high_m;
  logic        cand_low_ok;
  logic        cand_high_ok;

  logic        pick_valid;
  logic        pick_high;
  logic [15:0] pick_m;
  logic        best_valid;
  logic [9:0]  best_point;
  logic [15:0] best_m;

  logic [9:0]  peak0_point;
  logic [15:0] peak0_m;
  logic [9:0]  peak1_point;
  logic [15:0] peak1_m;

  logic [2:0]  nb_issue;
  logic [2:0]  nb_return;
  logic        nb_return_valid;
  logic [9:0]  nb_issue_point;
  logic [9:0]  nb_return_point;
  logic [31:0] nb_data;
  logic [15:0] nb_m [8];

  logic signed [20:0] pred_u;
  logic signed [20:0] pred_v;
  logic [9:0]  peak_point;
  logic signed [21:0] peak_u;
  logic signed [21:0] peak_v;
  logic signed [21:0] minus_u;
  logic signed [21:0] minus_v;
  logic signed [21:0] plus_u;
  logic signed [21:0] plus_v;
  logic [21:0] abs_minus_u;
  logic [21:0] abs_minus_v;
  logic [21:0] abs_plus_u;
  logic [21:0] abs_plus_v;
  logic [22:0] dist_minus;
  logic [22:0] dist_plus;
  logic [22:0] distance [4];
  logic [23:0] total_a;
  logic [23:0] total_b;
  logic        swapped;
  logic [22:0] paired_first;
  logic [22:0] paired_second;
  logic [22:0] worst;

  function automatic logic [15:0] magnitude(input logic [31:0] word);
    logic [15:0] abs_re;
    logic [15:0] abs_im;
    logic [16:0] total;
    abs_re = word[15] ? 16'(-word[15:0]) : word[15:0];
    abs_im = word[31] ? 16'(-word[31:16]) : word[31:16];
    total = {1'b0, abs_re} + {1'b0, abs_im};
    magnitude = total[16] ? 16'hffff : total[15:0];
  endfunction

  function automatic logic in_half_plane(input logic [9:0] point);
    logic [4:0] ku;
    logic [4:0] kv;
    ku = point[4:0];
    kv = point[9:5];
    if (kv == 5'd0) begin
      in_half_plane = (ku >= 5'd2) && (ku <= 5'd15);
    end else if (kv == 5'd1) begin
      in_half_plane = (ku >= 5'd2) && (ku <= 5'd30);
    end else begin
      in_half_plane = !kv[4];
    end
  endfunction

  function automatic logic [9:0] square_sum(input logic [9:0] point);
    logic [4:0] abs_u;
    logic [4:0] abs_v;
    abs_u = point[4] ? 5'(-point[4:0]) : point[4:0];
    abs_v = point[9] ? 5'(-point[9:5]) : point[9:5];
    square_sum = {5'd0, abs_u} * {5'd0, abs_u} + {5'd0, abs_v} * {5'd0, abs_v};
  endfunction

  function automatic logic within_one(input logic signed [6:0] value);
    within_one = (value >= -7'sd1) && (value <= 7'sd1);
  endfunction

  function automatic logic near_peak(input logic [9:0] point, input logic [9:0] centre);
    logic signed [6:0] ku;
    logic signed [6:0] kv;
    logic signed [6:0] cu;
    logic signed [6:0] cv;
    ku = {{2{point[4]}}, point[4:0]};
    kv = {{2{point[9]}}, point[9:5]};
    cu = {{2{centre[4]}}, centre[4:0]};
    cv = {{2{centre[9]}}, centre[9:5]};
    near_peak = (within_one(ku - cu) && within_one(kv - cv)) || (within_one(ku + cu) && within_one(kv + cv));
  endfunction

  function automatic logic [9:0] neighbour(input logic [9:0] centre, input logic [1:0] which);
    case (which)
      2'd0: neighbour = {centre[9:5], 5'(centre[4:0] - 5'd1)};
      2'd1: neighbour = {centre[9:5], 5'(centre[4:0] + 5'd1)};
      2'd2: neighbour = {5'(centre[9:5] - 5'd1), centre[4:0]};
      default: neighbour = {5'(centre[9:5] + 5'd1), centre[4:0]};
    endcase
  endfunction

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      second_pass <= 1'b0;
      issuing <= 1'b0;
      issue_count <= '0;
      nb_issue <= '0;
      nb_return <= '0;
      step <= '0;
    end else begin
      done <= 1'b0;
      if (abort) begin
        state <= IDLE;
        busy <= 1'b0;
        issuing <= 1'b0;
      end else if (start) begin
        state <= SCAN;
        busy <= 1'b1;
        second_pass <= 1'b0;
        issuing <= 1'b1;
        issue_count <= '0;
      end else begin
        case (state)
          SCAN: begin
            if (issuing) begin
              issue_count <= issue_count + 10'd1;
              issuing <= issue_count != 10'd511;
            end
            if (cand_valid && cand_last) begin
              if (!second_pass) begin
                second_pass <= 1'b1;
                issuing <= 1'b1;
                issue_count <= '0;
              end else begin
                state <= NEIGHBOUR;
                issuing <= 1'b1;
                nb_issue <= '0;
                nb_return <= '0;
              end
            end
          end
          NEIGHBOUR: begin
            if (issuing) begin
              nb_issue <= nb_issue + 3'd1;
              issuing <= nb_issue != 3'd7;
            end
            if (pk_rd_valid) begin
              nb_return <= nb_return + 3'd1;
              if (nb_return == 3'd7) begin
                state <= PAIR;
                step <= '0;
              end
            end
          end
          PAIR: begin
            step <= step + 4'd1;
            if (step == 4'd9) begin
              state <= IDLE;
              busy <= 1'b0;
              done <= 1'b1;
            end
          end
          default: begin
            busy <= 1'b0;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row0_u <= xf[31:11];
      row0_v <= xf[63:43];
      row1_u <= xf[95:75];
      row1_v <= xf[127:107];
      tolerance <= slip_tol;
      radius_limit <= radius == 5'd0 ? 10'h3FF : {5'd0, radius} * {5'd0, radius};
    end
  end

  // read requests
  assign nb_issue_point = neighbour(nb_issue[2] ? peak1_point : peak0_point, nb_issue[1:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_rd_en <= 1'b0;
      pk_rd_word <= '0;
    end else begin
      pk_rd_en <= issuing & ~abort & ~start & (state == SCAN || state == NEIGHBOUR);
      pk_rd_word <= state == NEIGHBOUR ? nb_issue_point[9:1] : issue_count[8:0];
    end
  end

  // scan, both points of a word
  assign low_data = ^return_word ? pk_rd_data1 : pk_rd_data0;
  assign high_data = ^return_word ? pk_rd_data0 : pk_rd_data1;
  assign low_magnitude = magnitude(low_data);
  assign high_magnitude = magnitude(high_data);
  assign low_eligible = in_half_plane({return_word, 1'b0}) & (square_sum({return_word, 1'b0}) <= radius_limit)
                      & ~(second_pass & near_peak({return_word, 1'b0}, peak0_point));
  assign high_eligible = in_half_plane({return_word, 1'b1}) & (square_sum({return_word, 1'b1}) <= radius_limit)
                       & ~(second_pass & near_peak({return_word, 1'b1}, peak0_point));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_word <= '0;
      cand_valid <= 1'b0;
      cand_last <= 1'b0;
    end else if (start || abort) begin
      return_word <= '0;
      cand_valid <= 1'b0;
      cand_last <= 1'b0;
    end else begin
      cand_valid <= pk_rd_valid & (state == SCAN);
      cand_last <= return_word == 9'd511;
      if (pk_rd_valid && state == SCAN) begin
        return_word <= return_word + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    cand_word <= return_word;
    cand_low_m <= low_magnitude;
    cand_high_m <= high_magnitude;
    cand_low_ok <= low_eligible;
    cand_high_ok <= high_eligible;
  end

  // ties keep the lower address
  always_comb begin
    pick_high = cand_high_ok & (~cand_low_ok | (cand_high_m > cand_low_m));
    pick_valid = cand_low_ok | cand_high_ok;
    pick_m = pick_high ? cand_high_m : cand_low_m;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_point <= '0;
      best_m <= '0;
      peak0_point <= '0;
      peak0_m <= '0;
      peak1_point <= '0;
      peak1_m <= '0;
    end else if (start) begin
      best_valid <= 1'b0;
    end else if (cand_valid) begin
      if (cand_last) begin
        best_valid <= 1'b0;
      end else if (pick_valid && (!best_valid || pick_m > best_m)) begin
        best_valid <= 1'b1;
        best_point <= {cand_word, pick_high};
        best_m <= pick_m;
      end
      if (cand_last) begin
        if (!second_pass) begin
          if (pick_valid && (!best_valid || pick_m > best_m)) begin
            peak0_point <= {cand_word, pick_high};
            peak0_m <= pick_m;
          end else begin
            peak0_point <= best_point;
            peak0_m <= best_m;
          end
        end else begin
          if (pick_valid && (!best_valid || pick_m > best_m)) begin
            peak1_point <= {cand_word, pick_high};
            peak1_m <= pick_m;
          end else begin
            peak1_point <= best_point;
            peak1_m <= best_m;
          end
        end
      end
    end
  end

  // neighbour magnitudes, in issue order
  assign nb_return_point = neighbour(nb_return[2] ? peak1_point : peak0_point, nb_return[1:0]);
  assign nb_data = ^nb_return_point ? pk_rd_data1 : pk_rd_data0;
  assign nb_return_valid = pk_rd_valid & (state == NEIGHBOUR);

  always_ff @(posedge clk) begin
    if (nb_return_valid) begin
      nb_m[nb_return] <= magnitude(nb_data);
    end
  end

  // pairing distances, one per two steps
  always_comb begin
    case (step[2:1])
      2'd0: begin
        pred_u = row0_u;
        pred_v = row0_v;
        peak_point = peak0_point;
      end
      2'd1: begin
        pred_u = row1_u;
        pred_v = row1_v;
        peak_point = peak1_point;
      end
      2'd2: begin
        pred_u = row1_u;
        pred_v = row1_v;
        peak_point = peak0_point;
      end
      default: begin
        pred_u = row0_u;
        pred_v = row0_v;
        peak_point = peak1_point;
      end
    endcase
  end

  assign peak_u = {{13{peak_point[4]}}, peak_point[4:0], 4'd0};
  assign peak_v = {{13{peak_point[9]}}, peak_point[9:5], 4'd0};
  assign minus_u = pred_u - peak_u;
  assign minus_v = pred_v - peak_v;
  assign plus_u = pred_u + peak_u;
  assign plus_v = pred_v + peak_v;

  always_ff @(posedge clk) begin
    if (state == PAIR && !step[0]) begin
      abs_minus_u <= minus_u[21] ? 22'(-minus_u) : minus_u;
      abs_minus_v <= minus_v[21] ? 22'(-minus_v) : minus_v;
      abs_plus_u <= plus_u[21] ? 22'(-plus_u) : plus_u;
      abs_plus_v <= plus_v[21] ? 22'(-plus_v) : plus_v;
    end
  end

  assign dist_minus = {1'b0, abs_minus_u} + {1'b0, abs_minus_v};
  assign dist_plus = {1'b0, abs_plus_u} + {1'b0, abs_plus_v};

  always_ff @(posedge clk) begin
    if (state == PAIR && step[0] && !step[3]) begin
      distance[step[2:1]] <= dist_minus < dist_plus ? dist_minus : dist_plus;
    end
  end

  // pairing a is peak 0 with row 0, b is peak 0 with row 1
  assign total_a = {1'b0, distance[0]} + {1'b0, distance[1]};
  assign total_b = {1'b0, distance[2]} + {1'b0, distance[3]};

  always_ff @(posedge clk) begin
    if (state == PAIR && step == 4'd8) begin
      swapped <= total_b < total_a;
      paired_first <= total_b < total_a ? distance[2] : distance[0];
      paired_second <= total_b < total_a ? distance[3] : distance[1];
    end
  end

  assign worst = paired_first > paired_second ? paired_first : paired_second;

  // results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak0 <= '0;
      peak1 <= '0;
      peak0_nb_u <= '0;
      peak0_nb_v <= '0;
      peak1_nb_u <= '0;
      peak1_nb_v <= '0;
      pairing <= '0;
      slip <= 1'b0;
    end else if (state == PAIR && step == 4'd9 && !abort) begin
      peak0 <= {peak0_m, 2'b00, peak0_point[9], peak0_point[9:5], 2'b00, peak0_point[4], peak0_point[4:0]};
      peak1 <= {peak1_m, 2'b00, peak1_point[9], peak1_point[9:5], 2'b00, peak1_point[4], peak1_point[4:0]};
      peak0_nb_u <= {nb_m[1], nb_m[0]};
      peak0_nb_v <= {nb_m[3], nb_m[2]};
      peak1_nb_u <= {nb_m[5], nb_m[4]};
      peak1_nb_v <= {nb_m[7], nb_m[6]};
      pairing <= {4'd0, worst[22:12] != 11'd0 ? 12'hfff : worst[11:0], 14'd0, (paired_first > {11'd0, tolerance}) || (paired_second > {11'd0, tolerance}), swapped};
      slip <= (paired_first > {11'd0, tolerance}) || (paired_second > {11'd0, tolerance});
    end
  end

  assign clock_request = busy | done;

endmodule
