// ----------------------------------------------------------------------------
// reset_tb.sv  Known control outputs after each reset, four-state
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_tb;

  localparam real CLK_HALF  = 0.4165;
  localparam real PCLK_HALF = 2.5;
  localparam real TCK_HALF  = 10.0;

  localparam int INIT_LIMIT  = 300;
  localparam int APB_TIMEOUT = 400;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_BIST_STATUS  = 12'h024;
  localparam logic [11:0] REG_BIST_FAIL_LO = 12'h028;
  localparam logic [11:0] REG_BIST_FAIL_HI = 12'h02C;
  localparam logic [31:0] ID_VALUE         = 32'h5EA7_0001;
  localparam logic [31:0] IDCODE_VALUE     = 32'h05EA_7001;
  localparam logic [3:0]  IR_BIST          = 4'b1000;
  localparam int          BIST_BITS        = 56;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic clk  = 1'b0;
  logic pclk = 1'b0;
  logic tck  = 1'b0;
  logic rst_n   = 1'b1;
  logic presetn = 1'b1;
  logic trst_n  = 1'b1;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  logic         tone_in_valid = 1'b0;
  wire          tone_in_ready;
  logic [255:0] tone_in_data = '0;
  logic         tone_in_first = 1'b0;
  logic [4:0]   tone_in_subband = '0;
  logic         tone_in_probe = 1'b0;
  wire          tone_out_valid;
  logic         tone_out_ready = 1'b1;
  wire  [255:0] tone_out_data;
  wire          tone_out_first;
  wire  [4:0]   tone_out_subband;
  logic         obs_valid = 1'b0;
  logic [127:0] obs_data = '0;
  logic [4:0]   obs_subband = '0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  wire          tap_tdo;
  wire          tap_tdo_en;
  wire  [31:0]  scan_out;

  seaway dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .tone_in_valid    (tone_in_valid),
    .tone_in_ready    (tone_in_ready),
    .tone_in_data     (tone_in_data),
    .tone_in_first    (tone_in_first),
    .tone_in_subband  (tone_in_subband),
    .tone_in_probe    (tone_in_probe),
    .tone_out_valid   (tone_out_valid),
    .tone_out_ready   (tone_out_ready),
    .tone_out_data    (tone_out_data),
    .tone_out_first   (tone_out_first),
    .tone_out_subband (tone_out_subband),
    .obs_valid        (obs_valid),
    .obs_data         (obs_data),
    .obs_subband      (obs_subband),
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .tck              (tck),
    .trst_n           (trst_n),
    .tap_tms          (tap_tms),
    .tap_tdi          (tap_tdi),
    .tap_tdo          (tap_tdo),
    .tap_tdo_en       (tap_tdo_en),
    .scan_in          (32'd0),
    .scan_out         (scan_out),
    .scan_en          (1'b0),
    .test_mode        (1'b0)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  function automatic void verdict(bit good, string name, string detail);
    $display("%s %-22s %s", good ? "PASS" : "FAIL", name, detail);
    if (good) begin
      passed++;
    end else begin
      failed++;
    end
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Each domain's control outputs are sampled on every edge of its clock
  // from the moment its own reset is first asserted.
  bit core_armed = 1'b0;
  bit apb_armed  = 1'b0;
  bit tap_armed  = 1'b0;

  typedef enum int {TONE_IN_READY, TONE_OUT_VALID, APB_PREADY, APB_PSLVERR, TAP_TDO_EN, TAP_TDO} output_t;
  string output_names [6] = '{"tone_in_ready", "tone_out_valid", "apb_pready", "apb_pslverr",
                              "tap_tdo_en", "tap_tdo"};
  int    samples [6];
  int    unknown [6];
  realtime first_unknown [6];

  function automatic void sample(output_t index, logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  always @(posedge clk or negedge clk) begin
    if (core_armed) begin
      sample(TONE_IN_READY, tone_in_ready);
      sample(TONE_OUT_VALID, tone_out_valid);
    end
  end

  always @(posedge pclk or negedge pclk) begin
    if (apb_armed) begin
      sample(APB_PREADY, apb_pready);
      sample(APB_PSLVERR, apb_pslverr);
    end
  end

  // TCK is stopped for most of the run, so the TAP's outputs are also
  // sampled on the core clock.
  always @(posedge tck or negedge tck or posedge clk) begin
    if (tap_armed) begin
      sample(TAP_TDO_EN, tap_tdo_en);
      sample(TAP_TDO, tap_tdo);
    end
  end

  // ==========================================================================
  // APB
  // ==========================================================================

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error,
                          output bit done);
    done = 1'b0;
    @(posedge pclk);
    #0.5;
    apb_paddr   = address;
    apb_pwrite  = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #0.5;
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < APB_TIMEOUT; cycle++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        data  = apb_prdata;
        error = apb_pslverr;
        done  = 1'b1;
        break;
      end
    end
    #0.5;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Reads until the core has initialized and the access no longer fails
  task automatic apb_read_settled(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic        error;
    bit          done;
    int          tries = 0;
    do begin
      apb_read(address, data, error, done);
      tries++;
    end while (done && error === 1'b1 && tries < 20);
    verdict(done && error === 1'b0 && data === expected, name,
            $sformatf("read 0x%08h, pslverr %b after %0d tries, expected 0x%08h", data, error, tries, expected));
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================

  // TMS and TDI change while TCK is low, and TDO is taken just before the
  // rising edge.
  task automatic tap_cycle(input bit tms, input bit tdi, output logic tdo, output logic tdo_en);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF);
    tdo    = tap_tdo;
    tdo_en = tap_tdo_en;
    tck    = 1'b1;
    #(TCK_HALF);
    tck    = 1'b0;
  endtask

  task automatic tap_moves(input string path);
    logic tdo;
    logic tdo_en;
    foreach (path[k]) begin
      tap_cycle(path[k] == "1", 1'b0, tdo, tdo_en);
    end
  endtask

  // From Run-Test/Idle through one data or instruction scan back to it
  task automatic tap_scan(input bit instruction, input int width, input logic [63:0] data_in,
                          output logic [63:0] data_out, output bit enabled);
    logic tdo;
    logic tdo_en;
    tap_moves(instruction ? "1100" : "100");
    enabled = 1'b1;
    data_out = '0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      tap_cycle(bit_index == width - 1, data_in[bit_index], tdo, tdo_en);
      data_out[bit_index] = tdo;
      enabled &= (tdo_en === 1'b1);
    end
    tap_moves("10");
  endtask

  task automatic tap_idcode(input string name);
    logic [63:0] data;
    bit          enabled;
    tap_moves("0");
    tap_scan(1'b0, 32, '0, data, enabled);
    verdict(enabled && data[31:0] === IDCODE_VALUE, name,
            $sformatf("read 0x%08h, tdo_en %s, expected 0x%08h", data[31:0], enabled ? "high" : "not high",
                      IDCODE_VALUE));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic tap_reset_stopped(input string name);
    trst_n = 1'b0;
    #1;
    tap_armed = 1'b1;
    verdict(tap_tdo_en === 1'b0 && tap_tdo === 1'b0, name,
            $sformatf("with tck stopped tap_tdo_en %b, tap_tdo %b", tap_tdo_en, tap_tdo));
    #(4 * TCK_HALF);
    trst_n = 1'b1;
    #(TCK_HALF);
  endtask

  realtime core_release;

  task automatic core_reset(input string name);
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    core_armed = 1'b1;
    verdict(tone_in_ready === 1'b0 && tone_out_valid === 1'b0, name,
            $sformatf("one edge after rst_n fell, tone_in_ready %b, tone_out_valid %b", tone_in_ready,
                      tone_out_valid));
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    core_release = $realtime;
  endtask

  task automatic wait_initialized(input string name);
    int cycles;
    while (tone_in_ready !== 1'b1 && $realtime - core_release < (INIT_LIMIT + 50) * 2 * CLK_HALF) begin
      @(posedge clk);
    end
    cycles = int'(($realtime - core_release) / (2 * CLK_HALF));
    verdict(tone_in_ready === 1'b1 && cycles <= INIT_LIMIT, name,
            $sformatf("tone_in_ready high %0d cycles after rst_n rose, limit %0d", cycles, INIT_LIMIT));
  endtask

  task automatic apb_reset(input string name);
    @(negedge pclk);
    presetn = 1'b0;
    @(posedge pclk);
    #0.1;
    apb_armed = 1'b1;
    verdict(apb_pready === 1'b0 && !$isunknown(apb_pslverr), name,
            $sformatf("one edge after presetn fell, apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
    repeat (3) @(posedge pclk);
    #0.1;
    presetn = 1'b1;
  endtask

  // The TAP is reset first with TCK stopped, which must clear its outputs at
  // once. TCK then runs a few cycles inside the reset, because the TAP's other
  // flops reset synchronously from its own reset synchronizer.
  task automatic power_up();
    trst_n = 1'b0;
    #1;
    tap_armed = 1'b1;
    verdict(tap_tdo_en === 1'b0 && tap_tdo === 1'b0, "tap reset from X",
            $sformatf("with tck stopped tap_tdo_en %b, tap_tdo %b", tap_tdo_en, tap_tdo));

    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    core_armed = 1'b1;
    verdict(tone_in_ready === 1'b0 && tone_out_valid === 1'b0, "core reset from X",
            $sformatf("one edge after rst_n fell, tone_in_ready %b, tone_out_valid %b", tone_in_ready,
                      tone_out_valid));

    @(negedge pclk);
    presetn = 1'b0;
    @(posedge pclk);
    #0.1;
    apb_armed = 1'b1;
    verdict(apb_pready === 1'b0 && !$isunknown(apb_pslverr), "apb reset from X",
            $sformatf("one edge after presetn fell, apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));

    tap_moves("11111");
    trst_n  = 1'b1;
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    core_release = $realtime;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] data;
    logic [63:0] bist_register;
    logic        error;
    bit          done;
    bit          enabled;

    #(10 * PCLK_HALF);
    power_up();
    wait_initialized("core initialization");

    // Status after reset, read from both sides
    apb_read_settled("apb ID", REG_ID, ID_VALUE);
    apb_read_settled("apb BIST_STATUS", REG_BIST_STATUS, 32'd0);
    apb_read_settled("apb BIST_FAIL_LO", REG_BIST_FAIL_LO, 32'd0);
    apb_read_settled("apb BIST_FAIL_HI", REG_BIST_FAIL_HI, 32'd0);
    tap_idcode("tap IDCODE");
    tap_scan(1'b1, 4, 64'(IR_BIST), bist_register, enabled);
    tap_scan(1'b0, BIST_BITS, '0, bist_register, enabled);
    verdict(enabled && bist_register[BIST_BITS-1:0] === '0, "tap BIST register",
            $sformatf("read 0x%014h, expected 0", bist_register[BIST_BITS-1:0]));

    // Each reset alone once more, with an access in the first cycle after it
    core_reset("core reset alone");
    apb_read(REG_ID, data, error, done);
    verdict(done && error === 1'b1 && data === 32'd0, "apb during initialization",
            $sformatf("read 0x%08h, pslverr %b, completed %b", data, error, done));
    wait_initialized("core reinitialization");

    apb_reset("apb reset alone");
    apb_read(REG_ID, data, error, done);
    verdict(done && error === 1'b0 && data === ID_VALUE, "apb after its reset",
            $sformatf("read 0x%08h, pslverr %b, completed %b", data, error, done));

    tap_reset_stopped("tap reset alone");
    tap_idcode("tap after its reset");

    repeat (20) @(posedge clk);

    // Unknown samples of any control output
    foreach (output_names[index]) begin
      verdict(samples[index] > 0 && unknown[index] == 0, output_names[index],
              unknown[index] == 0 ? $sformatf("known at all %0d samples after its reset", samples[index])
                                  : $sformatf("unknown at %0d of %0d samples, first at %0.3f ns", unknown[index],
                                              samples[index], first_unknown[index]));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("reset simulation failed %0d checks", failed);
    end
    $finish;
  end

endmodule
