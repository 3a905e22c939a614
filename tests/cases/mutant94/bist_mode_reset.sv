// ----------------------------------------------------------------------------
// seaway_sram_64x256.sv  Coefficient SRAM with BIST collar
// ----------------------------------------------------------------------------
module seaway_sram_64x256 (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          ce,
  input  logic          we,
  input  logic [5:0]    addr,
  input  logic [255:0]  wdata,
  output logic [255:0]  rdata,

  input  logic          bist_en,
  input  logic [1:0]    bist_op,
  input  logic          bist_sel,
  input  logic [5:0]    bist_addr,
  input  logic          bist_data,
  output logic          bist_fail
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  logic          bist_mode;
  logic          bist_write;
  logic          bist_read;
  logic          bist_clear;
  logic [5:0]    bist_addr_q;
  logic          bist_data_q;
  logic          compare;
  logic          expected;
  logic          macro_ce;
  logic          macro_we;
  logic [5:0]    macro_addr;
  logic [255:0]  macro_wdata;
  logic [255:0]  macro_rdata;
  logic          mismatch;

  // ==========================================================================
  // BIST collar
  // ==========================================================================

  // Operation register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode   <= 1'b1;
      bist_write  <= 1'b0;
      bist_read   <= 1'b0;
      bist_clear  <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
    end else begin
      bist_mode   <= bist_en;
      bist_write  <= bist_en & bist_sel & (bist_op == OP_WRITE);
      bist_read   <= bist_en & bist_sel & (bist_op == OP_READ);
      bist_clear  <= bist_en & (bist_op == OP_CLEAR);
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
    end
  end

  // Compare stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare  <= 1'b0;
      expected <= 1'b0;
    end else begin
      compare  <= bist_read;
      expected <= bist_data_q;
    end
  end

  assign mismatch = compare & (expected ? ~(&macro_rdata) : (|macro_rdata));

  // Sticky fail flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  // The select is registered beside the operation, so no input reaches the
  // macro pins through logic in the cycle it changes.
  assign macro_ce    = bist_mode ? (bist_write | bist_read) : ce;
  assign macro_we    = bist_mode ? bist_write : we;
  assign macro_addr  = bist_mode ? bist_addr_q : addr;
  assign macro_wdata = bist_mode ? {256{bist_data_q}} : wdata;

  fakeram7_64x256 u_ram (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  assign rdata = macro_rdata;

endmodule
