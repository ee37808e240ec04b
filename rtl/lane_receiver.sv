module lane_receiver (
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic [63:0] rx_word,
  input  logic        rx_valid,
  input  logic [23:0] rx_time,
  input  logic [7:0]  load_number,
  input  logic        time_stable,
  input  logic        arm,
  output logic [6:0]  write_address,
  output logic [59:0] write_word,
  output logic        result_toggle,
  output logic [7:0]  result_latency,
  output logic [7:0]  result_number
);

  logic [63:0] word;
  logic        taken;
  logic [4:0]  syndrome;
  logic [23:0] latency;
  logic [58:0] stored;
  logic        stored_taken;
  logic [4:0]  stored_syndrome;
  logic [7:0]  latency_low;
  logic        latency_high;
  logic        good;
  logic        training;
  logic        armed;
  logic        measure;

  // crc-5, x^5 + x^2 + 1, preset to ones, bit 58 first
  function automatic logic [4:0] crc5(input logic [58:0] bits);
    logic [4:0] state;
    state = 5'b11111;
    for (int i = 58; i >= 0; i--) begin
      state = {state[3:0], 1'b0} ^ ((state[4] ^ bits[i]) ? 5'b00101 : 5'b00000);
    end
    return state;
  endfunction

  // input register at the pins
  always_ff @(posedge clk_rx) begin
    word <= rx_word;
  end

  always_ff @(posedge clk_rx) begin
    if (rst_rx) begin
      taken <= 1'b0;
    end else begin
      taken <= rx_valid;
    end
  end

  // header check
  assign syndrome = crc5(word[58:0]) ^ word[63:59];

  // latency r - T, with r the write address taken at the same edge
  assign latency = rx_time - word[23:0];

  // write register
  always_ff @(posedge clk_rx) begin
    stored <= word[58:0];
    stored_taken <= taken;
    stored_syndrome <= syndrome;
    write_address <= rx_time[6:0];
    latency_low <= latency[7:0];
    latency_high <= (latency[23:8] != '0);
  end

  // stored word, decided after the write register so that the crc tree has a cycle of its own
  assign good = stored_taken && (stored_syndrome == '0);
  assign training = good && !stored[56] && stored[57];

  assign write_word[55:0] = stored[55:0];
  assign write_word[56] = good && stored[56];
  assign write_word[57] = good && stored[56] && stored[57];
  assign write_word[58] = stored_taken && stored[58];
  assign write_word[59] = stored_taken && !good;

  // first good training word after a request
  assign measure = armed && training && time_stable;

  always_ff @(posedge clk_rx) begin
    if (rst_rx) begin
      armed <= 1'b0;
    end else begin
      armed <= (armed && !measure) || arm;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (rst_rx) begin
      result_toggle <= 1'b0;
    end else if (measure) begin
      result_toggle <= !result_toggle;
    end
  end

  // held for the core until the next request, which waits for this result to be taken
  always_ff @(posedge clk_rx) begin
    if (measure) begin
      result_latency <= latency_high ? 8'd255 : latency_low;
      result_number <= load_number;
    end
  end

endmodule
