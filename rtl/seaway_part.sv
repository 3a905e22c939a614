// ----------------------------------------------------------------------------
// seaway_part.sv  Precoder partition: lanes, tone path and RLS engine
// ----------------------------------------------------------------------------
module seaway_part #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tin_valid,
  input  logic [63:0] tin_data,
  input  logic        tin_first,
  input  logic [1:0]  tin_subband,
  input  logic        tin_probe,
  output logic        tin_credit,

  output logic        tout_valid,
  output logic [63:0] tout_data,
  output logic        tout_first,
  input  logic        tout_credit,

  input  logic        cin_valid,
  input  logic [31:0] cin_data,
  input  logic [6:0]  cin_index,
  input  logic [1:0]  cin_subband,
  input  logic        cin_done,
  output logic        cup_req,
  output logic [1:0]  cup_req_subband,
  input  logic        cup_rd,
  input  logic [1:0]  cup_rd_subband,
  input  logic [3:0]  cup_rd_word,
  output logic        cup_valid,
  output logic [31:0] cup_data,

  input  logic        obs_valid,
  input  logic        obs_first,
  input  logic [31:0] obs_data,
  input  logic [1:0]  obs_subband,

  input  logic        bist_en,
  input  logic [1:0]  bist_op,
  input  logic [1:0]  bist_group,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [8:0]  bist_fail,

  input  logic        cfg_precancel_en,
  input  logic        cfg_rls_en,
  input  logic [15:0] cfg_lambda,
  input  logic [15:0] cfg_lambda_inv,
  input  logic [15:0] cfg_p_init,
  input  logic [15:0] cfg_p_ceiling,
  input  logic [15:0] cfg_age_min,
  input  logic [15:0] cfg_age_max,

  output logic        evt_tone_done,
  output logic        evt_probe,
  output logic        evt_obs_matched,
  output logic        evt_obs_dropped,
  output logic        evt_probe_expired,
  output logic        evt_update_done,
  output logic        evt_p_saturated,
  output logic        init_busy,
  output logic        idle,

  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  localparam logic [1:0] GROUP_COEF   = 2'd1;
  localparam logic [1:0] GROUP_BUFFER = 2'd2;

  // The lane operand selects and the RLS memory layout are built for four
  // lanes, so a simulation with any other value fails at its start.
  initial begin
    assert (LANES == 4);
  end

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic                   rst_n_q;

  logic                   precancel_en;
  logic                   rls_en;
  logic [15:0]            lambda;
  logic [15:0]            lambda_inv;
  logic [15:0]            p_init;
  logic [15:0]            p_ceiling;
  logic [15:0]            age_min;
  logic [15:0]            age_max;

  logic                   bist_en_q;
  logic [1:0]             bist_op_q;
  logic [1:0]             bist_group_q;
  logic [7:0]             bist_addr_q;
  logic                   bist_data_q;

  logic                   coef_init_busy;
  logic                   rls_init_busy;
  logic                   init_done;
  logic                   rls_busy;

  logic                   word_valid;
  logic [3:0]             word_index;
  logic [63:0]            word_data;
  logic                   word_first;
  logic [1:0]             word_subband;
  logic                   word_probe;
  logic [2:0]             receive_slot;
  logic [4:0]             receive_count;
  logic [63:0]            tone_word;
  logic                   ingress_busy;

  logic                   step_valid;
  logic                   step_stage2;
  logic [3:0]             step_word;
  logic [2:0]             step_tone;
  logic [1:0]             step_subband;
  logic [3:0]             step_qexp;
  logic                   step_pass;
  logic                   step_probe;
  logic                   issue_valid;
  logic                   issue_stage2;
  logic [3:0]             issue_word;
  logic [1:0]             issue_subband;
  logic                   issue_slot;
  logic                   latch_valid;
  logic [1:0]             latch_subband;
  logic                   release_valid;
  logic [1:0]             release_subband;
  logic                   release_slot;
  logic                   egress_take;
  logic                   egress_credit;
  logic                   slot_freed;
  logic                   sched_busy;

  logic [255:0]           coef_word;
  logic [2:0]             active_slot;
  logic [3:0]             active_qexp [3];
  logic [2:0]             slot_free;
  logic                   solve_done;
  logic [1:0]             solve_subband;
  logic                   coef_busy;
  logic                   fetch_valid;
  logic [31:0]            fetch_data;
  logic                   cw_valid;
  logic                   cw_ready;
  logic [1:0]             cw_subband;
  logic [3:0]             cw_word;
  logic [255:0]           cw_data;
  logic [2:0]             upd_inflight;

  logic                   rls_req;
  logic                   rls_step_issued;
  logic [LANES-1:0][31:0] rls_a;
  logic [LANES-1:0][31:0] rls_b;
  logic                   rls_conj;
  logic                   rls_neg;
  logic                   rls_start;
  logic                   rls_last;
  logic [1:0]             rls_preload_sel;
  logic [7:0]             rls_tag;
  logic [LANES-1:0][95:0] rls_preload;
  logic                   rls_take;
  logic                   rls_res_valid;
  logic [LANES-1:0][95:0] rls_res;
  logic [7:0]             rls_res_tag;
  logic [7:0]             rls_next_tag;

  logic                   group_valid;
  logic [2:0]             group_index;
  logic [3:0]             group_qexp;
  logic                   group_pass;
  logic                   group_probe;
  logic [1:0]             group_subband;
  logic [LANES-1:0][95:0] group_sum;
  logic                   lanes_busy;
  logic                   egress_busy;
  logic                   probe_done;
  logic [1:0]             probe_subband;

  logic [2:0]             coef_ce;
  logic [2:0]             coef_we;
  logic [5:0]             coef_addr [3];
  logic [255:0]           coef_wdata [3];
  logic [255:0]           coef_rdata [3];
  logic [2:0]             coef_fail;
  logic                   buffer_ce;
  logic                   buffer_we;
  logic [6:0]             buffer_addr;
  logic [63:0]            buffer_wdata;
  logic [63:0]            buffer_rdata;
  logic                   buffer_fail;
  logic [4:0]             rls_fail;

  // ==========================================================================
  // Reset
  // ==========================================================================

  // The reset is taken through a register before it fans out, because the
  // top drives the port from a whole link away.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // ==========================================================================
  // Settings
  // ==========================================================================

  // The settings registers take no reset, because initialization writes
  // P_INIT into the RLS memories in the first cycle after the reset ends.
  always_ff @(posedge clk) begin
    precancel_en <= cfg_precancel_en;
    rls_en       <= cfg_rls_en;
    lambda       <= cfg_lambda;
    lambda_inv   <= cfg_lambda_inv;
    p_init       <= cfg_p_init;
    p_ceiling    <= cfg_p_ceiling;
    age_min      <= cfg_age_min;
    age_max      <= cfg_age_max;
  end

  // ==========================================================================
  // BIST and solver port registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bist_en_q    <= 1'b0;
      bist_op_q    <= 2'd0;
      bist_group_q <= 2'd0;
      bist_addr_q  <= 8'd0;
      bist_data_q  <= 1'b0;
      bist_fail    <= '0;
      cup_valid    <= 1'b0;
    end else begin
      bist_en_q    <= bist_en;
      bist_op_q    <= bist_op;
      bist_group_q <= bist_group;
      bist_addr_q  <= bist_addr;
      bist_data_q  <= bist_data;
      bist_fail    <= {rls_fail[4], buffer_fail, coef_fail, rls_fail[3:0]};
      cup_valid    <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    cup_data <= fetch_data;
  end

  // ==========================================================================
  // Tone path
  // ==========================================================================

  assign init_done = ~coef_init_busy & ~rls_init_busy;

  seaway_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .init_done     (init_done),
    .tin_valid     (tin_valid),
    .tin_data      (tin_data),
    .tin_first     (tin_first),
    .tin_subband   (tin_subband),
    .tin_probe     (tin_probe),
    .tin_credit    (tin_credit),
    .word_valid    (word_valid),
    .word_index    (word_index),
    .word_data     (word_data),
    .word_first    (word_first),
    .word_subband  (word_subband),
    .word_probe    (word_probe),
    .receive_slot  (receive_slot),
    .receive_count (receive_count),
    .step_valid    (step_valid),
    .step_stage2   (step_stage2),
    .step_word     (step_word),
    .step_tone     (step_tone),
    .tone_word     (tone_word),
    .slot_freed    (slot_freed),
    .buffer_ce     (buffer_ce),
    .buffer_we     (buffer_we),
    .buffer_addr   (buffer_addr),
    .buffer_wdata  (buffer_wdata),
    .buffer_rdata  (buffer_rdata),
    .busy          (ingress_busy)
  );

  seaway_sched u_sched (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .init_done       (init_done),
    .precancel_en    (precancel_en),
    .arrive          (word_valid & word_first),
    .arrive_subband  (word_subband),
    .arrive_probe    (word_probe),
    .receive_slot    (receive_slot),
    .receive_count   (receive_count),
    .active_slot     (active_slot),
    .active_qexp     (active_qexp),
    .egress_credit   (egress_credit),
    .rls_req         (rls_req),
    .rls_step_issued (rls_step_issued),
    .rls_take        (rls_take),
    .latch_valid     (latch_valid),
    .latch_subband   (latch_subband),
    .release_valid   (release_valid),
    .release_subband (release_subband),
    .release_slot    (release_slot),
    .egress_take     (egress_take),
    .slot_freed      (slot_freed),
    .step_valid      (step_valid),
    .step_stage2     (step_stage2),
    .step_word       (step_word),
    .step_tone       (step_tone),
    .step_subband    (step_subband),
    .step_qexp       (step_qexp),
    .step_pass       (step_pass),
    .step_probe      (step_probe),
    .issue_valid     (issue_valid),
    .issue_stage2    (issue_stage2),
    .issue_word      (issue_word),
    .issue_subband   (issue_subband),
    .issue_slot      (issue_slot),
    .busy            (sched_busy)
  );

  seaway_coef u_coef (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .step_valid      (step_valid),
    .step_subband    (step_subband),
    .coef_word       (coef_word),
    .issue_valid     (issue_valid),
    .issue_stage2    (issue_stage2),
    .issue_word      (issue_word),
    .issue_subband   (issue_subband),
    .issue_slot      (issue_slot),
    .latch_valid     (latch_valid),
    .latch_subband   (latch_subband),
    .release_valid   (release_valid),
    .release_subband (release_subband),
    .release_slot    (release_slot),
    .active_slot     (active_slot),
    .active_qexp     (active_qexp),
    .slot_free       (slot_free),
    .cin_valid       (cin_valid),
    .cin_data        (cin_data),
    .cin_index       (cin_index),
    .cin_subband     (cin_subband),
    .cin_done        (cin_done),
    .solve_done      (solve_done),
    .solve_subband   (solve_subband),
    .cup_rd          (cup_rd),
    .cup_rd_subband  (cup_rd_subband),
    .cup_rd_word     (cup_rd_word),
    .cup_valid       (fetch_valid),
    .cup_data        (fetch_data),
    .cw_valid        (cw_valid),
    .cw_ready        (cw_ready),
    .cw_subband      (cw_subband),
    .cw_word         (cw_word),
    .cw_data         (cw_data),
    .mem_ce          (coef_ce),
    .mem_we          (coef_we),
    .mem_addr        (coef_addr),
    .mem_wdata       (coef_wdata),
    .mem_rdata       (coef_rdata),
    .init_busy       (coef_init_busy),
    .busy            (coef_busy)
  );

  seaway_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .step_valid      (step_valid),
    .step_stage2     (step_stage2),
    .step_word       (step_word),
    .step_zbank      (step_tone[0]),
    .step_qexp       (step_qexp),
    .step_pass       (step_pass),
    .step_probe      (step_probe),
    .step_subband    (step_subband),
    .coef_word       (coef_word),
    .tone_word       (tone_word),
    .rls_req         (rls_req),
    .rls_a           (rls_a),
    .rls_b           (rls_b),
    .rls_conj        (rls_conj),
    .rls_neg         (rls_neg),
    .rls_start       (rls_start),
    .rls_last        (rls_last),
    .rls_preload_sel (rls_preload_sel),
    .rls_tag         (rls_tag),
    .rls_preload     (rls_preload),
    .rls_take        (rls_take),
    .rls_res_valid   (rls_res_valid),
    .rls_res         (rls_res),
    .rls_res_tag     (rls_res_tag),
    .rls_next_tag    (rls_next_tag),
    .group_valid     (group_valid),
    .group_index     (group_index),
    .group_qexp      (group_qexp),
    .group_pass      (group_pass),
    .group_probe     (group_probe),
    .group_subband   (group_subband),
    .group_sum       (group_sum),
    .busy            (lanes_busy)
  );

  seaway_egress #(
    .LANES (LANES)
  ) u_egress (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .step_valid    (step_valid),
    .step_stage2   (step_stage2),
    .step_word     (step_word[1:0]),
    .tone_word     (tone_word),
    .group_valid   (group_valid),
    .group_index   (group_index),
    .group_qexp    (group_qexp),
    .group_pass    (group_pass),
    .group_probe   (group_probe),
    .group_subband (group_subband),
    .group_sum     (group_sum),
    .egress_take   (egress_take),
    .egress_credit (egress_credit),
    .tout_valid    (tout_valid),
    .tout_data     (tout_data),
    .tout_first    (tout_first),
    .tout_credit   (tout_credit),
    .tone_done     (evt_tone_done),
    .probe_done    (probe_done),
    .probe_subband (probe_subband),
    .busy          (egress_busy)
  );

  assign evt_probe = probe_done;

  // ==========================================================================
  // RLS engine
  // ==========================================================================

  seaway_rls #(
    .LANES (LANES)
  ) u_rls (
    .clk                    (clk),
    .rst_n                  (rst_n_q),
    .cfg_rls_en             (rls_en),
    .cfg_lambda             (lambda),
    .cfg_lambda_inv         (lambda_inv),
    .cfg_p_init             (p_init),
    .cfg_p_ceiling          (p_ceiling),
    .cfg_age_min            (age_min),
    .cfg_age_max            (age_max),
    .obs_valid              (obs_valid),
    .obs_first              (obs_first),
    .obs_data               (obs_data),
    .obs_subband            (obs_subband),
    .ing_valid              (word_valid),
    .ing_word               (word_index),
    .ing_data               (word_data),
    .ing_subband            (word_subband),
    .ing_probe              (word_probe),
    .ing_first              (word_first),
    .probe_departed         (probe_done),
    .probe_departed_subband (probe_subband),
    .solve_done             (solve_done),
    .solve_subband          (solve_subband),
    .rls_req                (rls_req),
    .rls_step_issued        (rls_step_issued),
    .rls_a                  (rls_a),
    .rls_b                  (rls_b),
    .rls_conj               (rls_conj),
    .rls_neg                (rls_neg),
    .rls_start              (rls_start),
    .rls_last               (rls_last),
    .rls_preload_sel        (rls_preload_sel),
    .rls_tag                (rls_tag),
    .rls_preload            (rls_preload),
    .rls_take               (rls_take),
    .rls_res_valid          (rls_res_valid),
    .rls_res                (rls_res),
    .rls_res_tag            (rls_res_tag),
    .rls_next_tag           (rls_next_tag),
    .cw_valid               (cw_valid),
    .cw_ready               (cw_ready),
    .cw_subband             (cw_subband),
    .cw_word                (cw_word),
    .cw_data                (cw_data),
    .upd_inflight           (upd_inflight),
    .slot_free              (slot_free),
    .cup_req                (cup_req),
    .cup_req_subband        (cup_req_subband),
    .evt_obs_matched        (evt_obs_matched),
    .evt_obs_dropped        (evt_obs_dropped),
    .evt_probe_expired      (evt_probe_expired),
    .evt_update_done        (evt_update_done),
    .evt_p_saturated        (evt_p_saturated),
    .rls_busy               (rls_busy),
    .rls_init_busy          (rls_init_busy),
    .bist_en                (bist_en_q),
    .bist_op                (bist_op_q),
    .bist_group             (bist_group_q),
    .bist_addr              (bist_addr_q),
    .bist_data              (bist_data_q),
    .bist_fail              (rls_fail)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  seaway_sram_64x256 u_coef0 (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .ce        (coef_ce[0]),
    .we        (coef_we[0]),
    .addr      (coef_addr[0]),
    .wdata     (coef_wdata[0]),
    .rdata     (coef_rdata[0]),
    .bist_en   (bist_en_q),
    .bist_op   (bist_op_q),
    .bist_sel  (bist_group_q == GROUP_COEF),
    .bist_addr (bist_addr_q[5:0]),
    .bist_data (bist_data_q),
    .bist_fail (coef_fail[0])
  );

  seaway_sram_64x256 u_coef1 (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .ce        (coef_ce[1]),
    .we        (coef_we[1]),
    .addr      (coef_addr[1]),
    .wdata     (coef_wdata[1]),
    .rdata     (coef_rdata[1]),
    .bist_en   (bist_en_q),
    .bist_op   (bist_op_q),
    .bist_sel  (bist_group_q == GROUP_COEF),
    .bist_addr (bist_addr_q[5:0]),
    .bist_data (bist_data_q),
    .bist_fail (coef_fail[1])
  );

  seaway_sram_64x256 u_coef2 (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .ce        (coef_ce[2]),
    .we        (coef_we[2]),
    .addr      (coef_addr[2]),
    .wdata     (coef_wdata[2]),
    .rdata     (coef_rdata[2]),
    .bist_en   (bist_en_q),
    .bist_op   (bist_op_q),
    .bist_sel  (bist_group_q == GROUP_COEF),
    .bist_addr (bist_addr_q[5:0]),
    .bist_data (bist_data_q),
    .bist_fail (coef_fail[2])
  );

  seaway_sram_128x64 u_tbuf (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .ce        (buffer_ce),
    .we        (buffer_we),
    .addr      (buffer_addr),
    .wdata     (buffer_wdata),
    .rdata     (buffer_rdata),
    .bist_en   (bist_en_q),
    .bist_op   (bist_op_q),
    .bist_sel  (bist_group_q == GROUP_BUFFER),
    .bist_addr (bist_addr_q[6:0]),
    .bist_data (bist_data_q),
    .bist_fail (buffer_fail)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      init_busy <= 1'b1;
      idle      <= 1'b0;
    end else begin
      init_busy <= ~init_done;
      idle      <= init_done & ~rls_busy & ~ingress_busy & ~sched_busy & ~lanes_busy
                   & ~egress_busy & ~coef_busy & (upd_inflight == 3'd0);
    end
  end

  // Chains are stitched after placement.
  assign scan_out = 4'd0;

endmodule
