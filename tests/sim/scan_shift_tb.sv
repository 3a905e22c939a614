// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Pattern shifted through every scan chain of a netlist
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_tb;

  // Seaway top by default, a lone partition with PARTITION defined
`ifdef PARTITION
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 32;
`endif
  localparam int CHECKED_BITS = 256;
  localparam real PERIOD = 5.0;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Every other input floats: with scan_en high no flop takes its functional
  // data, even behind a scan mux, and test_mode holds the clock gates open
  // and the clears off.
`ifdef PARTITION
  seaway_part dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_en   (1'b1),
    .test_mode (1'b1)
  );
`else
  // All three clocks run together in shift.
  seaway dut (
    .clk       (clk),
    .pclk      (clk),
    .tck       (clk),
    .rst_n     (1'b1),
    .presetn   (1'b1),
    .trst_n    (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_en   (1'b1),
    .test_mode (1'b1)
  );
`endif

  // ==========================================================================
  // Plan
  // ==========================================================================

  int shifts [CHAINS];
  bit inverts [CHAINS];
  bit planned [CHAINS];
  int longest = 0;

  task automatic read_plan();
    string path;
    int    file;
    int    index;
    int    shift;
    int    parity;

    if (!$value$plusargs("plan=%s", path)) begin
      $fatal(1, "FAIL scan shift     no +plan=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL scan shift     cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d\n", index, shift, parity) == 3) begin
      if (index < 0 || index >= CHAINS || shift < 1) begin
        $fatal(1, "FAIL scan shift     plan line %0d %0d %0d out of range", index, shift, parity);
      end
      shifts[index]  = shift;
      inverts[index] = parity[0];
      planned[index] = 1'b1;
      longest        = (shift > longest) ? shift : longest;
    end
    $fclose(file);
    foreach (planned[chain]) begin
      if (!planned[chain]) begin
        $fatal(1, "FAIL scan shift     the plan has no chain %0d", chain);
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];

  initial begin
    int cycles;
    int failed;

    read_plan();
    cycles = longest + CHECKED_BITS;

    // A 16-bit LFSR of its own for each chain, so that no two chains carry
    // the same pattern and a swap of two chains shows.
    foreach (pattern[chain]) begin
      logic [15:0] state = 16'hACE1 ^ 16'(chain * 16'h1F35);
      pattern[chain] = new[cycles];
      for (int position = 0; position < cycles; position++) begin
        pattern[chain][position] = state[0];
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      end
      first_bad[chain] = -1;
    end

    // Bit k is driven just after rising edge k and sampled at scan_out just
    // before rising edge k + shifts + 1.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(posedge clk);
      foreach (scan_out[chain]) begin
        int position = cycle - 1 - shifts[chain];
        if (position >= 0 && position < cycles) begin
          compared[chain]++;
          if ($isunknown(sampled[chain])) begin
            unknown[chain]++;
          end
          if (sampled[chain] !== (pattern[chain][position] ^ inverts[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = position;
            end
          end
        end
      end
      #1;
      if (cycle < cycles) begin
        foreach (scan_in[chain]) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
    end

    failed = 0;
    foreach (compared[chain]) begin
      if (mismatches[chain] == 0 && compared[chain] >= CHECKED_BITS) begin
        $display("PASS chain %-2d      %0d bits after %0d shifts, %0s", chain, compared[chain], shifts[chain],
                 inverts[chain] ? "inverted" : "true");
      end else begin
        failed++;
        $display("FAIL chain %-2d      %0d of %0d bits wrong (%0d unknown) after %0d shifts, first at bit %0d",
                 chain, mismatches[chain], compared[chain], unknown[chain], shifts[chain], first_bad[chain]);
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

  // Sampled half a cycle before each rising edge
  logic [CHAINS-1:0] sampled;
  always @(negedge clk) begin
    #(PERIOD / 4) sampled = scan_out;
  end

endmodule
