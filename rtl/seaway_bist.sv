// ----------------------------------------------------------------------------
// seaway_bist.sv  March C- memory BIST controller
// ----------------------------------------------------------------------------
module seaway_bist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        tap_request,
  output logic        tap_acknowledge,

  output logic        hold,
  input  logic        input_stopped,
  input  logic        drained,
  output logic        reinit,

  output logic        bist_en,
  output logic [1:0]  bist_op,
  output logic [1:0]  bist_group,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  input  logic [53:0] bist_fail,

  output logic        busy,
  output logic        done,
  output logic [53:0] fail
);

  typedef enum logic [3:0] {
    IDLE,
    STOP,
    DRAIN,
    SETUP,
    CLEAR,
    MARCH,
    SETTLE,
    CAPTURE,
    REINIT
  } state_t;

  localparam logic [1:0] OP_IDLE  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // Cycles from an operation leaving here to its fail flag back at the top,
  // with margin for the port registers on both sides
  localparam logic [4:0] SETTLE_CYCLES = 5'd16;
  localparam logic [4:0] REINIT_CYCLES = 5'd8;

  state_t state;
  logic   [4:0] wait_count;

  // ==========================================================================
  // TAP start handshake
  // ==========================================================================

  logic request_sync;
  logic armed;
  logic tap_start;

  seaway_sync u_request_sync (
    .clk      (clk),
    .data_in  (tap_request),
    .data_out (request_sync)
  );

  // A request already high when the core leaves reset is acknowledged but
  // ignored, so a core reset cancels a pending TAP start.
  assign tap_start = request_sync & ~tap_acknowledge & armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_acknowledge <= 1'b0;
      armed           <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end
      tap_acknowledge <= request_sync;
    end
  end

  // ==========================================================================
  // March C- sequence
  // ==========================================================================

  logic [1:0] group;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;
  logic [7:0] last_address;
  logic [7:0] next_last_address;
  logic [7:0] remaining;
  logic       descending;
  logic       two_operations;
  logic       element_done;
  logic       next_descending;
  logic [1:0] march_op;
  logic       march_data;

  // Depths of the 256x128, 64x256 and 128x64 groups
  always_comb begin
    case (group)
      2'd0: begin
        last_address      = 8'd255;
        next_last_address = 8'd63;
      end
      2'd1: begin
        last_address      = 8'd63;
        next_last_address = 8'd127;
      end
      default: begin
        last_address      = 8'd127;
        next_last_address = 8'd127;
      end
    endcase
  end

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign two_operations  = (element != 3'd0) & (element != 3'd5);
  assign element_done    = (remaining == 8'd0) & (~two_operations | phase);
  assign march_op        = ((element == 3'd0) | phase) ? OP_WRITE : OP_READ;
  assign march_data      = ((element == 3'd2) | (element == 3'd4)) ^ phase;

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 5'd0;
      group      <= 2'd0;
      element    <= 3'd0;
      address    <= 8'd0;
      remaining  <= 8'd0;
      phase      <= 1'b0;
      done       <= 1'b0;
      busy       <= 1'b0;
      fail       <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start | tap_start) begin
            done  <= 1'b0;
            busy  <= 1'b1;
            fail  <= '0;
            state <= STOP;
          end
        end
        STOP: begin
          if (input_stopped) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          wait_count <= 5'd0;
          if (drained) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'd3) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          group     <= 2'd0;
          element   <= 3'd0;
          address   <= 8'd0;
          remaining <= 8'd255;
          phase     <= 1'b0;
          state     <= MARCH;
        end
        MARCH: begin
          wait_count <= 5'd0;
          if (two_operations & ~phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!element_done) begin
              address   <= descending ? address - 8'd1 : address + 8'd1;
              remaining <= remaining - 8'd1;
            end else if (element != 3'd5) begin
              element   <= element + 3'd1;
              address   <= next_descending ? last_address : 8'd0;
              remaining <= last_address;
            end else if (group != 2'd2) begin
              group     <= group + 2'd1;
              element   <= 3'd0;
              address   <= 8'd0;
              remaining <= next_last_address;
            end else begin
              state <= SETTLE;
            end
          end
        end
        SETTLE: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == SETTLE_CYCLES) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          fail       <= bist_fail;
          wait_count <= 5'd0;
          state      <= REINIT;
        end
        REINIT: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == REINIT_CYCLES) begin
            done  <= 1'b1;
            busy  <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          busy  <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // Busy is a register, not a decode of the state, because it crosses to TCK
  // bit by bit and a decode can pulse low between two states of a run.
  assign hold = busy;

  // ==========================================================================
  // Operation outputs
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en    <= 1'b0;
      bist_op    <= OP_IDLE;
      bist_group <= 2'd0;
      bist_addr  <= 8'd0;
      bist_data  <= 1'b0;
      reinit     <= 1'b0;
    end else begin
      bist_en    <= (state == SETUP) | (state == CLEAR) | (state == MARCH) | (state == SETTLE);
      bist_group <= group;
      bist_addr  <= address;
      bist_data  <= march_data;
      reinit     <= state == REINIT;
      case (state)
        CLEAR:   bist_op <= OP_CLEAR;
        MARCH:   bist_op <= march_op;
        default: bist_op <= OP_IDLE;
      endcase
    end
  end

endmodule
