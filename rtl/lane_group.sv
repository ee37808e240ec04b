module lane_group #(
  parameter int LANE_COUNT = 8
) (
  input  logic                          clk_rx,
  input  logic                          rst_rx,
  input  logic [64*LANE_COUNT-1:0]      rx_word,
  input  logic [LANE_COUNT-1:0]         rx_valid,

  input  logic                          clk_core,
  input  logic                          rst_core,
  input  logic                          rst_core_group,
  input  logic                          scan_mode,
  input  logic [23:0]                   local_time,
  input  logic [23:0]                   local_time_gray,
  input  logic                          reload,
  input  logic [LANE_COUNT-1:0]         train_request,
  input  logic [LANE_COUNT-1:0]         lane_enable,
  input  logic                          delay_write,
  input  logic [$clog2(LANE_COUNT)-1:0] delay_write_lane,
  input  logic [31:0]                   delay_write_data,
  output logic                          delay_refused,
  output logic [8*LANE_COUNT-1:0]       delay,
  output logic [LANE_COUNT-1:0]         delay_accepted,
  output logic [7:0]                    load_number,
  output logic                          settled,
  output logic [LANE_COUNT-1:0]         lane_aligned,
  output logic [LANE_COUNT-1:0]         train_pending,
  output logic [64*LANE_COUNT-1:0]      read_word,
  output logic [LANE_COUNT-1:0]         window_error,
  output logic [LANE_COUNT-1:0]         crc_error,
  output logic [LANE_COUNT-1:0]         result_ready,
  output logic [8*LANE_COUNT-1:0]       result_latency,
  output logic [8*LANE_COUNT-1:0]       result_number,
  input  logic [LANE_COUNT-1:0]         result_taken
);

  localparam int INDEX_WIDTH = $clog2(LANE_COUNT);

  logic                  start_pending;
  logic                  ask;
  logic                  reload_queued;
  logic [1:0]            ask_age;
  logic                  reload_send;
  logic                  reload_toggle;
  logic [7:0]            reload_number;
  logic                  acknowledge_seen;
  logic                  reload_outstanding;
  logic [7:0]            settle_count;

  logic                  write_accept;
  logic [14:0]           unused_fields;

  logic [LANE_COUNT-1:0] train_new;
  logic [LANE_COUNT-1:0] train_queue;
  logic [LANE_COUNT-1:0] train_mask;
  logic                  train_toggle;
  logic                  train_send;
  logic                  train_outstanding;
  logic                  train_acknowledge_seen;

  logic [LANE_COUNT-1:0] result_seen;
  logic [LANE_COUNT-1:0] taken_toggle;
  logic [LANE_COUNT-1:0] result_take;

  logic [23:0]           pointer_gray;
  logic [23:0]           pointer_binary;
  logic [23:0]           write_pointer;

  logic [23:0]           rx_time;
  logic [7:0]            rx_load_number;
  logic                  time_stable;
  logic                  load_acknowledge;
  logic [23:0]           write_pointer_gray;
  logic                  train_seen;
  logic                  train_acknowledge;
  logic [LANE_COUNT-1:0] arm;
  logic [LANE_COUNT-1:0] result_toggle;

  // reload when the group leaves reset, held until the core reset is gone too
  always_ff @(posedge clk_core) begin
    if (rst_core_group) begin
      start_pending <= 1'b1;
    end else if (!rst_core) begin
      start_pending <= 1'b0;
    end
  end

  assign ask = (reload || start_pending) && !rst_core && !rst_core_group;

  // load number, kept through receive resets
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      load_number <= '0;
    end else if (ask) begin
      load_number <= load_number + 8'd1;
    end
  end

  // reload request, one outstanding, later ones merged
  always_ff @(posedge clk_core) begin
    if (rst_core_group) begin
      reload_queued <= 1'b0;
    end else begin
      reload_queued <= ask || (reload_queued && !reload_send);
    end
  end

  // hold the request three cycles after the last reload, so that a time load reaches the group's
  // synchronizer before the request does
  always_ff @(posedge clk_core) begin
    if (rst_core_group || ask) begin
      ask_age <= '0;
    end else if (ask_age != 2'd3) begin
      ask_age <= ask_age + 2'd1;
    end
  end

  assign reload_send = reload_queued && !reload_outstanding && (ask_age == 2'd3) && !ask;

  always_ff @(posedge clk_core) begin
    if (rst_core_group) begin
      reload_toggle <= 1'b0;
    end else if (reload_send) begin
      reload_toggle <= !reload_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reload_send) begin
      reload_number <= load_number;
    end
  end

  sync_cell #(.WIDTH(1)) acknowledge_sync (
    .clk(clk_core),
    .rst(rst_core_group),
    .d  (load_acknowledge),
    .q  (acknowledge_seen)
  );

  assign reload_outstanding = (reload_toggle != acknowledge_seen);

  // settle time after the acknowledge of the current load
  always_ff @(posedge clk_core) begin
    if (rst_core_group || start_pending || ask || reload_queued || reload_outstanding) begin
      settle_count <= '0;
    end else if (!settle_count[7]) begin
      settle_count <= settle_count + 8'd1;
    end
  end

  assign settled = settle_count[7];

  // delay write acceptance
  assign write_accept = delay_write
                     && !rst_core_group
                     && !ask
                     && (delay_write_data[31:24] == load_number)
                     && !delay_write_data[20]
                     && (delay_write_data[7:0] >= 8'd12)
                     && (delay_write_data[7:0] <= 8'd116);

  // result fields not checked
  assign unused_fields = {delay_write_data[23:21], delay_write_data[19:8]};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      delay_refused <= 1'b0;
    end else begin
      delay_refused <= delay_write && !write_accept;
    end
  end

  // training requests, merged while a lane's result is not yet taken
  assign result_take = result_taken & result_ready;
  assign train_new = train_request & ~train_pending;

  always_ff @(posedge clk_core) begin
    if (rst_core_group) begin
      train_pending <= '0;
    end else begin
      train_pending <= (train_pending & ~result_take) | train_new;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core_group) begin
      train_queue <= '0;
    end else if (train_send) begin
      train_queue <= train_new;
    end else begin
      train_queue <= train_queue | train_new;
    end
  end

  assign train_outstanding = (train_toggle != train_acknowledge_seen);
  assign train_send = (train_queue != '0) && !train_outstanding;

  always_ff @(posedge clk_core) begin
    if (train_send) begin
      train_mask <= train_queue;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core_group) begin
      train_toggle <= 1'b0;
    end else if (train_send) begin
      train_toggle <= !train_toggle;
    end
  end

  sync_cell #(.WIDTH(1)) train_acknowledge_sync (
    .clk(clk_core),
    .rst(rst_core_group),
    .d  (train_acknowledge),
    .q  (train_acknowledge_seen)
  );

  // results from the receivers
  sync_cell #(.WIDTH(LANE_COUNT)) result_sync (
    .clk(clk_core),
    .rst(rst_core_group),
    .d  (result_toggle),
    .q  (result_seen)
  );

  always_ff @(posedge clk_core) begin
    if (rst_core_group) begin
      taken_toggle <= '0;
    end else begin
      taken_toggle <= taken_toggle ^ result_take;
    end
  end

  assign result_ready = result_seen ^ taken_toggle;

  // write pointer crossing
  sync_cell #(.WIDTH(24)) pointer_sync (
    .clk(clk_core),
    .rst(rst_core_group),
    .d  (write_pointer_gray),
    .q  (pointer_gray)
  );

  always_comb begin
    pointer_binary = pointer_gray;
    for (int span = 1; span < 24; span = span * 2) begin
      pointer_binary = pointer_binary ^ (pointer_binary >> span);
    end
  end

  always_ff @(posedge clk_core) begin
    write_pointer <= pointer_binary;
  end

  // receive time of the group
  rx_time_base time_base (
    .clk_rx            (clk_rx),
    .rst_rx            (rst_rx),
    .local_time_gray   (local_time_gray),
    .load_request      (reload_toggle),
    .request_number    (reload_number),
    .load_acknowledge  (load_acknowledge),
    .rx_time           (rx_time),
    .load_number       (rx_load_number),
    .time_stable       (time_stable),
    .write_pointer_gray(write_pointer_gray)
  );

  // training mask on the receive side
  sync_cell #(.WIDTH(1)) train_sync (
    .clk(clk_rx),
    .rst(rst_rx),
    .d  (train_toggle),
    .q  (train_seen)
  );

  always_ff @(posedge clk_rx) begin
    if (rst_rx) begin
      train_acknowledge <= 1'b0;
    end else begin
      train_acknowledge <= train_seen;
    end
  end

  assign arm = train_mask & {LANE_COUNT{train_seen != train_acknowledge}};

  // lanes
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : lanes
    logic [6:0]  write_address;
    logic [59:0] write_word;
    logic [6:0]  read_address;
    logic [59:0] read_data;
    logic        select;

    assign select = write_accept && (delay_write_lane == INDEX_WIDTH'(lane));

    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        delay[8*lane +: 8] <= '0;
      end else if (select) begin
        delay[8*lane +: 8] <= delay_write_data[7:0];
      end
    end

    always_ff @(posedge clk_core) begin
      if (rst_core_group || ask) begin
        delay_accepted[lane] <= 1'b0;
      end else if (select) begin
        delay_accepted[lane] <= 1'b1;
      end
    end

    always_ff @(posedge clk_core) begin
      if (rst_core_group) begin
        lane_aligned[lane] <= 1'b0;
      end else begin
        lane_aligned[lane] <= lane_enable[lane] && delay_accepted[lane] && settled;
      end
    end

    lane_receiver receiver (
      .clk_rx        (clk_rx),
      .rst_rx        (rst_rx),
      .rx_word       (rx_word[64*lane +: 64]),
      .rx_valid      (rx_valid[lane]),
      .rx_time       (rx_time),
      .load_number   (rx_load_number),
      .time_stable   (time_stable),
      .arm           (arm[lane]),
      .write_address (write_address),
      .write_word    (write_word),
      .result_toggle (result_toggle[lane]),
      .result_latency(result_latency[8*lane +: 8]),
      .result_number (result_number[8*lane +: 8])
    );

    lane_buffer buffer (
      .clk_rx       (clk_rx),
      .write_address(write_address),
      .write_word   (write_word),
      .clk_core     (clk_core),
      .read_address (read_address),
      .read_word    (read_data)
    );

    lane_reader reader (
      .clk_core     (clk_core),
      .rst          (rst_core_group),
      .scan_mode    (scan_mode),
      .local_time   (local_time),
      .write_pointer(write_pointer),
      .delay        (delay[8*lane +: 8]),
      .aligned      (lane_aligned[lane]),
      .read_address (read_address),
      .read_data    (read_data),
      .read_word    (read_word[64*lane +: 64]),
      .window_error (window_error[lane]),
      .crc_error    (crc_error[lane])
    );
  end

endmodule
