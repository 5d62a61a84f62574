  // resets asserted while the other domain runs
  localparam int CROSSING_REGS = 6;

  logic [11:0] crossing_addr [CROSSING_REGS];
  logic [31:0] crossing_mask [CROSSING_REGS];
  logic [31:0] crossing_reset [CROSSING_REGS];
  logic [31:0] crossing_value [CROSSING_REGS];
  bit          crossing_running = 1'b0;
  int          crossing_landed = 0;
  int          crossing_dropped = 0;

  // registers that leave the tags alone while CTRL is 0
  task automatic crossing_registers();
    crossing_addr[0] = GAIN;          crossing_mask[0] = 32'h0000_FFFF; crossing_reset[0] = 32'h0000_2000;
    crossing_addr[1] = OCC_THRESHOLD; crossing_mask[1] = 32'h00FF_FFFF; crossing_reset[1] = 32'h0000_0100;
    crossing_addr[2] = TILE;          crossing_mask[2] = 32'h0FFF_0FFF; crossing_reset[2] = 32'h0000_0000;
    crossing_addr[3] = SLIP_TOL;      crossing_mask[3] = 32'h0000_0FFF; crossing_reset[3] = 32'h0000_0010;
    crossing_addr[4] = MEM_ADDR;      crossing_mask[4] = 32'h0007_01FF; crossing_reset[4] = 32'h0000_0000;
    crossing_addr[5] = MEM_WDATA;     crossing_mask[5] = 32'hFFFF_FFFF; crossing_reset[5] = 32'h0000_0000;
    for (int n = 0; n < CROSSING_REGS; n++) read_reg(crossing_addr[n], crossing_value[n]);
  endtask

  task automatic crossing_program(input logic [191:0] xf);
    window_half = seq_mem[3][7:0];
    write_reg(CTRL, 32'h0);
    write_reg(WINDOW, seq_mem[3]);
    write_xf(SHADOW_A, xf);
    write_reg(COMMIT, 32'h1);
  endtask

  // the register written holds its old or its new value whole and the others keep theirs, so a torn
  // word and a write to the wrong offset both fail
  task automatic crossing_check(input int written, input logic [31:0] next, input string what);
    logic [31:0] data;
    for (int n = 0; n < CROSSING_REGS; n++) begin
      read_reg(crossing_addr[n], data);
      if (n == written && data === next) begin
        crossing_landed++;
        crossing_value[n] = data;
      end else if (n == written && data === crossing_value[n]) begin
        crossing_dropped++;
      end else if (n == written) begin
        fail($sformatf("%s: %03h holds %08h, neither the old %08h nor the new %08h", what, crossing_addr[n],
                       data, crossing_value[n], next));
        crossing_value[n] = data;
      end else begin
        expect_word($sformatf("%s: unwritten %03h", what, crossing_addr[n]), data, crossing_value[n]);
      end
    end
  endtask

  task automatic crossing_frames(input int width, input int height, input logic [191:0] xf);
    while (crossing_running) send_frame(0, width, height, xf, 1'b1, 40);
  endtask

  // hresetn at every offset into a write's crossing, with the core tagging throughout
  task automatic crossing_host_reset(input int width, input int height, input logic [191:0] xf);
    logic [31:0] frames_before;
    logic [31:0] frames_after;
    logic [31:0] rdata;
    logic [31:0] next;
    longint groups_before;
    longint tags_before;
    int ended_before;
    int written;
    bit error;
    real delay;

    crossing_program(xf);
    read_reg(FRAME_COUNT, frames_before);
    groups_before = pix_cycles;
    tags_before = tag_cycles;
    ended_before = frames_ended;
    crossing_landed = 0;
    crossing_dropped = 0;
    crossing_running = 1'b1;
    fork
      crossing_frames(width, height, xf);
      begin
        core_wait(40);
        for (int step = 0; step < 90; step++) begin
          written = step % CROSSING_REGS;
          next = crossing_value[written] ^ crossing_mask[written];
          delay = 1.7 * step;
          fork
            ahb(1'b1, crossing_addr[written], next, rdata, error);
            begin
              host_step();
              host_step();
              #(delay);
              hresetn = 1'b0;
              #(60);
              hresetn = 1'b1;
            end
          join
          if (error && !ahb_aborted)
            fail($sformatf("write of %03h %0.1f ns before hresetn gets ERROR", crossing_addr[written], delay));
          ahb_sel = 1'b0;
          ahb_trans = 2'b00;
          wait_ready("after hresetn");
          crossing_check(written, next, $sformatf("hresetn %0.1f ns into a write", delay));
        end
        crossing_running = 1'b0;
      end
    join
    core_wait(20);

    // the core never noticed
    read_reg(FRAME_COUNT, frames_after);
    expect_word("FRAME_COUNT over the hresetn pulses", frames_after - frames_before, 32'(frames_ended - ended_before));
    if (tag_cycles - tags_before != pix_cycles - groups_before)
      fail($sformatf("%0d tagged groups for %0d input groups across hresetn", tag_cycles - tags_before,
                     pix_cycles - groups_before));
    $display("reset_crossing: hresetn in %0d frames, %0d writes landed and %0d dropped",
             frames_ended - ended_before, crossing_landed, crossing_dropped);
    if (crossing_landed == 0 || crossing_dropped == 0) fail("the offsets do not cover both sides of the crossing");
  endtask

  // core_rst_n at every offset into a transfer, or with the bus idle
  task automatic crossing_core_reset(input int width, input int height, input logic [191:0] xf,
                                     input bit active);
    logic [31:0] rdata;
    logic [31:0] next;
    logic [31:0] data;
    int written;
    int refused;
    bit write;
    bit error;
    real delay;
    string what;

    refused = 0;
    for (int step = 0; step < 16; step++) begin
      written = step % CROSSING_REGS;
      write = active && step % 4 != 3;
      delay = active ? 7.3 * step : $urandom_range(0, 19999) / 1000.0;
      what = !active ? "an idle bus" : write ? "a write" : "a read";

      // values apart from the reset values, and a new one apart from both
      for (int n = 0; n < CROSSING_REGS; n++) begin
        crossing_value[n] = crossing_reset[n] ^ crossing_mask[n];
        write_reg(crossing_addr[n], crossing_value[n]);
      end
      next = crossing_value[written] ^ (crossing_mask[written] & 32'hF0F0_F0F0);

      fork
        send_frame(0, width, height, xf, 1'b1, 40);
        begin
          core_wait(60);
          if (active) begin
            fork
              ahb(write, crossing_addr[written], next, rdata, error);
              begin
                host_step();
                host_step();
                #(delay);
                core_reset_begin();
                #(60);
                core_rst_n = 1'b1;
              end
            join
            if (!write && !error && rdata !== crossing_value[written])
              fail($sformatf("read of %03h across a core reset returns %08h, expected %08h or ERROR",
                             crossing_addr[written], rdata, crossing_value[written]));
            if (error) refused++;
          end else begin
            host_step();
            #(delay);
            core_reset_begin();
            #(60);
            core_rst_n = 1'b1;
          end

          // first transfer after the release
          ahb(1'b0, crossing_addr[written], 32'h0, rdata, error, 3'd2, 1'b1);
          if (!error && rdata !== crossing_reset[written])
            fail($sformatf("first read of %03h after a core reset returns %08h, expected %08h or ERROR",
                           crossing_addr[written], rdata, crossing_reset[written]));
        end
      join

      // everything back to its reset value, and nothing written after the reset
      wait_ready("after core_rst_n");
      for (int n = 0; n < CROSSING_REGS; n++) begin
        read_reg(crossing_addr[n], data);
        expect_word($sformatf("%03h after core_rst_n %0.1f ns into %s", crossing_addr[n], delay, what),
                    data, crossing_reset[n]);
        crossing_value[n] = data;
      end
      crossing_program(xf);
    end

    // the core comes back and tags the next frame
    send_frame(0, width, height, xf, 1'b1, 40);
    check_reg(FRAME_COUNT, 32'h1, "FRAME_COUNT after the core resets");
    if (active) begin
      $display("reset_crossing: core_rst_n during transfers, %0d of 16 refused", refused);
      if (refused == 0) fail("no transfer was caught by a core reset");
    end else begin
      $display("reset_crossing: core_rst_n with the bus idle, 16 pulses");
    end
  endtask

  task automatic test_reset_crossing();
    int width;
    int height;
    logic [191:0] xf;
    load_sequence("resets");
    width = int'(seq_mem[1]);
    height = int'(seq_mem[2]);
    xf = header_xf(9);
    crossing_registers();
    crossing_host_reset(width, height, xf);
    crossing_core_reset(width, height, xf, 1'b0);
    crossing_core_reset(width, height, xf, 1'b1);
  endtask
