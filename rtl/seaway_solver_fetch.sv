// ----------------------------------------------------------------------------
// seaway_solver_fetch.sv  Coefficient reads and column buffer
// ----------------------------------------------------------------------------
module seaway_solver_fetch #(
  parameter int PARTITIONS = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       start,
  input  logic [PARTITIONS-1:0]      partition,
  input  logic [1:0]                 subband,

  output logic [PARTITIONS-1:0]      cup_rd,
  output logic [1:0]                 cup_rd_subband,
  output logic [3:0]                 cup_rd_word,
  input  logic [PARTITIONS-1:0]      cup_valid,
  input  logic [32*PARTITIONS-1:0]   cup_data,

  output logic                       column_valid,
  output logic [2:0]                 columns,
  output logic [127:0]               column_data,
  input  logic                       column_release
);

  // ---------------------------------------------------------------------------
  // Word requests
  // ---------------------------------------------------------------------------
  // The buffer holds four columns, so the next word is requested once two
  // columns are free. That keeps one word ahead of the datapath.
  logic       active;
  logic [3:0] word;
  logic       outstanding;
  logic [2:0] reserved;
  logic       issue;
  logic       last_beat;

  assign issue = active && !outstanding && (reserved <= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      word           <= '0;
      outstanding    <= 1'b0;
      cup_rd         <= '0;
      cup_rd_subband <= '0;
      cup_rd_word    <= '0;
    end else begin
      cup_rd <= '0;
      if (start) begin
        active <= 1'b1;
        word   <= '0;
      end else if (issue) begin
        cup_rd         <= partition;
        cup_rd_subband <= subband;
        cup_rd_word    <= word;
        word           <= word + 4'd1;
        if (word == 4'd15) begin
          active <= 1'b0;
        end
      end
      if (issue) begin
        outstanding <= 1'b1;
      end else if (last_beat) begin
        outstanding <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Value register
  // ---------------------------------------------------------------------------
  logic        value_valid;
  logic [31:0] value;
  logic [31:0] selected;

  always_comb begin
    selected = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      selected = selected | (cup_data[32*p+:32] & {32{partition[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
      value       <= '0;
    end else begin
      value_valid <= ((cup_valid & partition) != '0) && outstanding && !last_beat;
      value       <= selected;
    end
  end

  // ---------------------------------------------------------------------------
  // Column buffer
  // ---------------------------------------------------------------------------
  // Beat 4t + i of a word is row i of column 2w + t.
  logic [2:0]   beat;
  logic [1:0]   write_slot;
  logic [1:0]   read_slot;
  logic [2:0]   filled;
  logic [127:0] slot [4];
  logic [1:0]   target_slot;
  logic         column_complete;

  assign last_beat       = value_valid && (beat == 3'd7);
  assign target_slot     = write_slot + {1'b0, beat[2]};
  assign column_complete = value_valid && (beat[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat       <= '0;
      write_slot <= '0;
      for (int s = 0; s < 4; s++) begin
        slot[s] <= '0;
      end
    end else if (value_valid) begin
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 4; i++) begin
          if (target_slot == 2'(s) && beat[1:0] == 2'(i)) begin
            slot[s][32*i+:32] <= value;
          end
        end
      end
      beat <= beat + 3'd1;
      if (beat == 3'd7) begin
        write_slot <= write_slot + 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= '0;
      filled    <= '0;
      reserved  <= '0;
    end else begin
      if (column_release) begin
        read_slot <= read_slot + 2'd1;
      end
      filled   <= filled + 3'(column_complete) - 3'(column_release);
      reserved <= reserved + (issue ? 3'd2 : 3'd0) - 3'(column_release);
    end
  end

  assign column_valid = (filled != '0);
  assign columns      = filled;
  assign column_data  = slot[read_slot];

endmodule
