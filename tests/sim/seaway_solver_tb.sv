// ----------------------------------------------------------------------------
// seaway_solver_tb.sv  Solver against the model's Q, and cycles a solve
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module seaway_solver_tb;

  localparam int PARTITIONS   = 6;
  localparam int RECORD_WORDS = 260;
  localparam int MAX_RECORDS  = 600;
  localparam int REPLY_DELAY  = 8;
  localparam int WATCHDOG     = 20000;

  logic                    clk = 1'b0;
  logic                    rst_n;
  logic [15:0]             cfg_epsilon;
  logic [PARTITIONS-1:0]   req_valid;
  logic [11:0]             req_subband;
  logic [PARTITIONS-1:0]   cup_rd;
  logic [1:0]              cup_rd_subband;
  logic [3:0]              cup_rd_word;
  logic [PARTITIONS-1:0]   cup_valid;
  logic [191:0]            cup_data;
  logic [PARTITIONS-1:0]   cin_valid;
  logic [31:0]             cin_data;
  logic [6:0]              cin_index;
  logic [1:0]              cin_subband;
  logic [PARTITIONS-1:0]   cin_done;
  logic                    busy;
  logic                    evt_solve_done;

  real period_ns = 0.833;
  int  cycle     = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  seaway_solver dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_epsilon    (cfg_epsilon),
    .req_valid      (req_valid),
    .req_subband    (req_subband),
    .cup_rd         (cup_rd),
    .cup_rd_subband (cup_rd_subband),
    .cup_rd_word    (cup_rd_word),
    .cup_valid      (cup_valid),
    .cup_data       (cup_data),
    .cin_valid      (cin_valid),
    .cin_data       (cin_data),
    .cin_index      (cin_index),
    .cin_subband    (cin_subband),
    .cin_done       (cin_done),
    .busy           (busy),
    .evt_solve_done (evt_solve_done)
  );

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [31:0] words [RECORD_WORDS * MAX_RECORDS];
  string       cases_file = "tests/cases/solver/cases.hex";
  int          records    = 0;
  int          epsilon_override;
  bit          has_epsilon_override;
  int          jitter     = 0;
  int          errors     = 0;

  function automatic int record_epsilon(input int record);
    if (has_epsilon_override) begin
      return epsilon_override;
    end
    return int'(words[record * RECORD_WORDS + 257][15:0]);
  endfunction

  task automatic error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // ==========================================================================
  // Partitions
  // ==========================================================================

  // Each partition answers a read of word w with the eight values C[i][2w+t]
  // (value 4t+i) of the case that its request carries, after REPLY_DELAY
  // cycles and up to jitter more.
  int          serving    [PARTITIONS];
  int          expected_subband [PARTITIONS];
  int          reads      [PARTITIONS];
  int          reply_wait [PARTITIONS];
  int          reply_beat [PARTITIONS];
  logic [3:0]  reply_word [PARTITIONS];

  always @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      cup_valid[p]        <= 1'b0;
      cup_data[32*p+:32]  <= 32'hx;
      if (cup_rd[p]) begin
        if (reply_wait[p] >= 0 || reply_beat[p] >= 0) begin
          error($sformatf("partition %0d read while its last read is answered", p));
        end
        if (serving[p] < 0) begin
          error($sformatf("partition %0d read without a request", p));
        end
        if (int'(cup_rd_subband) != expected_subband[p]) begin
          error($sformatf("partition %0d read subband %0d, expected %0d", p, cup_rd_subband,
                          expected_subband[p]));
        end
        if (int'(cup_rd_word) != reads[p] % 16) begin
          error($sformatf("partition %0d read word %0d, expected %0d", p, cup_rd_word, reads[p] % 16));
        end
        reads[p]      <= reads[p] + 1;
        reply_word[p] <= cup_rd_word;
        reply_wait[p] <= REPLY_DELAY - 1 + ((jitter > 0) ? $urandom_range(jitter, 0) : 0);
      end else if (reply_wait[p] > 0) begin
        reply_wait[p] <= reply_wait[p] - 1;
      end else if (reply_wait[p] == 0) begin
        reply_wait[p] <= -1;
        reply_beat[p] <= 0;
      end
      if (reply_beat[p] >= 0) begin
        cup_valid[p]       <= 1'b1;
        cup_data[32*p+:32] <= words[serving[p] * RECORD_WORDS + (reply_beat[p] % 4) * 32 +
                                    2 * int'(reply_word[p]) + reply_beat[p] / 4];
        reply_beat[p]      <= (reply_beat[p] == 7) ? -1 : reply_beat[p] + 1;
      end
    end
  end

  // ==========================================================================
  // Q values
  // ==========================================================================

  int solving_partition = -1;
  int received          = 0;
  int done_seen         = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($countones(cin_valid) + $countones(cin_done) > 1) begin
        error($sformatf("cin_valid %b and cin_done %b select more than one partition", cin_valid, cin_done));
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (cin_valid[p]) begin
          int base;
          base = serving[p] * RECORD_WORDS + 128;
          if (p != solving_partition) begin
            error($sformatf("Q value for partition %0d, which is not being solved", p));
          end else if (int'(cin_index) != received) begin
            error($sformatf("Q index %0d, expected %0d", cin_index, received));
          end else if (cin_data !== words[base + received]) begin
            error($sformatf("case %0d Q[%0d][%0d] = (%0d, %0d), model (%0d, %0d)", serving[p],
                            received / 4, received % 4, $signed(cin_data[15:0]),
                            $signed(cin_data[31:16]), $signed(words[base + received][15:0]),
                            $signed(words[base + received][31:16])));
          end
          if (int'(cin_subband) != expected_subband[p]) begin
            error($sformatf("Q value for subband %0d, expected %0d", cin_subband, expected_subband[p]));
          end
          received <= received + 1;
        end
        if (cin_done[p]) begin
          if (p != solving_partition) begin
            error($sformatf("cin_done for partition %0d, which is not being solved", p));
          end else if (received != 128) begin
            error($sformatf("cin_done after %0d Q values", received));
          end
          if (cin_data[3:0] !== words[serving[p] * RECORD_WORDS + 256][3:0]) begin
            error($sformatf("case %0d qexp %0d, model %0d", serving[p], cin_data[3:0],
                            words[serving[p] * RECORD_WORDS + 256][3:0]));
          end
          if (reads[p] != 48) begin
            error($sformatf("case %0d: %0d word reads, expected 48", serving[p], reads[p]));
          end
          done_seen <= done_seen + 1;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int solve_cycles_min = 0;
  int solve_cycles_max = 0;
  real solve_cycles_sum = 0.0;

  task automatic solve_case(input int record, input int number);
    int partition;
    int subband;
    int start;
    int waited;
    int cycles;
    partition = number % PARTITIONS;
    subband   = (number / PARTITIONS) % 3;
    cfg_epsilon                   = 16'(record_epsilon(record));
    serving[partition]            = record;
    expected_subband[partition]   = subband;
    reads[partition]              = 0;
    solving_partition             = partition;
    received                      = 0;
    done_seen                     = 0;
    @(negedge clk);
    req_valid[partition]          = 1'b1;
    req_subband[2*partition+:2]   = 2'(subband);
    start                         = cycle;
    @(negedge clk);
    req_valid                     = '0;
    waited = 0;
    while (done_seen == 0 && waited < WATCHDOG) begin
      @(negedge clk);
      waited++;
    end
    cycles = cycle - start;
    if (done_seen == 0) begin
      error($sformatf("case %0d: no cin_done after %0d cycles", record, WATCHDOG));
    end
    $display("NOTE case %0d: qexp %0d, %0d cycles from request to cin_done", record,
             words[record * RECORD_WORDS + 256][3:0], cycles);
    if (number == 0 || cycles < solve_cycles_min) begin
      solve_cycles_min = cycles;
    end
    if (cycles > solve_cycles_max) begin
      solve_cycles_max = cycles;
    end
    solve_cycles_sum += real'(cycles);
    serving[partition] = -1;
    repeat (4) @(negedge clk);
    if (busy) begin
      error("busy stays high after cin_done");
    end
  endtask

  initial begin
    int first;
    int count;
    first = 0;
    count = MAX_RECORDS;
    void'($value$plusargs("cases=%s", cases_file));
    has_epsilon_override = $value$plusargs("epsilon=%d", epsilon_override);
    void'($value$plusargs("jitter=%d", jitter));
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("count=%d", count));
    for (int w = 0; w < RECORD_WORDS * MAX_RECORDS; w++) begin
      words[w] = 32'hx;
    end
    $readmemh(cases_file, words);
    while (records < MAX_RECORDS && words[records * RECORD_WORDS] !== 32'hx) begin
      records++;
    end
    if (first + count > records) begin
      count = records - first;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      serving[p]          = -1;
      expected_subband[p] = 0;
      reads[p]            = 0;
      reply_wait[p]       = -1;
      reply_beat[p]       = -1;
    end
    $display("NOTE %0d cases in %s, solving %0d from case %0d", records, cases_file, count, first);

    rst_n       = 1'b0;
    cfg_epsilon = '0;
    req_valid   = '0;
    req_subband = '0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int number = 0; number < count; number++) begin
      solve_case(first + number, number);
    end

    if (count > 0) begin
      $display("FIGURE solve_cycles_min %0d", solve_cycles_min);
      $display("FIGURE solve_cycles_max %0d", solve_cycles_max);
      $display("FIGURE solve_cycles_mean %0.1f", solve_cycles_sum / real'(count));
    end
    if (count <= 0) begin
      error("no cases");
    end
    $display("NOTE %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
