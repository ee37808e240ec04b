module latency_queue #(
  parameter int LANES = 16
) (
  input  logic               clk_core,
  input  logic               rst_core_cfg,
  input  logic               scan_mode,
  input  logic [LANES-1:0]   result_ready,
  input  logic [8*LANES-1:0] result_latency,
  input  logic [8*LANES-1:0] result_number,
  input  logic [8*LANES-1:0] target,
  output logic [LANES-1:0]   result_taken,

  input  logic               clk_cfg,
  input  logic               rst_cfg,
  input  logic               local_access,
  input  logic               local_write,
  input  logic [3:0]         local_address,
  input  logic [31:0]        local_wdata,
  output logic [31:0]        local_rdata,
  output logic               dma_breq,
  output logic               dma_sreq,
  output logic               dma_lsreq,
  input  logic               dma_clr
);

  localparam int DEPTH = 16;

  logic [LANES-1:0] first_waiting;
  logic             pick;
  logic             taken_valid;
  logic [7:0]       chosen_latency;
  logic [7:0]       chosen_number;
  logic [7:0]       chosen_target;
  logic [3:0]       chosen_lane;
  logic [8:0]       difference;
  logic             out_of_range;
  logic [28:0]      result_fields;
  logic             word_valid;
  logic [28:0]      word;

  logic [4:0]       write_pointer;
  logic [4:0]       write_pointer_next;
  logic [4:0]       write_pointer_gray;
  logic [4:0]       read_gray_seen;
  logic [4:0]       read_pointer_seen;
  logic             core_full;
  logic [28:0]      entry [DEPTH];
  logic [28:0]      oldest;

  logic [4:0]       read_pointer;
  logic [4:0]       read_pointer_next;
  logic [4:0]       read_pointer_gray;
  logic [4:0]       write_gray_seen;
  logic [4:0]       write_pointer_seen;
  logic [4:0]       entries;
  logic             empty;
  logic             read_data;
  logic             write_status;
  logic             write_control;
  logic             read_empty;
  logic [1:0]       burst_code;
  logic [4:0]       burst_words;
  logic [11:0]      words_left;
  logic             request_high;
  logic             raise_burst;
  logic             raise_single;
  logic             raise_last;
  logic             unused_wdata;

  // lane arbiter, lowest waiting lane first
  assign first_waiting = result_ready & (~result_ready + LANES'(1));
  assign pick          = (result_ready != '0) && !taken_valid && !word_valid && !core_full;

  always_ff @(posedge clk_core) begin
    if (rst_core_cfg) begin
      result_taken <= '0;
      taken_valid  <= 1'b0;
    end else begin
      result_taken <= pick ? first_waiting : '0;
      taken_valid  <= pick;
    end
  end

  // result word of the lane taken
  always_comb begin
    chosen_latency = '0;
    chosen_number  = '0;
    chosen_target  = '0;
    chosen_lane    = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_taken[lane]) begin
        chosen_latency = chosen_latency | result_latency[8*lane +: 8];
        chosen_number  = chosen_number | result_number[8*lane +: 8];
        chosen_target  = chosen_target | target[8*lane +: 8];
        chosen_lane    = chosen_lane | 4'(lane);
      end
    end
  end

  assign difference   = {1'b0, chosen_target} - {1'b0, chosen_latency};
  assign out_of_range = difference[8] || (difference[7:0] < 8'd12) || (difference[7:0] > 8'd116);
  assign result_fields = {chosen_number, out_of_range, chosen_lane, chosen_latency, difference[7:0]};

  always_ff @(posedge clk_core) begin
    if (rst_core_cfg) begin
      word_valid <= 1'b0;
      word       <= '0;
    end else begin
      word_valid <= taken_valid;
      if (taken_valid) begin
        word <= result_fields;
      end
    end
  end

  // fifo write side
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge clk_core) begin
    if (rst_core_cfg) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else if (word_valid) begin
      write_pointer      <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : storage
    logic        entry_clock;
    logic [28:0] stored;

    clock_gate gate (
      .clk        (clk_core),
      .enable     ((word_valid && (write_pointer[3:0] == 4'(index))) || rst_core_cfg),
      .test_enable(scan_mode),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (rst_core_cfg) begin
        stored <= '0;
      end else begin
        stored <= word;
      end
    end

    assign entry[index] = stored;
  end

  sync_cell #(.WIDTH(5)) read_pointer_sync (
    .clk(clk_core),
    .rst(rst_core_cfg),
    .d  (read_pointer_gray),
    .q  (read_gray_seen)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      read_pointer_seen[i] = ^(read_gray_seen >> i);
    end
  end

  assign core_full = (write_pointer[4] != read_pointer_seen[4]) && (write_pointer[3:0] == read_pointer_seen[3:0]);

  // fifo read side
  sync_cell #(.WIDTH(5)) write_pointer_sync (
    .clk(clk_cfg),
    .rst(rst_cfg),
    .d  (write_pointer_gray),
    .q  (write_gray_seen)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      write_pointer_seen[i] = ^(write_gray_seen >> i);
    end
  end

  assign entries           = write_pointer_seen - read_pointer;
  assign empty             = (entries == '0);
  assign read_pointer_next = read_pointer + 5'd1;

  // register access, bit 21 of a result word is always one and bits 23:22 zero
  assign oldest        = entry[read_pointer[3:0]];
  assign unused_wdata  = ^{local_wdata[31:28], local_wdata[15:9], local_wdata[7:2]};
  assign read_data     = local_access && !local_write && (local_address == 4'h0);
  assign write_status  = local_access && local_write && (local_address == 4'h1);
  assign write_control = local_access && local_write && (local_address == 4'h2);

  always_comb begin
    case (local_address)
      4'h0:    local_rdata = empty ? '0 : {oldest[28:21], 2'b00, 1'b1, oldest[20:0]};
      4'h1:    local_rdata = {23'd0, read_empty, 3'd0, entries};
      4'h2:    local_rdata = {(words_left != '0), 3'd0, words_left, 14'd0, burst_code};
      default: local_rdata = '0;
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else if (read_data && !empty) begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      read_empty <= 1'b0;
    end else if (read_data && empty) begin
      read_empty <= 1'b1;
    end else if (write_status && local_wdata[8]) begin
      read_empty <= 1'b0;
    end
  end

  // transfer control
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      burst_code <= '0;
      words_left <= '0;
    end else if (write_control) begin
      burst_code <= local_wdata[1:0];
      words_left <= local_wdata[27:16];
    end else if (read_data && !empty && (words_left != '0)) begin
      words_left <= words_left - 12'd1;
    end
  end

  // dma requests
  always_comb begin
    case (burst_code)
      2'd0:    burst_words = 5'd1;
      2'd1:    burst_words = 5'd4;
      2'd2:    burst_words = 5'd8;
      default: burst_words = 5'd16;
    endcase
  end

  assign request_high = dma_breq || dma_sreq || dma_lsreq;
  assign raise_burst  = (words_left > 12'(burst_words)) && (entries >= burst_words);
  assign raise_single = (words_left > 12'd1) && (words_left <= 12'(burst_words)) && !empty;
  assign raise_last   = (words_left == 12'd1) && !empty;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg || write_control) begin
      dma_breq  <= 1'b0;
      dma_sreq  <= 1'b0;
      dma_lsreq <= 1'b0;
    end else if (request_high) begin
      dma_breq  <= dma_breq && !dma_clr;
      dma_sreq  <= dma_sreq && !dma_clr;
      dma_lsreq <= dma_lsreq && !dma_clr;
    end else if (!dma_clr) begin
      dma_breq  <= raise_burst;
      dma_sreq  <= raise_single;
      dma_lsreq <= raise_last;
    end
  end

endmodule
