// ----------------------------------------------------------------------------
// seaway.sv  Precancellation precoder top level
// ----------------------------------------------------------------------------
module seaway (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tone_in_valid,
  output logic         tone_in_ready,
  input  logic [255:0] tone_in_data,
  input  logic         tone_in_first,
  input  logic [4:0]   tone_in_subband,
  input  logic         tone_in_probe,

  output logic         tone_out_valid,
  input  logic         tone_out_ready,
  output logic [255:0] tone_out_data,
  output logic         tone_out_first,
  output logic [4:0]   tone_out_subband,

  input  logic         obs_valid,
  input  logic [127:0] obs_data,
  input  logic [4:0]   obs_subband,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,

  // The top's own chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       core_rst_n;
  logic       port_rst_n;
  logic       collector_port_rst_n;
  logic       apb_rst_n;
  logic [5:0] part_rst_n;
  logic       reinit;

  seaway_reset_sync u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (core_rst_n)
  );

  // Further synchronizers of the core reset gate only the tone port signals,
  // so that they fall at once without the load of the reset tree on their
  // path. This one serves tone_in_ready at the hub.
  seaway_reset_sync u_port_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (port_rst_n)
  );

  // The tone output sits at the far end of the spine from tone_in, so it has
  // a synchronizer of its own beside the collector.
  seaway_reset_sync u_collector_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (collector_port_rst_n)
  );

  seaway_reset_sync u_apb_reset (
    .clk          (pclk),
    .reset_n      (presetn),
    .test_mode    (test_mode),
    .reset_n_sync (apb_rst_n)
  );

  // One reset register a partition, pulsed again after BIST
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      part_rst_n <= '0;
    end else begin
      part_rst_n <= {6{~reinit}};
    end
  end

  // ==========================================================================
  // Partition links
  // ==========================================================================

  logic [5:0]        tin_valid;
  logic [5:0][63:0]  tin_data;
  logic [5:0]        tin_first;
  logic [5:0][1:0]   tin_subband;
  logic [5:0]        tin_probe;
  logic [5:0]        tin_credit;
  logic [5:0]        tout_valid;
  logic [5:0][63:0]  tout_data;
  logic [5:0]        tout_first;
  logic [5:0]        tout_credit;
  logic [5:0]        part_obs_valid;
  logic [5:0]        part_obs_first;
  logic [5:0][31:0]  part_obs_data;
  logic [5:0][1:0]   part_obs_subband;
  logic [5:0]        cup_req;
  logic [5:0][1:0]   cup_req_subband;
  logic [5:0]        cup_valid;
  logic [5:0][31:0]  cup_data;
  logic [5:0]        cup_rd;
  logic [1:0]        cup_rd_subband;
  logic [3:0]        cup_rd_word;
  logic [5:0]        cin_valid;
  logic [31:0]       cin_data;
  logic [6:0]        cin_index;
  logic [1:0]        cin_subband;
  logic [5:0]        cin_done;
  logic [5:0][8:0]   part_bist_fail;
  logic [5:0]        evt_obs_matched;
  logic [5:0]        evt_obs_dropped;
  logic [5:0]        evt_probe_expired;
  logic [5:0]        evt_update_done;
  logic [5:0]        evt_p_saturated;
  logic [5:0]        init_busy;
  logic [5:0]        part_idle;

  // Partition scan outputs are joined when the chains are stitched. Tone and
  // probe events of the partitions have no counter in the register map.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0][3:0]   part_scan_out;
  logic [5:0]        evt_tone_done;
  logic [5:0]        evt_probe;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Settings and status
  // ==========================================================================

  logic        cfg_precancel_en;
  logic        cfg_rls_en;
  logic [15:0] cfg_lambda;
  logic [15:0] cfg_lambda_inv;
  logic [15:0] cfg_p_init;
  logic [15:0] cfg_p_ceiling;
  logic [15:0] cfg_epsilon;
  logic [15:0] cfg_age_min;
  logic [15:0] cfg_age_max;
  logic        core_ready;
  logic [5:0]  part_ready;
  logic        hold;
  logic        input_stopped;
  logic        hub_idle;
  logic        collector_idle;
  logic        obs_empty;
  logic        solver_busy;
  logic        drained;
  logic        order_valid;
  logic [2:0]  order_partition;
  logic [4:0]  order_subband;
  logic        order_pop;
  logic        evt_tone_in;
  logic        evt_tone_out;
  logic        evt_beat_dropped;
  logic        evt_obs_queue_dropped;
  logic        evt_solve_done;

  // ==========================================================================
  // Tone path
  // ==========================================================================

  seaway_hub u_hub (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (port_rst_n),
    .test_mode        (test_mode),
    .tone_in_valid    (tone_in_valid),
    .tone_in_ready    (tone_in_ready),
    .tone_in_data     (tone_in_data),
    .tone_in_first    (tone_in_first),
    .tone_in_subband  (tone_in_subband),
    .tone_in_probe    (tone_in_probe),
    .hold             (hold),
    .flush            (reinit),
    .stopped          (input_stopped),
    .idle             (hub_idle),
    .part_ready       (part_ready),
    .core_ready       (core_ready),
    .tin_valid        (tin_valid),
    .tin_data         (tin_data),
    .tin_first        (tin_first),
    .tin_subband      (tin_subband),
    .tin_probe        (tin_probe),
    .tin_credit       (tin_credit),
    .order_valid      (order_valid),
    .order_partition  (order_partition),
    .order_subband    (order_subband),
    .order_pop        (order_pop),
    .evt_tone_in      (evt_tone_in),
    .evt_beat_dropped (evt_beat_dropped)
  );

  seaway_collector u_collector (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (collector_port_rst_n),
    .test_mode        (test_mode),
    .tout_valid       (tout_valid),
    .tout_data        (tout_data),
    .tout_first       (tout_first),
    .tout_credit      (tout_credit),
    .order_valid      (order_valid),
    .order_partition  (order_partition),
    .order_subband    (order_subband),
    .order_pop        (order_pop),
    .idle             (collector_idle),
    .tone_out_valid   (tone_out_valid),
    .tone_out_ready   (tone_out_ready),
    .tone_out_data    (tone_out_data),
    .tone_out_first   (tone_out_first),
    .tone_out_subband (tone_out_subband),
    .evt_tone_out     (evt_tone_out)
  );

  seaway_obs_queue u_obs_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .obs_valid        (obs_valid),
    .obs_data         (obs_data),
    .obs_subband      (obs_subband),
    .accept           (part_ready & {6{~hold}}),
    .flush            (reinit),
    .empty            (obs_empty),
    .part_obs_valid   (part_obs_valid),
    .part_obs_first   (part_obs_first),
    .part_obs_data    (part_obs_data),
    .part_obs_subband (part_obs_subband),
    .evt_dropped      (evt_obs_queue_dropped)
  );

  // ==========================================================================
  // Solver
  // ==========================================================================

  logic [5:0]       solver_req_valid;
  logic [5:0][1:0]  solver_req_subband;
  logic [5:0]       solver_cup_valid;
  logic [5:0][31:0] solver_cup_data;

  // Capture registers for the upload links from the partitions
  always_ff @(posedge clk) begin
    solver_cup_data    <= cup_data;
    solver_req_subband <= cup_req_subband;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      solver_req_valid <= '0;
      solver_cup_valid <= '0;
    end else begin
      solver_req_valid <= cup_req;
      solver_cup_valid <= cup_valid;
    end
  end

  seaway_solver u_solver (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_epsilon    (cfg_epsilon),
    .req_valid      (solver_req_valid),
    .req_subband    (solver_req_subband),
    .cup_rd         (cup_rd),
    .cup_rd_subband (cup_rd_subband),
    .cup_rd_word    (cup_rd_word),
    .cup_valid      (solver_cup_valid),
    .cup_data       (solver_cup_data),
    .cin_valid      (cin_valid),
    .cin_data       (cin_data),
    .cin_index      (cin_index),
    .cin_subband    (cin_subband),
    .cin_done       (cin_done),
    .busy           (solver_busy),
    .evt_solve_done (evt_solve_done)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        apb_request;
  logic [11:0] apb_request_address;
  logic        apb_request_write;
  logic [31:0] apb_request_data;
  logic        apb_acknowledge;
  logic [31:0] apb_response_data;
  logic        apb_response_error;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [53:0] bist_fail;

  seaway_apb u_apb (
    .pclk            (pclk),
    .rst_n           (apb_rst_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (apb_request),
    .request_address (apb_request_address),
    .request_write   (apb_request_write),
    .request_data    (apb_request_data),
    .acknowledge     (apb_acknowledge),
    .response_data   (apb_response_data),
    .response_error  (apb_response_error),
    .core_reset_n    (core_rst_n)
  );

  seaway_regs u_regs (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .request               (apb_request),
    .request_address       (apb_request_address),
    .request_write         (apb_request_write),
    .request_data          (apb_request_data),
    .acknowledge           (apb_acknowledge),
    .response_data         (apb_response_data),
    .response_error        (apb_response_error),
    .core_ready            (core_ready),
    .cfg_precancel_en      (cfg_precancel_en),
    .cfg_rls_en            (cfg_rls_en),
    .cfg_lambda            (cfg_lambda),
    .cfg_lambda_inv        (cfg_lambda_inv),
    .cfg_p_init            (cfg_p_init),
    .cfg_p_ceiling         (cfg_p_ceiling),
    .cfg_epsilon           (cfg_epsilon),
    .cfg_age_min           (cfg_age_min),
    .cfg_age_max           (cfg_age_max),
    .bist_start            (bist_start),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .evt_tone_in           (evt_tone_in),
    .evt_tone_out          (evt_tone_out),
    .evt_beat_dropped      (evt_beat_dropped),
    .evt_obs_queue_dropped (evt_obs_queue_dropped),
    .evt_solve_done        (evt_solve_done),
    .evt_obs_dropped       (evt_obs_dropped),
    .evt_probe_expired     (evt_probe_expired),
    .evt_update_done       (evt_update_done),
    .evt_p_saturated       (evt_p_saturated),
    .evt_obs_matched       (evt_obs_matched)
  );

  // ==========================================================================
  // Test
  // ==========================================================================

  logic       tap_bist_request;
  logic       tap_bist_acknowledge;
  logic       bist_en;
  logic [1:0] bist_op;
  logic [1:0] bist_group;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic [5:0] init_busy_q;
  logic [5:0] part_idle_q;

  seaway_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .test_mode        (test_mode),
    .tap_tms          (tap_tms),
    .tap_tdi          (tap_tdi),
    .tap_tdo          (tap_tdo),
    .tap_tdo_en       (tap_tdo_en),
    .bist_request     (tap_bist_request),
    .bist_acknowledge (tap_bist_acknowledge),
    .bist_status      ({bist_fail, bist_done, bist_busy})
  );

  // Drain condition for BIST
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_busy_q <= '0;
      part_idle_q <= '0;
      drained     <= 1'b0;
    end else begin
      init_busy_q <= init_busy;
      part_idle_q <= part_idle;
      drained     <= input_stopped & hub_idle & ~order_valid & collector_idle & obs_empty
                   & ~solver_busy & (&part_idle_q) & ~(|init_busy_q);
    end
  end

  seaway_bist u_bist (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .start           (bist_start),
    .tap_request     (tap_bist_request),
    .tap_acknowledge (tap_bist_acknowledge),
    .hold            (hold),
    .input_stopped   (input_stopped),
    .drained         (drained),
    .reinit          (reinit),
    .bist_en         (bist_en),
    .bist_op         (bist_op),
    .bist_group      (bist_group),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_fail       (part_bist_fail),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail)
  );

  // BIST broadcast, first stage shared
  logic       bist_en_q;
  logic [1:0] bist_op_q;
  logic [1:0] bist_group_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist_en_q    <= 1'b0;
      bist_op_q    <= 2'd0;
      bist_group_q <= 2'd0;
      bist_addr_q  <= 8'd0;
      bist_data_q  <= 1'b0;
    end else begin
      bist_en_q    <= bist_en;
      bist_op_q    <= bist_op;
      bist_group_q <= bist_group;
      bist_addr_q  <= bist_addr;
      bist_data_q  <= bist_data;
    end
  end

  assign scan_out = 32'd0;

  // BIST broadcast, second stage beside each partition
  logic [5:0]      part_bist_en;
  logic [5:0][1:0] part_bist_op;
  logic [5:0][1:0] part_bist_group;
  logic [5:0][7:0] part_bist_addr;
  logic [5:0]      part_bist_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      part_bist_en    <= '0;
      part_bist_op    <= '0;
      part_bist_group <= '0;
      part_bist_addr  <= '0;
      part_bist_data  <= '0;
    end else begin
      for (int p = 0; p < 6; p++) begin
        part_bist_en[p]    <= bist_en_q;
        part_bist_op[p]    <= bist_op_q;
        part_bist_group[p] <= bist_group_q;
        part_bist_addr[p]  <= bist_addr_q;
        part_bist_data[p]  <= bist_data_q;
      end
    end
  end

  // Settings stage beside each pair of partitions
  logic [2:0]       pair_precancel_en;
  logic [2:0]       pair_rls_en;
  logic [2:0][15:0] pair_lambda;
  logic [2:0][15:0] pair_lambda_inv;
  logic [2:0][15:0] pair_p_init;
  logic [2:0][15:0] pair_p_ceiling;
  logic [2:0][15:0] pair_age_min;
  logic [2:0][15:0] pair_age_max;

  // No reset is needed. The settings take their reset values on the first
  // edge of a core reset, which lasts at least two edges, so this stage holds
  // them before the partitions leave reset.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      pair_precancel_en[k] <= cfg_precancel_en;
      pair_rls_en[k]       <= cfg_rls_en;
      pair_lambda[k]       <= cfg_lambda;
      pair_lambda_inv[k]   <= cfg_lambda_inv;
      pair_p_init[k]       <= cfg_p_init;
      pair_p_ceiling[k]    <= cfg_p_ceiling;
      pair_age_min[k]      <= cfg_age_min;
      pair_age_max[k]      <= cfg_age_max;
    end
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================

  seaway_part u_part0 (
    .clk               (clk),
    .rst_n             (part_rst_n[0]),
    .tin_valid         (tin_valid[0]),
    .tin_data          (tin_data[0]),
    .tin_first         (tin_first[0]),
    .tin_subband       (tin_subband[0]),
    .tin_probe         (tin_probe[0]),
    .tin_credit        (tin_credit[0]),
    .tout_valid        (tout_valid[0]),
    .tout_data         (tout_data[0]),
    .tout_first        (tout_first[0]),
    .tout_credit       (tout_credit[0]),
    .cin_valid         (cin_valid[0]),
    .cin_data          (cin_data),
    .cin_index         (cin_index),
    .cin_subband       (cin_subband),
    .cin_done          (cin_done[0]),
    .cup_req           (cup_req[0]),
    .cup_req_subband   (cup_req_subband[0]),
    .cup_rd            (cup_rd[0]),
    .cup_rd_subband    (cup_rd_subband),
    .cup_rd_word       (cup_rd_word),
    .cup_valid         (cup_valid[0]),
    .cup_data          (cup_data[0]),
    .obs_valid         (part_obs_valid[0]),
    .obs_first         (part_obs_first[0]),
    .obs_data          (part_obs_data[0]),
    .obs_subband       (part_obs_subband[0]),
    .bist_en           (part_bist_en[0]),
    .bist_op           (part_bist_op[0]),
    .bist_group        (part_bist_group[0]),
    .bist_addr         (part_bist_addr[0]),
    .bist_data         (part_bist_data[0]),
    .bist_fail         (part_bist_fail[0]),
    .cfg_precancel_en  (pair_precancel_en[0]),
    .cfg_rls_en        (pair_rls_en[0]),
    .cfg_lambda        (pair_lambda[0]),
    .cfg_lambda_inv    (pair_lambda_inv[0]),
    .cfg_p_init        (pair_p_init[0]),
    .cfg_p_ceiling     (pair_p_ceiling[0]),
    .cfg_age_min       (pair_age_min[0]),
    .cfg_age_max       (pair_age_max[0]),
    .evt_tone_done     (evt_tone_done[0]),
    .evt_probe         (evt_probe[0]),
    .evt_obs_matched   (evt_obs_matched[0]),
    .evt_obs_dropped   (evt_obs_dropped[0]),
    .evt_probe_expired (evt_probe_expired[0]),
    .evt_update_done   (evt_update_done[0]),
    .evt_p_saturated   (evt_p_saturated[0]),
    .init_busy         (init_busy[0]),
    .idle              (part_idle[0]),
    .scan_in           (scan_in[3:0]),
    .scan_out          (part_scan_out[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  seaway_part u_part1 (
    .clk               (clk),
    .rst_n             (part_rst_n[1]),
    .tin_valid         (tin_valid[1]),
    .tin_data          (tin_data[1]),
    .tin_first         (tin_first[1]),
    .tin_subband       (tin_subband[1]),
    .tin_probe         (tin_probe[1]),
    .tin_credit        (tin_credit[1]),
    .tout_valid        (tout_valid[1]),
    .tout_data         (tout_data[1]),
    .tout_first        (tout_first[1]),
    .tout_credit       (tout_credit[1]),
    .cin_valid         (cin_valid[1]),
    .cin_data          (cin_data),
    .cin_index         (cin_index),
    .cin_subband       (cin_subband),
    .cin_done          (cin_done[1]),
    .cup_req           (cup_req[1]),
    .cup_req_subband   (cup_req_subband[1]),
    .cup_rd            (cup_rd[1]),
    .cup_rd_subband    (cup_rd_subband),
    .cup_rd_word       (cup_rd_word),
    .cup_valid         (cup_valid[1]),
    .cup_data          (cup_data[1]),
    .obs_valid         (part_obs_valid[1]),
    .obs_first         (part_obs_first[1]),
    .obs_data          (part_obs_data[1]),
    .obs_subband       (part_obs_subband[1]),
    .bist_en           (part_bist_en[1]),
    .bist_op           (part_bist_op[1]),
    .bist_group        (part_bist_group[1]),
    .bist_addr         (part_bist_addr[1]),
    .bist_data         (part_bist_data[1]),
    .bist_fail         (part_bist_fail[1]),
    .cfg_precancel_en  (pair_precancel_en[0]),
    .cfg_rls_en        (pair_rls_en[0]),
    .cfg_lambda        (pair_lambda[0]),
    .cfg_lambda_inv    (pair_lambda_inv[0]),
    .cfg_p_init        (pair_p_init[0]),
    .cfg_p_ceiling     (pair_p_ceiling[0]),
    .cfg_age_min       (pair_age_min[0]),
    .cfg_age_max       (pair_age_max[0]),
    .evt_tone_done     (evt_tone_done[1]),
    .evt_probe         (evt_probe[1]),
    .evt_obs_matched   (evt_obs_matched[1]),
    .evt_obs_dropped   (evt_obs_dropped[1]),
    .evt_probe_expired (evt_probe_expired[1]),
    .evt_update_done   (evt_update_done[1]),
    .evt_p_saturated   (evt_p_saturated[1]),
    .init_busy         (init_busy[1]),
    .idle              (part_idle[1]),
    .scan_in           (scan_in[7:4]),
    .scan_out          (part_scan_out[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  seaway_part u_part2 (
    .clk               (clk),
    .rst_n             (part_rst_n[2]),
    .tin_valid         (tin_valid[2]),
    .tin_data          (tin_data[2]),
    .tin_first         (tin_first[2]),
    .tin_subband       (tin_subband[2]),
    .tin_probe         (tin_probe[2]),
    .tin_credit        (tin_credit[2]),
    .tout_valid        (tout_valid[2]),
    .tout_data         (tout_data[2]),
    .tout_first        (tout_first[2]),
    .tout_credit       (tout_credit[2]),
    .cin_valid         (cin_valid[2]),
    .cin_data          (cin_data),
    .cin_index         (cin_index),
    .cin_subband       (cin_subband),
    .cin_done          (cin_done[2]),
    .cup_req           (cup_req[2]),
    .cup_req_subband   (cup_req_subband[2]),
    .cup_rd            (cup_rd[2]),
    .cup_rd_subband    (cup_rd_subband),
    .cup_rd_word       (cup_rd_word),
    .cup_valid         (cup_valid[2]),
    .cup_data          (cup_data[2]),
    .obs_valid         (part_obs_valid[2]),
    .obs_first         (part_obs_first[2]),
    .obs_data          (part_obs_data[2]),
    .obs_subband       (part_obs_subband[2]),
    .bist_en           (part_bist_en[2]),
    .bist_op           (part_bist_op[2]),
    .bist_group        (part_bist_group[2]),
    .bist_addr         (part_bist_addr[2]),
    .bist_data         (part_bist_data[2]),
    .bist_fail         (part_bist_fail[2]),
    .cfg_precancel_en  (pair_precancel_en[1]),
    .cfg_rls_en        (pair_rls_en[1]),
    .cfg_lambda        (pair_lambda[1]),
    .cfg_lambda_inv    (pair_lambda_inv[1]),
    .cfg_p_init        (pair_p_init[1]),
    .cfg_p_ceiling     (pair_p_ceiling[1]),
    .cfg_age_min       (pair_age_min[1]),
    .cfg_age_max       (pair_age_max[1]),
    .evt_tone_done     (evt_tone_done[2]),
    .evt_probe         (evt_probe[2]),
    .evt_obs_matched   (evt_obs_matched[2]),
    .evt_obs_dropped   (evt_obs_dropped[2]),
    .evt_probe_expired (evt_probe_expired[2]),
    .evt_update_done   (evt_update_done[2]),
    .evt_p_saturated   (evt_p_saturated[2]),
    .init_busy         (init_busy[2]),
    .idle              (part_idle[2]),
    .scan_in           (scan_in[11:8]),
    .scan_out          (part_scan_out[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  seaway_part u_part3 (
    .clk               (clk),
    .rst_n             (part_rst_n[3]),
    .tin_valid         (tin_valid[3]),
    .tin_data          (tin_data[3]),
    .tin_first         (tin_first[3]),
    .tin_subband       (tin_subband[3]),
    .tin_probe         (tin_probe[3]),
    .tin_credit        (tin_credit[3]),
    .tout_valid        (tout_valid[3]),
    .tout_data         (tout_data[3]),
    .tout_first        (tout_first[3]),
    .tout_credit       (tout_credit[3]),
    .cin_valid         (cin_valid[3]),
    .cin_data          (cin_data),
    .cin_index         (cin_index),
    .cin_subband       (cin_subband),
    .cin_done          (cin_done[3]),
    .cup_req           (cup_req[3]),
    .cup_req_subband   (cup_req_subband[3]),
    .cup_rd            (cup_rd[3]),
    .cup_rd_subband    (cup_rd_subband),
    .cup_rd_word       (cup_rd_word),
    .cup_valid         (cup_valid[3]),
    .cup_data          (cup_data[3]),
    .obs_valid         (part_obs_valid[3]),
    .obs_first         (part_obs_first[3]),
    .obs_data          (part_obs_data[3]),
    .obs_subband       (part_obs_subband[3]),
    .bist_en           (part_bist_en[3]),
    .bist_op           (part_bist_op[3]),
    .bist_group        (part_bist_group[3]),
    .bist_addr         (part_bist_addr[3]),
    .bist_data         (part_bist_data[3]),
    .bist_fail         (part_bist_fail[3]),
    .cfg_precancel_en  (pair_precancel_en[1]),
    .cfg_rls_en        (pair_rls_en[1]),
    .cfg_lambda        (pair_lambda[1]),
    .cfg_lambda_inv    (pair_lambda_inv[1]),
    .cfg_p_init        (pair_p_init[1]),
    .cfg_p_ceiling     (pair_p_ceiling[1]),
    .cfg_age_min       (pair_age_min[1]),
    .cfg_age_max       (pair_age_max[1]),
    .evt_tone_done     (evt_tone_done[3]),
    .evt_probe         (evt_probe[3]),
    .evt_obs_matched   (evt_obs_matched[3]),
    .evt_obs_dropped   (evt_obs_dropped[3]),
    .evt_probe_expired (evt_probe_expired[3]),
    .evt_update_done   (evt_update_done[3]),
    .evt_p_saturated   (evt_p_saturated[3]),
    .init_busy         (init_busy[3]),
    .idle              (part_idle[3]),
    .scan_in           (scan_in[15:12]),
    .scan_out          (part_scan_out[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  seaway_part u_part4 (
    .clk               (clk),
    .rst_n             (part_rst_n[4]),
    .tin_valid         (tin_valid[4]),
    .tin_data          (tin_data[4]),
    .tin_first         (tin_first[4]),
    .tin_subband       (tin_subband[4]),
    .tin_probe         (tin_probe[4]),
    .tin_credit        (tin_credit[4]),
    .tout_valid        (tout_valid[4]),
    .tout_data         (tout_data[4]),
    .tout_first        (tout_first[4]),
    .tout_credit       (tout_credit[4]),
    .cin_valid         (cin_valid[4]),
    .cin_data          (cin_data),
    .cin_index         (cin_index),
    .cin_subband       (cin_subband),
    .cin_done          (cin_done[4]),
    .cup_req           (cup_req[4]),
    .cup_req_subband   (cup_req_subband[4]),
    .cup_rd            (cup_rd[4]),
    .cup_rd_subband    (cup_rd_subband),
    .cup_rd_word       (cup_rd_word),
    .cup_valid         (cup_valid[4]),
    .cup_data          (cup_data[4]),
    .obs_valid         (part_obs_valid[4]),
    .obs_first         (part_obs_first[4]),
    .obs_data          (part_obs_data[4]),
    .obs_subband       (part_obs_subband[4]),
    .bist_en           (part_bist_en[4]),
    .bist_op           (part_bist_op[4]),
    .bist_group        (part_bist_group[4]),
    .bist_addr         (part_bist_addr[4]),
    .bist_data         (part_bist_data[4]),
    .bist_fail         (part_bist_fail[4]),
    .cfg_precancel_en  (pair_precancel_en[2]),
    .cfg_rls_en        (pair_rls_en[2]),
    .cfg_lambda        (pair_lambda[2]),
    .cfg_lambda_inv    (pair_lambda_inv[2]),
    .cfg_p_init        (pair_p_init[2]),
    .cfg_p_ceiling     (pair_p_ceiling[2]),
    .cfg_age_min       (pair_age_min[2]),
    .cfg_age_max       (pair_age_max[2]),
    .evt_tone_done     (evt_tone_done[4]),
    .evt_probe         (evt_probe[4]),
    .evt_obs_matched   (evt_obs_matched[4]),
    .evt_obs_dropped   (evt_obs_dropped[4]),
    .evt_probe_expired (evt_probe_expired[4]),
    .evt_update_done   (evt_update_done[4]),
    .evt_p_saturated   (evt_p_saturated[4]),
    .init_busy         (init_busy[4]),
    .idle              (part_idle[4]),
    .scan_in           (scan_in[19:16]),
    .scan_out          (part_scan_out[4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

  seaway_part u_part5 (
    .clk               (clk),
    .rst_n             (part_rst_n[5]),
    .tin_valid         (tin_valid[5]),
    .tin_data          (tin_data[5]),
    .tin_first         (tin_first[5]),
    .tin_subband       (tin_subband[5]),
    .tin_probe         (tin_probe[5]),
    .tin_credit        (tin_credit[5]),
    .tout_valid        (tout_valid[5]),
    .tout_data         (tout_data[5]),
    .tout_first        (tout_first[5]),
    .tout_credit       (tout_credit[5]),
    .cin_valid         (cin_valid[5]),
    .cin_data          (cin_data),
    .cin_index         (cin_index),
    .cin_subband       (cin_subband),
    .cin_done          (cin_done[5]),
    .cup_req           (cup_req[5]),
    .cup_req_subband   (cup_req_subband[5]),
    .cup_rd            (cup_rd[5]),
    .cup_rd_subband    (cup_rd_subband),
    .cup_rd_word       (cup_rd_word),
    .cup_valid         (cup_valid[5]),
    .cup_data          (cup_data[5]),
    .obs_valid         (part_obs_valid[5]),
    .obs_first         (part_obs_first[5]),
    .obs_data          (part_obs_data[5]),
    .obs_subband       (part_obs_subband[5]),
    .bist_en           (part_bist_en[5]),
    .bist_op           (part_bist_op[5]),
    .bist_group        (part_bist_group[5]),
    .bist_addr         (part_bist_addr[5]),
    .bist_data         (part_bist_data[5]),
    .bist_fail         (part_bist_fail[5]),
    .cfg_precancel_en  (pair_precancel_en[2]),
    .cfg_rls_en        (pair_rls_en[2]),
    .cfg_lambda        (pair_lambda[2]),
    .cfg_lambda_inv    (pair_lambda_inv[2]),
    .cfg_p_init        (pair_p_init[2]),
    .cfg_p_ceiling     (pair_p_ceiling[2]),
    .cfg_age_min       (pair_age_min[2]),
    .cfg_age_max       (pair_age_max[2]),
    .evt_tone_done     (evt_tone_done[5]),
    .evt_probe         (evt_probe[5]),
    .evt_obs_matched   (evt_obs_matched[5]),
    .evt_obs_dropped   (evt_obs_dropped[5]),
    .evt_probe_expired (evt_probe_expired[5]),
    .evt_update_done   (evt_update_done[5]),
    .evt_p_saturated   (evt_p_saturated[5]),
    .init_busy         (init_busy[5]),
    .idle              (part_idle[5]),
    .scan_in           (scan_in[23:20]),
    .scan_out          (part_scan_out[5]),
    .scan_en           (scan_en),
    .test_mode         (test_mode)
  );

endmodule
