module scan_demo (clk,
    scan_en,
    scan_mode,
    data_in,
    scan_in,
    scan_out,
    data_out);
 input clk;
 input scan_en;
 input scan_mode;
 input data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output data_out;

 wire clk_leaf;
 wire spare_east_low_0;
 wire clk_gated;
 wire enable_low;
 wire in_0;
 wire a_qn;
 wire b_qn;
 wire b_delayed;
 wire c_qn;
 wire d_qn;
 wire e_qn;
 wire [31:0] ram_data;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_leaf));
 TIELOx1_ASAP7_75t_R tie_low (.L(enable_low));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_leaf),
    .ENA(enable_low),
    .SE(scan_mode),
    .GCLK(clk_gated));
 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(in_0));
 SDFHx1_ASAP7_75t_R \chain_a.reg[0]$_DFF_P_  (.CLK(clk_leaf),
    .D(data_in),
    .SE(scan_en),
    .SI(in_0),
    .QN(a_qn));
 SDFHx1_ASAP7_75t_R \chain_a.reg[1]$_DFF_P_  (.CLK(clk_leaf),
    .D(a_qn),
    .SE(scan_en),
    .SI(a_qn),
    .QN(b_qn));
 HB1xp67_ASAP7_75t_R hold12 (.A(b_qn),
    .Y(b_delayed));
 SDFHx1_ASAP7_75t_L \chain_a.reg[2]$_DFF_P_  (.CLK(clk_leaf),
    .D(b_qn),
    .SE(scan_en),
    .SI(b_delayed),
    .QN(c_qn));
 INVx1_ASAP7_75t_R output0 (.A(c_qn),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \chain_b.reg[0]$_DFF_P_  (.CLK(clk_gated),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(d_qn));
 SDFHx1_ASAP7_75t_SL \chain_b.reg[1]$_DFF_P_  (.CLK(clk_gated),
    .D(ram_data[0]),
    .SE(scan_en),
    .SI(d_qn),
    .QN(e_qn));
 fakeram7_256x32 ram (.clk(clk_leaf),
    .ce_in(data_in),
    .we_in(enable_low),
    .addr_in({enable_low, enable_low, enable_low, enable_low, enable_low, enable_low, enable_low, data_in}),
    .wd_in(),
    .rd_out(ram_data));
 assign scan_out[1] = e_qn;
 assign data_out = c_qn;
 TIELOx1_ASAP7_75t_R spare_east_tie_0 (.L(spare_east_low_0));
 SDFHx1_ASAP7_75t_R spare_east_flop_0 (.CLK(clk_leaf),
    .D(data_in),
    .SE(spare_east_low_0),
    .SI(spare_east_low_0),
    .QN());
endmodule
