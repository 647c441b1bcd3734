// Return link of one shard: candidates south to the egress arbiter and egress credits north, through
// the same number of register stages. Candidate data loads only with a candidate.
module return_link
  import peg_pkg::*;
#(
  parameter int STAGES = 1
)
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       candidate_valid_in,
  input  logic [CROSS_USED_BITS-1:0] candidate_data_in,
  output logic                       candidate_valid_out,
  output logic [CROSS_USED_BITS-1:0] candidate_data_out,
  input  logic                       credit_in,
  output logic                       credit_out
);

  logic [STAGES-1:0]          valid;
  logic [CROSS_USED_BITS-1:0] data [STAGES];
  logic [STAGES-1:0]          credit;

  // register stages
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic                       valid_previous;
    logic [CROSS_USED_BITS-1:0] data_previous;
    logic                       credit_previous;

    if (k == 0) begin : g_first
      assign valid_previous = candidate_valid_in;
      assign data_previous = candidate_data_in;
      assign credit_previous = credit_in;
    end else begin : g_next
      assign valid_previous = valid[k-1];
      assign data_previous = data[k-1];
      assign credit_previous = credit[k-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[k] <= 1'b0;
        credit[k] <= 1'b0;
      end else begin
        valid[k] <= valid_previous;
        credit[k] <= credit_previous;
      end
    end

    always_ff @(posedge clk) begin
      if (valid_previous) begin
        data[k] <= data_previous;
      end
    end
  end

  assign candidate_valid_out = valid[STAGES-1];
  assign candidate_data_out = data[STAGES-1];
  assign credit_out = credit[STAGES-1];

endmodule
