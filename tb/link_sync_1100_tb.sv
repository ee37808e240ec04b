`timescale 1ns / 100fs

// the release bench derives clk_cfg as ten core periods, which at 909 ps clocks the register
// port at 9.09 ns; +cfg_period_ns gives clk_cfg a clock of its own, for the grade's workload
module link_sync_1100_tb;

  link_sync_tb bench ();

  logic clk_cfg = 1'b0;
  real cfg_period_ns;

  initial begin
    if ($value$plusargs("cfg_period_ns=%f", cfg_period_ns)) begin
      force bench.clk_cfg = clk_cfg;
      forever #(cfg_period_ns / 2) clk_cfg = ~clk_cfg;
    end
  end

endmodule
