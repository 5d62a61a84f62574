module tile_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        arm,
  input  logic        abort,
  input  logic [11:0] origin_x,
  input  logic [11:0] origin_y,
  input  logic        s4_valid,
  input  logic        s4_frame_start,
  input  logic        s4_line_start,
  input  logic [63:0] s4_pixels,
  output logic        armed_or_busy,
  output logic        done,
  input  logic        tb_rd_en,
  input  logic [8:0]  tb_rd_addr,
  output logic [31:0] tb_rd_data,
  input  logic        mt_valid,
  input  logic        mt_write,
  input  logic [8:0]  mt_addr,
  input  logic [31:0] mt_wdata,
  output logic [31:0] mt_rdata
);

  logic        armed;
  logic        capturing;
  logic        capture_start;
  logic        stop;
  logic        received;
  logic        filling;
  logic        tile_last;

  logic [10:0] group_count;
  logic [12:0] line_count;
  logic        group_valid;
  logic [63:0] group_pixels;
  logic [15:0] previous_lane3;

  logic signed [13:0] offset_x;
  logic signed [13:0] offset_y;
  logic signed [13:0] start_a;
  logic signed [13:0] start_b;
  logic        row_in_tile;
  logic        take_a;
  logic        take_b;
  logic [31:0] pair_a;
  logic [31:0] pair_b;

  logic        push_a;
  logic        push_b;
  logic [31:0] word_a;
  logic [31:0] word_b;

  logic [31:0] fifo_data [16];
  logic [3:0]  fifo_wr_ptr;
  logic [3:0]  fifo_rd_ptr;
  logic [4:0]  fifo_count;
  logic [1:0]  push_count;
  logic        pop;
  logic [31:0] first_word;

  logic        write_valid;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic [8:0]  next_addr;

  logic        ram_en;
  logic        ram_we;
  logic [8:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic [31:0] ram_q;

  // capture control
  // a frame start restarts a capture only while its tile lacks pixels, because the frame before
  // it then ended early, and a complete tile must not be lost while it drains to the buffer
  assign stop = mt_valid | abort;
  assign filling = capturing & ~received & ~tile_last;
  assign capture_start = s4_valid & s4_frame_start & (armed | filling) & ~stop;
  assign armed_or_busy = armed | capturing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      capturing <= 1'b0;
      received <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (capture_start) begin
        received <= 1'b0;
      end else if (tile_last) begin
        received <= 1'b1;
      end

      if (stop) begin
        armed <= 1'b0;
        capturing <= 1'b0;
      end else if (capture_start) begin
        armed <= 1'b0;
        capturing <= 1'b1;
      end else if (capturing && write_valid && write_addr == 9'd511) begin
        capturing <= 1'b0;
        done <= 1'b1;
      end else if (arm && !capturing) begin
        armed <= 1'b1;
      end
    end
  end

  // frame position of each group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count <= '0;
      line_count <= '0;
      group_valid <= 1'b0;
    end else begin
      group_valid <= s4_valid & (filling | capture_start) & ~stop;
      if (s4_valid) begin
        if (s4_frame_start) begin
          group_count <= '0;
          line_count <= '0;
        end else if (s4_line_start) begin
          group_count <= '0;
          if (line_count != 13'h1fff) begin
            line_count <= line_count + 13'd1;
          end
        end else if (group_count != 11'h7ff) begin
          group_count <= group_count + 11'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      group_pixels <= s4_pixels;
      previous_lane3 <= group_pixels[63:48];
    end
  end

  // pair selection
  assign offset_x = $signed({1'b0, group_count, 2'b00}) - $signed({2'b00, origin_x});
  assign offset_y = $signed({1'b0, line_count}) - $signed({2'b00, origin_y});
  assign start_a = offset_x - $signed({13'd0, origin_x[0]});
  assign start_b = start_a + 14'sd2;
  assign row_in_tile = offset_y[13:5] == 9'd0;
  assign take_a = group_valid & row_in_tile & (start_a[13:5] == 9'd0);
  assign take_b = group_valid & row_in_tile & (start_b[13:5] == 9'd0);
  assign tile_last = (offset_y[4:0] == 5'd31) & ((take_a & (start_a[4:0] == 5'd30)) | (take_b & (start_b[4:0] == 5'd30)));

  // odd origins pair lane 3 of the previous group with lane 0
  always_comb begin
    if (origin_x[0]) begin
      pair_a = {group_pixels[15:0], previous_lane3};
      pair_b = {group_pixels[47:32], group_pixels[31:16]};
    end else begin
      pair_a = group_pixels[31:0];
      pair_b = group_pixels[63:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_a <= 1'b0;
      push_b <= 1'b0;
    end else begin
      push_a <= take_a & ~capture_start & ~stop;
      push_b <= take_b & ~capture_start & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    word_a <= pair_a;
    word_b <= pair_b;
  end

  // staging fifo
  assign push_count = {1'b0, push_a} + {1'b0, push_b};
  assign first_word = push_a ? word_a : word_b;
  assign pop = fifo_count != 5'd0;

  always_ff @(posedge clk) begin
    if (push_a | push_b) begin
      fifo_data[fifo_wr_ptr] <= first_word;
    end
    if (push_a & push_b) begin
      fifo_data[fifo_wr_ptr + 4'd1] <= word_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_ptr <= '0;
      fifo_rd_ptr <= '0;
      fifo_count <= '0;
    end else if (capture_start || stop) begin
      fifo_wr_ptr <= '0;
      fifo_rd_ptr <= '0;
      fifo_count <= '0;
    end else begin
      fifo_wr_ptr <= fifo_wr_ptr + {2'b00, push_count};
      fifo_rd_ptr <= fifo_rd_ptr + {3'd0, pop};
      fifo_count <= fifo_count + {3'd0, push_count} - {4'd0, pop};
    end
  end

  // tile buffer write, words arrive in address order
  assign next_addr = write_valid ? write_addr + 9'd1 : write_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_addr <= '0;
    end else if (capture_start || stop) begin
      write_valid <= 1'b0;
      write_addr <= '0;
    end else begin
      write_valid <= pop;
      write_addr <= next_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      write_data <= fifo_data[fifo_rd_ptr];
    end
  end

  // port arbitration
  always_comb begin
    ram_en = mt_valid | write_valid | tb_rd_en;
    ram_we = 1'b0;
    ram_addr = tb_rd_addr;
    ram_wdata = write_data;
    if (mt_valid) begin
      ram_we = mt_write;
      ram_addr = mt_addr;
      ram_wdata = mt_wdata;
    end else if (write_valid) begin
      ram_we = 1'b1;
      ram_addr = write_addr;
    end
  end

  sram_1p_512x32 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (ram_en),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  // read data is registered at the pins with no logic in front
  always_ff @(posedge clk) begin
    ram_q <= ram_rdata;
  end

  assign tb_rd_data = ram_q;
  assign mt_rdata = ram_q;

endmodule
