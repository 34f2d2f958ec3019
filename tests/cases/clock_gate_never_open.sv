// Clock gate that never opens, so the registers behind it keep their unknown start values.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = 1'b0;

endmodule
