// ----------------------------------------------------------------------------
// seaway_tap.sv  IEEE 1149.1 test access port
// ----------------------------------------------------------------------------
module seaway_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        tap_tdo_en,

  output logic        bist_request,
  input  logic        bist_acknowledge,
  input  logic [55:0] bist_status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_BIST      = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE = 32'h05EA_7001;

  state_t      state;
  state_t      state_next;
  logic        clear_n;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [55:0] data_shift;
  logic        tdo_value;
  logic        tdo_enable;

  // ==========================================================================
  // Controller
  // ==========================================================================

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  // The state, the instruction, the TDO enable and the BIST request clear
  // straight from trst_n, so the port is reset with TCK stopped and follows
  // TMS from the first rising edge after release. Test mode holds the clear
  // off.
  assign clear_n = trst_n | test_mode;

  always_ff @(posedge tck or negedge clear_n) begin
    if (!clear_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // The instruction and the BIST request are updated on the falling edge of
  // TCK in their Update states, as IEEE 1149.1 asks, so a TCK stopped low
  // after Update still acts.
  always_ff @(negedge tck or negedge clear_n) begin
    if (!clear_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // ==========================================================================
  // Instruction and data registers
  // ==========================================================================

  logic [55:0] status_sync;

  // The fail flags are captured before done rises and stay static until the
  // next start, so bit-wise synchronization of the status is safe.
  seaway_sync #(
    .WIDTH (56)
  ) u_status_sync (
    .clk      (tck),
    .data_in  (bist_status),
    .data_out (status_sync)
  );

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tap_tdi, instruction_shift[3:1]};
    end
  end

  // One shift register serves every data register. TDI enters at the length
  // of the selected register and TDO always leaves from bit 0.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: data_shift <= {24'd0, IDCODE_VALUE};
        IR_BIST:   data_shift <= status_sync;
        default:   data_shift <= 56'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: data_shift[31:0] <= {tap_tdi, data_shift[31:1]};
        IR_BIST:   data_shift       <= {tap_tdi, data_shift[55:1]};
        default:   data_shift[0]    <= tap_tdi;
      endcase
    end
  end

  // ==========================================================================
  // TDO on the falling edge
  // ==========================================================================

  always_ff @(negedge tck) begin
    tdo_value <= (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];
  end

  always_ff @(negedge tck or negedge clear_n) begin
    if (!clear_n) begin
      tdo_enable <= 1'b0;
    end else begin
      tdo_enable <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

  assign tap_tdo    = tdo_value & tdo_enable;
  assign tap_tdo_en = tdo_enable;

  // ==========================================================================
  // BIST start handshake
  // ==========================================================================

  logic acknowledge_sync;

  seaway_sync u_acknowledge_sync (
    .clk      (tck),
    .data_in  (bist_acknowledge),
    .data_out (acknowledge_sync)
  );

  always_ff @(negedge tck or negedge clear_n) begin
    if (!clear_n) begin
      bist_request <= 1'b0;
    end else if (acknowledge_sync) begin
      bist_request <= 1'b0;
    end else if ((state == UPDATE_DR) & (instruction == IR_BIST) & data_shift[0]) begin
      bist_request <= 1'b1;
    end
  end

endmodule
