// ----------------------------------------------------------------------------
// seaway_collector.sv  Egress buffers and in-order tone output
// ----------------------------------------------------------------------------
module seaway_collector (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             test_mode,

  input  logic [5:0]       tout_valid,
  input  logic [5:0][63:0] tout_data,
  input  logic [5:0]       tout_first,
  output logic [5:0]       tout_credit,

  input  logic             order_valid,
  input  logic [2:0]       order_partition,
  input  logic [4:0]       order_subband,
  output logic             order_pop,
  output logic             idle,

  output logic             tone_out_valid,
  input  logic             tone_out_ready,
  output logic [255:0]     tone_out_data,
  output logic             tone_out_first,
  output logic [4:0]       tone_out_subband,

  output logic             evt_tone_out
);

  // ==========================================================================
  // Egress buffers
  // ==========================================================================

  logic [5:0]              beat_valid;
  logic [5:0]              beat_first;
  logic [5:0][63:0]        beat_data;
  logic [5:0][4:0]         filled;
  logic [5:0][3:0][255:0]  buffer_beats;
  logic [5:0]              release_buffer;

  always_ff @(posedge clk) begin
    beat_data <= tout_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_first <= '0;
    end else begin
      beat_valid <= tout_valid;
      beat_first <= tout_first;
    end
  end

  for (genvar p = 0; p < 6; p++) begin : g_buffer
    logic [3:0]        word;
    logic [15:0]       word_clock;
    logic [15:0][63:0] buffer;

    assign word = beat_first[p] ? 4'd0 : filled[p][3:0];

    for (genvar w = 0; w < 16; w++) begin : g_word
      logic [63:0] data;

      seaway_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_valid[p] & (word == 4'(w))),
        .test_enable (test_mode),
        .gated_clock (word_clock[w])
      );

      always_ff @(posedge word_clock[w]) begin
        data <= beat_data[p];
      end

      assign buffer[w] = data;
    end

    assign buffer_beats[p] = buffer;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled[p] <= 5'd0;
      end else if (release_buffer[p]) begin
        filled[p] <= 5'd0;
      end else if (beat_valid[p]) begin
        filled[p] <= 5'(word) + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Head tone
  // ==========================================================================

  logic            current_valid;
  logic [5:0]      current_partition;
  logic [4:0]      current_subband;
  logic [1:0]      current_beat;
  logic [5:0][3:0] beat_select;
  logic            beat_complete;
  logic            output_valid;
  logic            output_last;
  logic            output_free;
  logic            beat_ready;
  logic            load;
  logic            finish;
  logic [255:0]    next_data;
  logic            output_clock;
  logic            following_valid;
  logic [5:0]      following_partition;
  logic [4:0]      following_subband;
  logic            advance;

  // Beat b is complete once its four words are in
  always_comb begin
    beat_complete = 1'b0;
    for (int p = 0; p < 6; p++) begin
      if (current_partition[p] & (filled[p][4:2] > {1'b0, current_beat})) begin
        beat_complete = 1'b1;
      end
    end
  end

  assign output_free    = ~output_valid | tone_out_ready;
  assign beat_ready     = current_valid & beat_complete;
  assign load           = beat_ready & output_free;
  assign finish         = load & (current_beat == 2'd3);
  assign release_buffer = {6{finish}} & current_partition;
  assign idle           = ~current_valid & ~following_valid;

  // The following tone is fetched from the order queue ahead of time, which
  // keeps tone_out_ready off the queue's read pointer.
  assign order_pop = order_valid & ~following_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      following_valid     <= 1'b0;
      following_partition <= '0;
      following_subband   <= 5'd0;
    end else if (order_pop) begin
      following_valid   <= 1'b1;
      following_subband <= order_subband;
      for (int p = 0; p < 6; p++) begin
        following_partition[p] <= order_partition == 3'(p);
      end
    end else if (advance) begin
      following_valid <= 1'b0;
    end
  end

  assign advance = following_valid & (~current_valid | finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid     <= 1'b0;
      current_partition <= '0;
      current_subband   <= 5'd0;
      current_beat      <= 2'd0;
      beat_select       <= '0;
      tout_credit       <= '0;
    end else begin
      tout_credit <= release_buffer;
      if (advance) begin
        current_valid     <= 1'b1;
        current_partition <= following_partition;
        current_subband   <= following_subband;
        current_beat      <= 2'd0;
        for (int p = 0; p < 6; p++) begin
          beat_select[p] <= {3'd0, following_partition[p]};
        end
      end else if (finish) begin
        current_valid <= 1'b0;
      end else if (load) begin
        current_beat <= current_beat + 2'd1;
        for (int p = 0; p < 6; p++) begin
          beat_select[p] <= {beat_select[p][2:0], 1'b0};
        end
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Beat select is kept one-hot in a register, so the wide mux starts from a
  // flop and not from a decode.
  always_comb begin
    next_data = '0;
    for (int p = 0; p < 6; p++) begin
      for (int b = 0; b < 4; b++) begin
        if (beat_select[p][b]) begin
          next_data = next_data | buffer_beats[p][b];
        end
      end
    end
  end

  // The gate opens for every complete beat, and output_free holds the word
  // by a mux. tone_out_ready would otherwise reach the gate, whose clock runs
  // ahead of the registers' and whose setup is twice a flop's.
  seaway_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (beat_ready),
    .test_enable (test_mode),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (output_free) begin
      tone_out_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid     <= 1'b0;
      output_last      <= 1'b0;
      tone_out_first   <= 1'b0;
      tone_out_subband <= 5'd0;
      evt_tone_out     <= 1'b0;
    end else begin
      output_valid <= load | ~output_free;
      evt_tone_out <= output_valid & tone_out_ready & output_last;
      if (load) begin
        output_last      <= current_beat == 2'd3;
        tone_out_first   <= current_beat == 2'd0;
        tone_out_subband <= current_subband;
      end
    end
  end

  // The valid falls with the reset synchronizer, so a tone cut by a core reset
  // is never completed.
  assign tone_out_valid = output_valid & port_rst_n;

endmodule
