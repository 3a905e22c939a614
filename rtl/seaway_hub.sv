// ----------------------------------------------------------------------------
// seaway_hub.sv  Tone deal, link buffers and order queue
// ----------------------------------------------------------------------------
module seaway_hub (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             test_mode,

  input  logic             tone_in_valid,
  output logic             tone_in_ready,
  input  logic [255:0]     tone_in_data,
  input  logic             tone_in_first,
  input  logic [4:0]       tone_in_subband,
  input  logic             tone_in_probe,

  input  logic             hold,
  input  logic             flush,
  output logic             stopped,
  output logic             idle,
  output logic [5:0]       part_ready,
  output logic             core_ready,

  output logic [5:0]       tin_valid,
  output logic [5:0][63:0] tin_data,
  output logic [5:0]       tin_first,
  output logic [5:0][1:0]  tin_subband,
  output logic [5:0]       tin_probe,
  input  logic [5:0]       tin_credit,

  output logic             order_valid,
  output logic [2:0]       order_partition,
  output logic [4:0]       order_subband,
  input  logic             order_pop,

  output logic             evt_tone_in,
  output logic             evt_beat_dropped
);

  localparam int ORDER_DEPTH = 64;

  // ==========================================================================
  // Input tracking
  // ==========================================================================

  logic       ready_q;
  logic       accept;
  logic       in_tone;
  logic [1:0] next_beat;
  logic [1:0] beat_in;
  logic       push;
  logic       last_push;
  logic       last_pushed;
  logic       in_tone_next;
  logic       stop_next;

  assign tone_in_ready = ready_q & port_rst_n;
  assign accept        = tone_in_valid & tone_in_ready;
  assign beat_in       = in_tone ? next_beat : 2'd0;
  assign push          = accept & (in_tone | tone_in_first);
  assign last_push     = push & (beat_in == 2'd3);
  assign in_tone_next  = push ? (beat_in != 2'd3) : in_tone;
  assign stop_next     = hold & ~in_tone_next;

  // A first beat inside a tone is taken as data, so every tone is four beats.
  // Beats outside a tone are dropped until the next first beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tone          <= 1'b0;
      next_beat        <= 2'd0;
      last_pushed      <= 1'b0;
      evt_tone_in      <= 1'b0;
      evt_beat_dropped <= 1'b0;
    end else begin
      in_tone          <= in_tone_next;
      last_pushed      <= last_push;
      evt_tone_in      <= push & ~in_tone;
      evt_beat_dropped <= accept & ~push;
      if (push) begin
        next_beat <= beat_in + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Input skid
  // ==========================================================================

  logic [1:0][255:0] skid_data;
  logic [1:0][1:0]   skid_beat;
  logic [1:0][4:0]   skid_subband;
  logic [1:0][5:0]   skid_partition;
  logic [1:0]        skid_probe;
  logic [1:0]        skid_level;
  logic [1:0]        level_if_push;
  logic [1:0]        level_if_idle;
  logic              skid_tail;
  logic              skid_head;
  logic              data_head;
  logic [1:0]        skid_clock;
  logic              move;

  // The slot under the tail takes every offered beat while ready is high.
  // Ready implies a free tail slot, and a beat that is not pushed leaves
  // the count and tail alone, so the slot is simply written again.
  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic [255:0] data;
    logic [1:0]   beat;
    logic [4:0]   subband;
    logic         probe;

    seaway_clock_gate u_gate (
      .clk         (clk),
      .enable      (ready_q & (skid_tail == 1'(i))),
      .test_enable (test_mode),
      .gated_clock (skid_clock[i])
    );

    always_ff @(posedge skid_clock[i]) begin
      data    <= tone_in_data;
      beat    <= beat_in;
      subband <= tone_in_subband;
      probe   <= tone_in_probe;
    end

    assign skid_data[i]    = data;
    assign skid_beat[i]    = beat;
    assign skid_subband[i] = subband;
    assign skid_probe[i]   = probe;

    // Deal by subband
    always_comb begin
      skid_partition[i] = '0;
      for (int p = 0; p < 6; p++) begin
        skid_partition[i][p] = (subband % 5'd6) == 5'(p);
      end
    end
  end

  logic ready_if_push;
  logic ready_if_idle;

  // Occupancy is kept as two level flags (one or more, two) rather than a
  // count. A binary count let synthesis fold the offered beat into the
  // increment, ahead of an XOR, on the port's shortest budget.
  assign level_if_push[0] = ~move | skid_level[0];
  assign level_if_push[1] = move ? skid_level[1] : skid_level[0];
  assign level_if_idle[0] = move ? skid_level[1] : skid_level[0];
  assign level_if_idle[1] = ~move & skid_level[1];

  // Ready comes from registered occupancy alone, never from the offered beat.
  // Both outcomes of the offered beat are prepared from registered state, so
  // the late tone_in inputs only select between them.
  assign ready_if_push = ~(~move & skid_level[0]) & core_ready & ~(hold & (beat_in == 2'd3));
  assign ready_if_idle = ~(~move & skid_level[1]) & core_ready & ~(hold & ~in_tone);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_level <= 2'b00;
      skid_tail  <= 1'b0;
      skid_head  <= 1'b0;
      data_head  <= 1'b0;
      ready_q    <= 1'b0;
      stopped    <= 1'b0;
    end else begin
      skid_level <= push ? level_if_push : level_if_idle;
      ready_q    <= push ? ready_if_push : ready_if_idle;
      stopped    <= stop_next;
      if (push) begin
        skid_tail <= ~skid_tail;
      end
      if (move) begin
        skid_head <= ~skid_head;
        data_head <= ~data_head;
      end
    end
  end

  // ==========================================================================
  // Commit to a link buffer
  // ==========================================================================

  logic [255:0] head_data;
  logic [1:0]   head_beat;
  logic [4:0]   head_subband;
  logic         head_probe;
  logic         head_valid;
  logic         head_first;
  logic [5:0]   head_partition;
  logic [5:0]   committed_partition;
  logic [5:0]   link_free;
  logic [5:0]   credit_available;
  logic         order_full;
  logic         commit;

  // The data mux has a head pointer of its own, which keeps its 256 select
  // loads off the commit path.
  assign head_data    = skid_data[data_head];
  assign head_beat    = skid_beat[skid_head];
  assign head_subband = skid_subband[skid_head];
  assign head_probe   = skid_probe[skid_head];
  assign head_valid   = skid_level[0];
  assign head_first   = head_beat == 2'd0;

  // Later beats follow their first beat into the same link buffer
  assign head_partition = head_first ? skid_partition[skid_head] : committed_partition;

  assign commit = head_valid & head_first & ~order_full
                & (|(head_partition & credit_available & link_free));
  assign move   = head_valid & (~head_first | commit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed_partition <= '0;
    end else if (commit) begin
      committed_partition <= head_partition;
    end
  end

  // ==========================================================================
  // Links
  // ==========================================================================

  logic [5:0][3:0]  credit;
  logic [5:0]       credit_in;
  logic [5:0][3:0]  write_beat;
  logic [5:0]       link_active;
  logic [5:0][3:0]  link_word;
  logic [5:0][4:0]  link_gap;
  logic [5:0]       link_start;
  logic [5:0]       link_send;
  logic [5:0]       link_last;
  logic [5:0]       complete;
  logic [5:0]       tone_complete;

  for (genvar p = 0; p < 6; p++) begin : g_link
    logic [15:0][63:0] buffer;
    logic [3:0]        beat_clock;
    logic              send_clock;
    logic [63:0]       link_data;

    // Link buffer, four words a beat
    for (genvar b = 0; b < 4; b++) begin : g_beat
      logic [255:0] words;

      assign write_beat[p][b] = move & head_partition[p] & (head_beat == 2'(b));

      seaway_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_beat[p][b]),
        .test_enable (test_mode),
        .gated_clock (beat_clock[b])
      );

      always_ff @(posedge beat_clock[b]) begin
        words <= head_data;
      end

      assign buffer[4*b+3:4*b] = words;
    end

    // The drain waits for all four beats, so gaps left by the sender cannot
    // starve the link. Tones on one link start at least 32 cycles apart to
    // protect the partition's write FIFO.
    // A fourth beat enters the skid only after its first beat has committed,
    // so it belongs to the tone committed last. It is seen through a register
    // of the push, which keeps the input ports off the six complete flags.
    assign credit_available[p] = credit[p] != 4'd0;
    assign tone_complete[p]    = complete[p] | (last_pushed & committed_partition[p]);
    assign link_start[p]       = ~link_free[p] & ~link_active[p] & tone_complete[p]
                               & (link_gap[p] == 5'd31);
    assign link_send[p]        = link_start[p] | link_active[p];
    assign link_last[p]        = link_active[p] & (link_word[p] == 4'd15);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_free[p]   <= 1'b1;
        link_active[p] <= 1'b0;
        link_word[p]   <= 4'd0;
        link_gap[p]    <= 5'd31;
        complete[p]    <= 1'b0;
        tin_valid[p]   <= 1'b0;
        tin_first[p]   <= 1'b0;
        tin_subband[p] <= 2'd0;
        tin_probe[p]   <= 1'b0;
      end else begin
        tin_valid[p] <= link_send[p];
        tin_first[p] <= link_start[p];
        if (link_send[p]) begin
          link_word[p] <= link_word[p] + 4'd1;
        end
        if (link_start[p]) begin
          link_active[p] <= 1'b1;
        end else if (link_last[p]) begin
          link_active[p] <= 1'b0;
        end
        if (link_start[p]) begin
          link_gap[p] <= 5'd0;
        end else if (link_gap[p] != 5'd31) begin
          link_gap[p] <= link_gap[p] + 5'd1;
        end
        if (last_pushed & committed_partition[p]) begin
          complete[p] <= 1'b1;
        end else if (link_last[p]) begin
          complete[p] <= 1'b0;
        end
        if (link_last[p]) begin
          link_free[p] <= 1'b1;
        end else if (write_beat[p][0]) begin
          link_free[p] <= 1'b0;
        end
        if (write_beat[p][0]) begin
          tin_subband[p] <= 2'(head_subband / 5'd6);
          tin_probe[p]   <= head_probe;
        end
      end
    end

    seaway_clock_gate u_send_gate (
      .clk         (clk),
      .enable      (link_send[p]),
      .test_enable (test_mode),
      .gated_clock (send_clock)
    );

    always_ff @(posedge send_clock) begin
      link_data <= buffer[link_word[p]];
    end

    assign tin_data[p] = link_data;
  end

  // ==========================================================================
  // Credits and partition readiness
  // ==========================================================================

  logic [5:0][3:0] credit_returned;

  for (genvar p = 0; p < 6; p++) begin : g_credit
    assign credit_returned[p] = credit[p] + 4'(credit_in[p]);
  end

  // A partition is ready from its first credit after reset or initialization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in  <= '0;
      credit     <= '0;
      part_ready <= '0;
      core_ready <= 1'b0;
    end else begin
      credit_in  <= tin_credit;
      core_ready <= (&part_ready) & ~flush;
      for (int p = 0; p < 6; p++) begin
        if (flush) begin
          credit[p]     <= 4'd0;
          part_ready[p] <= 1'b0;
        end else begin
          credit[p] <= write_beat[p][0] ? credit_returned[p] - 4'd1 : credit_returned[p];
          if (credit_in[p]) begin
            part_ready[p] <= 1'b1;
          end
        end
      end
    end
  end

  assign idle = ~skid_level[0] & (&link_free);

  // ==========================================================================
  // Order queue
  // ==========================================================================

  logic [ORDER_DEPTH-1:0][2:0] order_partitions;
  logic [ORDER_DEPTH-1:0][4:0] order_subbands;
  logic [6:0]                  order_write;
  logic [6:0]                  order_read;
  logic [6:0]                  order_count;
  logic                        order_push;
  logic [2:0]                  push_partition;
  logic [4:0]                  push_subband;

  // Entries are written and counted a cycle after the commit. Commits are at
  // least four cycles apart, because every tone is four beats, so the full
  // test never misses an entry in flight.
  assign order_full      = order_count == 7'(ORDER_DEPTH);
  assign order_valid     = order_write != order_read;
  assign order_partition = order_partitions[order_read[5:0]];
  assign order_subband   = order_subbands[order_read[5:0]];

  always_ff @(posedge clk) begin
    if (commit) begin
      push_subband <= head_subband;
      for (int p = 0; p < 6; p++) begin
        if (head_partition[p]) begin
          push_partition <= 3'(p);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_partitions[order_write[5:0]] <= push_partition;
      order_subbands[order_write[5:0]]   <= push_subband;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_push  <= 1'b0;
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else if (flush) begin
      order_push  <= 1'b0;
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      order_push  <= commit;
      order_count <= order_count + 7'(order_push) - 7'(order_pop);
      if (order_push) begin
        order_write <= order_write + 7'd1;
      end
      if (order_pop) begin
        order_read <= order_read + 7'd1;
      end
    end
  end

endmodule
