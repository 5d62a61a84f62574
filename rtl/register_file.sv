module register_file #(
  parameter int SCAN_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         c_access,
  input  logic         c_write,
  input  logic [9:0]   c_addr,
  input  logic [31:0]  c_wdata,
  output logic [31:0]  c_rdata,
  output logic         c_error,
  output logic         front_enable,
  output logic         acc_allow,
  output logic [191:0] xf_next,
  output logic [7:0]   window_half,
  input  logic [191:0] xf_active,
  input  logic         frame_start_evt,
  input  logic         frame_end_evt,
  input  logic         armed,
  input  logic         acc_frame_end,
  input  logic [2:0]   dropped,
  output logic         scan_start,
  output logic         scan_accumulate,
  output logic [23:0]  threshold,
  input  logic         scan_done,
  input  logic [10:0]  sat_count,
  output logic         solver_start,
  output logic         solver_base_load,
  output logic [15:0]  gain,
  input  logic         solver_busy,
  input  logic         solver_done,
  input  logic         solver_ok,
  input  logic         solver_singular,
  input  logic         solver_range,
  input  logic [191:0] solver_xf,
  input  logic [191:0] solver_step,
  output logic         tile_arm,
  output logic [11:0]  tile_x,
  output logic [11:0]  tile_y,
  input  logic         tile_busy,
  input  logic         tile_done,
  output logic         fft_start,
  output logic         engine_abort,
  input  logic         fft_busy,
  input  logic         fft_done,
  input  logic [15:0]  fft_cycles,
  output logic         peak_start,
  output logic [191:0] peak_xf,
  output logic [11:0]  slip_tol,
  output logic [4:0]   peak_radius,
  input  logic         peak_busy,
  input  logic         peak_done,
  input  logic         slip,
  input  logic [31:0]  peak0,
  input  logic [31:0]  peak1,
  input  logic [31:0]  peak0_nb_u,
  input  logic [31:0]  peak0_nb_v,
  input  logic [31:0]  peak1_nb_u,
  input  logic [31:0]  peak1_nb_v,
  input  logic [31:0]  pairing,
  output logic         memtest,
  output logic         mt_valid,
  output logic         mt_write,
  output logic [2:0]   mt_sel,
  output logic [8:0]   mt_addr,
  output logic [31:0]  mt_wdata,
  input  logic [31:0]  mt_rdata_bank0,
  input  logic [31:0]  mt_rdata_bank1,
  input  logic [31:0]  mt_rdata_tile,
  input  logic [31:0]  mt_rdata_fft,
  output logic         irq_core
);

  localparam logic [11:0] OFF_CTRL          = 12'h000;
  localparam logic [11:0] OFF_STATUS        = 12'h004;
  localparam logic [11:0] OFF_IRQ_STATUS    = 12'h008;
  localparam logic [11:0] OFF_IRQ_ENABLE    = 12'h00C;
  localparam logic [11:0] OFF_WINDOW        = 12'h010;
  localparam logic [11:0] OFF_OCC_THRESHOLD = 12'h014;
  localparam logic [11:0] OFF_GAIN          = 12'h018;
  localparam logic [11:0] OFF_TILE          = 12'h01C;
  localparam logic [11:0] OFF_SLIP_TOL      = 12'h020;
  localparam logic [11:0] OFF_SHADOW        = 12'h024;
  localparam logic [11:0] OFF_COMMIT        = 12'h03C;
  localparam logic [11:0] OFF_ACTIVE        = 12'h040;
  localparam logic [11:0] OFF_STEP          = 12'h058;
  localparam logic [11:0] OFF_FRAME_COUNT   = 12'h070;
  localparam logic [11:0] OFF_OVERRUN_COUNT = 12'h074;
  localparam logic [11:0] OFF_LATE_COUNT    = 12'h078;
  localparam logic [11:0] OFF_DISCARD_COUNT = 12'h07C;
  localparam logic [11:0] OFF_SAT_COUNT     = 12'h080;
  localparam logic [11:0] OFF_DROP_COUNT    = 12'h084;
  localparam logic [11:0] OFF_FIT_CYCLES    = 12'h088;
  localparam logic [11:0] OFF_FFT_CYCLES    = 12'h08C;
  localparam logic [11:0] OFF_PEAK0         = 12'h090;
  localparam logic [11:0] OFF_PEAK1         = 12'h094;
  localparam logic [11:0] OFF_PEAK0_NB      = 12'h098;
  localparam logic [11:0] OFF_PEAK0_NB_V    = 12'h09C;
  localparam logic [11:0] OFF_PEAK1_NB      = 12'h0A0;
  localparam logic [11:0] OFF_PEAK1_NB_V    = 12'h0A4;
  localparam logic [11:0] OFF_PAIRING       = 12'h0A8;
  localparam logic [11:0] OFF_MEM_ADDR      = 12'h0B0;
  localparam logic [11:0] OFF_MEM_WDATA     = 12'h0B4;
  localparam logic [11:0] OFF_MEM_RDATA     = 12'h0B8;
  localparam logic [11:0] OFF_MEM_CMD       = 12'h0BC;
  localparam logic [11:0] OFF_CONFIG        = 12'h0C0;
  localparam logic [11:0] OFF_PEAK_RADIUS   = 12'h0C4;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_LAUNCH,
    SEQ_CLEAR,
    SEQ_DRAIN,
    SEQ_SCAN
  } seq_state_t;

  function automatic logic [15:0] add_saturating(input logic [15:0] value, input logic [2:0] step);
    logic [16:0] sum;
    sum = {1'b0, value} + {14'd0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic [11:0]  offset;
  logic         host_write;
  logic         host_clk;
  logic         write_ctrl;
  logic         write_irq_status;
  logic         write_commit;
  logic         write_mem_cmd;
  logic         shadow_offset;
  logic         shadow_refused;
  logic [5:0]   write_shadow;

  logic         ctrl_track;
  logic         ctrl_apply;
  logic         ctrl_memtest;
  logic [7:0]   irq_enable;
  logic [23:0]  occ_threshold;
  logic [23:0]  scan_threshold;
  logic [15:0]  gain_value;
  logic [11:0]  tile_x_value;
  logic [11:0]  tile_y_value;
  logic [11:0]  slip_tol_value;
  logic [4:0]   peak_radius_value;
  logic [7:0]   window_value;
  logic [191:0] shadow;
  logic [2:0]   mem_macro;
  logic [8:0]   mem_word;
  logic [31:0]  mem_wdata;

  logic         memtest_q;
  logic         memtest_rise;
  logic         memtest_fall;

  seq_state_t   seq_state;
  logic [1:0]   drain_count;
  logic         clear_done;
  logic         fit_request;
  logic         scan_idle;
  logic         status_clearing;
  logic         status_scanning;
  logic         scan_start_q;
  logic         acc_allow_q;
  logic         overrun_cond_q;
  logic         late_cond_q;
  logic         frame_acc;
  logic         frame_is_acc;
  logic         overrun_frame;
  logic         late_frame;
  logic         scan_finished;
  logic         clear_finished;
  logic         overrun_scan;

  logic         solver_start_q;
  logic         solver_active;
  logic         solver_result;
  logic         scan_counting;
  logic [15:0]  scan_count;
  logic         fit_counting;
  logic [15:0]  fit_count;
  logic [15:0]  fit_cycles;
  logic         last_ok;
  logic         last_singular;
  logic         last_range;
  logic [191:0] step;

  logic         commit_pending;
  logic         commit_pending_q;
  logic         staged_valid;
  logic         staged_valid_q;
  logic [191:0] staged;
  logic         commit_used;
  logic         staged_taken;
  logic         stage_result;
  logic         stage_result_q;
  logic         scan_stale;
  logic         solver_stale;
  logic         result_stale;
  logic         discard_staged;
  logic         discard_result;
  logic         discard_event;

  logic [31:0]  frame_count;
  logic [15:0]  overrun_count;
  logic [15:0]  late_count;
  logic [15:0]  discard_count;
  logic [15:0]  drop_count;
  logic [10:0]  sat_count_value;

  logic         arm_request;
  logic         tile_arm_q;
  logic         fft_start_q;
  logic         peak_start_q;
  logic         tile_finished;
  logic         fft_finished;
  logic         peak_finished;
  logic [15:0]  fft_cycles_value;
  logic         fft_busy_status;

  logic         mt_read_pending;
  logic [1:0]   mt_read_pipe;
  logic [31:0]  mt_rdata_selected;
  logic [31:0]  mem_rdata;

  logic [7:0]   irq_status;
  logic [7:0]   irq_set;
  logic [7:0]   irq_clear;

  logic [31:0]  read_data;
  logic         read_hit;

  // write decode
  assign offset = {c_addr, 2'b00};
  assign host_write = c_access & c_write;
  assign write_ctrl = host_write & (offset == OFF_CTRL);
  assign write_irq_status = host_write & (offset == OFF_IRQ_STATUS);
  assign write_commit = host_write & (offset == OFF_COMMIT);
  assign write_mem_cmd = host_write & (offset == OFF_MEM_CMD) & ctrl_memtest;

  // refuse shadow writes while a commit waits, because its frame start loads all six words at once
  assign shadow_offset = (offset >= OFF_SHADOW) & (offset < OFF_COMMIT);
  assign shadow_refused = host_write & shadow_offset & commit_pending;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      write_shadow[k] = host_write & !commit_pending & (offset == OFF_SHADOW + 12'(4 * k));
    end
  end

  // host control registers
  clock_gate u_cg (
    .clk         (clk),
    .enable      (host_write),
    .test_enable (scan_en),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_track <= 1'b0;
      ctrl_apply <= 1'b0;
      ctrl_memtest <= 1'b0;
      irq_enable <= '0;
      window_value <= 8'h60;
      occ_threshold <= 24'h000100;
      gain_value <= 16'h2000;
      tile_x_value <= '0;
      tile_y_value <= '0;
      slip_tol_value <= 12'h010;
      peak_radius_value <= '0;
      shadow <= '0;
      mem_macro <= '0;
      mem_word <= '0;
      mem_wdata <= '0;
    end else begin
      if (write_ctrl) begin
        ctrl_track <= c_wdata[0];
        ctrl_apply <= c_wdata[1];
        ctrl_memtest <= c_wdata[3];
      end

      if (host_write && offset == OFF_IRQ_ENABLE) begin
        irq_enable <= c_wdata[7:0];
      end

      if (host_write && offset == OFF_WINDOW) begin
        window_value <= c_wdata[7:0];
      end

      if (host_write && offset == OFF_OCC_THRESHOLD) begin
        occ_threshold <= c_wdata[23:0];
      end

      if (host_write && offset == OFF_GAIN) begin
        gain_value <= c_wdata[15:0];
      end

      if (host_write && offset == OFF_TILE) begin
        tile_x_value <= c_wdata[11:0];
        tile_y_value <= c_wdata[27:16];
      end

      if (host_write && offset == OFF_SLIP_TOL) begin
        slip_tol_value <= c_wdata[11:0];
      end

      if (host_write && offset == OFF_PEAK_RADIUS) begin
        peak_radius_value <= c_wdata[4:0];
      end

      for (int k = 0; k < 6; k++) begin
        if (write_shadow[k]) begin
          shadow[32*k +: 32] <= c_wdata;
        end
      end

      if (host_write && offset == OFF_MEM_ADDR) begin
        mem_macro <= c_wdata[18:16];
        mem_word <= c_wdata[8:0];
      end

      if (host_write && offset == OFF_MEM_WDATA) begin
        mem_wdata <= c_wdata;
      end
    end
  end

  assign window_half = window_value;
  assign threshold = scan_threshold;
  assign gain = gain_value;
  assign tile_x = tile_x_value;
  assign tile_y = tile_y_value;
  assign slip_tol = slip_tol_value;
  assign peak_radius = peak_radius_value;
  assign memtest = ctrl_memtest;

  // memtest edges
  assign memtest_rise = ctrl_memtest & !memtest_q;
  assign memtest_fall = !ctrl_memtest & memtest_q;
  assign engine_abort = memtest_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memtest_q <= 1'b0;
    end else begin
      memtest_q <= ctrl_memtest;
    end
  end

  // fit sequencer
  // the banks count as busy from the fitted frame's end, so a frame that starts in a short blanking
  // is not accumulated and its updates never meet the scan
  assign fit_request = frame_end_evt & frame_is_acc;
  assign scan_idle = (seq_state == SEQ_IDLE) & !fit_request;
  assign front_enable = clear_done & !ctrl_memtest;
  assign acc_allow = ctrl_track & front_enable & scan_idle;
  assign scan_finished = (seq_state == SEQ_SCAN) & scan_done & !ctrl_memtest;
  assign clear_finished = (seq_state == SEQ_CLEAR) & scan_done & !ctrl_memtest;
  assign status_clearing = (seq_state == SEQ_LAUNCH) | (seq_state == SEQ_CLEAR);
  assign status_scanning = (seq_state == SEQ_DRAIN) | (seq_state == SEQ_SCAN);
  assign solver_active = solver_start_q | solver_busy;
  assign overrun_scan = scan_finished & solver_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state <= SEQ_LAUNCH;
      drain_count <= '0;
      clear_done <= 1'b0;
      scan_start_q <= 1'b0;
      scan_accumulate <= 1'b0;
      scan_threshold <= 24'h000100;
    end else begin
      scan_start_q <= 1'b0;

      if (ctrl_memtest) begin
        seq_state <= SEQ_IDLE;
        clear_done <= 1'b0;
      end else if (memtest_fall) begin
        seq_state <= SEQ_LAUNCH;
      end else begin
        case (seq_state)
          SEQ_IDLE: begin
            if (fit_request) begin
              seq_state <= SEQ_DRAIN;
              drain_count <= 2'd3;
              scan_threshold <= occ_threshold;
            end
          end
          SEQ_LAUNCH: begin
            seq_state <= SEQ_CLEAR;
            scan_start_q <= 1'b1;
            scan_accumulate <= 1'b0;
          end
          SEQ_CLEAR: begin
            if (scan_done) begin
              seq_state <= SEQ_IDLE;
              clear_done <= 1'b1;
            end
          end
          // hold at 3 until the merge's frame-end pulse, then wait two cycles for the last bank write
          SEQ_DRAIN: begin
            if (drain_count == 2'd0) begin
              seq_state <= SEQ_SCAN;
              scan_start_q <= 1'b1;
              scan_accumulate <= 1'b1;
            end else if (drain_count != 2'd3 || acc_frame_end) begin
              drain_count <= drain_count - 2'd1;
            end
          end
          SEQ_SCAN: begin
            if (scan_done) begin
              seq_state <= SEQ_IDLE;
            end
          end
          default: begin
            seq_state <= SEQ_IDLE;
          end
        endcase
      end
    end
  end

  // mask the start pulses while memtest is set, so no unit sees start together with engine_abort
  assign scan_start = scan_start_q & !ctrl_memtest;
  assign solver_start = solver_start_q & !ctrl_memtest;
  assign fft_start = fft_start_q & !ctrl_memtest;
  assign peak_start = peak_start_q & !ctrl_memtest;
  assign tile_arm = tile_arm_q & !ctrl_memtest;

  // frame start bookkeeping
  assign frame_is_acc = frame_start_evt ? acc_allow_q : frame_acc;
  assign overrun_frame = frame_start_evt & overrun_cond_q;
  assign late_frame = frame_start_evt & late_cond_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_allow_q <= 1'b0;
      overrun_cond_q <= 1'b0;
      late_cond_q <= 1'b0;
      frame_acc <= 1'b0;
    end else begin
      // the front end sampled these one edge before frame_start_evt
      acc_allow_q <= acc_allow;
      overrun_cond_q <= ctrl_track & front_enable & !scan_idle;
      // the done pulse still counts, because a frame start sampled on the edge that ends it
      // loads before the result is staged
      late_cond_q <= acc_allow & (solver_active | solver_done);

      if (frame_start_evt) begin
        frame_acc <= acc_allow_q;
      end
    end
  end

  // solver control
  assign solver_result = solver_done & !ctrl_memtest;
  assign solver_base_load = fit_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_start_q <= 1'b0;
      last_ok <= 1'b0;
      last_singular <= 1'b0;
      last_range <= 1'b0;
      step <= '0;
    end else begin
      solver_start_q <= scan_finished & !solver_active & !ctrl_memtest;

      if (solver_result) begin
        last_ok <= solver_ok;
        last_singular <= solver_singular;
        last_range <= solver_range;
      end

      if (solver_result && solver_ok) begin
        step <= solver_step;
      end
    end
  end

  // fit time
  // a later frame can be in its scan while the solver runs, so the scan and the solver run keep
  // separate counts, and a run takes over the count of its scan when it starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_counting <= 1'b0;
      scan_count <= '0;
      fit_counting <= 1'b0;
      fit_count <= '0;
      fit_cycles <= '0;
    end else begin
      if (scan_counting && scan_count != 16'hFFFF) begin
        scan_count <= scan_count + 16'd1;
      end

      if (fit_counting && fit_count != 16'hFFFF) begin
        fit_count <= fit_count + 16'd1;
      end

      if (scan_finished) begin
        scan_counting <= 1'b0;
      end

      if (solver_result && fit_counting) begin
        fit_cycles <= fit_count;
        fit_counting <= 1'b0;
      end

      if (solver_start_q) begin
        fit_counting <= 1'b1;
        fit_count <= scan_count + 16'd1;
      end

      // fit_cycles takes the count in the done cycle, one edge before the edge that ends it
      if (fit_request) begin
        scan_counting <= 1'b1;
        scan_count <= 16'd2;
      end

      if (memtest_rise) begin
        scan_counting <= 1'b0;
        fit_counting <= 1'b0;
      end
    end
  end

  // transform staging
  // the front end loaded xf_next one edge before frame_start_evt, so the delayed flags tell what it used
  assign commit_used = frame_start_evt & commit_pending_q;
  assign staged_taken = frame_start_evt & staged_valid_q;
  assign xf_next = commit_pending ? shadow : staged_valid ? staged : xf_active;

  // a committed frame start discards every result of an earlier frame, including one staged at
  // the load edge, one whose done pulse is in this cycle and a fit still in its scan or solver
  assign result_stale = solver_stale | commit_used;
  assign stage_result = solver_result & solver_ok & ctrl_apply & !result_stale;
  assign discard_result = solver_result & solver_ok & ctrl_apply & result_stale;
  assign discard_staged = commit_used & staged_valid;
  assign discard_event = discard_staged | discard_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_stale <= 1'b0;
      solver_stale <= 1'b0;
    end else begin
      if (fit_request) begin
        scan_stale <= 1'b0;
      end else if (commit_used) begin
        scan_stale <= 1'b1;
      end

      if (solver_start_q) begin
        solver_stale <= scan_stale | commit_used;
      end else if (commit_used) begin
        solver_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_pending_q <= 1'b0;
      staged_valid <= 1'b0;
      staged_valid_q <= 1'b0;
      stage_result_q <= 1'b0;
      staged <= '0;
    end else begin
      commit_pending_q <= commit_pending;
      staged_valid_q <= staged_valid;
      stage_result_q <= stage_result;

      if (write_commit) begin
        commit_pending <= 1'b1;
      end else if (commit_used) begin
        commit_pending <= 1'b0;
      end

      // keep a result staged on the load edge itself, because the front end took the one before it
      if (stage_result) begin
        staged_valid <= 1'b1;
        staged <= solver_xf;
      end else if (commit_used) begin
        staged_valid <= 1'b0;
      end else if (staged_taken && !stage_result_q) begin
        staged_valid <= 1'b0;
      end
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      overrun_count <= '0;
      late_count <= '0;
      discard_count <= '0;
      drop_count <= '0;
      sat_count_value <= '0;
    end else begin
      if (frame_start_evt) begin
        frame_count <= frame_count + 32'd1;
      end

      if (overrun_frame || overrun_scan) begin
        overrun_count <= add_saturating(overrun_count, {1'b0, overrun_frame & overrun_scan, overrun_frame ^ overrun_scan});
      end

      if (late_frame) begin
        late_count <= add_saturating(late_count, 3'd1);
      end

      if (discard_event) begin
        discard_count <= add_saturating(discard_count, {1'b0, discard_staged & discard_result, discard_staged ^ discard_result});
      end

      if (dropped != 3'd0) begin
        drop_count <= add_saturating(drop_count, dropped);
      end

      if (scan_finished) begin
        sat_count_value <= sat_count;
      end else if (clear_finished) begin
        sat_count_value <= '0;
      end
    end
  end

  // tile capture, fft and peaks
  assign arm_request = write_ctrl & c_wdata[2] & !c_wdata[3] & !ctrl_memtest & !fft_busy_status;
  assign tile_finished = tile_done & !ctrl_memtest;
  assign fft_finished = fft_done & !ctrl_memtest;
  assign peak_finished = peak_done & !ctrl_memtest;
  assign fft_busy_status = tile_arm_q | tile_busy | tile_done
                         | fft_start_q | fft_busy | fft_done
                         | peak_start_q | peak_busy | peak_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_arm_q <= 1'b0;
      fft_start_q <= 1'b0;
      peak_start_q <= 1'b0;
      peak_xf <= '0;
      fft_cycles_value <= '0;
    end else begin
      tile_arm_q <= arm_request;
      fft_start_q <= tile_finished;
      peak_start_q <= fft_finished;

      if (tile_finished) begin
        peak_xf <= xf_active;
      end

      if (fft_finished) begin
        fft_cycles_value <= fft_cycles;
      end
    end
  end

  // memory test access
  assign mt_sel = mem_macro;
  assign mt_addr = mem_word;
  assign mt_wdata = mem_wdata;

  always_comb begin
    case (mt_sel)
      3'd0: mt_rdata_selected = mt_rdata_bank0;
      3'd1: mt_rdata_selected = mt_rdata_bank0;
      3'd2: mt_rdata_selected = mt_rdata_bank1;
      3'd3: mt_rdata_selected = mt_rdata_bank1;
      3'd4: mt_rdata_selected = mt_rdata_tile;
      3'd5: mt_rdata_selected = mt_rdata_fft;
      3'd6: mt_rdata_selected = mt_rdata_fft;
      default: mt_rdata_selected = '0;
    endcase
  end

  assign mt_read_pending = mt_valid & !mt_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mt_valid <= 1'b0;
      mt_write <= 1'b0;
      mt_read_pipe <= '0;
      mem_rdata <= '0;
    end else begin
      mt_valid <= write_mem_cmd;
      mt_read_pipe <= {mt_read_pipe[0], mt_read_pending};

      if (write_mem_cmd) begin
        mt_write <= c_wdata[0];
      end

      if (mt_read_pipe[1]) begin
        mem_rdata <= mt_rdata_selected;
      end
    end
  end

  // interrupts
  assign irq_set[0] = solver_result & solver_ok;
  assign irq_set[1] = solver_result & !solver_ok;
  assign irq_set[2] = peak_finished;
  assign irq_set[3] = peak_finished & slip;
  assign irq_set[4] = overrun_frame | overrun_scan;
  assign irq_set[5] = late_frame;
  assign irq_set[6] = discard_event;
  assign irq_set[7] = (dropped != 3'd0);
  assign irq_clear = write_irq_status ? c_wdata[7:0] : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_core <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_core <= |(irq_status & irq_enable);
    end
  end

  // read mux
  always_comb begin
    read_data = '0;
    read_hit = 1'b1;
    case (offset)
      OFF_CTRL:                 read_data = {28'd0, ctrl_memtest, tile_arm_q | tile_busy, ctrl_apply, ctrl_track};
      OFF_STATUS:               read_data = {21'd0, slip, last_range, last_singular, last_ok, staged_valid, commit_pending, fft_busy_status, solver_active, status_scanning, status_clearing, armed};
      OFF_IRQ_STATUS:           read_data = {24'd0, irq_status};
      OFF_IRQ_ENABLE:           read_data = {24'd0, irq_enable};
      OFF_WINDOW:               read_data = {24'd0, window_value};
      OFF_OCC_THRESHOLD:        read_data = {8'd0, occ_threshold};
      OFF_GAIN:                 read_data = {16'd0, gain_value};
      OFF_TILE:                 read_data = {4'd0, tile_y_value, 4'd0, tile_x_value};
      OFF_SLIP_TOL:             read_data = {20'd0, slip_tol_value};
      OFF_SHADOW:               read_data = shadow[31:0];
      OFF_SHADOW + 12'h004:     read_data = shadow[63:32];
      OFF_SHADOW + 12'h008:     read_data = shadow[95:64];
      OFF_SHADOW + 12'h00C:     read_data = shadow[127:96];
      OFF_SHADOW + 12'h010:     read_data = shadow[159:128];
      OFF_SHADOW + 12'h014:     read_data = shadow[191:160];
      OFF_COMMIT:               read_data = '0;
      OFF_ACTIVE:               read_data = xf_active[31:0];
      OFF_ACTIVE + 12'h004:     read_data = xf_active[63:32];
      OFF_ACTIVE + 12'h008:     read_data = xf_active[95:64];
      OFF_ACTIVE + 12'h00C:     read_data = xf_active[127:96];
      OFF_ACTIVE + 12'h010:     read_data = xf_active[159:128];
      OFF_ACTIVE + 12'h014:     read_data = xf_active[191:160];
      OFF_STEP:                 read_data = step[31:0];
      OFF_STEP + 12'h004:       read_data = step[63:32];
      OFF_STEP + 12'h008:       read_data = step[95:64];
      OFF_STEP + 12'h00C:       read_data = step[127:96];
      OFF_STEP + 12'h010:       read_data = step[159:128];
      OFF_STEP + 12'h014:       read_data = step[191:160];
      OFF_FRAME_COUNT:          read_data = frame_count;
      OFF_OVERRUN_COUNT:        read_data = {16'd0, overrun_count};
      OFF_LATE_COUNT:           read_data = {16'd0, late_count};
      OFF_DISCARD_COUNT:        read_data = {16'd0, discard_count};
      OFF_SAT_COUNT:            read_data = {21'd0, sat_count_value};
      OFF_DROP_COUNT:           read_data = {16'd0, drop_count};
      OFF_FIT_CYCLES:           read_data = {16'd0, fit_cycles};
      OFF_FFT_CYCLES:           read_data = {16'd0, fft_cycles_value};
      OFF_PEAK0:                read_data = peak0;
      OFF_PEAK1:                read_data = peak1;
      OFF_PEAK0_NB:             read_data = peak0_nb_u;
      OFF_PEAK0_NB_V:           read_data = peak0_nb_v;
      OFF_PEAK1_NB:             read_data = peak1_nb_u;
      OFF_PEAK1_NB_V:           read_data = peak1_nb_v;
      OFF_PAIRING:              read_data = pairing;
      OFF_MEM_ADDR:             read_data = {13'd0, mem_macro, 7'd0, mem_word};
      OFF_MEM_WDATA:            read_data = mem_wdata;
      OFF_MEM_RDATA:            read_data = mem_rdata;
      OFF_MEM_CMD:              read_data = '0;
      OFF_CONFIG:               read_data = {16'd0, 8'h20, 6'd0, 2'(SCAN_LANES)};
      OFF_PEAK_RADIUS:          read_data = {27'd0, peak_radius_value};
      default:                  read_hit = 1'b0;
    endcase
  end

  assign c_rdata = read_data;
  assign c_error = !read_hit | (host_write & (offset == OFF_MEM_CMD) & !ctrl_memtest) | shadow_refused;

endmodule
