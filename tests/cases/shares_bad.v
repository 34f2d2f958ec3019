// Block with too many SLVT cells and too few flops behind a clock gate that can close.
module shares_bad (clk,
    enable,
    d,
    q);
  input clk;
  input enable;
  input [2:0] d;
  output [2:0] q;

  wire gated_clock;
  wire open_clock;
  wire tied_high;
  wire buffered_clock;
  wire [2:0] state;

  ICGx1_ASAP7_75t_R gate_enabled (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clock));
  TIEHIx1_ASAP7_75t_R tie_high (.H(tied_high));
  ICGx1_ASAP7_75t_SL gate_tied (.CLK(clk), .ENA(tied_high), .SE(1'b0), .GCLK(open_clock));
  BUFx2_ASAP7_75t_SL clock_buffer (.A(clk), .Y(buffered_clock));

  DFFHQNx1_ASAP7_75t_R \value_q[0]  (.CLK(gated_clock), .D(d[0]), .QN(state[0]));
  DFFHQNx1_ASAP7_75t_R \value_q[1]  (.CLK(open_clock), .D(d[1]), .QN(state[1]));
  DFFHQNx1_ASAP7_75t_R \value_q[2]  (.CLK(buffered_clock), .D(d[2]), .QN(state[2]));

  INVx1_ASAP7_75t_SL out_0 (.A(state[0]), .Y(q[0]));
  INVx1_ASAP7_75t_SL out_1 (.A(state[1]), .Y(q[1]));
  INVx1_ASAP7_75t_L out_2 (.A(state[2]), .Y(q[2]));

endmodule
