// This unit holds tick_period and the time tick counter. A tick_period write is taken from the
// order port on the edge that accepts it and applied one cycle later, so the tick in which it was
// accepted keeps its length and the next tick has the new one. When the write was accepted in the
// last cycle of a tick, that next tick has already begun with the old reload value, and its
// counter is set one cycle into the new length. Each advance of the tick raises tick_pulse for
// one cycle.
module config_decode
  import peg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  order_accepted,
  input  logic [1:0]            order_code,
  input  logic [3:0]            order_register,
  input  logic [15:0]           order_value,
  output logic [TICK_BITS-1:0]  tick,
  output logic                  tick_pulse
);

  localparam logic [TICK_BITS-1:0] RELOAD_RESET = TICK_PERIOD_RESET - 16'd1;

  logic                 written;
  logic [15:0]          written_value;
  logic [TICK_BITS-1:0] written_reload;
  logic [TICK_BITS-1:0] reload;
  logic [TICK_BITS-1:0] remaining;

  // The port pins go straight into these registers, which keeps the order port's input paths
  // as short as those into the ingress skid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= order_accepted & (order_code == CODE_CONFIG) & (order_register == REGISTER_TICK_PERIOD);
    end
    written_value <= order_value;
  end

  assign written_reload = (written_value < TICK_PERIOD_MIN) ? (TICK_PERIOD_MIN - 16'd1) : (written_value - 16'd1);

  // tick_period, kept as its reload value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload <= RELOAD_RESET;
    end else if (written) begin
      reload <= written_reload;
    end
  end

  // tick counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= RELOAD_RESET;
      tick <= '0;
      tick_pulse <= 1'b0;
    end else begin
      tick_pulse <= (remaining == '0);
      if (remaining == '0) begin
        remaining <= written ? written_reload : reload;
        tick <= tick + 1'b1;
      end else if (written & tick_pulse) begin
        remaining <= written_reload - 1'b1;
      end else begin
        remaining <= remaining - 1'b1;
      end
    end
  end

endmodule
