// ----------------------------------------------------------------------------
// seaway_rls_stream.sv  Read-ahead word buffer in front of a memory
// ----------------------------------------------------------------------------
module seaway_rls_stream #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               want,
  output logic               read_valid,
  input  logic               read_taken,
  input  logic [WIDTH-1:0]   rdata,
  input  logic               pop,
  output logic               head_valid,
  output logic [WIDTH-1:0]   head
);

  logic [1:0] flight;
  logic [1:0] count;
  logic [1:0] after_pop;

  // Read data arrives two cycles after the port takes the address, so a read
  // is asked for only while the words held and in flight leave room for it.
  assign read_valid = want & ({1'b0, count} + {2'b00, flight[0]} + {2'b00, flight[1]} < 3'(DEPTH));
  assign after_pop  = count - {1'b0, pop};
  assign head_valid = (count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= '0;
      count  <= '0;
    end else begin
      flight <= {flight[0], read_taken};
      count  <= after_pop + {1'b0, flight[1]};
    end
  end

  if (DEPTH == 1) begin : g_single
    always_ff @(posedge clk) begin
      if (flight[1]) begin
        head <= rdata;
      end
    end
  end else begin : g_double
    logic [WIDTH-1:0] second;

    always_ff @(posedge clk) begin
      if (pop) begin
        head <= second;
      end
      if (flight[1]) begin
        if (after_pop == 2'd0) begin
          head <= rdata;
        end else begin
          second <= rdata;
        end
      end
    end
  end

endmodule
