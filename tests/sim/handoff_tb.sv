// ----------------------------------------------------------------------------
// handoff_tb.sv  BIST and TAP procedures on the routed netlist
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

// The memory that the APB run corrupts between its two BIST runs
`ifndef LATE_FAULT_MEMORY
`define LATE_FAULT_MEMORY dut.u_part5.\u_rls.u_probe_store.u_pbuf.u_ram
`endif

module handoff_tb;

  localparam int          MEMORIES       = 54;
  localparam int          BIST_BITS      = 56;
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST        = 4'b1000;
  localparam logic [3:0]  IR_BYPASS      = 4'b1111;
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_BIST_CTRL  = 12'h020;
  localparam logic [11:0] REG_BIST_STATUS = 12'h024;
  localparam logic [11:0] REG_BIST_FAIL_LO = 12'h028;
  localparam logic [11:0] REG_BIST_FAIL_HI = 12'h02C;
  localparam int          LATE_FAULT_FLAG = 53;
  localparam int          APB_TIMEOUT    = 400;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic           clk           = 1'b0;
  logic           rst_n         = 1'b0;
  logic           pclk          = 1'b0;
  logic           presetn       = 1'b0;
  logic           tck           = 1'b0;
  logic           trst_n        = 1'b0;
  logic           tap_tms       = 1'b1;
  logic           tap_tdi       = 1'b0;
  wire            tap_tdo;
  wire            tap_tdo_en;
  logic [11:0]    apb_paddr     = '0;
  logic           apb_psel      = 1'b0;
  logic           apb_penable   = 1'b0;
  logic           apb_pwrite    = 1'b0;
  logic [31:0]    apb_pwdata    = '0;
  wire  [31:0]    apb_prdata;
  wire            apb_pready;
  wire            apb_pslverr;
  wire            tone_in_ready;
  wire            tone_out_valid;
  wire  [255:0]   tone_out_data;
  wire            tone_out_first;
  wire  [4:0]     tone_out_subband;
  wire  [31:0]    scan_out;

  // No tones or observations are sent, and the receiver is always ready.
  seaway dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .tone_in_valid    (1'b0),
    .tone_in_ready    (tone_in_ready),
    .tone_in_data     (256'h0),
    .tone_in_first    (1'b0),
    .tone_in_subband  (5'h0),
    .tone_in_probe    (1'b0),
    .tone_out_valid   (tone_out_valid),
    .tone_out_ready   (1'b1),
    .tone_out_data    (tone_out_data),
    .tone_out_first   (tone_out_first),
    .tone_out_subband (tone_out_subband),
    .obs_valid        (1'b0),
    .obs_data         (128'h0),
    .obs_subband      (5'h0),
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
    .scan_in          (32'h0),
    .scan_out         (scan_out),
    .scan_en          (1'b0),
    .test_mode        (1'b0)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit tck_running = 1'b1;
  int cycle       = 0;

  initial begin
    #0.2;
    forever begin
      clk = 1'b1;
      #0.416;
      clk = 1'b0;
      #0.417;
    end
  end

  initial begin
    #1.3;
    forever begin
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
      #2.5;
    end
  end

  // TCK stops low while tck_running is 0 and restarts with a rising edge.
  initial begin
    #7.1;
    forever begin
      if (tck_running) begin
        tck = 1'b1;
        #10;
        tck = 1'b0;
        #10;
      end else begin
        wait (tck_running);
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  // March C- window: cycles of clk with bist_en high at a partition
  int bist_en_cycles = 0;

  always @(posedge clk) begin
    if (dut.u_part0.bist_en === 1'b1) begin
      bist_en_cycles++;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  function automatic void check(input string name, input bit pass, input string detail);
    if (pass) begin
      passed++;
      $display("PASS %-16s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %-16s %s", name, detail);
    end
  endfunction

  function automatic string memory_name(input int flag);
    string leaf [9];
    leaf = '{"u_rls.u_memory.u_rls0", "u_rls.u_memory.u_rls1", "u_rls.u_memory.u_rls2", "u_rls.u_memory.u_rls3",
             "u_coef0", "u_coef1", "u_coef2", "u_tbuf", "u_rls.u_probe_store.u_pbuf"};
    return $sformatf("u_part%0d.%s", flag / 9, leaf[flag % 9]);
  endfunction

  // Flags of the memories whose path holds the pattern, as the memory
  // models match +sram_fault
  function automatic logic [MEMORIES-1:0] flags_of(input string pattern);
    logic [MEMORIES-1:0] flags;
    string               path;
    flags = '0;
    for (int flag = 0; flag < MEMORIES; flag++) begin
      path = memory_name(flag);
      for (int start = 0; pattern.len() > 0 && start + pattern.len() <= path.len(); start++) begin
        if (path.substr(start, start + pattern.len() - 1) == pattern) begin
          flags[flag] = 1'b1;
        end
      end
    end
    return flags;
  endfunction

  function automatic string flag_list(input logic [MEMORIES-1:0] flags);
    string text;
    int    count;
    text  = "";
    count = 0;
    for (int flag = 0; flag < MEMORIES; flag++) begin
      if (flags[flag] === 1'b1) begin
        text = {text, $sformatf(" %0d=%s", flag, memory_name(flag))};
        count++;
      end
    end
    return count == 0 ? "none" : $sformatf("%0d:%s", count, text);
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error);
    int waited;
    @(negedge pclk);
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = write ? write_data : 32'h0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited      = 0;
    #1;
    while (apb_pready !== 1'b1 && waited < APB_TIMEOUT) begin
      @(negedge pclk);
      #1;
      waited++;
    end
    read_data = apb_prdata;
    error     = apb_pready !== 1'b1 || apb_pslverr !== 1'b0;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error) begin
      check("apb_access", 1'b0, $sformatf("read of 0x%03h failed", address));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit          error;
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored, error);
    if (error) begin
      check("apb_access", 1'b0, $sformatf("write of 0x%03h failed", address));
    end
  endtask

  // ==========================================================================
  // TAP driver
  // ==========================================================================

  // TMS and TDI change at the falling edge of TCK and TDO is taken before
  // the next rising edge.
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    #5;
    tdo = tap_tdo;
  endtask

  task automatic tap_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Both scans start and end in Run-Test/Idle.
  task automatic tap_instruction(input logic [3:0] code);
    logic        tdo;
    logic [63:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_shift(4, 64'(code), captured);
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_shift(length, data_in, data_out);
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================

  task automatic start_up();
    logic [31:0] value;
    logic [31:0] expected_id;
    bit          error;
    int          start;
    if (!$value$plusargs("id=%h", expected_id)) begin
      expected_id = 32'h5EA70001;
    end
    #100;
    trst_n  = 1'b1;
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    start = cycle;
    error = 1'b1;
    while (error && cycle - start < 2000) begin
      apb_transfer(1'b0, REG_ID, 32'h0, value, error);
    end
    check("start_up", !error && value === expected_id,
          $sformatf("ID 0x%08h after %0d cycles of clk", value, cycle - start));
  endtask

  // ==========================================================================
  // Run idcode: IDCODE from the first TCK edge after trst_n, then BYPASS
  // ==========================================================================

  task automatic run_idcode();
    logic [31:0] expected_idcode;
    int          expected_delay;
    logic [63:0] value;
    logic [63:0] pattern;
    logic        tdo;
    int          delay;
    if (!$value$plusargs("idcode=%h", expected_idcode)) begin
      expected_idcode = 32'h05EA7001;
    end
    if (!$value$plusargs("bypass_delay=%d", expected_delay)) begin
      expected_delay = 1;
    end

    // trst_n pulsed with TCK stopped, released half a period before the
    // first rising edge with TMS low, so that edge already leaves
    // Test-Logic-Reset for Run-Test/Idle.
    @(negedge tck);
    #1;
    tck_running = 1'b0;
    #20;
    trst_n = 1'b0;
    #30;
    trst_n  = 1'b1;
    tap_tms = 1'b0;
    #7;
    tck_running = 1'b1;
    tap_data(32, 64'h0, value);
    check("idcode", value[31:0] === expected_idcode,
          $sformatf("read 0x%08h, expected 0x%08h", value[31:0], expected_idcode));

    // BYPASS delays TDI by one TCK cycle after a captured 0.
    pattern = 64'h0000_0000_9C3A_65D1;
    tap_instruction(IR_BYPASS);
    tap_data(40, pattern, value);
    delay = -1;
    for (int shift = 0; shift < 8 && delay < 0; shift++) begin
      bit same;
      same = 1'b1;
      for (int index = shift; index < 40; index++) begin
        same &= value[index] === pattern[index - shift];
      end
      if (same) begin
        delay = shift;
      end
    end
    check("bypass", delay == expected_delay && value[0] === 1'b0,
          $sformatf("output 0x%010h for 0x%010h, delay %0d bit, expected %0d", value[39:0], pattern[39:0], delay,
                    expected_delay));
  endtask

  // ==========================================================================
  // BIST through the TAP
  // ==========================================================================

  task automatic run_tap_bist();
    string               pattern;
    logic [MEMORIES-1:0] wanted;
    logic [63:0]         status;
    int                  start;
    int                  polls;
    int                  limit;
    if (!$value$plusargs("bist_limit=%d", limit)) begin
      limit = 40000;
    end
    pattern = "";
    if (!$value$plusargs("expect_fault=%s", pattern)) begin
      void'($value$plusargs("sram_fault=%s", pattern));
    end
    wanted = flags_of(pattern);

    tap_step(1'b0, 1'b0, status[0]);
    tap_instruction(IR_BIST);
    tap_data(BIST_BITS, 64'h1, status);
    start = cycle;
    polls = 0;
    do begin
      repeat (400) @(negedge clk);
      tap_data(BIST_BITS, 64'h0, status);
      polls++;
    end while (!(status[1] === 1'b1 && status[0] === 1'b0) && cycle - start < limit);
    $display("NOTE tap bist: request to done seen in %0d cycles of clk, %0d polls, March C- window %0d cycles",
             cycle - start, polls, bist_en_cycles);
    check("tap_bist_done", status[1:0] === 2'b10, $sformatf("busy %b done %b", status[0], status[1]));
    check("tap_bist_flags", status[55:2] === wanted,
          $sformatf("flagged %s, expected %s", flag_list(status[55:2]), flag_list(wanted)));
  endtask

  // ==========================================================================
  // BIST from APB, clean and then with one memory corrupted
  // ==========================================================================

  task automatic apb_bist(input string run, input logic [MEMORIES-1:0] wanted);
    logic [31:0]         value;
    logic [MEMORIES-1:0] flags;
    int                  start;
    int                  window;
    int                  limit;
    if (!$value$plusargs("bist_limit=%d", limit)) begin
      limit = 40000;
    end
    window = bist_en_cycles;
    write_register(REG_BIST_CTRL, 32'h1);
    start = cycle;
    do begin
      repeat (100) @(negedge clk);
      read_register(REG_BIST_STATUS, value);
    end while (!(value[1] === 1'b1 && value[0] === 1'b0) && cycle - start < limit);
    $display("NOTE %s: request to DONE seen in %0d cycles of clk, March C- window %0d cycles", run, cycle - start,
             bist_en_cycles - window);
    read_register(REG_BIST_FAIL_LO, value);
    flags[31:0] = value;
    read_register(REG_BIST_FAIL_HI, value);
    flags[53:32] = value[21:0];
    read_register(REG_BIST_STATUS, value);
    check({run, "_done"}, value[1:0] === 2'b10, $sformatf("BIST_STATUS 0x%08h", value));
    check({run, "_flags"}, flags === wanted && value[2] === |wanted,
          $sformatf("flagged %s, FAIL_ANY %b, expected %s", flag_list(flags), value[2], flag_list(wanted)));
  endtask

  task automatic run_apb_bist();
    logic [MEMORIES-1:0] wanted;
    apb_bist("apb_clean", '0);

    // The model's fault bit is set between runs, as a memory that fails
    // after the first test would.
    if (!$test$plusargs("no_late_fault")) begin
      `LATE_FAULT_MEMORY .fault = 1'b1;
    end
    wanted = '0;
    wanted[LATE_FAULT_FLAG] = 1'b1;
    apb_bist("apb_late", wanted);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    start_up();
    case (test_name)
      "idcode":   run_idcode();
      "tap_bist": run_tap_bist();
      "apb_bist": run_apb_bist();
      default:    check("run", 1'b0, $sformatf("no run named '%s'", test_name));
    endcase
    $display("%0d passed, %0d failed", passed, failed);
    $display("NOTE %0d cycles of clk, %0.1f us simulated", cycle, $realtime / 1000.0);
    $finish;
  end

  initial begin : watchdog
    #200000;
    check("watchdog", 1'b0, "run still going after 200 us");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
