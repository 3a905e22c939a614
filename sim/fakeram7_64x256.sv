// ----------------------------------------------------------------------------
// fakeram7_64x256.sv  Simulation model of the 64x256 SRAM
// ----------------------------------------------------------------------------
module fakeram7_64x256 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [5:0]    addr_in,
  input  logic [255:0]  wd_in,
  output logic [255:0]  rd_out
);

  logic [255:0]  memory [64];
  logic          fault;

  // Fault injection
  // A model whose path contains the +sram_fault string inverts bit 0 of every
  // read, so that BIST must flag exactly this macro. The path is compared
  // without escape characters and spaces, since a flattened netlist names
  // the memory with an escaped identifier such as \u_coef1.u_ram. The
  // gate-level simulation's netlist writer also prefixes such an instance
  // with u_ (\u_u_coef1.u_ram), so a doubled u_ at the start of a name
  // counts once.
  function automatic string plain_path(string path);
    string plain;
    plain = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\" && path[index] != " ") begin
        plain = {plain, path.substr(index, index)};
      end
    end
    for (int index = plain.len() - 5; index >= 0; index--) begin
      if (plain.substr(index, index + 4) == ".u_u_") begin
        plain = {plain.substr(0, index + 2), plain.substr(index + 5, plain.len() - 1)};
      end
    end
    return plain;
  endfunction

  function automatic logic path_contains(string path, string pattern);
    for (int start = 0; start + pattern.len() <= path.len(); start++) begin
      if (path.substr(start, start + pattern.len() - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string pattern;
    fault = 1'b0;
    if ($value$plusargs("sram_fault=%s", pattern)) begin
      if (pattern.len() > 0) begin
        fault = path_contains(plain_path($sformatf("%m")), pattern);
      end
    end
  end

  // Single port
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in] ^ {{255{1'b0}}, fault};
    end
  end

endmodule
