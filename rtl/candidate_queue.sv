// Every quote or add, and every scrub visit that finds a place free, holds one
// place from issue until its cross stage, where the place either takes the
// candidate or is freed. Candidates leave in order, one per egress credit, so a
// stopped cross port fills the places and then stops issue without losing any.
module candidate_queue
  import peg_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          reserve,
  input  logic                          free_place,
  input  logic                          push,
  input  logic [CANDIDATE_BITS-1:0]     candidate,
  input  logic                          egress_credit,
  output logic                          place_free,
  output logic                          xc_valid,
  output logic [CROSS_BITS-1:0]         xc_data
);

  localparam int POINTER_BITS = $clog2(CANDIDATE_PLACES);
  localparam int COUNT_BITS = POINTER_BITS + 1;
  localparam int CREDIT_BITS = $clog2(EGRESS_DEPTH + 1);

  logic [COUNT_BITS-1:0] places_used;
  logic [COUNT_BITS-1:0] stored;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [CREDIT_BITS-1:0] credits;
  logic reserved;
  logic send;

  // A reservation is counted one cycle after issue, to keep the counter out of
  // the issue decision, and place_free includes it meanwhile.
  assign place_free = places_used + COUNT_BITS'(reserved) < COUNT_BITS'(CANDIDATE_PLACES);
  assign send = stored != '0 && credits != '0;

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 1'b0;
      places_used <= '0;
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      credits <= CREDIT_BITS'(EGRESS_DEPTH);
      xc_valid <= 1'b0;
    end else begin
      reserved <= reserve;
      places_used <= places_used + COUNT_BITS'(reserved) - COUNT_BITS'(free_place) - COUNT_BITS'(send);
      stored <= stored + COUNT_BITS'(push) - COUNT_BITS'(send);
      credits <= credits + CREDIT_BITS'(egress_credit) - CREDIT_BITS'(send);
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= read_pointer + 1'b1;
      end
      xc_valid <= send;
    end
  end

  // storage and cross register
  logic [CANDIDATE_BITS-1:0] storage [CANDIDATE_PLACES];
  logic [CANDIDATE_BITS-1:0] xc_word;

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= candidate;
    end
    if (send) begin
      xc_word <= storage[read_pointer];
    end
  end

  assign xc_data = CROSS_BITS'(xc_word);

endmodule
