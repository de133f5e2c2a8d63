// Test case of scripts/cone_twins.py: parity of four registers as a balanced XOR tree
module tiny (clk, a, b, c, d, p);
  input clk, a, b, c, d;
  output p;
  wire qa, qb, qc, qd, qp, n1, n2, n3;
  DFFHQNx1_ASAP7_75t_R \u_lane.data[0]$_DFF_P_  (.CLK(clk), .D(a), .QN(qa));
  DFFHQNx1_ASAP7_75t_R \u_lane.data[1]$_DFF_P_  (.CLK(clk), .D(b), .QN(qb));
  DFFHQNx1_ASAP7_75t_R \u_lane.data[2]$_DFF_P_  (.CLK(clk), .D(c), .QN(qc));
  DFFHQNx1_ASAP7_75t_R \u_lane.data[3]$_DFF_P_  (.CLK(clk), .D(d), .QN(qd));
  DFFHQNx1_ASAP7_75t_R \u_lane.parity$_DFF_P_  (.CLK(clk), .D(n3), .QN(qp));
  INVx1_ASAP7_75t_R out (.A(qp), .Y(p));
  XOR2xp5_ASAP7_75t_R g1 (.A(qa), .B(qb), .Y(n1));
  XOR2xp5_ASAP7_75t_R g2 (.A(qc), .B(qd), .Y(n2));
  XOR2xp5_ASAP7_75t_R g3 (.A(n1), .B(n2), .Y(n3));
endmodule
