// ======================================================================
// vsd_tb.sv: self-checking testbench of the search decoder
// ======================================================================

module vsd_tb;

  // ====================================================================
  // Sizes, limits and register map
  // ====================================================================

  localparam int STATES          = 1024;
  localparam int FANOUT_ENTRIES  = 256;
  localparam int BEATS           = 256;
  localparam int RING            = 512;
  localparam int MAX_FRAMES      = 512;
  localparam int MAX_RECORDS     = 65536;
  localparam int FRAME_BOUND     = 520;
  localparam int AXI_TIMEOUT     = 4000;
  localparam int WAIT_TIMEOUT    = 40000;
  localparam int ERROR_LIMIT     = 20;
  localparam int IRQ_TRACE       = 1024;

  localparam int WORKLOAD_FRAMES = 32;

  localparam logic [13:0] ADDR_ID         = 14'h0000;
  localparam logic [13:0] ADDR_CONTROL    = 14'h0004;
  localparam logic [13:0] ADDR_STATUS     = 14'h0008;
  localparam logic [13:0] ADDR_BEAM       = 14'h000C;
  localparam logic [13:0] ADDR_PRUNE      = 14'h0010;
  localparam logic [13:0] ADDR_START_LIST = 14'h0014;
  localparam logic [13:0] ADDR_FRAMES     = 14'h0018;
  localparam logic [13:0] ADDR_BP_COUNT   = 14'h001C;
  localparam logic [13:0] ADDR_IRQ_STATUS = 14'h0020;
  localparam logic [13:0] ADDR_IRQ_ENABLE = 14'h0024;
  localparam logic [13:0] NETWORK_BASE    = 14'h1000;
  localparam logic [13:0] FANOUT_BASE     = 14'h2000;
  localparam logic [13:0] BACKPTR_BASE    = 14'h3000;

  localparam logic [31:0] ID_VALUE        = 32'h5653_4402;
  localparam logic [31:0] BEAM_RESET      = 32'h0000_0400;
  localparam logic [31:0] PRUNE_RESET     = 32'h0006_0100;
  localparam logic [31:0] BEAM_MASK       = 32'h0000_FFFF;
  localparam logic [31:0] PRUNE_MASK      = 32'h000F_01FF;
  localparam logic [31:0] START_LIST_MASK = 32'h0000_00FF;
  localparam logic [31:0] CONTROL_START   = 32'h1;
  localparam logic [31:0] CONTROL_STOP    = 32'h2;
  localparam logic [31:0] STATUS_RUNNING  = 32'h1;
  localparam logic [31:0] STATUS_STOPPING = 32'h3;
  localparam logic [31:0] IRQ_DONE        = 32'h1;
  localparam logic [31:0] IRQ_FRAME       = 32'h2;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // ====================================================================
  // Clocks
  // ====================================================================

  real  period_ns = 12.0;
  real  skew_ns   = 3.0;
  logic clk       = 1'b0;
  logic aclk      = 1'b0;

  // Both clocks rise in one step, so that every flip-flop samples before any of them updates.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.0;
    skew_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk  = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ====================================================================
  // Device under test
  // ====================================================================

  logic        rst_n          = 1'b1;
  logic        aresetn        = 1'b1;
  logic        score_valid    = 1'b0;
  logic        score_ready;
  logic [31:0] score_data     = '0;
  logic        word_end_valid;
  logic        word_end_ready = 1'b0;
  logic [31:0] word_end_data;
  logic [13:0] axi_awaddr     = '0;
  logic        axi_awvalid    = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata      = '0;
  logic [3:0]  axi_wstrb      = '0;
  logic        axi_wvalid     = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready     = 1'b0;
  logic [13:0] axi_araddr     = '0;
  logic        axi_arvalid    = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready     = 1'b0;
  logic        irq;
  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;
  logic [7:0]  scan_in        = '0;
  logic [7:0]  scan_out;

  vsd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .score_valid    (score_valid),
    .score_ready    (score_ready),
    .score_data     (score_data),
    .word_end_valid (word_end_valid),
    .word_end_ready (word_end_ready),
    .word_end_data  (word_end_data),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ====================================================================
  // Errors and verdict
  // ====================================================================

  string test_name         = "workload";
  int    error_count       = 0;
  int    word_ends_checked = 0;
  int    records_checked   = 0;
  bit    bench_started     = 1'b0;
  bit    abort_requested   = 1'b0;

  task automatic finish_run();
    @(negedge clk);
    $display("%s: %0d word ends and %0d backpointer records checked, %0d errors, %0.1f us",
             test_name, word_ends_checked, records_checked, error_count, $realtime / 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  task automatic report_error(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (error_count >= ERROR_LIMIT)
      abort_requested = 1'b1;
  endtask

  task automatic fatal(input string message);
    report_error(message);
    abort_requested = 1'b1;
    forever
      @(negedge clk);
  endtask

  initial begin
    wait (abort_requested);
    finish_run();
  end

  `include "axi_master.svh"
  `include "case_data.svh"

  // ====================================================================
  // Score source and word-end sink
  // ====================================================================

  bit      scorer_enabled     = 1'b0;
  int      beats_accepted     = 0;
  int      beat_limit         = 0;
  int      score_gap_percent  = 0;
  realtime first_beat_time [MAX_FRAMES];
  realtime ready_low_until    = 0.0;
  realtime last_beat_time     = 0.0;
  bit      expect_score_idle  = 1'b1;

  int          word_ends_taken        = 0;
  int          word_end_limit         = 0;
  int          word_end_ready_percent = 100;
  int          word_end_hold_at       = -1;
  bit          word_end_held          = 1'b0;
  logic [31:0] word_end_held_data     = '0;
  int          core_reset_edges       = 0;

  task automatic take_word_end();
    if (word_ends_taken >= word_end_limit)
      report_error($sformatf("unexpected word end 0x%08h after %0d frames", word_end_data, word_end_limit));
    else if (word_end_data !== case_word_end[word_ends_taken])
      report_error($sformatf("case %s frame %0d: word end 0x%08h, expected 0x%08h",
                             case_name, word_ends_taken, word_end_data, case_word_end[word_ends_taken]));
    word_ends_taken++;
    word_ends_checked++;
  endtask

  task automatic accept_beat();
    int frame;
    int beat;
    int issues;

    frame = beats_accepted / BEATS;
    beat  = beats_accepted % BEATS;
    if (beat == 0)
      first_beat_time[frame] = $realtime;
    if (frame > word_ends_taken + 1)
      report_error($sformatf("beat %0d of frame %0d accepted while the word end of frame %0d is not taken",
                             beat, frame, word_ends_taken));
    beats_accepted++;

    // The update issues at most one group or slot a cycle, and the next load waits for the last one.
    if (beat == BEATS - 1) begin
      issues          = requested_groups(frame) + fanout_slots(frame);
      last_beat_time  = $realtime;
      ready_low_until = $realtime + (issues - 4) * period_ns;
    end
  endtask

  function automatic logic pick_word_end_ready();
    if (word_end_hold_at == word_ends_taken)
      return 1'b0;
    return (word_end_ready_percent >= 100) || (int'($urandom % 100) < word_end_ready_percent);
  endfunction

  // The sink takes before the source accepts, so a word end taken in the cycle of a beat counts for it.
  initial begin
    bit accepted;

    foreach (first_beat_time[f])
      first_beat_time[f] = 0.0;
    forever begin
      @(posedge clk);
      accepted = score_valid && score_ready;

      // reset
      if (!rst_n) begin
        core_reset_edges++;
        word_end_held = 1'b0;
        if (core_reset_edges >= 2 && (score_ready || word_end_valid))
          report_error($sformatf("score_ready %b, word_end_valid %b while rst_n is low", score_ready, word_end_valid));
      end else begin
        core_reset_edges = 0;
      end

      // word end
      if (rst_n && bench_started) begin
        if (word_end_held && (!word_end_valid || word_end_data !== word_end_held_data))
          report_error($sformatf("word end 0x%08h withdrawn or changed before it was taken", word_end_held_data));
        if (word_end_valid && word_end_ready)
          take_word_end();
        word_end_held      = word_end_valid && !word_end_ready;
        word_end_held_data = word_end_data;
      end

      // score beat
      if (bench_started) begin
        if (score_ready && expect_score_idle)
          report_error("score_ready high while the decoder is idle");
        if (score_ready && $realtime <= ready_low_until)
          report_error($sformatf("score_ready high %0.0f cycles after the last beat of frame %0d, which issues %0d",
                                 ($realtime - last_beat_time) / period_ns, beats_accepted / BEATS - 1,
                                 requested_groups(beats_accepted / BEATS - 1) + fanout_slots(beats_accepted / BEATS - 1)));
        if (accepted)
          accept_beat();
      end

      // drive
      #(skew_ns);
      word_end_ready = pick_word_end_ready();
      if (!scorer_enabled || beats_accepted >= beat_limit)
        score_valid = 1'b0;
      else if (!(score_valid && !accepted))
        score_valid = (score_gap_percent == 0) || (int'($urandom % 100) >= score_gap_percent);
      score_data = score_valid ? case_scores[beats_accepted] : '0;
    end
  end

  // ====================================================================
  // AXI protocol monitor
  // ====================================================================

  initial begin
    int          write_outstanding;
    int          read_outstanding;
    int          bus_reset_edges;
    bit          b_held;
    bit          r_held;
    logic [1:0]  b_held_response;
    logic [31:0] r_held_data;
    logic [1:0]  r_held_response;

    write_outstanding = 0;
    read_outstanding  = 0;
    bus_reset_edges   = 0;
    b_held            = 1'b0;
    r_held            = 1'b0;
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        bus_reset_edges++;
        write_outstanding = 0;
        read_outstanding  = 0;
        b_held            = 1'b0;
        r_held            = 1'b0;
        if (bus_reset_edges >= 2 && bench_started &&
            (axi_awready || axi_wready || axi_bvalid || axi_bresp != 2'b00 || axi_arready ||
             axi_rvalid || axi_rdata != '0 || axi_rresp != 2'b00 || irq))
          report_error("AXI output or irq high while aresetn is low");
      end else if (bench_started) begin
        bus_reset_edges = 0;

        // held responses
        if (b_held && (!axi_bvalid || axi_bresp !== b_held_response))
          report_error("write response withdrawn or changed before it was taken");
        if (r_held && (!axi_rvalid || axi_rdata !== r_held_data || axi_rresp !== r_held_response))
          report_error("read response withdrawn or changed before it was taken");

        // responses follow requests
        if (axi_bvalid && write_outstanding == 0)
          report_error("write response without a write");
        if (axi_rvalid && read_outstanding == 0)
          report_error("read response without a read");
        if (axi_bvalid && axi_bready && write_outstanding > 0)
          write_outstanding--;
        if (axi_rvalid && axi_rready && read_outstanding > 0)
          read_outstanding--;

        // write address and data together
        if (axi_awready !== axi_wready)
          report_error($sformatf("axi_awready %b and axi_wready %b differ", axi_awready, axi_wready));
        if ((axi_awvalid && axi_awready) != (axi_wvalid && axi_wready))
          report_error("write address and data accepted in different cycles");
        if (axi_awvalid && axi_awready && axi_wvalid && axi_wready)
          write_outstanding++;
        if (axi_arvalid && axi_arready)
          read_outstanding++;
        if (write_outstanding + read_outstanding > 1)
          report_error("more than one AXI access in service");

        b_held          = axi_bvalid && !axi_bready;
        b_held_response = axi_bresp;
        r_held          = axi_rvalid && !axi_rready;
        r_held_data     = axi_rdata;
        r_held_response = axi_rresp;
      end
    end
  end

  // ====================================================================
  // irq trace
  // ====================================================================

  int   clk_edges = 0;
  logic irq_trace [IRQ_TRACE];

  // irq just after each rising clk edge, by edge number
  initial begin
    forever begin
      @(posedge clk);
      clk_edges++;
      #(skew_ns / 2.0);
      irq_trace[clk_edges % IRQ_TRACE] = irq;
    end
  end

  // ====================================================================
  // Waiting
  // ====================================================================

  task automatic clk_cycles(input int count);
    repeat (count)
      @(posedge clk);
    #(skew_ns);
  endtask

  task automatic aclk_cycles(input int count);
    repeat (count)
      @(posedge aclk);
    #(skew_ns);
  endtask

  // Called away from a clk edge, returns just after edge `number`.
  task automatic wait_clk_edge(input int number);
    if (number <= clk_edges)
      report_error($sformatf("clk edge %0d had passed at edge %0d", number, clk_edges));
    repeat (number - clk_edges)
      @(posedge clk);
    #(skew_ns);
  endtask

  task automatic wait_irq(input string situation);
    int waited;

    waited = 0;
    while (irq !== 1'b1) begin
      aclk_cycles(1);
      waited++;
      if (waited > WAIT_TIMEOUT / 2)
        fatal($sformatf("no irq %s after %0d aclk cycles", situation, waited));
    end
  endtask

  task automatic wait_beats(input int count);
    int waited;

    waited = 0;
    while (beats_accepted < count) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_TIMEOUT)
        fatal($sformatf("case %s: %0d of %0d beats accepted after %0d cycles",
                        case_name, beats_accepted, count, WAIT_TIMEOUT));
    end
    #(skew_ns);
  endtask

  task automatic wait_word_ends(input int count);
    int waited;

    waited = 0;
    while (word_ends_taken < count) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_TIMEOUT)
        fatal($sformatf("case %s: %0d of %0d word ends after %0d cycles",
                        case_name, word_ends_taken, count, WAIT_TIMEOUT));
    end
    #(skew_ns);
  endtask

  // ====================================================================
  // Utterance
  // ====================================================================

  int      records_verified = 0;
  bit      paused [MAX_FRAMES];
  realtime stop_accept_time;
  realtime stop_response_time;
  bit      irq_enabled = 1'b0;

  // IRQ_STATUS.frame as the bench expects it away from frame ends
  bit      frame_status = 1'b0;

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
    if ((status & ~STATUS_STOPPING) != '0 || status == 32'h2)
      report_error($sformatf("STATUS reads 0x%08h", status));
  endtask

  task automatic start_utterance(input int frames, input int first_beats = -1);
    foreach (paused[f])
      paused[f] = 1'b0;
    records_verified  = 0;
    beats_accepted    = 0;
    word_ends_taken   = 0;
    beat_limit        = first_beats < 0 ? frames * BEATS : first_beats;
    word_end_limit    = frames;
    ready_low_until   = 0.0;
    expect_score_idle = 1'b0;
    scorer_enabled    = 1'b1;
    write_register(ADDR_CONTROL, CONTROL_START);
  endtask

  task automatic stop_utterance(input logic [31:0] control);
    write_register(ADDR_CONTROL, control);
    stop_accept_time   = write_accept_time;
    stop_response_time = write_response_time;
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int          polls;

    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > WAIT_TIMEOUT / 16)
        fatal($sformatf("case %s: still running %0d polls after STOP", case_name, polls));
    end while (status[0]);
    expect_score_idle = 1'b1;
  endtask

  task automatic set_irq_enable(input bit enable);
    write_register(ADDR_IRQ_ENABLE, {31'b0, enable});
    irq_enabled = enable;
  endtask

  // irq may follow its registers by a cycle.
  task automatic check_irq(input logic expected, input string situation);
    aclk_cycles(2);
    if (irq !== expected)
      report_error($sformatf("irq %b %s", irq, situation));
  endtask

  function automatic logic [31:0] irq_status(input bit done);
    return {30'd0, frame_status, done};
  endfunction

  task automatic clear_frame();
    write_register(ADDR_IRQ_STATUS, IRQ_FRAME);
    frame_status = 1'b0;
  endtask

  task automatic poll_frame();
    logic [31:0] status;
    int          polls;

    polls = 0;
    do begin
      read_register(ADDR_IRQ_STATUS, status);
      polls++;
      if (polls > WAIT_TIMEOUT / 16)
        fatal($sformatf("case %s: no frame end in %0d polls of IRQ_STATUS", case_name, polls));
    end while (!status[1]);
    frame_status = 1'b1;
  endtask

  // done alone, then frame
  task automatic check_done_and_clear();
    read_expect(ADDR_IRQ_STATUS, irq_status(1'b1), OKAY);
    check_irq(irq_enabled, "with IRQ_STATUS.done set");
    write_register(ADDR_IRQ_STATUS, IRQ_DONE);
    read_expect(ADDR_IRQ_STATUS, irq_status(1'b0), OKAY);
    check_irq(1'b0, "after IRQ_STATUS.done was cleared");
    clear_frame();
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
  endtask

  // Returns the number of frames decoded once everything observable has been checked against the case.
  task automatic finish_utterance(output int frames);
    int frames_required;

    wait_idle();
    clk_cycles(64);
    scorer_enabled = 1'b0;

    // frames cut by STOP
    frames = (beats_accepted + BEATS - 1) / BEATS;
    frames_required = 0;
    for (int f = 0; f < frames; f++)
      if (first_beat_time[f] < stop_accept_time)
        frames_required = f + 1;
    if (beats_accepted % BEATS != 0)
      report_error($sformatf("case %s: utterance ended after beat %0d of frame %0d",
                             case_name, beats_accepted % BEATS - 1, frames - 1));
    if (frames > 0 && first_beat_time[frames - 1] > stop_response_time)
      report_error($sformatf("case %s: frame %0d started after STOP was answered", case_name, frames - 1));
    if (frames < frames_required)
      report_error($sformatf("case %s: %0d frames decoded, %0d had started before STOP",
                             case_name, frames, frames_required));

    // counters, word ends, records
    read_expect(ADDR_FRAMES, frames, OKAY);
    if (frames > 0)
      frame_status = 1'b1;
    wait_word_ends(frames);
    read_expect(ADDR_BP_COUNT, records_before[frames] > 32'hFFFF ? 32'hFFFF : records_before[frames], OKAY);
    records_verified = records_before[frames] - RING > records_verified ? records_before[frames] - RING : records_verified;
    check_records(records_verified, records_before[frames]);
    if (word_end_valid)
      report_error($sformatf("case %s: word end 0x%08h offered after the last frame", case_name, word_end_data));
    check_done_and_clear();
  endtask

  // The ring holds 512 records, so the source pauses after beat 0 of a frame to read them out in time.
  task automatic run_utterance(input int frames);
    int decoded;

    start_utterance(frames);
    for (int f = 1; f < frames; f++)
      if (records_before[f + 1] - records_verified > RING) begin
        paused[f]  = 1'b1;
        beat_limit = f * BEATS + 1;
        wait_beats(beat_limit);
        clk_cycles(16);
        read_expect(ADDR_BP_COUNT, records_before[f], OKAY);
        check_records(records_verified, records_before[f]);
        records_verified = records_before[f];
        beat_limit       = frames * BEATS;
      end
    wait_beats(frames * BEATS);
    stop_utterance(CONTROL_STOP);
    finish_utterance(decoded);
    if (decoded != frames)
      report_error($sformatf("case %s: %0d frames decoded, %0d sent", case_name, decoded, frames));
  endtask

  task automatic prepare_case(input string name);
    load_case(name);
    load_grammar();
    write_settings();
  endtask

  // ====================================================================
  // Test: workload and frame period
  // ====================================================================

  task automatic test_workload();
    int frames;
    int worst;
    int worst_cycles;
    int worst_slots;
    int cycles;

    prepare_case("workload");
    frames = case_frame_count < WORKLOAD_FRAMES ? case_frame_count : WORKLOAD_FRAMES;
    run_utterance(frames);

    // fully active frames without a pause
    worst = -1;
    for (int f = 0; f + 1 < frames; f++)
      if (requested_groups(f) == 256 && !paused[f]) begin
        cycles = int'((first_beat_time[f + 1] - first_beat_time[f]) / period_ns + 0.5);
        $display("frame %0d: %0d cycles with %0d fan-out slots", f, cycles, fanout_slots(f));
        if (worst < 0 || cycles - fanout_slots(f) > worst_cycles - worst_slots) begin
          worst        = f;
          worst_cycles = cycles;
          worst_slots  = fanout_slots(f);
        end
      end
    if (worst < 0)
      fatal($sformatf("case workload: no fully active frame among the first %0d", frames - 1));
    $display("FIGURE frame_cycles %0d", worst_cycles);
    $display("FIGURE fanout_entries %0d", worst_slots);
    if (worst_cycles - worst_slots > FRAME_BOUND)
      report_error($sformatf("frame %0d takes %0d cycles with %0d fan-out slots, bound %0d + slots",
                             worst, worst_cycles, worst_slots, FRAME_BOUND));
  endtask

  // ====================================================================
  // Test: grammar load and register access
  // ====================================================================

  task automatic check_reset_values();
    read_expect(ADDR_ID,         ID_VALUE,    OKAY);
    read_expect(ADDR_CONTROL,    32'h0,       OKAY);
    read_expect(ADDR_STATUS,     32'h0,       OKAY);
    read_expect(ADDR_BEAM,       BEAM_RESET,  OKAY);
    read_expect(ADDR_PRUNE,      PRUNE_RESET, OKAY);
    read_expect(ADDR_START_LIST, 32'h0,       OKAY);
    read_expect(ADDR_FRAMES,     32'h0,       OKAY);
    read_expect(ADDR_BP_COUNT,   32'h0,       OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0,       OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h0,       OKAY);
  endtask

  task automatic check_strobes(input logic [13:0] address, input logic [31:0] mask);
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] bytes;

    value = 32'h0;
    write_register(address, value);
    for (int strobe = 0; strobe < 16; strobe++) begin
      pattern = $urandom;
      bytes   = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      write_expect(address, pattern, 4'(strobe), OKAY);
      value = ((value & ~bytes) | (pattern & bytes)) & mask;
      read_expect(address, value, OKAY);
    end
  endtask

  task automatic test_load();
    logic [31:0] ring_word;
    logic [13:0] unmapped [8];

    check_reset_values();
    check_irq(1'b0, "after reset");

    // grammar read-back
    load_case("basic");
    load_grammar();
    axi_ready_percent = 60;
    for (int s = 0; s < STATES; s++)
      read_expect(NETWORK_BASE + 14'(4 * s), case_network[s], OKAY);
    for (int i = 0; i < FANOUT_ENTRIES; i++)
      read_expect(FANOUT_BASE + 14'(4 * i), case_fanout[i], OKAY);
    axi_ready_percent = 100;

    // read/write registers
    write_register(ADDR_BEAM, 32'hFFFF_FFFF);
    read_expect(ADDR_BEAM, BEAM_MASK, OKAY);
    write_register(ADDR_PRUNE, 32'hFFFF_FFFF);
    read_expect(ADDR_PRUNE, PRUNE_MASK, OKAY);
    write_register(ADDR_START_LIST, 32'hFFFF_FFFF);
    read_expect(ADDR_START_LIST, START_LIST_MASK, OKAY);
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    read_expect(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FRAME, OKAY);
    irq_enabled = 1'b1;
    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    check_irq(1'b0, "with IRQ_STATUS clear");
    set_irq_enable(1'b0);

    // read-only registers
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_FRAMES, 32'hFFFF_FFFF);
    write_register(ADDR_BP_COUNT, 32'hFFFF_FFFF);
    read_expect(ADDR_ID,       ID_VALUE, OKAY);
    read_expect(ADDR_STATUS,   32'h0,    OKAY);
    read_expect(ADDR_FRAMES,   32'h0,    OKAY);
    read_expect(ADDR_BP_COUNT, 32'h0,    OKAY);

    // byte strobes
    check_strobes(ADDR_BEAM,       BEAM_MASK);
    check_strobes(ADDR_PRUNE,      PRUNE_MASK);
    check_strobes(ADDR_START_LIST, START_LIST_MASK);
    check_strobes(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FRAME);
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    check_strobes(NETWORK_BASE + 14'h0FFC, 32'hFFFF_FFFF);
    check_strobes(NETWORK_BASE + 14'h0A28, 32'hFFFF_FFFF);
    check_strobes(FANOUT_BASE + 14'h03FC, 32'hFFFF_FFFF);
    check_strobes(FANOUT_BASE + 14'h0154, 32'hFFFF_FFFF);
    write_register(NETWORK_BASE + 14'h0FFC, case_network[1023]);
    write_register(NETWORK_BASE + 14'h0A28, case_network[650]);
    write_register(FANOUT_BASE + 14'h03FC, case_fanout[255]);
    write_register(FANOUT_BASE + 14'h0154, case_fanout[85]);

    // address bits 1:0 ignored
    write_register(ADDR_BEAM | 14'h3, 32'h0000_1357);
    read_expect(ADDR_BEAM | 14'h2, 32'h0000_1357, OKAY);
    read_expect(ADDR_ID | 14'h1, ID_VALUE, OKAY);
    write_register(NETWORK_BASE + 14'h001E, 32'h0ACE_1234);
    read_expect(NETWORK_BASE + 14'h001C, 32'h0ACE_1234, OKAY);
    read_expect(NETWORK_BASE + 14'h001D, 32'h0ACE_1234, OKAY);
    write_register(NETWORK_BASE + 14'h001C, case_network[7]);
    write_register(FANOUT_BASE + 14'h0011, 32'h0123_4567);
    read_expect(FANOUT_BASE + 14'h0013, 32'h0123_4567, OKAY);
    write_register(FANOUT_BASE + 14'h0010, case_fanout[4]);

    // unmapped addresses and aliases
    unmapped = '{14'h0028, 14'h0040, 14'h0FFC, 14'h2400, 14'h2FFC, 14'h3800, 14'h3FFC, 14'h080C};
    write_register(ADDR_BEAM, 32'h0000_2468);
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, DECERR);
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, DECERR);
    end
    read_expect(ADDR_ID,         ID_VALUE,        OKAY);
    read_expect(ADDR_BEAM,       32'h0000_2468,   OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h0,           OKAY);
    read_expect(ADDR_CONTROL,    32'h0,           OKAY);
    read_expect(FANOUT_BASE,     case_fanout[0],  OKAY);
    read_expect(FANOUT_BASE + 14'h03FC, case_fanout[255], OKAY);

    // backpointer window is read-only
    read_register(BACKPTR_BASE + 14'h0044, ring_word);
    write_expect(BACKPTR_BASE + 14'h0044, ~ring_word, 4'hF, SLVERR);
    read_expect(BACKPTR_BASE + 14'h0044, ring_word, OKAY);
    read_register(BACKPTR_BASE + 14'h07FC, ring_word);
    write_expect(BACKPTR_BASE + 14'h07FC, ~ring_word, 4'hF, SLVERR);
    read_expect(BACKPTR_BASE + 14'h07FC, ring_word, OKAY);

    // write and read together
    write_register(ADDR_START_LIST, 32'h11);
    bus_write_and_read(ADDR_START_LIST, 32'h22, ADDR_START_LIST);
    if (bus_write_response !== OKAY)
      report_error($sformatf("write offered with a read: response %s", response_name(bus_write_response)));
    if (read_accept_time <= write_accept_time)
      report_error("a read offered with a write was accepted first");
    if (bus_read_data !== 32'h22 || bus_read_response !== OKAY)
      report_error($sformatf("read offered with a write: 0x%08h %s, expected 0x00000022 OKAY",
                             bus_read_data, response_name(bus_read_response)));

    // address and data apart
    axi_awaddr  = ADDR_START_LIST;
    axi_awvalid = 1'b1;
    aclk_cycles(6);
    write_expect(ADDR_START_LIST, 32'h33, 4'hF, OKAY);
    read_expect(ADDR_START_LIST, 32'h33, OKAY);
    axi_wdata  = 32'h44;
    axi_wstrb  = 4'hF;
    axi_wvalid = 1'b1;
    aclk_cycles(6);
    write_expect(ADDR_START_LIST, 32'h44, 4'hF, OKAY);
    read_expect(ADDR_START_LIST, 32'h44, OKAY);

    // CONTROL while idle
    write_register(ADDR_CONTROL, CONTROL_STOP);
    write_register(ADDR_CONTROL, CONTROL_START | CONTROL_STOP);
    write_expect(ADDR_CONTROL, CONTROL_START, 4'h0, OKAY);
    write_expect(ADDR_CONTROL, CONTROL_START, 4'hE, OKAY);
    read_expect(ADDR_CONTROL, 32'h0, OKAY);
    read_expect(ADDR_STATUS,  32'h0, OKAY);
    clk_cycles(20);
    read_expect(ADDR_STATUS,  32'h0, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
  endtask

  // ====================================================================
  // Test: back-pressure on both streams
  // ====================================================================

  task automatic test_basic();
    int frames;
    int hold;
    int decoded;

    prepare_case("basic");
    frames = case_frame_count;
    hold   = 2;
    if (frames < hold + 3)
      fatal($sformatf("case basic: %0d frames, the word-end hold needs %0d", frames, hold + 3));

    // gaps and a held word end
    score_gap_percent      = 30;
    word_end_ready_percent = 50;
    word_end_hold_at       = hold;
    start_utterance(frames);
    wait_beats((hold + 2) * BEATS);
    clk_cycles(BEATS + 2 * FRAME_BOUND);
    if (beats_accepted != (hold + 2) * BEATS)
      report_error($sformatf("%0d beats accepted with the word end of frame %0d held, expected %0d",
                             beats_accepted, hold, (hold + 2) * BEATS));
    if (!word_end_valid || word_end_data !== case_word_end[hold])
      report_error($sformatf("word end of frame %0d not offered while held (valid %b, 0x%08h)",
                             hold, word_end_valid, word_end_data));
    word_end_hold_at = -1;

    wait_beats(frames * BEATS);
    stop_utterance(CONTROL_STOP);
    finish_utterance(decoded);
    if (decoded != frames)
      report_error($sformatf("case basic: %0d frames decoded, %0d sent", decoded, frames));
  endtask

  // ====================================================================
  // Tests: pruning, read-modify-write and costs
  // ====================================================================

  task automatic run_case(input string name);
    prepare_case(name);
    run_utterance(case_frame_count);
  endtask

  task automatic test_prune();
    run_case("prune_one");
    run_case("prune_bin");
    run_case("prune_all");
    run_case("prune_fine");
    run_case("prune_coarse");
  endtask

  // ====================================================================
  // Test: control while running
  // ====================================================================

  function automatic int busiest_frame(input int first, input int last);
    int best;

    best = first;
    for (int f = first; f <= last; f++)
      if (requested_groups(f) + fanout_slots(f) > requested_groups(best) + fanout_slots(best))
        best = f;
    return best;
  endfunction

  // The sink takes frame 0's word end only after frame 1 has ended, and then holds frame 1's.
  task automatic hold_word_ends();
    int waited;
    int decoded;

    word_end_hold_at = 0;
    start_utterance(4);
    wait_beats(2 * BEATS);
    clk_cycles(2 * FRAME_BOUND);
    if (beats_accepted != 2 * BEATS)
      report_error($sformatf("%0d beats accepted with no word end taken, expected %0d", beats_accepted, 2 * BEATS));
    if (!word_end_valid || word_end_data !== case_word_end[0])
      report_error($sformatf("word end of frame 0 not offered while held (valid %b, 0x%08h)",
                             word_end_valid, word_end_data));

    // frame 2 after the word end of frame 0
    word_end_hold_at = 1;
    waited           = 0;
    while (beats_accepted == 2 * BEATS && waited < 2 * FRAME_BOUND) begin
      @(posedge clk);
      waited++;
    end
    #(skew_ns);
    if (word_ends_taken != 1)
      report_error($sformatf("%0d word ends taken, expected that of frame 0 alone", word_ends_taken));

    // frame 3 waits for the word end of frame 1
    if (beats_accepted == 2 * BEATS) begin
      report_error($sformatf("frame 2 not loaded %0d cycles after the word end of frame 0 was taken", waited));
    end else begin
      wait_beats(3 * BEATS);
      clk_cycles(BEATS + 2 * FRAME_BOUND);
      if (beats_accepted != 3 * BEATS)
        report_error($sformatf("%0d beats accepted with the word end of frame 1 held, expected %0d",
                               beats_accepted, 3 * BEATS));
      if (!word_end_valid || word_end_data !== case_word_end[1])
        report_error($sformatf("word end of frame 1 not offered while held (valid %b, 0x%08h)",
                               word_end_valid, word_end_data));
    end

    // release
    word_end_hold_at = -1;
    wait_word_ends(4);
    stop_utterance(CONTROL_STOP);
    finish_utterance(decoded);
    if (decoded != 4)
      report_error($sformatf("case %s: %0d frames decoded after held word ends, 4 sent", case_name, decoded));
  endtask

  task automatic test_control();
    int          frames;
    int          load_stop;
    int          update_stop;
    int          decoded;
    logic [31:0] status;

    prepare_case("basic");
    frames = case_frame_count;
    if (frames < 5)
      fatal($sformatf("case basic: %0d frames, the control test needs 5", frames));
    load_stop   = frames / 2;
    update_stop = busiest_frame(1, frames - 2);

    // refused accesses while running
    set_irq_enable(1'b0);
    start_utterance(frames);
    wait_beats(BEATS + 10);
    write_register(ADDR_CONTROL, CONTROL_START);
    write_expect(ADDR_BEAM,       32'h0000_1234, 4'hF, SLVERR);
    write_expect(ADDR_PRUNE,      32'h000A_0005, 4'hF, SLVERR);
    write_expect(ADDR_START_LIST, 32'h0000_00A5, 4'hF, SLVERR);
    write_expect(NETWORK_BASE + 14'h0014, ~case_network[5], 4'hF, SLVERR);
    write_expect(FANOUT_BASE + 14'h000C,  ~case_fanout[3],  4'hF, SLVERR);
    write_expect(BACKPTR_BASE,            32'h0,            4'hF, SLVERR);
    read_expect(NETWORK_BASE + 14'h0014, 32'h0, SLVERR);
    read_expect(FANOUT_BASE + 14'h000C,  32'h0, SLVERR);
    check_settings();
    read_status(status);
    if (status != STATUS_RUNNING)
      report_error($sformatf("STATUS 0x%08h while running, expected 0x1", status));

    // STOP during a load
    wait_beats(load_stop * BEATS + 100);
    stop_utterance(CONTROL_STOP);
    read_status(status);
    if (status != STATUS_STOPPING)
      report_error($sformatf("STATUS 0x%08h after STOP in a load, expected 0x3", status));
    finish_utterance(decoded);
    if (decoded != load_stop + 1)
      report_error($sformatf("STOP in the load of frame %0d: %0d frames decoded", load_stop, decoded));
    read_expect(NETWORK_BASE + 14'h0014, case_network[5], OKAY);
    read_expect(FANOUT_BASE + 14'h000C,  case_fanout[3],  OKAY);
    check_settings();

    // irq and IRQ_STATUS
    start_utterance(1);
    wait_beats(BEATS);
    stop_utterance(CONTROL_STOP);
    wait_idle();
    wait_word_ends(1);
    frame_status = 1'b1;
    read_expect(ADDR_IRQ_STATUS, irq_status(1'b1), OKAY);
    check_irq(1'b0, "with IRQ_ENABLE clear");
    set_irq_enable(1'b1);
    check_irq(1'b1, "with IRQ_STATUS.done and IRQ_ENABLE set");
    write_register(ADDR_IRQ_STATUS, 32'h0);
    write_expect(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME, 4'hE, OKAY);
    read_expect(ADDR_IRQ_STATUS, irq_status(1'b1), OKAY);
    set_irq_enable(1'b0);
    check_irq(1'b0, "after IRQ_ENABLE was cleared");
    set_irq_enable(1'b1);
    check_done_and_clear();

    // START and STOP in an update
    start_utterance(frames);
    wait_beats((update_stop + 1) * BEATS);
    check_irq(1'b0, "while running");
    stop_utterance(CONTROL_START | CONTROL_STOP);
    if (beats_accepted > (update_stop + 1) * BEATS)
      $display("STOP in the update of frame %0d met the first beat of frame %0d", update_stop, update_stop + 1);
    finish_utterance(decoded);
    if (beats_accepted == (update_stop + 1) * BEATS && decoded != update_stop + 1)
      report_error($sformatf("STOP in the update of frame %0d: %0d frames decoded", update_stop, decoded));
    set_irq_enable(1'b0);

    // STOP before a first beat
    start_utterance(frames);
    beat_limit = 2 * BEATS;
    wait_word_ends(2);
    clk_cycles(2 * FRAME_BOUND);
    stop_utterance(CONTROL_STOP);
    finish_utterance(decoded);
    if (decoded != 2)
      report_error($sformatf("STOP before the first beat of frame 2: %0d frames decoded", decoded));

    // STOP while the source pauses after the first 2^k beats of a load
    for (int k = 0; k < 8; k++) begin
      start_utterance(1, 1 << k);
      wait_beats(1 << k);
      stop_utterance(CONTROL_STOP);
      beat_limit = BEATS;
      finish_utterance(decoded);
      if (decoded != 1)
        report_error($sformatf("STOP with %0d beats of frame 0 accepted: %0d frames decoded", 1 << k, decoded));
    end

    // word ends held from frame 0, then from frame 1
    hold_word_ends();

    // CONTROL while idle
    scorer_enabled = 1'b1;
    beats_accepted = 0;
    write_register(ADDR_CONTROL, CONTROL_STOP);
    write_register(ADDR_CONTROL, CONTROL_START | CONTROL_STOP);
    clk_cycles(20);
    read_expect(ADDR_STATUS, 32'h0, OKAY);
    scorer_enabled = 1'b0;
  endtask

  // ====================================================================
  // Test: core reset alone
  // ====================================================================

  // Counts aclk edges from the release of one reset pin to the handshake of a read of a register in that
  // pin's domain. The read of a clk register waits through rst_n, while the read of an aclk register is
  // offered after the first edge at which aresetn is high, as AXI requires.
  task automatic release_to_read(input bit bus_pin, output int edges);
    logic [13:0] address;
    logic [31:0] expected;

    address  = bus_pin ? ADDR_ID : ADDR_FRAMES;
    expected = bus_pin ? ID_VALUE : 32'h0;
    axi_araddr = address;
    if (bus_pin) begin
      bus_reset(4);
      aresetn = 1'b1;
    end else begin
      axi_arvalid = 1'b1;
      rst_n       = 1'b0;
      aclk_cycles(4);
      rst_n = 1'b1;
    end

    edges = 0;
    forever begin
      @(posedge aclk);
      edges++;
      if (axi_arvalid && axi_arready)
        break;
      if (edges > 16)
        fatal($sformatf("read 0x%04h not accepted %0d aclk cycles after the reset", address, edges));
      if (bus_pin && edges == 1) begin
        #(skew_ns);
        axi_arvalid = 1'b1;
      end
    end
    #(skew_ns);
    axi_arvalid = 1'b0;

    bus_request(BUS_READ_DATA, address, '0, '0);
    if (bus_read_data !== expected || bus_read_response !== OKAY)
      report_error($sformatf("read 0x%04h after the reset: 0x%08h %s, expected 0x%08h OKAY", address,
                             bus_read_data, response_name(bus_read_response), expected));
  endtask

  realtime choice_time;
  realtime core_reset_time;
  realtime core_release_time;
  realtime response_time;

  // One access with rst_n asserted `offset` ns after the aclk edge that chooses it, held for six clk cycles;
  // none for a negative offset. Edges are sampled 0.5 ns late, so offsets start at 1 ns.
  task automatic access_over_core_reset(input bus_kind_t   kind,
                                        input logic [13:0] address,
                                        input logic [31:0] data,
                                        input realtime     offset);
    aclk_cycles(2);
    core_reset_time   = 0.0;
    core_release_time = 0.0;
    fork
      bus_request(kind, address, data, 4'hF);
      begin
        do begin
          @(posedge aclk);
          #0.5;
        end while (!axi_awready && !axi_arready);
        choice_time = $realtime - 0.5;
        if (offset >= 0.0) begin
          #(offset - 0.5);
          rst_n           = 1'b0;
          core_reset_time = $realtime;
          #(6.0 * period_ns);
          rst_n = 1'b1;
          repeat (2)
            @(posedge clk);
          core_release_time = $realtime;
        end
      end
      begin
        do begin
          @(posedge aclk);
          #0.5;
        end while (!axi_bvalid && !axi_rvalid);
        response_time = $realtime - 0.5;
      end
    join
    clk_cycles(4);
  endtask

  // A BEAM write, a START while idle or a STATUS read while running, over rst_n. An access that answered
  // before the reset has completed and the reset undoes it; any other is performed after the reset.
  task automatic reset_in_access(input int variant, input realtime offset, output bit undone);
    bus_kind_t   kind;
    logic [13:0] address;
    logic [31:0] data;
    logic [1:0]  response;
    realtime     accept_time;
    logic [31:0] value;
    logic [31:0] expected;
    string       access;
    string       target;
    int          waited;

    kind    = variant == 2 ? BUS_READ : BUS_WRITE;
    address = variant == 0 ? ADDR_BEAM : variant == 1 ? ADDR_CONTROL : ADDR_STATUS;
    data    = variant == 0 ? 32'h0000_BA0D : CONTROL_START;
    access  = variant == 0 ? "BEAM write" : variant == 1 ? "START" : "STATUS read";
    target  = variant == 0 ? "BEAM" : "STATUS";

    // running for the read
    expect_score_idle = 1'b0;
    if (variant == 2)
      write_register(ADDR_CONTROL, CONTROL_START);

    access_over_core_reset(kind, address, data, offset);
    undone      = offset >= 0.0 && response_time < core_reset_time;
    response    = variant == 2 ? bus_read_response : bus_write_response;
    accept_time = variant == 2 ? read_accept_time : write_accept_time;
    if (int'((accept_time - choice_time) / period_ns) != 2)
      report_error($sformatf("%s, rst_n %0.0f ns after its choice: handshake at %0.0f ns, not at the next aclk edge",
                             access, offset, accept_time - choice_time));
    if (offset >= 0.0 && !undone && response_time <= core_release_time)
      report_error($sformatf("%s, rst_n %0.0f ns after its choice: response at %0.0f ns, in the reset (to %0.0f ns)",
                             access, offset, response_time - choice_time, core_release_time - choice_time));
    if (response !== OKAY)
      report_error($sformatf("%s, rst_n %0.0f ns after its choice: response %s", access, offset,
                             response_name(response)));

    // outcome
    case (variant)
      0: begin
        expected = undone ? BEAM_RESET : 32'h0000_BA0D;
        read_register(ADDR_BEAM, value);
      end
      1: begin
        expected = undone ? 32'h0 : STATUS_RUNNING;
        waited   = 0;
        while (!undone && !score_ready && waited < FRAME_BOUND) begin
          @(posedge clk);
          waited++;
        end
        #(skew_ns);
        if (!undone && !score_ready)
          report_error($sformatf("START, rst_n %0.0f ns after its choice: score_ready low after %0d cycles",
                                 offset, waited));
        read_register(ADDR_STATUS, value);
      end
      default: begin
        expected = offset < 0.0 || undone ? STATUS_RUNNING : 32'h0;
        value    = bus_read_data;
      end
    endcase
    if (value !== expected)
      report_error($sformatf("%s, rst_n %0.0f ns after its choice, response at %0.0f ns: %s 0x%08h, expected 0x%08h",
                             access, offset, response_time - choice_time, target, value, expected));

    // idle again
    read_register(ADDR_STATUS, value);
    if (value[0]) begin
      write_register(ADDR_CONTROL, CONTROL_STOP);
      wait_idle();
    end
    expect_score_idle = 1'b1;
    write_register(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME);
  endtask

  // rst_n from the edge that chooses an access until after its response, in steps of 3 ns
  task automatic sweep_core_reset();
    realtime latency;
    int      points;
    int      undone_count;
    bit      undone;

    scorer_enabled = 1'b0;
    for (int variant = 0; variant < 3; variant++) begin
      reset_in_access(variant, -1.0, undone);
      latency      = response_time - choice_time;
      points       = 0;
      undone_count = 0;
      for (realtime offset = 1.0; offset < latency + period_ns; offset += 3.0) begin
        reset_in_access(variant, offset, undone);
        points++;
        undone_count += int'(undone);
      end
      $display("rst_n over access %0d: response %0.0f ns after the choice, %0d points, %0d answered before the reset",
               variant, latency, points, undone_count);
    end
  endtask

  // rst_n alone after beat 137 of frame 1. After the one frame end before it frame_toggle is high, so the
  // reset's own clear of the toggle changes it, unlike the cut of frame 2.
  task automatic cut_frame_one(input bit keep_frame);
    write_settings();
    start_utterance(case_frame_count);
    beat_limit = BEATS + 138;
    wait_beats(beat_limit);
    if (word_ends_taken != 1)
      report_error($sformatf("%0d word ends before the reset in frame 1", word_ends_taken));
    read_expect(ADDR_IRQ_STATUS, IRQ_FRAME, OKAY);
    if (!keep_frame)
      clear_frame();

    // cut
    rst_n          = 1'b0;
    word_end_limit = 0;
    clk_cycles(2);
    expect_score_idle = 1'b1;
    clk_cycles(4);
    rst_n = 1'b1;
    clk_cycles(16);
    read_expect(ADDR_IRQ_STATUS, keep_frame ? IRQ_DONE | IRQ_FRAME : IRQ_DONE, OKAY);
    read_expect(ADDR_FRAMES, 32'h0, OKAY);
    write_register(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME);
    frame_status = 1'b0;
  endtask

  task automatic test_reset_core();
    int frame;
    int decoded;
    int core_edges;
    int bus_edges;
    int core_bypass_edges;
    int bus_bypass_edges;

    prepare_case("restart");
    frame = case_frame_count > 3 ? 2 : case_frame_count - 1;
    set_irq_enable(1'b1);

    // rst_n after beat 137
    start_utterance(case_frame_count);
    beat_limit = frame * BEATS + 138;
    wait_beats(beat_limit);
    if (word_ends_taken != frame)
      report_error($sformatf("%0d word ends before the reset in frame %0d", word_ends_taken, frame));

    // The load waits for beat 138, so no frame can end until the reset.
    read_expect(ADDR_IRQ_STATUS, IRQ_FRAME, OKAY);
    clear_frame();
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    rst_n          = 1'b0;
    beat_limit     = case_frame_count * BEATS;
    word_end_limit = 0;
    clk_cycles(2);
    expect_score_idle = 1'b1;

    // aclk side during rst_n
    read_expect(ADDR_ID,         ID_VALUE, OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h1,    OKAY);
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    read_expect(14'h0100, 32'h0, DECERR);
    write_expect(14'h2800, 32'h1, 4'hF, DECERR);

    // clk side held off
    axi_awaddr  = ADDR_START_LIST;
    axi_wdata   = 32'h77;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_araddr  = ADDR_BEAM;
    axi_arvalid = 1'b1;
    repeat (8) begin
      @(posedge aclk);
      if (axi_awready || axi_arready)
        report_error("access to a clk register accepted while rst_n is low");
    end
    #(skew_ns);
    rst_n = 1'b1;
    bus_write_and_read(ADDR_START_LIST, 32'h77, ADDR_BEAM);
    if (bus_write_response !== OKAY)
      report_error($sformatf("START_LIST write held over rst_n: response %s", response_name(bus_write_response)));
    if (bus_read_data !== BEAM_RESET || bus_read_response !== OKAY)
      report_error($sformatf("BEAM read held over rst_n: 0x%08h %s, expected 0x%08h OKAY", bus_read_data,
                             response_name(bus_read_response), BEAM_RESET));
    if (beats_accepted != frame * BEATS + 138)
      report_error($sformatf("%0d beats accepted across rst_n, expected %0d", beats_accepted, frame * BEATS + 138));

    // reset values and done
    read_expect(ADDR_STATUS,     32'h0,       OKAY);
    read_expect(ADDR_PRUNE,      PRUNE_RESET, OKAY);
    read_expect(ADDR_START_LIST, 32'h77,      OKAY);
    read_expect(ADDR_FRAMES,     32'h0,       OKAY);
    read_expect(ADDR_BP_COUNT,   32'h0,       OKAY);
    read_expect(ADDR_CONTROL,    32'h0,       OKAY);
    clk_cycles(100);
    check_done_and_clear();

    // read held over an idle reset
    bus_request(BUS_READ_ADDRESS, ADDR_FRAMES, '0, '0);
    rst_n = 1'b0;
    clk_cycles(6);
    rst_n = 1'b1;
    bus_request(BUS_READ_DATA, ADDR_FRAMES, '0, '0);
    if (bus_read_data !== 32'h0 || bus_read_response !== OKAY)
      report_error($sformatf("FRAMES read held over rst_n: 0x%08h %s", bus_read_data, response_name(bus_read_response)));

    // accesses right after release
    for (int delay = 0; delay < 4; delay++) begin
      write_register(ADDR_START_LIST, 32'h5A);
      rst_n = 1'b0;
      clk_cycles(5);
      rst_n = 1'b1;
      aclk_cycles(delay);
      write_register(ADDR_BEAM, 32'h0000_0100 + delay);
      read_expect(ADDR_BEAM,       32'h0000_0100 + delay, OKAY);
      read_expect(ADDR_START_LIST, 32'h0,                 OKAY);
      read_expect(ADDR_IRQ_STATUS, 32'h0,                 OKAY);
    end

    // rst_n across one access
    sweep_core_reset();

    // cut frames after an odd count of frame ends
    cut_frame_one(1'b0);
    cut_frame_one(1'b1);

    // In test mode both resets come from the pins, without the synchronisers' two cycles. Each read is
    // then accepted one aclk cycle earlier: two clk cycles for rst_n, and for aresetn two aclk cycles
    // less the first, in which the read may not yet be offered.
    release_to_read(1'b0, core_edges);
    release_to_read(1'b1, bus_edges);
    test_mode = 1'b1;
    release_to_read(1'b0, core_bypass_edges);
    release_to_read(1'b1, bus_bypass_edges);
    $display("read after reset release, aclk cycles: rst_n %0d, %0d in test mode; aresetn %0d, %0d in test mode",
             core_edges, core_bypass_edges, bus_edges, bus_bypass_edges);
    if (core_bypass_edges != core_edges - 1)
      report_error($sformatf("FRAMES read %0d aclk cycles after rst_n in test mode, %0d in func mode",
                             core_bypass_edges, core_edges));
    if (bus_bypass_edges != bus_edges - 1)
      report_error($sformatf("ID read %0d aclk cycles after aresetn in test mode, %0d in func mode",
                             bus_bypass_edges, bus_edges));
    set_irq_enable(1'b1);

    // restart from frame 0, in test mode
    scorer_enabled = 1'b0;
    write_settings();
    start_utterance(case_frame_count);
    wait_beats(case_frame_count * BEATS);
    stop_utterance(CONTROL_STOP);
    finish_utterance(decoded);
    if (decoded != case_frame_count)
      report_error($sformatf("case restart: %0d frames decoded, %0d sent", decoded, case_frame_count));
  endtask

  // ====================================================================
  // Test: bus reset alone
  // ====================================================================

  task automatic bus_reset(input int aclk_count);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
    aresetn      = 1'b0;
    irq_enabled  = 1'b0;
    frame_status = 1'b0;
    aclk_cycles(aclk_count);
  endtask

  // Frame ends are at least 256 clk cycles apart, so the accesses that follow meet no other frame end.
  task automatic wait_frame_end();
    clear_frame();
    poll_frame();
  endtask

  // Offers a write, which the slave chooses at the next aclk edge, and asserts aresetn 1 ns after that edge,
  // before the handshake.
  task automatic cut_chosen_write(input logic [13:0] address, input logic [31:0] data);
    aclk_cycles(2);
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    @(posedge aclk);
    #0.5;
    if (!axi_awready || !axi_wready)
      report_error($sformatf("write 0x%04h not chosen at the first aclk edge", address));
    #0.5;
    bus_reset(2);
    aresetn = 1'b1;
  endtask

  // decoder still idle
  task automatic stop_if_running(input string situation);
    logic [31:0] status;

    clk_cycles(16);
    if (score_ready)
      report_error($sformatf("score_ready high %s", situation));
    read_status(status);
    if (status != 32'h0) begin
      report_error($sformatf("STATUS 0x%08h %s", status, situation));
      write_register(ADDR_CONTROL, CONTROL_STOP);
      wait_idle();
      write_register(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME);
    end
    expect_score_idle = 1'b1;
  endtask

  task automatic cut_chosen_writes();
    logic [31:0] beam;

    write_register(NETWORK_BASE + 14'h0D30, 32'h0);
    cut_chosen_write(NETWORK_BASE + 14'h0D30, 32'h00FF_00F0);
    read_expect(NETWORK_BASE + 14'h0D30, 32'h0, OKAY);
    write_register(NETWORK_BASE + 14'h0D30, case_network[844]);

    read_register(ADDR_BEAM, beam);
    cut_chosen_write(ADDR_BEAM, beam ^ BEAM_MASK);
    read_expect(ADDR_BEAM, beam, OKAY);
    write_register(ADDR_BEAM, beam);

    expect_score_idle = 1'b0;
    cut_chosen_write(ADDR_CONTROL, CONTROL_START);
    stop_if_running("after a START cut by aresetn before its handshake");
  endtask

  task automatic test_reset_bus();
    logic [31:0] data;
    logic [1:0]  response;
    int          frames;
    int          decoded;

    prepare_case("basic");
    frames = case_frame_count;
    if (frames < 6)
      fatal($sformatf("case basic: %0d frames, the bus reset test needs 6", frames));

    // writes cut before their handshake
    cut_chosen_writes();

    // empty utterance sets done
    expect_score_idle = 1'b0;
    write_register(ADDR_CONTROL, CONTROL_START);
    write_register(ADDR_CONTROL, CONTROL_STOP);
    wait_idle();
    read_expect(ADDR_IRQ_STATUS, 32'h1, OKAY);
    set_irq_enable(1'b1);
    check_irq(1'b1, "with IRQ_STATUS.done and IRQ_ENABLE set");

    // read in flight, every interrupt bit set
    write_register(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FRAME);
    start_utterance(frames);
    wait_beats(2 * BEATS + 50);
    wait_frame_end();
    read_expect(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME, OKAY);
    read_expect(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_FRAME, OKAY);
    bus_request(BUS_READ_ADDRESS, ADDR_BP_COUNT, '0, '0);
    bus_reset(5);
    aresetn = 1'b1;
    axi_read(ADDR_ID, data, response);
    if (data !== ID_VALUE || response !== OKAY)
      report_error($sformatf("ID read after aresetn: 0x%08h %s", data, response_name(response)));
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    read_expect(ADDR_IRQ_ENABLE, 32'h0, OKAY);
    check_irq(1'b0, "after aresetn");

    // frame end after the reset
    write_register(ADDR_IRQ_ENABLE, IRQ_FRAME);
    wait_frame_end();
    check_irq(1'b1, "with IRQ_STATUS.frame set after aresetn");
    read_expect(ADDR_IRQ_STATUS, IRQ_FRAME, OKAY);

    // write in flight
    wait_beats(4 * BEATS + 50);
    wait_frame_end();
    bus_request(BUS_WRITE_ADDRESS, ADDR_BEAM, 32'h0000_00AB, 4'hF);
    bus_reset(4);
    aresetn = 1'b1;
    set_irq_enable(1'b1);
    read_expect(ADDR_IRQ_ENABLE, 32'h1, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    check_irq(1'b0, "after aresetn with IRQ_STATUS clear");

    // utterance unchanged
    wait_beats(frames * BEATS);
    stop_utterance(CONTROL_STOP);
    finish_utterance(decoded);
    if (decoded != frames)
      report_error($sformatf("case basic: %0d frames decoded, %0d sent", decoded, frames));
    check_settings();
  endtask

  // ====================================================================
  // Test: frame interrupt
  // ====================================================================

  int set_delay [2];
  int end_delay [2];
  int clear_delay;

  // irq for every IRQ_ENABLE value
  task automatic check_enables(input logic [31:0] status);
    for (int enable = 0; enable < 4; enable++) begin
      write_register(ADDR_IRQ_ENABLE, 32'(enable));
      read_expect(ADDR_IRQ_ENABLE, 32'(enable), OKAY);
      check_irq((status & 32'(enable)) != 0, $sformatf("with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", status, enable));
    end
    write_register(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // irq at and after a write's handshake
  task automatic write_and_follow(input logic [13:0] address, input logic [31:0] data, input logic expected);
    logic previous;

    previous = irq;
    bus_request(BUS_WRITE_ADDRESS, address, data, 4'hF);
    if (irq !== previous)
      report_error($sformatf("irq %b at the handshake edge of a write of 0x%0h to 0x%04h, expected %b until the next",
                             irq, data, address, previous));
    aclk_cycles(1);
    if (irq !== expected)
      report_error($sformatf("irq %b one aclk cycle after the handshake of a write of 0x%0h to 0x%04h, expected %b",
                             irq, data, address, expected));
    bus_request(BUS_WRITE_RESPONSE, address, data, 4'hF);
    if (bus_write_response !== OKAY)
      report_error($sformatf("write 0x%04h = 0x%08h: response %s", address, data, response_name(bus_write_response)));
    aclk_cycles(2);
  endtask

  task automatic one_frame();
    start_utterance(1);
    wait_beats(BEATS);
    stop_utterance(CONTROL_STOP);
    wait_idle();
    wait_word_ends(1);
  endtask

  // One-frame utterance whose first beat is accepted at clk edge origin + 2 + shift, origin being an aclk
  // edge. Frame 0 updates no group, so its end lies a fixed number of cycles after its first beat.
  task automatic start_single_frame(input int shift, output int origin);
    start_utterance(1, 0);
    aclk_cycles(32);
    origin = clk_edges;
    repeat (shift)
      @(posedge clk);
    @(negedge clk);
    beat_limit = BEATS;
  endtask

  task automatic stop_single_frame();
    stop_utterance(CONTROL_STOP);
    wait_idle();
    wait_word_ends(1);
    write_register(ADDR_IRQ_STATUS, IRQ_DONE);
  endtask

  function automatic string phase_name(input int shift);
    return end_delay[shift] % 2 == 0 ? "on an aclk edge" : "between aclk edges";
  endfunction

  // Frame 0 at both phases of aclk. irq rises one aclk cycle after the edge that sets frame, which is the
  // first aclk edge after the clk edge at which FRAMES advances. Moving the load by one clk cycle leaves
  // that aclk edge in place when the frame end moves off an aclk edge, and moves it by one aclk cycle
  // when the frame end moves onto one, which gives the clk edge of each frame end.
  task automatic measure_frame_end();
    int origin;
    int call;
    int fall;

    write_register(ADDR_IRQ_ENABLE, IRQ_FRAME);
    for (int shift = 0; shift < 2; shift++) begin
      write_register(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME);
      start_single_frame(shift, origin);
      if (irq !== 1'b0)
        report_error("irq high with IRQ_STATUS clear");
      wait_irq("from frame 0");
      set_delay[shift] = clk_edges - 2 - origin;

      // clear timing, no frame end due
      if (shift == 0) begin
        aclk_cycles(4);
        call = clk_edges;
        write_register(ADDR_IRQ_STATUS, IRQ_FRAME);
        aclk_cycles(4);
        fall = call + 1;
        while (fall < clk_edges && irq_trace[fall % IRQ_TRACE] !== 1'b0)
          fall++;
        clear_delay = fall - 2 - call;
        if (fall >= clk_edges || clear_delay <= 0 || clear_delay % 2 != 0)
          fatal($sformatf("irq did not fall in the aclk cycle after a clear of IRQ_STATUS.frame (%0d clk edges)",
                          fall - call));
      end
      stop_single_frame();
    end
    frame_status = 1'b1;

    if (set_delay[1] == set_delay[0])
      end_delay[0] = set_delay[0] - 2;
    else if (set_delay[1] == set_delay[0] + 2)
      end_delay[0] = set_delay[0] - 1;
    else
      fatal($sformatf("frame 0 sets IRQ_STATUS.frame %0d and %0d clk edges after loads one clk cycle apart",
                      set_delay[0], set_delay[1]));
    end_delay[1] = end_delay[0] + 1;
    $display("frame 0 ends %0d and %0d clk edges after the origin, sets frame at %0d and %0d; clear acts %0d late",
             end_delay[0], end_delay[1], set_delay[0], set_delay[1], clear_delay);
  endtask

  // clear offset aclk cycles from the set edge
  task automatic clear_at_frame_end(input int shift, input int offset);
    int origin;
    int set_edge;
    int clear_edge;
    bit frame;

    frame = frame_status;
    start_single_frame(shift, origin);
    set_edge   = origin + set_delay[shift];
    clear_edge = set_edge + 2 * offset;
    wait_clk_edge(clear_edge - clear_delay);
    write_register(ADDR_IRQ_STATUS, IRQ_FRAME);
    wait_clk_edge(set_edge + 16);

    // set wins at its own edge
    for (int aclk_edge = set_edge - 6; aclk_edge <= set_edge + 6; aclk_edge += 2) begin
      frame = aclk_edge == set_edge || (frame && aclk_edge != clear_edge);
      if (irq_trace[(aclk_edge + 2) % IRQ_TRACE] !== frame)
        report_error($sformatf("frame end %s, clear %0d from the set edge: irq %b at %0d from it, expected %b",
                               phase_name(shift), offset, irq_trace[(aclk_edge + 2) % IRQ_TRACE],
                               (aclk_edge + 2 - set_edge) / 2, frame));
    end
    frame_status = frame;
    read_expect(ADDR_IRQ_STATUS, irq_status(1'b0), OKAY);
    stop_single_frame();
  endtask

  // rst_n just after FRAMES advances
  task automatic reset_after_frame_end(input int shift);
    int origin;

    write_register(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME);
    start_single_frame(shift, origin);
    wait_clk_edge(origin + end_delay[shift]);
    rst_n          = 1'b0;
    word_end_limit = 0;
    clk_cycles(2);
    expect_score_idle = 1'b1;
    clk_cycles(4);
    rst_n = 1'b1;
    clk_cycles(16);
    read_expect(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME, OKAY);
    read_expect(ADDR_FRAMES, 32'h0, OKAY);
    write_settings();
  endtask

  // aresetn over a frame end
  task automatic bus_reset_over_frame_end();
    int origin;

    write_register(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME);
    start_single_frame(0, origin);
    wait_clk_edge(origin + set_delay[0] - 40);
    bus_reset(40);
    aresetn = 1'b1;
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    read_expect(ADDR_FRAMES, 32'h1, OKAY);
    aclk_cycles(8);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    stop_single_frame();
  endtask

  task automatic test_frame_irq();
    int frames;
    int decoded;
    int first;

    // prune_one has the closest frame ends of all cases.
    prepare_case("prune_one");
    frames = case_frame_count;
    read_expect(ADDR_ID, ID_VALUE, OKAY);

    // one event per frame, the first half by irq, the rest by polling with the frame enable clear
    write_register(ADDR_IRQ_ENABLE, IRQ_FRAME);
    start_utterance(frames);
    for (int ended = 1; ended <= frames; ended++) begin
      if (ended <= frames / 2) begin
        wait_irq($sformatf("for frame end %0d", ended));
      end else begin
        if (ended == frames / 2 + 1)
          set_irq_enable(1'b1);
        poll_frame();
      end
      read_expect(ADDR_FRAMES, ended, OKAY);
      read_expect(ADDR_IRQ_STATUS, IRQ_FRAME, OKAY);
      check_irq(ended <= frames / 2, $sformatf("with IRQ_STATUS.frame set by frame end %0d", ended));
      if (ended < frames) begin
        clear_frame();
        check_irq(1'b0, "after IRQ_STATUS.frame was cleared");
      end
    end
    stop_utterance(CONTROL_STOP);
    finish_utterance(decoded);
    if (decoded != frames)
      report_error($sformatf("case %s: %0d frames decoded, %0d sent", case_name, decoded, frames));
    set_irq_enable(1'b0);

    // clear of one bit, irq for each enable
    one_frame();
    read_expect(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME, OKAY);
    check_enables(IRQ_DONE | IRQ_FRAME);
    write_expect(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME, 4'hE, OKAY);
    read_expect(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_FRAME, OKAY);
    write_register(ADDR_IRQ_STATUS, IRQ_FRAME);
    read_expect(ADDR_IRQ_STATUS, IRQ_DONE, OKAY);
    check_enables(IRQ_DONE);
    one_frame();
    write_register(ADDR_IRQ_STATUS, IRQ_DONE);
    read_expect(ADDR_IRQ_STATUS, IRQ_FRAME, OKAY);
    check_enables(IRQ_FRAME);
    write_register(ADDR_IRQ_STATUS, IRQ_FRAME);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    check_enables(32'h0);
    frame_status = 1'b0;

    // irq one aclk cycle after the handshake
    one_frame();
    write_register(ADDR_IRQ_STATUS, IRQ_FRAME);
    aclk_cycles(2);
    write_and_follow(ADDR_IRQ_ENABLE, IRQ_DONE, 1'b1);
    write_and_follow(ADDR_IRQ_ENABLE, 32'h0,    1'b0);
    write_and_follow(ADDR_IRQ_ENABLE, IRQ_DONE, 1'b1);
    write_and_follow(ADDR_IRQ_STATUS, IRQ_DONE, 1'b0);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    write_register(ADDR_IRQ_ENABLE, 32'h0);

    // clear and frame end in one aclk cycle, at both phases
    measure_frame_end();
    for (int shift = 0; shift < 2; shift++)
      for (int offset = -1; offset <= 1; offset++)
        clear_at_frame_end(shift, offset);

    // resets at a frame end
    // The frame end between aclk edges goes first, so that the other starts from a toggle cleared by rst_n.
    first = end_delay[0] % 2 == 1 ? 0 : 1;
    reset_after_frame_end(first);
    reset_after_frame_end(1 - first);
    bus_reset_over_frame_end();
  endtask

  // ====================================================================
  // Test: backpointer reads while written
  // ====================================================================

  logic [31:0] ring_before  [RING];
  int          ring_version [RING];
  int          ring_reads       = 0;
  int          ring_changes     = 0;

  task automatic check_ring_read(input int index, input logic [31:0] data);
    int found;

    // oldest version not older than the last seen
    found = -2;
    if (ring_version[index] < 0 && data === ring_before[index])
      found = -1;
    for (int r = index; found == -2 && r < case_record_count; r += RING)
      if (r >= ring_version[index] && data === case_backptr[r + 1])
        found = r;
    ring_reads++;
    if (found == -2)
      report_error($sformatf("backpointer index %0d read 0x%08h while written: neither an earlier nor a later record",
                             index, data));
    else begin
      if (found != ring_version[index])
        ring_changes++;
      ring_version[index] = found;
    end
  endtask

  task automatic test_backptr();
    logic [31:0] count;
    logic [31:0] data;
    int          frames;
    int          decoded;
    int          index;

    prepare_case("basic");
    frames = case_frame_count;
    // The reads below reach index RING - 1 while the count is 0, and an
    // unwritten word holds whatever the macro powered up with.
    for (int i = 0; i < RING; i++) begin
      ring_version[i] = -1;
      if (i <= case_record_count || i == RING - 1)
        read_register(BACKPTR_BASE + 14'(4 * i), ring_before[i]);
    end

    // next and last written index
    start_utterance(frames);
    while (beats_accepted < frames * BEATS) begin
      read_register(ADDR_BP_COUNT, count);
      for (int k = 0; k < 3; k++) begin
        index = (int'(count) + (k == 1 ? RING - 1 : 0)) % RING;
        read_register(BACKPTR_BASE + 14'(4 * index), data);
        check_ring_read(index, data);
      end
    end
    $display("%0d backpointer reads while written, %0d saw a record change", ring_reads, ring_changes);
    if (ring_changes == 0)
      report_error("no backpointer read saw a record change");
    stop_utterance(CONTROL_STOP);
    finish_utterance(decoded);
    if (decoded != frames)
      report_error($sformatf("case basic: %0d frames decoded, %0d sent", decoded, frames));
  endtask

  // ====================================================================
  // Test selection
  // ====================================================================

  initial begin
    int unsigned seed;

    void'($value$plusargs("test=%s", test_name));
    seed = 32'h5653_4400;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + test_name[i];
    void'($urandom(seed));

    // Both resets fall after time 0, so that the asynchronous resets act before the first clock edge.
    #1.0;
    rst_n   = 1'b0;
    aresetn = 1'b0;
    @(posedge aclk);
    #(skew_ns);
    aclk_cycles(4);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    aclk_cycles(3);
    bench_started = 1'b1;

    case (test_name)
      "workload":   test_workload();
      "load":       test_load();
      "basic":      test_basic();
      "prune":      test_prune();
      "rmw":        run_case("rmw");
      "cost":       run_case("cost");
      "control":    test_control();
      "reset_core": test_reset_core();
      "reset_bus":  test_reset_bus();
      "backptr":    test_backptr();
      "frame_irq":  test_frame_irq();
      default:      report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #(2_000_000.0);
    fatal($sformatf("watchdog: %s still running", test_name));
  end

endmodule
