// ----------------------------------------------------------------------------
// seaway_probe_store.sv  Probe vector buffer, slots and departure order
// ----------------------------------------------------------------------------
module seaway_probe_store (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          ing_valid,
  input  logic [3:0]    ing_word,
  input  logic [63:0]   ing_data,
  input  logic          ing_probe,
  input  logic          ing_first,

  input  logic          probe_departed,
  input  logic [1:0]    probe_departed_subband,
  output logic          departed_valid,
  output logic          departed_stored,
  output logic [2:0]    departed_slot,
  output logic [1:0]    departed_subband,

  input  logic [7:0]    release_slots,

  input  logic          read_valid,
  input  logic [2:0]    read_slot,
  input  logic [3:0]    read_word,
  output logic          read_grant,
  output logic [63:0]   read_data,

  input  logic          bist_en,
  input  logic [1:0]    bist_op,
  input  logic [1:0]    bist_group,
  input  logic [6:0]    bist_addr,
  input  logic          bist_data,
  output logic          bist_fail
);

  localparam int ORDER_DEPTH = 16;

  logic        word_valid;
  logic        word_first;
  logic [3:0]  word_index;
  logic [63:0] word_data;

  logic [7:0] slot_free;
  logic [2:0] free_slot;
  logic       any_free;
  logic       capture_stored;
  logic [2:0] capture_slot;
  logic       probe_start;
  logic       probe_write;
  logic       write_stored;
  logic [2:0] write_slot;
  logic [7:0] allocate;

  logic [2:0]             order_slot [ORDER_DEPTH];
  logic [ORDER_DEPTH-1:0] order_stored;
  logic [3:0]             order_head;
  logic [3:0]             order_tail;
  logic [3:0]             next_head;
  logic                   head_stored;
  logic [2:0]             head_slot;

  logic        port_ce;
  logic        port_we;
  logic [6:0]  port_addr;
  logic [63:0] port_wdata;

  // ==========================================================================
  // Ingress register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else begin
      word_valid <= ing_valid & ing_probe;
      word_first <= ing_first;
    end
  end

  always_ff @(posedge clk) begin
    word_index <= ing_word;
    word_data  <= ing_data;
  end

  // ==========================================================================
  // Slot allocation
  // ==========================================================================

  // Lowest free slot
  always_comb begin
    free_slot = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        free_slot = 3'(slot);
      end
    end
  end

  assign any_free    = |slot_free;
  assign probe_start = word_valid & word_first;
  assign probe_write = word_valid;

  assign write_stored = word_first ? any_free : capture_stored;
  assign write_slot   = word_first ? free_slot : capture_slot;

  always_comb begin
    allocate = '0;
    if (probe_start && any_free) begin
      allocate[free_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free      <= '1;
      capture_stored <= 1'b0;
    end else begin
      slot_free <= (slot_free & ~allocate) | release_slots;
      if (probe_start) begin
        capture_stored <= any_free;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (probe_start) begin
      capture_slot <= free_slot;
    end
  end

  // ==========================================================================
  // Departure order
  // ==========================================================================

  // Tones leave the partition in arrival order, so every departure belongs to
  // the oldest probe still inside. A probe that found no free slot keeps its
  // place with the stored flag low.
  always_ff @(posedge clk) begin
    if (probe_start) begin
      order_slot[order_tail] <= free_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head   <= '0;
      order_tail   <= '0;
      order_stored <= '0;
      head_stored  <= 1'b0;
    end else begin
      if (probe_start) begin
        order_stored[order_tail] <= any_free;
        order_tail               <= order_tail + 4'd1;
      end
      order_head  <= next_head;
      head_stored <= (probe_start && order_tail == next_head) ? any_free : order_stored[next_head];
    end
  end

  // The head entry is kept in its own register, so a departure finds its
  // slot without a lookup
  assign next_head = order_head + 4'(probe_departed);

  always_ff @(posedge clk) begin
    head_slot <= (probe_start && order_tail == next_head) ? free_slot : order_slot[next_head];
  end

  assign departed_valid   = probe_departed;
  assign departed_stored  = head_stored;
  assign departed_slot    = head_slot;
  assign departed_subband = probe_departed_subband;

  // ==========================================================================
  // Buffer port
  // ==========================================================================

  // Ingress writes cannot wait, so the engine's reads take the port only in
  // cycles without a probe word.
  assign read_grant = read_valid & ~(probe_write & write_stored);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce <= 1'b0;
      port_we <= 1'b0;
    end else begin
      port_ce <= (probe_write & write_stored) | read_grant;
      port_we <= probe_write & write_stored;
    end
  end

  always_ff @(posedge clk) begin
    port_addr  <= (probe_write & write_stored) ? {write_slot, word_index} : {read_slot, read_word};
    port_wdata <= word_data;
  end

  seaway_sram_128x64 u_pbuf (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (port_ce),
    .we        (port_we),
    .addr      (port_addr),
    .wdata     (port_wdata),
    .rdata     (read_data),
    .bist_en   (bist_en),
    .bist_op   (bist_op),
    .bist_sel  (bist_group == 2'd2),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_fail (bist_fail)
  );

endmodule
