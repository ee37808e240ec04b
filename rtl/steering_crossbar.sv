module steering_crossbar #(
  parameter int LANES = 16,
  parameter int SELECT_WIDTH = $clog2(LANES)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_mode,
  input  logic [64*LANES-1:0]           read_word,
  input  logic [SELECT_WIDTH*LANES-1:0] select,
  input  logic [LANES-1:0]              lane_enable,
  output logic [LANES-1:0]              slot_arrive,
  output logic [LANES-1:0]              slot_parity,
  output logic [64*LANES-1:0]           east_data,
  output logic [LANES-1:0]              east_valid
);

  for (genvar slot = 0; slot < LANES; slot++) begin : slots
    logic [SELECT_WIDTH-1:0] source;
    logic [59:0]             source_word;
    logic                    slot_enable;
    logic                    slot_clock;
    logic [56:0]             slot_data;
    logic [2:0]              slot_flags;
    logic [56:0]             east_bits;
    logic [2:0]              east_flags;

    assign source      = select[SELECT_WIDTH*slot +: SELECT_WIDTH];
    assign source_word = read_word[64*source +: 60];
    assign slot_enable = lane_enable[source];

    // slot register, data bits gated by the enable of the lane that feeds it
    clock_gate gate (
      .clk        (clk),
      .enable     (slot_enable || rst),
      .test_enable(scan_mode),
      .gated_clk  (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (rst) begin
        slot_data <= '0;
      end else begin
        slot_data <= {source_word[59], source_word[55:0]};
      end
    end

    // valid, arrive and parity are never gated
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_flags <= '0;
      end else begin
        slot_flags <= source_word[58:56] & {3{slot_enable}};
      end
    end

    assign slot_arrive[slot] = slot_flags[1];
    assign slot_parity[slot] = slot_flags[2];

    // east output register
    always_ff @(posedge clk) begin
      if (rst) begin
        east_bits  <= '0;
        east_flags <= '0;
      end else begin
        east_bits  <= slot_data;
        east_flags <= slot_flags;
      end
    end

    assign east_data[64*slot +: 64] = {4'd0, east_bits[56], east_flags, east_bits[55:0]};
    assign east_valid[slot]         = east_flags[0];
  end

endmodule
