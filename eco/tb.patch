diff -ruN a/tb/carina_lrt_tb.sv b/tb/carina_lrt_tb.sv
--- a/tb/carina_lrt_tb.sv	2026-12-24 09:23:01.770784167 +0000
+++ b/tb/carina_lrt_tb.sv	2026-12-24 14:39:14.442814721 +0000
@@ -1221,6 +1221,221 @@
     commit_sequence("fit_edges", 32'h0, frames);
   endtask
 
+  // blanking sweep
+  typedef enum {BLANK_OVERRUN, BLANK_LATE, BLANK_APPLIED} blank_outcome_t;
+
+  function automatic int scan_end();
+    return lanes == 2 ? 531 : 1043;
+  endfunction
+
+  // the model's rule for a frame start blank cycles after the frame end of an accumulated frame
+  function automatic blank_outcome_t blank_outcome(input int blank);
+    if (blank <= scan_end()) return BLANK_OVERRUN;
+    if (blank <= fit_reference) return BLANK_LATE;
+    return BLANK_APPLIED;
+  endfunction
+
+  function automatic logic [191:0] sweep_host_xf();
+    logic [191:0] xf;
+    xf = header_xf(9);
+    xf[159:128] = xf[159:128] + 32'h4_0000;
+    xf[191:160] = xf[191:160] - 32'h2_0000;
+    return xf;
+  endfunction
+
+  task automatic wait_engine_idle(input string what);
+    wait_status_clear(ST_SCANNING, 200, {what, ": SCANNING"});
+    wait_status_clear(ST_SOLVING, 200, {what, ": SOLVING"});
+  endtask
+
+  // Frame A repeats frame 0 of fit_edges, so its fit takes fit_reference cycles and gives that frame's
+  // result. Frame B follows after blank cycles and is one line, whose fit is singular and stages
+  // nothing. With commit set, the host commits another transform during A. Frame C then shows what
+  // the next frame start loads.
+  task automatic blanking_step(input int blank, input bit commit);
+    logic [191:0] start_xf;
+    logic [191:0] fitted;
+    logic [191:0] host_xf;
+    logic [191:0] b_xf;
+    logic [191:0] c_xf;
+    logic [31:0] late;
+    logic [31:0] overrun;
+    logic [31:0] discard;
+    logic [31:0] frames;
+    logic [31:0] status;
+    logic [31:0] word;
+    logic [31:0] expected;
+    blank_outcome_t outcome;
+    string what;
+    int width;
+    bit staged;
+
+    start_xf = header_xf(9);
+    fitted = rec_xf(1, 8);
+    host_xf = sweep_host_xf();
+    width = int'(seq_mem[1]);
+    outcome = blank_outcome(blank);
+    staged = !commit && outcome != BLANK_APPLIED;
+    b_xf = commit ? host_xf : outcome == BLANK_APPLIED ? fitted : start_xf;
+    c_xf = staged ? fitted : b_xf;
+    what = $sformatf("blanking %0d %s", blank, commit ? "with a commit" : "without a commit");
+
+    read_reg(LATE_COUNT, late);
+    read_reg(OVERRUN_COUNT, overrun);
+    read_reg(DISCARD_COUNT, discard);
+    read_reg(FRAME_COUNT, frames);
+    write_reg(IRQ_STATUS, 32'hFF);
+    write_xf(SHADOW_A, start_xf);
+    write_reg(COMMIT, 32'h1);
+
+    fork
+      begin
+        send_frame(0, width, int'(seq_mem[2]), start_xf, 1'b1, blank);
+        send_frame(0, width, 1, b_xf, 1'b1, 2);
+      end
+      if (commit) begin
+        core_wait(100);
+        write_xf(SHADOW_A, host_xf);
+        write_reg(COMMIT, 32'h1);
+      end
+    join
+    core_wait(scan_end());
+    wait_engine_idle(what);
+
+    // counts, status and interrupts once both fits have ended
+    check_reg(LATE_COUNT, late + 32'(outcome == BLANK_LATE), {what, ": LATE_COUNT"});
+    check_reg(OVERRUN_COUNT, overrun + 32'(outcome == BLANK_OVERRUN), {what, ": OVERRUN_COUNT"});
+    check_reg(DISCARD_COUNT, discard + 32'(commit), {what, ": DISCARD_COUNT"});
+    check_reg(FRAME_COUNT, frames + 32'd2, {what, ": FRAME_COUNT"});
+    read_reg(STATUS, status);
+    expected = {22'd0, outcome == BLANK_OVERRUN ? 3'b001 : 3'b010, staged, 6'b000001};
+    expect_word({what, ": STATUS"}, status & 32'h3EF, expected);
+    read_reg(IRQ_STATUS, word);
+    expected = {25'd0, commit, outcome == BLANK_LATE, outcome == BLANK_OVERRUN, 2'b00, outcome != BLANK_OVERRUN, 1'b1};
+    expect_word({what, ": IRQ_STATUS"}, word & 32'h73, expected);
+    if (outcome == BLANK_OVERRUN)
+      check_reg(FIT_CYCLES, 32'(fit_reference), {what, ": FIT_CYCLES of frame A"});
+    check_xf(ACTIVE_A, b_xf, {what, ": frame B active"});
+
+    send_frame(0, 4, 1, c_xf, 1'b1, 2);
+    check_xf(ACTIVE_A, c_xf, {what, ": frame C active"});
+    read_reg(STATUS, status);
+    if (status[ST_STAGED] || status[ST_COMMIT])
+      fail($sformatf("%s: STATUS %08h after frame C", what, status));
+    core_wait(scan_end());
+    wait_engine_idle(what);
+    $display("blanking: SCAN_LANES %0d, frame B starts %0d cycles after the frame end, commit %0b, %s, STATUS %08h",
+             lanes, blank, commit, outcome.name(), status);
+  endtask
+
+  // Boundaries of the blanking table: the lowest blanking, the scan end and the fit time, each with
+  // the cycles beside it.
+  task automatic blanking_sweep();
+    int blanks [8];
+    int scan;
+    scan = scan_end();
+    blanks = '{1, scan - 1, scan, scan + 1, fit_reference - 1, fit_reference, fit_reference + 1, fit_reference + 2};
+    core_reset_pulse();
+    window_half = seq_mem[3][7:0];
+    write_reg(WINDOW, seq_mem[3]);
+    write_reg(OCC_THRESHOLD, seq_mem[4]);
+    write_reg(GAIN, seq_mem[5]);
+    write_reg(CTRL, seq_mem[6]);
+    foreach (blanks[n])
+      for (int commit = 0; commit < 2; commit++)
+        blanking_step(blanks[n], commit != 0);
+  endtask
+
+  // Frame starts of one group in every cycle from early in a clearing pass. The front end arms at the
+  // first one after the pass and loads the commit, and the ones before are neither tagged nor counted.
+  // TRACK stays off, because the frame start on the edge that ends the pass arms the front end but
+  // takes its accumulate permission from the cycle before, which the specification leaves open.
+  task automatic clearing_train();
+    logic [191:0] xf;
+    logic [63:0] data;
+    logic [39:0] sites;
+    logic [3:0] windows;
+    logic [31:0] frames;
+    logic [31:0] overrun;
+    logic [31:0] late;
+    logic [31:0] status;
+    longint first_sent;
+    longint last_sent;
+    longint first_tag;
+    longint last_tag;
+    int tag_count;
+    bit sending;
+
+    xf = sweep_host_xf();
+    for (int k = 0; k < 4; k++) begin
+      logic [9:0] site;
+      logic window;
+      expect_lane(xf, k, 0, window_half, site, window);
+      sites[10 * k +: 10] = site;
+      windows[k] = window;
+      data[16 * k +: 16] = image_mem[k];
+    end
+    read_reg(FRAME_COUNT, frames);
+    read_reg(OVERRUN_COUNT, overrun);
+    read_reg(LATE_COUNT, late);
+    write_reg(CTRL, MEMTEST);
+    write_xf(SHADOW_A, xf);
+    write_reg(COMMIT, 32'h1);
+    write_reg(CTRL, APPLY);
+
+    tag_checking = 1'b0;
+    first_tag = -1;
+    last_tag = -1;
+    tag_count = 0;
+    sending = 1'b1;
+    fork
+      begin
+        first_sent = core_cycle + 1;
+        while (tag_count < 100 && core_cycle < first_sent + 4000) begin
+          core_step();
+          pix_valid = 1'b1;
+          pix_data = data;
+          pix_frame_start = 1'b1;
+          pix_line_start = 1'b1;
+          pix_frame_end = 1'b1;
+          last_sent = core_cycle;
+        end
+        idle_pixels(1);
+        sending = 1'b0;
+      end
+      while (sending || core_cycle <= last_sent + 5) begin
+        core_step();
+        if (tag_valid !== 1'b0) begin
+          if (tag_valid !== 1'b1 || tag_data !== data || tag_site !== sites || tag_window !== windows ||
+              {tag_frame_start, tag_line_start, tag_frame_end} !== 3'b111)
+            fail($sformatf("clearing train: tag %b %016h %010h %h %b%b%b, expected %016h %010h %h 111", tag_valid,
+                           tag_data, tag_site, tag_window, tag_frame_start, tag_line_start, tag_frame_end,
+                           data, sites, windows));
+          if (first_tag < 0) first_tag = core_cycle - 5;
+          else if (core_cycle - 5 != last_tag + 1)
+            fail($sformatf("clearing train: the group of cycle %0d is not tagged", last_tag + 1));
+          last_tag = core_cycle - 5;
+          tag_count++;
+        end
+      end
+    join
+    tag_checking = 1'b1;
+
+    if (first_tag <= first_sent)
+      fail($sformatf("clearing train: the first group, of cycle %0d, is tagged", first_sent));
+    if (last_tag != last_sent)
+      fail($sformatf("clearing train: the last group, of cycle %0d, is not tagged", last_sent));
+    check_reg(FRAME_COUNT, frames + 32'(tag_count), "clearing train: FRAME_COUNT");
+    check_reg(OVERRUN_COUNT, overrun, "clearing train: OVERRUN_COUNT");
+    check_reg(LATE_COUNT, late, "clearing train: LATE_COUNT");
+    read_reg(STATUS, status);
+    if (status[5:0] !== 6'b000001)
+      fail($sformatf("clearing train: STATUS %08h", status));
+    check_xf(ACTIVE_A, xf, "clearing train: active");
+    $display("registers: SCAN_LANES %0d, clearing train of %0d frame starts, the first %0d not armed",
+             lanes, int'(last_sent - first_sent + 1), int'(first_tag - first_sent));
+  endtask
+
   task automatic test_saturate();
     logic [31:0] word;
     run_sequence("saturate");
@@ -1435,6 +1650,12 @@
     // frame starts at the fit time and one and two cycles after it
     core_reset_pulse();
     fit_edges();
+
+    // blankings across the edges of overrun, late and applied, with and without a commit
+    blanking_sweep();
+
+    // frame starts through a clearing pass
+    clearing_train();
   endtask
 
   // resets
@@ -1653,8 +1874,13 @@
   endtask
 
   // A read of GAIN takes a short pulse 3 ns after hclk edge number edges, where the edge that samples
-  // its address phase is number 2. The read must then hang until a reset of the chosen kind ends it.
-  task automatic short_reset_in_transfer(input int edges, input bit host, input string what);
+  // its address phase is number 2. A read whose request was up at the pulse must hang until a reset
+  // of the chosen kind ends it. With served set, the request may also rise after the pulse, and the
+  // read is then served like any other with GAIN's reset value.
+  int short_reset_served = 0;
+
+  task automatic short_reset_in_transfer(input int edges, input bit host, input string what,
+                                         input bit served = 1'b0);
     logic [31:0] rdata;
     bit error;
     int ended;
@@ -1670,7 +1896,7 @@
           host_step();
           if (ahb_readyout !== 1'b0) ended = n;
         end
-        if (ended != 0)
+        if (ended != 0 && (!served || ahb_resp !== 1'b0 || ahb_rdata !== 32'h2000))
           fail($sformatf("read %s ends on hclk edge %0d after a %0d ns core reset %0d ns into its data phase, response %0b, data %08h",
                          what, ended, SHORT_RESET_NS, 20 * (edges - 2) + 3, ahb_resp, ahb_rdata));
 
@@ -1702,7 +1928,15 @@
       end
     join
     if (ended != 0) begin
+      if (served && (error || rdata !== 32'h2000 || ahb_waits < 4 || ahb_waits > 6))
+        fail($sformatf("read %s served after a short core reset with %0d wait states, response %0b, data %08h",
+                       what, ahb_waits, error, rdata));
+      short_reset_served++;
+      $display("short_core_reset: read %s, %0d ns core reset %0d ns into the data phase, served on hclk edge %0d with %0d wait states and %08h",
+               what, SHORT_RESET_NS, 20 * (edges - 2) + 3, ended, ahb_waits, rdata);
       wait_ready("after a short core reset");
+      check_reg(GAIN, 32'h2000, "GAIN after a short core reset");
+      check_reg(CTRL, 32'h0, "CTRL after a short core reset");
       return;
     end
     if (host) begin
@@ -1760,12 +1994,14 @@
     // A read that directly follows a write, from each rising edge of the locked hclk pattern. Its
     // request can wait for the write's acknowledge to fall, so the pulse may end before it rises.
     hclk_locked = 1'b1;
+    short_reset_served = 0;
     foreach (rises[n]) begin
       short_reset_program(xf);
       do host_step(); while (hclk_rise_slot != rises[n]);
       write_reg(GAIN, 32'h1357);
-      short_reset_in_transfer(2, 1'b0, $sformatf("after a write from hclk slot %0d", rises[n]));
+      short_reset_in_transfer(2, 1'b0, $sformatf("after a write from hclk slot %0d", rises[n]), 1'b1);
     end
+    if (short_reset_served == 0) fail("no read after a write raised its request after the short core reset");
 
     short_reset_program(xf);
     send_frame(0, width, height, xf, 1'b1, 50);
