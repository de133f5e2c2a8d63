// Test case of scripts/cone_twins.py: the same parity as a chain, one gate of it an XNOR pair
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
  XOR2xp5_ASAP7_75t_R g1 (.A(qc), .B(qd), .Y(n1));
  XNOR2xp5_ASAP7_75t_R g2 (.A(qb), .B(n1), .Y(n2));
  XNOR2xp5_ASAP7_75t_L g3 (.A(qa), .B(n2), .Y(n3));
endmodule
