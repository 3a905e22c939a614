// ----------------------------------------------------------------------------
// seaway_rls_memory.sv  RLS state memories, port registers and clearing
// ----------------------------------------------------------------------------
module seaway_rls_memory (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [15:0]         cfg_p_init,
  output logic                init_busy,

  input  logic [3:0]          request_ce,
  input  logic [3:0]          request_we,
  input  logic [3:0][7:0]     request_addr,
  input  logic [3:0][127:0]   request_wdata,
  output logic [3:0][127:0]   rdata,

  input  logic                bist_en,
  input  logic [1:0]          bist_op,
  input  logic [1:0]          bist_group,
  input  logic [7:0]          bist_addr,
  input  logic                bist_data,
  output logic [3:0]          bist_fail
);

  localparam logic [7:0] LAST_WORD = 8'd239;
  localparam logic [7:0] C_BASE    = 8'd192;

  logic [7:0]        init_addr;
  logic              diagonal;
  logic [3:0]        port_ce;
  logic [3:0]        port_we;
  logic [3:0][7:0]   port_addr;
  logic [3:0][127:0] port_wdata;

  // ==========================================================================
  // Initialization
  // ==========================================================================

  // All four memories are written together, one word a cycle, so the 240 words
  // of P and full C take 240 cycles. No other access runs meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_addr <= '0;
    end else if (init_busy) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == LAST_WORD) begin
        init_busy <= 1'b0;
      end
    end
  end

  // Row 4r+q meets the diagonal in word 64b+8r+v when v = r, at entry q
  assign diagonal = (init_addr < C_BASE) && (init_addr[5:3] == init_addr[2:0]);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce <= '0;
      port_we <= '0;
    end else if (init_busy) begin
      port_ce <= '1;
      port_we <= '1;
    end else begin
      port_ce <= request_ce;
      port_we <= request_we;
    end
  end

  always_ff @(posedge clk) begin
    if (init_busy) begin
      for (int memory = 0; memory < 4; memory++) begin
        port_addr[memory]  <= init_addr;
        port_wdata[memory] <= '0;
        if (diagonal) begin
          port_wdata[memory][32*memory +: 16] <= cfg_p_init;
        end
      end
    end else begin
      port_addr  <= request_addr;
      port_wdata <= request_wdata;
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  seaway_sram_256x128 u_rls0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (port_ce[0]),
    .we        (port_we[0]),
    .addr      (port_addr[0]),
    .wdata     (port_wdata[0]),
    .rdata     (rdata[0]),
    .bist_en   (bist_en),
    .bist_op   (bist_op),
    .bist_sel  (bist_group == 2'd0),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_fail (bist_fail[0])
  );

  seaway_sram_256x128 u_rls1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (port_ce[1]),
    .we        (port_we[1]),
    .addr      (port_addr[1]),
    .wdata     (port_wdata[1]),
    .rdata     (rdata[1]),
    .bist_en   (bist_en),
    .bist_op   (bist_op),
    .bist_sel  (bist_group == 2'd0),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_fail (bist_fail[1])
  );

  seaway_sram_256x128 u_rls2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (port_ce[2]),
    .we        (port_we[2]),
    .addr      (port_addr[2]),
    .wdata     (port_wdata[2]),
    .rdata     (rdata[2]),
    .bist_en   (bist_en),
    .bist_op   (bist_op),
    .bist_sel  (bist_group == 2'd0),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_fail (bist_fail[2])
  );

  seaway_sram_256x128 u_rls3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (port_ce[3]),
    .we        (port_we[3]),
    .addr      (port_addr[3]),
    .wdata     (port_wdata[3]),
    .rdata     (rdata[3]),
    .bist_en   (bist_en),
    .bist_op   (bist_op),
    .bist_sel  (bist_group == 2'd0),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_fail (bist_fail[3])
  );

endmodule
