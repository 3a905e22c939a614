// ----------------------------------------------------------------------------
// seaway_ingress_tb.sv  Tone buffer reads and FIFO bypass of the ingress
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module seaway_ingress_tb;

  localparam int TONES      = 64;
  localparam int WATCHDOG   = 20000;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        tin_valid;
  logic [63:0] tin_data;
  logic        tin_first;
  logic        tin_credit;
  logic        word_valid;
  logic [3:0]  word_index;
  logic [63:0] word_data;
  logic        word_first;
  logic [1:0]  word_subband;
  logic        word_probe;
  logic [2:0]  receive_slot;
  logic [4:0]  receive_count;
  logic        step_valid;
  logic        step_stage2;
  logic [3:0]  step_word;
  logic [2:0]  step_tone;
  logic [63:0] tone_word;
  logic        buffer_ce;
  logic        buffer_we;
  logic [6:0]  buffer_addr;
  logic [63:0] buffer_wdata;
  logic [63:0] buffer_rdata;
  logic        buffer_fail;
  logic        busy;

  real period_ns = 0.833;
  int  cycle     = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  seaway_ingress dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .init_done     (1'b1),
    .tin_valid     (tin_valid),
    .tin_data      (tin_data),
    .tin_first     (tin_first),
    .tin_subband   (2'd0),
    .tin_probe     (1'b0),
    .tin_credit    (tin_credit),
    .word_valid    (word_valid),
    .word_index    (word_index),
    .word_data     (word_data),
    .word_first    (word_first),
    .word_subband  (word_subband),
    .word_probe    (word_probe),
    .receive_slot  (receive_slot),
    .receive_count (receive_count),
    .step_valid    (step_valid),
    .step_stage2   (step_stage2),
    .step_word     (step_word),
    .step_tone     (step_tone),
    .tone_word     (tone_word),
    .slot_freed    (1'b0),
    .buffer_ce     (buffer_ce),
    .buffer_we     (buffer_we),
    .buffer_addr   (buffer_addr),
    .buffer_wdata  (buffer_wdata),
    .buffer_rdata  (buffer_rdata),
    .busy          (busy)
  );

  seaway_sram_128x64 u_tbuf (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (buffer_ce),
    .we        (buffer_we),
    .addr      (buffer_addr),
    .wdata     (buffer_wdata),
    .rdata     (buffer_rdata),
    .bist_en   (1'b0),
    .bist_op   (2'd0),
    .bist_sel  (1'b0),
    .bist_addr (7'd0),
    .bist_data (1'b0),
    .bist_fail (buffer_fail)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  typedef struct {
    logic [6:0]  addr;
    logic [63:0] data;
  } word_t;

  typedef struct {
    int          due;
    logic [6:0]  addr;
    logic [63:0] data;
    bit          head;
  } read_t;

  word_t       unwritten[$];
  read_t       reads[$];
  logic [63:0] latest[128];
  bit          readable[128];
  int          write_checks   = 0;
  int          write_errors   = 0;
  int          read_checks    = 0;
  int          read_errors    = 0;
  int          head_reads     = 0;

  // Arrivals, then writes, so that a word written through counts as arrived
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      if (word_valid === 1'b1) begin
        unwritten.push_back('{addr: {receive_slot, word_index}, data: word_data});
        latest[{receive_slot, word_index}]   = word_data;
        readable[{receive_slot, word_index}] = 1'b0;
      end

      if (buffer_ce === 1'b1 && buffer_we === 1'b1) begin
        write_checks++;
        if (unwritten.size() == 0) begin
          write_errors++;
          $error("INGRESS write to %02h with no word waiting (cycle %0d)", buffer_addr, cycle);
        end else begin
          if (buffer_addr !== unwritten[0].addr || buffer_wdata !== unwritten[0].data) begin
            write_errors++;
            $error("INGRESS write to %02h of %016h, expected %02h and %016h in arrival order (cycle %0d)",
                   buffer_addr, buffer_wdata, unwritten[0].addr, unwritten[0].data, cycle);
          end
          if (latest[unwritten[0].addr] === unwritten[0].data) begin
            readable[unwritten[0].addr] = 1'b1;
          end
          void'(unwritten.pop_front());
        end
      end

      while (reads.size() > 0 && reads[0].due == cycle) begin
        read_checks++;
        if (tone_word !== reads[0].data) begin
          read_errors++;
          $error("INGRESS %s read of %02h gave %016h, expected %016h (cycle %0d)",
                 reads[0].head ? "bypass" : "buffer", reads[0].addr, tone_word, reads[0].data, cycle);
        end
        void'(reads.pop_front());
      end
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  // A step is chosen at the falling edge of its own cycle, when the writes
  // of the cycle before are known. It may name a written word or the oldest
  // word still waiting, which is then at the FIFO head and taken by bypass.
  task automatic choose_step(output bit issue, output word_t word, output bit stage2, output bit head);
    int written[$];
    issue  = 1'b0;
    stage2 = 1'b0;
    head   = 1'b0;
    if ($urandom_range(99) >= 60) begin
      return;
    end

    if ($urandom_range(1) == 1 && unwritten.size() > 0) begin
      issue = 1'b1;
      word  = unwritten[0];
      head  = 1'b1;
      return;
    end

    for (int index = 0; index < 128; index++) begin
      if (readable[index]) begin
        written.push_back(index);
      end
    end
    if (written.size() > 0) begin
      issue     = 1'b1;
      word.addr = 7'(written[$urandom_range(written.size() - 1)]);
      word.data = latest[word.addr];
      stage2    = $urandom_range(1);
    end
  endtask

  initial begin
    bit    issue;
    bit    stage2;
    bit    head;
    word_t word;
    step_valid  = 1'b0;
    step_stage2 = 1'b0;
    step_word   = '0;
    step_tone   = '0;
    wait (rst_n === 1'b1);
    forever begin
      @(negedge clk);
      if (step_valid) begin
        step_valid = 1'b0;
      end else begin
        choose_step(issue, word, stage2, head);
        if (issue) begin
          step_valid  = 1'b1;
          step_stage2 = stage2;
          {step_tone, step_word} = word.addr;
          reads.push_back('{due: cycle + 3, addr: word.addr, data: word.data, head: head});
          head_reads += int'(head);
        end
      end
    end
  end

  // ==========================================================================
  // Tones
  // ==========================================================================

  // Tones start 32 to 47 cycles apart, the closest spacing of the link.
  task automatic send_tone();
    for (int word = 0; word < 16; word++) begin
      @(negedge clk);
      tin_valid = 1'b1;
      tin_first = (word == 0);
      tin_data  = {$urandom(), $urandom()};
    end
    @(negedge clk);
    tin_valid = 1'b0;
    tin_first = 1'b0;
    tin_data  = 'x;
  endtask

  initial begin
    rst_n     = 1'b0;
    tin_valid = 1'b0;
    tin_first = 1'b0;
    tin_data  = 'x;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int tone = 0; tone < TONES; tone++) begin
      fork
        send_tone();
      join_none
      repeat (32 + $urandom_range(15)) @(negedge clk);
    end
    repeat (64) @(negedge clk);

    $display("NOTE ingress: %0d tones, %0d reads, %0d of them of a word at the FIFO head", TONES, read_checks,
             head_reads);
    $display("CHECK write order            %7d checked %5d failed", write_checks, write_errors);
    $display("CHECK tone words             %7d checked %5d failed", read_checks, read_errors);
    if (write_errors + read_errors == 0 && head_reads > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $error("INGRESS watchdog: still going after %0d cycles", WATCHDOG);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
