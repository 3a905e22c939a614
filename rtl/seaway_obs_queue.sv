// ----------------------------------------------------------------------------
// seaway_obs_queue.sv  Observation queues and beat forwarding
// ----------------------------------------------------------------------------
module seaway_obs_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             obs_valid,
  input  logic [127:0]     obs_data,
  input  logic [4:0]       obs_subband,

  input  logic [5:0]       accept,
  input  logic             flush,
  output logic             empty,

  output logic [5:0]       part_obs_valid,
  output logic [5:0]       part_obs_first,
  output logic [5:0][31:0] part_obs_data,
  output logic [5:0][1:0]  part_obs_subband,

  output logic             evt_dropped
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic         word_valid;
  logic [127:0] word_data;
  logic [5:0]   word_partition;
  logic [1:0]   word_subband;
  logic [5:0]   push;

  always_ff @(posedge clk) begin
    word_data <= obs_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid     <= 1'b0;
      word_partition <= '0;
      word_subband   <= 2'd0;
      evt_dropped    <= 1'b0;
    end else begin
      word_valid   <= obs_valid;
      word_subband <= 2'(obs_subband / 5'd6);
      evt_dropped  <= word_valid & ~(|push);
      for (int p = 0; p < 6; p++) begin
        word_partition[p] <= (obs_subband % 5'd6) == 5'(p);
      end
    end
  end

  // ==========================================================================
  // Queues
  // ==========================================================================

  logic [5:0] queue_empty;

  for (genvar p = 0; p < 6; p++) begin : g_queue
    logic [3:0][127:0] entry_data;
    logic [3:0][1:0]   entry_subband;
    logic [3:0]        entry_clock;
    logic [1:0]        write_index;
    logic [1:0]        read_index;
    logic [2:0]        count;
    logic [1:0]        beat;
    logic              sending;
    logic              pop;
    logic [127:0]      head_data;

    assign push[p] = word_valid & word_partition[p] & accept[p] & (count != 3'd4);

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic [127:0] data;
      logic [1:0]   subband;

      seaway_clock_gate u_gate (
        .clk         (clk),
        .enable      (push[p] & (write_index == 2'(e))),
        .test_enable (test_mode),
        .gated_clock (entry_clock[e])
      );

      always_ff @(posedge entry_clock[e]) begin
        data    <= word_data;
        subband <= word_subband;
      end

      assign entry_data[e]    = data;
      assign entry_subband[e] = subband;
    end

    // Forward the head word as four beats on consecutive cycles
    assign sending   = count != 3'd0;
    assign pop       = sending & (beat == 2'd3);
    assign head_data = entry_data[read_index];

    always_ff @(posedge clk) begin
      part_obs_data[p] <= head_data[32*beat +: 32];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index         <= 2'd0;
        read_index          <= 2'd0;
        count               <= 3'd0;
        beat                <= 2'd0;
        part_obs_valid[p]   <= 1'b0;
        part_obs_first[p]   <= 1'b0;
        part_obs_subband[p] <= 2'd0;
      end else if (flush) begin
        write_index         <= 2'd0;
        read_index          <= 2'd0;
        count               <= 3'd0;
        beat                <= 2'd0;
        part_obs_valid[p]   <= 1'b0;
        part_obs_first[p]   <= 1'b0;
      end else begin
        count             <= count + 3'(push[p]) - 3'(pop);
        part_obs_valid[p] <= sending;
        part_obs_first[p] <= sending & (beat == 2'd0);
        if (push[p]) begin
          write_index <= write_index + 2'd1;
        end
        if (pop) begin
          read_index <= read_index + 2'd1;
        end
        if (sending) begin
          beat                <= beat + 2'd1;
          part_obs_subband[p] <= entry_subband[read_index];
        end
      end
    end

    assign queue_empty[p] = count == 3'd0;
  end

  assign empty = &queue_empty;

endmodule
