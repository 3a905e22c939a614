// ----------------------------------------------------------------------------
// seaway_tb.sv  Self-checking top-level testbench of seaway
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module seaway_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // LANES is the specification's value and cannot be read from the design.
  localparam int LANES          = 4;
  localparam int LATENCY_LIMIT  = 256 / LANES + 26;
  localparam int SUBBANDS       = 18;
  localparam int PARTITIONS     = 6;
  localparam int SYMBOL_TONES   = 3276;
  localparam int SYMBOL_CYCLES  = 42700;
  localparam int GROUPS         = 36;
  localparam int INIT_LIMIT     = 300;

  localparam int RECORD_WORDS   = 260;
  localparam int MAX_RECORDS    = 640;
  localparam int PROBE_WORDS    = 40;
  localparam int MAX_PROBES     = 640;
  localparam int PRECODE_WORDS  = 68;
  localparam int PRECODE_COUNT  = 64;

  localparam int APB_TIMEOUT    = 400;
  localparam int PRINT_LIMIT    = 6;

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_LAMBDA         = 12'h008;
  localparam logic [11:0] REG_P_INIT         = 12'h00C;
  localparam logic [11:0] REG_EPSILON        = 12'h010;
  localparam logic [11:0] REG_AGE_WINDOW     = 12'h014;
  localparam logic [11:0] REG_BIST_CTRL      = 12'h020;
  localparam logic [11:0] REG_BIST_STATUS    = 12'h024;
  localparam logic [11:0] REG_BIST_FAIL_LO   = 12'h028;
  localparam logic [11:0] REG_BIST_FAIL_HI   = 12'h02C;
  localparam logic [11:0] REG_TONES_IN       = 12'h040;
  localparam logic [11:0] REG_TONES_OUT      = 12'h044;
  localparam logic [11:0] REG_BEATS_DROPPED  = 12'h048;
  localparam logic [11:0] REG_OBS_DROPPED    = 12'h04C;
  localparam logic [11:0] REG_PROBES_EXPIRED = 12'h050;
  localparam logic [11:0] REG_UPDATES        = 12'h054;
  localparam logic [11:0] REG_SOLVES         = 12'h058;
  localparam logic [11:0] REG_P_SATURATIONS  = 12'h05C;
  localparam logic [11:0] REG_OBS_MATCHED    = 12'h060;

  localparam logic [31:0] ID_VALUE           = 32'h5EA70001;
  localparam logic [31:0] IDCODE_VALUE       = 32'h05EA7001;
  localparam logic [31:0] CTRL_RESET         = 32'h00000003;
  localparam logic [31:0] LAMBDA_RESET       = 32'h40A57EB8;
  localparam logic [31:0] P_INIT_RESET       = 32'h7D004000;
  localparam logic [31:0] EPSILON_RESET      = 32'h00000100;
  localparam logic [31:0] AGE_WINDOW_RESET   = 32'h0FA00000;

  localparam logic [3:0]  IR_IDCODE          = 4'b0001;
  localparam logic [3:0]  IR_BIST            = 4'b1000;
  localparam logic [3:0]  IR_BYPASS          = 4'b1111;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic           clk              = 1'b0;
  logic           rst_n            = 1'b1;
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
  logic           presetn          = 1'b1;
  logic [11:0]    apb_paddr        = '0;
  logic           apb_psel         = 1'b0;
  logic           apb_penable      = 1'b0;
  logic           apb_pwrite       = 1'b0;
  logic [31:0]    apb_pwdata       = '0;
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;
  logic           tck              = 1'b0;
  logic           trst_n           = 1'b1;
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

  real    period_ns      = 0.833;
  real    clk_high_ns    = 0.416;
  real    clk_low_ns     = 0.417;
  bit     tck_running    = 1'b1;
  int     cycle          = 0;

  // The three clocks start at unrelated phases.
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
      clk_low_ns  = period_ns - clk_high_ns;
    end
    #0.2;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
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

  // TCK stops low when tck_running falls and restarts with a rising edge.
  initial begin
    #7.1;
    forever begin
      if (tck_running) begin
        tck = 1'b1;
        #10;
        tck = 1'b0;
        #10;
      end else begin
        wait (tck_running);
      end
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (tone_out_ready !== 1'b1) begin
      ready_low_edges = ready_low_edges + 1;
    end
  end

  // ==========================================================================
  // Run selection and check bookkeeping
  // ==========================================================================

  string  test_name      = "";
  string  inject         = "";
  string  fault_pattern  = "";
  int     group_checks   [string];
  int     group_errors   [string];
  string  group_order    [$];

  // A check passes or fails once; the first few failures of a group print.
  function automatic bit checked(input string group, input bit pass);
    if (!group_checks.exists(group)) begin
      group_checks[group] = 0;
      group_errors[group] = 0;
      group_order.push_back(group);
    end
    group_checks[group] = group_checks[group] + 1;
    if (!pass) begin
      group_errors[group] = group_errors[group] + 1;
    end
    return pass;
  endfunction

  function automatic void report(input string group, input string message);
    if (group_errors[group] <= PRINT_LIMIT) begin
      $display("ERROR %s: %s (at %0.3f ns, cycle %0d)", group, message, $realtime, cycle);
    end
  endfunction

  function automatic void expect_equal(input string group, input string what, input logic [63:0] seen,
                                       input logic [63:0] wanted);
    if (!checked(group, seen === wanted)) begin
      report(group, $sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
    end
  endfunction

  function automatic void expect_true(input string group, input string what, input bit condition);
    if (!checked(group, condition)) begin
      report(group, what);
    end
  endfunction

  function automatic void print_summary();
    int failed_groups;
    failed_groups = 0;
    foreach (group_order[index]) begin
      string group;
      group = group_order[index];
      $display("CHECK %-22s %7d checked %5d failed", group, group_checks[group], group_errors[group]);
      if (group_errors[group] != 0) begin
        failed_groups++;
      end
    end
    if (group_order.size() == 0) begin
      $display("ERROR bench: no check ran");
      failed_groups++;
    end
    if (failed_groups == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d check groups failed", failed_groups);
    end
  endfunction

  // ==========================================================================
  // Model vectors
  // ==========================================================================

  logic [31:0]  version_words [MAX_RECORDS * RECORD_WORDS];
  logic [31:0]  probe_words   [MAX_PROBES * PROBE_WORDS];
  logic [31:0]  index_words   [2 * SUBBANDS];
  logic [31:0]  precode_words [PRECODE_COUNT * PRECODE_WORDS];
  int           chain_updates [SUBBANDS];
  int           chain_base    [SUBBANDS];
  bit           chain_loaded  = 1'b0;

  logic [31:0]  saturation_words [SUBBANDS];
  logic [31:0]  settings_words   [2];

  // Only the main chain has precoder vectors.
  task automatic load_vectors(input string folder);
    int records;
    foreach (index_words[index]) begin
      index_words[index] = 32'hFFFFFFFF;
    end
    $readmemh({folder, "/index.hex"}, index_words);
    $readmemh({folder, "/versions.hex"}, version_words);
    $readmemh({folder, "/probes.hex"}, probe_words);
    $readmemh({folder, "/saturations.hex"}, saturation_words);
    $readmemh({folder, "/settings.hex"}, settings_words);
    if (folder == "tests/cases/chain") begin
      $readmemh({folder, "/precode.hex"}, precode_words);
    end
    records = 0;
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      chain_updates[subband] = int'(index_words[2 * subband]);
      chain_base[subband]    = int'(index_words[2 * subband + 1]);
      if (chain_updates[subband] < 0 || chain_updates[subband] > MAX_RECORDS || chain_base[subband] < 0 ||
          chain_base[subband] >= MAX_RECORDS) begin
        chain_updates[subband] = 0;
        chain_base[subband]    = 0;
        expect_true("model vectors", $sformatf("no chain index for subband %0d", subband), 1'b0);
      end else begin
        records += chain_updates[subband] + 1;
      end
    end
    expect_true("model vectors", "version records exceed the bench's store", records <= MAX_RECORDS);
    chain_loaded = (group_errors["model vectors"] == 0);
  endtask

  function automatic logic signed [63:0] round_shift(input logic signed [63:0] value, input int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic logic signed [63:0] saturate16(input logic signed [63:0] value);
    if (value > 64'sd32767) begin
      return 64'sd32767;
    end
    if (value < -64'sd32768) begin
      return -64'sd32768;
    end
    return value;
  endfunction

  function automatic logic signed [63:0] real_part(input logic [31:0] value);
    return 64'(signed'(value[15:0]));
  endfunction

  function automatic logic signed [63:0] imag_part(input logic [31:0] value);
    return 64'(signed'(value[31:16]));
  endfunction

  // Stage 1 and stage 2 of the precoder on one version record
  function automatic logic [1023:0] precode(input int record, input logic [1023:0] x);
    logic signed [63:0] sum_re;
    logic signed [63:0] sum_im;
    logic signed [63:0] z_re [4];
    logic signed [63:0] z_im [4];
    logic signed [63:0] y_re;
    logic signed [63:0] y_im;
    logic [31:0]        coefficient;
    logic [31:0]        sample;
    logic [1023:0]      y;
    int                 base;
    int                 qexp;
    base = record * RECORD_WORDS;
    for (int i = 0; i < 4; i++) begin
      sum_re = 0;
      sum_im = 0;
      for (int j = 0; j < 32; j++) begin
        coefficient = version_words[base + 32 * i + j];
        sample      = x[32 * j +: 32];
        sum_re += real_part(coefficient) * real_part(sample) - imag_part(coefficient) * imag_part(sample);
        sum_im += real_part(coefficient) * imag_part(sample) + imag_part(coefficient) * real_part(sample);
      end
      z_re[i] = saturate16(round_shift(sum_re, 15));
      z_im[i] = saturate16(round_shift(sum_im, 15));
    end
    qexp = int'(version_words[base + 256][3:0]);
    for (int k = 0; k < 32; k++) begin
      sum_re = 0;
      sum_im = 0;
      for (int i = 0; i < 4; i++) begin
        coefficient = version_words[base + 128 + 4 * k + i];
        sum_re += real_part(coefficient) * z_re[i] - imag_part(coefficient) * z_im[i];
        sum_im += real_part(coefficient) * z_im[i] + imag_part(coefficient) * z_re[i];
      end
      sample = x[32 * k +: 32];
      y_re = saturate16(real_part(sample) - round_shift(sum_re, 15 - qexp));
      y_im = saturate16(imag_part(sample) - round_shift(sum_im, 15 - qexp));
      y[32 * k +: 32] = {y_im[15:0], y_re[15:0]};
    end
    return y;
  endfunction

  // The bench's precoder against the model's own results
  task automatic check_precoder();
    logic [1023:0] x;
    logic [1023:0] y;
    int            base;
    int            subband;
    int            version;
    for (int subband_index = 0; subband_index < SUBBANDS; subband_index++) begin
      for (int word = 0; word < 257; word++) begin
        expect_true("model vectors", $sformatf("version 0 of subband %0d is not zero", subband_index),
                    version_words[chain_base[subband_index] * RECORD_WORDS + word] === 32'h0);
      end
    end
    for (int vector = 0; vector < PRECODE_COUNT; vector++) begin
      base    = vector * PRECODE_WORDS;
      subband = int'(precode_words[base]);
      version = int'(precode_words[base + 1]);
      for (int word = 0; word < 32; word++) begin
        x[32 * word +: 32] = precode_words[base + 2 + word];
        y[32 * word +: 32] = precode_words[base + 34 + word];
      end
      if (!checked("model vectors", subband < SUBBANDS && version <= chain_updates[subband])) begin
        report("model vectors", $sformatf("precoder vector %0d names subband %0d version %0d", vector, subband, version));
      end else if (!checked("bench precoder", precode(chain_base[subband] + version, x) === y)) begin
        report("bench precoder", $sformatf("vector %0d (subband %0d version %0d) differs from the model", vector,
                                           subband, version));
      end
    end
  endtask

  function automatic logic [1023:0] probe_vector(input int subband, input int update);
    logic [1023:0] x;
    int            base;
    base = (chain_base[subband] - subband + update) * PROBE_WORDS;
    for (int word = 0; word < 32; word++) begin
      x[32 * word +: 32] = probe_words[base + 1 + word];
    end
    return x;
  endfunction

  function automatic logic [127:0] observation_word(input int subband, input int update);
    logic [127:0] r;
    int           base;
    base = (chain_base[subband] - subband + update) * PROBE_WORDS;
    for (int word = 0; word < 4; word++) begin
      r[32 * word +: 32] = probe_words[base + 33 + word];
    end
    return r;
  endfunction

  // ==========================================================================
  // Nulling vectors
  // ==========================================================================

  localparam int  NULLING_PROBE_WORDS = 40;
  localparam int  NULLING_TONE_WORDS  = 40;
  localparam int  NULLING_C_WORDS     = 128;
  localparam int  NULLING_MAX_UPDATES = 64;
  localparam int  NULLING_MAX_TONES   = 128;
  localparam int  NULLING_WORD_DELAY  = 100;

  // A measured tone passes when |Cl y| / |Cl x| is at most the factor times
  // the ratio that the exact regularized Q leaves, plus the floor (2^-13).
  localparam real NULLING_FACTOR      = 2.0;
  localparam real NULLING_FLOOR       = 1.0 / 8192.0;

  logic [31:0]  nulling_index        [3];
  logic [31:0]  nulling_probe_words  [NULLING_MAX_UPDATES * NULLING_PROBE_WORDS];
  logic [31:0]  nulling_c_words      [NULLING_MAX_UPDATES * NULLING_C_WORDS];
  logic [31:0]  nulling_tone_words   [NULLING_MAX_TONES * NULLING_TONE_WORDS];
  int           nulling_measured     [SUBBANDS];
  int           nulling_over         [SUBBANDS];
  real          nulling_largest      = 0.0;

  task automatic load_nulling(input string folder, output int rounds, output int updates, output int tones);
    nulling_index = '{default: 32'hFFFFFFFF};
    $readmemh({folder, "/index.hex"}, nulling_index);
    $readmemh({folder, "/probes.hex"}, nulling_probe_words);
    $readmemh({folder, "/coefficients.hex"}, nulling_c_words);
    $readmemh({folder, "/tones.hex"}, nulling_tone_words);
    rounds  = int'(nulling_index[0]);
    updates = int'(nulling_index[1]);
    tones   = int'(nulling_index[2]);
    if (!checked("model vectors", updates >= 0 && updates <= NULLING_MAX_UPDATES && tones >= 0 &&
                                  tones <= NULLING_MAX_TONES && rounds >= 0 && rounds <= updates)) begin
      report("model vectors", $sformatf("%s holds %0d rounds, %0d updates and %0d tones", folder, rounds, updates,
                                        tones));
      rounds  = 0;
      updates = 0;
      tones   = 0;
    end
    foreach (nulling_over[subband]) begin
      nulling_measured[subband] = 0;
      nulling_over[subband]     = 0;
    end
    nulling_largest = 0.0;
  endtask

  // Coupling kept through the block's own lane C, |Cl y| / |Cl x|
  function automatic void check_nulling(input string group, input int tone, input logic [1023:0] x,
                                        input logic [1023:0] y);
    real         power_x;
    real         power_y;
    real         c_re;
    real         c_im;
    real         cx_re;
    real         cx_im;
    real         cy_re;
    real         cy_im;
    real         ratio;
    real         reference;
    real         limit;
    logic [31:0] coefficient;
    logic [31:0] sample_x;
    logic [31:0] sample_y;
    int          base;
    int          record;
    int          subband;
    int          round;
    base      = tone * NULLING_TONE_WORDS;
    subband   = int'(nulling_tone_words[base][7:0]);
    round     = int'(nulling_tone_words[base][15:8]);
    record    = int'(nulling_tone_words[base + 1]);
    reference = $bitstoreal({nulling_tone_words[base + 2], nulling_tone_words[base + 3]});

    power_x = 0.0;
    power_y = 0.0;
    for (int i = 0; i < 4; i++) begin
      cx_re = 0.0;
      cx_im = 0.0;
      cy_re = 0.0;
      cy_im = 0.0;
      for (int j = 0; j < 32; j++) begin
        coefficient = nulling_c_words[record * NULLING_C_WORDS + 32 * i + j];
        sample_x    = x[32 * j +: 32];
        sample_y    = y[32 * j +: 32];
        c_re        = real'(real_part(coefficient));
        c_im        = real'(imag_part(coefficient));
        cx_re += c_re * real'(real_part(sample_x)) - c_im * real'(imag_part(sample_x));
        cx_im += c_re * real'(imag_part(sample_x)) + c_im * real'(real_part(sample_x));
        cy_re += c_re * real'(real_part(sample_y)) - c_im * real'(imag_part(sample_y));
        cy_im += c_re * real'(imag_part(sample_y)) + c_im * real'(real_part(sample_y));
      end
      power_x += cx_re * cx_re + cx_im * cx_im;
      power_y += cy_re * cy_re + cy_im * cy_im;
    end
    ratio = (power_x > 0.0) ? $sqrt(power_y / power_x) : 1.0;
    limit = NULLING_FACTOR * reference + NULLING_FLOOR;
    $display("NOTE %s subband %0d update %0d ratio %0.3e reference %0.3e qexp %0d", group, subband, round + 1, ratio,
             reference, nulling_tone_words[base + 4]);

    nulling_measured[subband]++;
    if (ratio > nulling_largest) begin
      nulling_largest = ratio;
    end
    if (!checked(group, ratio <= limit)) begin
      nulling_over[subband]++;
      report(group, $sformatf("subband %0d after update %0d keeps %0.3e of its coupling, limit %0.3e", subband,
                              round + 1, ratio, limit));
    end
  endfunction

  // ==========================================================================
  // Stimulus data
  // ==========================================================================

  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // Samples at -6 dBFS, or full scale on one tone in sixteen
  function automatic logic [1023:0] random_tone();
    logic [1023:0] x;
    logic [31:0]   bits;
    bit            full_scale;
    full_scale = (random_below(16) == 0);
    for (int sample = 0; sample < 32; sample++) begin
      bits = next_random();
      if (full_scale) begin
        x[32 * sample +: 32] = bits;
      end else begin
        x[32 * sample +: 32] = {{2{bits[30]}}, bits[29:16], {2{bits[14]}}, bits[13:0]};
      end
    end
    return x;
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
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
    int             pause_after;
    int             observation;
    int             observation_delay;
    int             exact_version;
    string          group;
    bit             random_data;
    bit             word_given;
    logic [127:0]   word;
    int             nulling;
    bit             unchanged;
  } tone_t;

  typedef struct {
    tone_t          tone;
    bit             precancel;
    int             accept_cycle;
    bit             partition_free;
    bit             block_empty;
    int             ready_low_at_accept;
    int             version_floor;
    int             epoch;
  } expected_t;

  tone_t       send_queue     [$];
  expected_t   expected_queue [$];
  tone_t       source_tone;
  bit          source_loaded     = 1'b0;
  bit          source_paused     = 1'b0;
  bit          source_cut        = 1'b0;
  bit          source_ready      = 1'b0;
  int          source_beat       = 0;
  int          next_tone_id      = 0;
  int          tones_accepted    = 0;
  int          beats_dropped     = 0;
  int          in_flight         [PARTITIONS];
  bit          precancel_on      = 1'b1;
  int          beat_gap          = 0;
  int          gap_left          = 0;

  // Coefficient versions by subband: the newest one identified at the
  // output, the newest one that can exist, and the lowest one allowed for
  // tones accepted from now on.
  int          version_seen      [SUBBANDS];
  int          version_high      [SUBBANDS];
  int          version_floor     [SUBBANDS];
  int          solves_expected   = 0;
  int          matches_expected  = 0;
  int          pending_words     = 0;
  int          epoch             = 0;
  int          epoch_seen        = 0;

  function automatic void accept_beat();
    expected_t entry;
    int        partition;
    if (source_cut) begin
      beats_dropped++;
    end else if (source_beat == 0) begin
      partition            = int'(source_tone.subband) % PARTITIONS;
      entry.tone           = source_tone;
      entry.precancel      = precancel_on;
      entry.accept_cycle   = cycle;
      entry.partition_free = (in_flight[partition] == 0);
      entry.block_empty    = (expected_queue.size() == 0);
      entry.ready_low_at_accept = ready_low_edges;
      entry.version_floor  = version_floor[source_tone.subband];
      entry.epoch          = epoch;
      in_flight[partition]++;
      expected_queue.push_back(entry);
      tones_accepted++;
    end
    source_beat++;
    if (source_beat < 4) begin
      gap_left = beat_gap;
    end
    if (source_tone.pause_after == source_beat - 1) begin
      source_paused = 1'b1;
    end
    if (source_beat == 4) begin
      source_loaded = 1'b0;
      source_cut    = 1'b0;
    end
  endfunction

  // Inputs change at the falling edge, and tone_in_ready seen there is the
  // value at the next rising edge, because it comes from registers only.
  always @(negedge clk) begin : tone_source
    if (tone_in_valid && source_ready && rst_n) begin
      accept_beat();
    end
    if (!source_loaded && !source_paused && send_queue.size() > 0) begin
      if (cycle >= send_queue[0].due) begin
        source_tone   = send_queue.pop_front();
        source_loaded = 1'b1;
        if (source_tone.random_data) begin
          source_tone.data = random_tone();
        end
        source_beat   = 0;
      end
    end
    if (gap_left > 0) begin
      gap_left--;
      tone_in_valid = 1'b0;
      tone_in_first = 1'b0;
    end else if (source_loaded && !source_paused) begin
      tone_in_valid   = 1'b1;
      tone_in_data    = source_tone.data[256 * source_beat +: 256];
      tone_in_first   = (source_beat == 0);
      tone_in_subband = source_tone.subband;
      tone_in_probe   = source_tone.probe;
    end else begin
      tone_in_valid   = 1'b0;
      tone_in_first   = 1'b0;
    end
    source_ready = (tone_in_ready === 1'b1);
  end

  function automatic void queue_tone(input int subband, input bit probe, input logic [1023:0] data, input int due,
                                     input int pause_after, input int observation, input int observation_delay);
    tone_t tone;
    tone.id                = next_tone_id;
    tone.subband           = 5'(subband);
    tone.probe             = probe;
    tone.data              = data;
    tone.due               = due;
    tone.pause_after       = pause_after;
    tone.observation       = observation;
    tone.observation_delay = observation_delay;
    tone.exact_version     = -1;
    tone.group             = "tone data";
    tone.random_data       = 1'b0;
    tone.word_given        = 1'b0;
    tone.word              = '0;
    tone.nulling           = -1;
    tone.unchanged         = 1'b0;
    next_tone_id++;
    send_queue.push_back(tone);
  endfunction

  // Random samples are drawn when the source loads the tone. One call site
  // keeps the compiled bench small, because functions are expanded inline.
  function automatic void queue_random_tone(input int subband, input bit probe, input int due, input int pause_after);
    queue_tone(subband, probe, '0, due, pause_after, -1, 0);
    send_queue[send_queue.size() - 1].random_data = 1'b1;
  endfunction

  function automatic void queue_data_tone(input int subband, input int due = 0);
    queue_random_tone(subband, 1'b0, due, -1);
  endfunction

  // Directed cases check their own tones under a group of their own.
  function automatic void tag_last_tone(input string group);
    send_queue[send_queue.size() - 1].group = group;
  endfunction

  // A data tone that must leave computed with one given version
  function automatic void queue_exact_tone(input int subband, input int version, input string group,
                                           input int due = 0);
    queue_data_tone(subband, due);
    send_queue[send_queue.size() - 1].exact_version = version;
    tag_last_tone(group);
  endfunction

  // A chain probe whose observation follows once the probe has left
  function automatic void queue_probe(input int subband, input int update, input int due = 0, input int delay = 24);
    pending_words++;
    queue_tone(subband, 1'b1, probe_vector(subband, update), due, -1, update, delay);
  endfunction

  // A probe whose observation is sent by the run itself, or never
  function automatic void queue_silent_probe(input int subband, input int update = -1);
    if (update < 0) begin
      queue_random_tone(subband, 1'b1, 0, -1);
    end else begin
      queue_tone(subband, 1'b1, probe_vector(subband, update), 0, -1, -1, 0);
    end
  endfunction

  // ==========================================================================
  // Observation source
  // ==========================================================================

  typedef struct {
    int             due;
    logic [4:0]     subband;
    logic [127:0]   data;
  } word_t;

  word_t       word_queue        [$];
  int          words_sent        = 0;
  int          last_word_cycle   = 0;

  always @(negedge clk) begin : observation_source
    int chosen;
    chosen = -1;
    foreach (word_queue[index]) begin
      if (chosen < 0 && cycle >= word_queue[index].due) begin
        chosen = index;
      end
    end
    if (chosen >= 0) begin
      obs_valid   = 1'b1;
      obs_data    = word_queue[chosen].data;
      obs_subband = word_queue[chosen].subband;
      word_queue.delete(chosen);
      words_sent++;
      last_word_cycle = cycle + 1;
    end else begin
      obs_valid   = 1'b0;
    end
  end

  function automatic void queue_word(input int subband, input logic [127:0] data, input int due);
    word_t word;
    word.due     = due;
    word.subband = 5'(subband);
    word.data    = data;
    word_queue.push_back(word);
  endfunction

  // The word of chain update u, which takes the subband to version u + 1
  function automatic void queue_observation(input int subband, input int update, input int due);
    queue_word(subband, observation_word(subband, update), due);
    if (update + 1 > version_high[subband]) begin
      version_high[subband] = update + 1;
    end
    solves_expected++;
    matches_expected++;
  endfunction

  // ==========================================================================
  // Tone sink and scoreboard
  // ==========================================================================

  bit            sink_armed          = 1'b0;
  bit            sink_valid          = 1'b0;
  logic [255:0]  sink_seen_data      = '0;
  bit            sink_seen_first     = 1'b0;
  logic [4:0]    sink_seen_subband   = '0;
  logic [1023:0] sink_tone           = '0;
  logic [4:0]    sink_subband        = '0;
  int            sink_beat           = 0;
  bit            sink_fourth_seen    = 1'b0;
  int            sink_fourth_cycle   = 0;
  int            ready_percent       = 100;
  bit            ready_toggle        = 1'b0;
  bit            out_stall           = 1'b0;
  int            tones_delivered     = 0;
  int            delivered_cycle     [$];
  int            latency_max         = 0;
  int            latency_free_max    = 0;
  int            latency_free_count  = 0;
  int            latency_empty_max   = 0;
  int            latency_behind_max  = 0;
  int            latency_last        = 0;
  int            latency_clear_max   = 0;
  int            latency_clear_count = 0;
  int            ready_low_edges     = 0;
  int            sink_first_cycle    = 0;
  int            fourth_beat_cycle   = 0;
  int            latency_held        [$];
  int            accept_held         [$];
  int            spacing_held        [$];
  int            stall_old_version   = -1;
  int            stall_old_tones     = 0;

  function automatic void check_tone(input expected_t entry, input logic [1023:0] y);
    logic [1023:0] x;
    logic [1023:0] wanted;
    int            subband;
    int            low;
    int            high;
    int            found;
    int            sample;
    string         group;
    string         reason;
    group   = entry.tone.group;
    subband = int'(entry.tone.subband);
    x       = entry.tone.data;
    if (entry.epoch != epoch_seen) begin
      epoch_seen = entry.epoch;
      for (int index = 0; index < SUBBANDS; index++) begin
        version_seen[index] = 0;
        version_high[index] = 0;
      end
    end

    // Deliberate mismatch, only to show that this check can fail
    if (inject == "tone" && tones_delivered == 3) begin
      x[0] = ~x[0];
    end

    if (entry.tone.probe || !entry.precancel || entry.tone.unchanged) begin
      if (!checked(group, y === x)) begin
        if (entry.tone.probe) begin
          reason = "probe";
        end else if (!entry.precancel) begin
          reason = "precancellation off";
        end else begin
          reason = "Q zero";
        end
        sample = 0;
        while (sample < 31 && x[32 * sample +: 32] === y[32 * sample +: 32]) begin
          sample++;
        end
        report(group, $sformatf("tone %0d (subband %0d, %s) did not leave with y = x; sample %0d (%0d, %0d) left as (%0d, %0d)",
                                entry.tone.id, subband, reason, sample, real_part(x[32 * sample +: 32]),
                                imag_part(x[32 * sample +: 32]), real_part(y[32 * sample +: 32]),
                                imag_part(y[32 * sample +: 32])));
      end
      return;
    end

    if (entry.tone.nulling >= 0) begin
      check_nulling(group, entry.tone.nulling, x, y);
      return;
    end

    low  = (entry.version_floor > version_seen[subband]) ? entry.version_floor : version_seen[subband];
    high = version_high[subband];
    if (entry.tone.exact_version >= 0) begin
      low  = entry.tone.exact_version;
      high = entry.tone.exact_version;
    end
    found = -1;
    for (int version = low; version <= high && found < 0; version++) begin
      if (precode(chain_base[subband] + version, x) === y) begin
        found = version;
      end
    end
    if (checked(group, found >= 0)) begin
      if (group == "stall across swap" && subband == 0 && found == stall_old_version) begin
        stall_old_tones++;
      end
      if (found > version_seen[subband]) begin
        version_seen[subband] = found;
      end
    end else begin
      wanted = precode(chain_base[subband] + high, x);
      sample = 0;
      while (sample < 31 && wanted[32 * sample +: 32] === y[32 * sample +: 32]) begin
        sample++;
      end
      report(group, $sformatf("tone %0d (subband %0d) matches no version from %0d to %0d; sample %0d is %h, version %0d gives %h",
                              entry.tone.id, subband, low, high, sample, y[32 * sample +: 32], high,
                              wanted[32 * sample +: 32]));
    end
  endfunction

  function automatic void tone_complete();
    expected_t entry;
    int        partition;
    int        latency;
    if (!checked("tone order", expected_queue.size() > 0)) begin
      report("tone order", $sformatf("tone_out sent a tone of subband %0d that was never accepted", sink_subband));
      return;
    end
    entry     = expected_queue.pop_front();
    partition = int'(entry.tone.subband) % PARTITIONS;
    in_flight[partition]--;
    tones_delivered++;
    delivered_cycle.push_back(cycle);
    if (!checked("tone order", sink_subband === entry.tone.subband)) begin
      report("tone order", $sformatf("tone %0d of subband %0d left as subband %0d", entry.tone.id, entry.tone.subband,
                                     sink_subband));
    end
    check_tone(entry, sink_tone);

    // Latency from the accepting edge to the first edge with the fourth beat valid
    latency = sink_fourth_cycle - entry.accept_cycle;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    latency_last = latency;
    if (entry.tone.group == "held latency") begin
      latency_held.push_back(latency);
      accept_held.push_back(entry.accept_cycle);
      spacing_held.push_back(sink_first_cycle - fourth_beat_cycle);
    end
    fourth_beat_cycle = cycle;

    // No contention: nothing older in the block and tone_out_ready high throughout
    if (entry.block_empty && ready_low_edges == entry.ready_low_at_accept) begin
      latency_clear_count++;
      if (latency > latency_clear_max) begin
        latency_clear_max = latency;
      end
    end
    if (entry.partition_free) begin
      latency_free_count++;
      if (latency > latency_free_max) begin
        latency_free_max = latency;
      end
      if (entry.block_empty && latency > latency_empty_max) begin
        latency_empty_max = latency;
      end
      if (!entry.block_empty && latency > latency_behind_max) begin
        latency_behind_max = latency;
      end
    end

    if (entry.tone.probe && entry.tone.observation >= 0) begin
      pending_words--;
      if (entry.tone.word_given) begin
        queue_word(int'(entry.tone.subband), entry.tone.word, cycle + entry.tone.observation_delay);
        solves_expected++;
        matches_expected++;
      end else begin
        queue_observation(int'(entry.tone.subband), entry.tone.observation, cycle + entry.tone.observation_delay);
      end
    end
  endfunction

  function automatic void take_beat();
    if (sink_seen_first) begin
      if (!checked("output beats", sink_beat == 0)) begin
        report("output beats", $sformatf("tone_out_first on beat %0d of a tone", sink_beat));
      end
      sink_beat        = 0;
      sink_subband     = sink_seen_subband;
      sink_first_cycle = cycle;
    end else if (!checked("output beats", sink_beat != 0)) begin
      report("output beats", "a beat without tone_out_first where a tone should begin");
      return;
    end else if (!checked("output beats", sink_seen_subband === sink_subband)) begin
      report("output beats", "tone_out_subband changed within a tone");
    end
    sink_tone[256 * sink_beat +: 256] = sink_seen_data;
    sink_beat++;
    if (sink_beat == 4) begin
      tone_complete();
      sink_beat        = 0;
      sink_fourth_seen = 1'b0;
    end
  endfunction

  // Outputs seen at the falling edge are the values at the next rising edge.
  always @(negedge clk) begin : tone_sink
    if (sink_armed) begin
      if (sink_valid && tone_out_ready && rst_n) begin
        take_beat();
      end else if (sink_valid && rst_n) begin
        if (!checked("output hold", tone_out_valid === 1'b1 && tone_out_data === sink_seen_data &&
                                    tone_out_first === sink_seen_first && tone_out_subband === sink_seen_subband)) begin
          report("output hold", "tone_out changed while tone_out_ready was low");
        end
      end
      if (rst_n) begin
        if (!checked("output known", tone_out_valid === 1'b0 || tone_out_valid === 1'b1)) begin
          report("output known", "tone_out_valid is unknown");
        end
      end
      sink_valid        = (tone_out_valid === 1'b1);
      sink_seen_data    = tone_out_data;
      sink_seen_first   = (tone_out_first === 1'b1);
      sink_seen_subband = tone_out_subband;
      if (sink_valid && !sink_fourth_seen && sink_beat == 3 && !sink_seen_first) begin
        sink_fourth_seen  = 1'b1;
        sink_fourth_cycle = cycle + 1;
      end
      if (out_stall) begin
        tone_out_ready = 1'b0;
      end else if (ready_toggle) begin
        tone_out_ready = ~tone_out_ready;
      end else begin
        tone_out_ready = (random_below(100) < ready_percent);
      end
    end else begin
      tone_out_ready = 1'b0;
    end
  end

  // ==========================================================================
  // Reset monitor
  // ==========================================================================

  bit   monitor_armed        = 1'b0;
  int   core_release_cycle   = 0;
  int   ready_rise_cycle     = -1;

  always @(negedge clk) begin : reset_monitor
    if (monitor_armed) begin
      if (!rst_n) begin
        if (!checked("reset behaviour", tone_in_ready === 1'b0 && tone_out_valid === 1'b0)) begin
          report("reset behaviour", "tone_in_ready or tone_out_valid high during core reset");
        end
      end else if (cycle - core_release_cycle < 100) begin
        if (!checked("reset behaviour", tone_in_ready === 1'b0)) begin
          report("reset behaviour", "tone_in_ready high while the partitions initialize");
        end
      end else if (!checked("input known", tone_in_ready === 1'b0 || tone_in_ready === 1'b1)) begin
        report("input known", "tone_in_ready is unknown");
      end
      if (rst_n && ready_rise_cycle < 0 && tone_in_ready === 1'b1) begin
        ready_rise_cycle = cycle;
      end
    end
  end

  // test_mode carries a false path in the layout flow, which holds only
  // while it and scan_en keep their function values through every run.
  always @(test_mode or scan_en) begin
    if ($realtime > 0.0 && !checked("test controls", test_mode === 1'b0 && scan_en === 1'b0)) begin
      report("test controls", "test_mode or scan_en left 0 in a functional run");
    end
  end

  always @(posedge clk) begin
    if (monitor_armed && !checked("test controls", test_mode === 1'b0 && scan_en === 1'b0)) begin
      report("test controls", "test_mode or scan_en high at a clk edge");
    end
  end

  // scan_in has no setup check outside shift. The order run toggles it every
  // cycle to show that nothing captures it while scan_en is low.
  bit scan_toggle = 1'b0;

  always @(negedge clk) begin
    if (scan_toggle) begin
      scan_in = ~scan_in;
    end
  end

  // Tones, probes, updates and counters are lost with a core reset.
  function automatic void forget_core_state();
    expected_queue.delete();
    foreach (in_flight[partition]) begin
      in_flight[partition] = 0;
    end
    if (source_loaded && source_beat > 0) begin
      source_cut = 1'b1;
    end
    sink_beat        = 0;
    sink_fourth_seen = 1'b0;
    sink_valid       = 1'b0;
    tones_accepted   = 0;
    tones_delivered  = 0;
    beats_dropped    = 0;
    delivered_cycle.delete();
    solves_expected  = 0;
    matches_expected = 0;
    pending_words    = 0;
    epoch++;
    epoch_seen       = epoch;
    forget_versions();
  endfunction

  function automatic void forget_versions();
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      version_seen[subband]  = 0;
      version_high[subband]  = 0;
      version_floor[subband] = 0;
    end
  endfunction

  task automatic assert_core_reset();
    @(negedge clk);
    #0.1;
    rst_n = 1'b0;
    forget_core_state();
    #0.05;
    if (!checked("reset behaviour", tone_in_ready === 1'b0 && tone_out_valid === 1'b0)) begin
      report("reset behaviour", "tone_in_ready or tone_out_valid did not fall with rst_n");
    end
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    #0.1;
    rst_n              = 1'b1;
    core_release_cycle = cycle;
    ready_rise_cycle   = -1;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  int          apb_start_cycle   = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, input bit at_once = 1'b0);
    int waited;
    if (!at_once) begin
      @(negedge pclk);
    end
    apb_start_cycle = cycle;
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = write ? write_data : 32'h0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited      = 0;
    #1;
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
      @(negedge pclk);
      #1;
      waited++;
    end
    read_data = apb_prdata;
    error     = (apb_pslverr === 1'b1);
    if (!checked("apb protocol", apb_pready === 1'b1 && !$isunknown(apb_pslverr) && !$isunknown(apb_prdata))) begin
      report("apb protocol", $sformatf("access to 0x%03h: no clean completion after %0d cycles", address, waited));
      error = 1'b1;
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_transfer(1'b0, address, 32'h0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored, error);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (!checked("apb access", !error)) begin
      report("apb access", $sformatf("read of 0x%03h failed", address));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (!checked("apb access", !error)) begin
      report("apb access", $sformatf("write of 0x%03h failed", address));
    end
  endtask

  task automatic expect_register(input string group, input string name, input logic [11:0] address,
                                 input logic [31:0] wanted);
    logic [31:0] value;
    read_register(address, value);
    expect_equal(group, name, 64'(value), 64'(wanted));
  endtask

  // Counters the bench can predict exactly
  task automatic check_traffic_counters(input string group);
    expect_register(group, "TONES_IN", REG_TONES_IN, 32'(tones_accepted + (inject == "counter" ? 1 : 0)));
    expect_register(group, "TONES_OUT", REG_TONES_OUT, 32'(tones_delivered));
    expect_register(group, "BEATS_DROPPED", REG_BEATS_DROPPED, 32'(beats_dropped));
  endtask

  task automatic check_update_counters(input string group, input int dropped, input int expired);
    expect_register(group, "OBS_MATCHED", REG_OBS_MATCHED, 32'(matches_expected));
    expect_register(group, "UPDATES", REG_UPDATES, 32'(solves_expected));
    expect_register(group, "SOLVES", REG_SOLVES, 32'(solves_expected));
    expect_register(group, "OBS_DROPPED", REG_OBS_DROPPED, 32'(dropped));
    if (expired >= 0) begin
      expect_register(group, "PROBES_EXPIRED", REG_PROBES_EXPIRED, 32'(expired));
    end
  endtask

  // ==========================================================================
  // TAP controller driver
  // ==========================================================================

  bit tap_enable_seen = 1'b0;

  // trst_n clears the TAP without a synchronizer, and its port is bounded to
  // half the TCK period with no hold check. A release must therefore come at
  // least that long before the first rising edge that has to see the TAP out
  // of reset, which matters when TMS is 0 at that edge.
  localparam real TAP_RELEASE_NS = 10.0;

  real  trst_release_ns    = -1.0;
  int   tck_edges_released = 0;
  logic tms_at_first_edge  = 1'b1;

  always @(posedge trst_n) begin
    trst_release_ns    = $realtime;
    tck_edges_released = 0;
  end

  always @(posedge tck) begin
    if (trst_n === 1'b1) begin
      tck_edges_released++;
      if (tck_edges_released == 1) begin
        tms_at_first_edge = tap_tms;
        if (tap_tms === 1'b0 && trst_release_ns >= 0.0 &&
            !checked("reset timing", $realtime - trst_release_ns > TAP_RELEASE_NS - 0.001)) begin
          report("reset timing", $sformatf("trst_n released %0.3f ns before a TCK edge with TMS 0",
                                           $realtime - trst_release_ns));
        end
      end
    end
  end

  // TMS and TDI change at the falling edge of TCK, TDO is taken before the rising edge.
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    #5;
    tdo             = (tap_tdo === 1'b1);
    tap_enable_seen = (tap_tdo_en === 1'b1);
  endtask

  task automatic tap_idle_step();
    bit tdo;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset_by_tms();
    bit tdo;
    for (int step = 0; step < 5; step++) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], tdo);
      data_out[index] = tdo;
      if (!checked("tap enable", tap_enable_seen)) begin
        report("tap enable", "tap_tdo_en low in a shift state");
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    if (!checked("tap enable", !tap_enable_seen)) begin
      report("tap enable", "tap_tdo_en high after the shift state");
    end
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_scan_ir(input logic [3:0] code, output logic [3:0] captured);
    bit          tdo;
    logic [63:0] data_out;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_shift(4, 64'(code), data_out);
    captured = data_out[3:0];
  endtask

  task automatic tap_scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_shift(length, data_in, data_out);
  endtask

  // Shift-DR left for Pause-DR after bit pause_at and re-entered through Exit2-DR
  task automatic tap_scan_dr_paused(input int length, input int pause_at, input logic [63:0] data_in,
                                    output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_step(index == pause_at - 1 || index == length - 1, data_in[index], tdo);
      data_out[index] = tdo;
      if (index == pause_at - 1) begin
        tap_step(1'b0, 1'b0, tdo);
        for (int step = 0; step < 3; step++) begin
          tap_step(1'b0, 1'b0, tdo);
          if (!checked("tap pause", !tap_enable_seen)) begin
            report("tap pause", "tap_tdo_en high in Pause-DR");
          end
        end
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_scan_ir(code, captured);
    expect_equal("tap instruction", "Capture-IR pattern", 64'(captured[1:0]), 64'(2'b01));
  endtask

  task automatic tap_read_idcode(input string group);
    logic [63:0] value;
    tap_scan_dr(32, 64'h0, value);
    expect_equal(group, "IDCODE", value, 64'(IDCODE_VALUE ^ (inject == "idcode" ? 32'h1 : 32'h0)));
  endtask

  task automatic stop_tck();
    @(negedge tck);
    #1;
    tck_running = 1'b0;
    #20;
  endtask

  task automatic start_tck();
    #3;
    tck_running = 1'b1;
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  bit          traffic_running   = 1'b0;

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit traffic_idle();
    return send_queue.size() == 0 && !source_loaded && expected_queue.size() == 0 && word_queue.size() == 0;
  endfunction

  task automatic wait_drained(input int limit = 20000);
    int start;
    start = cycle;
    while (!traffic_idle() && cycle - start < limit) begin
      @(negedge clk);
    end
    if (!checked("drain", traffic_idle())) begin
      report("drain", $sformatf("%0d tones waiting and %0d inside the block after %0d cycles", send_queue.size(),
                                expected_queue.size(), limit));
    end
  endtask

  task automatic wait_paused(input int limit = 4000);
    int start;
    start = cycle;
    while (!source_paused && cycle - start < limit) begin
      @(negedge clk);
    end
    expect_true("drain", "the paused tone was not accepted", source_paused);
  endtask

  task automatic print_pairing_counters();
    logic [31:0] matched;
    logic [31:0] dropped;
    logic [31:0] expired;
    read_register(REG_OBS_MATCHED, matched);
    read_register(REG_OBS_DROPPED, dropped);
    read_register(REG_PROBES_EXPIRED, expired);
    $display("NOTE OBS_MATCHED %0d (expected %0d), OBS_DROPPED %0d, PROBES_EXPIRED %0d", matched, matches_expected,
             dropped, expired);
  endtask

  // Waits for every update that the bench has started, then requires the
  // newest versions from every tone accepted afterwards.
  task automatic wait_updates_done(input int limit = 30000);
    logic [31:0] solves;
    logic [31:0] updates;
    int          start;
    start = cycle;
    while ((pending_words > 0 || word_queue.size() > 0) && cycle - start < limit) begin
      @(negedge clk);
    end

    // An update finishes its P after the solve, so both counters are waited for.
    forever begin
      read_register(REG_SOLVES, solves);
      read_register(REG_UPDATES, updates);
      if ((int'(solves) >= solves_expected && int'(updates) >= solves_expected) || cycle - start > limit) begin
        break;
      end
      wait_cycles(48);
    end
    if (!checked("updates", int'(solves) == solves_expected)) begin
      report("updates", $sformatf("SOLVES is %0d after %0d cycles, expected %0d", solves, cycle - start, solves_expected));
    end
    if (!checked("updates", int'(updates) == solves_expected)) begin
      report("updates", $sformatf("UPDATES is %0d after %0d cycles, expected %0d", updates, cycle - start,
                                  solves_expected));
    end
    if (int'(solves) != solves_expected || int'(updates) != solves_expected) begin
      print_pairing_counters();
    end
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      version_floor[subband] = version_high[subband];
    end
  endtask

  // APB fails and tone_in_ready stays low until the partitions have initialized.
  task automatic wait_core_ready();
    logic [31:0] value;
    bit          error;
    int          waited;
    error = 1'b1;
    while (error && cycle - core_release_cycle < INIT_LIMIT + 200) begin
      apb_read(REG_ID, value, error);
      if (error) begin
        expect_equal("apb errors", "read data of a failed access", 64'(value), 64'h0);
      end
    end
    expect_true("initialization", $sformatf("APB still failing %0d cycles after rst_n rose", cycle - core_release_cycle),
                !error);
    expect_equal("register values", "ID", 64'(value), 64'(ID_VALUE));
    waited = 0;
    while (ready_rise_cycle < 0 && waited < INIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!checked("initialization", ready_rise_cycle >= 0 && ready_rise_cycle - core_release_cycle <= INIT_LIMIT)) begin
      report("initialization", $sformatf("tone_in_ready rose %0d cycles after rst_n", ready_rise_cycle - core_release_cycle));
    end
  endtask

  task automatic start_up();
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    #20;
    monitor_armed = 1'b1;
    sink_armed    = 1'b1;
    #60;
    trst_n = 1'b1;
    #3.7;
    presetn = 1'b1;
    release_core_reset();
    wait_core_ready();
  endtask

  task automatic finish_run();
    wait_drained();
    wait_cycles(32);
    expect_true("output beats", "a partial tone was left at tone_out", sink_beat == 0);
    if (rst_n) begin
      check_traffic_counters("counters");
    end
    print_summary();
    $finish;
  endtask

  task automatic print_latency();
    int limit;
    // Lowered limit, only to show that this check can fail
    limit = (inject == "latency") ? 60 : LATENCY_LIMIT;
    $display("FIGURE latency_cycles %0d", latency_free_max);
    expect_true("latency", "no tone found its partition free", latency_free_count > 0);
    if (!checked("latency", latency_free_max <= limit)) begin
      report("latency", $sformatf("%0d cycles against the limit of %0d", latency_free_max, limit));
    end
    $display("NOTE latency over %0d tones with a free partition, largest of all tones %0d cycles", latency_free_count,
             latency_max);
    $display("NOTE latency with the block empty %0d cycles, with older tones of other partitions %0d cycles",
             latency_empty_max, latency_behind_max);
  endtask

  function automatic real tones_per_microsecond(input int tones, input int cycles);
    return real'(tones) * 1000.0 / (real'(cycles) * period_ns);
  endfunction

  // Bursts of interleaved tones with gaps from back-to-back to a few hundred
  // cycles. Partitions 0 and 1 carry the focus subbands where they are given.
  task automatic traffic_bursts(input int focus_zero, input int focus_one);
    int gaps [12] = '{0, 3, 7, 15, 31, 47, 63, 95, 127, 191, 255, 383};
    int burst;
    int length;
    int subband;
    int due;
    burst = 0;
    while (traffic_running) begin
      if (send_queue.size() < 4) begin
        length = 6 + random_below(30);
        due    = cycle + gaps[burst % 12];
        for (int index = 0; index < length; index++) begin
          subband = (index % PARTITIONS) + PARTITIONS * random_below(3);
          if (index % PARTITIONS == 0 && focus_zero >= 0) begin
            subband = focus_zero;
          end
          if (index % PARTITIONS == 1 && focus_one >= 0) begin
            subband = focus_one;
          end
          queue_data_tone(subband, due);
        end
        burst++;
      end
      @(negedge clk);
    end
  endtask

  task automatic start_traffic(input int focus_zero = -1, input int focus_one = -1);
    traffic_running = 1'b1;
    fork
      traffic_bursts(focus_zero, focus_one);
    join_none
  endtask

  task automatic stop_traffic();
    traffic_running = 1'b0;
    @(negedge clk);
    wait_drained();
  endtask

  // ==========================================================================
  // BIST helpers
  // ==========================================================================

  // Polls until the run has ended; no tone may be accepted while BUSY is read.
  task automatic bist_wait_apb(input int accepted, output logic [2:0] status, output logic [53:0] fails);
    logic [31:0] value;
    int          start;
    bit          first;
    start  = cycle;
    first  = 1'b1;
    status = '0;
    forever begin
      read_register(REG_BIST_STATUS, value);
      status = value[2:0];
      if (first && accepted >= 0) begin
        expect_true("bist status", "BUSY not set right after the request", value[0]);
      end
      first = 1'b0;
      if (value[0] && accepted >= 0 && !checked("bist traffic", tones_accepted == accepted)) begin
        report("bist traffic", "a tone was accepted during the BIST run");
      end
      if ((!value[0] && value[1]) || cycle - start > 40000) begin
        break;
      end
      wait_cycles(200);
    end
    expect_true("bist status", $sformatf("BIST did not finish, BIST_STATUS 0x%0h", status), !status[0] && status[1]);
    read_register(REG_BIST_FAIL_LO, value);
    fails[31:0] = value;
    read_register(REG_BIST_FAIL_HI, value);
    fails[53:32] = value[21:0];
    expect_equal("register values", "BIST_FAIL_HI unused bits", 64'(value[31:22]), 64'h0);
  endtask

  // Flags of the memories whose path within the block holds the pattern,
  // the rule by which the memory models take +sram_fault
  function automatic logic [53:0] fault_flags(input string pattern);
    string       leaf [9];
    string       path;
    logic [53:0] flags;
    leaf  = '{"u_rls.u_memory.u_rls0", "u_rls.u_memory.u_rls1", "u_rls.u_memory.u_rls2", "u_rls.u_memory.u_rls3",
              "u_coef0", "u_coef1", "u_coef2", "u_tbuf", "u_rls.u_probe_store.u_pbuf"};
    flags = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      for (int memory = 0; memory < 9; memory++) begin
        path = $sformatf("u_part%0d.%s", partition, leaf[memory]);
        for (int start = 0; pattern.len() > 0 && start + pattern.len() <= path.len(); start++) begin
          if (path.substr(start, start + pattern.len() - 1) == pattern) begin
            flags[9 * partition + memory] = 1'b1;
          end
        end
      end
    end
    return flags;
  endfunction

  // Tones accepted after a BIST request belong to a new epoch, in which
  // every subband starts again from version 0.
  function automatic void bist_requested();
    epoch++;
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      version_floor[subband] = 0;
    end
  endfunction

  // ==========================================================================
  // Run latency: one tone at a time on idle lanes
  // ==========================================================================

  task automatic run_latency();
    start_up();
    for (int index = 0; index < 36; index++) begin
      queue_data_tone((index * 7) % SUBBANDS);
      wait_drained(2000);
      wait_cycles(5 + index % 7);
    end
    print_latency();
    latency_behind_burst();
    latency_after_pause();
    latency_behind_pause();
    check_clear_latency();
  endtask

  // ==========================================================================
  // Latency next to pauses of partition 1
  // ==========================================================================

  localparam int PAUSE_TONES_EMPTY  = 17;
  localparam int PAUSE_TONES_HELD   = 9;
  // No spacing of tones at tone_out is specified, only that each beat
  // leaves once it is complete, so 4 cycles bound the turn to the next tone.
  localparam int HELD_SPACING       = 4;

  int            latency_no_pause   = 0;

  // Back-to-back tones for partition 1 while an update of the subband runs
  task automatic pause_burst(input int subband, input int tones);
    if (subband >= 0) begin
      queue_probe(subband, 0, 0, 8);
    end
    while (pending_words > 0 || word_queue.size() > 0) begin
      @(negedge clk);
    end
    for (int index = 0; index < tones; index++) begin
      queue_data_tone(1 + PARTITIONS * (index % 3));
      tag_last_tone("pause latency");
    end
  endtask

  function automatic int pause_latency_limit();
    // Lowered limit, only to show that these checks can fail
    return (inject == "pause_latency") ? 60 : LATENCY_LIMIT;
  endfunction

  // A tone for partition 1 offered as soon as the burst has left
  task automatic latency_after_pause();
    pause_burst(1, PAUSE_TONES_EMPTY);
    wait_drained();
    queue_data_tone(7);
    tag_last_tone("pause latency");
    wait_drained();
    $display("NOTE pause latency: tone after a burst of %0d, %0d cycles", PAUSE_TONES_EMPTY, latency_last);
    if (!checked("pause latency", latency_last <= pause_latency_limit())) begin
      report("pause latency", $sformatf("tone after the burst took %0d cycles against %0d", latency_last,
                                        pause_latency_limit()));
    end
  endtask

  // Tones for free partitions 2 and 0 behind the last two tones of partition 1
  task automatic latency_behind_burst();
    pause_burst(-1, PAUSE_TONES_HELD);
    while (send_queue.size() > 0 || source_loaded || expected_queue.size() > 2) begin
      @(negedge clk);
    end
    queue_data_tone(2);
    queue_data_tone(0);
    wait_drained();
    latency_no_pause = latency_last;
  endtask

  // Tones behind another partition's pause leave in arrival order, so their
  // latency includes the pause and stays out of the limit. Only the spacing
  // behind the tone ahead is checked.
  task automatic latency_behind_pause();
    int spacing_limit;
    pause_burst(7, PAUSE_TONES_HELD);
    while (send_queue.size() > 0 || source_loaded || expected_queue.size() > 2) begin
      @(negedge clk);
    end
    queue_data_tone(2);
    tag_last_tone("held latency");
    queue_data_tone(0);
    tag_last_tone("held latency");
    wait_drained();

    // Spacing of 0, only to show that this check can fail
    spacing_limit = (inject == "held_spacing") ? 0 : HELD_SPACING;
    foreach (latency_held[index]) begin
      $display("NOTE held latency: tone %0d behind partition 1, accepted at cycle %0d, %0d cycles, %0d without the pause, first beat %0d cycles after the tone ahead",
               index, accept_held[index], latency_held[index], latency_no_pause, spacing_held[index]);
      if (!checked("held latency", spacing_held[index] >= 1 && spacing_held[index] <= spacing_limit)) begin
        report("held latency", $sformatf("tone %0d behind partition 1 began %0d cycles after the tone ahead, against %0d",
                                         index, spacing_held[index], spacing_limit));
      end
    end
    expect_equal("held latency", "tones measured", 64'(latency_held.size()), 64'd2);
  endtask

  // Every tone that met no contention, against the limit
  task automatic check_clear_latency();
    $display("NOTE held latency: %0d tones met no contention, largest %0d cycles", latency_clear_count,
             latency_clear_max);
    expect_true("held latency", "no tone met no contention", latency_clear_count > 0);
    if (!checked("held latency", latency_clear_max <= pause_latency_limit())) begin
      report("held latency", $sformatf("a tone with no contention took %0d cycles against %0d", latency_clear_max,
                                       pause_latency_limit()));
    end
  endtask

  // ==========================================================================
  // Run peak: back-to-back tones in partition rotation
  // ==========================================================================

  localparam int PEAK_TONES = 480;
  localparam int PEAK_SKIP  = 96;

  task automatic run_peak();
    real rate;
    start_up();
    for (int index = 0; index < PEAK_TONES; index++) begin
      queue_data_tone(index % SUBBANDS);
    end
    wait_drained(PEAK_TONES * 20);
    if (checked("throughput", delivered_cycle.size() == PEAK_TONES)) begin
      rate = tones_per_microsecond(PEAK_TONES - 1 - PEAK_SKIP,
                                   delivered_cycle[PEAK_TONES - 1] - delivered_cycle[PEAK_SKIP]);
      $display("FIGURE peak_mtps %0.2f", rate);
      if (!checked("throughput", rate >= 110.0)) begin
        report("throughput", $sformatf("peak rate %0.2f M tones/s against 110", rate));
      end
    end

    // Back-to-back bursts to every partition, each followed by consecutive
    // tones for one partition, which fill its tone buffer at link rate while
    // its lanes read.
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 36; index++) begin
        queue_data_tone((index + round) % SUBBANDS);
        tag_last_tone("fifo burst");
      end
      for (int index = 0; index < 16; index++) begin
        queue_data_tone(2 * round + PARTITIONS * (index % 3));
        tag_last_tone("fifo burst");
      end
    end
    for (int index = 0; index < 12; index++) begin
      queue_data_tone(9);
      tag_last_tone("fifo burst");
    end
    wait_drained();
  endtask

  // ==========================================================================
  // Run workload: the carrier with every subband updating once a symbol
  // ==========================================================================

  // Each symbol is 36 groups of 91 tones. A group is offered back to back
  // from its own start, so that its first tones find their partitions free
  // while the RLS engines work in the gap before it.
  localparam int WORKLOAD_SYMBOLS = 1;
  localparam int GROUP_TONES      = SYMBOL_TONES / GROUPS;

  task automatic run_workload();
    int  start;
    int  due;
    int  tone;
    int  marker;
    real rate;
    start_up();
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      expect_true("model vectors", $sformatf("subband %0d has too few chain updates", subband),
                  chain_updates[subband] >= WORKLOAD_SYMBOLS);
    end
    start = cycle + 16;
    for (int symbol = 0; symbol < WORKLOAD_SYMBOLS; symbol++) begin
      for (int group = 0; group < GROUPS; group++) begin
        due = start + symbol * SYMBOL_CYCLES + (group * SYMBOL_CYCLES) / GROUPS;
        for (int index = 0; index < GROUP_TONES; index++) begin
          tone = GROUP_TONES * group + index;
          if (group < SUBBANDS && index == SUBBANDS) begin
            queue_probe(tone % SUBBANDS, symbol, due, 24 + group);
          end else begin
            queue_data_tone(tone % SUBBANDS, due);
          end
        end
      end
    end
    marker = WORKLOAD_SYMBOLS * SYMBOL_TONES;
    queue_data_tone(0, start + WORKLOAD_SYMBOLS * SYMBOL_CYCLES);
    wait_drained(WORKLOAD_SYMBOLS * SYMBOL_CYCLES + 4000);

    // Tones carried over whole symbols, from the first tone to the next symbol's first
    if (checked("throughput", delivered_cycle.size() == marker + 1)) begin
      rate = tones_per_microsecond(marker, delivered_cycle[marker] - delivered_cycle[0]);
      $display("FIGURE carried_mtps %0.2f", rate);
      if (!checked("throughput", rate >= 92.0)) begin
        report("throughput", $sformatf("carried rate %0.2f M tones/s against 92", rate));
      end
    end
    print_latency();
    check_clear_latency();

    // Every subband ends on its newest version.
    wait_updates_done();
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      queue_data_tone(subband);
    end
    wait_drained();
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      expect_equal("updates", $sformatf("version of subband %0d", subband), 64'(version_seen[subband]),
                   64'(WORKLOAD_SYMBOLS));
    end
    check_update_counters("update counters", 0, 0);
  endtask

  // ==========================================================================
  // Run order: order and back-pressure at tone_out
  // ==========================================================================

  task automatic run_order();
    int accepted;
    start_up();
    scan_toggle = 1'b1;

    // Interleaved tones, receiver ready half the time
    ready_percent = 50;
    for (int index = 0; index < 120; index++) begin
      queue_data_tone(index % SUBBANDS);
    end
    wait_drained();

    // Random subbands, runs of one partition included
    ready_percent = 80;
    for (int index = 0; index < 120; index++) begin
      queue_data_tone((index % 10 < 4) ? 4 : random_below(SUBBANDS));
    end
    wait_drained();

    // Long stall: the block fills and must stop taking tones
    out_stall = 1'b1;
    for (int index = 0; index < 150; index++) begin
      queue_data_tone((index * 5) % SUBBANDS);
    end
    wait_cycles(3000);
    accepted = tones_accepted;
    wait_cycles(400);
    expect_true("back-pressure", "tones still accepted after 3,000 cycles of stall", tones_accepted == accepted);
    expect_true("back-pressure", "tone_in_ready high with the block full", tone_in_ready === 1'b0);
    expect_true("back-pressure", "the stall did not reach the input", send_queue.size() > 0);
    out_stall     = 1'b0;
    ready_percent = 100;
    wait_drained();

    // Ready alternating every cycle
    ready_toggle = 1'b1;
    for (int index = 0; index < 60; index++) begin
      queue_data_tone(random_below(SUBBANDS));
    end
    wait_drained();
    ready_toggle = 1'b0;

    // Idle cycles between the beats of each tone, one partition at a time
    // and all partitions together
    for (int gap = 1; gap <= 9; gap += 4) begin
      beat_gap = gap;
      for (int index = 0; index < 12; index++) begin
        queue_data_tone((index < 6) ? 2 : index % SUBBANDS);
      end
      wait_drained();
    end
    beat_gap = 0;
  endtask

  // ==========================================================================
  // Run rls: updates under bursty peak load across slot swaps
  // ==========================================================================

  localparam int RLS_UPDATES = 8;
  localparam int RLS_STALL   = 1;

  // Long output stall across a swap and the next update. The first tone
  // starts on free lanes before the word of update u arrives, so it latches
  // the slot of version u, and it is still held at tone_out through the swap
  // and the next update. Each tone behind it may take either slot, but must
  // come out with exactly one version.
  task automatic stall_across_swap(input int update);
    stop_traffic();
    queue_silent_probe(0, update);
    queue_silent_probe(0, update + 1);
    queue_probe(7, update);
    wait_drained();
    out_stall         = 1'b1;
    stall_old_version = update;
    stall_old_tones   = 0;
    queue_exact_tone(0, update, "stall across swap");
    for (int index = 1; index < 12; index++) begin
      queue_data_tone((index % 2 == 0) ? 0 : 1 + 6 * random_below(3));
      tag_last_tone("stall across swap");
    end
    wait_cycles(300);
    queue_observation(0, update, cycle);
    wait_updates_done();
    for (int index = 0; index < 4; index++) begin
      queue_data_tone(0);
      tag_last_tone("stall across swap");
    end
    queue_observation(0, update + 1, cycle);
    wait_cycles(3000);
    out_stall = 1'b0;
    wait_drained();
    $display("NOTE stall across swap: %0d tones of subband 0 left with version %0d after the stall", stall_old_tones,
             update);
    stall_old_version = -1;
    queue_probe(7, update + 1);
    wait_drained();
    wait_updates_done();
    start_traffic(0, 7);
  endtask

  task automatic run_rls();
    int updates;
    int update;
    start_up();
    write_register(REG_AGE_WINDOW, {16'd60000, 16'd0});
    updates = RLS_UPDATES;
    if (chain_updates[0] < updates || chain_updates[7] < updates) begin
      expect_true("model vectors", "subbands 0 and 7 have too few chain updates", 1'b0);
      updates = (chain_updates[0] < chain_updates[7]) ? chain_updates[0] : chain_updates[7];
    end
    start_traffic(0, 7);
    update = 0;
    while (update < updates) begin
      if (update == RLS_STALL && update + 2 <= updates) begin
        stall_across_swap(update);
        update += 2;
      end else begin
        queue_probe(0, update, 0, 16 + (37 * update) % 200);
        queue_probe(7, update, 0, 16 + (53 * update) % 200);
        wait_updates_done();
        $display("NOTE update %0d of subbands 0 and 7 solved by cycle %0d", update, cycle);
        wait_cycles(64 + (97 * update) % 400);
        update++;
      end
    end
    stop_traffic();

    // Precancellation off gives y = x, and on again the newest version.
    write_register(REG_CTRL, 32'h2);
    precancel_on = 1'b0;
    for (int index = 0; index < 12; index++) begin
      queue_data_tone((index % 2 == 0) ? 0 : 7);
    end
    wait_drained();
    write_register(REG_CTRL, CTRL_RESET);
    precancel_on = 1'b1;
    for (int index = 0; index < 12; index++) begin
      queue_data_tone((index % 2 == 0) ? 0 : 7);
    end
    wait_drained();
    expect_equal("updates", "version of subband 0", 64'(version_seen[0]), 64'(updates));
    expect_equal("updates", "version of subband 7", 64'(version_seen[7]), 64'(updates));
    check_update_counters("update counters", 0, 0);

    // Updates of subband 7 that clip P, under the settings of their own chain
    assert_core_reset();
    wait_cycles(16);
    release_core_reset();
    wait_core_ready();
    load_vectors("tests/cases/chain_clip");
    write_register(REG_LAMBDA, settings_words[0]);
    write_register(REG_P_INIT, settings_words[1]);
    for (int update = 0; update < chain_updates[7]; update++) begin
      queue_probe(7, update);
      wait_updates_done();
      queue_exact_tone(7, update + 1, "rls clipping");
      queue_exact_tone(7, update + 1, "rls clipping");
      wait_drained();
    end
    expect_equal("rls clipping", "version of subband 7", 64'(version_seen[7]), 64'(chain_updates[7]));
    check_update_counters("rls clipping", 0, 0);
    expect_register("rls clipping", "P_SATURATIONS", REG_P_SATURATIONS, saturation_words[7]);

    saturate_c();
    negative_pivot();
    run_nulling("tests/cases/nulling_probes", "nulling probes");
    run_nulling("tests/cases/nulling_rows", "nulling rows");
    run_nulling("tests/cases/nulling_strong_rows", "nulling strong rows");
  endtask

  // Updates of subband 14 that drive C[3][0] into saturation, on lane 3 and
  // in the I part. Only the last update clips, and only there. P_INIT takes
  // effect at an initialization, so a BIST run follows the settings writes.
  localparam int SATURATION_SUBBAND = 14;

  task automatic saturate_c();
    logic [2:0]  status;
    logic [53:0] fails;
    int          updates;
    assert_core_reset();
    wait_cycles(16);
    release_core_reset();
    wait_core_ready();
    load_vectors("tests/cases/chain_c_clip");
    write_register(REG_LAMBDA, settings_words[0]);
    write_register(REG_P_INIT, settings_words[1]);
    write_register(REG_BIST_CTRL, 32'h1);
    bist_requested();
    bist_wait_apb(tones_accepted, status, fails);
    expect_equal("c saturation", "fail flags of the initializing BIST run", 64'(fails), 64'h0);

    updates = chain_updates[SATURATION_SUBBAND];
    expect_true("model vectors", "subband 14 has no saturating chain", updates > 0);
    for (int update = 0; update < updates; update++) begin
      queue_probe(SATURATION_SUBBAND, update);
      wait_updates_done();
      queue_exact_tone(SATURATION_SUBBAND, update + 1, "c saturation");
    end
    wait_drained();
    expect_equal("c saturation", "version of subband 14", 64'(version_seen[SATURATION_SUBBAND]), 64'(updates));
    check_update_counters("c saturation", 0, 0);
    expect_register("c saturation", "P_SATURATIONS", REG_P_SATURATIONS, saturation_words[SATURATION_SUBBAND]);
  endtask

  // One update of subband 9 from a probe of constant samples gives a lane C
  // of rank 1, with rows (50, 0), (-451, 25), (0, 50) and (451, -50) in
  // every column. At EPSILON 0 a pivot of its factorization rounds below
  // zero, so Q must be zero and every tone leave with y = x.
  localparam int PIVOT_SUBBAND    = 9;
  localparam int PIVOT_WORD_DELAY = 100;
  localparam int PIVOT_TONES      = 8;

  function automatic logic [31:0] sample_word(input int re, input int im);
    return {16'(im), 16'(re)};
  endfunction

  task automatic negative_pivot();
    logic [1023:0] x;
    logic [127:0]  word;
    assert_core_reset();
    wait_cycles(16);
    release_core_reset();
    wait_core_ready();
    write_register(REG_EPSILON, 32'h0);

    // Probe and its word
    for (int sample = 0; sample < 32; sample++) begin
      x[32 * sample +: 32] = sample_word(16384, 0);
    end
    word = {sample_word(9000, -1000), sample_word(0, 1000), sample_word(-9000, 500), sample_word(1000, 0)};
    pending_words++;
    queue_tone(PIVOT_SUBBAND, 1'b1, x, 0, -1, 0, PIVOT_WORD_DELAY);
    send_queue[send_queue.size() - 1].word_given = 1'b1;
    send_queue[send_queue.size() - 1].word       = word;
    tag_last_tone("negative pivot");
    wait_updates_done();

    // Tones with samples at (0, -32768), at full scale and at random
    for (int sample = 0; sample < 32; sample++) begin
      x[32 * sample +: 32] = sample_word(0, -32768);
    end
    queue_tone(PIVOT_SUBBAND, 1'b0, x, 0, -1, -1, 0);
    send_queue[send_queue.size() - 1].unchanged = 1'b1;
    tag_last_tone("negative pivot");
    for (int sample = 0; sample < 32; sample++) begin
      case (sample % 4)
        0:       x[32 * sample +: 32] = sample_word(0, -32768);
        1:       x[32 * sample +: 32] = sample_word(32767, 32767);
        2:       x[32 * sample +: 32] = sample_word(-32768, 0);
        default: x[32 * sample +: 32] = sample_word(-16384, 16384);
      endcase
    end
    queue_tone(PIVOT_SUBBAND, 1'b0, x, 0, -1, -1, 0);
    send_queue[send_queue.size() - 1].unchanged = 1'b1;
    tag_last_tone("negative pivot");
    for (int index = 2; index < PIVOT_TONES; index++) begin
      queue_data_tone(PIVOT_SUBBAND);
      send_queue[send_queue.size() - 1].unchanged = 1'b1;
      tag_last_tone("negative pivot");
    end
    wait_drained();
    check_update_counters("negative pivot", 0, 0);
    write_register(REG_EPSILON, EPSILON_RESET);
    expect_register("negative pivot", "EPSILON restored", REG_EPSILON, EPSILON_RESET);
  endtask

  // Probes and their words from the model, with the ratio of ordinary tones
  // measured after each round of updates. Every subband of the case starts
  // from a core reset with the reset settings.
  task automatic run_nulling(input string folder, input string group);
    logic [1023:0] x;
    logic [127:0]  word;
    int            rounds;
    int            updates;
    int            tones;
    int            probe;
    int            tone;
    int            base;
    int            subbands;
    int            over;
    int            failing;
    assert_core_reset();
    wait_cycles(16);
    release_core_reset();
    wait_core_ready();
    load_nulling(folder, rounds, updates, tones);

    probe = 0;
    tone  = 0;
    for (int round = 0; round < rounds; round++) begin
      while (probe < updates && int'(nulling_probe_words[probe * NULLING_PROBE_WORDS][15:8]) == round) begin
        base = probe * NULLING_PROBE_WORDS;
        for (int sample = 0; sample < 32; sample++) begin
          x[32 * sample +: 32] = nulling_probe_words[base + 1 + sample];
        end
        for (int chain = 0; chain < 4; chain++) begin
          word[32 * chain +: 32] = nulling_probe_words[base + 33 + chain];
        end
        pending_words++;
        queue_tone(int'(nulling_probe_words[base][7:0]), 1'b1, x, 0, -1, 0, NULLING_WORD_DELAY);
        send_queue[send_queue.size() - 1].word_given = 1'b1;
        send_queue[send_queue.size() - 1].word       = word;
        tag_last_tone(group);
        probe++;
      end
      wait_updates_done(60000);

      while (tone < tones && int'(nulling_tone_words[tone * NULLING_TONE_WORDS][15:8]) == round) begin
        base = tone * NULLING_TONE_WORDS;
        for (int sample = 0; sample < 32; sample++) begin
          x[32 * sample +: 32] = nulling_tone_words[base + 5 + sample];
        end
        queue_tone(int'(nulling_tone_words[base][7:0]), 1'b0, x, 0, -1, -1, 0);
        send_queue[send_queue.size() - 1].nulling = tone;
        tag_last_tone(group);
        tone++;
      end
      wait_drained();
    end
    expect_true("model vectors", $sformatf("%s: %0d of %0d updates and %0d of %0d tones sent", folder, probe, updates,
                                           tone, tones), probe == updates && tone == tones && tones > 0);
    check_update_counters(group, 0, 0);

    subbands = 0;
    over     = 0;
    failing  = 0;
    for (int subband = 0; subband < SUBBANDS; subband++) begin
      subbands += (nulling_measured[subband] > 0) ? 1 : 0;
      failing  += (nulling_over[subband] > 0) ? 1 : 0;
      over     += nulling_over[subband];
    end
    $display("NOTE %s: %0d of %0d tones over the limit, in %0d of %0d subbands, largest ratio %0.3e", group, over,
             tones, failing, subbands, nulling_largest);
  endtask

  // ==========================================================================
  // Run rls_long: many updates of one subband
  // ==========================================================================

  localparam int LONG_UPDATES = 24;
  localparam int LONG_TOTAL   = 300;
  localparam int LONG_CHECK   = 50;
  localparam int PAIR_PERIOD  = 168;
  localparam int PAIR_SHIFT   = 7;
  localparam int PAIR_GAP     = 20;

  bit pairs_running = 1'b0;

  // Tone pairs for partition 5 from the word of an update until its solve.
  // Tone B follows tone A by PAIR_GAP cycles, and both pre-empt the RLS
  // engine. The pairs move by PAIR_SHIFT cycles from one update to the next,
  // so over the run they meet the update at every phase.
  task automatic tone_pairs(input int phase);
    int due;
    due = cycle + phase;
    while (pairs_running) begin
      if (cycle >= due) begin
        queue_data_tone(11, due);
        queue_data_tone(17, due + PAIR_GAP);
        due += PAIR_PERIOD;
      end
      @(negedge clk);
    end
  endtask

  task automatic run_rls_long();
    int updates;
    start_up();
    updates = (chain_updates[5] < LONG_TOTAL) ? chain_updates[5] : LONG_TOTAL;
    expect_true("model vectors", "subband 5 has too few chain updates", updates == LONG_TOTAL);

    // Updates against tone pairs that pre-empt the engine
    for (int update = 0; update < LONG_UPDATES && update < updates; update++) begin
      queue_probe(5, update, 0, 16 + update % 32);
      while (pending_words > 0 || word_queue.size() > 0) begin
        @(negedge clk);
      end
      pairs_running = 1'b1;
      fork
        tone_pairs((PAIR_SHIFT * update) % PAIR_PERIOD);
      join_none
      wait_updates_done();
      pairs_running = 1'b0;
      queue_exact_tone(5, update + 1, "rls preemption");
      queue_data_tone(11);
      queue_exact_tone(5, update + 1, "rls preemption");
    end
    wait_drained();

    // Updates on free lanes, each probe sent while the update before it is
    // still in flight. C and Q are checked through the output of tones at
    // intervals and at the end.
    if (updates > LONG_UPDATES) begin
      queue_silent_probe(5, LONG_UPDATES);
    end
    for (int update = LONG_UPDATES; update < updates; update++) begin
      wait_drained();
      queue_observation(5, update, cycle);
      if (update + 1 < updates) begin
        queue_silent_probe(5, update + 1);
      end
      wait_solves(solves_expected);
      if ((update + 1) % LONG_CHECK == 0 || update + 1 == updates) begin
        wait_drained();
        wait_updates_done();
        for (int index = 0; index < 3; index++) begin
          queue_exact_tone(5, update + 1, "rls long chain");
        end
        wait_drained();
        expect_register("rls long chain", $sformatf("UPDATES after update %0d", update), REG_UPDATES,
                        32'(solves_expected));
      end
    end
    wait_drained();
    $display("NOTE %0d updates of subband 5 by cycle %0d", updates, cycle);
    expect_equal("updates", "version of subband 5", 64'(version_seen[5]), 64'(updates));
    check_update_counters("update counters", 0, 0);

    expect_register("update counters", "P_SATURATIONS", REG_P_SATURATIONS, saturation_words[5]);
  endtask

  // Polls SOLVES alone, which an update reaches before UPDATES
  task automatic wait_solves(input int target, input int limit = 30000);
    logic [31:0] solves;
    int          start;
    start = cycle;
    do begin
      read_register(REG_SOLVES, solves);
    end while (int'(solves) < target && cycle - start < limit);
    if (!checked("updates", int'(solves) >= target)) begin
      report("updates", $sformatf("SOLVES is %0d after %0d cycles, expected %0d", solves, cycle - start, target));
    end
  endtask

  // ==========================================================================
  // Run pairing: observations against the age window
  // ==========================================================================

  localparam int EXPIRY_AGE    = 300;
  localparam int EXPIRY_SPREAD = 3;

  task automatic run_pairing();
    int dropped;
    int expired;
    start_up();
    dropped = 0;
    expired = 0;
    write_register(REG_AGE_WINDOW, {16'd600, 16'd0});

    // A probe whose observation never arrives expires.
    queue_silent_probe(3);
    wait_drained();
    wait_cycles(800);
    expired++;

    // Paired word, then a word while the update is in flight
    queue_probe(3, 0);
    wait_drained();
    queue_word(3, random_word(), cycle + 8);
    dropped++;
    wait_updates_done();
    for (int index = 0; index < 6; index++) begin
      queue_data_tone(3);
    end
    wait_drained();
    check_update_counters("pairing counters", dropped, expired);

    // A word older than the window is dropped and its probe expires.
    queue_silent_probe(3);
    wait_drained();
    wait_cycles(800);
    queue_word(3, random_word(), cycle);
    dropped++;
    expired++;
    wait_cycles(40);
    for (int index = 0; index < 6; index++) begin
      queue_data_tone(3);
    end
    wait_drained();
    check_update_counters("pairing counters", dropped, expired);

    // Words with no probe, six back to back into one queue
    for (int index = 0; index < 6; index++) begin
      queue_word(9, random_word(), cycle + 1);
    end
    dropped += 6;
    wait_cycles(80);
    expect_register("pairing counters", "OBS_DROPPED", REG_OBS_DROPPED, 32'(dropped));

    // A third probe replaces the oldest, the other two age out, and the next
    // chain probe pairs.
    for (int index = 0; index < 3; index++) begin
      queue_silent_probe(3);
    end
    wait_drained();
    wait_cycles(800);
    expired += 3;
    queue_probe(3, 1);
    wait_updates_done();
    for (int index = 0; index < 6; index++) begin
      queue_data_tone(3);
    end
    wait_drained();
    check_update_counters("pairing counters", dropped, expired);
    expect_equal("updates", "version of subband 3", 64'(version_seen[3]), 64'd2);

    // Core reset between a probe and its word: the word finds no probe and
    // the subband is back at version 0.
    queue_silent_probe(3, 0);
    wait_drained();
    assert_core_reset();
    wait_cycles(16);
    release_core_reset();
    wait_core_ready();
    queue_word(3, observation_word(3, 0), cycle + 4);
    wait_cycles(40);
    for (int index = 0; index < 6; index++) begin
      queue_data_tone(3);
    end
    wait_drained();
    queue_probe(3, 0);
    wait_updates_done();
    for (int index = 0; index < 6; index++) begin
      queue_data_tone(3);
    end
    wait_drained();
    check_update_counters("pairing counters", 1, 0);
    expect_equal("updates", "version of subband 3 after the reset", 64'(version_seen[3]), 64'd1);

    // RLS disabled: the word is dropped and no update starts.
    write_register(REG_CTRL, 32'h1);
    queue_silent_probe(3, 1);
    wait_drained();
    queue_word(3, observation_word(3, 1), cycle + 24);
    wait_cycles(200);
    check_update_counters("pairing counters", 2, -1);
    write_register(REG_CTRL, CTRL_RESET);
    for (int index = 0; index < 6; index++) begin
      queue_data_tone(3);
    end
    wait_drained();

    // Three words back to back into the emptied queue of partition 3. The
    // first pairs, so its update shows whether the queue kept it whole while
    // the other two were written behind it.
    assert_core_reset();
    wait_cycles(16);
    release_core_reset();
    wait_core_ready();
    queue_silent_probe(3, 0);
    wait_drained();
    wait_cycles(40);
    queue_observation(3, 0, cycle);
    queue_word(9, random_word(), cycle);
    queue_word(15, random_word(), cycle);
    wait_updates_done();
    for (int index = 0; index < 6; index++) begin
      queue_exact_tone(3, 1, "queue burst");
    end
    wait_drained();
    check_update_counters("queue burst", 2, 0);

    // Expiry of a lone probe of one subband in about the cycle in which a
    // third probe of a higher subband of the partition replaces the oldest
    // of its two. Every probe is counted exactly once, whatever the order
    // within the cycle.
    write_register(REG_AGE_WINDOW, {16'(EXPIRY_AGE), 16'd0});
    expired = 0;
    for (int lower = 5; lower <= 11; lower += 6) begin
      for (int offset = -EXPIRY_SPREAD; offset <= EXPIRY_SPREAD; offset++) begin
        int start;
        start = cycle + 4;
        queue_random_tone(lower, 1'b1, start, -1);
        queue_random_tone(lower + 6, 1'b1, start + 100, -1);
        queue_random_tone(lower + 6, 1'b1, start + 130, -1);
        queue_random_tone(lower + 6, 1'b1, start + EXPIRY_AGE + 1 + offset, -1);
        wait_drained();
        wait_cycles(EXPIRY_AGE + 40);
        expired += 4;
        expect_register("expiry counts", $sformatf("PROBES_EXPIRED, subbands %0d and %0d at offset %0d", lower,
                                                   lower + 6, offset), REG_PROBES_EXPIRED, 32'(expired));
      end
    end
    write_register(REG_AGE_WINDOW, AGE_WINDOW_RESET);
  endtask

  // ==========================================================================
  // Run bist: BIST from APB and the TAP in mid-traffic
  // ==========================================================================

  // Request after beat number beat of a tone, with tones ahead and behind.
  // The source holds the rest of the tone until the request has reached the
  // core, which a TAP request shows by BUSY.
  task automatic bist_after_beat(input bit by_tap, input int beat);
    logic [2:0]  status;
    logic [53:0] fails;
    logic [63:0] tap_status;
    logic [31:0] value;
    int          accepted;
    int          polls;
    string       source;
    source = by_tap ? "TAP" : "APB";
    for (int index = 0; index < 24; index++) begin
      queue_data_tone(index % SUBBANDS);
    end
    queue_random_tone(5, 1'b0, 0, beat);
    tag_last_tone("bist after beat");
    for (int index = 0; index < 12; index++) begin
      queue_data_tone((index * 5) % SUBBANDS);
    end
    wait_paused();
    if (by_tap) begin
      tap_scan_dr(56, 64'h1, tap_status);
      polls = 0;
      do begin
        read_register(REG_BIST_STATUS, value);
        polls++;
      end while (!value[0] && polls < 8);
      expect_true("bist after beat", $sformatf("BUSY not set after the TAP request (beat %0d)", beat), value[0]);
    end else begin
      write_register(REG_BIST_CTRL, 32'h1);
    end
    bist_requested();
    accepted = tones_accepted;

    // A tone cut by the request keeps tone_in_ready up to its fourth beat,
    // and a request at a tone boundary stops the input at once.
    if (beat < 3) begin
      polls = 0;
      while (tone_in_ready !== 1'b1 && polls < 200) begin
        @(negedge clk);
        polls++;
      end
      expect_true("bist after beat", $sformatf("tone_in_ready low in a tone cut after beat %0d by the %s request", beat + 1,
                                               source), tone_in_ready === 1'b1);
    end else begin
      for (int index = 0; index < 50; index++) begin
        @(negedge clk);

        // Inverted level, only to show that this check can fail
        expect_true("bist after beat", $sformatf("tone_in_ready high after the %s request at a tone boundary", source),
                    tone_in_ready === (inject == "bist_ready"));
      end
    end
    source_paused = 1'b0;
    bist_wait_apb(accepted, status, fails);
    expect_equal("bist after beat", $sformatf("fail flags, %s request after beat %0d", source, beat + 1), 64'(fails),
                 64'h0);
    expect_equal("bist after beat", "FAIL_ANY", 64'(status[2]), 64'h0);
    wait_drained();
  endtask

  task automatic run_bist();
    start_up();
    tap_idle_step();
    tap_instruction(IR_BIST);
    for (int beat = 0; beat < 4; beat++) begin

      // An update in flight when the request arrives
      if (beat == 1) begin
        queue_probe(2, 0, 0, 8);
        while (pending_words > 0 || word_queue.size() > 0) begin
          @(negedge clk);
        end
        wait_cycles(20);
      end
      bist_after_beat(1'b0, beat);
      bist_after_beat(1'b1, beat);
    end

    // All credits after the re-initialization: back-to-back tones for one
    // partition, then interleaved.
    for (int index = 0; index < 10; index++) begin
      queue_data_tone(6 * (index % 3));
    end
    for (int index = 0; index < 48; index++) begin
      queue_data_tone(index % SUBBANDS);
    end
    wait_drained();
    check_update_counters("update counters", 0, 0);
    drops_during_init();
  endtask

  // ==========================================================================
  // Counter read timing
  // ==========================================================================

  // The interface leaves open the cycle at which a read samples a counter.
  // The bench finds it as the last tone_in edge, counted from the pclk edge
  // that starts the read, whose tone TONES_IN still includes. The count of
  // clk edges does not move with the slow drift between the two clocks, but
  // it can move by one where their edges meet, so it is taken before and
  // after the checked read.
  localparam int READ_LEAD    = 4;
  localparam int READ_EARLY   = -12;
  localparam int READ_LATE    = 30;

  int            read_offset  = 0;

  // Offset of the tone actually accepted, and whether the read counted it
  task automatic read_tone_count(input int offset, input int subband, output int seen_offset, output bit counted);
    logic [31:0] value;
    bit          error;
    int          start;
    int          count_before;
    int          accepted;
    wait_cycles(40);
    count_before = tones_accepted;
    @(negedge pclk);
    start = cycle + 6 * READ_LEAD;
    queue_data_tone(subband, start + offset - 1);
    repeat (READ_LEAD) @(negedge pclk);
    apb_transfer(1'b0, REG_TONES_IN, 32'h0, value, error, 1'b1);
    while (tones_accepted == count_before) begin
      @(negedge clk);
    end
    accepted    = expected_queue[expected_queue.size() - 1].accept_cycle;
    seen_offset = accepted - apb_start_cycle;
    counted     = (value == 32'(tones_accepted));
    expect_true("read timing", $sformatf("TONES_IN read %0d with %0d tones before the test tone", value, count_before),
                !error && (value == 32'(count_before) || value == 32'(count_before + 1)));
  endtask

  task automatic calibrate_read(output int offset);
    int  early;
    int  late;
    int  seen;
    bit  counted;
    int  steps;
    read_tone_count(READ_EARLY, 0, seen, counted);
    expect_true("read timing", $sformatf("a tone %0d cycles after the read start was not counted", seen), counted);
    early = seen;
    read_tone_count(READ_LATE, 1, seen, counted);
    expect_true("read timing", $sformatf("a tone %0d cycles after the read start was counted", seen), !counted);
    late  = seen;
    steps = 0;
    while (late - early > 1 && steps < 12) begin
      read_tone_count((early + late) / 2, (steps % 2 == 0) ? 3 : 4, seen, counted);
      if (counted && seen > early) begin
        early = seen;
      end else if (!counted && seen < late) begin
        late = seen;
      end
      steps++;
    end
    expect_true("read timing", "the read's sampling cycle was not found", late - early == 1);
    offset = early;
    wait_drained();
  endtask

  // Words for partition 2 while it initializes after a BIST run, which it
  // drops. The read of OBS_DROPPED is started so that it counts tones up to
  // 16 cycles after the last word and none later. Any delay of TONES_IN to
  // its own count moves the sample that much later. The last word arrives
  // as the first leaves the partition's queue, so a partition that takes
  // words while it initializes drops it behind three others.
  localparam int INIT_WORDS_AT   = 100;
  localparam int INIT_WORDS      = 5;
  localparam int INIT_LAST_GAP   = 2;
  localparam int COUNTER_LATENCY = 16;

  task automatic drops_during_init();
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    logic [31:0] value;
    bit          error;
    int          released;
    int          polls;
    int          start;
    int          last_word;
    int          offset_after;
    int          lead;

    calibrate_read(read_offset);
    $display("NOTE init drops: a read counts tones accepted up to %0d cycles after its pclk edge", read_offset);
    read_register(REG_OBS_DROPPED, dropped_before);
    write_register(REG_BIST_CTRL, 32'h1);
    bist_requested();
    polls = 0;
    do begin
      read_register(REG_BIST_STATUS, value);
      polls++;
    end while ((value[0] || !value[1]) && polls < 4000);
    released = cycle;
    expect_true("init drops", "BIST did not end", !value[0] && value[1]);

    // Words placed against a read start planned whole pclk cycles ahead
    while (cycle < released + INIT_WORDS_AT) begin
      @(negedge clk);
    end
    @(negedge pclk);
    lead = 2;
    while (6 * lead + read_offset - COUNTER_LATENCY - INIT_LAST_GAP - INIT_WORDS < 2) begin
      lead++;
    end
    start     = cycle + 6 * lead;
    last_word = start + read_offset - COUNTER_LATENCY;
    for (int index = 0; index < INIT_WORDS - 1; index++) begin
      queue_word(2, random_word(), last_word - INIT_LAST_GAP - INIT_WORDS + 1 + index);
    end
    queue_word(2, random_word(), last_word - 1);
    repeat (lead) @(negedge pclk);
    apb_transfer(1'b0, REG_OBS_DROPPED, 32'h0, dropped_after, error, 1'b1);
    expect_true("init drops", "read of OBS_DROPPED failed", !error);
    expect_true("init drops", $sformatf("read started at cycle %0d after the last word at %0d, not %0d cycles before the sample",
                                        apb_start_cycle, last_word_cycle, COUNTER_LATENCY),
                word_queue.size() == 0 && apb_start_cycle + read_offset - last_word_cycle == COUNTER_LATENCY);
    $display("NOTE init drops: OBS_DROPPED %0d before, %0d read at the last word's cycle + %0d", dropped_before,
             dropped_after, apb_start_cycle + read_offset - last_word_cycle);

    // One word more, only to show that this check can fail
    expect_equal("init drops", "OBS_DROPPED 16 cycles after words during initialization", 64'(dropped_after),
                 64'(dropped_before + INIT_WORDS + ((inject == "init_drops") ? 1 : 0)));

    // Sampling cycle again, once the partitions take tones
    while (tone_in_ready !== 1'b1) begin
      @(negedge clk);
    end
    calibrate_read(offset_after);
    // Offset moved by one, only to show that this check can fail
    expect_equal("read timing", "sampling offset after the check", 64'(offset_after),
                 64'(read_offset + ((inject == "read_timing") ? 1 : 0)));
  endtask

  // ==========================================================================
  // Run bist_fault: BIST flags exactly the corrupted macro
  // ==========================================================================

  task automatic run_bist_fault();
    logic [63:0] status;
    logic [31:0] value;
    logic [53:0] wanted;
    int          start;
    start_up();
    wanted = fault_flags(fault_pattern);
    if (!checked("bist fault", wanted != '0)) begin
      report("bist fault", $sformatf("+sram_fault=%s names no memory of a partition", fault_pattern));
    end
    if (inject == "bist") begin
      wanted = wanted << 1;
    end

    // Started and read through the TAP
    tap_idle_step();
    tap_instruction(IR_BIST);
    tap_scan_dr(56, 64'h1, status);
    start = cycle;
    do begin
      wait_cycles(400);
      tap_scan_dr(56, 64'h0, status);
    end while (!(status[1] && !status[0]) && cycle - start < 40000);
    expect_true("bist status", "BIST through the TAP did not finish", status[1] && !status[0]);
    expect_equal("bist result", "fail flags through the TAP", 64'(status[55:2]), 64'(wanted));

    // The same result through APB
    expect_register("bist result", "BIST_STATUS", REG_BIST_STATUS, 32'h6);
    expect_register("bist result", "BIST_FAIL_LO", REG_BIST_FAIL_LO, wanted[31:0]);
    expect_register("bist result", "BIST_FAIL_HI", REG_BIST_FAIL_HI, 32'(wanted[53:32]));
  endtask

  // ==========================================================================
  // Run tap: IDCODE, BYPASS, BIST and TAP resets
  // ==========================================================================

  localparam int TAP_BUSY_LIMIT     = 400;
  localparam int TAP_STOPPED_CYCLES = 3000;

  // Polls the status through the TAP until a run has ended
  task automatic tap_bist_result(input string group, input logic [53:0] wanted);
    logic [63:0] value;
    int          start;
    start = cycle;
    do begin
      wait_cycles(400);
      tap_scan_dr(56, 64'h0, value);
    end while (!(value[1] && !value[0]) && cycle - start < 40000);
    expect_equal(group, "status after the run", value[55:0], {8'h0, wanted, 2'b10});
    expect_register(group, "BIST_STATUS", REG_BIST_STATUS, {29'h0, |wanted, 2'b10});
    expect_register(group, "BIST_FAIL_LO", REG_BIST_FAIL_LO, wanted[31:0]);
    expect_register(group, "BIST_FAIL_HI", REG_BIST_FAIL_HI, 32'(wanted[53:32]));
  endtask

  task automatic run_tap();
    logic [63:0] value;
    logic [63:0] pattern;
    logic [53:0] wanted;
    logic [31:0] status;
    int          start;
    bit          tdo;
    start_up();
    wanted = fault_flags(fault_pattern);

    // IDCODE after the power-on reset, then by instruction
    tap_idle_step();
    tap_read_idcode("tap idcode");
    tap_instruction(IR_IDCODE);
    tap_read_idcode("tap idcode");

    // BYPASS, and an unlisted code that selects it
    pattern = 64'h00000000_9C3A_65D1;
    tap_instruction(IR_BYPASS);
    tap_scan_dr(33, pattern, value);
    expect_equal("tap bypass", "bypass output", value[32:0], {pattern[31:0], 1'b0});
    tap_instruction(4'b0101);
    tap_scan_dr(33, ~pattern, value);
    expect_equal("tap bypass", "unlisted code output", value[32:0], {~pattern[31:0], 1'b0});

    // IDCODE and BYPASS scans through Pause-DR
    tap_instruction(IR_IDCODE);
    for (int pause_at = 1; pause_at < 32; pause_at += 10) begin
      tap_scan_dr_paused(32, pause_at, 64'h0, value);
      expect_equal("tap pause", $sformatf("IDCODE paused after bit %0d", pause_at), value[31:0], 64'(IDCODE_VALUE));
    end
    tap_instruction(IR_BYPASS);
    tap_scan_dr_paused(33, 17, pattern, value);
    expect_equal("tap pause", "bypass output paused after bit 17", value[32:0], {pattern[31:0], 1'b0});

    // Test-Logic-Reset by TMS selects IDCODE again.
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    tap_read_idcode("tap idcode");

    // BIST through the TAP, with APB reading the same controller. The tap
    // run corrupts every macro through +sram_fault, so all 54 flags must rise.
    tap_instruction(IR_BIST);
    tap_scan_dr(56, 64'h0, value);
    expect_equal("tap bist", "status before any run", value[55:0], 64'h0);
    tap_scan_dr(56, 64'h1, value);
    tap_bist_result("tap bist", wanted);

    // trst_n with TCK stopped in Shift-DR. TMS 0, 1, 0, 0 from the first
    // rising edge after the release reaches Shift-DR for an IDCODE scan.
    tap_instruction(IR_BYPASS);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b1, tdo);
    expect_true("tap reset", "tap_tdo_en low in Shift-DR", tap_enable_seen);
    stop_tck();
    trst_n = 1'b0;
    #2;
    expect_true("tap reset", "tap_tdo_en still high with trst_n low and TCK stopped", tap_tdo_en === 1'b0);
    #30;
    trst_n  = 1'b1;
    tap_tms = 1'b0;
    #(TAP_RELEASE_NS - 3.0);
    start_tck();
    tap_read_idcode("tap first edge");
    expect_true("tap first edge", "TMS was not 0 at the first rising edge after the release",
                tck_edges_released >= 1 && tms_at_first_edge === 1'b0);

    // trst_n released at a falling edge of a running TCK, half a period
    // before the first rising edge
    tap_instruction(IR_BYPASS);
    @(negedge tck);
    tap_tms = 1'b0;
    trst_n  = 1'b0;
    #2;
    expect_true("tap reset", "tap_tdo_en high with trst_n low", tap_tdo_en === 1'b0);
    @(negedge tck);

    // Late release, only to show that the release check can fail
    if (inject == "trst_release") begin
      #8;
    end
    trst_n = 1'b1;
    tap_read_idcode("tap first edge");
    expect_true("tap first edge", "TMS was not 0 at the first rising edge after the release",
                tms_at_first_edge === 1'b0);

    // BIST requested in Update-DR with TCK then stopped low. tap_scan_dr
    // returns 5 ns after the falling edge in Update-DR, inside the low phase,
    // so TCK stops before the rising edge that would leave Update-DR.
    @(negedge tck);
    tap_tms = 1'b1;
    trst_n  = 1'b0;
    #4;
    trst_n  = 1'b1;
    tap_idle_step();
    tap_instruction(IR_BIST);
    tap_scan_dr(56, 64'h1, value);
    tck_running = 1'b0;
    start       = cycle;
    do begin
      read_register(REG_BIST_STATUS, status);
    end while (!status[0] && cycle - start < TAP_STOPPED_CYCLES);
    $display("NOTE BIST_STATUS 0x%0h and tone_in_ready %b %0d cycles after Update-DR with TCK stopped", status,
             tone_in_ready, cycle - start);
    if (!checked("tap update", status[0] && cycle - start <= TAP_BUSY_LIMIT)) begin
      report("tap update", $sformatf("BUSY not read within %0d cycles of Update-DR with TCK stopped", TAP_BUSY_LIMIT));
    end
    expect_true("tap update", "tone_in_ready high with BUSY set", !status[0] || tone_in_ready === 1'b0);

    // The first rising edge leaves Update-DR for Run-Test/Idle.
    start_tck();
    tap_bist_result("tap update", wanted);
  endtask

  // ==========================================================================
  // Run resets: each reset alone in mid-traffic
  // ==========================================================================

  task automatic run_resets();
    logic [31:0] value;
    logic [63:0] status;
    logic [2:0]  bist_status;
    logic [53:0] fails;
    bit          error;
    int          start_delay;
    start_up();
    start_traffic();
    wait_cycles(600);

    // Core reset between the second and third beats of a tone. Its last two
    // beats are offered from the first cycle after the release and dropped.
    traffic_running = 1'b0;
    queue_random_tone(4, 1'b0, 0, 1);
    for (int index = 0; index < 6; index++) begin
      queue_data_tone(index * 5 % SUBBANDS);
    end
    wait_paused();
    assert_core_reset();
    source_paused = 1'b0;
    wait_cycles(12);
    release_core_reset();
    apb_transfer(1'b0, REG_ID, 32'h0, value, error, 1'b1);
    expect_true("reset behaviour", "APB access right after rst_n did not fail", error);
    expect_equal("apb errors", "read data of a failed access", 64'(value), 64'h0);
    wait_core_ready();
    start_delay = ready_rise_cycle - core_release_cycle;

    // Shifted reference, only to show that the start-up check can fail
    if (inject == "start_delay") begin
      start_delay += 3;
    end
    wait_drained();
    check_traffic_counters("reset counters");
    expect_equal("reset counters", "beats dropped by the bench's count", 64'(beats_dropped), 64'd2);

    // Core reset in mid-traffic with a first beat offered from the first
    // cycle after the release
    start_traffic();
    wait_cycles(500);
    traffic_running = 1'b0;
    queue_random_tone(10, 1'b0, 0, 3);
    for (int index = 0; index < 6; index++) begin
      queue_data_tone(index * 7 % SUBBANDS);
    end
    wait_paused();
    wait_cycles(3);
    assert_core_reset();
    source_paused = 1'b0;
    wait_cycles(12);
    release_core_reset();
    wait_core_ready();
    wait_drained();
    check_traffic_counters("reset counters");

    // rst_n released on a rising edge of clk. The port has no hold check
    // because only its synchronizer takes the release, so the start-up may
    // move by one cycle and no more.
    start_traffic();
    wait_cycles(300);
    traffic_running = 1'b0;
    assert_core_reset();
    wait_cycles(8);
    @(posedge clk);
    rst_n              = 1'b1;
    core_release_cycle = cycle;
    ready_rise_cycle   = -1;
    wait_core_ready();
    if (!checked("reset timing", ready_rise_cycle - core_release_cycle >= start_delay - 1 &&
                                 ready_rise_cycle - core_release_cycle <= start_delay + 1)) begin
      report("reset timing", $sformatf("tone_in_ready rose %0d cycles after a release on the clock edge, %0d otherwise",
                                       ready_rise_cycle - core_release_cycle, start_delay));
    end
    wait_drained();
    check_traffic_counters("reset counters");

    // APB reset cutting a write, then an access in the first cycle after it
    start_traffic();
    wait_cycles(300);
    @(negedge pclk);
    apb_paddr   = REG_AGE_WINDOW;
    apb_pwrite  = 1'b1;
    apb_pwdata  = AGE_WINDOW_RESET;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    presetn = 1'b0;
    for (int index = 0; index < 4; index++) begin
      #1;
      expect_true("reset behaviour", "apb_pready high during presetn", apb_pready === 1'b0);
      @(negedge pclk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end
    #0.2;
    presetn = 1'b1;
    apb_transfer(1'b0, REG_ID, 32'h0, value, error, 1'b1);
    expect_true("reset behaviour", "first APB access after presetn failed", !error);
    expect_equal("register values", "ID after presetn", 64'(value), 64'(ID_VALUE));
    expect_register("register values", "AGE_WINDOW after presetn", REG_AGE_WINDOW, AGE_WINDOW_RESET);
    wait_cycles(300);

    // presetn released on a rising edge of pclk, then an access in the
    // first cycle after it
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    @(posedge pclk);
    presetn = 1'b1;
    apb_transfer(1'b0, REG_AGE_WINDOW, 32'h0, value, error);
    expect_true("reset timing", "first APB access after a release on the pclk edge failed", !error);
    expect_equal("reset timing", "AGE_WINDOW after a release on the pclk edge", 64'(value), 64'(AGE_WINDOW_RESET));
    stop_traffic();
    check_traffic_counters("reset counters");

    // TAP reset during a BIST run that the TAP started, with traffic
    start_traffic();
    wait_cycles(200);
    tap_idle_step();
    tap_instruction(IR_BIST);
    tap_scan_dr(56, 64'h1, status);
    bist_requested();
    wait_cycles(300);
    @(negedge tck);
    tap_tms = 1'b0;
    trst_n  = 1'b0;
    #2;
    expect_true("reset behaviour", "tap_tdo_en high during trst_n", tap_tdo_en === 1'b0);
    @(negedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tap_read_idcode("tap reset");
    bist_wait_apb(-1, bist_status, fails);
    expect_equal("bist result", "fail flags after the TAP reset", 64'(fails), 64'h0);
    stop_traffic();
    check_traffic_counters("reset counters");
  endtask

  // ==========================================================================
  // Run apb: register map, reset values and errors
  // ==========================================================================

  task automatic check_read_write(input string name, input logic [11:0] address, input logic [31:0] mask,
                                  input logic [31:0] reset_value);
    logic [31:0] patterns [3] = '{32'hFFFFFFFF, 32'h00000000, 32'hA5C3_5A3C};
    foreach (patterns[index]) begin
      write_register(address, patterns[index]);
      expect_register("register access", name, address, patterns[index] & mask);
    end
    write_register(address, reset_value);
    expect_register("register access", name, address, reset_value);
  endtask

  task automatic run_apb();
    logic [11:0] unmapped  [11] = '{12'h018, 12'h01C, 12'h030, 12'h03C, 12'h064, 12'h080, 12'h400, 12'hFFC,
                                    12'h001, 12'h006, 12'h043};
    logic [11:0] read_only [13] = '{REG_ID, REG_BIST_STATUS, REG_BIST_FAIL_LO, REG_BIST_FAIL_HI, REG_TONES_IN,
                                    REG_TONES_OUT, REG_BEATS_DROPPED, REG_OBS_DROPPED, REG_PROBES_EXPIRED,
                                    REG_UPDATES, REG_SOLVES, REG_P_SATURATIONS, REG_OBS_MATCHED};
    logic [31:0] value;
    logic [31:0] previous;
    bit          error;
    start_up();

    // Reset values
    expect_register("register reset", "ID", REG_ID, ID_VALUE ^ (inject == "register" ? 32'h1 : 32'h0));
    expect_register("register reset", "CTRL", REG_CTRL, CTRL_RESET);
    expect_register("register reset", "LAMBDA", REG_LAMBDA, LAMBDA_RESET);
    expect_register("register reset", "P_INIT", REG_P_INIT, P_INIT_RESET);
    expect_register("register reset", "EPSILON", REG_EPSILON, EPSILON_RESET);
    expect_register("register reset", "AGE_WINDOW", REG_AGE_WINDOW, AGE_WINDOW_RESET);
    expect_register("register reset", "BIST_CTRL", REG_BIST_CTRL, 32'h0);
    for (int index = 1; index < 13; index++) begin
      expect_register("register reset", $sformatf("register 0x%03h", read_only[index]), read_only[index], 32'h0);
    end

    // Settings written and read back
    check_read_write("CTRL", REG_CTRL, 32'h00000003, CTRL_RESET);
    check_read_write("LAMBDA", REG_LAMBDA, 32'hFFFFFFFF, LAMBDA_RESET);
    check_read_write("P_INIT", REG_P_INIT, 32'hFFFFFFFF, P_INIT_RESET);
    check_read_write("EPSILON", REG_EPSILON, 32'h0000FFFF, EPSILON_RESET);
    check_read_write("AGE_WINDOW", REG_AGE_WINDOW, 32'hFFFFFFFF, AGE_WINDOW_RESET);

    // Unmapped and misaligned offsets
    foreach (unmapped[index]) begin
      apb_read(unmapped[index], value, error);
      expect_true("apb errors", $sformatf("read of 0x%03h did not fail", unmapped[index]), error);
      expect_equal("apb errors", $sformatf("read data of 0x%03h", unmapped[index]), 64'(value), 64'h0);
      apb_write(unmapped[index], 32'hFFFFFFFF, error);
      expect_true("apb errors", $sformatf("write of 0x%03h did not fail", unmapped[index]), error);
    end

    // Writes to read-only registers fail and change nothing.
    foreach (read_only[index]) begin
      read_register(read_only[index], previous);
      apb_write(read_only[index], ~previous, error);
      expect_true("apb errors", $sformatf("write of read-only 0x%03h did not fail", read_only[index]), error);
      expect_register("apb errors", $sformatf("read-only 0x%03h after a write", read_only[index]), read_only[index],
                      previous);
    end

    // START written as 0 starts nothing.
    write_register(REG_BIST_CTRL, 32'h0);
    wait_cycles(40);
    expect_register("register access", "BIST_STATUS after START = 0", REG_BIST_STATUS, 32'h0);

    // Counters follow the traffic.
    for (int index = 0; index < 30; index++) begin
      queue_data_tone(random_below(SUBBANDS));
    end
    wait_drained();
    check_traffic_counters("counters");

    // Accesses during core reset and initialization fail, and the settings
    // return to their reset values.
    write_register(REG_CTRL, 32'h1);
    write_register(REG_EPSILON, 32'h55);
    assert_core_reset();
    wait_cycles(4);
    apb_read(REG_ID, value, error);
    expect_true("apb errors", "read during core reset did not fail", error);
    expect_equal("apb errors", "read data during core reset", 64'(value), 64'h0);
    apb_write(REG_CTRL, 32'h0, error);
    expect_true("apb errors", "write during core reset did not fail", error);
    release_core_reset();
    apb_transfer(1'b0, REG_CTRL, 32'h0, value, error, 1'b1);
    expect_true("apb errors", "read during initialization did not fail", error);
    expect_equal("apb errors", "read data during initialization", 64'(value), 64'h0);
    apb_transfer(1'b1, REG_EPSILON, 32'h77, value, error);
    expect_true("apb errors", "write during initialization did not fail", error);
    wait_core_ready();
    expect_register("register reset", "CTRL after core reset", REG_CTRL, CTRL_RESET);
    expect_register("register reset", "EPSILON after core reset", REG_EPSILON, EPSILON_RESET);
    expect_register("register reset", "TONES_IN after core reset", REG_TONES_IN, 32'h0);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("sram_fault=%s", fault_pattern));
    #0.5;
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    $display("FIGURE lanes %0d", LANES);

    // Pulse on test_mode, only to show that its check can fail
    if (inject == "test_mode") begin
      fork
        begin
          #500;
          test_mode = 1'b1;
          #0.3;
          test_mode = 1'b0;
        end
      join_none
    end
    load_vectors(test_name == "rls_long" ? "tests/cases/chain_long" : "tests/cases/chain");
    if (chain_loaded && test_name != "rls_long") begin
      check_precoder();
    end
    case (test_name)
      "workload":   run_workload();
      "peak":       run_peak();
      "latency":    run_latency();
      "order":      run_order();
      "rls":        run_rls();
      "rls_long":   run_rls_long();
      "pairing":    run_pairing();
      "bist":       run_bist();
      "bist_fault": run_bist_fault();
      "tap":        run_tap();
      "resets":     run_resets();
      "apb":        run_apb();
      default:      expect_true("bench", $sformatf("no run named '%s'", test_name), 1'b0);
    endcase
    finish_run();
  end

  // Simulated time of each run, with margin
  initial begin : watchdog
    real limit_us;
    #1;
    limit_us = 80.0;
    if (test_name == "workload") begin
      limit_us = 60.0 * WORKLOAD_SYMBOLS + 40.0;
    end else if (test_name == "bist") begin
      limit_us = 160.0;
    end else if (test_name == "rls") begin
      limit_us = 320.0;
    end else if (test_name == "rls_long") begin
      limit_us = 900.0;
    end
    #(limit_us * 1000.0);
    expect_true("watchdog", $sformatf("run '%s' still going after %0.0f us", test_name, limit_us), 1'b0);
    print_summary();
    $finish;
  end

endmodule
