// ----------------------------------------------------------------------------
// seaway_solver.sv  Precoder solver, request queue and links
// ----------------------------------------------------------------------------
module seaway_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  cfg_epsilon,

  input  logic [5:0]   req_valid,
  input  logic [11:0]  req_subband,

  output logic [5:0]   cup_rd,
  output logic [1:0]   cup_rd_subband,
  output logic [3:0]   cup_rd_word,
  input  logic [5:0]   cup_valid,
  input  logic [191:0] cup_data,

  output logic [5:0]   cin_valid,
  output logic [31:0]  cin_data,
  output logic [6:0]   cin_index,
  output logic [1:0]   cin_subband,
  output logic [5:0]   cin_done,

  output logic         busy,
  output logic         evt_solve_done
);

  // ---------------------------------------------------------------------------
  // Request queue
  // ---------------------------------------------------------------------------
  logic       head_valid;
  logic [2:0] head_partition;
  logic [1:0] head_subband;
  logic       queue_not_empty;
  logic       pop;

  seaway_solver_fifo u_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_subband    (req_subband),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_partition (head_partition),
    .head_subband   (head_subband),
    .not_empty      (queue_not_empty)
  );

  // ---------------------------------------------------------------------------
  // Solve control
  // ---------------------------------------------------------------------------
  logic       solving;
  logic [5:0] partition;
  logic [1:0] subband;
  logic       core_start;
  logic       core_fetch;
  logic       core_done;
  logic [3:0] core_qexp;

  assign pop = head_valid && !solving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solving    <= 1'b0;
      partition  <= '0;
      subband    <= '0;
      core_start <= 1'b0;
    end else begin
      core_start <= pop;
      if (pop) begin
        solving   <= 1'b1;
        partition <= 6'b000001 << head_partition;
        subband   <= head_subband;
      end else if (core_done) begin
        solving <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient reads
  // ---------------------------------------------------------------------------
  logic         column_valid;
  logic [127:0] column_data;
  logic [2:0]   columns;
  logic         column_release;

  seaway_solver_fetch u_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (core_start || core_fetch),
    .partition      (partition),
    .subband        (subband),
    .cup_rd         (cup_rd),
    .cup_rd_subband (cup_rd_subband),
    .cup_rd_word    (cup_rd_word),
    .cup_valid      (cup_valid),
    .cup_data       (cup_data),
    .column_valid   (column_valid),
    .columns        (columns),
    .column_data    (column_data),
    .column_release (column_release)
  );

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------
  logic        q_valid;
  logic [31:0] q_value;

  seaway_solver_core u_core (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_epsilon    (cfg_epsilon),
    .start          (core_start),
    .fetch          (core_fetch),
    .column_valid   (column_valid),
    .columns        (columns),
    .column_data    (column_data),
    .column_release (column_release),
    .q_valid        (q_valid),
    .q_value        (q_value),
    .done           (core_done),
    .qexp           (core_qexp)
  );

  // ---------------------------------------------------------------------------
  // Q writes
  // ---------------------------------------------------------------------------
  // Q values leave the core in index order n = 4k + i, so a counter gives
  // the index.
  logic [6:0] next_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cin_valid      <= '0;
      cin_data       <= '0;
      cin_index      <= '0;
      cin_subband    <= '0;
      cin_done       <= '0;
      next_index     <= '0;
      evt_solve_done <= 1'b0;
    end else begin
      cin_valid      <= '0;
      cin_done       <= '0;
      evt_solve_done <= 1'b0;
      if (core_start) begin
        next_index <= '0;
      end
      if (q_valid) begin
        cin_valid   <= partition;
        cin_data    <= q_value;
        cin_index   <= next_index;
        cin_subband <= subband;
        next_index  <= next_index + 7'd1;
      end else if (core_done) begin
        cin_done       <= partition;
        cin_data       <= {28'd0, core_qexp};
        cin_subband    <= subband;
        evt_solve_done <= 1'b1;
      end
    end
  end

  assign busy = solving || queue_not_empty || (cin_done != '0);

endmodule
