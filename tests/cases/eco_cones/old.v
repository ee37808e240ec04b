module top(clk, in0, y, z);
  input clk;
  input in0;
  output y;
  output z;
  wire qa;
  wire qb;
  wire low;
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
  AND2x2_ASAP7_75t_R g1 (
    .A(qa),
    .B(qb),
    .Y(y)
  );
  TIELOx1_ASAP7_75t_R t0 (
    .L(low)
  );
  BUFx2_ASAP7_75t_R b0 (
    .A(low),
    .Y(z)
  );
endmodule
