// ----------------------------------------------------------------------------
// seaway_rls.sv  Recursive least-squares engine of the partition
// ----------------------------------------------------------------------------
module seaway_rls #(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      cfg_rls_en,
  input  logic [15:0]               cfg_lambda,
  input  logic [15:0]               cfg_lambda_inv,
  input  logic [15:0]               cfg_p_init,
  input  logic [15:0]               cfg_p_ceiling,
  input  logic [15:0]               cfg_age_min,
  input  logic [15:0]               cfg_age_max,

  input  logic                      obs_valid,
  input  logic                      obs_first,
  input  logic [31:0]               obs_data,
  input  logic [1:0]                obs_subband,

  input  logic                      ing_valid,
  input  logic [3:0]                ing_word,
  input  logic [63:0]               ing_data,
  // The departure pulse carries the subband, so the ingress copy is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                ing_subband,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      ing_probe,
  input  logic                      ing_first,
  input  logic                      probe_departed,
  input  logic [1:0]                probe_departed_subband,
  input  logic                      solve_done,
  input  logic [1:0]                solve_subband,

  output logic                      rls_req,
  output logic                      rls_step_issued,
  output logic [LANES-1:0][31:0]    rls_a,
  output logic [LANES-1:0][31:0]    rls_b,
  output logic                      rls_conj,
  output logic                      rls_neg,
  output logic                      rls_start,
  output logic                      rls_last,
  output logic [1:0]                rls_preload_sel,
  output logic [7:0]                rls_tag,
  output logic [LANES-1:0][95:0]    rls_preload,
  input  logic                      rls_take,
  input  logic                      rls_res_valid,
  input  logic [LANES-1:0][95:0]    rls_res,
  input  logic [7:0]                rls_res_tag,
  input  logic [7:0]                rls_next_tag,

  output logic                      cw_valid,
  input  logic                      cw_ready,
  output logic [1:0]                cw_subband,
  output logic [3:0]                cw_word,
  output logic [255:0]              cw_data,
  output logic [2:0]                upd_inflight,
  input  logic [2:0]                slot_free,
  output logic                      cup_req,
  output logic [1:0]                cup_req_subband,

  output logic                      evt_obs_matched,
  output logic                      evt_obs_dropped,
  output logic                      evt_probe_expired,
  output logic                      evt_update_done,
  output logic                      evt_p_saturated,
  output logic                      rls_busy,
  output logic                      rls_init_busy,

  input  logic                      bist_en,
  input  logic [1:0]                bist_op,
  input  logic [1:0]                bist_group,
  input  logic [7:0]                bist_addr,
  input  logic                      bist_data,
  output logic [4:0]                bist_fail
);

  logic       departed_valid;
  logic       departed_stored;
  logic [2:0] departed_slot;
  logic [1:0] departed_subband;
  logic [7:0] expired_slots;
  logic [7:0] loaded_slots;

  logic [2:0]      pending;
  logic [2:0][2:0] pending_slot;
  logic            observation_write;
  logic [1:0]      observation_subband;
  logic [127:0]    observation_data;
  logic            observation_taken;
  logic            take_valid;
  logic [1:0]      take_subband;
  logic            pairing_busy;
  logic            engine_active;

  logic        probe_read_valid;
  logic [2:0]  probe_read_slot;
  logic [3:0]  probe_read_word;
  logic        probe_read_grant;
  logic [63:0] probe_read_data;

  logic [3:0]        request_ce;
  logic [3:0]        request_we;
  logic [3:0][7:0]   request_addr;
  logic [3:0][127:0] request_wdata;
  logic [3:0][127:0] memory_rdata;

  // ==========================================================================
  // Probe vectors
  // ==========================================================================

  seaway_probe_store u_probe_store (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .ing_valid              (ing_valid),
    .ing_word               (ing_word),
    .ing_data               (ing_data),
    .ing_probe              (ing_probe),
    .ing_first              (ing_first),
    .probe_departed         (probe_departed),
    .probe_departed_subband (probe_departed_subband),
    .departed_valid         (departed_valid),
    .departed_stored        (departed_stored),
    .departed_slot          (departed_slot),
    .departed_subband       (departed_subband),
    .release_slots          (expired_slots | loaded_slots),
    .read_valid             (probe_read_valid),
    .read_slot              (probe_read_slot),
    .read_word              (probe_read_word),
    .read_grant             (probe_read_grant),
    .read_data              (probe_read_data),
    .bist_en                (bist_en),
    .bist_op                (bist_op),
    .bist_group             (bist_group),
    .bist_addr              (bist_addr[6:0]),
    .bist_data              (bist_data),
    .bist_fail              (bist_fail[4])
  );

  // ==========================================================================
  // Observation pairing
  // ==========================================================================

  seaway_pairing u_pairing (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_rls_en        (cfg_rls_en),
    .cfg_age_min       (cfg_age_min),
    .cfg_age_max       (cfg_age_max),
    .init_busy         (rls_init_busy),
    .obs_valid         (obs_valid),
    .obs_first         (obs_first),
    .obs_data          (obs_data),
    .obs_subband       (obs_subband),
    .departed_valid    (departed_valid),
    .departed_stored   (departed_stored),
    .departed_slot     (departed_slot),
    .departed_subband  (departed_subband),
    .solve_done        (solve_done),
    .solve_subband     (solve_subband),
    .take_valid        (take_valid),
    .take_subband      (take_subband),
    .pending           (pending),
    .pending_slot      (pending_slot),
    .observation_write   (observation_write),
    .observation_subband (observation_subband),
    .observation_data    (observation_data),
    .observation_taken   (observation_taken),
    .upd_inflight      (upd_inflight),
    .release_slots     (expired_slots),
    .evt_obs_matched   (evt_obs_matched),
    .evt_obs_dropped   (evt_obs_dropped),
    .evt_probe_expired (evt_probe_expired),
    .busy              (pairing_busy)
  );

  // ==========================================================================
  // Update sequencer
  // ==========================================================================

  seaway_rls_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg_lambda            (cfg_lambda),
    .cfg_lambda_inv        (cfg_lambda_inv),
    .cfg_p_init            (cfg_p_init),
    .cfg_p_ceiling         (cfg_p_ceiling),
    .init_busy             (rls_init_busy),
    .pending               (pending),
    .pending_slot          (pending_slot),
    .observation_write     (observation_write),
    .observation_subband   (observation_subband),
    .observation_data      (observation_data),
    .observation_taken     (observation_taken),
    .take_valid            (take_valid),
    .take_subband          (take_subband),
    .probe_read_valid      (probe_read_valid),
    .probe_read_slot       (probe_read_slot),
    .probe_read_word       (probe_read_word),
    .probe_read_grant      (probe_read_grant),
    .probe_read_data       (probe_read_data),
    .probe_release         (loaded_slots),
    .request_ce            (request_ce),
    .request_we            (request_we),
    .request_addr          (request_addr),
    .request_wdata         (request_wdata),
    .memory_rdata          (memory_rdata),
    .rls_req               (rls_req),
    .rls_a                 (rls_a),
    .rls_b                 (rls_b),
    .rls_conj              (rls_conj),
    .rls_neg               (rls_neg),
    .rls_start             (rls_start),
    .rls_last              (rls_last),
    .rls_preload_sel       (rls_preload_sel),
    .rls_tag               (rls_tag),
    .rls_preload           (rls_preload),
    .rls_take              (rls_take),
    .rls_res_valid         (rls_res_valid),
    .rls_res               (rls_res),
    .rls_res_tag           (rls_res_tag),
    .rls_next_tag          (rls_next_tag),
    .cw_valid              (cw_valid),
    .cw_ready              (cw_ready),
    .cw_subband            (cw_subband),
    .cw_word               (cw_word),
    .cw_data               (cw_data),
    .slot_free             (slot_free),
    .cup_req               (cup_req),
    .cup_req_subband       (cup_req_subband),
    .evt_update_done       (evt_update_done),
    .evt_p_saturated       (evt_p_saturated),
    .active                (engine_active),
    .step_issued           (rls_step_issued)
  );

  // ==========================================================================
  // State memories
  // ==========================================================================

  seaway_rls_memory u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_p_init    (cfg_p_init),
    .init_busy     (rls_init_busy),
    .request_ce    (request_ce),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .rdata         (memory_rdata),
    .bist_en       (bist_en),
    .bist_op       (bist_op),
    .bist_group    (bist_group),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (bist_fail[3:0])
  );

  assign rls_busy = engine_active | pairing_busy | (|pending) | (|upd_inflight) | rls_init_busy;

endmodule
