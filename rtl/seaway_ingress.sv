// ----------------------------------------------------------------------------
// seaway_ingress.sv  Tone input register, write FIFO and tone buffer
// ----------------------------------------------------------------------------
module seaway_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  input  logic        tin_valid,
  input  logic [63:0] tin_data,
  input  logic        tin_first,
  input  logic [1:0]  tin_subband,
  input  logic        tin_probe,
  output logic        tin_credit,

  output logic        word_valid,
  output logic [3:0]  word_index,
  output logic [63:0] word_data,
  output logic        word_first,
  output logic [1:0]  word_subband,
  output logic        word_probe,
  output logic [2:0]  receive_slot,
  output logic [4:0]  receive_count,

  input  logic        step_valid,
  input  logic        step_stage2,
  input  logic [3:0]  step_word,
  input  logic [2:0]  step_tone,
  output logic [63:0] tone_word,

  input  logic        slot_freed,

  output logic        buffer_ce,
  output logic        buffer_we,
  output logic [6:0]  buffer_addr,
  output logic [63:0] buffer_wdata,
  input  logic [63:0] buffer_rdata,

  output logic        busy
);

  localparam int DEPTH = 8;

  logic        arrive;
  logic [2:0]  next_slot;
  logic [2:0]  held_slot;
  logic [4:0]  held_count;
  logic [4:0]  held_count_up;
  logic [3:0]  held_index_up;
  logic [63:0] fifo_data [DEPTH];
  logic [6:0]  fifo_addr [DEPTH];
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  count;
  logic [63:0] head_data;
  logic [6:0]  head_addr;
  logic        fifo_empty;
  logic [6:0]  word_addr;
  logic        bypass;
  logic        read;
  logic        write_head;
  logic        write_through;
  logic        push;
  logic        bypass_q;
  logic        read_q;
  logic [63:0] bypass_data;
  logic [3:0]  startup_credits;
  logic        startup_armed;

  // ==========================================================================
  // Input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= tin_valid;
    end
  end

  // The word is taken in every cycle and read only beside word_valid, which
  // keeps tin_valid off the enables of 68 flops.
  always_ff @(posedge clk) begin
    word_data    <= tin_data;
    word_first   <= tin_first;
    word_subband <= tin_subband;
    word_probe   <= tin_probe;
  end

  // Arrival slot and word count
  // The counters follow the input register a cycle later, and the word in it
  // takes its slot, count and index by its registered valid and first flags.
  // This keeps tin_valid and tin_first off the counters, which leave no room
  // for hold at the port, and costs no cycle.
  assign arrive        = word_valid & word_first;
  assign receive_slot  = arrive ? next_slot : held_slot;
  assign receive_count = arrive ? 5'd1 : (word_valid ? held_count_up : held_count);
  assign word_index    = arrive ? 4'd0 : held_index_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot     <= '0;
      held_slot     <= '0;
      held_count    <= '0;
      held_count_up <= 5'd1;
      held_index_up <= 4'd1;
    end else begin
      held_slot     <= receive_slot;
      held_count    <= receive_count;
      held_count_up <= receive_count + 5'd1;
      if (arrive) begin
        next_slot <= next_slot + 3'd1;
      end
      if (word_valid) begin
        held_index_up <= word_index + 4'd1;
      end
    end
  end

  assign word_addr = {receive_slot, word_index};

  // ==========================================================================
  // Write FIFO
  // ==========================================================================

  // Eight words suffice. A tone's 16 words arrive on consecutive cycles while
  // steps leave a write slot every second cycle, so at most eight wait, and
  // the 32 cycles between first words drain them before the next tone.
  assign fifo_empty    = (count == 4'd0);
  assign bypass        = step_valid & ~step_stage2 & ~fifo_empty & (head_addr == {step_tone, step_word});
  assign read          = step_valid & ~bypass;
  assign write_head    = ~fifo_empty & ~read;
  assign write_through = fifo_empty & word_valid & ~read;
  assign push          = word_valid & ~write_through;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + {2'd0, write_head};
      tail  <= tail + {2'd0, push};
      count <= count + {3'd0, push} - {3'd0, write_head};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[tail] <= word_data;
      fifo_addr[tail] <= word_addr;
    end
  end

  // The head entry is kept in a register of its own, which takes the entry
  // select off the paths to the buffer pins.
  always_ff @(posedge clk) begin
    if (push && (count == {3'd0, write_head})) begin
      head_data <= word_data;
      head_addr <= word_addr;
    end else if (write_head) begin
      head_data <= fifo_data[head + 3'd1];
      head_addr <= fifo_addr[head + 3'd1];
    end
  end

  // ==========================================================================
  // Tone buffer port
  // ==========================================================================

  always_comb begin
    buffer_ce    = read | write_head | write_through;
    buffer_we    = ~read;
    buffer_addr  = word_addr;
    buffer_wdata = word_data;
    if (read) begin
      buffer_addr = {step_tone, step_word};
    end else if (write_head) begin
      buffer_addr  = head_addr;
      buffer_wdata = head_data;
    end
  end

  // A stage-1 word still waiting at the FIFO head is written and taken by the
  // lanes in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_q <= 1'b0;
      read_q   <= 1'b0;
    end else begin
      bypass_q <= bypass;
      read_q   <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      bypass_data <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass_q) begin
      tone_word <= bypass_data;
    end else if (read_q) begin
      tone_word <= buffer_rdata;
    end
  end

  // ==========================================================================
  // Tone credits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_armed   <= 1'b1;
      startup_credits <= '0;
    end else if (startup_armed && init_done) begin
      startup_armed   <= 1'b0;
      startup_credits <= 4'd8;
    end else if (startup_credits != 4'd0) begin
      startup_credits <= startup_credits - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tin_credit <= 1'b0;
    end else begin
      tin_credit <= (startup_credits != 4'd0) | slot_freed;
    end
  end

  assign busy = word_valid | ~fifo_empty;

endmodule
