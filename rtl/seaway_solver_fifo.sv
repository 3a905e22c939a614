// ----------------------------------------------------------------------------
// seaway_solver_fifo.sv  Solve request queue, six writes a cycle
// ----------------------------------------------------------------------------
module seaway_solver_fifo #(
  parameter int PARTITIONS = 6,
  parameter int DEPTH      = 18
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [PARTITIONS-1:0]     req_valid,
  input  logic [2*PARTITIONS-1:0]   req_subband,
  input  logic                      pop,
  output logic                      head_valid,
  output logic [2:0]                head_partition,
  output logic [1:0]                head_subband,
  output logic                      not_empty
);

  localparam int COUNT_BITS = $clog2(DEPTH + PARTITIONS + 1);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic [PARTITIONS-1:0]   push;
  logic [2*PARTITIONS-1:0] push_subband;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push         <= '0;
      push_subband <= '0;
    end else begin
      push         <= req_valid;
      push_subband <= req_subband;
    end
  end

  // ---------------------------------------------------------------------------
  // Write positions
  // ---------------------------------------------------------------------------
  // Requests of one cycle enter in partition order, lowest partition first.
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] base;
  logic [COUNT_BITS-1:0] rank     [PARTITIONS];
  logic [COUNT_BITS-1:0] position [PARTITIONS];
  logic [COUNT_BITS-1:0] pushed;

  always_comb begin
    base = count - COUNT_BITS'(pop);
    for (int p = 0; p < PARTITIONS; p++) begin
      rank[p] = '0;
      for (int q = 0; q < p; q++) begin
        rank[p] = rank[p] + COUNT_BITS'(push[q]);
      end
      position[p] = base + rank[p];
    end
    pushed = rank[PARTITIONS-1] + COUNT_BITS'(push[PARTITIONS-1]);
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // An entry holds {partition, local subband}. Entry 0 is the head, and a pop
  // shifts every entry down by one.
  logic [4:0] entry      [DEPTH];
  logic [4:0] entry_next [DEPTH];

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (pop && e < DEPTH - 1) begin
        entry_next[e] = entry[e+1];
      end else begin
        entry_next[e] = entry[e];
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (push[p] && position[p] == COUNT_BITS'(e)) begin
          entry_next[e] = {3'(p), push_subband[2*p+:2]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      for (int e = 0; e < DEPTH; e++) begin
        entry[e] <= '0;
      end
    end else begin
      count <= base + pushed;
      for (int e = 0; e < DEPTH; e++) begin
        entry[e] <= entry_next[e];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------
  assign head_valid     = (count != '0);
  assign head_partition = entry[0][4:2];
  assign head_subband   = entry[0][1:0];
  assign not_empty      = head_valid || (push != '0);

endmodule
