// We keep one EGRESS_DEPTH-entry buffer per shard and move one candidate per cycle, picked round
// robin between the shards, into a two-register output skid, and every entry that leaves returns a
// credit to its shard. The arbiter stops while the spare register is full, so cross_ready reaches
// only the output register's load and the spare valid bit. It cannot go through a flop first,
// because the output must hold its word until exactly the edge of the transfer.
module egress_arbiter
  import peg_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   port_open,
  input  logic [SHARDS-1:0]                      candidate_valid,
  input  logic [SHARDS-1:0][CROSS_USED_BITS-1:0] candidate_data,
  output logic [SHARDS-1:0]                      credit,
  output logic                                   cross_valid,
  output logic [CROSS_USED_BITS-1:0]             cross_data,
  input  logic                                   cross_ready
);

  // counts 0 to EGRESS_DEPTH
  localparam int INDEX_BITS = 3;
  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(EGRESS_DEPTH - 1);

  logic [CROSS_USED_BITS-1:0] entry [SHARDS][EGRESS_DEPTH];
  logic [INDEX_BITS-1:0]      write_index [SHARDS];
  logic [INDEX_BITS-1:0]      read_index [SHARDS];
  logic [INDEX_BITS-1:0]      count [SHARDS];
  logic [SHARDS-1:0]          filled;
  logic [CROSS_USED_BITS-1:0] head [SHARDS];
  logic [2:0]                 last_grant;
  logic [2:0]                 grant;
  logic                       grant_valid;
  logic                       fire;
  logic [CROSS_USED_BITS-1:0] picked;
  logic                       spare_valid;
  logic [CROSS_USED_BITS-1:0] spare_data;
  logic                       output_load;
  logic                       output_new;

  // shard buffers
  for (genvar s = 0; s < SHARDS; s++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (candidate_valid[s]) begin
        entry[s][write_index[s]] <= candidate_data[s];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index[s] <= '0;
        read_index[s] <= '0;
        count[s] <= '0;
      end else begin
        if (candidate_valid[s]) begin
          write_index[s] <= (write_index[s] == LAST) ? '0 : write_index[s] + 1'b1;
        end
        if (credit[s]) begin
          read_index[s] <= (read_index[s] == LAST) ? '0 : read_index[s] + 1'b1;
        end
        count[s] <= count[s] + INDEX_BITS'(candidate_valid[s]) - INDEX_BITS'(credit[s]);
      end
    end

    assign filled[s] = (count[s] != '0);
    assign head[s] = entry[s][read_index[s]];
  end

  // round robin, starting after the last grant
  always_comb begin
    grant_valid = 1'b0;
    grant = last_grant;
    for (int k = SHARDS; k >= 1; k--) begin
      logic [2:0] index;
      index = last_grant + 3'(k);
      if (filled[index]) begin
        grant_valid = 1'b1;
        grant = index;
      end
    end
  end

  assign fire = grant_valid & ~spare_valid;
  assign picked = head[grant];

  always_comb begin
    for (int s = 0; s < SHARDS; s++) begin
      credit[s] = fire & (grant == s[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else if (fire) begin
      last_grant <= grant;
    end
  end

  // output skid
  assign output_load = cross_ready | ~cross_valid;
  assign output_new = output_load & (spare_valid | fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!port_open) begin
        cross_valid <= 1'b0;
      end else if (output_load) begin
        cross_valid <= spare_valid | fire;
      end
      spare_valid <= (spare_valid | fire) & ~output_load;
    end
  end

  always_ff @(posedge clk) begin
    if (output_new) begin
      cross_data <= spare_valid ? spare_data : picked;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      spare_data <= picked;
    end
  end

endmodule
