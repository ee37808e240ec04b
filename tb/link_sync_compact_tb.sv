`timescale 1ns / 100fs

// the release bench is written in 1 ps, where a simulator rounds its 454.5 ps half period to 455 ps and runs
// the core at 910 ps against a clk_cfg of 9,090 ps, so this top drives all four clocks of the bench in 100 fs
// and counts clk_cfg from the core edges
module link_sync_compact_tb;

  // a shift no request uses, which holds the bench's own receive clocks for longer than its watchdog
  localparam real PARKED = 1.0e6;

  link_sync_tb bench ();

  real  period_ns = 1.0;
  real  cfg_period_ns;
  bit   cfg_own;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_rxa = 1'b0;
  logic clk_rxb = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    cfg_own = $value$plusargs("cfg_period_ns=%f", cfg_period_ns);
    force bench.clk_core = clk_core;
    force bench.clk_cfg = clk_cfg;

    // each receive process of the bench takes this shift on its first falling edge and then sleeps, so the
    // shift, slip and stop requests of the tests reach only the processes below
    bench.rx_shift[0] = PARKED;
    bench.rx_shift[1] = PARKED;

    fork
      run_core_clock();
      run_cfg_clock();
      run_rx_clock(0);
      run_rx_clock(1);
    join_none
  end

  // core, and clk_cfg on every tenth core edge
  task automatic run_core_clock();
    int edges = 0;
    forever begin
      #(period_ns / 2);
      clk_core = ~clk_core;
      edges++;
      if (!cfg_own && edges % bench.CFG_RATIO == 0)
        clk_cfg = ~clk_cfg;
    end
  endtask

  task automatic run_cfg_clock();
    if (cfg_own)
      forever #(cfg_period_ns / 2) clk_cfg = ~clk_cfg;
  endtask

  // receive clocks, from the first edge of the bench's own
  task automatic run_rx_clock(int group);
    real extra;
    if (group == 0) begin
      @(posedge bench.clk_rxa);
      clk_rxa = 1'b1;
      force bench.clk_rxa = clk_rxa;
    end else begin
      @(posedge bench.clk_rxb);
      clk_rxb = 1'b1;
      force bench.clk_rxb = clk_rxb;
    end
    forever begin
      if (group == 0)
        clk_rxa = 1'b1;
      else
        clk_rxb = 1'b1;
      #(period_ns / 2);
      if (group == 0)
        clk_rxa = 1'b0;
      else
        clk_rxb = 1'b0;
      extra = bench.rx_shift[group];
      if (extra == PARKED)
        extra = 0.0;
      else
        bench.rx_shift[group] = 0.0;
      #(period_ns / 2 + extra * period_ns);

      if (bench.rx_slip[group] > 0)
        #(period_ns);
      if (bench.rx_slip[group] < 0) begin
        if (group == 0)
          clk_rxa = 1'b1;
        else
          clk_rxb = 1'b1;
        #(period_ns / 4);
        if (group == 0)
          clk_rxa = 1'b0;
        else
          clk_rxb = 1'b0;
        #(period_ns / 4);
      end
      bench.rx_slip[group] = 0;
      while (bench.rx_stopped[group])
        #(period_ns);
    end
  endtask

endmodule
