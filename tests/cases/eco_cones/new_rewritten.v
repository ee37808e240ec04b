module top(clk, in0, y, z);
  input clk;
  input in0;
  output y;
  output z;
  wire qa;
  wire qb;
  wire qc;
  wire n1;
  DFFHQNx1_ASAP7_75t_R ra (
    .CLK(clk),
    .D(in0),
    .QN(qa)
  );
  DFFHQNx1_ASAP7_75t_R rb (
    .CLK(clk),
    .D(qa),
    .QN(qb)
  );
  NAND2xp5_ASAP7_75t_R g5 (
    .A(qb),
    .B(qa),
    .Y(n1)
  );
  INVx1_ASAP7_75t_R g6 (
    .A(n1),
    .Y(y)
  );
  DFFHQNx1_ASAP7_75t_R rc (
    .CLK(clk),
    .D(qa),
    .QN(qc)
  );
  BUFx2_ASAP7_75t_R g7 (
    .A(qc),
    .Y(z)
  );
endmodule
