// ----------------------------------------------------------------------------
// seaway_pairing.sv  Observation words paired with departed probes
// ----------------------------------------------------------------------------
module seaway_pairing (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                cfg_rls_en,
  input  logic [15:0]         cfg_age_min,
  input  logic [15:0]         cfg_age_max,
  input  logic                init_busy,

  input  logic                obs_valid,
  input  logic                obs_first,
  input  logic [31:0]         obs_data,
  input  logic [1:0]          obs_subband,

  input  logic                departed_valid,
  input  logic                departed_stored,
  input  logic [2:0]          departed_slot,
  input  logic [1:0]          departed_subband,

  input  logic                solve_done,
  input  logic [1:0]          solve_subband,

  input  logic                take_valid,
  input  logic [1:0]          take_subband,
  output logic [2:0]          pending,
  output logic [2:0][2:0]     pending_slot,
  output logic                observation_write,
  output logic [1:0]          observation_subband,
  output logic [127:0]        observation_data,
  input  logic                observation_taken,
  output logic [2:0]          upd_inflight,

  output logic [7:0]          release_slots,
  output logic                evt_obs_matched,
  output logic                evt_obs_dropped,
  output logic                evt_probe_expired,
  output logic                busy
);

  localparam int AGE_BITS = 17;

  // Observation port register
  logic        port_valid;
  logic        port_first;
  logic [31:0] port_data;
  logic [1:0]  port_subband;

  // Word assembly
  logic [95:0]  obs_word;
  logic [127:0] arrived_word;
  logic [1:0]   obs_beat;
  logic [1:0]   word_subband;
  logic         word_open;
  logic         last_beat;
  logic         arrival;
  logic [2:0]   word_band;

  // Kept probes, entry 0 the older, with their window flags for this cycle
  logic [2:0][1:0]               kept_valid;
  logic [2:0][1:0][2:0]          kept_slot;
  logic [2:0][1:0][AGE_BITS-1:0] kept_age;
  logic [2:0][1:0]               kept_old;
  logic [2:0][1:0]               kept_window;

  logic [2:0][1:0]               next_valid;
  logic [2:0][1:0][2:0]          next_slot;
  logic [2:0][1:0][AGE_BITS-1:0] next_age;
  logic [2:0][1:0]               next_window;
  logic [2:0][1:0]               next_old;
  logic [2:0][1:0]               window_now;

  logic       word_accept;
  logic       match;
  logic [2:0] matched_slot;
  logic [2:0] expire_count;
  logic [3:0] expire_pending;
  logic [7:0] release_next;

  // ==========================================================================
  // Observation words
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
    end else begin
      port_valid <= obs_valid;
      port_first <= obs_first;
    end
  end

  always_ff @(posedge clk) begin
    port_data    <= obs_data;
    port_subband <= obs_subband;
  end

  // Beats shift in from the top, so r_0 ends in the low word. The word is
  // taken in the cycle its beat 3 stands in the port register, and beat 2
  // raises last_beat one cycle ahead because the beats come back to back.
  always_ff @(posedge clk) begin
    if (port_valid) begin
      obs_word <= {port_data, obs_word[95:32]};
      if (port_first) begin
        word_subband <= port_subband;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obs_beat  <= '0;
      word_open <= 1'b0;
      last_beat <= 1'b0;
    end else begin
      last_beat <= 1'b0;
      if (port_valid) begin
        if (port_first) begin
          obs_beat  <= 2'd1;
          word_open <= 1'b1;
        end else if (word_open) begin
          obs_beat <= obs_beat + 2'd1;
          if (obs_beat == 2'd2) begin
            last_beat <= 1'b1;
          end
          if (obs_beat == 2'd3) begin
            word_open <= 1'b0;
          end
        end
      end
    end
  end

  assign word_band    = 3'(4'b0001 << word_subband);
  assign arrival      = last_beat & port_valid & ~port_first;
  assign arrived_word = {port_data, obs_word};
  assign word_accept  = arrival & cfg_rls_en & ~init_busy & (word_subband != 2'd3)
                        & ~(|(upd_inflight & word_band));

  // ==========================================================================
  // Kept probe lists
  // ==========================================================================

  // Each cycle applies expiry, then the departure, then the arriving word.
  always_comb begin
    next_valid   = kept_valid;
    next_slot    = kept_slot;
    next_age     = kept_age;
    window_now   = kept_window;
    release_next = '0;
    expire_count = '0;
    match        = 1'b0;
    matched_slot = '0;

    for (int band = 0; band < 3; band++) begin

      // Expiry by age; entry 1 is never older than entry 0
      if (kept_old[band][1]) begin
        release_next[kept_slot[band][0]] = 1'b1;
        release_next[kept_slot[band][1]] = 1'b1;
        expire_count                     = expire_count + 3'd2;
        next_valid[band]                 = 2'b00;
      end else if (kept_old[band][0]) begin
        release_next[kept_slot[band][0]] = 1'b1;
        expire_count                     = expire_count + 3'd1;
        next_valid[band]                 = {1'b0, kept_valid[band][1]};
        next_slot[band][0]               = kept_slot[band][1];
        next_age[band][0]                = kept_age[band][1];
        window_now[band][0]              = kept_window[band][1];
      end

      // Departure, replacing the older probe when two are kept
      if (departed_valid && departed_stored && departed_subband == 2'(band)) begin
        if (next_valid[band] == 2'b11) begin
          release_next[next_slot[band][0]] = 1'b1;
          expire_count                     = expire_count + 3'd1;
          next_slot[band][0]               = next_slot[band][1];
          next_age[band][0]                = next_age[band][1];
          window_now[band][0]              = window_now[band][1];
          next_slot[band][1]               = departed_slot;
          next_age[band][1]                = '0;
          window_now[band][1]              = (cfg_age_min == 16'd0);
        end else if (next_valid[band][0]) begin
          next_valid[band][1] = 1'b1;
          next_slot[band][1]  = departed_slot;
          next_age[band][1]   = '0;
          window_now[band][1] = (cfg_age_min == 16'd0);
        end else begin
          next_valid[band][0] = 1'b1;
          next_slot[band][0]  = departed_slot;
          next_age[band][0]   = '0;
          window_now[band][0] = (cfg_age_min == 16'd0);
        end
      end

      // Oldest probe inside the window
      if (word_accept && word_subband == 2'(band)) begin
        if (next_valid[band][0] && window_now[band][0]) begin
          match              = 1'b1;
          matched_slot       = next_slot[band][0];
          next_valid[band]   = {1'b0, next_valid[band][1]};
          next_slot[band][0] = next_slot[band][1];
          next_age[band][0]  = next_age[band][1];
        end else if (next_valid[band][1] && window_now[band][1]) begin
          match               = 1'b1;
          matched_slot        = next_slot[band][1];
          next_valid[band][1] = 1'b0;
        end
      end

      for (int entry = 0; entry < 2; entry++) begin
        next_age[band][entry] = next_age[band][entry] + 1'b1;
      end
    end

    // A probe that could not be stored expires as it leaves
    if (departed_valid && !departed_stored) begin
      expire_count = expire_count + 3'd1;
    end
  end

  // Window flags for the next cycle's ages
  always_comb begin
    for (int band = 0; band < 3; band++) begin
      for (int entry = 0; entry < 2; entry++) begin
        next_old[band][entry]    = next_valid[band][entry] & (next_age[band][entry] > {1'b0, cfg_age_max});
        next_window[band][entry] = ~next_old[band][entry] & (next_age[band][entry] >= {1'b0, cfg_age_min});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_valid    <= '0;
      kept_old      <= '0;
      kept_window   <= '0;
      release_slots <= '0;
    end else begin
      kept_valid    <= next_valid;
      kept_old      <= next_old;
      kept_window   <= next_window;
      release_slots <= release_next;
    end
  end

  always_ff @(posedge clk) begin
    kept_slot <= next_slot;
    kept_age  <= next_age;
  end

  // ==========================================================================
  // Matched updates
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int band = 0; band < 3; band++) begin
      if (match && word_subband == 2'(band)) begin
        pending_slot[band] <= matched_slot;
      end
    end
    if (match) begin
      observation_data    <= arrived_word;
      observation_subband <= word_subband;
    end
  end

  // The matched word goes to a spare word of the state memories. Its write
  // waits at most two cycles for result writes, well before the next word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      observation_write <= 1'b0;
    end else if (match) begin
      observation_write <= 1'b1;
    end else if (observation_taken) begin
      observation_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= '0;
      upd_inflight <= '0;
    end else begin
      for (int band = 0; band < 3; band++) begin
        if (match && word_subband == 2'(band)) begin
          pending[band]      <= 1'b1;
          upd_inflight[band] <= 1'b1;
        end else begin
          if (take_valid && take_subband == 2'(band)) begin
            pending[band] <= 1'b0;
          end
          if (solve_done && solve_subband == 2'(band)) begin
            upd_inflight[band] <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_obs_matched   <= 1'b0;
      evt_obs_dropped   <= 1'b0;
      evt_probe_expired <= 1'b0;
      expire_pending    <= '0;
    end else begin
      evt_obs_matched   <= match;
      evt_obs_dropped   <= arrival & ~match;
      evt_probe_expired <= (expire_pending != 4'd0);
      expire_pending    <= expire_pending + 4'(expire_count) - 4'(expire_pending != 4'd0);
    end
  end

  assign busy = word_open | port_valid;

endmodule
