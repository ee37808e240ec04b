module time_base (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [23:0] load_value,
  output logic [23:0] local_time,
  output logic [23:0] local_time_gray
);

  logic [23:0] next_time;

  assign next_time = load ? load_value : local_time + 24'd1;

  // the gray copy is registered from the same next value, so both describe one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      local_time      <= '0;
      local_time_gray <= '0;
    end else begin
      local_time      <= next_time;
      local_time_gray <= next_time ^ (next_time >> 1);
    end
  end

endmodule
