// Two chains of three scan flops, one of which ends on a synchronizer's first stage.
module scan_chain_ends (clk,
    scan_en,
    scan_in,
    scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire first_out;
  wire second_out;
  wire third_out;
  wire fourth_out;
  wire fifth_out;

  SDFHx1_ASAP7_75t_R \u_reset_sync.stage2$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first_out));
  SDFHx1_ASAP7_75t_R \u_status.flag_q$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(first_out), .QN(second_out));
  SDFHx1_ASAP7_75t_R \u_reset_sync.stage1$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(second_out), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_R \u_count.value_q[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(third_out));
  BUFx2_ASAP7_75t_R hold_buffer (.A(third_out), .Y(fourth_out));
  SDFHx1_ASAP7_75t_R \u_count.value_q[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(fourth_out), .QN(fifth_out));
  SDFHx1_ASAP7_75t_R \u_count.value_q[2]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(fifth_out), .QN(scan_out[1]));

endmodule
