// The reset is taken through two flops with an asynchronous clear and then held for RESET_CYCLES
// more cycles by a synchronous counter, so the internal reset outlasts every credit loop however
// short the pulse on rst_n. In test_mode rst_n drives the internal reset directly, so that scan
// controls it.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n,
  output logic early_reset_n
);

  localparam int RESET_CYCLES = 16;
  localparam int COUNT_BITS = 4;
  localparam logic [COUNT_BITS-1:0] LAST = COUNT_BITS'(RESET_CYCLES - 1);

  logic                  meta;
  logic                  synced;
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

  // stretch
  always_ff @(posedge clk) begin
    if (!synced) begin
      count <= '0;
      stretched <= 1'b0;
    end else if (!stretched) begin
      count <= count + 1'b1;
      stretched <= (count == LAST);
    end
  end

  assign reset_n = test_mode ? rst_n : stretched;

  // The port handshakes are gated with this one, which falls with rst_n itself. The stretched
  // reset acts only at the next edge, and a transfer on that edge would be taken by logic that is
  // about to be cleared.
  assign early_reset_n = test_mode ? rst_n : synced;

endmodule
