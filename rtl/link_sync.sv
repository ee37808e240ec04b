module link_sync #(
  parameter int LANES = 16
) (
  input  logic                    clk_core,
  input  logic                    clk_rxa,
  input  logic                    clk_rxb,
  input  logic                    clk_cfg,
  input  logic                    rst_core_n,
  input  logic                    rst_rxa_n,
  input  logic                    rst_rxb_n,
  input  logic                    rst_cfg_n,

  input  logic [32*LANES-1:0]     rxa_word,
  input  logic [LANES/2-1:0]      rxa_valid,
  input  logic [32*LANES-1:0]     rxb_word,
  input  logic [LANES/2-1:0]      rxb_valid,

  output logic [64*LANES-1:0]     east_data,
  output logic [LANES-1:0]        east_valid,
  output logic                    east_release,
  input  logic [15:0]             east_done,
  output logic                    tx_arrive,
  output logic                    tx_parity,

  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [11:0]             cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,
  output logic                    dma_breq,
  output logic                    dma_sreq,
  output logic                    dma_lsreq,
  input  logic                    dma_clr,

  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);

  localparam int HALF = LANES / 2;
  localparam int SELECT_WIDTH = $clog2(LANES);

  logic                      rst_core;
  logic                      rst_core_group_a;
  logic                      rst_core_group_b;
  logic                      rst_core_cfg;
  logic                      rst_group_a;
  logic                      rst_group_b;
  logic                      rst_cfg;
  logic                      unused_scan;

  logic [23:0]               local_time;
  logic [23:0]               local_time_gray;
  logic                      time_load;

  logic                      local_access;
  logic                      local_write;
  logic [3:0]                local_address;
  logic [31:0]               local_wdata;
  logic [31:0]               local_rdata;
  logic                      access;
  logic                      access_write;
  logic [11:0]               access_address;
  logic [31:0]               access_wdata;
  logic                      response;
  logic [31:0]               read_data;

  logic [1:0]                reload;
  logic [LANES-1:0]          train_request;
  logic [LANES-1:0]          lane_enable;
  logic [1:0]                delay_write;
  logic [$clog2(HALF)-1:0]   delay_write_lane;
  logic [1:0]                delay_refused;
  logic [8*LANES-1:0]        delay;
  logic [LANES-1:0]          delay_accepted;
  logic [15:0]               load_number;
  logic [1:0]                settled;
  logic [LANES-1:0]          lane_aligned;
  logic [LANES-1:0]          train_pending;
  logic [64*LANES-1:0]       read_word;
  logic [LANES-1:0]          window_error;
  logic [LANES-1:0]          crc_error;
  logic [LANES-1:0]          result_ready;
  logic [8*LANES-1:0]        result_latency;
  logic [8*LANES-1:0]        result_number;
  logic [LANES-1:0]          result_taken;
  logic [8*LANES-1:0]        target;
  logic [SELECT_WIDTH*LANES-1:0] xbar_select;

  logic [LANES-1:0]          slot_arrive;
  logic [LANES-1:0]          slot_parity;
  logic                      command_start;
  logic                      command_abort;
  logic                      command_clear;
  logic                      swap_write;
  logic                      halt_write;
  logic                      length_write;
  logic [31:0]               force_arrive;
  logic                      schedule_access;
  logic                      schedule_write;
  logic [31:0]               schedule_rdata;
  logic                      running;
  logic                      active_bank;
  logic                      swap_armed;
  logic                      halt_armed;
  logic [7:0]                step_index;
  logic [15:0]               repetition;
  logic [15:0]               swap_at;
  logic [15:0]               halt_at;
  logic [7:0]                inactive_length;
  logic [31:0]               wait_flags;
  logic [31:0]               release_count;
  logic [LANES-1:0]          parity_error;
  logic [31:0]               credit_overflow;
  logic                      command_refused;
  logic                      schedule_refused;
  logic                      arm_refused;

  // reset synchronizers, one per clock and set of raw resets
  reset_sync reset_core (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst      (rst_core)
  );

  reset_sync reset_core_group_a (
    .clk      (clk_core),
    .rst_in_n (rst_core_n && rst_rxa_n),
    .scan_mode(scan_mode),
    .rst      (rst_core_group_a)
  );

  reset_sync reset_core_group_b (
    .clk      (clk_core),
    .rst_in_n (rst_core_n && rst_rxb_n),
    .scan_mode(scan_mode),
    .rst      (rst_core_group_b)
  );

  reset_sync reset_core_cfg (
    .clk      (clk_core),
    .rst_in_n (rst_core_n && rst_cfg_n),
    .scan_mode(scan_mode),
    .rst      (rst_core_cfg)
  );

  reset_sync reset_group_a (
    .clk      (clk_rxa),
    .rst_in_n (rst_core_n && rst_rxa_n),
    .scan_mode(scan_mode),
    .rst      (rst_group_a)
  );

  reset_sync reset_group_b (
    .clk      (clk_rxb),
    .rst_in_n (rst_core_n && rst_rxb_n),
    .scan_mode(scan_mode),
    .rst      (rst_group_b)
  );

  reset_sync reset_cfg (
    .clk      (clk_cfg),
    .rst_in_n (rst_core_n && rst_cfg_n),
    .scan_mode(scan_mode),
    .rst      (rst_cfg)
  );

  // scan chains are stitched in layout
  assign scan_out    = '0;
  assign unused_scan = scan_en ^ (^scan_in);

  time_base time_base (
    .clk            (clk_core),
    .rst            (rst_core),
    .load           (time_load),
    .load_value     (access_wdata[23:0]),
    .local_time     (local_time),
    .local_time_gray(local_time_gray)
  );

  register_port register_port (
    .clk_cfg       (clk_cfg),
    .rst_cfg       (rst_cfg),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .local_access  (local_access),
    .local_write   (local_write),
    .local_address (local_address),
    .local_wdata   (local_wdata),
    .local_rdata   (local_rdata),
    .clk_core      (clk_core),
    .rst_core_cfg  (rst_core_cfg),
    .access        (access),
    .access_write  (access_write),
    .access_address(access_address),
    .access_wdata  (access_wdata),
    .response      (response),
    .response_data (read_data)
  );

  register_file #(
    .LANES(LANES)
  ) register_file (
    .clk             (clk_core),
    .rst             (rst_core),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .response        (response),
    .read_data       (read_data),
    .time_load       (time_load),
    .local_time      (local_time),
    .reload          (reload),
    .train_request   (train_request),
    .lane_enable     (lane_enable),
    .delay_write     (delay_write),
    .delay_write_lane(delay_write_lane),
    .delay_refused   (delay_refused),
    .delay           (delay),
    .delay_accepted  (delay_accepted),
    .load_number     (load_number),
    .settled         (settled),
    .lane_aligned    (lane_aligned),
    .train_pending   (train_pending),
    .window_error    (window_error),
    .crc_error       (crc_error),
    .target          (target),
    .xbar_select     (xbar_select),
    .command_start   (command_start),
    .command_abort   (command_abort),
    .command_clear   (command_clear),
    .swap_write      (swap_write),
    .halt_write      (halt_write),
    .length_write    (length_write),
    .force_arrive    (force_arrive),
    .schedule_access (schedule_access),
    .schedule_write  (schedule_write),
    .schedule_rdata  (schedule_rdata),
    .running         (running),
    .active_bank     (active_bank),
    .swap_armed      (swap_armed),
    .halt_armed      (halt_armed),
    .step_index      (step_index),
    .repetition      (repetition),
    .swap_at         (swap_at),
    .halt_at         (halt_at),
    .inactive_length (inactive_length),
    .wait_flags      (wait_flags),
    .release_count   (release_count),
    .parity_error    (parity_error),
    .credit_overflow (credit_overflow),
    .command_refused (command_refused),
    .schedule_refused(schedule_refused),
    .arm_refused     (arm_refused)
  );

  // receive groups
  lane_group #(
    .LANE_COUNT(HALF)
  ) group_a (
    .clk_rx          (clk_rxa),
    .rst_rx          (rst_group_a),
    .rx_word         (rxa_word),
    .rx_valid        (rxa_valid),
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .rst_core_group  (rst_core_group_a),
    .scan_mode       (scan_mode),
    .local_time      (local_time),
    .local_time_gray (local_time_gray),
    .reload          (reload[0]),
    .train_request   (train_request[0 +: HALF]),
    .lane_enable     (lane_enable[0 +: HALF]),
    .delay_write     (delay_write[0]),
    .delay_write_lane(delay_write_lane),
    .delay_write_data(access_wdata),
    .delay_refused   (delay_refused[0]),
    .delay           (delay[0 +: 8*HALF]),
    .delay_accepted  (delay_accepted[0 +: HALF]),
    .load_number     (load_number[7:0]),
    .settled         (settled[0]),
    .lane_aligned    (lane_aligned[0 +: HALF]),
    .train_pending   (train_pending[0 +: HALF]),
    .read_word       (read_word[0 +: 64*HALF]),
    .window_error    (window_error[0 +: HALF]),
    .crc_error       (crc_error[0 +: HALF]),
    .result_ready    (result_ready[0 +: HALF]),
    .result_latency  (result_latency[0 +: 8*HALF]),
    .result_number   (result_number[0 +: 8*HALF]),
    .result_taken    (result_taken[0 +: HALF])
  );

  lane_group #(
    .LANE_COUNT(HALF)
  ) group_b (
    .clk_rx          (clk_rxb),
    .rst_rx          (rst_group_b),
    .rx_word         (rxb_word),
    .rx_valid        (rxb_valid),
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .rst_core_group  (rst_core_group_b),
    .scan_mode       (scan_mode),
    .local_time      (local_time),
    .local_time_gray (local_time_gray),
    .reload          (reload[1]),
    .train_request   (train_request[HALF +: HALF]),
    .lane_enable     (lane_enable[HALF +: HALF]),
    .delay_write     (delay_write[1]),
    .delay_write_lane(delay_write_lane),
    .delay_write_data(access_wdata),
    .delay_refused   (delay_refused[1]),
    .delay           (delay[8*HALF +: 8*HALF]),
    .delay_accepted  (delay_accepted[HALF +: HALF]),
    .load_number     (load_number[15:8]),
    .settled         (settled[1]),
    .lane_aligned    (lane_aligned[HALF +: HALF]),
    .train_pending   (train_pending[HALF +: HALF]),
    .read_word       (read_word[64*HALF +: 64*HALF]),
    .window_error    (window_error[HALF +: HALF]),
    .crc_error       (crc_error[HALF +: HALF]),
    .result_ready    (result_ready[HALF +: HALF]),
    .result_latency  (result_latency[8*HALF +: 8*HALF]),
    .result_number   (result_number[8*HALF +: 8*HALF]),
    .result_taken    (result_taken[HALF +: HALF])
  );

  steering_crossbar #(
    .LANES(LANES)
  ) crossbar (
    .clk        (clk_core),
    .rst        (rst_core),
    .scan_mode  (scan_mode),
    .read_word  (read_word),
    .select     (xbar_select),
    .lane_enable(lane_enable),
    .slot_arrive(slot_arrive),
    .slot_parity(slot_parity),
    .east_data  (east_data),
    .east_valid (east_valid)
  );

  step_barrier #(
    .SLOTS(LANES)
  ) barrier (
    .clk             (clk_core),
    .rst             (rst_core),
    .slot_arrive     (slot_arrive),
    .slot_parity     (slot_parity),
    .east_done       (east_done),
    .command_start   (command_start),
    .command_abort   (command_abort),
    .command_clear   (command_clear),
    .swap_write      (swap_write),
    .halt_write      (halt_write),
    .arm_repetition  (access_wdata[15:0]),
    .length_write    (length_write),
    .length_value    (access_wdata[7:0]),
    .force_arrive    (force_arrive),
    .schedule_access (schedule_access),
    .schedule_write  (schedule_write),
    .schedule_address(access_address[7:0]),
    .schedule_wdata  (access_wdata),
    .schedule_rdata  (schedule_rdata),
    .running         (running),
    .active_bank     (active_bank),
    .swap_armed      (swap_armed),
    .halt_armed      (halt_armed),
    .step_index      (step_index),
    .repetition      (repetition),
    .swap_at         (swap_at),
    .halt_at         (halt_at),
    .inactive_length (inactive_length),
    .wait_flags      (wait_flags),
    .release_count   (release_count),
    .parity_error    (parity_error),
    .credit_overflow (credit_overflow),
    .command_refused (command_refused),
    .schedule_refused(schedule_refused),
    .arm_refused     (arm_refused),
    .east_release    (east_release),
    .tx_arrive       (tx_arrive),
    .tx_parity       (tx_parity)
  );

  latency_queue #(
    .LANES(LANES)
  ) queue (
    .clk_core      (clk_core),
    .rst_core_cfg  (rst_core_cfg),
    .scan_mode     (scan_mode),
    .result_ready  (result_ready),
    .result_latency(result_latency),
    .result_number (result_number),
    .target        (target),
    .result_taken  (result_taken),
    .clk_cfg       (clk_cfg),
    .rst_cfg       (rst_cfg),
    .local_access  (local_access),
    .local_write   (local_write),
    .local_address (local_address),
    .local_wdata   (local_wdata),
    .local_rdata   (local_rdata),
    .dma_breq      (dma_breq),
    .dma_sreq      (dma_sreq),
    .dma_lsreq     (dma_lsreq),
    .dma_clr       (dma_clr)
  );

endmodule
