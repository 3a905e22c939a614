// ----------------------------------------------------------------------------
// seaway_apb.sv  APB3 slave and request handshake to the core
// ----------------------------------------------------------------------------
module seaway_apb (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        core_reset_n
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACKNOWLEDGE,
    WAIT_RELEASE
  } state_t;

  state_t      state;
  logic        acknowledge_sync;
  logic        core_up;
  logic        access;
  logic        pready_q;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  seaway_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (pclk),
    .data_in  ({acknowledge, core_reset_n}),
    .data_out ({acknowledge_sync, core_up})
  );

  // ==========================================================================
  // Transfer
  // ==========================================================================

  assign access = apb_psel & apb_penable & ~pready_q;

  // The request fields hold through an APB reset, because the core may still
  // be reading them for a request cut by this reset.
  always_ff @(posedge pclk) begin
    if ((state == IDLE) & access) begin
      request_address <= apb_paddr;
      request_write   <= apb_pwrite;
      request_data    <= apb_pwdata;
    end
  end

  // Out of reset the bridge waits for the acknowledge to fall, because the
  // core may still be finishing a request cut by this reset.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state       <= WAIT_RELEASE;
      request     <= 1'b0;
      pready_q    <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      pready_q <= 1'b0;
      case (state)
        IDLE: begin
          if (access & ~core_up) begin
            pready_q    <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
          end else if (access) begin
            request <= 1'b1;
            state   <= WAIT_ACKNOWLEDGE;
          end
        end
        WAIT_ACKNOWLEDGE: begin
          if (acknowledge_sync) begin
            request     <= 1'b0;
            pready_q    <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata  <= response_data;
            state       <= WAIT_RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign apb_pready = pready_q & rst_n;

endmodule
