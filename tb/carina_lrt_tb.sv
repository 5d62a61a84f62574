`timescale 1ns/1ps

module carina_lrt_tb;

  // register map
  localparam logic [11:0] CTRL          = 12'h000;
  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] IRQ_STATUS    = 12'h008;
  localparam logic [11:0] IRQ_ENABLE    = 12'h00C;
  localparam logic [11:0] WINDOW        = 12'h010;
  localparam logic [11:0] OCC_THRESHOLD = 12'h014;
  localparam logic [11:0] GAIN          = 12'h018;
  localparam logic [11:0] TILE          = 12'h01C;
  localparam logic [11:0] SLIP_TOL      = 12'h020;
  localparam logic [11:0] SHADOW_A      = 12'h024;
  localparam logic [11:0] COMMIT        = 12'h03C;
  localparam logic [11:0] ACTIVE_A      = 12'h040;
  localparam logic [11:0] STEP_D00      = 12'h058;
  localparam logic [11:0] FRAME_COUNT   = 12'h070;
  localparam logic [11:0] OVERRUN_COUNT = 12'h074;
  localparam logic [11:0] LATE_COUNT    = 12'h078;
  localparam logic [11:0] DISCARD_COUNT = 12'h07C;
  localparam logic [11:0] SAT_COUNT     = 12'h080;
  localparam logic [11:0] DROP_COUNT    = 12'h084;
  localparam logic [11:0] FIT_CYCLES    = 12'h088;
  localparam logic [11:0] FFT_CYCLES    = 12'h08C;
  localparam logic [11:0] PEAK0         = 12'h090;
  localparam logic [11:0] PAIRING       = 12'h0A8;
  localparam logic [11:0] MEM_ADDR      = 12'h0B0;
  localparam logic [11:0] MEM_WDATA     = 12'h0B4;
  localparam logic [11:0] MEM_RDATA     = 12'h0B8;
  localparam logic [11:0] MEM_CMD       = 12'h0BC;
  localparam logic [11:0] CONFIG        = 12'h0C0;
  localparam logic [11:0] PEAK_RADIUS   = 12'h0C4;

  localparam logic [31:0] TRACK   = 32'h1;
  localparam logic [31:0] APPLY   = 32'h2;
  localparam logic [31:0] FFT_ARM = 32'h4;
  localparam logic [31:0] MEMTEST = 32'h8;

  localparam int ST_ARMED    = 0;
  localparam int ST_CLEARING = 1;
  localparam int ST_SCANNING = 2;
  localparam int ST_SOLVING  = 3;
  localparam int ST_FFT_BUSY = 4;
  localparam int ST_COMMIT   = 5;
  localparam int ST_STAGED   = 6;
  localparam int ST_FIT_OK   = 7;
  localparam int ST_SLIP     = 10;

  localparam logic [31:0] IRQ_FIT_DONE = 32'h01;
  localparam logic [31:0] IRQ_FFT_DONE = 32'h04;
  localparam logic [31:0] IRQ_SLIP     = 32'h08;
  localparam logic [31:0] IRQ_LATE     = 32'h20;
  localparam logic [31:0] IRQ_DISCARD  = 32'h40;
  localparam logic [31:0] IRQ_DROP     = 32'h80;

  localparam int HEADER = 32;
  localparam int RECORD = 32;
  localparam int TILE_RECORD = 1056;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        pix_valid = 1'b0;
  logic [63:0] pix_data = '0;
  logic        pix_frame_start = 1'b0;
  logic        pix_line_start = 1'b0;
  logic        pix_frame_end = 1'b0;
  logic        ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;

  wire         tag_valid;
  wire  [63:0] tag_data;
  wire  [39:0] tag_site;
  wire  [3:0]  tag_window;
  wire         tag_frame_start;
  wire         tag_line_start;
  wire         tag_frame_end;
  wire  [31:0] ahb_rdata;
  wire         ahb_readyout;
  wire         ahb_resp;
  wire         irq;
  wire  [8:0]  scan_out;

  // single slave, so the bus HREADY is its own HREADYOUT
  wire         ahb_ready = ahb_readyout;

  carina_lrt dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_frame_start (pix_frame_start),
    .pix_line_start  (pix_line_start),
    .pix_frame_end   (pix_frame_end),
    .tag_valid       (tag_valid),
    .tag_data        (tag_data),
    .tag_site        (tag_site),
    .tag_window      (tag_window),
    .tag_frame_start (tag_frame_start),
    .tag_line_start  (tag_line_start),
    .tag_frame_end   (tag_frame_end),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_wdata       (ahb_wdata),
    .ahb_ready       (ahb_ready),
    .ahb_rdata       (ahb_rdata),
    .ahb_readyout    (ahb_readyout),
    .ahb_resp        (ahb_resp),
    .irq             (irq),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run state
  string       test_name = "";
  int          errors = 0;
  bit          keep_going = 1'b0;
  int          lanes = 2;
  real         core_period = 8.333;
  real         hclk_phase = 0.0;
  longint      core_cycle = 0;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.333;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Once hclk_locked is set, hclk follows core_clk, five periods in twelve, so that a transfer started
  // from the same hclk edge always lands on the same core edge. Rising edges fall 0.1, 2.5, 4.9, 7.3
  // and 9.7 core periods into the pattern, clear of the core edges. The switch keeps hclk low for at
  // least half a period first, to avoid a short pulse.
  bit          hclk_locked = 1'b0;
  int          hclk_slot = 0;
  int          hclk_rise_slot = -1;

  initial begin
    hclk_phase = $urandom_range(0, 19999) / 1000.0;
    #(hclk_phase);
    while (!hclk_locked || hclk) #10 hclk = ~hclk;
    #10;
    forever begin
      @(posedge core_clk);
      if (hclk_slot % 6 != 5) begin
        #((0.1 + 0.2 * (hclk_slot % 6)) * core_period);
        hclk = ~hclk;
        if (hclk) hclk_rise_slot = hclk_slot;
      end
      hclk_slot = (hclk_slot + 1) % 12;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  task automatic core_step();
    @(posedge core_clk);
    #1;
  endtask

  task automatic host_step();
    @(posedge hclk);
    #1;
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) core_step();
  endtask

  task automatic finish_run();
    if (lat_max > 0)
      $display("FIGURE tag_latency_cycles %0d", lat_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // A mismatch stops the run at once unless +keep_going is given, because $error ends a Verilator run.
  task automatic fail(input string what);
    errors++;
    $display("[%0t] %s mismatch: %s", $time, test_name, what);
    if (!keep_going) begin
      $display("BENCH FAIL");
      $error("%s", what);
      $finish;
    end
  endtask

  task automatic expect_word(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected)
      fail($sformatf("%s expected %08h got %08h", what, expected, got));
  endtask

  // AHB-Lite master, one transfer at a time
  bit ahb_aborted = 1'b0;
  int ahb_waits = 0;

  task automatic ahb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error,
                     input logic [2:0] size = 3'd2, input bit now = 1'b0);
    int waited;
    bit first_error;
    ahb_aborted = 1'b0;
    if (!now) host_step();
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = addr;
    ahb_write = write;
    ahb_size = size;
    host_step();
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = write ? wdata : 32'h0;
    first_error = 1'b0;
    waited = 0;
    rdata = '0;
    error = 1'b0;
    while (ahb_readyout !== 1'b1) begin
      if (ahb_resp === 1'b1) first_error = 1'b1;
      host_step();
      waited++;
      if (hresetn !== 1'b1) begin
        ahb_aborted = 1'b1;
        return;
      end
      if (waited > 400) begin
        fail($sformatf("AHB transfer to %03h never completes", addr));
        return;
      end
    end
    if (hresetn !== 1'b1) begin
      ahb_aborted = 1'b1;
      return;
    end
    rdata = ahb_rdata;
    error = ahb_resp;
    ahb_waits = waited;
    if (error && !first_error)
      fail($sformatf("ERROR response to %03h without its wait cycle", addr));
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb(1'b1, addr, data, rdata, error);
    if (error) fail($sformatf("write of %03h gets ERROR", addr));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb(1'b0, addr, 32'h0, data, error);
    if (error) fail($sformatf("read of %03h gets ERROR", addr));
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    expect_word($sformatf("%s (%03h)", what, addr), data, expected);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size, input string what);
    logic [31:0] rdata;
    bit error;
    ahb(write, addr, 32'hFFFF_FFFF, rdata, error, size);
    if (!error) fail($sformatf("%s: no ERROR response", what));
  endtask

  task automatic wait_status_clear(input int bit_index, input int limit, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_reg(STATUS, status);
      if (!status[bit_index]) break;
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s never clears, STATUS %08h", what, status));
        break;
      end
      core_wait(40);
    end
  endtask

  task automatic wait_irq(input logic level, input int limit, input string what);
    int waited;
    waited = 0;
    while (irq !== level) begin
      core_step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("irq never goes to %0b (%s)", level, what));
        break;
      end
    end
  endtask

  // test data
  logic [15:0] image_mem [0:65535];
  logic [31:0] seq_mem [0:2047];
  logic [31:0] tile_mem [0:16383];

  function automatic logic [31:0] rec(input int frame, input int index);
    return seq_mem[HEADER + RECORD * frame + index];
  endfunction

  function automatic logic [191:0] words_xf(input logic [31:0] w0, w1, w2, w3, w4, w5);
    return {w5, w4, w3, w2, w1, w0};
  endfunction

  function automatic logic [191:0] rec_xf(input int frame, input int index);
    return words_xf(rec(frame, index), rec(frame, index + 1), rec(frame, index + 2),
                    rec(frame, index + 3), rec(frame, index + 4), rec(frame, index + 5));
  endfunction

  function automatic logic [191:0] header_xf(input int index);
    return words_xf(seq_mem[index], seq_mem[index + 1], seq_mem[index + 2],
                    seq_mem[index + 3], seq_mem[index + 4], seq_mem[index + 5]);
  endfunction

  function automatic logic [191:0] tile_xf(input int base);
    return words_xf(tile_mem[base + 4], tile_mem[base + 5], tile_mem[base + 6],
                    tile_mem[base + 7], tile_mem[base + 8], tile_mem[base + 9]);
  endfunction

  task automatic load_sequence(input string name);
    for (int n = 0; n < 2048; n++) seq_mem[n] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, seq_mem);
    $readmemh({"tests/cases/", name, "_image.hex"}, image_mem);
  endtask

  task automatic load_tiles(input string name);
    for (int n = 0; n < 16384; n++) tile_mem[n] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, tile_mem);
    $readmemh({"tests/cases/", name, "_image.hex"}, image_mem);
  endtask

  // expected tags
  typedef struct packed {
    longint      cycle;
    logic [63:0] data;
    logic [39:0] site;
    logic [3:0]  window;
    logic        frame_start;
    logic        line_start;
    logic        frame_end;
  } tag_t;

  tag_t        tag_queue[$];
  bit          frame_tagged = 1'b0;
  bit          tag_checking = 1'b0;
  logic [7:0]  window_half = 8'h60;
  int          lat_min = 1000;
  int          lat_max = 0;
  longint      pix_cycles = 0;
  longint      tag_cycles = 0;
  int          frames_ended = 0;
  int          seq_frames_ended = 0;
  int          seq_current = -1;
  longint      seq_end [0:63];
  longint      frame_end_cycle [0:63];

  function automatic void expect_lane(input logic [191:0] xf, input int x, input int y,
                                      input logic [7:0] half, output logic [9:0] site,
                                      output logic window);
    logic signed [31:0] u;
    logic signed [31:0] v;
    logic [31:0] ur;
    logic [31:0] vr;
    logic signed [11:0] i;
    logic signed [11:0] j;
    logic signed [7:0] du8;
    logic signed [7:0] dv8;
    logic signed [8:0] hw;
    u = $signed(xf[31:0]) * x + $signed(xf[63:32]) * y + $signed(xf[159:128]);
    v = $signed(xf[95:64]) * x + $signed(xf[127:96]) * y + $signed(xf[191:160]);
    ur = u + 32'd524288;
    vr = v + 32'd524288;
    i = ur[31:20];
    j = vr[31:20];
    du8 = {~ur[19], ur[18:12]};
    dv8 = {~vr[19], vr[18:12]};
    hw = {1'b0, half};
    site = {j[4:0], i[4:0]};
    window = i >= 0 && i <= 31 && j >= 0 && j <= 31 &&
             du8 >= -hw && du8 <= hw && dv8 >= -hw && dv8 <= hw;
  endfunction

  // Groups sampled while the core is in reset are lost, so a core reset empties the queue.
  task automatic core_reset_begin();
    core_rst_n = 1'b0;
    frame_tagged = 1'b0;
    tag_queue.delete();
  endtask

  initial begin
    forever begin
      core_step();
      if (tag_checking && tag_valid === 1'b1) begin
        tag_cycles++;
        if (tag_queue.size() == 0) begin
          fail($sformatf("unexpected tag at cycle %0d, site %010h", core_cycle, tag_site));
        end else begin
          tag_t expected;
          int latency;
          expected = tag_queue.pop_front();
          latency = int'(core_cycle - expected.cycle);
          if (latency < lat_min) lat_min = latency;
          if (latency > lat_max) lat_max = latency;
          if (latency != 5)
            fail($sformatf("tag latency %0d for the group sent at cycle %0d", latency, expected.cycle));
          if (tag_data !== expected.data || tag_site !== expected.site || tag_window !== expected.window ||
              tag_frame_start !== expected.frame_start || tag_line_start !== expected.line_start ||
              tag_frame_end !== expected.frame_end)
            fail($sformatf("tag of cycle %0d: expected data %016h site %010h window %h markers %b%b%b, got %016h %010h %h %b%b%b",
                           expected.cycle, expected.data, expected.site, expected.window,
                           expected.frame_start, expected.line_start, expected.frame_end,
                           tag_data, tag_site, tag_window, tag_frame_start, tag_line_start, tag_frame_end));
        end
      end else if (tag_checking && tag_valid !== 1'b0) begin
        fail("tag_valid unknown");
      end else if (tag_queue.size() > 0 && core_cycle - tag_queue[0].cycle > 5) begin
        fail($sformatf("no tag for the group sent at cycle %0d", tag_queue[0].cycle));
        void'(tag_queue.pop_front());
      end
    end
  end

  // pixel source
  task automatic idle_pixels(input int cycles);
    repeat (cycles) begin
      core_step();
      pix_valid = 1'b0;
      pix_frame_start = 1'b0;
      pix_line_start = 1'b0;
      pix_frame_end = 1'b0;
    end
  endtask

  // pixels right of the stored image in a longer line
  function automatic logic [15:0] filler_pixel(input int x, input int y);
    return 16'((x * 40503) ^ (y * 9973) ^ (x >> 5));
  endfunction

  // Drives lines first_line..height-1 of an image, four pixels every cycle, then blank-1 idle cycles so
  // that the next frame-start group follows the frame-end group by blank cycles. A line longer than
  // the image width carries filler pixels past it.
  task automatic send_frame(input int base, input int width, input int height, input logic [191:0] xf,
                            input bit expect_tags, input int blank, input int first_line = 0,
                            input int line = 0);
    logic [63:0] data;
    tag_t entry;
    int length;
    length = line > width ? line : width;
    frame_tagged = expect_tags;
    for (int y = first_line; y < height; y++) begin
      for (int g = 0; g < length / 4; g++) begin
        core_step();
        for (int k = 0; k < 4; k++)
          data[16 * k +: 16] = 4 * g + k < width ? image_mem[base + y * width + 4 * g + k] : filler_pixel(4 * g + k, y);
        pix_valid = 1'b1;
        pix_data = data;
        pix_frame_start = first_line == 0 && y == 0 && g == 0;
        pix_line_start = g == 0;
        pix_frame_end = y == height - 1 && g == length / 4 - 1;
        pix_cycles++;
        if (frame_tagged) begin
          entry.cycle = core_cycle;
          entry.data = data;
          for (int k = 0; k < 4; k++) begin
            logic [9:0] site;
            logic window;
            expect_lane(xf, 4 * g + k, y, window_half, site, window);
            entry.site[10 * k +: 10] = site;
            entry.window[k] = window;
          end
          entry.frame_start = pix_frame_start;
          entry.line_start = pix_line_start;
          entry.frame_end = pix_frame_end;
          tag_queue.push_back(entry);
        end
      end
    end
    frame_end_cycle[frames_ended % 64] = core_cycle;
    frames_ended++;
    if (seq_current >= 0) begin
      seq_end[seq_current] = core_cycle;
      seq_frames_ended = seq_current + 1;
    end
    if (blank > 1) idle_pixels(blank - 1);
  endtask

  // bring-up
  task automatic core_reset_pulse();
    core_reset_begin();
    #(100);
    core_rst_n = 1'b1;
    wait_ready("core reset");
  endtask

  // Resets stay high for a few clock periods first. Flip-flops behind a closed clock gate reset only on
  // a falling edge of their synchronized reset, and a simulator that starts every variable at zero gives
  // none if the reset is low from the start.
  task automatic power_up();
    #100;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(200);
    host_step();
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    host_step();
    tag_checking = 1'b1;
  endtask

  task automatic wait_ready(input string what);
    logic [31:0] rdata;
    bit error;
    int tries;
    tries = 0;
    do begin
      ahb(1'b0, CONFIG, 32'h0, rdata, error);
      tries++;
    end while (error && tries < 50);
    if (error) fail($sformatf("%s: register file never answers", what));
    wait_status_clear(ST_CLEARING, 200, "clearing pass");
  endtask

  task automatic read_config();
    logic [31:0] config_word;
    read_reg(CONFIG, config_word);
    lanes = int'(config_word[1:0]);
    expect_word("CONFIG grid size", {16'h0, config_word[15:8], 8'h0}, 32'h2000);
    if (lanes != 1 && lanes != 2) begin
      fail($sformatf("CONFIG SCAN_LANES %0d", lanes));
      lanes = 2;
    end
    $display("%s: SCAN_LANES %0d, hclk phase %0.3f ns", test_name, lanes, hclk_phase);
  endtask

  task automatic write_xf(input logic [11:0] base, input logic [191:0] xf);
    for (int n = 0; n < 6; n++) write_reg(base + 12'(4 * n), xf[32 * n +: 32]);
  endtask

  task automatic check_xf(input logic [11:0] base, input logic [191:0] expected, input string what);
    for (int n = 0; n < 6; n++) check_reg(base + 12'(4 * n), expected[32 * n +: 32], $sformatf("%s word %0d", what, n));
  endtask

  task automatic program_sequence(input logic [31:0] irq_enable);
    window_half = seq_mem[3][7:0];
    write_reg(WINDOW, seq_mem[3]);
    write_reg(OCC_THRESHOLD, seq_mem[4]);
    write_reg(GAIN, seq_mem[5]);
    write_reg(IRQ_ENABLE, irq_enable);
    write_xf(SHADOW_A, header_xf(9));
    write_reg(COMMIT, 32'h1);
    write_reg(CTRL, seq_mem[6]);
  endtask

  // fit checks
  int fit_cycles_last = 0;
  int fit_reference = 0;

  function automatic int fit_budget();
    return lanes == 2 ? 830 : 1430;
  endfunction

  function automatic int image_base(input int index);
    return index * int'(seq_mem[1]) * int'(seq_mem[2]);
  endfunction

  function automatic int frame_blank();
    return lanes == 2 ? int'(seq_mem[7]) : int'(seq_mem[8]);
  endfunction

  task automatic check_fit(input int frame, input int frames);
    logic [31:0] flags;
    logic [31:0] status;
    logic [31:0] cycles;
    int counts;
    flags = rec(frame, 7);
    counts = frame + 1 < frames ? frame + 1 : frame;
    if (flags[1])
      for (int n = 0; n < 6; n++)
        check_reg(STEP_D00 + 12'(4 * n), rec(frame, 14 + n), $sformatf("frame %0d step word %0d", frame, n));
    if (flags[0])
      check_reg(SAT_COUNT, rec(frame, 20), $sformatf("frame %0d SAT_COUNT", frame));
    check_reg(DROP_COUNT, rec(frame, 21), $sformatf("frame %0d DROP_COUNT", frame));
    check_reg(LATE_COUNT, rec(counts, 22), $sformatf("frame %0d LATE_COUNT", frame));
    check_reg(OVERRUN_COUNT, rec(counts, 23), $sformatf("frame %0d OVERRUN_COUNT", frame));
    check_reg(DISCARD_COUNT, rec(counts, 24), $sformatf("frame %0d DISCARD_COUNT", frame));
    check_reg(FRAME_COUNT, rec(counts, 25), $sformatf("frame %0d FRAME_COUNT", frame));
    read_reg(STATUS, status);
    if (flags[0] && status[9:7] !== flags[3:1])
      fail($sformatf("frame %0d fit status bits %03b, expected %03b", frame, status[9:7], flags[3:1]));
    if (flags[0]) begin
      read_reg(FIT_CYCLES, cycles);
      fit_cycles_last = int'(cycles[15:0]);
      if (fit_cycles_last == 0 || fit_cycles_last > fit_budget())
        fail($sformatf("frame %0d FIT_CYCLES %0d outside 1..%0d", frame, fit_cycles_last, fit_budget()));
    end
    if (frame + 1 < frames)
      check_xf(ACTIVE_A, rec_xf(frame + 1, 1), $sformatf("frame %0d active", frame + 1));
  endtask

  // what the model loads at the next frame start once every fit has ended
  function automatic logic [191:0] probe_xf();
    return header_xf(22);
  endfunction

  function automatic int blank_after(input int frame);
    logic [31:0] word;
    logic [31:0] flags;
    word = rec(frame, 0);
    flags = rec(frame, 7);
    if (flags[6]) return fit_reference + int'(word[31:16]);
    return word[31:16] != 0 ? int'(word[31:16]) : frame_blank();
  endfunction

  function automatic longint check_time(input int frame);
    int delay;
    delay = blank_after(frame) > fit_budget() ? blank_after(frame) : fit_budget();
    return seq_end[frame] + delay + 150;
  endfunction

  // Host side of a frame sequence. The last frame is followed by a probe frame whose tags and
  // ACTIVE registers show the transform left by the sequence.
  int checks_done = 0;

  task automatic sequence_host(input int frames, input int first = 0);
    for (int f = first; f < frames; f++) begin
      wait (seq_frames_ended > f);
      wait (core_cycle >= check_time(f));
      check_fit(f, frames);
      checks_done = f + 1;
    end
  endtask

  task automatic sequence_pixels(input int frames, input int first = 0);
    int width;
    int height;
    width = int'(seq_mem[1]);
    height = int'(seq_mem[2]);
    for (int f = first; f < frames; f++) begin
      logic [31:0] flags;
      seq_current = f;
      flags = rec(f, 7);

      // A blanking given from the fit time is taken at the frame end, because the host may measure
      // the fit time while the frame runs.
      if (flags[6] && f + 1 < frames) begin
        send_frame(image_base(int'(rec(f, 0) & 32'hFFFF)), width, height, rec_xf(f, 1), 1'b1, 1);
        if (fit_reference == 0) fail($sformatf("frame %0d ends before the fit time is measured", f));
        idle_pixels(blank_after(f) - 1);
      end else begin
        send_frame(image_base(int'(rec(f, 0) & 32'hFFFF)), width, height, rec_xf(f, 1), 1'b1,
                   f + 1 < frames ? blank_after(f) : 2);
      end
    end
    seq_current = -1;
    wait (checks_done == frames);
    send_frame(image_base(int'(rec(frames - 1, 0) & 32'hFFFF)), width, height, probe_xf(), 1'b1, 2);
    check_xf(ACTIVE_A, probe_xf(), "probe frame active");
    core_wait(20);
  endtask

  task automatic run_sequence(input string name);
    int frames;
    load_sequence(name);
    frames = int'(seq_mem[0]);
    program_sequence(32'h0);
    seq_frames_ended = 0;
    checks_done = 0;
    fork
      sequence_pixels(frames);
      sequence_host(frames);
    join
  endtask

  // tiles
  int fft_cycles_last = 0;

  task automatic read_fft_banks(input int base);
    logic [31:0] data;
    write_reg(CTRL, MEMTEST);
    for (int bank = 0; bank < 2; bank++)
      for (int word = 0; word < 512; word++) begin
        write_reg(MEM_ADDR, {13'h0, 3'(5 + bank), 7'h0, 9'(word)});
        write_reg(MEM_CMD, 32'h0);
        read_reg(MEM_RDATA, data);
        expect_word($sformatf("FFT bank %0d word %0d", bank, word), data, tile_mem[base + 32 + 512 * bank + word]);
      end
    write_reg(CTRL, 32'h0);
    wait_status_clear(ST_CLEARING, 200, "clearing pass after memory test");
  endtask

  task automatic arm_tile(input int tile, input bit radius);
    int base;
    logic [31:0] status;
    logic [191:0] xf;
    base = HEADER + TILE_RECORD * tile;
    xf = tile_xf(base);
    window_half = 8'h60;
    write_reg(WINDOW, 32'h60);
    write_xf(SHADOW_A, xf);
    write_reg(COMMIT, 32'h1);
    write_reg(TILE, {4'h0, tile_mem[base + 1][11:0], 4'h0, tile_mem[base][11:0]});
    write_reg(SLIP_TOL, tile_mem[base + 2]);
    if (radius) write_reg(PEAK_RADIUS, tile_mem[base + 19]);
    write_reg(IRQ_ENABLE, IRQ_FFT_DONE);
    write_reg(CTRL, FFT_ARM);
    read_reg(STATUS, status);
    if (!status[ST_FFT_BUSY]) fail($sformatf("tile %0d: FFT_BUSY low while capture is armed", tile));
  endtask

  // frame end to the FFT_DONE interrupt of the last tile, core cycles
  int fft_done_delay = 0;

  task automatic run_tile(input int tile, input bit memory, input bit radius = 1'b0);
    int base;
    logic [31:0] status;
    logic [31:0] cycles;
    longint frame_end;
    base = HEADER + TILE_RECORD * tile;
    arm_tile(tile, radius);
    send_frame(image_base_tile(int'(tile_mem[base + 3])), int'(tile_mem[1]), int'(tile_mem[2]), tile_xf(base),
               1'b1, 2, 0, int'(tile_mem[3]));
    frame_end = core_cycle;
    wait_irq(1'b1, 14000, "FFT done");
    fft_done_delay = int'(core_cycle - frame_end);
    wait_status_clear(ST_FFT_BUSY, 400, "FFT_BUSY");
    read_reg(STATUS, status);
    if (status[ST_FFT_BUSY]) fail($sformatf("tile %0d: FFT_BUSY still set", tile));
    read_reg(FFT_CYCLES, cycles);
    fft_cycles_last = int'(cycles[15:0]);
    if (fft_cycles_last < 10000 || fft_cycles_last > 12000)
      fail($sformatf("tile %0d: FFT_CYCLES %0d outside 10000..12000", tile, fft_cycles_last));
    for (int n = 0; n < 7; n++)
      check_reg(PEAK0 + 12'(4 * n), tile_mem[base + 10 + n], $sformatf("tile %0d peak register %0d", tile, n));
    if (status[ST_SLIP] !== tile_mem[base + 16][1])
      fail($sformatf("tile %0d: STATUS.SLIP %0b, expected %0b", tile, status[ST_SLIP], tile_mem[base + 16][1]));
    check_reg(IRQ_STATUS, IRQ_FFT_DONE | (tile_mem[base + 16][1] ? IRQ_SLIP : 32'h0), $sformatf("tile %0d IRQ_STATUS", tile));
    write_reg(IRQ_STATUS, 32'hFF);
    wait_irq(1'b0, 100, "IRQ_STATUS cleared");
    if (memory) read_fft_banks(base);
  endtask

  function automatic int image_base_tile(input int index);
    return index * int'(tile_mem[1]) * int'(tile_mem[2]);
  endfunction

  task automatic read_tile_buffer(input int tile);
    int base;
    int width;
    int first;
    logic [31:0] data;
    base = HEADER + TILE_RECORD * tile;
    width = int'(tile_mem[1]);
    first = image_base_tile(int'(tile_mem[base + 3])) + int'(tile_mem[base + 1]) * width + int'(tile_mem[base]);
    write_reg(CTRL, MEMTEST);
    for (int word = 0; word < 512; word++) begin
      int pixel;
      pixel = first + (word / 16) * width + 2 * (word % 16);
      write_reg(MEM_ADDR, {13'h0, 3'd4, 7'h0, 9'(word)});
      write_reg(MEM_CMD, 32'h0);
      read_reg(MEM_RDATA, data);
      expect_word($sformatf("tile %0d buffer word %0d", tile, word), data, {image_mem[pixel + 1], image_mem[pixel]});
    end
    write_reg(CTRL, 32'h0);
    wait_status_clear(ST_CLEARING, 200, "clearing pass after memory test");
  endtask

  // runs
  task automatic test_workload();
    real rate;
    run_sequence("workload");
    rate = tag_cycles * 4.0 / pix_cycles;
    $display("FIGURE tagged_pixels_per_cycle %0.3f", rate);
    $display("FIGURE fit_cycles %0d", fit_cycles_last);
    if (tag_cycles != pix_cycles) fail($sformatf("%0d tagged groups for %0d input groups", tag_cycles, pix_cycles));
  endtask

  task automatic test_idle_irq();
    logic [31:0] status;
    int tile_base;
    load_tiles("idle_irq_tile");
    load_sequence("idle_irq");
    tile_base = HEADER;
    program_sequence(IRQ_FIT_DONE | IRQ_FFT_DONE);
    write_reg(TILE, {4'h0, tile_mem[tile_base + 1][11:0], 4'h0, tile_mem[tile_base][11:0]});
    write_reg(SLIP_TOL, tile_mem[tile_base + 2]);
    write_reg(CTRL, seq_mem[6] | FFT_ARM);

    // no host traffic from here until each interrupt
    send_frame(0, int'(seq_mem[1]), int'(seq_mem[2]), rec_xf(0, 1), 1'b1, 2);
    wait_irq(1'b1, 3000, "fit done");
    check_reg(IRQ_STATUS, IRQ_FIT_DONE, "IRQ_STATUS after the fit");
    read_reg(STATUS, status);
    if (!status[ST_FIT_OK] || !status[ST_STAGED] || status[ST_SOLVING] || status[ST_SCANNING] || !status[ST_FFT_BUSY])
      fail($sformatf("STATUS %08h after the fit interrupt", status));
    for (int n = 0; n < 6; n++)
      check_reg(STEP_D00 + 12'(4 * n), rec(0, 14 + n), $sformatf("step word %0d", n));
    check_reg(FRAME_COUNT, 32'd1, "FRAME_COUNT");
    write_reg(IRQ_STATUS, IRQ_FIT_DONE);
    wait_irq(1'b0, 100, "fit interrupt cleared");

    wait_irq(1'b1, 14000, "FFT done");
    core_wait(1500);
    check_reg(IRQ_STATUS, IRQ_FFT_DONE | (tile_mem[tile_base + 16][1] ? IRQ_SLIP : 32'h0), "IRQ_STATUS after the FFT");
    read_reg(STATUS, status);
    if (status[ST_FFT_BUSY]) fail($sformatf("STATUS %08h, FFT still busy", status));
    for (int n = 0; n < 7; n++)
      check_reg(PEAK0 + 12'(4 * n), tile_mem[tile_base + 10 + n], $sformatf("peak register %0d", n));
    write_reg(IRQ_STATUS, IRQ_FFT_DONE);
    wait_irq(1'b0, 100, "FFT interrupt cleared");

    send_frame(0, int'(seq_mem[1]), int'(seq_mem[2]), rec_xf(1, 1), 1'b1, 2);
    check_xf(ACTIVE_A, rec_xf(1, 1), "frame 1 active");
    core_wait(20);
  endtask

  task automatic test_drift();
    logic [31:0] word;
    logic signed [31:0] residual_u;
    logic signed [31:0] residual_v;
    logic [191:0] final_xf;
    logic [191:0] truth;
    int frames;
    run_sequence("drift");
    frames = int'(seq_mem[0]);
    final_xf = probe_xf();
    truth = header_xf(16);
    residual_u = $signed(final_xf[159:128]) - $signed(truth[159:128]);
    residual_v = $signed(final_xf[191:160]) - $signed(truth[191:160]);
    $display("drift: final offset from the moved lattice %0d, %0d (1/1048576 site)", residual_u, residual_v);
    if (residual_u > 32'sd65536 || residual_u < -32'sd65536 || residual_v > 32'sd65536 || residual_v < -32'sd65536)
      fail("drift does not converge within 1/16 site");
    read_reg(LATE_COUNT, word);
    if (word == 0) fail("no late fit counted with short blanking");
    read_reg(IRQ_STATUS, word);
    if (!word[5]) fail("IRQ_STATUS.LATE not set");

    // OCC_THRESHOLD written as the fit scan starts
    threshold_in_scan();
  endtask

  task automatic test_fft_origins();
    load_tiles("fft_origins");
    for (int t = 0; t < int'(tile_mem[0]); t++) begin
      run_tile(t, 1'b1);
      $display("fft_origins: tile at %0d,%0d, FFT_CYCLES %0d", tile_mem[HEADER + TILE_RECORD * t],
               tile_mem[HEADER + TILE_RECORD * t + 1], fft_cycles_last);
    end
    $display("FIGURE fft_cycles %0d", fft_cycles_last);

    // lines of 8,256 pixels run the capture group count into saturation
    load_tiles("wide_lines");
    for (int t = 0; t < int'(tile_mem[0]); t++) begin
      run_tile(t, 1'b0);
      read_tile_buffer(t);
      $display("fft_origins: tile at %0d,%0d in lines of %0d pixels", tile_mem[HEADER + TILE_RECORD * t],
               tile_mem[HEADER + TILE_RECORD * t + 1], tile_mem[3]);
    end

    // a memory test on the last edge of an FFT
    abort_at_fft_end();

    // a memory test in a tile capture
    memtest_in_capture();
  endtask

  task automatic test_peaks();
    load_tiles("peaks");
    for (int t = 0; t < int'(tile_mem[0]); t++)
      run_tile(t, 1'b0);

    // pitch 9, over the whole half plane and then within a radius of 5 bins
    load_tiles("harmonic");
    for (int t = 0; t < int'(tile_mem[0]); t++) begin
      run_tile(t, 1'b0, 1'b1);
      $display("peaks: pitch 9 with radius %0d, peaks %08h %08h, pairing %08h",
               tile_mem[HEADER + TILE_RECORD * t + 19], tile_mem[HEADER + TILE_RECORD * t + 10],
               tile_mem[HEADER + TILE_RECORD * t + 11], tile_mem[HEADER + TILE_RECORD * t + 16]);
    end
    radius_during_search();
    tile_before_close_frame();
  endtask

  // Tile 1 again, with PEAK_RADIUS set to tile 0's radius while the search runs. The write is timed
  // from the previous run of the tile to land 750 cycles before FFT_DONE, near the middle of the search,
  // so a search that took the new value part way through pairs (4, 0) with a harmonic. The result of
  // either radius is accepted.
  task automatic radius_during_search();
    int base;
    int taken;
    logic [31:0] status;
    logic [31:0] peaks [0:6];
    base = HEADER + TILE_RECORD;
    arm_tile(1, 1'b1);
    send_frame(image_base_tile(int'(tile_mem[base + 3])), int'(tile_mem[1]), int'(tile_mem[2]), tile_xf(base),
               1'b1, 2, 0, int'(tile_mem[3]));
    fork
      wait_irq(1'b1, 14000, "FFT done");
      begin
        core_wait(fft_done_delay - 750);
        write_reg(PEAK_RADIUS, tile_mem[HEADER + 19]);
      end
    join
    wait_status_clear(ST_FFT_BUSY, 400, "FFT_BUSY");
    read_reg(STATUS, status);
    for (int n = 0; n < 7; n++) read_reg(PEAK0 + 12'(4 * n), peaks[n]);

    // results of tile 1 or of tile 0, not a mix
    taken = -1;
    for (int t = 1; t >= 0; t--) begin
      bit same;
      same = status[ST_SLIP] === tile_mem[HEADER + TILE_RECORD * t + 16][1];
      for (int n = 0; n < 7; n++)
        if (peaks[n] !== tile_mem[HEADER + TILE_RECORD * t + 10 + n]) same = 1'b0;
      if (same && taken < 0) taken = t;
    end
    if (taken < 0)
      fail($sformatf("PEAK_RADIUS written in the search: peaks %08h %08h, pairing %08h, for neither radius",
                     peaks[0], peaks[1], peaks[6]));
    else
      $display("peaks: radius %0d written in the search, results for radius %0d", tile_mem[HEADER + 19],
               tile_mem[HEADER + TILE_RECORD * taken + 19]);
    write_reg(IRQ_STATUS, 32'hFF);
    wait_irq(1'b0, 100, "IRQ_STATUS cleared");
  endtask

  task automatic test_reset_scan();
    int width;
    int height;
    logic [31:0] status;
    load_sequence("reset_scan");
    width = int'(seq_mem[1]);
    height = int'(seq_mem[2]);
    program_sequence(32'h0);
    send_frame(0, width, height, rec_xf(0, 1), 1'b1, 2);
    core_wait(200);
    read_reg(STATUS, status);
    if (!status[ST_SCANNING]) fail($sformatf("STATUS %08h, no scan after the frame", status));

    // core reset in the scan, with the tail of a frame arriving after it
    core_reset_begin();
    #(70);
    core_rst_n = 1'b1;
    send_frame(0, width, height, rec_xf(0, 1), 1'b0, 2, height / 2);
    wait_ready("after core reset");
    check_reg(FRAME_COUNT, 32'h0, "FRAME_COUNT after core reset");
    check_reg(CTRL, 32'h0, "CTRL after core reset");
    program_sequence(32'h0);
    seq_frames_ended = 1;
    fork
      sequence_pixels(2, 1);
      sequence_host(2, 1);
    join

    // memory test in the solver
    memtest_in_fit(1'b1);
  endtask

  task automatic shadow_during_commit();
    logic [191:0] first;
    logic [191:0] second;
    logic [191:0] third;
    logic [191:0] committed;
    logic [31:0] status;
    logic [31:0] rdata;
    logic [31:0] marker;
    bit error;
    int width;
    int refused;
    int taken;
    load_sequence("host_commit");
    width = int'(seq_mem[1]);
    first = header_xf(9);
    second = rec_xf(1, 26);
    third = rec_xf(3, 26);
    window_half = seq_mem[3][7:0];
    write_reg(WINDOW, seq_mem[3]);
    write_xf(SHADOW_A, first);
    write_reg(COMMIT, 32'h1);
    send_frame(0, width, 4, first, 1'b1, 50);
    check_xf(ACTIVE_A, first, "active after the first commit");

    // half of the next set written while the commit waits for its frame start
    write_xf(SHADOW_A, second);
    write_reg(COMMIT, 32'h1);
    read_reg(STATUS, status);
    if (!status[ST_COMMIT]) fail($sformatf("STATUS %08h without COMMIT_PENDING", status));
    for (int n = 0; n < 3; n++) begin
      ahb(1'b1, SHADOW_A + 12'(4 * n), third[32 * n +: 32], rdata, error);
      if (!error) fail($sformatf("SHADOW word %0d written with a commit pending gets OKAY", n));
    end
    check_xf(SHADOW_A, second, "shadow after refused writes");
    send_frame(0, width, 4, second, 1'b1, 50);
    check_xf(ACTIVE_A, second, "active after refused shadow writes");
    read_reg(STATUS, status);
    if (status[ST_COMMIT]) fail($sformatf("STATUS %08h, commit still pending after the frame start", status));

    // the set is taken once the commit has been applied
    write_xf(SHADOW_A, third);
    write_reg(COMMIT, 32'h1);
    send_frame(0, width, 4, third, 1'b1, 50);
    check_xf(ACTIVE_A, third, "active after the next commit");

    // one shadow write at each core cycle offset around a frame start
    refused = 0;
    taken = 0;
    for (int offset = 0; offset < 48; offset++) begin
      committed = offset % 2 == 0 ? first : second;
      marker = 32'h5A00_0000 | 32'(offset);
      write_xf(SHADOW_A, committed);
      write_reg(COMMIT, 32'h1);
      fork
        begin
          core_wait(offset);
          send_frame(0, width, 4, committed, 1'b1, 30);
        end
        ahb(1'b1, SHADOW_A + 12'(4 * (offset % 6)), marker, rdata, error);
      join
      check_xf(ACTIVE_A, committed, $sformatf("active with a shadow write at offset %0d", offset));
      check_reg(SHADOW_A + 12'(4 * (offset % 6)), error ? committed[32 * (offset % 6) +: 32] : marker,
                $sformatf("shadow word written at offset %0d", offset));
      if (error) refused++;
      else taken++;
    end
    $display("host_commit: %0d shadow writes refused and %0d taken around a frame start", refused, taken);
    if (refused == 0 || taken == 0) fail("the offsets do not cover both sides of the frame start");
  endtask

  task automatic test_host_commit();
    int frames;
    int width;
    int height;
    load_sequence("host_commit");
    frames = int'(seq_mem[0]);
    width = int'(seq_mem[1]);
    height = int'(seq_mem[2]);
    program_sequence(IRQ_FIT_DONE);
    seq_frames_ended = 0;
    fork
      sequence_pixels(frames);
      begin
        // commit across the solver result of frame 0
        wait (seq_frames_ended > 0);
        core_wait(100);
        for (int n = 0; n < 3; n++) write_reg(SHADOW_A + 12'(4 * n), rec(1, 26 + n));
        wait_irq(1'b1, 3000, "fit of frame 0");
        for (int n = 3; n < 6; n++) write_reg(SHADOW_A + 12'(4 * n), rec(1, 26 + n));
        write_reg(COMMIT, 32'h0);
        write_reg(IRQ_STATUS, IRQ_FIT_DONE);
        check_reg(STATUS, 32'h0000_00E1, "STATUS with commit pending and result staged");
        wait (core_cycle >= check_time(0));
        check_fit(0, frames);
        checks_done = 1;
        check_reg(IRQ_STATUS, IRQ_DISCARD, "IRQ_STATUS after the discard");
        write_reg(IRQ_ENABLE, 32'h0);

        // shadow words on both sides of the start of frame 2, committed in frame 2
        wait (seq_frames_ended > 1);
        core_wait(100);
        for (int n = 0; n < 3; n++) write_reg(SHADOW_A + 12'(4 * n), rec(3, 26 + n));
        wait (core_cycle >= check_time(1));
        check_fit(1, frames);
        checks_done = 2;
        for (int n = 3; n < 6; n++) write_reg(SHADOW_A + 12'(4 * n), rec(3, 26 + n));
        write_reg(COMMIT, 32'h0);
        sequence_host(frames, 2);
      end
    join

    // shadow writes while a commit waits for its frame start, with tracking off
    core_reset_pulse();
    shadow_during_commit();

    // GAIN written while the solver runs
    gain_in_solver();
  endtask

  // Each commit of the sequence is written during the frame before it. The fit of that frame is
  // still in its solver (frame 2) or in its scan (frame 5) when the committed frame starts.
  task automatic test_late_commit();
    int frames;
    logic [31:0] word;
    commit_sequence("late_commit", IRQ_DISCARD, frames);
    read_reg(LATE_COUNT, word);
    $display("late_commit: SCAN_LANES %0d, blanking %0d, FIT_CYCLES %0d, LATE_COUNT %0d",
             lanes, frame_blank(), fit_cycles_last, word);
    if (word == 0) fail("no late fit counted");
    read_reg(IRQ_STATUS, word);
    if (!word[6]) fail($sformatf("IRQ_STATUS %08h without DISCARD", word));
    stale_fit_without_apply(frames);
    fit_cycles_of_late_frame();
  endtask

  // A fit made stale by a committed frame start, with APPLY = 0, is neither staged nor counted. The
  // probe frame's fit may have staged a result, so frame A also starts with a commit, which discards it.
  task automatic stale_fit_without_apply(input int frames);
    logic [191:0] xf;
    logic [31:0] discards;
    logic [31:0] word;
    longint frame_end;
    int width;
    int base;
    xf = probe_xf();
    width = int'(seq_mem[1]);
    base = image_base(int'(rec(frames - 1, 0) & 32'hFFFF));
    core_wait(fit_budget());
    write_reg(CTRL, TRACK);
    write_xf(SHADOW_A, xf);
    write_reg(COMMIT, 32'h1);

    // commit during frame A, applied by frame B in the scan of A
    fork
      send_frame(base, width, 32, xf, 1'b1, 100);
      begin
        core_wait(100);
        write_reg(IRQ_STATUS, 32'hFF);
        read_reg(DISCARD_COUNT, discards);
        write_reg(COMMIT, 32'h1);
      end
    join
    frame_end = frame_end_cycle[(frames_ended - 1) % 64];
    send_frame(base, width, 4, xf, 1'b1, 2);
    core_wait(int'(frame_end + fit_budget() + 100 - core_cycle));

    check_reg(DISCARD_COUNT, discards, "DISCARD_COUNT after a stale fit with APPLY = 0");
    read_reg(IRQ_STATUS, word);
    if (!word[0] || word[6]) fail($sformatf("IRQ_STATUS %08h after a stale fit with APPLY = 0", word));
    read_reg(STATUS, word);
    if (!word[ST_FIT_OK] || word[ST_STAGED] || word[ST_COMMIT])
      fail($sformatf("STATUS %08h after a stale fit with APPLY = 0", word));
    check_xf(ACTIVE_A, xf, "active after the stale fit");
  endtask

  // Frame 1 is late and frame 2 starts 3 cycles after it, so the counts move on before the checks of
  // frames 0 and 1 could end. Only frames 2 and 3 are checked. The case generator holds each event
  // at least 64 cycles from the edges that decide it.
  task automatic short_blank_late();
    int frames;
    load_sequence("short_blank_late");
    frames = int'(seq_mem[0]);
    program_sequence(32'h0);
    seq_frames_ended = 0;
    checks_done = 0;
    fork
      sequence_pixels(frames);
      begin
        wait (seq_frames_ended > 1);
        checks_done = 2;
        sequence_host(frames, 2);
      end
    join
  endtask

  // The frame after an edge frame is late at an offset of 0 and keeps the staged result, and takes
  // the step itself from an offset of 1.
  task automatic fit_edge_check(input int frame);
    logic [31:0] word;
    logic [31:0] status;
    logic [31:0] late;
    int offset;
    word = rec(frame, 0);
    offset = int'(word[31:16]);
    if (fit_cycles_last != fit_reference)
      fail($sformatf("frame %0d FIT_CYCLES %0d, frame 0 took %0d, so the next frame start missed its edge",
                     frame, fit_cycles_last, fit_reference));
    read_reg(STATUS, status);
    if (status[ST_STAGED] !== (offset == 0) || status[ST_COMMIT] || status[ST_SOLVING])
      fail($sformatf("frame %0d started FIT_CYCLES + %0d after the frame end: STATUS %08h", frame + 1, offset, status));
    read_reg(IRQ_STATUS, word);
    if (word[5] !== (offset == 0))
      fail($sformatf("frame %0d started FIT_CYCLES + %0d after the frame end: IRQ_STATUS %08h", frame + 1, offset, word));
    write_reg(IRQ_STATUS, 32'hFF);
    read_reg(LATE_COUNT, late);
    $display("fit_edges: SCAN_LANES %0d, FIT_CYCLES %0d, frame %0d starts %0d cycles after the frame end, LATE_COUNT %0d, STAGED %0b",
             lanes, fit_reference, frame + 1, fit_reference + offset, late, status[ST_STAGED]);
  endtask

  // Commits are written during the frame before the one that they mark. With fit_blanks, frame 0
  // gives the fit time that later blankings count from.
  task automatic commit_sequence(input string name, input logic [31:0] irq_mask, output int frames);
    logic [31:0] flags;
    load_sequence(name);
    frames = int'(seq_mem[0]);
    fit_reference = 0;
    program_sequence(irq_mask);
    seq_frames_ended = 0;
    checks_done = 0;
    fork
      sequence_pixels(frames);
      for (int f = 0; f < frames; f++) begin
        flags = rec(f + 1, 7);
        if (f + 1 < frames && flags[4]) begin
          wait (seq_current == f);
          core_wait(100);
          write_xf(SHADOW_A, rec_xf(f + 1, 26));
          write_reg(COMMIT, 32'h1);
        end
        wait (seq_frames_ended > f);
        wait (core_cycle >= check_time(f));
        check_fit(f, frames);
        if (f == 0) fit_reference = fit_cycles_last;
        flags = rec(f, 7);
        if (flags[6]) fit_edge_check(f);
        checks_done = f + 1;
      end
    join
  endtask

  // Frame 0 gives the fit time, and frames 1, 4 and 7 repeat its transform and sums. The frame after
  // each starts at that fit time plus 0, 1 and 2 cycles.
  task automatic fit_edges();
    int frames;
    commit_sequence("fit_edges", 32'h0, frames);
  endtask

  // blanking sweep
  typedef enum {BLANK_OVERRUN, BLANK_LATE, BLANK_APPLIED} blank_outcome_t;

  function automatic int scan_end();
    return lanes == 2 ? 531 : 1043;
  endfunction

  // the model's rule for a frame start blank cycles after the frame end of an accumulated frame
  function automatic blank_outcome_t blank_outcome(input int blank);
    if (blank <= scan_end()) return BLANK_OVERRUN;
    if (blank <= fit_reference) return BLANK_LATE;
    return BLANK_APPLIED;
  endfunction

  function automatic logic [191:0] sweep_host_xf();
    logic [191:0] xf;
    xf = header_xf(9);
    xf[159:128] = xf[159:128] + 32'h4_0000;
    xf[191:160] = xf[191:160] - 32'h2_0000;
    return xf;
  endfunction

  task automatic wait_engine_idle(input string what);
    wait_status_clear(ST_SCANNING, 200, {what, ": SCANNING"});
    wait_status_clear(ST_SOLVING, 200, {what, ": SOLVING"});
  endtask

  // Frame A repeats frame 0 of fit_edges, so its fit takes fit_reference cycles and gives that frame's
  // result. Frame B follows after blank cycles and is one line, whose fit is singular and stages
  // nothing. With commit set, the host commits another transform during A. Frame C then shows what
  // the next frame start loads.
  task automatic blanking_step(input int blank, input bit commit);
    logic [191:0] start_xf;
    logic [191:0] fitted;
    logic [191:0] host_xf;
    logic [191:0] b_xf;
    logic [191:0] c_xf;
    logic [31:0] late;
    logic [31:0] overrun;
    logic [31:0] discard;
    logic [31:0] frames;
    logic [31:0] status;
    logic [31:0] word;
    logic [31:0] expected;
    blank_outcome_t outcome;
    string what;
    int width;
    bit staged;

    start_xf = header_xf(9);
    fitted = rec_xf(1, 8);
    host_xf = sweep_host_xf();
    width = int'(seq_mem[1]);
    outcome = blank_outcome(blank);
    staged = !commit && outcome != BLANK_APPLIED;
    b_xf = commit ? host_xf : outcome == BLANK_APPLIED ? fitted : start_xf;
    c_xf = staged ? fitted : b_xf;
    what = $sformatf("blanking %0d %s", blank, commit ? "with a commit" : "without a commit");

    read_reg(LATE_COUNT, late);
    read_reg(OVERRUN_COUNT, overrun);
    read_reg(DISCARD_COUNT, discard);
    read_reg(FRAME_COUNT, frames);
    write_reg(IRQ_STATUS, 32'hFF);
    write_xf(SHADOW_A, start_xf);
    write_reg(COMMIT, 32'h1);

    fork
      begin
        send_frame(0, width, int'(seq_mem[2]), start_xf, 1'b1, blank);
        send_frame(0, width, 1, b_xf, 1'b1, 2);
      end
      if (commit) begin
        core_wait(100);
        write_xf(SHADOW_A, host_xf);
        write_reg(COMMIT, 32'h1);
      end
    join
    core_wait(scan_end());
    wait_engine_idle(what);

    // counts, status and interrupts once both fits have ended
    check_reg(LATE_COUNT, late + 32'(outcome == BLANK_LATE), {what, ": LATE_COUNT"});
    check_reg(OVERRUN_COUNT, overrun + 32'(outcome == BLANK_OVERRUN), {what, ": OVERRUN_COUNT"});
    check_reg(DISCARD_COUNT, discard + 32'(commit), {what, ": DISCARD_COUNT"});
    check_reg(FRAME_COUNT, frames + 32'd2, {what, ": FRAME_COUNT"});
    read_reg(STATUS, status);
    expected = {22'd0, outcome == BLANK_OVERRUN ? 3'b001 : 3'b010, staged, 6'b000001};
    expect_word({what, ": STATUS"}, status & 32'h3EF, expected);
    read_reg(IRQ_STATUS, word);
    expected = {25'd0, commit, outcome == BLANK_LATE, outcome == BLANK_OVERRUN, 2'b00, outcome != BLANK_OVERRUN, 1'b1};
    expect_word({what, ": IRQ_STATUS"}, word & 32'h73, expected);
    if (outcome == BLANK_OVERRUN)
      check_reg(FIT_CYCLES, 32'(fit_reference), {what, ": FIT_CYCLES of frame A"});
    check_xf(ACTIVE_A, b_xf, {what, ": frame B active"});

    send_frame(0, 4, 1, c_xf, 1'b1, 2);
    check_xf(ACTIVE_A, c_xf, {what, ": frame C active"});
    read_reg(STATUS, status);
    if (status[ST_STAGED] || status[ST_COMMIT])
      fail($sformatf("%s: STATUS %08h after frame C", what, status));
    core_wait(scan_end());
    wait_engine_idle(what);
    $display("blanking: SCAN_LANES %0d, frame B starts %0d cycles after the frame end, commit %0b, %s, STATUS %08h",
             lanes, blank, commit, outcome.name(), status);
  endtask

  // Boundaries of the blanking table: the lowest blanking, the scan end and the fit time, each with
  // the cycles beside it.
  task automatic blanking_sweep();
    int blanks [8];
    int scan;
    scan = scan_end();
    blanks = '{1, scan - 1, scan, scan + 1, fit_reference - 1, fit_reference, fit_reference + 1, fit_reference + 2};
    core_reset_pulse();
    window_half = seq_mem[3][7:0];
    write_reg(WINDOW, seq_mem[3]);
    write_reg(OCC_THRESHOLD, seq_mem[4]);
    write_reg(GAIN, seq_mem[5]);
    write_reg(CTRL, seq_mem[6]);
    foreach (blanks[n])
      for (int commit = 0; commit < 2; commit++)
        blanking_step(blanks[n], commit != 0);
    // frame starts from a clearing pass into the fit scan of the first accumulated one
    clearing_train(1'b1);
  endtask

  // Frame starts of one group in every cycle from early in a clearing pass. The front end arms at the
  // first one after the pass and loads the commit, and the ones before are neither tagged nor counted.
  // The interface reference (Collisions and ordering) treats a frame start on the edge that ends the
  // pass like one during it, so that arming and the accumulate decision follow one rule. With TRACK
  // on, the first tagged frame start is therefore accumulated: its frame-end group starts the fit
  // scan, and every later one in the train meets that scan and is counted as an overrun. A tagged
  // frame start that is not accumulated leaves one overrun fewer.
  task automatic clearing_train(input bit track);
    logic [191:0] xf;
    logic [63:0] data;
    logic [39:0] sites;
    logic [3:0] windows;
    logic [31:0] frames;
    logic [31:0] overrun;
    logic [31:0] late;
    logic [31:0] status;
    longint first_sent;
    longint last_sent;
    longint first_tag;
    longint last_tag;
    int tag_count;
    bit sending;

    xf = sweep_host_xf();
    for (int k = 0; k < 4; k++) begin
      logic [9:0] site;
      logic window;
      expect_lane(xf, k, 0, window_half, site, window);
      sites[10 * k +: 10] = site;
      windows[k] = window;
      data[16 * k +: 16] = image_mem[k];
    end
    read_reg(FRAME_COUNT, frames);
    read_reg(OVERRUN_COUNT, overrun);
    read_reg(LATE_COUNT, late);
    write_reg(CTRL, MEMTEST);
    write_xf(SHADOW_A, xf);
    write_reg(COMMIT, 32'h1);
    write_reg(CTRL, track ? TRACK | APPLY : APPLY);

    tag_checking = 1'b0;
    first_tag = -1;
    last_tag = -1;
    tag_count = 0;
    sending = 1'b1;
    fork
      begin
        first_sent = core_cycle + 1;
        while (tag_count < 100 && core_cycle < first_sent + 4000) begin
          core_step();
          pix_valid = 1'b1;
          pix_data = data;
          pix_frame_start = 1'b1;
          pix_line_start = 1'b1;
          pix_frame_end = 1'b1;
          last_sent = core_cycle;
        end
        idle_pixels(1);
        sending = 1'b0;
      end
      while (sending || core_cycle <= last_sent + 5) begin
        core_step();
        if (tag_valid !== 1'b0) begin
          if (tag_valid !== 1'b1 || tag_data !== data || tag_site !== sites || tag_window !== windows ||
              {tag_frame_start, tag_line_start, tag_frame_end} !== 3'b111)
            fail($sformatf("clearing train: tag %b %016h %010h %h %b%b%b, expected %016h %010h %h 111", tag_valid,
                           tag_data, tag_site, tag_window, tag_frame_start, tag_line_start, tag_frame_end,
                           data, sites, windows));
          if (first_tag < 0) first_tag = core_cycle - 5;
          else if (core_cycle - 5 != last_tag + 1)
            fail($sformatf("clearing train: the group of cycle %0d is not tagged", last_tag + 1));
          last_tag = core_cycle - 5;
          tag_count++;
        end
      end
    join
    tag_checking = 1'b1;

    if (first_tag <= first_sent)
      fail($sformatf("clearing train: the first group, of cycle %0d, is tagged", first_sent));
    if (last_tag != last_sent)
      fail($sformatf("clearing train: the last group, of cycle %0d, is not tagged", last_sent));
    if (track) wait_engine_idle("clearing train with TRACK");
    check_reg(FRAME_COUNT, frames + 32'(tag_count), "clearing train: FRAME_COUNT");
    check_reg(OVERRUN_COUNT, overrun + (track ? 32'(tag_count - 1) : 32'd0),
              track ? "clearing train with TRACK: OVERRUN_COUNT" : "clearing train: OVERRUN_COUNT");
    check_reg(LATE_COUNT, late, "clearing train: LATE_COUNT");
    read_reg(STATUS, status);
    if (status[5:0] !== 6'b000001)
      fail($sformatf("clearing train: STATUS %08h", status));
    check_xf(ACTIVE_A, xf, "clearing train: active");
    $display("registers: SCAN_LANES %0d, clearing train of %0d frame starts, TRACK %0b, the first %0d not armed",
             lanes, int'(last_sent - first_sent + 1), track, int'(first_tag - first_sent));
  endtask

  task automatic test_saturate();
    logic [31:0] word;
    run_sequence("saturate");
    read_reg(SAT_COUNT, word);
    if (word == 0) fail("no saturated site counted");

    // dim sites, fitted without normalisation
    core_reset_pulse();
    run_sequence("dim_sites");

    // intercepts ending in long zero runs
    core_reset_pulse();
    run_sequence("exact_fits");

    // a clearing pass after marked sites
    sat_count_after_clearing();
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] rw_addr [0:15];
    logic [31:0] rw_mask [0:15];
    int count;

    // reset values
    check_reg(CTRL, 32'h0, "CTRL reset");
    check_reg(STATUS, 32'h0, "STATUS reset");
    check_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    check_reg(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    check_reg(WINDOW, 32'h60, "WINDOW reset");
    check_reg(OCC_THRESHOLD, 32'h100, "OCC_THRESHOLD reset");
    check_reg(GAIN, 32'h2000, "GAIN reset");
    check_reg(TILE, 32'h0, "TILE reset");
    check_reg(SLIP_TOL, 32'h10, "SLIP_TOL reset");
    for (int n = 0; n < 6; n++) check_reg(SHADOW_A + 12'(4 * n), 32'h0, "SHADOW reset");
    check_reg(COMMIT, 32'h0, "COMMIT read");
    for (logic [11:0] a = ACTIVE_A; a <= PAIRING; a += 12'h4) check_reg(a, 32'h0, "read-only reset");
    check_reg(MEM_ADDR, 32'h0, "MEM_ADDR reset");
    check_reg(MEM_WDATA, 32'h0, "MEM_WDATA reset");
    check_reg(MEM_RDATA, 32'h0, "MEM_RDATA reset");
    check_reg(MEM_CMD, 32'h0, "MEM_CMD read");
    check_reg(CONFIG, {16'h0, 8'h20, 6'h0, 2'(lanes)}, "CONFIG");
    check_reg(PEAK_RADIUS, 32'h0, "PEAK_RADIUS reset");

    // read and write
    count = 0;
    rw_addr[count] = IRQ_ENABLE;    rw_mask[count] = 32'h0000_00FF; count++;
    rw_addr[count] = WINDOW;        rw_mask[count] = 32'h0000_00FF; count++;
    rw_addr[count] = OCC_THRESHOLD; rw_mask[count] = 32'h00FF_FFFF; count++;
    rw_addr[count] = GAIN;          rw_mask[count] = 32'h0000_FFFF; count++;
    rw_addr[count] = TILE;          rw_mask[count] = 32'h0FFF_0FFF; count++;
    rw_addr[count] = SLIP_TOL;      rw_mask[count] = 32'h0000_0FFF; count++;
    rw_addr[count] = PEAK_RADIUS;   rw_mask[count] = 32'h0000_001F; count++;
    for (int n = 0; n < 6; n++) begin
      rw_addr[count] = SHADOW_A + 12'(4 * n);
      rw_mask[count] = 32'hFFFF_FFFF;
      count++;
    end
    rw_addr[count] = MEM_ADDR;      rw_mask[count] = 32'h0007_01FF; count++;
    rw_addr[count] = MEM_WDATA;     rw_mask[count] = 32'hFFFF_FFFF; count++;
    for (int n = 0; n < count; n++) begin
      write_reg(rw_addr[n], 32'hFFFF_FFFF);
      check_reg(rw_addr[n], rw_mask[n], "all ones");
      write_reg(rw_addr[n], 32'hA5C3_5A3C ^ 32'(n * 32'h0101_0101));
      check_reg(rw_addr[n], (32'hA5C3_5A3C ^ 32'(n * 32'h0101_0101)) & rw_mask[n], "pattern");
      write_reg(rw_addr[n], 32'h0);
      check_reg(rw_addr[n], 32'h0, "zero");
    end
    write_reg(CTRL, TRACK | APPLY);
    check_reg(CTRL, TRACK | APPLY, "CTRL");
    write_reg(CTRL, 32'h0);

    // error responses
    write_reg(GAIN, 32'h1357);
    expect_error(1'b0, 12'h0AC, 3'd2, "read of unmapped 0x0AC");
    expect_error(1'b1, 12'h0C8, 3'd2, "write of unmapped 0x0C8");
    expect_error(1'b0, 12'h100, 3'd2, "read of unmapped 0x100");
    expect_error(1'b0, 12'hFFC, 3'd2, "read of unmapped 0xFFC");
    expect_error(1'b1, GAIN, 3'd0, "byte write");
    expect_error(1'b1, GAIN, 3'd1, "halfword write");
    expect_error(1'b0, GAIN, 3'd3, "doubleword read");
    expect_error(1'b1, GAIN + 12'h2, 3'd2, "unaligned write");
    expect_error(1'b0, GAIN + 12'h1, 3'd2, "unaligned read");
    expect_error(1'b1, MEM_CMD, 3'd2, "MEM_CMD without MEMTEST");
    check_reg(GAIN, 32'h1357, "GAIN after refused writes");

    // memory test access to the seven macros
    write_reg(CTRL, MEMTEST);
    for (int macro = 0; macro < 7; macro++)
      for (int n = 0; n < 4; n++) begin
        logic [8:0] word;
        word = n == 0 ? 9'h000 : n == 1 ? 9'h001 : n == 2 ? 9'h155 : 9'h1FF;
        write_reg(MEM_ADDR, {13'h0, 3'(macro), 7'h0, word});
        write_reg(MEM_WDATA, 32'h1357_9BDF ^ {4'(macro), 19'h0, word} ^ {32{n[0]}});
        write_reg(MEM_CMD, 32'h1);
      end
    for (int macro = 0; macro < 7; macro++)
      for (int n = 0; n < 4; n++) begin
        logic [8:0] word;
        word = n == 0 ? 9'h000 : n == 1 ? 9'h001 : n == 2 ? 9'h155 : 9'h1FF;
        write_reg(MEM_ADDR, {13'h0, 3'(macro), 7'h0, word});
        write_reg(MEM_CMD, 32'h0);
        check_reg(MEM_RDATA, 32'h1357_9BDF ^ {4'(macro), 19'h0, word} ^ {32{n[0]}},
                  $sformatf("macro %0d word %03h", macro, word));
      end

    // leaving memory test clears the site banks and keeps the others
    write_reg(CTRL, 32'h0);
    wait_status_clear(ST_CLEARING, 200, "clearing pass after memory test");
    write_reg(CTRL, MEMTEST);
    for (int macro = 0; macro < 7; macro++) begin
      write_reg(MEM_ADDR, {13'h0, 3'(macro), 7'h0, 9'h155});
      write_reg(MEM_CMD, 32'h0);
      check_reg(MEM_RDATA, macro < 4 ? 32'h0 : 32'h1357_9BDF ^ {4'(macro), 19'h0, 9'h155},
                $sformatf("macro %0d after the clearing pass", macro));
    end
    write_reg(CTRL, 32'h0);
    wait_status_clear(ST_CLEARING, 200, "clearing pass after memory test");

    // dropped lanes
    load_sequence("registers");
    program_sequence(IRQ_DROP);
    send_frame(0, int'(seq_mem[1]), int'(seq_mem[2]), rec_xf(0, 1), 1'b1, 2);
    core_wait(fit_budget() + 100);
    check_reg(DROP_COUNT, rec(0, 21), "DROP_COUNT");
    check_reg(FRAME_COUNT, 32'h1, "FRAME_COUNT");
    read_reg(IRQ_STATUS, data);
    if (!data[7]) fail($sformatf("IRQ_STATUS %08h without DROP", data));
    if (irq !== 1'b1) fail("irq low with DROP enabled and set");
    write_reg(IRQ_STATUS, IRQ_DROP);
    wait_irq(1'b0, 100, "DROP cleared");
    read_reg(IRQ_STATUS, data);
    if (data[7]) fail("IRQ_STATUS.DROP not cleared by writing one");

    // frame start in the scan
    core_reset_pulse();
    run_sequence("overrun");
    read_reg(IRQ_STATUS, data);
    if (!data[4]) fail($sformatf("IRQ_STATUS %08h without OVERRUN", data));

    // frame starts 1 to 9 cycles after an accumulated frame
    core_reset_pulse();
    run_sequence("short_blank");
    wait_status_clear(ST_SCANNING, 100, "SCANNING after the short blankings");
    read_reg(OVERRUN_COUNT, data);
    $display("registers: SCAN_LANES %0d, blanking of 1 to 9 cycles, OVERRUN_COUNT %0d", lanes, data);

    // a late fit staged just before a frame start in the scan
    core_reset_pulse();
    short_blank_late();

    // frames of a single group
    core_reset_pulse();
    run_sequence("single_group");

    // solver rejects leave the transform alone
    core_reset_pulse();
    load_sequence("rejects");
    program_sequence(32'h0);
    write_reg(IRQ_STATUS, 32'hFF);
    send_frame(0, int'(seq_mem[1]), int'(seq_mem[2]), rec_xf(0, 1), 1'b1, 2);
    core_wait(fit_budget() + 100);
    read_reg(STATUS, data);
    if (data[9:7] !== 3'b100 || data[ST_STAGED]) fail($sformatf("STATUS %08h after an out-of-range fit", data));
    read_reg(IRQ_STATUS, data);
    if (!data[1]) fail($sformatf("IRQ_STATUS %08h without FIT_REJECT", data));
    write_reg(OCC_THRESHOLD, 32'hFF_FFFF);
    send_frame(0, int'(seq_mem[1]), int'(seq_mem[2]), rec_xf(0, 1), 1'b1, 2);
    core_wait(fit_budget() + 100);
    read_reg(STATUS, data);
    if (data[9:7] !== 3'b010 || data[ST_STAGED]) fail($sformatf("STATUS %08h after a fit with no occupied site", data));
    send_frame(0, int'(seq_mem[1]), int'(seq_mem[2]), rec_xf(0, 1), 1'b1, 2);
    check_xf(ACTIVE_A, rec_xf(0, 1), "active after rejected fits");

    // memory test stops scan, solver and FFT at once
    core_reset_pulse();
    load_tiles("fft_origins");
    write_reg(OCC_THRESHOLD, 32'h100);
    window_half = 8'h60;
    write_reg(WINDOW, 32'h60);
    write_xf(SHADOW_A, tile_xf(HEADER));
    write_reg(COMMIT, 32'h1);
    write_reg(TILE, {4'h0, tile_mem[HEADER + 1][11:0], 4'h0, tile_mem[HEADER][11:0]});
    write_reg(CTRL, TRACK | APPLY | FFT_ARM);
    send_frame(0, int'(tile_mem[1]), int'(tile_mem[2]), tile_xf(HEADER), 1'b1, 2);
    core_wait(100);
    read_reg(STATUS, data);
    if (!data[ST_SCANNING] || !data[ST_FFT_BUSY]) fail($sformatf("STATUS %08h, scan and FFT not both running", data));
    write_reg(CTRL, MEMTEST);
    read_reg(STATUS, data);
    if (data[4:0] !== 5'b0) fail($sformatf("STATUS %08h with MEMTEST set", data));
    write_reg(CTRL, 32'h0);
    wait_status_clear(ST_CLEARING, 200, "clearing pass after memory test");
    core_wait(fit_budget());
    read_reg(STATUS, data);
    if (data[4:0] !== 5'b0) fail($sformatf("STATUS %08h, engine restarted after MEMTEST", data));
    run_tile(0, 1'b0);

    // FFT_ARM is ignored while a tile is in the engine
    write_reg(CTRL, FFT_ARM);
    send_frame(0, int'(tile_mem[1]), int'(tile_mem[2]), tile_xf(HEADER), 1'b1, 2);
    core_wait(200);
    read_reg(STATUS, data);
    if (!data[ST_FFT_BUSY]) fail($sformatf("STATUS %08h, no FFT after the capture", data));
    write_reg(CTRL, FFT_ARM);
    check_reg(CTRL, 32'h0, "CTRL after FFT_ARM written during the FFT");
    wait_irq(1'b1, 14000, "FFT done");
    write_reg(IRQ_STATUS, 32'hFF);
    wait_irq(1'b0, 100, "IRQ_STATUS cleared");
    send_frame(0, int'(tile_mem[1]), int'(tile_mem[2]), tile_xf(HEADER), 1'b1, 2);
    core_wait(100);
    read_reg(STATUS, data);
    if (data[ST_FFT_BUSY]) fail($sformatf("STATUS %08h, a capture armed during the FFT took the next frame", data));

    // frame starts at the fit time and one and two cycles after it
    core_reset_pulse();
    fit_edges();

    // blankings across the edges of overrun, late and applied, with and without a commit
    blanking_sweep();

    // frame starts through a clearing pass
    clearing_train(1'b0);

    // memory test in a clearing pass and in a fit scan
    memtest_in_clearing();
    memtest_in_fit(1'b0);
  endtask

  // resets
  logic [31:0] gain_value = 32'h2000;

  // Starts a transfer, asserts the chosen resets for length ns after delay ns, and checks that the
  // transfer ends and that the first access after the release is either refused or correct.
  task automatic reset_during_transfer(input bit core, input bit host, input real delay, input real length,
                                       input bit write);
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    value = 32'h1000 + 32'($urandom_range(0, 32'hEFFF));
    fork
      ahb(write, GAIN, value, rdata, error);
      begin
        #(delay);
        if (core) core_reset_begin();
        if (host) hresetn = 1'b0;
        #(length);
        if (core) core_rst_n = 1'b1;
        if (host) hresetn = 1'b1;
      end
    join
    if (!host && !ahb_aborted && !error && !write && rdata !== gain_value && rdata !== 32'h2000)
      fail($sformatf("read in flight across a core reset returns %08h", rdata));
    if (host) begin
      ahb_sel = 1'b0;
      ahb_trans = 2'b00;
    end
    // both resets released
    wait (core_rst_n === 1'b1 && hresetn === 1'b1);
    if (!host && !core && !error && write) gain_value = value;
    if (core) gain_value = 32'h2000;

    // first access after the release
    ahb(1'b0, GAIN, 32'h0, rdata, error, 3'd2, 1'b1);
    if (!error && !ahb_aborted && rdata !== gain_value && !(host && !core && rdata === value))
      fail($sformatf("first read after reset (core %0b host %0b) returns %08h, expected %08h or ERROR",
                     core, host, rdata, gain_value));
    wait_ready("after reset");
    read_reg(GAIN, rdata);
    if (host && !core && write && rdata === value) gain_value = value;
    expect_word($sformatf("GAIN after reset (core %0b host %0b)", core, host), rdata, gain_value);
    check_reg(CONFIG, {16'h0, 8'h20, 6'h0, 2'(lanes)}, "CONFIG after reset");
  endtask

  // The core reset reaches the bridge at once, so a transfer is refused in its address phase and sees
  // the plain two-cycle ERROR response, one wait cycle.
  task automatic core_reset_refusals(input string what);
    logic [31:0] rdata;
    bit error;
    repeat (3) host_step();
    for (int n = 0; n < 3; n++) begin
      ahb(1'b0, CONFIG, 32'h0, rdata, error);
      if (!error) fail($sformatf("read of CONFIG during %s gets OKAY %08h", what, rdata));
      else if (ahb_waits != 1) fail($sformatf("read during %s: ERROR after %0d wait cycles, expected 1", what, ahb_waits));
      ahb(1'b1, GAIN, 32'h1234, rdata, error);
      if (!error) fail($sformatf("write during %s gets OKAY", what));
      else if (ahb_waits != 1) fail($sformatf("write during %s: ERROR after %0d wait cycles, expected 1", what, ahb_waits));
    end
  endtask

  task automatic test_resets();
    int width;
    int height;
    logic [31:0] rdata;
    bit error;
    logic [191:0] xf;
    logic [31:0] frames;
    load_sequence("resets");
    width = int'(seq_mem[1]);
    height = int'(seq_mem[2]);
    xf = header_xf(9);

    // resets of minimum length from the start state, together and then alone
    #100;
    core_reset_begin();
    hresetn = 1'b0;
    #1;
    tag_checking = 1'b1;
    #(59);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    wait_ready("minimum resets together");
    read_config();
    for (int n = 0; n < 2; n++) begin
      host_step();
      #($urandom_range(0, 18900) / 1000.0);
      if (n == 0) core_reset_begin();
      else hresetn = 1'b0;
      #(60);
      core_rst_n = 1'b1;
      hresetn = 1'b1;
      wait_ready("minimum reset alone");
    end

    // core in reset: every transfer gets ERROR
    core_reset_begin();
    #(30);
    core_reset_refusals("core reset");
    core_rst_n = 1'b1;
    wait_ready("after long core reset");
    check_reg(GAIN, 32'h2000, "GAIN after writes refused in reset");

    // each reset alone while pixels run and a transfer is in flight
    write_reg(WINDOW, seq_mem[3]);
    window_half = seq_mem[3][7:0];
    write_xf(SHADOW_A, xf);
    write_reg(COMMIT, 32'h1);
    write_reg(CTRL, seq_mem[6]);
    write_reg(GAIN, 32'h1111);
    gain_value = 32'h1111;
    fork
      send_frame(0, width, height, xf, 1'b1, 300);
      begin
        core_wait(200);
        reset_during_transfer(1'b0, 1'b1, 25.0, 60.0, 1'b0);
      end
    join
    // the host reset leaves the core running, so the frame is tagged completely
    fork
      send_frame(0, width, height, xf, 1'b1, 300);
      begin
        core_wait(200);
        reset_during_transfer(1'b1, 1'b0, 25.0, 60.0, 1'b0);
      end
    join
    check_reg(CTRL, 32'h0, "CTRL after core reset");
    write_reg(WINDOW, seq_mem[3]);
    write_xf(SHADOW_A, xf);
    write_reg(COMMIT, 32'h1);
    write_reg(CTRL, seq_mem[6]);
    send_frame(0, width, height, xf, 1'b1, 50);
    check_reg(FRAME_COUNT, 32'h1, "FRAME_COUNT after core reset");

    // minimum resets in each cycle of a transfer
    for (int cycle = 0; cycle < 12; cycle++)
      for (int kind = 0; kind < 3; kind++) begin
        real delay;
        delay = 20.0 * cycle + $urandom_range(0, 18900) / 1000.0;
        write_reg(GAIN, 32'h2345 + 32'(cycle));
        gain_value = 32'h2345 + 32'(cycle);
        reset_during_transfer(kind != 1, kind != 0, delay, 60.0, (cycle + kind) % 2 == 1);
      end

    // frames still tagged after all of it
    write_reg(WINDOW, seq_mem[3]);
    write_xf(SHADOW_A, xf);
    write_reg(COMMIT, 32'h1);
    write_reg(CTRL, seq_mem[6]);
    send_frame(0, width, height, xf, 1'b1, 50);
    core_wait(20);

    // test mode bypasses the reset synchronizers
    read_reg(FRAME_COUNT, frames);
    host_step();
    test_mode = 1'b1;
    write_reg(GAIN, 32'h2468);
    check_reg(GAIN, 32'h2468, "GAIN in test mode");
    check_reg(CONFIG, {16'h0, 8'h20, 6'h0, 2'(lanes)}, "CONFIG in test mode");
    send_frame(0, width, height, xf, 1'b1, 50);
    check_reg(FRAME_COUNT, frames + 32'h1, "FRAME_COUNT in test mode");

    core_reset_begin();
    #(30);
    core_reset_refusals("core reset in test mode");
    core_rst_n = 1'b1;
    read_reg(CONFIG, rdata);
    check_reg(GAIN, 32'h2000, "GAIN after core reset in test mode");
    check_reg(FRAME_COUNT, 32'h0, "FRAME_COUNT after core reset in test mode");
    wait_status_clear(ST_CLEARING, 200, "clearing pass in test mode");
    write_reg(WINDOW, seq_mem[3]);
    write_xf(SHADOW_A, xf);
    write_reg(COMMIT, 32'h1);
    write_reg(CTRL, seq_mem[6]);
    send_frame(0, width, height, xf, 1'b1, 50);
    check_reg(FRAME_COUNT, 32'h1, "FRAME_COUNT after a frame in test mode");
    host_step();
    test_mode = 1'b0;
    check_reg(GAIN, 32'h2000, "GAIN after test mode");
    send_frame(0, width, height, xf, 1'b1, 50);
    check_reg(FRAME_COUNT, 32'h2, "FRAME_COUNT after test mode");
    core_wait(20);

    // core resets shorter than the minimum
    test_short_core_reset();
  endtask

  // core_rst_n pulses shorter than the minimum
  localparam int SHORT_RESET_NS = 10;
  localparam int HUNG_EDGES = 200;

  // The pulse starts 3 ns after an hclk edge and ends before the next, so the core-ready synchronizer
  // never samples it and the hclk side carries on as if the core had not been reset.
  task automatic short_core_pulse();
    host_step();
    #2;
    core_reset_begin();
    #1;
    if (tag_valid !== 1'b0 || tag_window !== 4'h0 || tag_frame_start !== 1'b0 || tag_line_start !== 1'b0 ||
        tag_frame_end !== 1'b0)
      fail($sformatf("tag ports %b %h %b%b%b in a short core reset", tag_valid, tag_window, tag_frame_start,
                     tag_line_start, tag_frame_end));
    #(SHORT_RESET_NS - 1);
    core_rst_n = 1'b1;
  endtask

  task automatic short_reset_program(input logic [191:0] xf);
    window_half = seq_mem[3][7:0];
    write_reg(WINDOW, seq_mem[3]);
    write_xf(SHADOW_A, xf);
    write_reg(COMMIT, 32'h1);
    write_reg(CTRL, seq_mem[6]);
    write_reg(GAIN, 32'h1357);
  endtask

  // A read of GAIN takes a short pulse 3 ns after hclk edge number edges, where the edge that samples
  // its address phase is number 2. A read whose request was up at the pulse must hang until a reset
  // of the chosen kind ends it. With served set, the request may also rise after the pulse, and the
  // read is then served like any other with GAIN's reset value.
  int short_reset_served = 0;

  task automatic short_reset_in_transfer(input int edges, input bit host, input string what,
                                         input bit served = 1'b0);
    logic [31:0] rdata;
    bit error;
    int ended;
    int error_edge;
    ended = 0;
    error_edge = 0;
    fork
      ahb(1'b0, GAIN, 32'h0, rdata, error);
      begin
        repeat (edges - 1) host_step();
        short_core_pulse();
        for (int n = 1; n <= HUNG_EDGES && ended == 0; n++) begin
          host_step();
          if (ahb_readyout !== 1'b0) ended = n;
        end
        if (ended != 0 && (!served || ahb_resp !== 1'b0 || ahb_rdata !== 32'h2000))
          fail($sformatf("read %s ends on hclk edge %0d after a %0d ns core reset %0d ns into its data phase, response %0b, data %08h",
                         what, ended, SHORT_RESET_NS, 20 * (edges - 2) + 3, ahb_resp, ahb_rdata));

        // the reset that releases the read
        if (ended == 0) begin
          host_step();
          #2;
          if (host) begin
            hresetn = 1'b0;
            #5;
            if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0 || ahb_rdata !== 32'h0 || irq !== 1'b0)
              fail($sformatf("hresetn after a short core reset: readyout %b resp %b rdata %08h irq %b",
                             ahb_readyout, ahb_resp, ahb_rdata, irq));
            #55;
            hresetn = 1'b1;
          end else begin
            core_reset_begin();
            fork
              #60 core_rst_n = 1'b1;
              while (ahb_resp !== 1'b1 && error_edge < 10) begin
                host_step();
                error_edge++;
              end
            join
            if (error_edge < 3 || error_edge > 4)
              fail($sformatf("ERROR on hclk edge %0d after core_rst_n falls, expected the third or fourth", error_edge));
          end
        end
      end
    join
    if (ended != 0) begin
      if (served && (error || rdata !== 32'h2000 || ahb_waits < 4 || ahb_waits > 6))
        fail($sformatf("read %s served after a short core reset with %0d wait states, response %0b, data %08h",
                       what, ahb_waits, error, rdata));
      short_reset_served++;
      $display("short_core_reset: read %s, %0d ns core reset %0d ns into the data phase, served on hclk edge %0d with %0d wait states and %08h",
               what, SHORT_RESET_NS, 20 * (edges - 2) + 3, ended, ahb_waits, rdata);
      wait_ready("after a short core reset");
      check_reg(GAIN, 32'h2000, "GAIN after a short core reset");
      check_reg(CTRL, 32'h0, "CTRL after a short core reset");
      return;
    end
    if (host) begin
      ahb_sel = 1'b0;
      ahb_trans = 2'b00;
      if (!ahb_aborted) fail($sformatf("read %s not cut off by hresetn", what));
    end else if (!error) begin
      fail($sformatf("read %s ends with OKAY %08h after a core reset of 60 ns", what, rdata));
    end
    $display("short_core_reset: read %s, %0d ns core reset %0d ns into the data phase, held %0d hclk edges, ended by %s",
             what, SHORT_RESET_NS, 20 * (edges - 2) + 3, HUNG_EDGES,
             host ? "hresetn" : $sformatf("core_rst_n with ERROR on edge %0d", error_edge));
    wait_ready("after a short core reset");
    check_reg(GAIN, 32'h2000, "GAIN after a short core reset");
    check_reg(CTRL, 32'h0, "CTRL after a short core reset");
  endtask

  task automatic test_short_core_reset();
    int width;
    int height;
    int rises [5] = '{0, 2, 4, 7, 9};
    logic [191:0] xf;
    load_sequence("resets");
    width = int'(seq_mem[1]);
    height = int'(seq_mem[2]);
    xf = header_xf(9);

    // the core logic clears with the bus idle and a frame running
    short_reset_program(xf);
    fork
      send_frame(0, width, height, xf, 1'b1, 50);
      begin
        core_wait(200);
        if (tag_valid !== 1'b1) fail("no tags before the short core reset");
        short_core_pulse();
      end
    join
    repeat (4) host_step();
    wait_ready("after a short core reset");
    check_reg(CTRL, 32'h0, "CTRL after a short core reset");
    check_reg(GAIN, 32'h2000, "GAIN after a short core reset");
    check_reg(FRAME_COUNT, 32'h0, "FRAME_COUNT after a short core reset");
    short_reset_program(xf);
    send_frame(0, width, height, xf, 1'b1, 50);
    check_reg(FRAME_COUNT, 32'h1, "FRAME_COUNT after a frame that follows a short core reset");

    // reads from an idle bus, caught just before and just after the request rises
    for (int edges = 2; edges <= 3; edges++)
      for (int host = 0; host < 2; host++) begin
        short_reset_program(xf);
        repeat (4) host_step();
        short_reset_in_transfer(edges, host != 0, "after an idle bus");
      end

    // A read that directly follows a write, from each rising edge of the locked hclk pattern. Its
    // request can wait for the write's acknowledge to fall, so the pulse may end before it rises.
    hclk_locked = 1'b1;
    short_reset_served = 0;
    foreach (rises[n]) begin
      short_reset_program(xf);
      do host_step(); while (hclk_rise_slot != rises[n]);
      write_reg(GAIN, 32'h1357);
      short_reset_in_transfer(2, 1'b0, $sformatf("after a write from hclk slot %0d", rises[n]), 1'b1);
    end
    if (short_reset_served == 0) fail("no read after a write raised its request after the short core reset");

    short_reset_program(xf);
    send_frame(0, width, height, xf, 1'b1, 50);
    check_reg(FRAME_COUNT, 32'h1, "FRAME_COUNT after the short core resets");
  endtask

  // MEMTEST at the edge where the FFT ends
  localparam int ABORT_FRAME_DELAY = 10;
  localparam int ABORT_HOST_EDGES = 4725;

  // The frame moves one core cycle later each round, so the MEMTEST write lands one edge earlier
  // against the end of the FFT. The first round that leaves FFT_CYCLES at 0 lands on that edge.
  // Every round starts with a core reset, because an earlier tile leaves FFT_CYCLES set.
  task automatic abort_at_fft_end();
    int base;
    int round;
    bit landed;
    logic [31:0] data;
    hclk_locked = 1'b1;
    load_tiles("fft_origins");
    base = HEADER;
    landed = 1'b0;
    for (round = 0; round < 12 && !landed; round++) begin
      core_reset_pulse();
      arm_tile(0, 1'b0);
      do host_step(); while (hclk_rise_slot != 0);
      fork
        begin
          core_wait(ABORT_FRAME_DELAY + round);
          send_frame(image_base_tile(int'(tile_mem[base + 3])), int'(tile_mem[1]), int'(tile_mem[2]), tile_xf(base),
                     1'b1, 2, 0, int'(tile_mem[3]));
        end
        begin
          repeat (ABORT_HOST_EDGES) host_step();
          write_reg(CTRL, MEMTEST);
        end
      join
      read_reg(FFT_CYCLES, data);
      landed = data == 32'h0;
      if (landed && round == 0) fail("MEMTEST lands before the end of the FFT in the first round");
      write_reg(CTRL, 32'h0);
      wait_status_clear(ST_CLEARING, 200, "clearing pass after memory test");
    end
    if (!landed) fail("MEMTEST never lands on the edge where the FFT ends");
    $display("fft_origins: MEMTEST on the last edge of the FFT in round %0d", round - 1);

    // nothing of the abandoned tile is reported
    read_reg(STATUS, data);
    if (data[ST_FFT_BUSY] || data[ST_SLIP]) fail($sformatf("STATUS %08h after the abandoned FFT", data));
    check_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS after the abandoned FFT");
    for (int n = 0; n < 7; n++) check_reg(PEAK0 + 12'(4 * n), 32'h0, $sformatf("peak register %0d after the abandoned FFT", n));

    // FFT_CYCLES keeps its value while the next FFT runs
    arm_tile(0, 1'b0);
    send_frame(image_base_tile(int'(tile_mem[base + 3])), int'(tile_mem[1]), int'(tile_mem[2]), tile_xf(base),
               1'b1, 2, 0, int'(tile_mem[3]));
    core_wait(2000);
    check_reg(FFT_CYCLES, 32'h0, "FFT_CYCLES while the next FFT runs");
    wait_irq(1'b1, 14000, "FFT done");
    wait_status_clear(ST_FFT_BUSY, 400, "FFT_BUSY");
    read_reg(FFT_CYCLES, data);
    if (data < 10000 || data > 12000) fail($sformatf("FFT_CYCLES %0d after the next FFT", data));
    for (int n = 0; n < 7; n++)
      check_reg(PEAK0 + 12'(4 * n), tile_mem[base + 10 + n], $sformatf("peak register %0d after the next FFT", n));
  endtask

  // memory test access
  localparam logic [31:0] MARCH_LOW  = 32'hABCD_1234;
  localparam logic [31:0] MARCH_HIGH = 32'h5A5A_A5A5;
  localparam int MARCH_LOW_WORD  = 500;
  localparam int MARCH_HIGH_WORD = 430;

  task automatic memory_write(input int macro, input int word, input logic [31:0] data);
    write_reg(MEM_ADDR, {13'h0, 3'(macro), 7'h0, 9'(word)});
    write_reg(MEM_WDATA, data);
    write_reg(MEM_CMD, 32'h1);
  endtask

  task automatic memory_check(input int macro, input int word, input logic [31:0] expected, input string what);
    write_reg(MEM_ADDR, {13'h0, 3'(macro), 7'h0, 9'(word)});
    write_reg(MEM_CMD, 32'h0);
    check_reg(MEM_RDATA, expected, $sformatf("%s, macro %0d word %0d", what, macro, word));
  endtask

  // STATUS bits 0 to 4 and CTRL once MEMTEST is written
  task automatic check_stopped(input string what);
    logic [31:0] status;
    read_reg(STATUS, status);
    if (status[4:0] !== 5'b0)
      fail($sformatf("%s: STATUS %08h with MEMTEST set, ARMED to FFT_BUSY must read 0", what, status));
    check_reg(CTRL, MEMTEST, {what, ": CTRL with MEMTEST set"});
  endtask

  // A word in each site bank written through MEM_CMD, then read back every 200 cycles for longer
  // than a scan with one lane takes, so a scan left running would read and clear both.
  task automatic march_words(input string what);
    longint written;
    memory_write(0, MARCH_LOW_WORD, MARCH_LOW);
    memory_write(3, MARCH_HIGH_WORD, MARCH_HIGH);
    written = core_cycle;
    while (core_cycle < written + 1400) begin
      core_wait(200);
      memory_check(0, MARCH_LOW_WORD, MARCH_LOW, $sformatf("%s, %0d cycles after the write", what, core_cycle - written));
      memory_check(3, MARCH_HIGH_WORD, MARCH_HIGH, $sformatf("%s, %0d cycles after the write", what, core_cycle - written));
    end
  endtask

  // MEMTEST = 0 starts one clearing pass of about a scan's length, which zeroes the site banks
  task automatic resume_from_memtest(input string what);
    logic [31:0] status;
    longint started;
    write_reg(CTRL, 32'h0);
    started = core_cycle;
    read_reg(STATUS, status);
    if (!status[ST_CLEARING]) fail($sformatf("%s: STATUS %08h, no clearing pass after MEMTEST = 0", what, status));
    wait_status_clear(ST_CLEARING, 200, {what, ": clearing pass"});
    if (core_cycle > started + scan_end() + 150)
      fail($sformatf("%s: clearing pass after MEMTEST = 0 takes %0d cycles", what, core_cycle - started));
    write_reg(CTRL, MEMTEST);
    memory_check(0, MARCH_LOW_WORD, 32'h0, {what, ": after the clearing pass"});
    memory_check(3, MARCH_HIGH_WORD, 32'h0, {what, ": after the clearing pass"});
    write_reg(CTRL, 32'h0);
    wait_status_clear(ST_CLEARING, 200, {what, ": clearing pass"});
  endtask

  // MEMTEST during the clearing pass that a MEMTEST = 0 write starts
  task automatic memtest_in_clearing();
    logic [31:0] status;
    string what;
    what = "MEMTEST in a clearing pass";
    core_reset_pulse();
    write_reg(CTRL, MEMTEST);
    write_reg(CTRL, 32'h0);
    read_reg(STATUS, status);
    if (!status[ST_CLEARING]) fail($sformatf("%s: STATUS %08h, no clearing pass to stop", what, status));
    write_reg(CTRL, MEMTEST);
    check_stopped(what);
    march_words(what);
    resume_from_memtest(what);

    // the front end arms again after the pass
    load_sequence("fit_edges");
    window_half = seq_mem[3][7:0];
    write_reg(WINDOW, seq_mem[3]);
    write_xf(SHADOW_A, header_xf(9));
    write_reg(COMMIT, 32'h1);
    send_frame(0, 16, 2, header_xf(9), 1'b1, 2);
    check_reg(FRAME_COUNT, 32'h1, {what, ": FRAME_COUNT after the pass"});
  endtask

  // MEMTEST a few cycles after the frame end of an accumulated frame (scan) or after the solver
  // starts. Nothing of the fit is reported, and the same frame fits normally after the clearing pass.
  task automatic memtest_in_fit(input bit solver);
    logic [31:0] kept [0:8];
    logic [31:0] data;
    int width;
    int height;
    string what;
    what = solver ? "MEMTEST in the solver" : "MEMTEST in a fit scan";
    core_reset_pulse();
    load_sequence("fit_edges");
    width = int'(seq_mem[1]);
    height = int'(seq_mem[2]);
    program_sequence(IRQ_FIT_DONE | 32'h2);
    read_reg(FIT_CYCLES, kept[0]);
    for (int n = 0; n < 6; n++) read_reg(STEP_D00 + 12'(4 * n), kept[1 + n]);
    read_reg(STATUS, kept[7]);
    read_reg(SAT_COUNT, kept[8]);

    send_frame(0, width, height, rec_xf(0, 1), 1'b1, 2);
    core_wait(solver ? scan_end() + 2 : 30);
    if (solver) begin
      read_reg(STATUS, data);
      if (!data[ST_SOLVING]) fail($sformatf("%s: STATUS %08h, the solver is not running", what, data));
    end
    write_reg(CTRL, MEMTEST);
    check_stopped(what);
    if (!solver) march_words(what);
    else core_wait(fit_budget());

    // no result and no interrupt
    if (irq !== 1'b0) fail($sformatf("%s: irq %b after the abandoned fit", what, irq));
    check_reg(IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS"});
    // the frame start consumed the commit that the sequence left pending
    kept[7][ST_COMMIT] = 1'b0;
    read_reg(STATUS, data);
    if (data[9:5] !== kept[7][9:5])
      fail($sformatf("%s: STATUS %08h after the abandoned fit, bits 5 to 9 expected %08h", what, data, kept[7]));
    check_reg(FIT_CYCLES, kept[0], {what, ": FIT_CYCLES"});
    for (int n = 0; n < 6; n++) check_reg(STEP_D00 + 12'(4 * n), kept[1 + n], $sformatf("%s: STEP word %0d", what, n));
    if (!solver) check_reg(SAT_COUNT, kept[8], {what, ": SAT_COUNT"});

    if (solver) begin
      memory_write(0, MARCH_LOW_WORD, MARCH_LOW);
      memory_write(3, MARCH_HIGH_WORD, MARCH_HIGH);
    end
    resume_from_memtest(what);

    // the same frame and transform again
    write_reg(CTRL, seq_mem[6]);
    send_frame(0, width, height, rec_xf(0, 1), 1'b1, 2);
    wait_irq(1'b1, fit_budget() + 100, {what, ": fit after the clearing pass"});
    read_reg(STATUS, data);
    if (data[9:7] !== 3'b001) fail($sformatf("%s: STATUS %08h after the next fit", what, data));
    for (int n = 0; n < 6; n++)
      check_reg(STEP_D00 + 12'(4 * n), rec(0, 14 + n), $sformatf("%s: STEP word %0d of the next fit", what, n));
    write_reg(IRQ_STATUS, 32'hFF);
    wait_irq(1'b0, 100, {what, ": IRQ_STATUS cleared"});
  endtask

  // MEMTEST after line 10 of a frame that the capture takes, TILE at 0
  task automatic memtest_in_capture();
    logic [191:0] xf;
    logic [31:0] data;
    string what;
    what = "MEMTEST in a tile capture";
    core_reset_pulse();
    load_tiles("close_frames");
    xf = tile_xf(HEADER);
    window_half = 8'h60;
    write_reg(WINDOW, 32'h60);
    write_xf(SHADOW_A, xf);
    write_reg(COMMIT, 32'h1);
    write_reg(TILE, 32'h0);
    write_reg(IRQ_ENABLE, IRQ_FFT_DONE);
    write_reg(CTRL, FFT_ARM);
    check_reg(CTRL, FFT_ARM, {what, ": CTRL when armed"});

    // tags stop part way through the frame, so they are not checked here
    tag_checking = 1'b0;
    fork
      send_frame(0, 36, 40, xf, 1'b0, 2);
      begin
        core_wait(11 * 9 + 2);
        write_reg(CTRL, MEMTEST);
        check_stopped(what);
      end
    join
    core_wait(10);
    tag_checking = 1'b1;
    core_wait(200);
    check_stopped({what, " after the frame"});

    write_reg(CTRL, 32'h0);
    wait_status_clear(ST_CLEARING, 200, {what, ": clearing pass"});
    send_frame(0, 36, 40, xf, 1'b1, 2);
    core_wait(100);
    read_reg(STATUS, data);
    if (data[ST_FFT_BUSY]) fail($sformatf("%s: STATUS %08h, the next frame is captured after the memory test", what, data));
    check_reg(CTRL, 32'h0, {what, ": CTRL after the next frame"});
    core_wait(500);
    if (irq !== 1'b0) fail($sformatf("%s: irq %b after the memory test", what, irq));
    check_reg(IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS"});
  endtask

  // Frames of the close_frames shape back to back. The tile of the first frame ends with its last
  // group and the next frame starts two cycles later, while the capture still drains its staging
  // buffer. The FFT must run on the first frame's tile while the stream goes on.
  task automatic tile_before_close_frame();
    logic [31:0] peaks [0:6];
    logic [31:0] cycles;
    int base;
    int width;
    int height;
    int sent;
    bit done;
    string what;
    what = "tile ending two cycles before a frame start";
    core_reset_pulse();
    load_tiles("close_frames");
    base = HEADER;
    width = int'(tile_mem[1]);
    height = int'(tile_mem[2]);
    arm_tile(0, 1'b0);
    done = 1'b0;
    sent = 0;
    fork
      begin
        send_frame(image_base_tile(int'(tile_mem[base + 3])), width, height, tile_xf(base), 1'b1, 2);
        sent = 1;
        while (sent < 24 && !done) begin
          send_frame(image_base_tile(int'(tile_mem[base + TILE_RECORD + 3])), width, height, tile_xf(base), 1'b1, 2);
          sent++;
        end
      end
      begin
        wait (sent > 0);
        wait_irq(1'b1, 14000, {what, ": FFT done while the frames go on"});
        done = 1'b1;
      end
    join
    idle_pixels(10);
    wait_status_clear(ST_FFT_BUSY, 400, {what, ": FFT_BUSY"});
    read_reg(FFT_CYCLES, cycles);
    if (cycles < 10000 || cycles > 12000) fail($sformatf("%s: FFT_CYCLES %0d outside 10000..12000", what, cycles));
    for (int n = 0; n < 7; n++) read_reg(PEAK0 + 12'(4 * n), peaks[n]);
    for (int n = 0; n < 7; n++)
      if (peaks[n] !== tile_mem[base + 10 + n])
        fail($sformatf("%s: peak register %0d expected %08h got %08h%s", what, n, tile_mem[base + 10 + n], peaks[n],
                       peaks[n] === tile_mem[base + TILE_RECORD + 10 + n] ? ", the next frame's tile" : ""));
    check_reg(IRQ_STATUS, IRQ_FFT_DONE | (tile_mem[base + 16][1] ? IRQ_SLIP : 32'h0), {what, ": IRQ_STATUS"});
    write_reg(IRQ_STATUS, 32'hFF);
    wait_irq(1'b0, 100, {what, ": IRQ_STATUS cleared"});
    $display("peaks: SCAN_LANES %0d, tile of the first of %0d close frames, FFT_CYCLES %0d", lanes, sent, cycles);
  endtask

  // Frame G of 2 lines of 3 groups starts in the solver of frame F, so it is accumulated and late,
  // and ends before F's solver does. Each run must report its own fit time, which is measured
  // first with each frame alone.
  task automatic fit_cycles_of_late_frame();
    logic [191:0] xf;
    logic [31:0] late;
    logic [31:0] cycles;
    int fit_f;
    int fit_g;
    int width;
    int height;
    int ended;
    string what;
    what = "late frame ending in the solver";
    core_reset_pulse();
    load_sequence("fit_edges");
    width = int'(seq_mem[1]);
    height = int'(seq_mem[2]);
    xf = header_xf(9);
    program_sequence(IRQ_FIT_DONE | 32'h2);

    // each frame alone, the first taking the commit that program_sequence made
    for (int frame = 0; frame < 2; frame++) begin
      if (frame == 0) begin
        send_frame(0, width, height, xf, 1'b1, 2);
      end else begin
        write_xf(SHADOW_A, xf);
        write_reg(COMMIT, 32'h1);
        send_frame(0, 12, 2, xf, 1'b1, 2);
      end
      wait_irq(1'b1, fit_budget() + 100, {what, ": fit of a frame alone"});
      read_reg(FIT_CYCLES, cycles);
      if (frame == 0) fit_f = int'(cycles);
      else fit_g = int'(cycles);
      write_reg(IRQ_STATUS, 32'hFF);
      wait_irq(1'b0, 100, {what, ": IRQ_STATUS cleared"});
    end
    read_reg(LATE_COUNT, late);

    // G starts 100 cycles after F's scan ends
    write_xf(SHADOW_A, xf);
    write_reg(COMMIT, 32'h1);
    ended = frames_ended;
    fork
      begin
        send_frame(0, width, height, xf, 1'b1, scan_end() + 100);
        send_frame(0, 12, 2, xf, 1'b1, 2);
      end
      begin
        wait (frames_ended > ended);
        wait_irq(1'b1, fit_budget() + 100, {what, ": fit of F"});
        if (frames_ended < ended + 2) fail($sformatf("%s: F's fit ends before G does", what));
        check_reg(FIT_CYCLES, 32'(fit_f), {what, ": FIT_CYCLES of F"});
        write_reg(IRQ_STATUS, 32'hFF);
        wait_irq(1'b0, 100, {what, ": IRQ_STATUS cleared"});
        wait_irq(1'b1, fit_budget() + 100, {what, ": fit of G"});
        check_reg(FIT_CYCLES, 32'(fit_g), {what, ": FIT_CYCLES of G"});
        write_reg(IRQ_STATUS, 32'hFF);
      end
    join
    check_reg(LATE_COUNT, late + 32'h1, {what, ": LATE_COUNT"});
    $display("late_commit: SCAN_LANES %0d, FIT_CYCLES %0d for F and %0d for G, G starts %0d cycles after F ends",
             lanes, fit_f, fit_g, scan_end() + 100);
  endtask

  // SAT_COUNT of a fit with marked sites, then a clearing pass
  task automatic sat_count_after_clearing();
    core_reset_pulse();
    load_sequence("saturate");
    program_sequence(32'h0);
    send_frame(0, int'(seq_mem[1]), int'(seq_mem[2]), rec_xf(0, 1), 1'b1, 2);
    core_wait(fit_budget() + 100);
    check_reg(SAT_COUNT, rec(0, 20), "SAT_COUNT of the fit");
    write_reg(CTRL, MEMTEST);
    write_reg(CTRL, 32'h0);
    wait_status_clear(ST_CLEARING, 200, "clearing pass after memory test");
    check_reg(SAT_COUNT, 32'h0, "SAT_COUNT after a clearing pass");
  endtask

  // GAIN written while the solver runs; the result staged by that run keeps the old gain
  task automatic gain_in_solver();
    logic [31:0] status;
    int width;
    int height;
    core_reset_pulse();
    load_sequence("workload");
    width = int'(seq_mem[1]);
    height = int'(seq_mem[2]);
    program_sequence(32'h0);
    send_frame(0, width, height, rec_xf(0, 1), 1'b1, 2);
    core_wait(scan_end() + 40);
    write_reg(GAIN, 32'h6000);
    read_reg(STATUS, status);
    if (!status[ST_SOLVING]) fail($sformatf("GAIN written in the solver: STATUS %08h, the solver is not running", status));
    write_reg(CTRL, APPLY);
    core_wait(fit_budget());

    // one group loads the staged result
    tag_checking = 1'b0;
    send_frame(0, 4, 1, rec_xf(0, 8), 1'b0, 2);
    core_wait(10);
    tag_checking = 1'b1;
    check_xf(ACTIVE_A, rec_xf(0, 8), "GAIN written in the solver: active");
  endtask

  // OCC_THRESHOLD written so that its address phase is sampled offset core cycles after edge n,
  // the edge that samples the frame-end group. hclk is locked to core_clk, with rising edges at
  // 0.1, 2.5, 4.9, 7.3 and 9.7 core periods into each twelve.
  task automatic threshold_at_scan_start(input int offset);
    int rises [5] = '{0, 2, 4, 7, 9};
    int width;
    int height;
    int groups;
    int edges;
    int delay;
    longint sampled;
    logic [31:0] status;
    string what;
    what = $sformatf("OCC_THRESHOLD written %0d cycles after the frame end", offset);
    load_sequence("fit_edges");
    width = int'(seq_mem[1]);
    height = int'(seq_mem[2]);
    groups = width * height / 4;
    write_reg(OCC_THRESHOLD, 32'h1);
    hclk_locked = 1'b1;
    do host_step(); while (hclk_rise_slot != 0);

    // rise number edges + 2 samples the address phase, and the frame ends delay + groups + 1 edges on
    edges = 5 * (groups + 20) / 12;
    delay = 12 * ((edges + 2) / 5) + rises[(edges + 2) % 5] - groups - 1 - offset;
    fork
      begin
        core_wait(delay);
        send_frame(0, width, height, header_xf(9), 1'b1, 2);
      end
      begin
        repeat (edges) host_step();
        fork
          write_reg(OCC_THRESHOLD, 32'd60000);
          begin
            repeat (2) @(posedge hclk);
            sampled = core_cycle;
          end
        join
      end
    join
    if (sampled - frame_end_cycle[(frames_ended - 1) % 64] - 1 != offset)
      fail($sformatf("%s: address phase sampled %0d cycles after the frame end", what,
                     sampled - frame_end_cycle[(frames_ended - 1) % 64] - 1));
    core_wait(fit_budget() + 100);
    read_reg(STATUS, status);
    if (status[9:7] !== 3'b001)
      fail($sformatf("%s: STATUS %08h, the scan took the new threshold", what, status));

    // the next scan takes it
    send_frame(0, width, height, header_xf(9), 1'b1, 2);
    core_wait(fit_budget() + 100);
    read_reg(STATUS, status);
    if (status[9:7] !== 3'b010)
      fail($sformatf("%s: STATUS %08h after the next frame, which must skip every site", what, status));
  endtask

  task automatic threshold_in_scan();
    core_reset_pulse();
    load_sequence("fit_edges");
    window_half = seq_mem[3][7:0];
    write_reg(WINDOW, seq_mem[3]);
    write_xf(SHADOW_A, header_xf(9));
    write_reg(COMMIT, 32'h1);
    write_reg(CTRL, TRACK);
    for (int offset = 1; offset <= 2; offset++) threshold_at_scan_start(offset);
  endtask

  `include "reset_crossing.svh"

  // watchdog
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) limit_ns = 6_000_000;
    #(limit_ns * 1.0);
    $display("[%0t] watchdog expired in %s", $time, test_name);
    errors++;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    keep_going = $test$plusargs("keep_going");
    if (test_name != "resets") begin
      power_up();
      wait_ready("power up");
      read_config();
    end
    case (test_name)
      "workload":    test_workload();
      "idle_irq":    test_idle_irq();
      "drift":       test_drift();
      "fft_origins": test_fft_origins();
      "peaks":       test_peaks();
      "reset_scan":  test_reset_scan();
      "host_commit": test_host_commit();
      "saturate":    test_saturate();
      "resets":      test_resets();
      "registers":   test_registers();
      "late_commit": test_late_commit();
      "reset_crossing": test_reset_crossing();
      "fit_edges":   fit_edges();
      "short_core_reset": test_short_core_reset();
      "memtest_clearing": memtest_in_clearing();
      "memtest_scan": memtest_in_fit(1'b0);
      "memtest_solver": memtest_in_fit(1'b1);
      "memtest_capture": memtest_in_capture();
      "close_frames": tile_before_close_frame();
      "fit_cycles_late": fit_cycles_of_late_frame();
      "sat_count_clear": sat_count_after_clearing();
      "gain_in_solver": gain_in_solver();
      "threshold_in_scan": threshold_in_scan();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    if (lat_min != lat_max && lat_max > 0)
      fail($sformatf("tag latency varies from %0d to %0d", lat_min, lat_max));
    if (tag_queue.size() != 0)
      fail($sformatf("%0d groups never tagged", tag_queue.size()));
    finish_run();
  end

endmodule
