module register_file #(
  parameter int LANES = 16,
  parameter int SELECT_WIDTH = $clog2(LANES),
  parameter int HALF = LANES / 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          access,
  input  logic                          access_write,
  input  logic [11:0]                   access_address,
  input  logic [31:0]                   access_wdata,
  output logic                          response,
  output logic [31:0]                   read_data,

  output logic                          time_load,
  input  logic [23:0]                   local_time,

  output logic [1:0]                    reload,
  output logic [LANES-1:0]              train_request,
  output logic [LANES-1:0]              lane_enable,
  output logic [1:0]                    delay_write,
  output logic [$clog2(HALF)-1:0]       delay_write_lane,
  input  logic [1:0]                    delay_refused,
  input  logic [8*LANES-1:0]            delay,
  input  logic [LANES-1:0]              delay_accepted,
  input  logic [15:0]                   load_number,
  input  logic [1:0]                    settled,
  input  logic [LANES-1:0]              lane_aligned,
  input  logic [LANES-1:0]              train_pending,
  input  logic [LANES-1:0]              window_error,
  input  logic [LANES-1:0]              crc_error,
  output logic [8*LANES-1:0]            target,
  output logic [SELECT_WIDTH*LANES-1:0] xbar_select,

  output logic                          command_start,
  output logic                          command_abort,
  output logic                          command_clear,
  output logic                          swap_write,
  output logic                          halt_write,
  output logic                          length_write,
  output logic [31:0]                   force_arrive,
  output logic                          schedule_access,
  output logic                          schedule_write,
  input  logic [31:0]                   schedule_rdata,
  input  logic                          running,
  input  logic                          active_bank,
  input  logic                          swap_armed,
  input  logic                          halt_armed,
  input  logic [7:0]                    step_index,
  input  logic [15:0]                   repetition,
  input  logic [15:0]                   swap_at,
  input  logic [15:0]                   halt_at,
  input  logic [7:0]                    inactive_length,
  input  logic [31:0]                   wait_flags,
  input  logic [31:0]                   release_count,
  input  logic [LANES-1:0]              parity_error,
  input  logic [31:0]                   credit_overflow,
  input  logic                          command_refused,
  input  logic                          schedule_refused,
  input  logic                          arm_refused
);

  localparam logic [31:0] IDENTIFIER = 32'h4C53_0001;

  typedef enum logic [4:0] {
    SELECT_NONE,
    SELECT_ID,
    SELECT_LANE_ENABLE,
    SELECT_TIME,
    SELECT_REALIGN,
    SELECT_TRAIN,
    SELECT_GROUP_STATUS,
    SELECT_LANE_STATUS,
    SELECT_LANE_ERRORS,
    SELECT_BARRIER_CMD,
    SELECT_BARRIER_STATUS,
    SELECT_SWAP_AT,
    SELECT_HALT_AT,
    SELECT_SCHED_LENGTH,
    SELECT_WAIT_FLAGS,
    SELECT_FORCE_ARRIVE,
    SELECT_BARRIER_ERRORS,
    SELECT_CREDIT_OVERFLOW,
    SELECT_RELEASE_COUNT,
    SELECT_ERROR_COUNT,
    SELECT_TARGET,
    SELECT_XBAR_SELECT,
    SELECT_DELAY,
    SELECT_SCHEDULE
  } select_t;

  select_t                 address_select;
  select_t                 select;
  logic                    decoded;
  logic [LANES-1:0]        lane_chosen;
  logic                    write_now;
  logic [3:0]              lane;
  logic                    lane_in_range;
  logic                    group;
  logic [31:0]             read_early;
  logic                    read_schedule;
  logic                    read_valid;

  logic [LANES-1:0]        window_sticky;
  logic [LANES-1:0]        refused_sticky;
  logic [LANES-1:0]        refused_event;
  logic [LANES-1:0]        parity_sticky;
  logic [2:0]              barrier_sticky;
  logic [31:0]             overflow_sticky;
  logic [15:0]             crc_count [LANES];
  logic [15:0]             window_count [LANES];
  logic [31:0]             lane_read;

  // address decode
  always_comb begin
    address_select = SELECT_NONE;
    case (access_address[11:4])
      8'h00: begin
        case (access_address[3:0])
          4'h0:    address_select = SELECT_ID;
          4'h1:    address_select = SELECT_LANE_ENABLE;
          4'h2:    address_select = SELECT_TIME;
          4'h3:    address_select = SELECT_REALIGN;
          4'h4:    address_select = SELECT_TRAIN;
          4'h5:    address_select = SELECT_GROUP_STATUS;
          4'h6:    address_select = SELECT_LANE_STATUS;
          4'h7:    address_select = SELECT_LANE_ERRORS;
          default: address_select = SELECT_NONE;
        endcase
      end
      8'h01: begin
        case (access_address[3:0])
          4'h0:    address_select = SELECT_BARRIER_CMD;
          4'h1:    address_select = SELECT_BARRIER_STATUS;
          4'h2:    address_select = SELECT_SWAP_AT;
          4'h3:    address_select = SELECT_HALT_AT;
          4'h4:    address_select = SELECT_SCHED_LENGTH;
          4'h5:    address_select = SELECT_WAIT_FLAGS;
          4'h6:    address_select = SELECT_FORCE_ARRIVE;
          4'h7:    address_select = SELECT_BARRIER_ERRORS;
          4'h8:    address_select = SELECT_CREDIT_OVERFLOW;
          4'h9:    address_select = SELECT_RELEASE_COUNT;
          default: address_select = SELECT_NONE;
        endcase
      end
      8'h02:   address_select = SELECT_ERROR_COUNT;
      8'h03:   address_select = SELECT_TARGET;
      8'h04:   address_select = SELECT_XBAR_SELECT;
      8'h05:   address_select = SELECT_DELAY;
      default: address_select = (access_address[11:8] == 4'h1) ? SELECT_SCHEDULE : SELECT_NONE;
    endcase
  end

  // decoded access, one cycle after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      select      <= SELECT_NONE;
      decoded     <= 1'b0;
      lane_chosen <= '0;
    end else begin
      decoded <= access;
      if (access) begin
        select      <= address_select;
        lane_chosen <= LANES'(1) << access_address[3:0];
      end
    end
  end

  // the address and data stay held by the port until the next access
  assign write_now     = decoded && access_write;
  assign lane          = access_address[3:0];
  assign lane_in_range = (32'(lane) < LANES);
  assign group         = (32'(lane) >= HALF);

  // pulses to the other units
  assign time_load        = write_now && (select == SELECT_TIME);
  assign reload[0]        = time_load || (write_now && (select == SELECT_REALIGN) && access_wdata[0]);
  assign reload[1]        = time_load || (write_now && (select == SELECT_REALIGN) && access_wdata[1]);
  assign train_request    = (write_now && (select == SELECT_TRAIN)) ? access_wdata[LANES-1:0] : '0;
  assign delay_write[0]   = write_now && (select == SELECT_DELAY) && lane_in_range && !group;
  assign delay_write[1]   = write_now && (select == SELECT_DELAY) && lane_in_range && group;
  assign delay_write_lane = $clog2(HALF)'(group ? 32'(lane) - HALF : 32'(lane));
  assign command_start    = write_now && (select == SELECT_BARRIER_CMD) && (access_wdata[1:0] == 2'd1);
  assign command_abort    = write_now && (select == SELECT_BARRIER_CMD) && (access_wdata[1:0] == 2'd2);
  assign command_clear    = write_now && (select == SELECT_BARRIER_CMD) && (access_wdata[1:0] == 2'd3);
  assign swap_write       = write_now && (select == SELECT_SWAP_AT);
  assign halt_write       = write_now && (select == SELECT_HALT_AT);
  assign length_write     = write_now && (select == SELECT_SCHED_LENGTH);
  assign force_arrive     = (write_now && (select == SELECT_FORCE_ARRIVE)) ? access_wdata : '0;
  assign schedule_access  = decoded && (select == SELECT_SCHEDULE);
  assign schedule_write   = access_write;

  // lane enable
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= '0;
    end else if (write_now && (select == SELECT_LANE_ENABLE)) begin
      lane_enable <= access_wdata[LANES-1:0];
    end
  end

  // per lane registers and counters
  for (genvar index = 0; index < LANES; index++) begin : lanes
    logic chosen;

    assign chosen = write_now && lane_chosen[index];

    always_ff @(posedge clk) begin
      if (rst) begin
        target[8*index +: 8] <= '0;
      end else if (chosen && (select == SELECT_TARGET)) begin
        target[8*index +: 8] <= access_wdata[7:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        xbar_select[SELECT_WIDTH*index +: SELECT_WIDTH] <= SELECT_WIDTH'(index);
      end else if (chosen && (select == SELECT_XBAR_SELECT)) begin
        xbar_select[SELECT_WIDTH*index +: SELECT_WIDTH] <= access_wdata[SELECT_WIDTH-1:0];
      end
    end

    // error counts saturate, a write clears both
    always_ff @(posedge clk) begin
      if (rst || (chosen && (select == SELECT_ERROR_COUNT))) begin
        crc_count[index]    <= '0;
        window_count[index] <= '0;
      end else begin
        if (crc_error[index] && (crc_count[index] != 16'hFFFF)) begin
          crc_count[index] <= crc_count[index] + 16'd1;
        end
        if (window_error[index] && (window_count[index] != 16'hFFFF)) begin
          window_count[index] <= window_count[index] + 16'd1;
        end
      end
    end

    // the refused pulse comes a cycle after the write, while its lane is still chosen
    assign refused_event[index] = delay_refused[index >= HALF] && lane_chosen[index];
  end

  // sticky errors, an event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      window_sticky  <= '0;
      refused_sticky <= '0;
    end else if (write_now && (select == SELECT_LANE_ERRORS)) begin
      window_sticky  <= (window_sticky & ~access_wdata[LANES-1:0]) | window_error;
      refused_sticky <= (refused_sticky & ~access_wdata[16 +: LANES]) | refused_event;
    end else begin
      window_sticky  <= window_sticky | window_error;
      refused_sticky <= refused_sticky | refused_event;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_sticky  <= '0;
      barrier_sticky <= '0;
    end else if (write_now && (select == SELECT_BARRIER_ERRORS)) begin
      parity_sticky  <= (parity_sticky & ~access_wdata[LANES-1:0]) | parity_error;
      barrier_sticky <= (barrier_sticky & ~access_wdata[18:16]) | {arm_refused, schedule_refused, command_refused};
    end else begin
      parity_sticky  <= parity_sticky | parity_error;
      barrier_sticky <= barrier_sticky | {arm_refused, schedule_refused, command_refused};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_sticky <= '0;
    end else if (write_now && (select == SELECT_CREDIT_OVERFLOW)) begin
      overflow_sticky <= (overflow_sticky & ~access_wdata) | credit_overflow;
    end else begin
      overflow_sticky <= overflow_sticky | credit_overflow;
    end
  end

  // lane word of the read mux, one lane chosen
  always_comb begin
    lane_read = '0;
    for (int index = 0; index < LANES; index++) begin
      if (lane_chosen[index]) begin
        case (select)
          SELECT_ERROR_COUNT: lane_read = lane_read | {window_count[index], crc_count[index]};
          SELECT_TARGET:      lane_read = lane_read | {24'd0, target[8*index +: 8]};
          SELECT_XBAR_SELECT: lane_read = lane_read | 32'(xbar_select[SELECT_WIDTH*index +: SELECT_WIDTH]);
          SELECT_DELAY:       lane_read = lane_read | {delay_accepted[index] ? load_number[8*(index >= HALF) +: 8] : 8'd0,
                                                       2'b00, delay_accepted[index], 13'd0, delay[8*index +: 8]};
          default:            lane_read = lane_read;
        endcase
      end
    end
  end

  // read mux
  always_ff @(posedge clk) begin
    if (rst) begin
      read_early    <= '0;
      read_schedule <= 1'b0;
      read_valid    <= 1'b0;
    end else begin
      read_schedule <= (select == SELECT_SCHEDULE);
      read_valid    <= decoded;
      case (select)
        SELECT_ID:              read_early <= IDENTIFIER;
        SELECT_LANE_ENABLE:     read_early <= 32'(lane_enable);
        SELECT_TIME:            read_early <= {8'd0, local_time};
        SELECT_TRAIN:           read_early <= 32'(train_pending);
        SELECT_GROUP_STATUS:    read_early <= {14'd0, settled, load_number};
        SELECT_LANE_STATUS:     read_early <= 32'(lane_aligned);
        SELECT_LANE_ERRORS:     read_early <= {16'(refused_sticky), 16'(window_sticky)};
        SELECT_BARRIER_STATUS:  read_early <= {repetition, step_index, 4'd0, halt_armed, swap_armed, active_bank, running};
        SELECT_SWAP_AT:         read_early <= {16'd0, swap_at};
        SELECT_HALT_AT:         read_early <= {16'd0, halt_at};
        SELECT_SCHED_LENGTH:    read_early <= {24'd0, inactive_length};
        SELECT_WAIT_FLAGS:      read_early <= wait_flags;
        SELECT_BARRIER_ERRORS:  read_early <= {13'd0, barrier_sticky, 16'(parity_sticky)};
        SELECT_CREDIT_OVERFLOW: read_early <= overflow_sticky;
        SELECT_RELEASE_COUNT:   read_early <= release_count;
        default:                read_early <= lane_read;
      endcase
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (rst) begin
      response <= 1'b0;
    end else begin
      response <= read_valid;
    end
  end

  // The read data has no reset. A core reset must not clear it while the
  // acknowledge of the read is still crossing to clk_cfg.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_data <= read_schedule ? schedule_rdata : read_early;
    end
  end

endmodule
