// Path excerpt case

module path_excerpt_case (clk, d, s, q, t);
  input clk;
  input d;
  input s;
  output q;
  output t;
  wire clk_tree, d_1, d_2, r1_q, chain_1, chain_2, chain_3;

  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_tree));

  BUFx2_ASAP7_75t_R d_buffer_1 (.A(d), .Y(d_1));
  BUFx2_ASAP7_75t_R d_buffer_2 (.A(d_1), .Y(d_2));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk_tree), .D(d_2), .QN(r1_q));

  BUFx2_ASAP7_75t_R chain_buffer_1 (.A(r1_q), .Y(chain_1));
  INVx1_ASAP7_75t_R chain_inverter (.A(chain_1), .Y(chain_2));
  BUFx2_ASAP7_75t_R chain_buffer_2 (.A(chain_2), .Y(chain_3));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk_tree), .D(chain_3), .QN(q));

  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk_tree), .D(s), .QN(t));
endmodule
