module lane_buffer (
  input  logic        clk_rx,
  input  logic [6:0]  write_address,
  input  logic [59:0] write_word,
  input  logic        clk_core,
  input  logic [6:0]  read_address,
  output logic [59:0] read_word
);

  logic [3:0] unused_bits;

  // every receive cycle is written, whole words only
  lane_buffer_ram ram (
    .write_clock  (clk_rx),
    .write_enable (1'b1),
    .write_address(write_address),
    .write_data   ({4'b0000, write_word}),
    .write_mask   ({64{1'b1}}),
    .read_clock   (clk_core),
    .read_enable  (1'b1),
    .read_address (read_address),
    .read_data    ({unused_bits, read_word})
  );

endmodule
