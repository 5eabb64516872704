diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -33,7 +33,8 @@
   input  logic        bridge_done,
   input  logic        bridge_error,
   input  logic [31:0] bridge_rdata,
-  input  logic        running_fell
+  input  logic        running_fell,
+  input  logic        frame_ended
 );
 
   // ----------------------------------------------------------------------
@@ -43,7 +44,7 @@
   localparam logic [11:0] ID_WORD         = 12'h000;
   localparam logic [11:0] IRQ_STATUS_WORD = 12'h008;
   localparam logic [11:0] IRQ_ENABLE_WORD = 12'h009;
-  localparam logic [31:0] ID_VALUE        = 32'h5653_4401;
+  localparam logic [31:0] ID_VALUE        = 32'h5653_4402;
 
   localparam logic [1:0]  OKAY            = 2'b00;
   localparam logic [1:0]  SLVERR          = 2'b10;
@@ -84,7 +85,10 @@
   logic [31:0] local_rdata;
   logic        irq_done;
   logic        irq_enable;
+  logic        irq_frame;
+  logic        irq_frame_enable;
   logic        done_clear;
+  logic        frame_clear;
   logic        enable_write;
 
   assign idle           = !(write_ready || read_ready || bridge_pending || (axi_bvalid && !axi_bready) || (axi_rvalid && !axi_rready));
@@ -168,8 +172,8 @@
   always_comb begin
     case (axi_araddr)
       ID_WORD:         local_rdata = ID_VALUE;
-      IRQ_STATUS_WORD: local_rdata = {31'd0, irq_done};
-      IRQ_ENABLE_WORD: local_rdata = {31'd0, irq_enable};
+      IRQ_STATUS_WORD: local_rdata = {30'd0, irq_frame, irq_done};
+      IRQ_ENABLE_WORD: local_rdata = {30'd0, irq_frame_enable, irq_enable};
       default:         local_rdata = 32'd0;
     endcase
   end
@@ -177,20 +181,25 @@
   // Local writes act when the write is selected, one cycle ahead of its
   // handshake, because the master must hold a transfer until it is taken.
   assign done_clear   = write_accept && axi_awaddr == IRQ_STATUS_WORD && axi_wstrb[0] && axi_wdata[0];
+  assign frame_clear  = write_accept && axi_awaddr == IRQ_STATUS_WORD && axi_wstrb[0] && axi_wdata[1];
   assign enable_write = write_accept && axi_awaddr == IRQ_ENABLE_WORD && axi_wstrb[0];
 
   // interrupt status, enable and output
   always_ff @(posedge aclk or negedge aclk_reset_n) begin
     if (!aclk_reset_n) begin
-      irq_done   <= 1'b0;
-      irq_enable <= 1'b0;
-      irq        <= 1'b0;
+      irq_done         <= 1'b0;
+      irq_enable       <= 1'b0;
+      irq_frame        <= 1'b0;
+      irq_frame_enable <= 1'b0;
+      irq              <= 1'b0;
     end else begin
-      irq_done <= running_fell || (irq_done && !done_clear);
+      irq_done  <= running_fell || (irq_done && !done_clear);
+      irq_frame <= frame_ended || (irq_frame && !frame_clear);
       if (enable_write) begin
-        irq_enable <= axi_wdata[0];
+        irq_enable       <= axi_wdata[0];
+        irq_frame_enable <= axi_wdata[1];
       end
-      irq <= irq_done && irq_enable;
+      irq <= (irq_done && irq_enable) || (irq_frame && irq_frame_enable);
     end
   end
 
diff -ruN a/rtl/mem_bridge.sv b/rtl/mem_bridge.sv
--- a/rtl/mem_bridge.sv
+++ b/rtl/mem_bridge.sv
@@ -18,6 +18,8 @@
   output logic        bridge_error,
   output logic [31:0] bridge_rdata,
   output logic        running_fell,
+  input  logic        frame_end,
+  output logic        frame_ended,
   output logic [15:0] beam,
   output logic [8:0]  max_active,
   output logic [3:0]  bin_shift,
@@ -115,6 +117,19 @@
 
   assign running_fell = running_seen && !running_status;
 
+  // The frame end crosses as a toggle. The copy has no reset, so that it
+  // follows the toggle through an aclk reset and leaves no stale
+  // difference behind.
+  logic        frame_toggle;
+  logic        frame_armed;
+  logic        frame_seen;
+
+  always_ff @(posedge aclk) begin
+    frame_seen <= frame_toggle;
+  end
+
+  assign frame_ended = frame_armed && frame_seen != frame_toggle;
+
   // ----------------------------------------------------------------------
   // Decode, clk side
   // ----------------------------------------------------------------------
@@ -184,6 +199,22 @@
     end
   end
 
+  // Frame end toggle
+  // The toggle clears only once clk_ready is low, one cycle into a
+  // reset, so that a frame end just before the reset still reaches aclk.
+  // frame_armed masks the clear itself on the aclk side.
+  always_ff @(posedge clk) begin
+    if (!clk_ready) begin
+      frame_toggle <= 1'b0;
+    end else if (frame_end) begin
+      frame_toggle <= !frame_toggle;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    frame_armed <= clk_ready;
+  end
+
   // window command, held under window_valid
   always_ff @(posedge clk) begin
     if (accept) begin
diff -ruN a/rtl/vsd.sv b/rtl/vsd.sv
--- a/rtl/vsd.sv
+++ b/rtl/vsd.sv
@@ -80,6 +80,8 @@
   logic        bridge_error;
   logic [31:0] bridge_rdata;
   logic        running_fell;
+  logic        frame_ended;
+  logic        frame_end;
   logic [15:0] beam;
   logic [8:0]  max_active;
   logic [3:0]  bin_shift;
@@ -130,7 +132,8 @@
     .bridge_done    (bridge_done),
     .bridge_error   (bridge_error),
     .bridge_rdata   (bridge_rdata),
-    .running_fell   (running_fell)
+    .running_fell   (running_fell),
+    .frame_ended    (frame_ended)
   );
 
   mem_bridge u_mem_bridge (
@@ -149,6 +152,8 @@
     .bridge_error   (bridge_error),
     .bridge_rdata   (bridge_rdata),
     .running_fell   (running_fell),
+    .frame_end      (frame_end),
+    .frame_ended    (frame_ended),
     .beam           (beam),
     .max_active     (max_active),
     .bin_shift      (bin_shift),
@@ -191,7 +196,6 @@
   logic        fanout_busy;
   logic        pipeline_busy;
   logic        word_end_pending;
-  logic        frame_end;
   logic [15:0] frame_best;
 
   frame_control u_frame_control (
diff -ruN a/tb/four_state_tb.sv b/tb/four_state_tb.sv
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -13,7 +13,7 @@
   localparam int  AXI_TIMEOUT  = 64;
   localparam int  REPORT_LIMIT = 20;
 
-  localparam logic [31:0] ID_VALUE = 32'h5653_4401;
+  localparam logic [31:0] ID_VALUE = 32'h5653_4402;
   localparam logic [1:0]  OKAY     = 2'b00;
 
   // ======================================================================
diff -ruN a/tb/vsd_tb.sv b/tb/vsd_tb.sv
--- a/tb/vsd_tb.sv
+++ b/tb/vsd_tb.sv
@@ -18,6 +18,7 @@
   localparam int AXI_TIMEOUT     = 4000;
   localparam int WAIT_TIMEOUT    = 40000;
   localparam int ERROR_LIMIT     = 20;
+  localparam int IRQ_TRACE       = 1024;
 
   localparam int WORKLOAD_FRAMES = 32;
 
@@ -35,7 +36,7 @@
   localparam logic [13:0] FANOUT_BASE     = 14'h2000;
   localparam logic [13:0] BACKPTR_BASE    = 14'h3000;
 
-  localparam logic [31:0] ID_VALUE        = 32'h5653_4401;
+  localparam logic [31:0] ID_VALUE        = 32'h5653_4402;
   localparam logic [31:0] BEAM_RESET      = 32'h0000_0400;
   localparam logic [31:0] PRUNE_RESET     = 32'h0006_0100;
   localparam logic [31:0] BEAM_MASK       = 32'h0000_FFFF;
@@ -45,6 +46,8 @@
   localparam logic [31:0] CONTROL_STOP    = 32'h2;
   localparam logic [31:0] STATUS_RUNNING  = 32'h1;
   localparam logic [31:0] STATUS_STOPPING = 32'h3;
+  localparam logic [31:0] IRQ_DONE        = 32'h1;
+  localparam logic [31:0] IRQ_FRAME       = 32'h2;
 
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -372,6 +375,23 @@
   end
 
   // ====================================================================
+  // irq trace
+  // ====================================================================
+
+  int   clk_edges = 0;
+  logic irq_trace [IRQ_TRACE];
+
+  // irq just after each rising clk edge, by edge number
+  initial begin
+    forever begin
+      @(posedge clk);
+      clk_edges++;
+      #(skew_ns / 2.0);
+      irq_trace[clk_edges % IRQ_TRACE] = irq;
+    end
+  end
+
+  // ====================================================================
   // Waiting
   // ====================================================================
 
@@ -387,6 +407,27 @@
     #(skew_ns);
   endtask
 
+  // Called away from a clk edge, returns just after edge `number`.
+  task automatic wait_clk_edge(input int number);
+    if (number <= clk_edges)
+      report_error($sformatf("clk edge %0d had passed at edge %0d", number, clk_edges));
+    repeat (number - clk_edges)
+      @(posedge clk);
+    #(skew_ns);
+  endtask
+
+  task automatic wait_irq(input string situation);
+    int waited;
+
+    waited = 0;
+    while (irq !== 1'b1) begin
+      aclk_cycles(1);
+      waited++;
+      if (waited > WAIT_TIMEOUT / 2)
+        fatal($sformatf("no irq %s after %0d aclk cycles", situation, waited));
+    end
+  endtask
+
   task automatic wait_beats(input int count);
     int waited;
 
@@ -425,6 +466,9 @@
   realtime stop_response_time;
   bit      irq_enabled = 1'b0;
 
+  // IRQ_STATUS.frame as the bench expects it away from frame ends
+  bit      frame_status = 1'b0;
+
   task automatic read_status(output logic [31:0] status);
     read_register(ADDR_STATUS, status);
     if ((status & ~STATUS_STOPPING) != '0 || status == 32'h2)
@@ -477,12 +521,38 @@
       report_error($sformatf("irq %b %s", irq, situation));
   endtask
 
+  function automatic logic [31:0] irq_status(input bit done);
+    return {30'd0, frame_status, done};
+  endfunction
+
+  task automatic clear_frame();
+    write_register(ADDR_IRQ_STATUS, IRQ_FRAME);
+    frame_status = 1'b0;
+  endtask
+
+  task automatic poll_frame();
+    logic [31:0] status;
+    int          polls;
+
+    polls = 0;
+    do begin
+      read_register(ADDR_IRQ_STATUS, status);
+      polls++;
+      if (polls > WAIT_TIMEOUT / 16)
+        fatal($sformatf("case %s: no frame end in %0d polls of IRQ_STATUS", case_name, polls));
+    end while (!status[1]);
+    frame_status = 1'b1;
+  endtask
+
+  // done alone, then frame
   task automatic check_done_and_clear();
-    read_expect(ADDR_IRQ_STATUS, 32'h1, OKAY);
+    read_expect(ADDR_IRQ_STATUS, irq_status(1'b1), OKAY);
     check_irq(irq_enabled, "with IRQ_STATUS.done set");
-    write_register(ADDR_IRQ_STATUS, 32'h1);
-    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
+    write_register(ADDR_IRQ_STATUS, IRQ_DONE);
+    read_expect(ADDR_IRQ_STATUS, irq_status(1'b0), OKAY);
     check_irq(1'b0, "after IRQ_STATUS.done was cleared");
+    clear_frame();
+    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
   endtask
 
   // Returns the number of frames decoded once everything observable has been checked against the case.
@@ -510,6 +580,8 @@
 
     // counters, word ends, records
     read_expect(ADDR_FRAMES, frames, OKAY);
+    if (frames > 0)
+      frame_status = 1'b1;
     wait_word_ends(frames);
     read_expect(ADDR_BP_COUNT, records_before[frames] > 32'hFFFF ? 32'hFFFF : records_before[frames], OKAY);
     records_verified = records_before[frames] - RING > records_verified ? records_before[frames] - RING : records_verified;
@@ -642,11 +714,11 @@
     write_register(ADDR_START_LIST, 32'hFFFF_FFFF);
     read_expect(ADDR_START_LIST, START_LIST_MASK, OKAY);
     write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
-    read_expect(ADDR_IRQ_ENABLE, 32'h1, OKAY);
+    read_expect(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FRAME, OKAY);
     irq_enabled = 1'b1;
     write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
     read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
-    check_irq(1'b0, "with IRQ_STATUS.done clear");
+    check_irq(1'b0, "with IRQ_STATUS clear");
     set_irq_enable(1'b0);
 
     // read-only registers
@@ -663,7 +735,7 @@
     check_strobes(ADDR_BEAM,       BEAM_MASK);
     check_strobes(ADDR_PRUNE,      PRUNE_MASK);
     check_strobes(ADDR_START_LIST, START_LIST_MASK);
-    check_strobes(ADDR_IRQ_ENABLE, 32'h1);
+    check_strobes(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FRAME);
     write_register(ADDR_IRQ_ENABLE, 32'h0);
     check_strobes(NETWORK_BASE + 14'h0FFC, 32'hFFFF_FFFF);
     check_strobes(NETWORK_BASE + 14'h0A28, 32'hFFFF_FFFF);
@@ -863,13 +935,14 @@
     stop_utterance(CONTROL_STOP);
     wait_idle();
     wait_word_ends(1);
-    read_expect(ADDR_IRQ_STATUS, 32'h1, OKAY);
+    frame_status = 1'b1;
+    read_expect(ADDR_IRQ_STATUS, irq_status(1'b1), OKAY);
     check_irq(1'b0, "with IRQ_ENABLE clear");
     set_irq_enable(1'b1);
     check_irq(1'b1, "with IRQ_STATUS.done and IRQ_ENABLE set");
     write_register(ADDR_IRQ_STATUS, 32'h0);
-    write_expect(ADDR_IRQ_STATUS, 32'h1, 4'hE, OKAY);
-    read_expect(ADDR_IRQ_STATUS, 32'h1, OKAY);
+    write_expect(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME, 4'hE, OKAY);
+    read_expect(ADDR_IRQ_STATUS, irq_status(1'b1), OKAY);
     set_irq_enable(1'b0);
     check_irq(1'b0, "after IRQ_ENABLE was cleared");
     set_irq_enable(1'b1);
@@ -964,6 +1037,33 @@
                              bus_read_data, response_name(bus_read_response), expected));
   endtask
 
+  // rst_n alone after beat 137 of frame 1. After the one frame end before it frame_toggle is high, so the
+  // reset's own clear of the toggle changes it, unlike the cut of frame 2.
+  task automatic cut_frame_one(input bit keep_frame);
+    write_settings();
+    start_utterance(case_frame_count);
+    beat_limit = BEATS + 138;
+    wait_beats(beat_limit);
+    if (word_ends_taken != 1)
+      report_error($sformatf("%0d word ends before the reset in frame 1", word_ends_taken));
+    read_expect(ADDR_IRQ_STATUS, IRQ_FRAME, OKAY);
+    if (!keep_frame)
+      clear_frame();
+
+    // cut
+    rst_n          = 1'b0;
+    word_end_limit = 0;
+    clk_cycles(2);
+    expect_score_idle = 1'b1;
+    clk_cycles(4);
+    rst_n = 1'b1;
+    clk_cycles(16);
+    read_expect(ADDR_IRQ_STATUS, keep_frame ? IRQ_DONE | IRQ_FRAME : IRQ_DONE, OKAY);
+    read_expect(ADDR_FRAMES, 32'h0, OKAY);
+    write_register(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME);
+    frame_status = 1'b0;
+  endtask
+
   task automatic test_reset_core();
     int frame;
     int decoded;
@@ -982,6 +1082,11 @@
     wait_beats(beat_limit);
     if (word_ends_taken != frame)
       report_error($sformatf("%0d word ends before the reset in frame %0d", word_ends_taken, frame));
+
+    // The load waits for beat 138, so no frame can end until the reset.
+    read_expect(ADDR_IRQ_STATUS, IRQ_FRAME, OKAY);
+    clear_frame();
+    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
     rst_n          = 1'b0;
     beat_limit     = case_frame_count * BEATS;
     word_end_limit = 0;
@@ -1051,6 +1156,10 @@
       read_expect(ADDR_IRQ_STATUS, 32'h0,                 OKAY);
     end
 
+    // cut frames after an odd count of frame ends
+    cut_frame_one(1'b0);
+    cut_frame_one(1'b1);
+
     // In test mode both resets come from the pins, without the synchronisers' two cycles. Each read is
     // then accepted one aclk cycle earlier: two clk cycles for rst_n, and for aresetn two aclk cycles
     // less the first, in which the read may not yet be offered.
@@ -1090,11 +1199,18 @@
     axi_bready  = 1'b0;
     axi_arvalid = 1'b0;
     axi_rready  = 1'b0;
-    aresetn     = 1'b0;
-    irq_enabled = 1'b0;
+    aresetn      = 1'b0;
+    irq_enabled  = 1'b0;
+    frame_status = 1'b0;
     aclk_cycles(aclk_count);
   endtask
 
+  // Frame ends are at least 256 clk cycles apart, so the accesses that follow meet no other frame end.
+  task automatic wait_frame_end();
+    clear_frame();
+    poll_frame();
+  endtask
+
   task automatic test_reset_bus();
     logic [31:0] data;
     logic [1:0]  response;
@@ -1115,9 +1231,13 @@
     set_irq_enable(1'b1);
     check_irq(1'b1, "with IRQ_STATUS.done and IRQ_ENABLE set");
 
-    // read in flight
+    // read in flight, every interrupt bit set
+    write_register(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FRAME);
     start_utterance(frames);
     wait_beats(2 * BEATS + 50);
+    wait_frame_end();
+    read_expect(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME, OKAY);
+    read_expect(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FRAME, OKAY);
     bus_request(BUS_READ_ADDRESS, ADDR_BP_COUNT, '0, '0);
     bus_reset(5);
     aresetn = 1'b1;
@@ -1128,15 +1248,22 @@
     read_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);
     check_irq(1'b0, "after aresetn");
 
+    // frame end after the reset
+    write_register(ADDR_IRQ_ENABLE, IRQ_FRAME);
+    wait_frame_end();
+    check_irq(1'b1, "with IRQ_STATUS.frame set after aresetn");
+    read_expect(ADDR_IRQ_STATUS, IRQ_FRAME, OKAY);
+
     // write in flight
     wait_beats(4 * BEATS + 50);
+    wait_frame_end();
     bus_request(BUS_WRITE_ADDRESS, ADDR_BEAM, 32'h0000_00AB, 4'hF);
     bus_reset(4);
     aresetn = 1'b1;
     set_irq_enable(1'b1);
     read_expect(ADDR_IRQ_ENABLE, 32'h1, OKAY);
     read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
-    check_irq(1'b0, "after aresetn with IRQ_STATUS.done clear");
+    check_irq(1'b0, "after aresetn with IRQ_STATUS clear");
 
     // utterance unchanged
     wait_beats(frames * BEATS);
@@ -1148,6 +1275,233 @@
   endtask
 
   // ====================================================================
+  // Test: frame interrupt
+  // ====================================================================
+
+  int set_delay [2];
+  int end_delay [2];
+  int clear_delay;
+
+  // irq for every IRQ_ENABLE value
+  task automatic check_enables(input logic [31:0] status);
+    for (int enable = 0; enable < 4; enable++) begin
+      write_register(ADDR_IRQ_ENABLE, 32'(enable));
+      read_expect(ADDR_IRQ_ENABLE, 32'(enable), OKAY);
+      check_irq((status & 32'(enable)) != 0, $sformatf("with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", status, enable));
+    end
+    write_register(ADDR_IRQ_ENABLE, 32'h0);
+  endtask
+
+  task automatic one_frame();
+    start_utterance(1);
+    wait_beats(BEATS);
+    stop_utterance(CONTROL_STOP);
+    wait_idle();
+    wait_word_ends(1);
+  endtask
+
+  // One-frame utterance whose first beat is accepted at clk edge origin + 2 + shift, origin being an aclk
+  // edge. Frame 0 updates no group, so its end lies a fixed number of cycles after its first beat.
+  task automatic start_single_frame(input int shift, output int origin);
+    start_utterance(1, 0);
+    aclk_cycles(32);
+    origin = clk_edges;
+    repeat (shift)
+      @(posedge clk);
+    @(negedge clk);
+    beat_limit = BEATS;
+  endtask
+
+  task automatic stop_single_frame();
+    stop_utterance(CONTROL_STOP);
+    wait_idle();
+    wait_word_ends(1);
+    write_register(ADDR_IRQ_STATUS, IRQ_DONE);
+  endtask
+
+  function automatic string phase_name(input int shift);
+    return end_delay[shift] % 2 == 0 ? "on an aclk edge" : "between aclk edges";
+  endfunction
+
+  // Frame 0 at both phases of aclk. irq rises one aclk cycle after the edge that sets frame, which is the
+  // first aclk edge after the clk edge at which FRAMES advances. Moving the load by one clk cycle leaves
+  // that aclk edge in place when the frame end moves off an aclk edge, and moves it by one aclk cycle
+  // when the frame end moves onto one, which gives the clk edge of each frame end.
+  task automatic measure_frame_end();
+    int origin;
+    int call;
+    int fall;
+
+    write_register(ADDR_IRQ_ENABLE, IRQ_FRAME);
+    for (int shift = 0; shift < 2; shift++) begin
+      write_register(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME);
+      start_single_frame(shift, origin);
+      if (irq !== 1'b0)
+        report_error("irq high with IRQ_STATUS clear");
+      wait_irq("from frame 0");
+      set_delay[shift] = clk_edges - 2 - origin;
+
+      // clear timing, no frame end due
+      if (shift == 0) begin
+        aclk_cycles(4);
+        call = clk_edges;
+        write_register(ADDR_IRQ_STATUS, IRQ_FRAME);
+        aclk_cycles(4);
+        fall = call + 1;
+        while (fall < clk_edges && irq_trace[fall % IRQ_TRACE] !== 1'b0)
+          fall++;
+        clear_delay = fall - 2 - call;
+        if (fall >= clk_edges || clear_delay <= 0 || clear_delay % 2 != 0)
+          fatal($sformatf("irq did not fall in the aclk cycle after a clear of IRQ_STATUS.frame (%0d clk edges)",
+                          fall - call));
+      end
+      stop_single_frame();
+    end
+    frame_status = 1'b1;
+
+    if (set_delay[1] == set_delay[0])
+      end_delay[0] = set_delay[0] - 2;
+    else if (set_delay[1] == set_delay[0] + 2)
+      end_delay[0] = set_delay[0] - 1;
+    else
+      fatal($sformatf("frame 0 sets IRQ_STATUS.frame %0d and %0d clk edges after loads one clk cycle apart",
+                      set_delay[0], set_delay[1]));
+    end_delay[1] = end_delay[0] + 1;
+    $display("frame 0 ends %0d and %0d clk edges after the origin, sets frame at %0d and %0d; clear acts %0d late",
+             end_delay[0], end_delay[1], set_delay[0], set_delay[1], clear_delay);
+  endtask
+
+  // clear offset aclk cycles from the set edge
+  task automatic clear_at_frame_end(input int shift, input int offset);
+    int origin;
+    int set_edge;
+    int clear_edge;
+    bit frame;
+
+    frame = frame_status;
+    start_single_frame(shift, origin);
+    set_edge   = origin + set_delay[shift];
+    clear_edge = set_edge + 2 * offset;
+    wait_clk_edge(clear_edge - clear_delay);
+    write_register(ADDR_IRQ_STATUS, IRQ_FRAME);
+    wait_clk_edge(set_edge + 16);
+
+    // set wins at its own edge
+    for (int aclk_edge = set_edge - 6; aclk_edge <= set_edge + 6; aclk_edge += 2) begin
+      frame = aclk_edge == set_edge || (frame && aclk_edge != clear_edge);
+      if (irq_trace[(aclk_edge + 2) % IRQ_TRACE] !== frame)
+        report_error($sformatf("frame end %s, clear %0d from the set edge: irq %b at %0d from it, expected %b",
+                               phase_name(shift), offset, irq_trace[(aclk_edge + 2) % IRQ_TRACE],
+                               (aclk_edge + 2 - set_edge) / 2, frame));
+    end
+    frame_status = frame;
+    read_expect(ADDR_IRQ_STATUS, irq_status(1'b0), OKAY);
+    stop_single_frame();
+  endtask
+
+  // rst_n just after FRAMES advances
+  task automatic reset_after_frame_end(input int shift);
+    int origin;
+
+    write_register(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME);
+    start_single_frame(shift, origin);
+    wait_clk_edge(origin + end_delay[shift]);
+    rst_n          = 1'b0;
+    word_end_limit = 0;
+    clk_cycles(2);
+    expect_score_idle = 1'b1;
+    clk_cycles(4);
+    rst_n = 1'b1;
+    clk_cycles(16);
+    read_expect(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME, OKAY);
+    read_expect(ADDR_FRAMES, 32'h0, OKAY);
+    write_settings();
+  endtask
+
+  // aresetn over a frame end
+  task automatic bus_reset_over_frame_end();
+    int origin;
+
+    write_register(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME);
+    start_single_frame(0, origin);
+    wait_clk_edge(origin + set_delay[0] - 40);
+    bus_reset(40);
+    aresetn = 1'b1;
+    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
+    read_expect(ADDR_FRAMES, 32'h1, OKAY);
+    aclk_cycles(8);
+    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
+    stop_single_frame();
+  endtask
+
+  task automatic test_frame_irq();
+    int frames;
+    int decoded;
+    int first;
+
+    // prune_one has the closest frame ends of all cases.
+    prepare_case("prune_one");
+    frames = case_frame_count;
+    read_expect(ADDR_ID, ID_VALUE, OKAY);
+
+    // one event per frame, the first half by irq, the rest by polling with the frame enable clear
+    write_register(ADDR_IRQ_ENABLE, IRQ_FRAME);
+    start_utterance(frames);
+    for (int ended = 1; ended <= frames; ended++) begin
+      if (ended <= frames / 2) begin
+        wait_irq($sformatf("for frame end %0d", ended));
+      end else begin
+        if (ended == frames / 2 + 1)
+          set_irq_enable(1'b1);
+        poll_frame();
+      end
+      read_expect(ADDR_FRAMES, ended, OKAY);
+      read_expect(ADDR_IRQ_STATUS, IRQ_FRAME, OKAY);
+      check_irq(ended <= frames / 2, $sformatf("with IRQ_STATUS.frame set by frame end %0d", ended));
+      if (ended < frames) begin
+        clear_frame();
+        check_irq(1'b0, "after IRQ_STATUS.frame was cleared");
+      end
+    end
+    stop_utterance(CONTROL_STOP);
+    finish_utterance(decoded);
+    if (decoded != frames)
+      report_error($sformatf("case %s: %0d frames decoded, %0d sent", case_name, decoded, frames));
+    set_irq_enable(1'b0);
+
+    // clear of one bit, irq for each enable
+    one_frame();
+    read_expect(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME, OKAY);
+    check_enables(IRQ_DONE | IRQ_FRAME);
+    write_expect(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME, 4'hE, OKAY);
+    read_expect(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME, OKAY);
+    write_register(ADDR_IRQ_STATUS, IRQ_FRAME);
+    read_expect(ADDR_IRQ_STATUS, IRQ_DONE, OKAY);
+    check_enables(IRQ_DONE);
+    one_frame();
+    write_register(ADDR_IRQ_STATUS, IRQ_DONE);
+    read_expect(ADDR_IRQ_STATUS, IRQ_FRAME, OKAY);
+    check_enables(IRQ_FRAME);
+    write_register(ADDR_IRQ_STATUS, IRQ_FRAME);
+    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
+    check_enables(32'h0);
+    frame_status = 1'b0;
+
+    // clear and frame end in one aclk cycle, at both phases
+    measure_frame_end();
+    for (int shift = 0; shift < 2; shift++)
+      for (int offset = -1; offset <= 1; offset++)
+        clear_at_frame_end(shift, offset);
+
+    // resets at a frame end
+    // The frame end between aclk edges goes first, so that the other starts from a toggle cleared by rst_n.
+    first = end_delay[0] % 2 == 1 ? 0 : 1;
+    reset_after_frame_end(first);
+    reset_after_frame_end(1 - first);
+    bus_reset_over_frame_end();
+  endtask
+
+  // ====================================================================
   // Test: backpointer reads while written
   // ====================================================================
 
@@ -1249,6 +1603,7 @@
       "reset_core": test_reset_core();
       "reset_bus":  test_reset_bus();
       "backptr":    test_backptr();
+      "frame_irq":  test_frame_irq();
       default:      report_error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
