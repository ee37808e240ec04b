module lane_reader (
  input  logic        clk_core,
  input  logic        rst,
  input  logic        scan_mode,
  input  logic [23:0] local_time,
  input  logic [23:0] write_pointer,
  input  logic [7:0]  delay,
  input  logic        aligned,
  output logic [6:0]  read_address,
  input  logic [59:0] read_data,
  output logic [63:0] read_word,
  output logic        window_error,
  output logic        crc_error
);

  logic [23:0] distance;
  logic        in_window;
  logic        aligned_read;
  logic        in_window_read;
  logic        read_good;
  logic        read_clock;
  logic [55:0] data;
  logic        crc_bit;
  logic [2:0]  flags;
  logic        word_good;

  // read address, captured by the ram at r0
  assign read_address = local_time[6:0] - delay[6:0];

  // window check on full-width times
  // distance is write_pointer - (local_time - delay) - 1, so the window 1..120 becomes 0..119
  assign distance = write_pointer + {16'd0, delay} + ~local_time;
  assign in_window = (distance[23:7] == '0) && (distance[6:0] < 7'd120);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      aligned_read <= 1'b0;
    end else begin
      aligned_read <= aligned;
    end
  end

  always_ff @(posedge clk_core) begin
    in_window_read <= in_window;
  end

  assign read_good = aligned_read && in_window_read;

  // read register at r1
  clock_gate read_gate (
    .clk        (clk_core),
    .enable     (aligned_read || rst),
    .test_enable(scan_mode),
    .gated_clk  (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (rst) begin
      data <= '0;
      crc_bit <= 1'b0;
    end else begin
      data <= read_data[55:0];
      crc_bit <= read_data[59];
    end
  end

  // valid, arrive and parity are never gated
  always_ff @(posedge clk_core) begin
    if (rst) begin
      flags <= '0;
      word_good <= 1'b0;
      window_error <= 1'b0;
    end else begin
      flags <= read_data[58:56] & {3{read_good}};
      word_good <= read_good;
      window_error <= aligned_read && !in_window_read;
    end
  end

  assign read_word = {4'b0000, crc_bit, flags, data};
  assign crc_error = crc_bit && word_good;

endmodule
