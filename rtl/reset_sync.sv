// rst_n clears the first two flops at once and is released through them, so a pulse of any length
// is caught. Their fall is asynchronous, so two more flops take it to core_clk before it closes
// the ports and starts the stretch, and both of those act on the same edge. The stretch then holds
// the internal reset for RESET_CYCLES more cycles. In test_mode rst_n drives both outputs
// directly, so that scan controls them.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n,
  output logic port_open
);

  localparam int RESET_CYCLES = 16;
  localparam int COUNT_BITS = 4;
  localparam logic [COUNT_BITS-1:0] LAST = COUNT_BITS'(RESET_CYCLES - 1);

  logic                  meta;
  logic                  synced;
  logic                  closing_meta;
  logic                  closing_synced;
  logic [COUNT_BITS-1:0] count;
  logic                  stretched;

  // synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      synced <= 1'b0;
    end else begin
      meta <= 1'b1;
      synced <= meta;
    end
  end

  // assertion to core_clk
  always_ff @(posedge clk) begin
    closing_meta <= synced;
    closing_synced <= closing_meta;
  end

  // stretch
  always_ff @(posedge clk) begin
    if (!closing_synced) begin
      count <= '0;
      stretched <= 1'b0;
    end else if (!stretched) begin
      count <= count + 1'b1;
      stretched <= (count == LAST);
    end
  end

  assign reset_n = test_mode ? rst_n : stretched;

  // The ready flop and the cross_valid flop load this one on the edge at which stretched falls, so
  // the ports are closed before any logic behind them is cleared.
  assign port_open = test_mode ? rst_n : closing_synced;

endmodule
