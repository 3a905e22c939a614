// ----------------------------------------------------------------------------
// seaway_coef.sv  Coefficient slots, solver ports and memory access
// ----------------------------------------------------------------------------
module seaway_coef (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         step_valid,
  input  logic [1:0]   step_subband,
  output logic [255:0] coef_word,

  input  logic         issue_valid,
  input  logic         issue_stage2,
  input  logic [3:0]   issue_word,
  input  logic [1:0]   issue_subband,
  input  logic         issue_slot,

  input  logic         latch_valid,
  input  logic [1:0]   latch_subband,
  input  logic         release_valid,
  input  logic [1:0]   release_subband,
  input  logic         release_slot,
  output logic [2:0]   active_slot,
  output logic [3:0]   active_qexp [3],
  output logic [2:0]   slot_free,

  input  logic         cin_valid,
  input  logic [31:0]  cin_data,
  input  logic [6:0]   cin_index,
  input  logic [1:0]   cin_subband,
  input  logic         cin_done,
  output logic         solve_done,
  output logic [1:0]   solve_subband,

  input  logic         cup_rd,
  input  logic [1:0]   cup_rd_subband,
  input  logic [3:0]   cup_rd_word,
  output logic         cup_valid,
  output logic [31:0]  cup_data,

  input  logic         cw_valid,
  output logic         cw_ready,
  input  logic [1:0]   cw_subband,
  input  logic [3:0]   cw_word,
  input  logic [255:0] cw_data,

  output logic [2:0]   mem_ce,
  output logic [2:0]   mem_we,
  output logic [5:0]   mem_addr [3],
  output logic [255:0] mem_wdata [3],
  input  logic [255:0] mem_rdata [3],

  output logic         init_busy,
  output logic         busy
);

  logic         cin_valid_q;
  logic [31:0]  cin_data_q;
  logic [6:0]   cin_index_q;
  logic [1:0]   cin_subband_q;
  logic         cin_done_q;
  logic         cup_rd_q;
  logic [1:0]   cup_rd_subband_q;
  logic [3:0]   cup_rd_word_q;

  logic [6:0]   clear_count;
  logic [3:0]   slot_qexp [3][2];
  logic [1:0]   in_use [3][2];

  logic [31:0]  q_value [16];
  logic [1:0]   q_pending;
  logic [1:0]   q_subband;
  logic         q_slot;
  logic [2:0]   q_group;
  logic         cin_active;
  logic [255:0] q_word;
  logic         swap_pending;
  logic [1:0]   swap_subband;
  logic [3:0]   swap_qexp;

  logic         fetch_pending;
  logic [1:0]   fetch_subband;
  logic [3:0]   fetch_word;
  logic         fetch_read;
  logic         fetch_read_q;
  logic         fetch_capture;
  logic [2:0]   fetch_chunk;
  logic [255:0] fetch_buffer;
  logic [3:0]   fetch_count;

  logic         step_valid_q;
  logic [1:0]   read_subband;
  logic [255:0] read_data;
  logic [255:0] write_data;
  logic [2:0]   tone_read;
  logic [2:0]   next_ce;
  logic [2:0]   next_we;
  logic [5:0]   next_addr [3];
  logic         q_write;
  logic [2:0]   c_free;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cin_valid_q <= 1'b0;
      cin_done_q  <= 1'b0;
      cup_rd_q    <= 1'b0;
    end else begin
      cin_valid_q <= cin_valid;
      cin_done_q  <= cin_done;
      cup_rd_q    <= cup_rd;
    end
  end

  always_ff @(posedge clk) begin
    cin_data_q       <= cin_data;
    cin_index_q      <= cin_index;
    cin_subband_q    <= cin_subband;
    cup_rd_subband_q <= cup_rd_subband;
    cup_rd_word_q    <= cup_rd_word;
  end

  // ==========================================================================
  // Initialization
  // ==========================================================================

  // Clear both slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (!clear_count[6]) begin
      clear_count <= clear_count + 7'd1;
    end
  end

  assign init_busy = ~clear_count[6];

  // ==========================================================================
  // Slot state
  // ==========================================================================

  for (genvar subband = 0; subband < 3; subband++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_slot[subband] <= 1'b0;
        slot_qexp[subband]   <= '{default: '0};
      end else if (solve_done && solve_subband == subband[1:0]) begin
        active_slot[subband]                        <= ~active_slot[subband];
        slot_qexp[subband][~active_slot[subband]]   <= swap_qexp;
      end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_use
      logic up;
      logic down;

      assign up   = latch_valid & (latch_subband == subband[1:0]) & (active_slot[subband] == slot[0]);
      assign down = release_valid & (release_subband == subband[1:0]) & (release_slot == slot[0]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          in_use[subband][slot] <= '0;
        end else if (up != down) begin
          in_use[subband][slot] <= up ? in_use[subband][slot] + 2'd1 : in_use[subband][slot] - 2'd1;
        end
      end
    end

    assign active_qexp[subband] = slot_qexp[subband][active_slot[subband]];
    assign slot_free[subband]   = (in_use[subband][~active_slot[subband]] == 2'd0);
  end

  // ==========================================================================
  // Q assembly
  // ==========================================================================

  // Rows 4m to 4m+3 fill two memory words, which are written after their
  // sixteenth value. The solver sends the next value only after fetching the
  // next C word, and that fetch waits behind these two writes.
  always_ff @(posedge clk) begin
    if (cin_valid_q) begin
      q_value[cin_index_q[3:0]] <= cin_data_q;
    end
  end

  // Q writes never wait for the in-use count. The C writes before them waited
  // for it, and until the swap tones latch only the active slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_pending <= '0;
    end else if (cin_valid_q && cin_index_q[3:0] == 4'd15) begin
      q_pending <= 2'd2;
    end else if (q_write) begin
      q_pending <= q_pending - 2'd1;
    end
  end

  always_comb begin
    case (cin_subband_q)
      2'd1:    cin_active = active_slot[1];
      2'd2:    cin_active = active_slot[2];
      default: cin_active = active_slot[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (cin_valid_q && cin_index_q[3:0] == 4'd15) begin
      q_subband <= cin_subband_q;
      q_slot    <= ~cin_active;
      q_group   <= cin_index_q[6:4];
    end
  end

  // Q word h, value Q[4m+l][2h+t] at position 4t+l
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int l = 0; l < 4; l++) begin
        q_word[32 * (4 * t + l) +: 32] = q_value[{l[1:0], q_pending == 2'd1, t[0]}];
      end
    end
  end

  // The swap waits for the last two Q words to reach the memory.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
    end else if (cin_done_q) begin
      swap_pending <= 1'b1;
    end else if (q_pending == 2'd0) begin
      swap_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cin_done_q) begin
      swap_subband <= cin_subband_q;
      swap_qexp    <= cin_data_q[3:0];
    end
  end

  assign solve_done    = swap_pending & (q_pending == 2'd0) & ~cin_done_q;
  assign solve_subband = swap_subband;

  // ==========================================================================
  // C fetch for the solver
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
    end else if (cup_rd_q) begin
      fetch_pending <= 1'b1;
    end else if (fetch_read) begin
      fetch_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cup_rd_q) begin
      fetch_subband <= cup_rd_subband_q;
      fetch_word    <= cup_rd_word_q;
    end
  end

  // Fetches take a cycle without a tone issue, so the tone and fetch reads
  // share one read data select.
  assign fetch_read = fetch_pending & (fetch_count == 4'd0) & ~issue_valid & ~q_write;

  // Counts 10 and 9 cover the request register and the cycle that captures
  // the read word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_count <= '0;
      cup_valid   <= 1'b0;
    end else begin
      fetch_count <= fetch_read ? 4'd10 : ((fetch_count != 4'd0) ? fetch_count - 4'd1 : 4'd0);
      cup_valid   <= (fetch_count != 4'd0) & (fetch_count < 4'd9);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_capture) begin
      fetch_buffer <= read_data;
    end
  end

  assign fetch_chunk = 3'(4'd8 - fetch_count);

  always_ff @(posedge clk) begin
    cup_data <= fetch_buffer[32 * fetch_chunk +: 32];
  end

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  // Every port is driven from a register beside its memory. A tone read is
  // taken from the scheduler's issue, a cycle ahead of its step, so that it
  // reaches the memory in the step's cycle. Every other access waits one
  // cycle in the register, and gives way to a tone issue of its memory.
  // Priority: tone read, clear, Q write, C fetch, C write. At most one word
  // is written a cycle, so the three memories share one write bus.
  assign q_write    = (q_pending != 2'd0) & ~(issue_valid & (issue_subband == q_subband));
  assign write_data = init_busy ? '0 : (q_write ? q_word : cw_data);

  for (genvar subband = 0; subband < 3; subband++) begin : g_port
    assign tone_read[subband] = issue_valid & (issue_subband == subband[1:0]);
    assign c_free[subband]    = ~init_busy & ~tone_read[subband] & ~q_write
                                & ~(fetch_read & (fetch_subband == subband[1:0])) & slot_free[subband];

    always_comb begin
      next_ce[subband]   = 1'b0;
      next_we[subband]   = 1'b0;
      next_addr[subband] = clear_count[5:0];
      if (tone_read[subband]) begin
        next_ce[subband]   = 1'b1;
        next_addr[subband] = {issue_slot, issue_stage2, issue_word};
      end else if (init_busy) begin
        next_ce[subband] = 1'b1;
        next_we[subband] = 1'b1;
      end else if (q_write && q_subband == subband[1:0]) begin
        next_ce[subband]   = 1'b1;
        next_we[subband]   = 1'b1;
        next_addr[subband] = {q_slot, 1'b1, q_group, q_pending == 2'd1};
      end else if (fetch_read && fetch_subband == subband[1:0]) begin
        next_ce[subband]   = 1'b1;
        next_addr[subband] = {~active_slot[subband], 1'b0, fetch_word};
      end else if (c_free[subband] && cw_valid && cw_subband == subband[1:0]) begin
        next_ce[subband]   = 1'b1;
        next_we[subband]   = 1'b1;
        next_addr[subband] = {~active_slot[subband], 1'b0, cw_word};
      end
    end

    // Request register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mem_ce[subband] <= 1'b0;
        mem_we[subband] <= 1'b0;
      end else begin
        mem_ce[subband] <= next_ce[subband];
        mem_we[subband] <= next_we[subband];
      end
    end

    always_ff @(posedge clk) begin
      mem_addr[subband] <= next_addr[subband];
      if (next_we[subband]) begin
        mem_wdata[subband] <= write_data;
      end
    end
  end

  always_comb begin
    case (cw_subband)
      2'd0:    cw_ready = c_free[0];
      2'd1:    cw_ready = c_free[1];
      2'd2:    cw_ready = c_free[2];
      default: cw_ready = 1'b0;
    endcase
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid_q  <= 1'b0;
      fetch_read_q  <= 1'b0;
      fetch_capture <= 1'b0;
    end else begin
      step_valid_q  <= step_valid;
      fetch_read_q  <= fetch_read;
      fetch_capture <= fetch_read_q;
    end
  end

  always_ff @(posedge clk) begin
    read_subband <= step_valid ? step_subband : fetch_subband;
  end

  always_comb begin
    case (read_subband)
      2'd1:    read_data = mem_rdata[1];
      2'd2:    read_data = mem_rdata[2];
      default: read_data = mem_rdata[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (step_valid_q) begin
      coef_word <= read_data;
    end
  end

  assign busy = cin_valid_q | (q_pending != 2'd0) | swap_pending | cup_rd_q | fetch_pending
                | (fetch_count != 4'd0) | cup_valid;

endmodule
