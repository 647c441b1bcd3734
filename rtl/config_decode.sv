// This unit holds tick_period and the time tick counter, and writes tick_period from
// configuration packets as they leave the router. The tick is counted down from the period and
// reloaded at each tick, so a new period takes effect from the next reload and the tick that is
// running keeps its length. Each advance of the tick raises bc_tick for one cycle.
module config_decode
  import peg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  order_valid,
  input  logic [1:0]            order_code,
  input  logic [3:0]            order_register,
  input  logic [15:0]           order_value,
  output logic [TICK_BITS-1:0]  tick,
  output logic                  tick_pulse
);

  localparam logic [TICK_BITS-1:0] RELOAD_RESET = TICK_PERIOD_RESET - 16'd1;

  logic                 write_period;
  logic [TICK_BITS-1:0] reload;
  logic [TICK_BITS-1:0] remaining;

  assign write_period = order_valid & (order_code == CODE_CONFIG) & (order_register == REGISTER_TICK_PERIOD);

  // tick_period, kept as its reload value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload <= RELOAD_RESET;
    end else if (write_period) begin
      reload <= (order_value < TICK_PERIOD_MIN) ? (TICK_PERIOD_MIN - 16'd1) : (order_value - 16'd1);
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
        remaining <= reload;
        tick <= tick + 1'b1;
      end else begin
        remaining <= remaining - 1'b1;
      end
    end
  end

endmodule
