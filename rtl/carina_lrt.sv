module carina_lrt #(
  parameter int SCAN_LANES = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pix_valid,
  input  logic [63:0] pix_data,
  input  logic        pix_frame_start,
  input  logic        pix_line_start,
  input  logic        pix_frame_end,
  output logic        tag_valid,
  output logic [63:0] tag_data,
  output logic [39:0] tag_site,
  output logic [3:0]  tag_window,
  output logic        tag_frame_start,
  output logic        tag_line_start,
  output logic        tag_frame_end,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic core_rst_sync_n;
  logic host_rst_n;
  logic bridge_core_rst_n;
  logic bridge_host_rst_n;
  logic core_up_synced;
  logic core_up;
  logic core_ready;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  // the bus releases hresetn on an hclk edge, so the slave takes it as it is
  // and accepts a transfer in the first cycle after reset
  assign host_rst_n = hresetn;

  // each bridge half is cleared asynchronously by its own domain's reset only
  reset_sync u_bridge_core_rst (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (bridge_core_rst_n)
  );

  reset_sync u_bridge_host_rst (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (bridge_host_rst_n)
  );

  // core_rst_n seen on hclk, both edges synchronous
  sync_2ff #(.WIDTH(1)) u_core_up_sync (
    .clk   (hclk),
    .rst_n (host_rst_n),
    .d     (core_rst_n),
    .q     (core_up_synced)
  );

  assign core_up = test_mode ? core_rst_n : core_up_synced;
  assign core_ready = bridge_host_rst_n & core_up;

  // host side
  logic        req_valid;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        rsp_done;
  logic [31:0] rsp_rdata;
  logic        rsp_error;
  logic        bridge_busy;

  ahb_slave u_ahb (
    .hclk         (hclk),
    .hresetn      (host_rst_n),
    .core_ready   (core_ready),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .rsp_done     (rsp_done),
    .rsp_rdata    (rsp_rdata),
    .rsp_error    (rsp_error)
  );

  logic        reg_access;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  cdc_bridge u_cdc (
    .hclk      (hclk),
    .h_rst_n   (bridge_host_rst_n),
    .h_core_up (core_up),
    .core_clk  (core_clk),
    .c_rst_n   (bridge_core_rst_n),
    .h_start   (req_valid),
    .h_write   (req_write),
    .h_addr    (req_addr),
    .h_wdata   (req_wdata),
    .h_done    (rsp_done),
    .h_rdata   (rsp_rdata),
    .h_error   (rsp_error),
    .h_busy    (bridge_busy),
    .c_access  (reg_access),
    .c_write   (reg_write),
    .c_addr    (reg_addr),
    .c_wdata   (reg_wdata),
    .c_rdata   (reg_rdata),
    .c_error   (reg_error)
  );

  // interrupt to the fabric clock
  logic irq_core;

  sync_2ff #(.WIDTH(1)) u_irq_sync (
    .clk   (hclk),
    .rst_n (host_rst_n),
    .d     (irq_core),
    .q     (irq)
  );

  // front end
  logic         front_enable;
  logic         acc_allow;
  logic [191:0] xf_next;
  logic [191:0] xf_active;
  logic [7:0]   window_half;
  logic         frame_start_evt;
  logic         frame_end_evt;
  logic         armed;
  logic         s2_valid;
  logic         s2_frame_start;
  logic         s2_line_start;
  logic         s2_frame_end;
  logic         s2_acc;
  logic [63:0]  s2_pixels;
  logic [127:0] s2_u;
  logic [127:0] s2_v;

  pixel_frontend u_front (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_frame_start (pix_frame_start),
    .pix_line_start  (pix_line_start),
    .pix_frame_end   (pix_frame_end),
    .front_enable    (front_enable),
    .acc_allow       (acc_allow),
    .xf_next         (xf_next),
    .xf_active       (xf_active),
    .frame_start_evt (frame_start_evt),
    .frame_end_evt   (frame_end_evt),
    .armed           (armed),
    .s2_valid        (s2_valid),
    .s2_frame_start  (s2_frame_start),
    .s2_line_start   (s2_line_start),
    .s2_frame_end    (s2_frame_end),
    .s2_acc          (s2_acc),
    .s2_pixels       (s2_pixels),
    .s2_u            (s2_u),
    .s2_v            (s2_v)
  );

  // lanes
  logic [39:0] s3_site;
  logic [3:0]  s3_in_grid;
  logic [3:0]  s3_window;
  logic [19:0] s3_dq_u;
  logic [19:0] s3_dq_v;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    pixel_lane u_lane (
      .clk         (core_clk),
      .rst_n       (core_rst_sync_n),
      .window_half (window_half),
      .u           (s2_u[32*lane +: 32]),
      .v           (s2_v[32*lane +: 32]),
      .site        (s3_site[10*lane +: 10]),
      .in_grid     (s3_in_grid[lane]),
      .window      (s3_window[lane]),
      .dq_u        (s3_dq_u[5*lane +: 5]),
      .dq_v        (s3_dq_v[5*lane +: 5])
    );
  end

  // tag transport
  logic        s3_valid;
  logic        s3_frame_start;
  logic        s3_frame_end;
  logic        s3_acc;
  logic [63:0] s3_pixels;
  logic        s4_valid;
  logic        s4_frame_start;
  logic        s4_line_start;
  logic [63:0] s4_pixels;

  tag_pipe u_tags (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .s2_valid        (s2_valid),
    .s2_frame_start  (s2_frame_start),
    .s2_line_start   (s2_line_start),
    .s2_frame_end    (s2_frame_end),
    .s2_acc          (s2_acc),
    .s2_pixels       (s2_pixels),
    .s3_site         (s3_site),
    .s3_window       (s3_window),
    .s3_valid        (s3_valid),
    .s3_frame_start  (s3_frame_start),
    .s3_frame_end    (s3_frame_end),
    .s3_acc          (s3_acc),
    .s3_pixels       (s3_pixels),
    .s4_valid        (s4_valid),
    .s4_frame_start  (s4_frame_start),
    .s4_line_start   (s4_line_start),
    .s4_pixels       (s4_pixels),
    .tag_valid       (tag_valid),
    .tag_data        (tag_data),
    .tag_site        (tag_site),
    .tag_window      (tag_window),
    .tag_frame_start (tag_frame_start),
    .tag_line_start  (tag_line_start),
    .tag_frame_end   (tag_frame_end)
  );

  // accumulation
  logic        upd0_valid;
  logic [8:0]  upd0_addr;
  logic [17:0] upd0_s;
  logic [22:0] upd0_mx;
  logic [22:0] upd0_my;
  logic        upd1_valid;
  logic [8:0]  upd1_addr;
  logic [17:0] upd1_s;
  logic [22:0] upd1_mx;
  logic [22:0] upd1_my;
  logic        acc_frame_end;
  logic [2:0]  dropped;

  contribution_merge u_merge (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .s3_valid      (s3_valid),
    .s3_acc        (s3_acc),
    .s3_frame_end  (s3_frame_end),
    .s3_pixels     (s3_pixels),
    .s3_site       (s3_site),
    .s3_window     (s3_window),
    .s3_dq_u       (s3_dq_u),
    .s3_dq_v       (s3_dq_v),
    .upd0_valid    (upd0_valid),
    .upd0_addr     (upd0_addr),
    .upd0_s        (upd0_s),
    .upd0_mx       (upd0_mx),
    .upd0_my       (upd0_my),
    .upd1_valid    (upd1_valid),
    .upd1_addr     (upd1_addr),
    .upd1_s        (upd1_s),
    .upd1_mx       (upd1_mx),
    .upd1_my       (upd1_my),
    .acc_frame_end (acc_frame_end),
    .dropped       (dropped)
  );

  // memory test select
  logic        memtest;
  logic        mt_valid;
  logic        mt_write;
  logic [2:0]  mt_sel;
  logic [8:0]  mt_addr;
  logic [31:0] mt_wdata;
  logic [31:0] mt_rdata_bank0;
  logic [31:0] mt_rdata_bank1;
  logic [31:0] mt_rdata_tile;
  logic [31:0] mt_rdata_fft;
  logic        mt_valid_bank0;
  logic        mt_valid_bank1;
  logic        mt_valid_tile;
  logic        mt_valid_fft;

  assign mt_valid_bank0 = mt_valid & (mt_sel[2:1] == 2'd0);
  assign mt_valid_bank1 = mt_valid & (mt_sel[2:1] == 2'd1);
  assign mt_valid_tile  = mt_valid & (mt_sel == 3'd4);
  assign mt_valid_fft   = mt_valid & ((mt_sel == 3'd5) | (mt_sel == 3'd6));

  // site banks
  logic        clr0_valid;
  logic [8:0]  clr0_addr;
  logic        clr1_valid;
  logic [8:0]  clr1_addr;
  logic        rd0_valid;
  logic [63:0] rd0_data;
  logic        rd1_valid;
  logic [63:0] rd1_data;

  site_bank u_bank0 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .upd_valid  (upd0_valid),
    .upd_addr   (upd0_addr),
    .upd_s      (upd0_s),
    .upd_mx     (upd0_mx),
    .upd_my     (upd0_my),
    .clr_valid  (clr0_valid),
    .clr_addr   (clr0_addr),
    .rd_valid   (rd0_valid),
    .rd_data    (rd0_data),
    .mt_valid   (mt_valid_bank0),
    .mt_write   (mt_write),
    .mt_hi      (mt_sel[0]),
    .mt_addr    (mt_addr),
    .mt_wdata   (mt_wdata),
    .mt_rdata   (mt_rdata_bank0)
  );

  site_bank u_bank1 (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .upd_valid  (upd1_valid),
    .upd_addr   (upd1_addr),
    .upd_s      (upd1_s),
    .upd_mx     (upd1_mx),
    .upd_my     (upd1_my),
    .clr_valid  (clr1_valid),
    .clr_addr   (clr1_addr),
    .rd_valid   (rd1_valid),
    .rd_data    (rd1_data),
    .mt_valid   (mt_valid_bank1),
    .mt_write   (mt_write),
    .mt_hi      (mt_sel[0]),
    .mt_addr    (mt_addr),
    .mt_wdata   (mt_wdata),
    .mt_rdata   (mt_rdata_bank1)
  );

  // fit scan lanes
  logic                    scan_start;
  logic                    scan_accumulate;
  logic [23:0]             threshold;
  logic                    engine_abort;
  logic [SCAN_LANES-1:0]   lane_request;
  logic [SCAN_LANES-1:0]   lane_done;
  logic [SCAN_LANES-1:0]   lane_clr0_valid;
  logic [SCAN_LANES-1:0]   lane_clr1_valid;
  logic [9*SCAN_LANES-1:0] lane_clr0_addr;
  logic [9*SCAN_LANES-1:0] lane_clr1_addr;
  logic [11*SCAN_LANES-1:0] lane_sat_count;
  logic [48*SCAN_LANES-1:0] n00;
  logic [48*SCAN_LANES-1:0] n01;
  logic [48*SCAN_LANES-1:0] n02;
  logic [48*SCAN_LANES-1:0] n11;
  logic [48*SCAN_LANES-1:0] n12;
  logic [48*SCAN_LANES-1:0] n22;
  logic [40*SCAN_LANES-1:0] bx0;
  logic [40*SCAN_LANES-1:0] bx1;
  logic [40*SCAN_LANES-1:0] bx2;
  logic [40*SCAN_LANES-1:0] by0;
  logic [40*SCAN_LANES-1:0] by1;
  logic [40*SCAN_LANES-1:0] by2;
  logic [SCAN_LANES-1:0]   scan_clk;

  for (genvar lane = 0; lane < SCAN_LANES; lane++) begin : g_scan
    clock_gate u_cg (
      .clk         (core_clk),
      .enable      (scan_start | lane_request[lane]),
      .test_enable (scan_en),
      .gated_clk   (scan_clk[lane])
    );

    fit_scan #(.LANE(lane), .SCAN_LANES(SCAN_LANES)) u_scan (
      .clk           (scan_clk[lane]),
      .rst_n         (core_rst_sync_n),
      .start         (scan_start),
      .abort         (engine_abort),
      .accumulate    (scan_accumulate),
      .threshold     (threshold),
      .clock_request (lane_request[lane]),
      .busy          (),
      .done          (lane_done[lane]),
      .clr0_valid    (lane_clr0_valid[lane]),
      .clr0_addr     (lane_clr0_addr[9*lane +: 9]),
      .rd0_valid     (rd0_valid),
      .rd0_data      (rd0_data),
      .clr1_valid    (lane_clr1_valid[lane]),
      .clr1_addr     (lane_clr1_addr[9*lane +: 9]),
      .rd1_valid     (rd1_valid),
      .rd1_data      (rd1_data),
      .n00           (n00[48*lane +: 48]),
      .n01           (n01[48*lane +: 48]),
      .n02           (n02[48*lane +: 48]),
      .n11           (n11[48*lane +: 48]),
      .n12           (n12[48*lane +: 48]),
      .n22           (n22[48*lane +: 48]),
      .bx0           (bx0[40*lane +: 40]),
      .bx1           (bx1[40*lane +: 40]),
      .bx2           (bx2[40*lane +: 40]),
      .by0           (by0[40*lane +: 40]),
      .by1           (by1[40*lane +: 40]),
      .by2           (by2[40*lane +: 40]),
      .sat_count     (lane_sat_count[11*lane +: 11])
    );
  end

  // unused lane ports drive zero, so an OR merges the lanes
  logic [8:0]  clr0_addr_any;
  logic [8:0]  clr1_addr_any;
  logic [10:0] sat_count;
  logic        scan_done;
  logic [SCAN_LANES-1:0] lane_finished;

  always_comb begin
    clr0_addr_any = '0;
    clr1_addr_any = '0;
    sat_count = '0;
    for (int lane = 0; lane < SCAN_LANES; lane++) begin
      clr0_addr_any = clr0_addr_any | lane_clr0_addr[9*lane +: 9];
      clr1_addr_any = clr1_addr_any | lane_clr1_addr[9*lane +: 9];
      sat_count = sat_count + lane_sat_count[11*lane +: 11];
    end
  end

  assign clr0_valid = |lane_clr0_valid;
  assign clr1_valid = |lane_clr1_valid;
  assign clr0_addr  = clr0_addr_any;
  assign clr1_addr  = clr1_addr_any;

  // hold a lane's done until the last lane finishes, so lanes that end apart cannot leave the
  // sequencer waiting in SCAN
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      lane_finished <= '0;
    end else if (scan_done || engine_abort) begin
      lane_finished <= '0;
    end else begin
      lane_finished <= lane_finished | lane_done;
    end
  end

  assign scan_done = &(lane_done | lane_finished);

  // solver
  logic         solver_start;
  logic         solver_base_load;
  logic [15:0]  gain;
  logic         solver_request;
  logic         solver_busy;
  logic         solver_done;
  logic         solver_ok;
  logic         solver_singular;
  logic         solver_range;
  logic [191:0] solver_xf;
  logic [191:0] solver_step;
  logic         solver_clk;

  clock_gate u_cg_solver (
    .clk         (core_clk),
    .enable      (solver_start | solver_base_load | solver_request),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  fit_solver #(.SCAN_LANES(SCAN_LANES)) u_solver (
    .clk           (solver_clk),
    .rst_n         (core_rst_sync_n),
    .start         (solver_start),
    .abort         (engine_abort),
    .base_load     (solver_base_load),
    .base_xf       (xf_active),
    .gain          (gain),
    .n00           (n00),
    .n01           (n01),
    .n02           (n02),
    .n11           (n11),
    .n12           (n12),
    .n22           (n22),
    .bx0           (bx0),
    .bx1           (bx1),
    .bx2           (bx2),
    .by0           (by0),
    .by1           (by1),
    .by2           (by2),
    .clock_request (solver_request),
    .busy          (solver_busy),
    .done          (solver_done),
    .ok            (solver_ok),
    .singular      (solver_singular),
    .range_error   (solver_range),
    .result_xf     (solver_xf),
    .step          (solver_step)
  );

  // tile capture
  logic        tile_arm;
  logic [11:0] tile_x;
  logic [11:0] tile_y;
  logic        tile_busy;
  logic        tile_done;
  logic        tb_rd_en;
  logic [8:0]  tb_rd_addr;
  logic [31:0] tb_rd_data;

  tile_capture u_tile (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .arm            (tile_arm),
    .abort          (engine_abort),
    .origin_x       (tile_x),
    .origin_y       (tile_y),
    .s4_valid       (s4_valid),
    .s4_frame_start (s4_frame_start),
    .s4_line_start  (s4_line_start),
    .s4_pixels      (s4_pixels),
    .armed_or_busy  (tile_busy),
    .done           (tile_done),
    .tb_rd_en       (tb_rd_en),
    .tb_rd_addr     (tb_rd_addr),
    .tb_rd_data     (tb_rd_data),
    .mt_valid       (mt_valid_tile),
    .mt_write       (mt_write),
    .mt_addr        (mt_addr),
    .mt_wdata       (mt_wdata),
    .mt_rdata       (mt_rdata_tile)
  );

  // tile fft
  logic        fft_start;
  logic        fft_request;
  logic        fft_busy;
  logic        fft_done;
  logic [15:0] fft_cycles;
  logic        pk_rd_en;
  logic [8:0]  pk_rd_word;
  logic        pk_rd_valid;
  logic [31:0] pk_rd_data0;
  logic [31:0] pk_rd_data1;
  logic        fft_clk;

  clock_gate u_cg_fft (
    .clk         (core_clk),
    .enable      (fft_start | engine_abort | fft_request | memtest),
    .test_enable (scan_en),
    .gated_clk   (fft_clk)
  );

  tile_fft u_fft (
    .clk           (fft_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .start         (fft_start),
    .abort         (engine_abort),
    .clock_request (fft_request),
    .busy          (fft_busy),
    .done          (fft_done),
    .cycles        (fft_cycles),
    .tb_rd_en      (tb_rd_en),
    .tb_rd_addr    (tb_rd_addr),
    .tb_rd_data    (tb_rd_data),
    .pk_rd_en      (pk_rd_en),
    .pk_rd_word    (pk_rd_word),
    .pk_rd_valid   (pk_rd_valid),
    .pk_rd_data0   (pk_rd_data0),
    .pk_rd_data1   (pk_rd_data1),
    .mt_valid      (mt_valid_fft),
    .mt_write      (mt_write),
    .mt_bank       (mt_sel == 3'd6),
    .mt_addr       (mt_addr),
    .mt_wdata      (mt_wdata),
    .mt_rdata      (mt_rdata_fft)
  );

  // peak search
  logic         peak_start;
  logic [191:0] peak_xf;
  logic [11:0]  slip_tol;
  logic [4:0]   peak_radius;
  logic         peak_request;
  logic         peak_busy;
  logic         peak_done;
  logic         slip;
  logic [31:0]  peak0;
  logic [31:0]  peak1;
  logic [31:0]  peak0_nb_u;
  logic [31:0]  peak0_nb_v;
  logic [31:0]  peak1_nb_u;
  logic [31:0]  peak1_nb_v;
  logic [31:0]  pairing;
  logic         peak_clk;

  clock_gate u_cg_peak (
    .clk         (core_clk),
    .enable      (peak_start | engine_abort | peak_request),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  peak_search u_peak (
    .clk           (peak_clk),
    .rst_n         (core_rst_sync_n),
    .start         (peak_start),
    .abort         (engine_abort),
    .xf            (peak_xf),
    .slip_tol      (slip_tol),
    .radius        (peak_radius),
    .clock_request (peak_request),
    .busy          (peak_busy),
    .done          (peak_done),
    .pk_rd_en      (pk_rd_en),
    .pk_rd_word    (pk_rd_word),
    .pk_rd_valid   (pk_rd_valid),
    .pk_rd_data0   (pk_rd_data0),
    .pk_rd_data1   (pk_rd_data1),
    .peak0         (peak0),
    .peak1         (peak1),
    .peak0_nb_u    (peak0_nb_u),
    .peak0_nb_v    (peak0_nb_v),
    .peak1_nb_u    (peak1_nb_u),
    .peak1_nb_v    (peak1_nb_v),
    .pairing       (pairing),
    .slip          (slip)
  );

  // control and registers
  register_file #(.SCAN_LANES(SCAN_LANES)) u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .c_access         (reg_access),
    .c_write          (reg_write),
    .c_addr           (reg_addr),
    .c_wdata          (reg_wdata),
    .c_rdata          (reg_rdata),
    .c_error          (reg_error),
    .front_enable     (front_enable),
    .acc_allow        (acc_allow),
    .xf_next          (xf_next),
    .window_half      (window_half),
    .xf_active        (xf_active),
    .frame_start_evt  (frame_start_evt),
    .frame_end_evt    (frame_end_evt),
    .armed            (armed),
    .acc_frame_end    (acc_frame_end),
    .dropped          (dropped),
    .scan_start       (scan_start),
    .scan_accumulate  (scan_accumulate),
    .threshold        (threshold),
    .scan_done        (scan_done),
    .sat_count        (sat_count),
    .solver_start     (solver_start),
    .solver_base_load (solver_base_load),
    .gain             (gain),
    .solver_busy      (solver_busy),
    .solver_done      (solver_done),
    .solver_ok        (solver_ok),
    .solver_singular  (solver_singular),
    .solver_range     (solver_range),
    .solver_xf        (solver_xf),
    .solver_step      (solver_step),
    .tile_arm         (tile_arm),
    .tile_x           (tile_x),
    .tile_y           (tile_y),
    .tile_busy        (tile_busy),
    .tile_done        (tile_done),
    .fft_start        (fft_start),
    .engine_abort     (engine_abort),
    .fft_busy         (fft_busy),
    .fft_done         (fft_done),
    .fft_cycles       (fft_cycles),
    .peak_start       (peak_start),
    .peak_xf          (peak_xf),
    .slip_tol         (slip_tol),
    .peak_radius      (peak_radius),
    .peak_busy        (peak_busy),
    .peak_done        (peak_done),
    .slip             (slip),
    .peak0            (peak0),
    .peak1            (peak1),
    .peak0_nb_u       (peak0_nb_u),
    .peak0_nb_v       (peak0_nb_v),
    .peak1_nb_u       (peak1_nb_u),
    .peak1_nb_v       (peak1_nb_v),
    .pairing          (pairing),
    .memtest          (memtest),
    .mt_valid         (mt_valid),
    .mt_write         (mt_write),
    .mt_sel           (mt_sel),
    .mt_addr          (mt_addr),
    .mt_wdata         (mt_wdata),
    .mt_rdata_bank0   (mt_rdata_bank0),
    .mt_rdata_bank1   (mt_rdata_bank1),
    .mt_rdata_tile    (mt_rdata_tile),
    .mt_rdata_fft     (mt_rdata_fft),
    .irq_core         (irq_core)
  );

endmodule
