// ----------------------------------------------------------------------------
// seaway_window_tb.sv  Directed tone into the RLS pause window
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module seaway_window_tb;

  import seaway_window_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES            = 4;
  localparam int LATENCY_LIMIT    = 256 / LANES + 26;
  localparam int SUBBANDS         = 18;
  localparam int PROBE_WORDS      = 40;
  localparam int MAX_PROBES       = 640;
  localparam int READY_LIMIT      = 1000;
  localparam int DRAIN_LIMIT      = 20000;

  // Partition 1 serves subbands 1, 7 and 13. Subband 1 is updated.
  localparam int TARGET           = 1;
  localparam int UPDATE_SUBBAND   = 1;
  localparam int MEASURED_SUBBAND = 7;

  // The burst starts this long after the probe has left, so that the
  // observation can be placed before or after the burst's first tone.
  localparam int BURST_GAP        = 400;

  // Sequence that reaches the window, from the search grid
  localparam int BURST_DEFAULT    = 5;
  localparam int UPDATE_DEFAULT   = 46;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic           clk              = 1'b0;
  logic           rst_n            = 1'b0;
  logic           tone_in_valid    = 1'b0;
  logic           tone_in_ready;
  logic [255:0]   tone_in_data     = '0;
  logic           tone_in_first    = 1'b0;
  logic [4:0]     tone_in_subband  = '0;
  logic           tone_in_probe    = 1'b0;
  logic           tone_out_valid;
  logic           tone_out_ready   = 1'b0;
  logic [255:0]   tone_out_data;
  logic           tone_out_first;
  logic [4:0]     tone_out_subband;
  logic           obs_valid        = 1'b0;
  logic [127:0]   obs_data         = '0;
  logic [4:0]     obs_subband      = '0;
  logic           pclk             = 1'b0;
  logic           presetn          = 1'b0;
  logic [11:0]    apb_paddr        = '0;
  logic           apb_psel         = 1'b0;
  logic           apb_penable      = 1'b0;
  logic           apb_pwrite       = 1'b0;
  logic [31:0]    apb_pwdata       = '0;
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;
  logic           tck              = 1'b0;
  logic           trst_n           = 1'b0;
  logic           tap_tms          = 1'b1;
  logic           tap_tdi          = 1'b0;
  logic           tap_tdo;
  logic           tap_tdo_en;
  logic [31:0]    scan_in          = '0;
  logic [31:0]    scan_out;
  logic           scan_en          = 1'b0;
  logic           test_mode        = 1'b0;

  seaway dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .tone_in_valid    (tone_in_valid),
    .tone_in_ready    (tone_in_ready),
    .tone_in_data     (tone_in_data),
    .tone_in_first    (tone_in_first),
    .tone_in_subband  (tone_in_subband),
    .tone_in_probe    (tone_in_probe),
    .tone_out_valid   (tone_out_valid),
    .tone_out_ready   (tone_out_ready),
    .tone_out_data    (tone_out_data),
    .tone_out_first   (tone_out_first),
    .tone_out_subband (tone_out_subband),
    .obs_valid        (obs_valid),
    .obs_data         (obs_data),
    .obs_subband      (obs_subband),
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .tck              (tck),
    .trst_n           (trst_n),
    .tap_tms          (tap_tms),
    .tap_tdi          (tap_tdi),
    .tap_tdo          (tap_tdo),
    .tap_tdo_en       (tap_tdo_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    #0.2;
    forever begin
      clk = 1'b1;
      #0.416;
      clk = 1'b0;
      #0.417;
    end
  end

  initial begin
    #1.3;
    forever begin
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
      #2.5;
    end
  end

  initial begin
    #7.1;
    forever begin
      tck = 1'b1;
      #10;
      tck = 1'b0;
      #10;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("WINDOW FAIL: %s", message);
    end
  endfunction

  function automatic void print_verdict();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("WINDOW PASS");
    end else begin
      $display("WINDOW FAIL");
    end
  endfunction

  // ==========================================================================
  // Stimulus data
  // ==========================================================================

  logic [31:0] random_state = 32'h1F3D5B79;
  logic [31:0] index_words  [2 * SUBBANDS];
  logic [31:0] probe_words  [MAX_PROBES * PROBE_WORDS];

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Samples at -6 dBFS
  function automatic logic [1023:0] random_tone();
    logic [1023:0] x;
    logic [31:0]   bits;
    for (int sample = 0; sample < 32; sample++) begin
      bits = next_random();
      x[32 * sample +: 32] = {{2{bits[30]}}, bits[29:16], {2{bits[14]}}, bits[13:0]};
    end
    return x;
  endfunction

  // First update of a subband from the chain vectors of the sign-off bench
  function automatic int probe_base(input int subband);
    return (int'(index_words[2 * subband + 1]) - subband) * PROBE_WORDS;
  endfunction

  function automatic logic [1023:0] probe_vector(input int subband);
    logic [1023:0] x;
    for (int word = 0; word < 32; word++) begin
      x[32 * word +: 32] = probe_words[probe_base(subband) + 1 + word];
    end
    return x;
  endfunction

  function automatic logic [127:0] observation_word(input int subband);
    logic [127:0] r;
    for (int word = 0; word < 4; word++) begin
      r[32 * word +: 32] = probe_words[probe_base(subband) + 33 + word];
    end
    return r;
  endfunction

  // ==========================================================================
  // Tone source
  // ==========================================================================

  typedef struct {
    int             id;
    logic [4:0]     subband;
    bit             probe;
    logic [1023:0]  data;
    int             due;
    int             accept_edge;
  } tone_t;

  tone_t  send_queue     [$];
  tone_t  expected_queue [$];
  tone_t  source_tone;
  bit     source_loaded  = 1'b0;
  bit     ready_seen     = 1'b0;
  int     source_beat    = 0;
  int     next_id        = 0;
  int     accept_edges   [int];

  // Inputs change at the falling edge. tone_in_ready there is its value at
  // the next rising edge, because it comes from registers only.
  always @(negedge clk) begin : tone_source
    if (source_loaded && tone_in_valid && ready_seen) begin
      if (source_beat == 0) begin
        source_tone.accept_edge = cycle;
        accept_edges[source_tone.id] = cycle;
        expected_queue.push_back(source_tone);
      end
      source_beat++;
      if (source_beat == 4) begin
        source_loaded = 1'b0;
      end
    end
    if (!source_loaded && send_queue.size() > 0 && cycle >= send_queue[0].due) begin
      source_tone   = send_queue.pop_front();
      source_loaded = 1'b1;
      source_beat   = 0;
    end
    if (source_loaded) begin
      tone_in_valid   = 1'b1;
      tone_in_data    = source_tone.data[256 * source_beat +: 256];
      tone_in_first   = (source_beat == 0);
      tone_in_subband = source_tone.subband;
      tone_in_probe   = source_tone.probe;
    end else begin
      tone_in_valid   = 1'b0;
      tone_in_first   = 1'b0;
    end
    ready_seen = (tone_in_ready === 1'b1);
  end

  function automatic int queue_tone(input int subband, input bit probe, input logic [1023:0] data, input int due);
    tone_t tone;
    tone.id          = next_id;
    tone.subband     = 5'(subband);
    tone.probe       = probe;
    tone.data        = data;
    tone.due         = due;
    tone.accept_edge = -1;
    next_id++;
    send_queue.push_back(tone);
    return tone.id;
  endfunction

  // ==========================================================================
  // Observation source
  // ==========================================================================

  int           word_due     = -1;
  logic [127:0] word_data    = '0;
  int           word_edge    = -1;

  always @(negedge clk) begin : observation_source
    if (word_due >= 0 && cycle >= word_due) begin
      obs_valid   = 1'b1;
      obs_data    = word_data;
      obs_subband = 5'(UPDATE_SUBBAND);
      word_edge   = cycle + 1;
      word_due    = -1;
    end else begin
      obs_valid   = 1'b0;
    end
  end

  // ==========================================================================
  // Tone sink
  // ==========================================================================

  logic [1023:0] sink_tone      = '0;
  logic [4:0]    sink_subband   = '0;
  int            sink_beat      = 0;
  int            delivered      = 0;
  int            latencies      [int];
  int            fourth_edges   [int];

  // tone_out_ready stays high, so every valid beat seen at the falling edge
  // is transferred at the next rising edge.
  always @(negedge clk) begin : tone_sink
    tone_t entry;
    if (rst_n === 1'b1 && tone_out_valid === 1'b1) begin
      if (tone_out_first === 1'b1) begin
        check(sink_beat == 0, $sformatf("tone_out_first on beat %0d at cycle %0d", sink_beat, cycle));
        sink_beat    = 0;
        sink_subband = tone_out_subband;
      end
      sink_tone[256 * sink_beat +: 256] = tone_out_data;
      sink_beat++;
      if (sink_beat == 4) begin
        sink_beat = 0;
        if (expected_queue.size() == 0) begin
          check(1'b0, $sformatf("a tone of subband %0d left that was never accepted", sink_subband));
        end else begin
          entry = expected_queue.pop_front();
          delivered++;
          fourth_edges[entry.id] = cycle + 1;
          latencies[entry.id]    = cycle + 1 - entry.accept_edge;
          check(sink_subband === entry.subband,
                $sformatf("tone %0d of subband %0d left as subband %0d", entry.id, entry.subband, sink_subband));
          if (entry.probe) begin
            check(sink_tone === entry.data, $sformatf("probe tone %0d did not leave with y = x", entry.id));
          end
          $display("NOTE tone %0d, subband %0d: first beat at edge %0d, fourth beat out at edge %0d, %0d cycles",
                   entry.id, entry.subband, entry.accept_edge, cycle + 1, cycle + 1 - entry.accept_edge);
        end
      end
    end
    tone_out_ready = (rst_n === 1'b1);
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  int burst          = BURST_DEFAULT;
  int update_offset  = UPDATE_DEFAULT;
  int tone_offset    = 0;
  bit measured       = 1'b0;
  int latency_limit  = LATENCY_LIMIT;
  int probe_id       = -1;
  int measured_id    = -1;
  int burst_start    = 0;

  task automatic wait_delivered(input int id, input int limit);
    int start;
    start = cycle;
    while (!fourth_edges.exists(id) && cycle - start < limit) begin
      @(negedge clk);
    end
    check(fourth_edges.exists(id), $sformatf("tone %0d not delivered within %0d cycles", id, limit));
  endtask

  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while ((send_queue.size() > 0 || source_loaded || expected_queue.size() > 0) && cycle - start < limit) begin
      @(negedge clk);
    end
    check(send_queue.size() == 0 && !source_loaded && expected_queue.size() == 0,
          $sformatf("%0d tones waiting and %0d inside the block after %0d cycles", send_queue.size() +
                    int'(source_loaded), expected_queue.size(), limit));
  endtask

  // The measured tone against the last window of the target partition before it
  task automatic check_window();
    int windows;
    int arrival;
    int start;
    int last_window;
    windows = 0;
    last_window = -1;
    arrival = arrival_cycles[TARGET].size() > 0 ? arrival_cycles[TARGET][$] : -1;
    start   = start_cycles[TARGET].size() > 0 ? start_cycles[TARGET][$] : -1;
    for (int index = 0; index < arrival_cycles[TARGET].size(); index++) begin
      $display("NOTE arrival %0d in partition %0d at cycle %0d, stage 1 from cycle %0d", index, TARGET,
               arrival_cycles[TARGET][index],
               (index < start_cycles[TARGET].size()) ? start_cycles[TARGET][index] : -1);
    end
    foreach (window_cycles[index]) begin
      $display("NOTE window cycle %0d in partition %0d, burst start + %0d", window_cycles[index],
               window_partitions[index], window_cycles[index] - burst_start);
      if (window_partitions[index] == TARGET) begin
        windows++;
        if (!measured || window_cycles[index] <= arrival) begin
          last_window = window_cycles[index];
        end
      end
    end
    $display("FIGURE window_cycles %0d", windows);
    check(windows > 0, "the window was never reached: no pause ran while the partition was empty");
    check(monitor_errors == 0, $sformatf("%0d errors of the window monitor", monitor_errors));
    if (!measured) begin
      return;
    end

    // The measured tone is the last arrival and the last stage-1 start
    $display("NOTE measured tone %0d: offered at burst start + %0d, first beat at edge %0d, arrival at cycle %0d, stage 1 from cycle %0d",
             measured_id, tone_offset, accept_edges.exists(measured_id) ? accept_edges[measured_id] : -1,
             arrival, start);
    if (last_window >= 0) begin
      $display("NOTE measured tone %0d: arrival at window + %0d, stage 1 at arrival + %0d", measured_id,
               arrival - last_window, start - arrival);
    end
    if (last_window < 0) begin
      check(1'b0, $sformatf("the measured tone arrived at cycle %0d, and no window came before it", arrival));
    end else begin
      check(arrival == last_window || arrival == last_window + 1,
            $sformatf("the measured tone arrived at cycle %0d, not in the window cycle %0d or the cycle after",
                      arrival, last_window));
    end
    if (latencies.exists(measured_id)) begin
      $display("FIGURE window_latency %0d", latencies[measured_id]);
      check(latencies[measured_id] <= latency_limit,
            $sformatf("the measured tone took %0d cycles against the limit of %0d", latencies[measured_id],
                      latency_limit));
    end else begin
      check(1'b0, "no latency for the measured tone");
    end
  endtask

  initial begin : main
    void'($value$plusargs("burst=%d", burst));
    void'($value$plusargs("update_offset=%d", update_offset));
    measured = $value$plusargs("tone_offset=%d", tone_offset);

    // Lowered limit, only to show that the latency check can fail
    void'($value$plusargs("latency_limit=%d", latency_limit));
    $display("NOTE sequence: burst of %0d tones, observation at burst start + %0d, %0s, latency limit %0d",
             burst, update_offset,
             measured ? $sformatf("measured tone at burst start + %0d", tone_offset) : "no measured tone",
             latency_limit);

    foreach (index_words[index]) begin
      index_words[index] = 32'hFFFFFFFF;
    end
    $readmemh("tests/cases/chain/index.hex", index_words);
    $readmemh("tests/cases/chain/probes.hex", probe_words);
    check(index_words[2 * UPDATE_SUBBAND + 1] !== 32'hFFFFFFFF && probe_words[probe_base(UPDATE_SUBBAND) + 33] !== 'x,
          "no chain vectors in tests/cases/chain");

    // Resets
    #80;
    trst_n  = 1'b1;
    #3.7;
    presetn = 1'b1;
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    while (tone_in_ready !== 1'b1 && cycle < READY_LIMIT) begin
      @(negedge clk);
    end
    check(tone_in_ready === 1'b1, $sformatf("tone_in_ready still low at cycle %0d", cycle));

    // Probe for the update, then the burst and the observation
    probe_id = queue_tone(UPDATE_SUBBAND, 1'b1, probe_vector(UPDATE_SUBBAND), cycle);
    wait_delivered(probe_id, 2000);
    burst_start = cycle + BURST_GAP;
    for (int index = 0; index < burst; index++) begin
      void'(queue_tone(TARGET + 6 * (index % 3), 1'b0, random_tone(), burst_start));
    end
    if (measured) begin
      measured_id = queue_tone(MEASURED_SUBBAND, 1'b0, random_tone(), burst_start + tone_offset);
    end
    word_data = observation_word(UPDATE_SUBBAND);
    word_due  = burst_start + update_offset;
    $display("NOTE probe out at cycle %0d, burst offered from cycle %0d, observation from cycle %0d", cycle,
             burst_start, word_due);

    wait_drained(DRAIN_LIMIT);
    repeat (64) @(negedge clk);
    check(sink_beat == 0, "a partial tone was left at tone_out");
    $display("NOTE observation at edge %0d, %0d tones delivered, %0d pauses in partition %0d", word_edge, delivered,
             pauses[TARGET], TARGET);
    check_window();
    print_verdict();
    $finish;
  end

  initial begin : watchdog
    #40000;
    check(1'b0, "run still going after 40 us");
    print_verdict();
    $finish;
  end

endmodule
