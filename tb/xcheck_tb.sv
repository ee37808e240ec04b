`timescale 1ns / 1ps

module xcheck_tb;

  localparam int LANES = 16;
  localparam int GROUP_LANES = LANES / 2;

  logic clk_core = 1'b0;
  logic clk_rxa = 1'b0;
  logic clk_rxb = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rxa_n = 1'b0;
  logic rst_rxb_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic [64*GROUP_LANES-1:0] rxa_word = '0;
  logic [GROUP_LANES-1:0]    rxa_valid = '0;
  logic [64*GROUP_LANES-1:0] rxb_word = '0;
  logic [GROUP_LANES-1:0]    rxb_valid = '0;
  logic [64*LANES-1:0]       east_data;
  logic [LANES-1:0]          east_valid;
  logic                      east_release;
  logic [15:0]               east_done = '0;
  logic                      tx_arrive;
  logic                      tx_parity;
  logic                      cfg_req = 1'b0;
  logic                      cfg_write = 1'b0;
  logic [11:0]               cfg_addr = '0;
  logic [31:0]               cfg_wdata = '0;
  logic                      cfg_ack;
  logic [31:0]               cfg_rdata;
  logic                      dma_breq;
  logic                      dma_sreq;
  logic                      dma_lsreq;
  logic                      dma_clr = 1'b0;
  logic                      scan_en = 1'b0;
  logic                      scan_mode = 1'b0;
  logic [15:0]               scan_in = '0;
  logic [15:0]               scan_out;

  link_sync dut (
    .clk_core    (clk_core),
    .clk_rxa     (clk_rxa),
    .clk_rxb     (clk_rxb),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_rxa_n   (rst_rxa_n),
    .rst_rxb_n   (rst_rxb_n),
    .rst_cfg_n   (rst_cfg_n),
    .rxa_word    (rxa_word),
    .rxa_valid   (rxa_valid),
    .rxb_word    (rxb_word),
    .rxb_valid   (rxb_valid),
    .east_data   (east_data),
    .east_valid  (east_valid),
    .east_release(east_release),
    .east_done   (east_done),
    .tx_arrive   (tx_arrive),
    .tx_parity   (tx_parity),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .dma_breq    (dma_breq),
    .dma_sreq    (dma_sreq),
    .dma_lsreq   (dma_lsreq),
    .dma_clr     (dma_clr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int  errors = 0;
  bit  checking = 1'b0;
  int  cycle = 0;
  logic [31:0] random_state = 32'h2468_ACE1;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always #0.5 clk_core = ~clk_core;
  always #5.0 clk_cfg = ~clk_cfg;

  initial begin
    #0.27;
    forever #0.5 clk_rxa = ~clk_rxa;
  end

  initial begin
    #0.71;
    forever #0.5 clk_rxb = ~clk_rxb;
  end

  // known but busy lane words, with every lane left disabled
  always @(posedge clk_rxa)
    for (int lane = 0; lane < GROUP_LANES; lane++) begin
      rxa_word[64*lane +: 64] <= {next_random(), next_random()};
      rxa_valid[lane] <= next_random() % 4 != 0;
    end

  always @(posedge clk_rxb)
    for (int lane = 0; lane < GROUP_LANES; lane++) begin
      rxb_word[64*lane +: 64] <= {next_random(), next_random()};
      rxb_valid[lane] <= next_random() % 4 != 0;
    end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (checking) begin
      if ($isunknown(east_valid))
        report($sformatf("east_valid %b", east_valid));
      if ($isunknown(east_release))
        report("east_release unknown");
      if ($isunknown(tx_arrive) || $isunknown(tx_parity))
        report($sformatf("tx_arrive %b tx_parity %b", tx_arrive, tx_parity));
      if ($isunknown(scan_out))
        report($sformatf("scan_out %b", scan_out));
      for (int slot = 0; slot < LANES; slot++)
        if ($isunknown(east_data[64*slot+56 +: 3]))
          report($sformatf("slot %0d flags %b", slot, east_data[64*slot+56 +: 3]));
    end
  end

  always @(posedge clk_cfg)
    if (checking) begin
      if ($isunknown(cfg_ack))
        report("cfg_ack unknown");
      if ($isunknown({dma_breq, dma_sreq, dma_lsreq}))
        report($sformatf("DMA requests %b", {dma_breq, dma_sreq, dma_lsreq}));
      if (cfg_ack === 1'b0 && $isunknown(cfg_rdata))
        report("cfg_rdata unknown while cfg_ack is low");
    end

  task automatic report(string message);
    errors++;
    if (errors <= 10)
      $error("t=%0t %s", $time, message);
  endtask

  task automatic access(bit write, logic [11:0] addr, logic [31:0] data);
    int waited = 0;
    @(posedge clk_cfg);
    #1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    while (cfg_ack !== 1'b1 && waited < 40) begin
      @(posedge clk_cfg);
      #1;
      waited++;
    end
    if (cfg_ack !== 1'b1)
      report($sformatf("no acknowledge for %h", addr));
    else if (!write && $isunknown(cfg_rdata))
      report($sformatf("read of %h returns %h", addr, cfg_rdata));
    cfg_req = 1'b0;
    repeat (4) @(posedge clk_cfg);
  endtask

  initial begin
    // resets act on every clock before anything is judged
    #80;
    checking = 1'b1;
    #23.3 rst_rxa_n = 1'b1;
    #7.1 rst_rxb_n = 1'b1;
    #11.9 rst_cfg_n = 1'b1;
    #3.7 rst_core_n = 1'b1;

    repeat (200) @(posedge clk_core);
    access(1'b0, 12'h000, 32'h0);
    access(1'b0, 12'h006, 32'h0);
    access(1'b0, 12'h060, 32'h0);
    access(1'b1, 12'h100, 32'h0001_0000);
    access(1'b1, 12'h014, 32'h0);
    access(1'b1, 12'h010, 32'h1);
    access(1'b0, 12'h011, 32'h0);
    @(posedge clk_core);
    #0.1 east_done = 16'h0001;
    @(posedge clk_core);
    #0.1 east_done = 16'h0000;
    repeat (20) @(posedge clk_core);
    access(1'b0, 12'h019, 32'h0);
    access(1'b1, 12'h010, 32'h2);
    repeat (300) @(posedge clk_core);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL (%0d)", errors);
    $finish;
  end

endmodule
