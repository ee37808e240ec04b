module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst
);

  logic meta_n;
  logic sync_n;
  logic hold1_n;
  logic hold2_n;
  logic release_n;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // the tester drives resets directly while scan_mode is high
  assign release_n = scan_mode ? rst_in_n : sync_n;

  // two plain flops so that assertion is synchronous and timed too
  always_ff @(posedge clk) begin
    hold1_n <= release_n;
    hold2_n <= hold1_n;
  end

  assign rst = !hold2_n;

endmodule
