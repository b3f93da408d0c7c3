// A clock buffer and a data buffer, each driving a flop over a resistive
// wire that slew_bad.spef describes, for the slew check's bad case.
module slew_bad (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_far;
  wire d_far;
  wire q_flop;
  BUFx2_ASAP7_75t_R u_clock (.A(clk), .Y(clk_far));
  BUFx2_ASAP7_75t_R u_data (.A(d), .Y(d_far));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk_far), .D(d_far), .QN(q_flop));
  BUFx2_ASAP7_75t_R u_out (.A(q_flop), .Y(q));
endmodule
