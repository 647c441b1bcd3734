// Clock select between the functional and the scan clock
module clock_mux (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk
);

  assign clk = test_mode ? scan_clk : core_clk;

endmodule
