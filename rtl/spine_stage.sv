// One spine register stage, serving its own row and every row to the south. The beat data and
// stamp load only when the incoming beat has an event for a shard that the stage serves. The lane
// valid bits, the tick pulse and the credit pulses load on every cycle, so a valid bit clears on an
// empty beat and a pulse is never held or repeated.
module spine_stage
  import peg_pkg::*;
#(
  parameter int ROW = 0,
  localparam int SERVED = 2 * (ROW + 1)
)
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [SERVED*LANES-1:0]   valid_in,
  input  logic [SPINE_BITS-1:0]     data_in,
  input  logic [TICK_BITS-1:0]      stamp_in,
  input  logic                      tick_in,
  input  logic [SERVED-1:0]         credit_in,
  output logic [SERVED*LANES-1:0]   valid_out,
  output logic [SPINE_BITS-1:0]     data_out,
  output logic [TICK_BITS-1:0]      stamp_out,
  output logic                      tick_out,
  output logic [SERVED-1:0]         credit_out
);

  // control bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= '0;
      tick_out <= 1'b0;
      credit_out <= '0;
    end else begin
      valid_out <= valid_in;
      tick_out <= tick_in;
      credit_out <= credit_in;
    end
  end

  // beat data
  always_ff @(posedge clk) begin
    if (|valid_in) begin
      data_out <= data_in;
      stamp_out <= stamp_in;
    end
  end

endmodule
