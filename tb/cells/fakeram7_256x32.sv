module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int i = 0; i < 256; i++)
          memory[i] <= 'x;
      end else if (we_in) begin
        // the kit model ORs a write into the old word; sign-off corrects that, so a write replaces it here
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
