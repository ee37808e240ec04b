module top(clk, in0, y, z);
  input clk;
  input in0;
  output y;
  output z;
  wire qa;
  wire qb;
  wire qd;
  wire n2;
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
  AND2x2_ASAP7_75t_R g8 (
    .A(qb),
    .B(qa),
    .Y(y)
  );
  AND2x2_ASAP7_75t_R g9 (
    .A(qa),
    .B(qb),
    .Y(n2)
  );
  DFFHQNx1_ASAP7_75t_R rd (
    .CLK(clk),
    .D(n2),
    .QN(qd)
  );
  BUFx2_ASAP7_75t_R g10 (
    .A(qd),
    .Y(z)
  );
endmodule
