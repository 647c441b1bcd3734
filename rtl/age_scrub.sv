// A round lasts 262,144 cycles and visits every address once, in order. Visits go
// into idle slots, and a quote or add of the expected address counts as its visit.
// Address k becomes overdue at cycle 1,024k + 512 of the round, when issue control
// gives it a slot ahead of the queue. An overdue visit is made within a few
// cycles, so there is at most one forced visit per 1,024 cycles and the last
// address is visited before its round ends.
module age_scrub
  import peg_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       running,
  input  logic                       commit,
  output logic                       idle_request,
  output logic                       forced_request,
  output logic [ADDRESS_BITS-1:0]    address
);

  logic [SCRUB_ROUND_BITS-1:0] round_cycle;
  logic [ADDRESS_BITS:0] visits;
  logic lap_done;
  logic [ADDRESS_BITS:0] deadline_position;

  assign lap_done = visits[ADDRESS_BITS];
  assign address = visits[ADDRESS_BITS-1:0];
  assign deadline_position = round_cycle[SCRUB_ROUND_BITS-1:SCRUB_WINDOW_LSB-1];
  assign idle_request = running && !lap_done;
  assign forced_request = running && !lap_done && deadline_position >= {address, 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_cycle <= '0;
      visits <= '0;
    end else if (running) begin
      round_cycle <= round_cycle + 1'b1;
      if (round_cycle == '1) begin
        visits <= '0;
      end else begin
        visits <= visits + (ADDRESS_BITS + 1)'(commit);
      end
    end
  end

endmodule
