module rx_time_base (
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic [23:0] local_time_gray,
  input  logic        load_request,
  input  logic [7:0]  request_number,
  output logic        load_acknowledge,
  output logic [23:0] rx_time,
  output logic [7:0]  load_number,
  output logic        time_stable,
  output logic [23:0] write_pointer_gray
);

  logic [23:0] time_gray;
  logic [23:0] sample;
  logic [23:0] previous_sample;
  logic        step;
  logic        request;
  logic        load;
  logic        time_valid;

  // never reset, so that no reset can put a false time into rx_time
  sync_cell #(.WIDTH(24)) time_sync (
    .clk(clk_rx),
    .rst(1'b0),
    .d  (local_time_gray),
    .q  (time_gray)
  );

  // gray to binary as a log-depth prefix, since a plain xor chain is 23 gates deep
  always_comb begin
    sample = time_gray;
    for (int span = 1; span < 24; span = span * 2) begin
      sample = sample ^ (sample >> span);
    end
  end

  // a sample taken during a change is never loaded
  always_ff @(posedge clk_rx) begin
    previous_sample <= sample;
  end

  assign step = (sample == previous_sample + 24'd1);

  // load request from the core
  sync_cell #(.WIDTH(1)) request_sync (
    .clk(clk_rx),
    .rst(rst_rx),
    .d  (load_request),
    .q  (request)
  );

  assign load = (request != load_acknowledge) && step;

  always_ff @(posedge clk_rx) begin
    if (rst_rx) begin
      load_acknowledge <= 1'b0;
      time_valid <= 1'b0;
      load_number <= '0;
    end else if (load) begin
      load_acknowledge <= request;
      time_valid <= 1'b1;
      load_number <= request_number;
    end
  end

  // a measurement whose word saw rx_time before a load must not take the new load number
  always_ff @(posedge clk_rx) begin
    if (rst_rx) begin
      time_stable <= 1'b0;
    end else begin
      time_stable <= time_valid && !load;
    end
  end

  // free-running receive time
  always_ff @(posedge clk_rx) begin
    if (rst_rx) begin
      rx_time <= '0;
    end else if (load) begin
      rx_time <= sample;
    end else begin
      rx_time <= rx_time + 24'd1;
    end
  end

  // write pointer for the core
  always_ff @(posedge clk_rx) begin
    write_pointer_gray <= rx_time ^ (rx_time >> 1);
  end

endmodule
