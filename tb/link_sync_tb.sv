`timescale 1ns / 1ps

module link_sync_tb;

  localparam int LANES = 16;
  localparam int GROUP_LANES = LANES / 2;
  localparam int HISTORY = 256;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LANE_ENABLE = 12'h001;
  localparam logic [11:0] REG_TIME = 12'h002;
  localparam logic [11:0] REG_REALIGN = 12'h003;
  localparam logic [11:0] REG_TRAIN = 12'h004;
  localparam logic [11:0] REG_GROUP_STATUS = 12'h005;
  localparam logic [11:0] REG_LANE_STATUS = 12'h006;
  localparam logic [11:0] REG_LANE_ERRORS = 12'h007;
  localparam logic [11:0] REG_BARRIER_CMD = 12'h010;
  localparam logic [11:0] REG_BARRIER_STATUS = 12'h011;
  localparam logic [11:0] REG_SWAP_AT = 12'h012;
  localparam logic [11:0] REG_HALT_AT = 12'h013;
  localparam logic [11:0] REG_SCHED_LENGTH = 12'h014;
  localparam logic [11:0] REG_WAIT_FLAGS = 12'h015;
  localparam logic [11:0] REG_FORCE_ARRIVE = 12'h016;
  localparam logic [11:0] REG_BARRIER_ERRORS = 12'h017;
  localparam logic [11:0] REG_CREDIT_OVERFLOW = 12'h018;
  localparam logic [11:0] REG_RELEASE_COUNT = 12'h019;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h020;
  localparam logic [11:0] REG_TARGET = 12'h030;
  localparam logic [11:0] REG_XBAR_SELECT = 12'h040;
  localparam logic [11:0] REG_DELAY = 12'h050;
  localparam logic [11:0] REG_FIFO_DATA = 12'h060;
  localparam logic [11:0] REG_FIFO_STATUS = 12'h061;
  localparam logic [11:0] REG_DMA_CTRL = 12'h062;
  localparam logic [11:0] REG_SCHEDULE = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4C53_0001;

  localparam int CMD_START = 1;
  localparam int CMD_ABORT = 2;
  localparam int CMD_CLEAR = 3;

  localparam int SEND_DATA = 0;
  localparam int SEND_TRAIN = 1;
  localparam int SEND_IDLE = 2;
  localparam int SEND_OFF = 3;
  localparam int SEND_MIX = 4;
  localparam int SEND_VECTOR = 5;
  localparam int SEND_BAD_TRAIN = 6;

  // expectation of a lane's slot
  localparam int LANE_OFF = 0;
  localparam int LANE_MAYBE = 1;
  localparam int LANE_FIRM = 2;

  localparam int REQUEST_BURST = 1;
  localparam int REQUEST_SINGLE = 2;
  localparam int REQUEST_LAST = 3;

  // cycles for a reset or reload to reach the slots
  localparam int GRACE = 14;

  // receive and core edges in one clk_cfg period
  localparam int CFG_RATIO = 10;

  // clocks and resets

  real period_ns = 1.0;
  real cfg_period_ns = 10.0;
  real rx_phase [2] = '{default: 0.0};
  real rx_shift [2] = '{default: 0.0};
  real rx_position [2] = '{default: 0.0};
  int  rx_slip [2] = '{default: 0};
  bit  rx_stopped [2] = '{default: '0};

  logic clk_core = 1'b0;
  logic clk_rxa = 1'b0;
  logic clk_rxb = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rxa_n = 1'b0;
  logic rst_rxb_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  // ports

  logic [64*GROUP_LANES-1:0] rxa_word = '0;
  logic [GROUP_LANES-1:0]    rxa_valid = '0;
  logic [64*GROUP_LANES-1:0] rxb_word = '0;
  logic [GROUP_LANES-1:0]    rxb_valid = '0;
  logic [64*LANES-1:0]       east_data;
  logic [LANES-1:0]          east_valid;
  logic                      east_release;
  logic [15:0]               east_done = '0;
  logic                      tx_arrive;
  logic                      tx_parity;
  logic                      cfg_req = 1'b0;
  logic                      cfg_write = 1'b0;
  logic [11:0]               cfg_addr = '0;
  logic [31:0]               cfg_wdata = '0;
  logic                      cfg_ack;
  logic [31:0]               cfg_rdata;
  logic                      dma_breq;
  logic                      dma_sreq;
  logic                      dma_lsreq;
  logic                      dma_clr = 1'b0;
  logic                      scan_en = 1'b0;
  logic                      scan_mode = 1'b0;
  logic [15:0]               scan_in = '0;
  logic [15:0]               scan_out;

  link_sync dut (
    .clk_core    (clk_core),
    .clk_rxa     (clk_rxa),
    .clk_rxb     (clk_rxb),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_rxa_n   (rst_rxa_n),
    .rst_rxb_n   (rst_rxb_n),
    .rst_cfg_n   (rst_cfg_n),
    .rxa_word    (rxa_word),
    .rxa_valid   (rxa_valid),
    .rxb_word    (rxb_word),
    .rxb_valid   (rxb_valid),
    .east_data   (east_data),
    .east_valid  (east_valid),
    .east_release(east_release),
    .east_done   (east_done),
    .tx_arrive   (tx_arrive),
    .tx_parity   (tx_parity),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .dma_breq    (dma_breq),
    .dma_sreq    (dma_sreq),
    .dma_lsreq   (dma_lsreq),
    .dma_clr     (dma_clr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run state

  string test_name;
  event  ready;
  bit    verbose = 0;
  int    errors = 0;
  bit    monitor_on = 0;
  int    cycle = 0;
  int    cfg_cycle = 0;
  logic [31:0] random_state = 32'h1234_5678;

  // tasks drive and sample a tenth of a period after the edge, clear of the race at the edge
  task automatic core_step();
    @(posedge clk_core);
    #(0.1 * period_ns);
  endtask

  task automatic cfg_step();
    @(posedge clk_cfg);
    #(0.1 * period_ns);
  endtask

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL t=%0t cycle=%0d %s: %s", $time, cycle, test_name, message);
    if (errors >= 20) finish_run();
  endtask

  task automatic note(string message);
    $display("t=%0t cycle=%0d %s", $time, cycle, message);
  endtask

  task automatic end_test();
    repeat (50) core_step();
    finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // lane words

  function automatic logic [4:0] crc5(logic [58:0] body);
    logic [4:0] crc = 5'h1F;
    for (int i = 58; i >= 0; i--)
      crc = {crc[3:0], 1'b0} ^ ((crc[4] ^ body[i]) ? 5'b00101 : 5'b00000);
    return crc;
  endfunction

  function automatic logic [63:0] make_word(logic [55:0] data, bit valid, bit arrive, bit parity);
    logic [58:0] body = {parity, arrive, valid, data};
    return {crc5(body), body};
  endfunction

  function automatic bit crc_good(logic [63:0] word);
    return crc5(word[58:0]) == word[63:59];
  endfunction

  function automatic logic [27:0] data_hash(int lane, logic [23:0] sender_time);
    logic [31:0] mixed = {sender_time, lane[7:0]} * 32'h9E37_79B1;
    mixed ^= mixed >> 15;
    mixed *= 32'h85EB_CA6B;
    mixed ^= mixed >> 13;
    return mixed[27:0];
  endfunction

  // senders

  int          send_mode [LANES] = '{default: '0};
  logic [23:0] sender_time [LANES] = '{default: '0};
  int          rx_edges [2] = '{default: '0};
  logic [63:0] sent_word [LANES][HISTORY] = '{default: '{default: '0}};
  logic [23:0] sent_time [LANES][HISTORY] = '{default: '{default: '0}};
  bit          sent_strobe [LANES][HISTORY] = '{default: '{default: '0}};
  int          corrupt_count [LANES] = '{default: '0};
  int          arrive_count [LANES] = '{default: '0};
  bit          arrive_pending [LANES] = '{default: '0};
  bit          arrive_pending_parity [LANES] = '{default: '0};
  bit          arrive_pending_bad [LANES] = '{default: '0};
  bit          arrive_sent [LANES] = '{default: '0};
  logic [23:0] arrive_sent_time [LANES] = '{default: '0};
  bit          stream_on = 0;
  int          stream_first = 0;
  int          stream_last = 0;
  int          vector_index [LANES] = '{default: '0};
  int          single_train_edge [LANES] = '{default: -1};
  logic [23:0] arrive_at_time [LANES] = '{default: '0};
  bit          arrive_at_on [LANES] = '{default: '0};
  logic [63:0] crc_vectors [0:63];
  int          vector_count = 0;

  function automatic int group_of(int lane);
    return lane / GROUP_LANES;
  endfunction

  task automatic send_lane(int lane);
    logic [23:0] now = sender_time[lane];
    logic [55:0] data = {data_hash(lane, now), lane[3:0], now};
    logic [27:0] filler = data_hash(lane + LANES, now);
    logic [63:0] word;
    bit strobe = 1'b1;
    bit arrive = 1'b0;
    bit parity = arrive_count[lane][0];
    bit bad = 1'b0;
    int mode = send_mode[lane];
    if (mode == SEND_MIX) begin
      case (next_random() % 8)
        5: mode = SEND_IDLE;
        6: mode = SEND_OFF;
        7: mode = SEND_TRAIN;
        default: mode = SEND_DATA;
      endcase
    end
    case (mode)
      SEND_DATA: begin
        if (arrive_pending[lane]) begin
          arrive = 1'b1;
          parity = arrive_pending_parity[lane];
          bad = arrive_pending_bad[lane];
          arrive_pending[lane] = 1'b0;
          arrive_sent[lane] = 1'b1;
          arrive_sent_time[lane] = now;
        end else if (arrive_at_on[lane] && now == arrive_at_time[lane]) begin
          arrive = 1'b1;
          parity = 1'b0;
          arrive_at_on[lane] = 1'b0;
        end else if (stream_on && stream_hit(lane, now)) begin
          arrive = 1'b1;
          arrive_count[lane]++;
        end
        word = make_word(data, 1'b1, arrive, parity);
      end
      SEND_TRAIN: begin
        // idle words between training words carry no time, so a latency not taken from a training word shows
        if (now[1:0] == 2'b00)
          word = make_word(data, 1'b0, 1'b1, 1'b0);
        else
          word = make_word({data[55:24], filler[23:0]}, 1'b0, 1'b0, 1'b0);
      end
      SEND_BAD_TRAIN: begin
        word = make_word(data, 1'b0, 1'b1, 1'b0);
        bad = 1'b1;
      end
      SEND_IDLE: word = make_word(data, 1'b0, 1'b0, parity);
      SEND_OFF: begin
        word = make_word(data, 1'b1, 1'b1, 1'b1);
        strobe = 1'b0;
      end
      default: begin
        word = crc_vectors[vector_index[lane] % vector_count];
        vector_index[lane]++;
      end
    endcase
    // one training word at a chosen receive edge
    if (rx_edges[group_of(lane)] == single_train_edge[lane]) begin
      word = make_word(data, 1'b0, 1'b1, 1'b0);
      strobe = 1'b1;
    end
    if (corrupt_count[lane] > 0) begin
      corrupt_count[lane]--;
      bad = 1'b1;
    end
    if (bad)
      word[40] = ~word[40];
    sent_word[lane][now[7:0]] = word;
    sent_time[lane][now[7:0]] = now;
    sent_strobe[lane][now[7:0]] = strobe;
    if (lane < GROUP_LANES) begin
      rxa_word[64*lane +: 64] <= word;
      rxa_valid[lane] <= strobe;
    end else begin
      rxb_word[64*(lane-GROUP_LANES) +: 64] <= word;
      rxb_valid[lane-GROUP_LANES] <= strobe;
    end
    sender_time[lane] = now + 24'd1;
  endtask

  always @(posedge clk_rxa) begin
    rx_edges[0]++;
    for (int lane = 0; lane < GROUP_LANES; lane++)
      send_lane(lane);
  end

  always @(posedge clk_rxb) begin
    rx_edges[1]++;
    for (int lane = GROUP_LANES; lane < LANES; lane++)
      send_lane(lane);
  end

  // slot expectation

  int          lane_state [LANES] = '{default: '0};
  int          lane_loose_until [LANES] = '{default: '0};
  logic [7:0]  eff_target [LANES] = '{default: '0};
  logic [7:0]  old_target [LANES] = '{default: '0};
  int          old_target_until [LANES] = '{default: '0};
  logic [3:0]  slot_lane [LANES] = '{default: '0};
  logic [3:0]  slot_old_lane [LANES] = '{default: '0};
  int          slot_change_until [LANES] = '{default: '0};
  bit          slot_new_seen [LANES] = '{default: '0};
  bit          time_locked = 0;
  logic [23:0] time_offset = '0;
  logic [23:0] anchor_low = '0;
  logic [23:0] anchor_high = '0;
  logic [23:0] offset_guess = '0;
  bit          time_exact = 0;
  logic [23:0] time_expected = '0;
  int          time_read_delay = -1;
  bit          counting = 0;
  longint      valid_words = 0;
  int          first_valid [LANES] = '{default: '0};

  // data bits and bit 59 of a slot fed by a disabled lane
  bit          slot_keep [LANES] = '{default: '0};
  int          slot_keep_from [LANES] = '{default: '0};
  bit          slot_keep_taken [LANES] = '{default: '0};
  logic [56:0] slot_kept [LANES] = '{default: '0};

  function automatic int exit_cycle(int lane, logic [23:0] sender);
    logic [23:0] value = sender + 24'(eff_target[lane]) + 24'd4 - time_offset;
    return int'(value);
  endfunction

  function automatic bit stream_hit(int lane, logic [23:0] sender);
    int leave = exit_cycle(lane, sender);
    return time_locked && leave >= stream_first && leave < stream_last && (leave - stream_first) % 2 == 0;
  endfunction

  // 2: exact word, 1: quiet (valid, arrive and parity low), 0: neither
  function automatic int judge_at(int lane, int at, logic [63:0] word, logic [7:0] lane_target);
    logic [23:0] sender = 24'(at) + time_offset - 24'(lane_target) - 24'd4;
    logic [63:0] sent = sent_word[lane][sender[7:0]];
    bit quiet = word[58:56] === 3'b000;
    bit exact;
    if (!time_locked || sent_time[lane][sender[7:0]] !== sender)
      return quiet ? 1 : 0;
    if (!sent_strobe[lane][sender[7:0]]) begin
      exact = word[63:56] === 8'h00;
    end else if (!crc_good(sent)) begin
      exact = word[63:56] === {4'h0, 1'b1, sent[58], 2'b00} && word[55:0] === sent[55:0];
    end else begin
      exact = word[63:56] === {4'h0, 1'b0, sent[58], sent[57] & sent[56], sent[56]}
              && word[55:0] === sent[55:0];
    end
    if (exact)
      return 2;
    return quiet ? 1 : 0;
  endfunction

  // while a new delay takes effect, words of the old one may still come
  function automatic int judge(int lane, int at, logic [63:0] word);
    int verdict = judge_at(lane, at, word, eff_target[lane]);
    if (verdict != 2 && old_target_until[lane] > at && judge_at(lane, at, word, old_target[lane]) == 2)
      return 2;
    return verdict;
  endfunction

  task automatic try_lock(int lane, int at, logic [63:0] word);
    logic [23:0] offset;
    if (time_locked || word[56] !== 1'b1 || word[27:24] !== lane[3:0])
      return;
    offset = word[23:0] + 24'(eff_target[lane]) + 24'd4 - 24'(at);
    if (24'(offset - anchor_low) > 24'(anchor_high - anchor_low))
      fail($sformatf("slot timing: lane %0d word of sender time %0d implies local_time offset %0d outside %0d..%0d",
                     lane, word[23:0], $signed(offset), $signed(anchor_low), $signed(anchor_high)));
    if (time_exact && offset !== time_expected)
      fail($sformatf("slot timing: lane %0d word of sender time %0d and TARGET %0d left with local_time %0d, not T + TARGET + 4",
                     lane, word[23:0], eff_target[lane], 24'(at) + time_expected));
    time_offset = offset;
    offset_guess = offset;
    time_locked = 1'b1;
    note($sformatf("local_time locked, offset %0d", $signed(offset)));
  endtask

  task automatic check_slot(int slot, int at);
    logic [63:0] word = east_data[64*slot +: 64];
    int lane = slot_lane[slot];
    int verdict;
    int state;
    if (east_valid[slot] !== word[56])
      fail($sformatf("slot %0d: east_valid %b but bit 56 %b", slot, east_valid[slot], word[56]));
    if (word[63:60] != 4'h0)
      fail($sformatf("slot %0d: bits 63:60 are %h", slot, word[63:60]));
    if (counting && word[56] === 1'b1)
      valid_words++;
    if (slot_keep[slot] && at >= slot_keep_from[slot]) begin
      if (!slot_keep_taken[slot]) begin
        slot_kept[slot] = {word[59], word[55:0]};
        slot_keep_taken[slot] = 1'b1;
      end else if ({word[59], word[55:0]} !== slot_kept[slot]) begin
        fail($sformatf("slot %0d: fed by disabled lane %0d, bits 59 and 55:0 changed from %h to %h",
                       slot, lane, slot_kept[slot], {word[59], word[55:0]}));
        slot_kept[slot] = {word[59], word[55:0]};
      end
    end

    // crossbar change in progress
    if (slot_change_until[slot] > at && !slot_new_seen[slot]) begin
      int old_lane = slot_old_lane[slot];
      try_lock(lane, at, word);
      if (judge(lane, at, word) == 2 && word[56] === 1'b1) begin
        slot_new_seen[slot] = 1'b1;
        return;
      end
      if (judge(old_lane, at, word) == 2 || judge(lane, at, word) >= 1 || judge(old_lane, at, word) >= 1)
        return;
      fail($sformatf("slot %0d: word %h is from neither lane %0d nor lane %0d", slot, word, old_lane, lane));
      return;
    end

    state = lane_state[lane];
    if (lane_loose_until[lane] > at && state != LANE_MAYBE)
      state = -1;
    if (state != LANE_OFF)
      try_lock(lane, at, word);
    verdict = judge(lane, at, word);
    case (state)
      LANE_OFF: begin
        if (word[58:56] !== 3'b000)
          fail($sformatf("slot %0d: lane %0d is not aligned but the slot carries %b in bits 58:56 (word %h)",
                         slot, lane, word[58:56], word));
      end
      LANE_FIRM: begin
        if (verdict != 2)
          fail($sformatf("slot %0d: lane %0d word %h is not the word sent at %0d",
                         slot, lane, word, 24'(at) + time_offset - 24'(eff_target[lane]) - 24'd4));
      end
      default: begin
        if (word[56] === 1'b1 && verdict != 2)
          fail($sformatf("slot %0d: lane %0d valid word %h is not the word sent at %0d",
                         slot, lane, word, 24'(at) + time_offset - 24'(eff_target[lane]) - 24'd4));
        else if (verdict == 0)
          fail($sformatf("slot %0d: lane %0d invalid word %h carries arrive or parity", slot, lane, word));
        else if (state == LANE_MAYBE && word[56] === 1'b1) begin
          lane_state[lane] = LANE_FIRM;
          first_valid[lane] = at;
        end
      end
    endcase
  endtask

  // slot watch across a change of source

  bit          watch_on [LANES] = '{default: '0};
  logic [3:0]  watch_lane [LANES][2];
  logic [7:0]  watch_target [LANES][2];
  int          watch_words [LANES][2];
  int          watch_switch [LANES] = '{default: '0};

  task automatic watch_slot(int slot, int at);
    logic [63:0] word = east_data[64*slot +: 64];
    bit from_old = word[56] === 1'b1 && judge_at(watch_lane[slot][0], at, word, watch_target[slot][0]) == 2;
    bit from_new = word[56] === 1'b1 && judge_at(watch_lane[slot][1], at, word, watch_target[slot][1]) == 2;
    if (from_new) begin
      if (watch_words[slot][1] == 0)
        watch_switch[slot] = at;
      watch_words[slot][1]++;
    end else if (from_old && watch_words[slot][1] == 0) begin
      watch_words[slot][0]++;
    end else if (from_old) begin
      fail($sformatf("slot %0d: word of the old source at cycle %0d after the new source began at %0d",
                     slot, at, watch_switch[slot]));
    end else begin
      fail($sformatf("slot %0d: word %h is not a valid word of lane %0d with target %0d nor of lane %0d with target %0d",
                     slot, word, watch_lane[slot][0], watch_target[slot][0], watch_lane[slot][1], watch_target[slot][1]));
    end
  endtask

  task automatic start_watch(int slot, int old_lane, int new_lane, int new_target);
    watch_lane[slot][0] = 4'(old_lane);
    watch_target[slot][0] = eff_target[old_lane];
    watch_lane[slot][1] = 4'(new_lane);
    watch_target[slot][1] = 8'(new_target);
    watch_words[slot][0] = 0;
    watch_words[slot][1] = 0;
    watch_on[slot] = 1'b1;
  endtask

  task automatic stop_watch(int slot, string what);
    watch_on[slot] = 1'b0;
    if (watch_words[slot][1] == 0)
      fail($sformatf("slot %0d: no word of the new source after %s", slot, what));
    else if (verbose)
      note($sformatf("slot %0d: %s took effect at cycle %0d after %0d old words", slot, what, watch_switch[slot],
                     watch_words[slot][0]));
  endtask

  task automatic lane_off(int lane, int grace = GRACE);
    lane_state[lane] = LANE_OFF;
    lane_loose_until[lane] = cycle + grace;
  endtask

  // a slot that was reset keeps a zero word
  task automatic keep_slot(int slot, int from, bit zero);
    slot_keep[slot] = 1'b1;
    slot_keep_from[slot] = from;
    slot_keep_taken[slot] = zero;
    slot_kept[slot] = '0;
  endtask

  // barrier outputs

  int release_count = 0;
  int release_last = 0;
  int tx_count = 0;
  bit tx_last_parity = 0;
  bit core_down = 0;
  int core_down_since = 0;
  int release_log [$];
  bit logging_releases = 0;
  int tx_log [$];
  bit done_stream = 0;
  logic [15:0] done_stream_mask = 16'h0001;
  int done_stream_pulses = 0;
  event done_stream_changed;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (monitor_on) begin
      for (int slot = 0; slot < LANES; slot++) begin
        check_slot(slot, cycle);
        if (watch_on[slot])
          watch_slot(slot, cycle);
      end
      if (east_release === 1'b1) begin
        if (release_last == cycle - 1)
          fail("east_release high in two successive cycles");
        if (core_down && cycle - core_down_since > 6)
          fail("east_release while the core is in reset");
        release_count++;
        release_last = cycle;
        if (logging_releases)
          release_log.push_back(cycle);
      end else if (east_release !== 1'b0) begin
        fail("east_release unknown");
      end
      if (tx_arrive === 1'b1) begin
        tx_count++;
        tx_last_parity = tx_parity;
        if (logging_releases)
          tx_log.push_back(cycle);
        if (tx_parity !== 1'b0 && tx_parity !== 1'b1)
          fail("tx_parity unknown");
      end else if (tx_arrive !== 1'b0) begin
        fail("tx_arrive unknown");
      end
      // a stitched netlist shows its chain ends here, so only an unknown value is a fault
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b in functional use", scan_out));
    end
  end

  // register port

  bit cfg_down = 0;
  int cfg_down_edges = 0;
  int cfg_up_edge = 0;
  int reset_generation = 0;
  bit port_busy = 0;
  logic [2:0] request_prev = '0;
  bit clr_prev = 0;
  int request_change_ok_until = 0;
  int dma_expect [$];
  int dma_seen [$];
  bit dma_any_expected = 0;

  always @(posedge clk_cfg) begin
    logic [2:0] request;
    int kind;
    int wanted;
    cfg_cycle <= cfg_cycle + 1;
    request = {dma_lsreq, dma_sreq, dma_breq};
    if (monitor_on) begin
      if (cfg_ack !== 1'b1 && cfg_rdata !== 32'h0)
        fail($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1)
        fail("cfg_ack unknown");
      if ($isunknown(request))
        fail("DMA request unknown");

      // port held in reset: what the first two edges set may still show, the third clears it
      if (cfg_down && cfg_down_edges > 2 && (cfg_ack !== 1'b0 || request !== 3'b000))
        fail("cfg_ack or a DMA request high three clk_cfg edges after a reset asserted");
      if (!cfg_down && cfg_cycle - cfg_up_edge <= 1 && (cfg_ack !== 1'b0 || request !== 3'b000))
        fail("cfg_ack or a DMA request high in the first cycle after a reset");

      // request handshake
      if ($countones(request) > 1)
        fail($sformatf("more than one DMA request high (%b)", request));
      if (clr_prev && request !== 3'b000)
        fail("DMA request still high in the cycle after dma_clr");
      if (request_prev != 3'b000 && request != request_prev && !clr_prev && !cfg_down
          && cfg_cycle > request_change_ok_until)
        fail($sformatf("DMA request changed from %b to %b without dma_clr", request_prev, request));
      if (request_prev == 3'b000 && request != 3'b000 && !cfg_down) begin
        kind = request[0] ? REQUEST_BURST : request[1] ? REQUEST_SINGLE : REQUEST_LAST;
        dma_seen.push_back(kind);
        if (verbose)
          note($sformatf("DMA request %0d", kind));
        if (dma_expect.size() > 0) begin
          wanted = dma_expect.pop_front();
          if (kind != wanted)
            fail($sformatf("DMA request %0d where the model expects %0d", kind, wanted));
        end else if (dma_any_expected == 1'b0) begin
          fail($sformatf("DMA request %0d with no transfer left", kind));
        end
      end
    end
    request_prev = request;
    clr_prev = dma_clr;
    if (cfg_down)
      cfg_down_edges++;
  end

  // accesses queue for one server process, for the same reason as the job servers below
  bit          queued_write [$];
  logic [11:0] queued_addr [$];
  logic [31:0] queued_data [$];
  bit          queued_dma [$];
  int          tickets_issued = 0;
  int          request_cycle = 0;
  event        request_raised;
  event        port_kick;
  event        port_answer;
  int          tickets_done = 0;
  logic [31:0] answer_data [64] = '{default: '0};
  bit          answer_dropped [64] = '{default: '0};

  task automatic reg_access(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata,
                            input bit from_dma, output bit dropped);
    int ticket = tickets_issued;
    tickets_issued++;
    queued_write.push_back(write);
    queued_addr.push_back(addr);
    queued_data.push_back(wdata);
    queued_dma.push_back(from_dma);
    -> port_kick;
    while (tickets_done <= ticket)
      @(port_answer);
    rdata = answer_data[ticket % 64];
    dropped = answer_dropped[ticket % 64];
  endtask

  task automatic port_server();
    forever begin
      logic [31:0] rdata;
      bit dropped;
      while (queued_addr.size() == 0 || port_busy)
        @(port_kick);
      port_busy = 1'b1;
      serve_access(queued_write.pop_front(), queued_addr.pop_front(), queued_data.pop_front(),
                   queued_dma.pop_front(), rdata, dropped);
      answer_data[tickets_done % 64] = rdata;
      answer_dropped[tickets_done % 64] = dropped;
      tickets_done++;
      port_busy = 1'b0;
      -> port_answer;
    end
  endtask

  task automatic serve_access(bit write, logic [11:0] addr, logic [31:0] wdata, bit from_dma,
                              output logic [31:0] rdata, output bit dropped);
    int edges;
    int generation;
    bit first_after_reset;
    dropped = 1'b0;
    rdata = '0;
    forever begin
      while (cfg_down)
        cfg_step();
      generation = reset_generation;
      cfg_step();
      first_after_reset = cfg_cycle - cfg_up_edge < 8;
      cfg_write <= write;
      cfg_addr <= addr;
      cfg_wdata <= write ? wdata : next_random();
      cfg_req <= 1'b1;
      request_cycle = cycle;
      -> request_raised;
      edges = 0;
      do begin
        cfg_step();
        edges++;
      end while (cfg_ack !== 1'b1 && edges < 100 && generation == reset_generation);
      if (generation != reset_generation) begin
        cfg_req <= 1'b0;
        if (from_dma) begin
          dropped = 1'b1;
          break;
        end
        continue;
      end
      if (edges >= 100) begin
        fail($sformatf("no acknowledge for %s of %h", write ? "write" : "read", addr));
        cfg_req <= 1'b0;
        break;
      end
      rdata = cfg_rdata;
      if (write && rdata !== 32'h0)
        fail($sformatf("cfg_rdata %h for a write of %h", rdata, addr));
      if (!first_after_reset) begin
        if (addr >= 12'h060 && addr <= 12'h06F) begin
          if (edges - 1 != 2)
            fail($sformatf("access to %h acknowledged after %0d clk_cfg cycles, not 2", addr, edges - 1));
        end else if (edges - 1 < 4 || edges - 1 > 6) begin
          fail($sformatf("access to %h acknowledged after %0d clk_cfg cycles, not 4 to 6", addr, edges - 1));
        end
      end
      cfg_req <= 1'b0;
      edges = 0;
      do begin
        cfg_step();
        edges++;
        if (cfg_ack === 1'b1 && cfg_rdata !== rdata)
          fail($sformatf("cfg_rdata changed while cfg_ack was high (%h to %h)", rdata, cfg_rdata));
      end while (cfg_ack === 1'b1 && edges < 10);
      if (edges - 1 > 3)
        fail("cfg_ack still high three cycles after cfg_req fell");
      break;
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    bit dropped;
    reg_access(1'b1, addr, data, ignored, 1'b0, dropped);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit dropped;
    reg_access(1'b0, addr, 32'h0, data, 1'b0, dropped);
  endtask

  task automatic run_reg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h %s reads %h, expected %h (mask %h)", addr, what, data, expected, mask));
  endtask

  task automatic hold_request(logic [11:0] addr, int extra, output logic [31:0] data);
    // a request held high after its acknowledge must not be taken twice
    int edges = 0;
    while (port_busy || queued_addr.size() > 0)
      cfg_step();
    port_busy = 1'b1;
    cfg_step();
    cfg_write <= 1'b0;
    cfg_addr <= addr;
    cfg_req <= 1'b1;
    do begin
      cfg_step();
      edges++;
    end while (cfg_ack !== 1'b1 && edges < 100);
    data = cfg_rdata;
    repeat (extra) begin
      cfg_step();
      if (cfg_ack !== 1'b1)
        fail("cfg_ack fell while cfg_req was still high");
    end
    cfg_req <= 1'b0;
    repeat (4) cfg_step();
    if (cfg_ack !== 1'b0)
      fail("cfg_ack stays high after cfg_req fell");
    port_busy = 1'b0;
    -> port_kick;
  endtask

  // procedures used in many places run in server processes, one call at a time, because the simulator
  // would otherwise copy each of them, with all it calls, into every caller
  logic [15:0] job_mask [5] = '{default: '0};
  int          job_number [5][2] = '{default: '{default: '0}};
  logic [31:0] job_word [5][3] = '{default: '{default: '0}};
  string       job_text [5];
  int          jobs_asked [5] = '{default: '0};
  int          jobs_done [5] = '{default: '0};
  event        job_asked;
  event        job_finished;

  localparam int JOB_TRAIN = 0;
  localparam int JOB_BRING_UP = 1;
  localparam int JOB_WRITE_DELAY = 2;
  localparam int JOB_WAIT_ALIGNED = 3;
  localparam int JOB_EXPECT = 4;

  task automatic ask(int kind);
    jobs_asked[kind]++;
    -> job_asked;
    while (jobs_done[kind] != jobs_asked[kind])
      @(job_finished);
  endtask

  task automatic train(logic [15:0] mask, int code = 1, bit reset_sender = 1'b1);
    job_mask[JOB_TRAIN] = mask;
    job_number[JOB_TRAIN][0] = code;
    job_number[JOB_TRAIN][1] = reset_sender;
    ask(JOB_TRAIN);
  endtask

  task automatic bring_up(logic [15:0] mask, int latency_goal = 24, int delay_goal = 30);
    job_mask[JOB_BRING_UP] = mask;
    job_number[JOB_BRING_UP][0] = latency_goal;
    job_number[JOB_BRING_UP][1] = delay_goal;
    ask(JOB_BRING_UP);
  endtask

  task automatic write_delay(int lane, logic [31:0] word);
    job_number[JOB_WRITE_DELAY][0] = lane;
    job_word[JOB_WRITE_DELAY][0] = word;
    ask(JOB_WRITE_DELAY);
  endtask

  task automatic wait_aligned(logic [15:0] mask, int limit = 3000);
    job_mask[JOB_WAIT_ALIGNED] = mask;
    job_number[JOB_WAIT_ALIGNED][0] = limit;
    ask(JOB_WAIT_ALIGNED);
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                            string what = "");
    job_word[JOB_EXPECT][0] = {20'h0, addr};
    job_word[JOB_EXPECT][1] = expected;
    job_word[JOB_EXPECT][2] = mask;
    job_text[JOB_EXPECT] = what;
    ask(JOB_EXPECT);
  endtask

  task automatic job_server(int kind);
    forever begin
      while (jobs_asked[kind] == jobs_done[kind])
        @(job_asked);
      case (kind)
        JOB_TRAIN: run_train(job_mask[kind], job_number[kind][0], job_number[kind][1] != 0);
        JOB_BRING_UP: run_bring_up(job_mask[kind], job_number[kind][0], job_number[kind][1]);
        JOB_WRITE_DELAY: run_write_delay(job_number[kind][0], job_word[kind][0]);
        JOB_WAIT_ALIGNED: run_wait_aligned(job_mask[kind], job_number[kind][0]);
        default: run_reg_expect(job_word[kind][0][11:0], job_word[kind][1], job_word[kind][2], job_text[kind]);
      endcase
      jobs_done[kind]++;
      -> job_finished;
    end
  endtask

  // DMA controller

  bit          dma_serve = 0;
  int          dma_burst_words = 0;
  int          dma_stall_after = 0;
  logic [31:0] dma_words [$];

  task automatic dma_controller();
    forever begin
      cfg_step();
      if (dma_serve && !cfg_down && (dma_breq === 1'b1 || dma_sreq === 1'b1 || dma_lsreq === 1'b1)) begin
        int count = dma_breq === 1'b1 ? dma_burst_words : 1;
        bit dropped = 1'b0;
        for (int i = 0; i < count && !dropped; i++) begin
          logic [31:0] word;
          while (dma_stall_after == 0 && !cfg_down && !dropped) begin
            cfg_step();
            dropped = dma_breq !== 1'b1 && dma_sreq !== 1'b1 && dma_lsreq !== 1'b1;
          end
          if (cfg_down || dropped || (dma_breq !== 1'b1 && dma_sreq !== 1'b1 && dma_lsreq !== 1'b1)) begin
            dropped = 1'b1;
            break;
          end
          reg_access(1'b0, REG_FIFO_DATA, 32'h0, word, 1'b1, dropped);
          if (!dropped) begin
            dma_words.push_back(word);
            if (dma_stall_after > 0)
              dma_stall_after--;
          end
        end
        if (dropped)
          continue;
        dma_clr <= 1'b1;
        cfg_step();
        dma_clr <= 1'b0;
      end
    end
  endtask

  function automatic int burst_words(int code);
    case (code)
      0: return 1;
      1: return 4;
      2: return 8;
      default: return 16;
    endcase
  endfunction

  task automatic expect_requests(int length, int burst);
    int left = length;
    while (left > 0) begin
      if (left > burst) begin
        dma_expect.push_back(REQUEST_BURST);
        left -= burst;
      end else if (left >= 2) begin
        dma_expect.push_back(REQUEST_SINGLE);
        left--;
      end else begin
        dma_expect.push_back(REQUEST_LAST);
        left--;
      end
    end
  endtask

  task automatic start_transfer(int length, int code, bit expect_sequence = 1'b1);
    dma_burst_words = burst_words(code);
    dma_expect.delete();
    dma_seen.delete();
    if (expect_sequence)
      expect_requests(length, dma_burst_words);
    dma_serve = 1'b1;
    request_change_ok_until = cfg_cycle + 12;
    reg_write(REG_DMA_CTRL, {4'h0, 12'(length), 14'h0, 2'(code)});
    request_change_ok_until = cfg_cycle + 2;
  endtask

  task automatic wait_words(int count, int limit_cycles, string what);
    int waited = 0;
    while (dma_words.size() < count && waited < limit_cycles) begin
      core_step();
      waited++;
    end
    if (dma_words.size() < count)
      fail($sformatf("%s: %0d of %0d words read by the DMA controller", what, dma_words.size(), count));
    repeat (40) core_step();
    if (dma_expect.size() != 0)
      fail($sformatf("%s: %0d expected DMA requests never came", what, dma_expect.size()));
  endtask

  // procedures shared by the tests

  logic [15:0] lane_enable = '0;
  logic [7:0]  target [LANES] = '{default: '0};
  logic [7:0]  load_number [2] = '{default: '0};
  int          latency [LANES] = '{default: '0};
  logic [31:0] result [LANES] = '{default: '0};
  bit          result_new [LANES] = '{default: '0};
  int          group_sum [2] = '{default: '0};
  bit          group_sum_valid [2] = '{default: '0};
  int          pending_results [LANES] = '{default: '0};
  bit          delay_ok [LANES] = '{default: '0};
  int          delay_table_diff [0:255];
  logic [7:0]  delay_table_flags [0:255];
  logic [7:0]  delay_table_delay [0:255];
  int          delay_table_size = 0;

  task automatic set_latency(int lane, int goal);
    // sender time is chosen so that the measured latency lands near goal
    logic [23:0] local_now = 24'(cycle) + (time_locked ? time_offset : offset_guess);
    sender_time[lane] = local_now - 24'(goal) - 24'd3;
  endtask

  task automatic write_enable(logic [15:0] mask);
    logic [15:0] stopping = lane_enable & ~mask;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!mask[lane] && lane_enable[lane])
        lane_off(lane, 1000);
      if (mask[lane] && !lane_enable[lane] && delay_ok[lane])
        lane_state[lane] = LANE_MAYBE;
    end
    for (int slot = 0; slot < LANES; slot++)
      if (mask[slot_lane[slot]] || stopping[slot_lane[slot]])
        slot_keep[slot] = 1'b0;
    reg_write(REG_LANE_ENABLE, {16'h0, mask});
    for (int lane = 0; lane < LANES; lane++)
      if (!mask[lane])
        lane_off(lane);
    for (int slot = 0; slot < LANES; slot++)
      if (stopping[slot_lane[slot]])
        keep_slot(slot, cycle + GRACE, 1'b0);
    lane_enable = mask;
  endtask

  task automatic write_target(int lane, int value);
    target[lane] = 8'(value);
    reg_write(REG_TARGET + 12'(lane), {24'h0, 8'(value)});
  endtask

  task automatic expect_select(int slot, int lane, int window);
    slot_old_lane[slot] = slot_lane[slot];
    slot_lane[slot] = 4'(lane);
    slot_new_seen[slot] = slot_old_lane[slot] == slot_lane[slot];
    slot_change_until[slot] = cycle + window;
  endtask

  task automatic write_select(int slot, int lane);
    // a slot moved between two disabled lanes keeps its word
    bit keep_on = !lane_enable[lane] && !lane_enable[slot_lane[slot]];
    slot_old_lane[slot] = slot_lane[slot];
    slot_lane[slot] = 4'(lane);
    slot_new_seen[slot] = slot_old_lane[slot] == slot_lane[slot];
    slot_change_until[slot] = cycle + 200;
    if (!keep_on)
      slot_keep[slot] = 1'b0;
    reg_write(REG_XBAR_SELECT + 12'(slot), {28'h0, 4'(lane)});
    slot_change_until[slot] = cycle + GRACE;
    if (!keep_on && !lane_enable[lane])
      keep_slot(slot, cycle + GRACE, 1'b0);
  endtask

  task automatic reload_group(int group);
    load_number[group]++;
    group_sum_valid[group] = 1'b0;
    for (int lane = group * GROUP_LANES; lane < (group + 1) * GROUP_LANES; lane++) begin
      lane_off(lane, 1000);
      result_new[lane] = 1'b0;
      delay_ok[lane] = 1'b0;
    end
  endtask

  task automatic check_result(logic [31:0] word);
    int lane = word[19:16];
    int group = group_of(lane);
    int measured = word[15:8];
    int difference = int'(target[lane]) - measured;
    bit out_of_range = difference < 12 || difference > 116;
    if (word[21] !== 1'b1 || word[23:22] !== 2'b00) begin
      fail($sformatf("result word %h is not marked as a result", word));
      return;
    end
    if (pending_results[lane] == 0) begin
      fail($sformatf("result word %h for lane %0d, which has no measurement outstanding", word, lane));
      return;
    end
    pending_results[lane]--;
    if (word[7:0] !== 8'(difference))
      fail($sformatf("result of lane %0d: delay %0d, expected TARGET %0d - L %0d", lane, word[7:0], target[lane], measured));
    if (word[20] !== out_of_range)
      fail($sformatf("result of lane %0d: out-of-range bit %b for TARGET - L = %0d", lane, word[20], difference));
    for (int i = 0; i < delay_table_size; i++)
      if (delay_table_diff[i] == difference && (word[20] !== delay_table_flags[i][0] || word[7:0] !== delay_table_delay[i]))
        fail($sformatf("result of lane %0d differs from the model's table for %0d", lane, difference));
    if (word[31:24] !== load_number[group])
      note($sformatf("result of lane %0d carries load number %0d, current %0d", lane, word[31:24], load_number[group]));
    if (word[31:24] === load_number[group]) begin
      // lanes of one group measured under one load share rx_time
      int offset = int'(sender_time[lane] - 24'(rx_edges[group]));
      if (group_sum_valid[group]) begin
        int expected = group_sum[group] - offset;
        if (expected < 0 || expected > 255)
          expected = 255;
        if (measured != expected)
          fail($sformatf("lane %0d latency %0d, the rest of group %0d gives %0d", lane, measured, group, expected));
      end else if (measured < 255) begin
        group_sum[group] = measured + offset;
        group_sum_valid[group] = 1'b1;
      end
    end
    latency[lane] = measured;
    result[lane] = word;
    result_new[lane] = 1'b1;
    if (verbose)
      note($sformatf("result %h: lane %0d latency %0d delay %0d", word, lane, measured, word[7:0]));
  endtask

  task automatic expect_results(logic [15:0] mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        pending_results[lane]++;
  endtask

  task automatic check_results_done(logic [15:0] mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && pending_results[lane] != 0) begin
        fail($sformatf("no result for lane %0d", lane));
        pending_results[lane] = 0;
      end
  endtask

  task automatic run_train(logic [15:0] mask, int code, bit reset_sender);
    int count = $countones(mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane]) begin
        send_mode[lane] = SEND_TRAIN;
        result_new[lane] = 1'b0;
      end
    expect_results(mask);
    dma_words.delete();
    start_transfer(count, code);
    reg_write(REG_TRAIN, {16'h0, mask});
    wait_words(count, 8000, "training");
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && reset_sender)
        send_mode[lane] = SEND_DATA;
    while (dma_words.size() > 0)
      check_result(dma_words.pop_front());
    check_results_done(mask);
    reg_expect(REG_TRAIN, 32'h0, {16'h0, mask}, "after training");
    reg_expect(REG_DMA_CTRL, 32'h0, 32'h8FFF_0000, "after the transfer");
  endtask

  function automatic bit delay_acceptable(logic [31:0] word, int group);
    return word[31:24] == load_number[group] && !word[20] && word[7:0] >= 12 && word[7:0] <= 116;
  endfunction

  task automatic run_write_delay(int lane, logic [31:0] word);
    int group = group_of(lane);
    bit accept = delay_acceptable(word, group);
    logic [7:0] new_target = word[15:8] + word[7:0];
    if (accept && new_target != eff_target[lane]) begin
      old_target[lane] = eff_target[lane];
      old_target_until[lane] = cycle + 1000;
      eff_target[lane] = new_target;
      if (lane_state[lane] == LANE_FIRM)
        lane_state[lane] = LANE_MAYBE;
    end
    if (accept && lane_enable[lane] && lane_state[lane] == LANE_OFF)
      lane_state[lane] = LANE_MAYBE;
    if (accept)
      delay_ok[lane] = 1'b1;
    reg_write(REG_DELAY + 12'(lane), word);
    if (old_target_until[lane] > cycle)
      old_target_until[lane] = cycle + GRACE;
    if (accept) begin
      reg_expect(REG_DELAY + 12'(lane), {load_number[group], 2'b00, 1'b1, 13'h0, word[7:0]}, 32'hFF20_00FF,
                 $sformatf("of lane %0d after an accepted write", lane));
    end else begin
      reg_expect(REG_LANE_ERRORS, 32'(1) << (16 + lane), 32'(1) << (16 + lane),
                 $sformatf("refused bit of lane %0d", lane));
      reg_write(REG_LANE_ERRORS, 32'(1) << (16 + lane));
    end
  endtask

  task automatic apply_results(logic [15:0] mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && result_new[lane])
        write_delay(lane, result[lane]);
  endtask

  function automatic bit lane_visible(int lane);
    for (int slot = 0; slot < LANES; slot++)
      if (slot_lane[slot] == lane)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_wait_aligned(logic [15:0] mask, int limit);
    logic [31:0] status;
    int waited = 0;
    int longest = 0;
    do begin
      reg_read(REG_LANE_STATUS, status);
      waited += 60;
    end while ((status[15:0] & mask) != mask && waited < limit);
    if ((status[15:0] & mask) != mask) begin
      logic [31:0] enable;
      logic [31:0] groups;
      logic [31:0] delay;
      reg_read(REG_LANE_ENABLE, enable);
      reg_read(REG_GROUP_STATUS, groups);
      reg_read(REG_DELAY, delay);
      fail($sformatf("lanes %h not aligned (LANE_STATUS %h, LANE_ENABLE %h, GROUP_STATUS %h, DELAY of lane 0 %h)",
                     mask, status[15:0], enable, groups, delay));
    end
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && eff_target[lane] > longest)
        longest = eff_target[lane];
    repeat (longest + 20) core_step();
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && send_mode[lane] == SEND_DATA && lane_state[lane] != LANE_FIRM && lane_visible(lane))
        fail($sformatf("lane %0d aligned but no word of it has reached its slot", lane));
  endtask

  task automatic run_bring_up(logic [15:0] mask, int latency_goal, int delay_goal);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane]) begin
        lane_off(lane);
        set_latency(lane, latency_goal + lane % 5);
        write_target(lane, latency_goal + lane % 5 + delay_goal + lane % 3);
      end
    write_enable(lane_enable | mask);
    train(mask);
    apply_results(mask);
    if ((mask & ~delay_mask()) != 16'h0) begin
      // the latency was not where it was aimed; aim the target at the measured one
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane] && !delay_ok[lane])
          write_target(lane, latency[lane] + delay_goal + lane % 3);
      train(mask & ~delay_mask());
      apply_results(mask & ~delay_mask());
    end
    wait_aligned(mask);
  endtask

  // resets

  task automatic power_up();
    for (int lane = 0; lane < LANES; lane++) begin
      send_mode[lane] = SEND_DATA;
      sender_time[lane] = 24'(next_random());
      lane_state[lane] = LANE_OFF;
      lane_loose_until[lane] = 0;
      slot_lane[lane] = 4'(lane);
      slot_old_lane[lane] = 4'(lane);
      slot_change_until[lane] = 0;
      keep_slot(lane, 0, 1'b1);
      target[lane] = 8'h0;
      eff_target[lane] = 8'h0;
      delay_ok[lane] = 1'b0;
      pending_results[lane] = 0;
    end
    lane_enable = 16'h0;
    cfg_down = 1'b1;
    core_down = 1'b1;
    repeat (80) core_step();
    monitor_on = 1'b1;
    repeat (20) core_step();
    #(0.37 * period_ns) rst_rxa_n = 1'b1;
    #(0.29 * period_ns) rst_rxb_n = 1'b1;
    repeat (3) core_step();
    #(0.41 * period_ns) rst_cfg_n = 1'b1;
    #(1.73 * period_ns) rst_core_n = 1'b1;
    core_released();
    cfg_step();
    cfg_down = 1'b0;
    cfg_up_edge = cfg_cycle;
    repeat (4) cfg_step();
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    check_time_read("after power-up");
  endtask

  task automatic core_released();
    // local_time starts from 0 two to four cycles after the release
    int released = cycle;
    core_down = 1'b0;
    time_locked = 1'b0;
    anchor_low = -24'(released + 8);
    anchor_high = -24'(released);
    offset_guess = -24'(released + 4);

    // every release is placed clear of the core edges, so the four reset flops let local_time count from 0
    // at the fourth edge after it
    time_exact = 1'b1;
    time_expected = -24'(released + 4);
    load_number[0] = 8'd1;
    load_number[1] = 8'd1;
    group_sum_valid[0] = 1'b0;
    group_sum_valid[1] = 1'b0;
  endtask

  task automatic assert_reset(string which);
    case (which)
      "core": rst_core_n = 1'b0;
      "cfg": rst_cfg_n = 1'b0;
      "rxa": rst_rxa_n = 1'b0;
      default: rst_rxb_n = 1'b0;
    endcase
    if (which == "core" || which == "cfg") begin
      if (!cfg_down) begin
        cfg_down = 1'b1;
        cfg_down_edges = 0;
      end
      reset_generation++;
    end
    if (which == "core") begin
      core_down = 1'b1;
      core_down_since = cycle;
      for (int slot = 0; slot < LANES; slot++)
        keep_slot(slot, cycle + GRACE, 1'b1);
    end
  endtask

  task automatic release_reset(string which);
    case (which)
      "core": rst_core_n = 1'b1;
      "cfg": rst_cfg_n = 1'b1;
      "rxa": rst_rxa_n = 1'b1;
      default: rst_rxb_n = 1'b1;
    endcase
    if ((which == "core" || which == "cfg") && rst_core_n && rst_cfg_n) begin
      cfg_down = 1'b0;
      cfg_up_edge = cfg_cycle;
    end
  endtask

  // barrier scenarios from the model

  logic [47:0] scenario [0:2047];

  task automatic settle_barrier(int quiet = 10);
    int still = 0;
    int waited = 0;
    while (still < quiet && waited < 2000) begin
      core_step();
      waited++;
      if (release_last >= cycle - 1)
        still = 0;
      else
        still++;
    end
  endtask

  task automatic pulse_done(logic [15:0] clusters);
    core_step();
    east_done <= clusters;
    core_step();
    east_done <= 16'h0;
  endtask

  task automatic send_arrive(int slot, bit parity, bit bad);
    int lane = slot_lane[slot];
    int leave;
    if (lane_state[lane] != LANE_FIRM)
      fail($sformatf("arrive on slot %0d, whose lane %0d is not aligned", slot, lane));
    arrive_sent[lane] = 1'b0;
    arrive_pending_parity[lane] = parity;
    arrive_pending_bad[lane] = bad;
    arrive_pending[lane] = 1'b1;
    while (!arrive_sent[lane])
      core_step();
    leave = exit_cycle(lane, arrive_sent_time[lane]);
    while (cycle <= leave + 1)
      core_step();
  endtask

  task automatic run_scenarios(string path);
    int index = 0;
    int release_base = release_count;
    int tx_base = tx_count;
    $readmemh(path, scenario);
    forever begin
      logic [7:0] operation = scenario[index][47:40];
      logic [7:0] argument = scenario[index][39:32];
      logic [31:0] value = scenario[index][31:0];
      index++;
      case (operation)
        8'h00: note($sformatf("%s scenario %0d", path, argument));
        8'h01: begin
          reg_write({4'h0, argument}, value);
          settle_barrier();
        end
        8'h02: reg_write(REG_SCHEDULE + 12'(argument), value);
        8'h03: begin
          pulse_done(value[15:0]);
          settle_barrier();
        end
        8'h04, 8'h05: begin
          send_arrive(argument, value[0], operation == 8'h05);
          settle_barrier();
        end
        8'h10: if (release_count - release_base != int'(value))
          fail($sformatf("scenario step %0d: %0d releases, the model gives %0d", index, release_count - release_base, value));
        8'h11: reg_expect({4'h0, argument}, value, 32'hFFFF_FFFF, $sformatf("at scenario step %0d", index));
        8'h12: begin
          if (tx_count - tx_base != int'(value))
            fail($sformatf("scenario step %0d: %0d tx_arrive pulses, the model gives %0d", index, tx_count - tx_base, value));
          else if (value != 0 && tx_last_parity != argument[0])
            fail($sformatf("scenario step %0d: tx_parity %b, the model gives %b", index, tx_last_parity, argument[0]));
        end
        8'h13: reg_expect({4'h0, argument}, value, 32'h0000_00FF, $sformatf("at scenario step %0d", index));
        8'hFF: break;
        default: begin
          fail($sformatf("unknown scenario operation %h", operation));
          break;
        end
      endcase
    end
  endtask

  // tests

  task automatic test_workload();
    int first;
    int window = 3000;
    real bits;
    for (int slot = 0; slot < LANES; slot++)
      write_select(slot, (slot * 5 + 3) % LANES);
    bring_up(16'hFFFF);

    // barrier running alongside for realistic activity
    reg_write(REG_BARRIER_CMD, CMD_CLEAR);
    for (int step = 0; step < 8; step++)
      reg_write(REG_SCHEDULE + 12'(step), 32'hFFFF_FFFF);
    reg_write(REG_SCHED_LENGTH, 7);
    reg_write(REG_BARRIER_CMD, CMD_START);
    start_streams(cycle + 200, cycle + 200 + window + 400);

    repeat (300) core_step();
    first = release_count;
    valid_words = 0;
    counting = 1'b1;
    repeat (window) core_step();
    counting = 1'b0;
    bits = 64.0 * real'(valid_words) / (real'(window) * real'(LANES));
    $display("FIGURE lane_bits_per_cycle %0.1f", bits);
    $display("FIGURE cycles %0d", window);
    if (valid_words != longint'(window) * LANES)
      fail($sformatf("%0d valid slot words in %0d cycles of 16 lanes", valid_words, window));
    if (release_count - first != window / 2)
      fail($sformatf("%0d releases in %0d cycles with every mask met", release_count - first, window));
    reg_expect(REG_CREDIT_OVERFLOW, 32'h0, 32'hFFFF_FFFF, "during the workload");
    stop_streams();
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
    reg_expect(REG_BARRIER_ERRORS, 32'h0, 32'hFFFF_FFFF, "after the workload");
  endtask

  task automatic start_streams(int first, int last);
    for (int lane = 0; lane < LANES; lane++)
      arrive_count[lane] = 0;
    stream_first = first;
    stream_last = last;
    stream_on = 1'b1;
    fork
      begin
        // done pulses timed to count with the arrive words
        while (cycle < first - 2)
          core_step();
        while (cycle < last - 2) begin
          east_done <= ((cycle + 2 - first) % 2 == 0) ? 16'hFFFF : 16'h0;
          core_step();
        end
        east_done <= 16'h0;
      end
    join_none
  endtask

  task automatic stop_streams();
    while (cycle < stream_last + 40)
      core_step();
    stream_on = 1'b0;
  endtask

  task automatic test_barrier();
    int first;
    int count;
    int worst = 0;
    int measured;
    int drive;
    int landing;
    for (int slot = 0; slot < LANES; slot++)
      write_select(slot, (slot * 7 + 2) % LANES);
    bring_up(16'hFFFF);
    run_scenarios("tests/cases/barrier_release.hex");
    parity_errors();
    credit_bounds();

    // every mask met
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
    reg_write(REG_BARRIER_CMD, CMD_CLEAR);
    for (int step = 0; step < 16; step++)
      reg_write(REG_SCHEDULE + 12'(step), step % 3 == 0 ? 32'hFFFF_FFFF : {16'hFFFF, 16'(next_random())});
    reg_write(REG_SCHED_LENGTH, 15);
    reg_write(REG_BARRIER_CMD, CMD_START);
    release_log.delete();
    tx_log.delete();
    logging_releases = 1'b1;
    start_streams(cycle + 100, cycle + 100 + 600);
    stop_streams();
    logging_releases = 1'b0;
    count = release_log.size();
    if (count < 290)
      fail($sformatf("%0d releases in 600 cycles with every mask met", count));
    for (int i = 1; i < count; i++)
      if (release_log[i] - release_log[i-1] != 2)
        fail($sformatf("releases %0d cycles apart with every mask met", release_log[i] - release_log[i-1]));
    if (count > 1)
      $display("FIGURE cycles_per_step %0.1f", real'(release_log[count-1] - release_log[0]) / real'(count - 1));
    if (tx_log.size() != count)
      fail($sformatf("%0d tx_arrive pulses for %0d steps", tx_log.size(), count));
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
    reg_expect(REG_BARRIER_ERRORS, 32'h0, 32'h0000_FFFF, "parity after the stream");
    reg_expect(REG_CREDIT_OVERFLOW, 32'h0, 32'hFFFF_FFFF, "after the stream");

    // forced arrivals and done pulses all count
    reg_write(REG_BARRIER_CMD, CMD_CLEAR);
    reg_write(REG_SCHEDULE + 0, 32'h0008_0000);
    reg_write(REG_SCHED_LENGTH, 0);
    first = release_count;
    reg_write(REG_BARRIER_CMD, CMD_START);
    done_stream_mask = 16'h0008;
    done_stream = 1'b1;
    -> done_stream_changed;
    for (int force_count = 0; force_count < 4; force_count++) begin
      repeat (20 + force_count) core_step();
      reg_write(REG_FORCE_ARRIVE, 32'h0008_0000);
    end
    repeat (20) core_step();
    done_stream = 1'b0;
    repeat (20) core_step();
    if (release_count - first != done_stream_pulses + 4)
      fail($sformatf("%0d releases for %0d done pulses and 4 forced arrivals", release_count - first, done_stream_pulses));
    reg_expect(REG_WAIT_FLAGS, 32'h0008_0000, 32'hFFFF_FFFF, "after the done pulses stopped");
    reg_expect(REG_CREDIT_OVERFLOW, 32'h0, 32'h0008_0000, "forced arrivals");
    done_stream_mask = 16'h0001;

    // a forced arrival and a done pulse for one cluster in one cycle count two
    repeat (10) core_step();
    reg_write(REG_FORCE_ARRIVE, 32'h0008_0000);
    repeat (10) core_step();
    landing = release_last - 2 - request_cycle;
    first = release_count;
    fork
      reg_write(REG_FORCE_ARRIVE, 32'h0008_0000);
      begin
        @(request_raised);
        drive = request_cycle + landing - 2;
        while (cycle < drive)
          core_step();
        east_done <= 16'h0008;
        core_step();
        east_done <= 16'h0000;
      end
    join
    repeat (20) core_step();
    if (release_count - first != 2)
      fail($sformatf("%0d releases after a forced arrival and a done pulse in one cycle", release_count - first));
    reg_expect(REG_WAIT_FLAGS, 32'h0008_0000, 32'hFFFF_FFFF, "after the double arrival");
    reg_write(REG_BARRIER_CMD, CMD_ABORT);

    // the same in the cycle of a release, which cluster 0 completes, counts one
    reg_write(REG_BARRIER_CMD, CMD_CLEAR);
    reg_write(REG_SCHEDULE + 0, 32'h0001_0000);
    reg_write(REG_SCHED_LENGTH, 0);
    reg_write(REG_BARRIER_CMD, CMD_START);
    repeat (10) core_step();
    first = release_count;
    fork
      reg_write(REG_FORCE_ARRIVE, 32'hFFFE_0000);
      begin
        @(request_raised);
        drive = request_cycle + landing - 2;
        while (cycle < drive - 1)
          core_step();
        east_done <= 16'h0001;
        core_step();
        east_done <= 16'hFFFE;
        core_step();
        east_done <= 16'h0000;
      end
    join
    repeat (20) core_step();
    if (release_count - first != 1)
      fail($sformatf("%0d releases for one done pulse of cluster 0", release_count - first));
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
    reg_write(REG_SCHEDULE + 0, 32'hFFFE_0000);
    reg_write(REG_SCHED_LENGTH, 0);
    first = release_count;
    reg_write(REG_BARRIER_CMD, CMD_START);
    repeat (40) core_step();
    if (release_count - first != 1)
      fail($sformatf("%0d releases on clusters 1 to 15 after a double arrival in a release, expected 1",
                     release_count - first));
    reg_expect(REG_WAIT_FLAGS, 32'hFFFE_0000, 32'hFFFF_FFFF, "after a double arrival in a release");
    reg_write(REG_BARRIER_CMD, CMD_ABORT);

    // release latency from the done input register
    reg_write(REG_BARRIER_CMD, CMD_CLEAR);
    reg_write(REG_SCHEDULE + 0, 32'h0001_0000);
    reg_write(REG_SCHEDULE + 1, 32'h0002_0000);
    reg_write(REG_SCHED_LENGTH, 1);
    reg_write(REG_BARRIER_CMD, CMD_START);
    for (int round = 0; round < 6; round++) begin
      // cluster 1 one step ahead
      pulse_done(16'h0002);
      repeat (10 + round) core_step();
      release_log.delete();
      tx_log.delete();
      logging_releases = 1'b1;
      core_step();
      drive = cycle;
      east_done <= 16'h0001;
      core_step();
      east_done <= 16'h0002;
      core_step();
      east_done <= 16'h0000;
      repeat (12) core_step();
      logging_releases = 1'b0;
      if (release_log.size() != 2 || tx_log.size() != 2) begin
        fail($sformatf("latency round %0d: %0d releases and %0d tx_arrive pulses, expected 2 each",
                       round, release_log.size(), tx_log.size()));
        continue;
      end

      // the first done finds its step waiting in cycle B, the second finds the next step in cycle A
      measured = release_log[0] - (drive + 1);
      if (measured != 3)
        fail($sformatf("release %0d cycles after the done register with the step waiting, expected 3", measured));
      if (measured > worst)
        worst = measured;
      measured = release_log[1] - (drive + 2);
      if (measured != 4)
        fail($sformatf("release %0d cycles after the done register with the step in cycle A, expected 4", measured));
      if (measured > worst)
        worst = measured;

      // tx_arrive two cycles after the cycle B that met the done mask, so with east_release here
      for (int i = 0; i < 2; i++)
        if (tx_log[i] != release_log[i])
          fail($sformatf("tx_arrive %0d cycles from the release of its step", tx_log[i] - release_log[i]));

      // cluster 0 fell one behind; bring it level
      pulse_done(16'h0001);
      repeat (8) core_step();
    end
    $display("FIGURE release_latency_cycles %0d", worst);
    reg_write(REG_BARRIER_CMD, CMD_ABORT);

    test_disabled_arrive();
    arrivals_in_one_cycle(landing);
  endtask

  task automatic plan_arrive(int slot, int leave);
    // one arrive word of parity 0 that leaves on east_data in cycle 'leave'
    int lane = slot_lane[slot];
    logic [23:0] sender = 24'(leave) + time_offset - 24'(eff_target[lane]) - 24'd4;
    if (lane_state[lane] != LANE_FIRM || 24'(sender - sender_time[lane]) > 24'd10000)
      fail($sformatf("arrive word for slot %0d at cycle %0d cannot be sent", slot, leave));
    arrive_at_time[lane] = sender;
    arrive_at_on[lane] = 1'b1;
  endtask

  task automatic arrive_with_release(int slot, int offset);
    // the barrier takes an arrive word from the slot register, a cycle before east_data, so a word leaving at
    // D + 2 counts with a done pulse driven at D, and a word leaving at D + 3 with the release that pulse completes
    int first;
    int drive;
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
    reg_write(REG_BARRIER_CMD, CMD_CLEAR);
    reg_write(REG_BARRIER_ERRORS, 32'hFFFF_FFFF);
    reg_write(REG_SCHEDULE + 0, 32'h0001_0000);
    reg_write(REG_SCHED_LENGTH, 0);
    reg_write(REG_BARRIER_CMD, CMD_START);
    first = release_count;
    drive = cycle + 150;
    plan_arrive(slot, drive + 3 + offset);
    while (cycle < drive)
      core_step();
    east_done <= 16'h0001;
    core_step();
    east_done <= 16'h0000;
    repeat (20) core_step();
    if (release_count - first != 1)
      fail($sformatf("%0d releases for one done pulse of cluster 0", release_count - first));
    reg_write(REG_BARRIER_CMD, CMD_ABORT);

    // the slot's credit is back at zero, so a step on the slot alone waits for one more arrival
    reg_write(REG_SCHEDULE + 0, 32'(1) << slot);
    reg_write(REG_SCHED_LENGTH, 0);
    first = release_count;
    reg_write(REG_BARRIER_CMD, CMD_START);
    repeat (20) core_step();
    reg_expect(REG_WAIT_FLAGS, 32'(1) << slot, 32'hFFFF_FFFF,
               $sformatf("after an arrive word %0d cycles from a release", offset));
    reg_write(REG_FORCE_ARRIVE, 32'(1) << slot);
    repeat (20) core_step();
    if (release_count - first != 1)
      fail($sformatf("slot %0d: %0d releases on one arrival after an arrive word %0d cycles from a release, expected 1",
                     slot, release_count - first, offset));
    reg_expect(REG_BARRIER_ERRORS, 32'h0, 32'(1) << slot, "parity of an arrive word beside a release");
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
  endtask

  task automatic force_with_arrive(int slot, int offset, int landing, output bit parity_late);
    // FORCE_ARRIVE counts with a done pulse driven landing - 2 cycles after its request, so with an arrive word
    // leaving landing cycles after it
    logic [31:0] errors;
    int request;
    int first;
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
    reg_write(REG_BARRIER_CMD, CMD_CLEAR);
    reg_write(REG_BARRIER_ERRORS, 32'hFFFF_FFFF);
    reg_write(REG_SCHEDULE + 0, 32'(1) << slot);
    reg_write(REG_SCHED_LENGTH, 0);
    cfg_step();
    request = cycle + CFG_RATIO * 12;
    plan_arrive(slot, request + landing + offset);
    repeat (11) cfg_step();
    reg_write(REG_FORCE_ARRIVE, 32'(1) << slot);
    if (request_cycle != request)
      fail($sformatf("FORCE_ARRIVE raised in cycle %0d, not %0d", request_cycle, request));
    while (cycle < request + landing + 10)
      core_step();

    // after the clear both arrivals leave a credit of two, and only an arrive word after the forced one sees odd
    reg_read(REG_BARRIER_ERRORS, errors);
    parity_late = errors[slot];
    first = release_count;
    reg_write(REG_BARRIER_CMD, CMD_START);
    repeat (30) core_step();
    if (release_count - first != 2)
      fail($sformatf("slot %0d: %0d releases after a forced arrival and an arrive word %0d cycles apart, expected 2",
                     slot, release_count - first, offset));
    reg_expect(REG_WAIT_FLAGS, 32'(1) << slot, 32'hFFFF_FFFF, "after two arrivals were used");
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
  endtask

  task automatic arrivals_in_one_cycle(int landing);
    bit parity_late;
    for (int offset = -2; offset <= 2; offset++)
      arrive_with_release(9, offset);

    // the parity check sees the credit before the cycle, which places the forced arrival on offset 0
    for (int offset = -2; offset <= 2; offset++) begin
      force_with_arrive(9, offset, landing, parity_late);
      if (parity_late !== (offset > 0))
        fail($sformatf("arrive word %0d cycles from a forced arrival: parity error %b", offset, parity_late));
    end

    for (int offset = -2; offset <= 2; offset++)
      clear_with_arrive(9, offset, landing);
  endtask

  task automatic clear_with_arrive(int slot, int offset, int landing);
    // clear credits acts a cycle ahead of FORCE_ARRIVE, so it meets an arrive word leaving landing - 1 cycles
    // after its request
    int request;
    int first;
    int left;
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
    reg_write(REG_BARRIER_CMD, CMD_CLEAR);
    reg_write(REG_FORCE_ARRIVE, 32'(1) << slot);
    reg_write(REG_SCHEDULE + 0, 32'(1) << slot);
    reg_write(REG_SCHED_LENGTH, 0);
    cfg_step();
    request = cycle + CFG_RATIO * 12;
    plan_arrive(slot, request + landing - 1 + offset);
    repeat (11) cfg_step();
    reg_write(REG_BARRIER_CMD, CMD_CLEAR);
    if (request_cycle != request)
      fail($sformatf("clear credits raised in cycle %0d, not %0d", request_cycle, request));
    while (cycle < request + landing + 10)
      core_step();

    // the clear wins in its own cycle, so only a later arrive word is left in the credit
    left = offset > 0 ? 1 : 0;
    first = release_count;
    reg_write(REG_BARRIER_CMD, CMD_START);
    repeat (30) core_step();
    if (release_count - first != left)
      fail($sformatf("slot %0d: %0d releases after clear credits and an arrive word %0d cycles apart, expected %0d",
                     slot, release_count - first, offset, left));
    reg_expect(REG_WAIT_FLAGS, 32'(1) << slot, 32'hFFFF_FFFF, "after the credit left by a clear was used");
    reg_write(REG_FORCE_ARRIVE, 32'(1) << slot);
    repeat (20) core_step();
    if (release_count - first != left + 1)
      fail($sformatf("slot %0d: %0d releases after one more forced arrival, clear %0d cycles from the arrive word",
                     slot, release_count - first, offset));
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
  endtask

  task automatic send_arrives(logic [15:0] slots, bit parity);
    int leave = 0;
    for (int slot = 0; slot < LANES; slot++)
      if (slots[slot]) begin
        int lane = slot_lane[slot];
        if (lane_state[lane] != LANE_FIRM)
          fail($sformatf("arrive on slot %0d, whose lane %0d is not aligned", slot, lane));
        arrive_sent[lane] = 1'b0;
        arrive_pending_parity[lane] = parity;
        arrive_pending_bad[lane] = 1'b0;
        arrive_pending[lane] = 1'b1;
      end
    for (int slot = 0; slot < LANES; slot++)
      if (slots[slot]) begin
        int lane = slot_lane[slot];
        while (!arrive_sent[lane])
          core_step();
        if (exit_cycle(lane, arrive_sent_time[lane]) > leave)
          leave = exit_cycle(lane, arrive_sent_time[lane]);
      end
    while (cycle <= leave + 1)
      core_step();
  endtask

  task automatic parity_errors();
    // after clear credits every slot expects parity 0
    logic [15:0] left = 16'hFFFF;
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
    reg_write(REG_BARRIER_CMD, CMD_CLEAR);
    reg_write(REG_BARRIER_ERRORS, 32'hFFFF_FFFF);
    reg_expect(REG_BARRIER_ERRORS, 32'h0, 32'hFFFF_FFFF, "cleared");
    send_arrives(16'hFFFF, 1'b1);
    reg_expect(REG_BARRIER_ERRORS, 32'h0000_FFFF, 32'hFFFF_FFFF, "after arrive words of the wrong parity");

    // each write of one clears that bit alone
    for (int slot = 0; slot < LANES; slot++) begin
      left[(slot * 5 + 3) % LANES] = 1'b0;
      reg_write(REG_BARRIER_ERRORS, 32'(1) << ((slot * 5 + 3) % LANES));
      reg_expect(REG_BARRIER_ERRORS, {16'h0, left}, 32'hFFFF_FFFF, "clearing parity bits one at a time");
    end
  endtask

  task automatic credit_bounds();
    // every credit driven past +7 holds there and sets its overflow bit
    int first;
    reg_write(REG_BARRIER_CMD, CMD_CLEAR);
    reg_write(REG_CREDIT_OVERFLOW, 32'hFFFF_FFFF);
    repeat (7) begin
      reg_write(REG_FORCE_ARRIVE, 32'h0000_FFFF);
      pulse_done(16'hFFFF);
    end
    reg_expect(REG_CREDIT_OVERFLOW, 32'h0, 32'hFFFF_FFFF, "with every credit at +7");
    reg_write(REG_FORCE_ARRIVE, 32'h0000_FFFF);
    pulse_done(16'hFFFF);
    repeat (4) core_step();
    reg_expect(REG_CREDIT_OVERFLOW, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "after one arrival past +7");
    reg_write(REG_CREDIT_OVERFLOW, 32'hFFFF_FFFF);
    reg_write(REG_SCHEDULE + 0, 32'hFFFF_FFFF);
    reg_write(REG_SCHED_LENGTH, 0);
    first = release_count;
    reg_write(REG_BARRIER_CMD, CMD_START);
    repeat (60) core_step();
    if (release_count - first != 7)
      fail($sformatf("%0d releases on credits held at +7", release_count - first));
    reg_expect(REG_WAIT_FLAGS, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "after seven releases from +7");
    reg_expect(REG_CREDIT_OVERFLOW, 32'h0, 32'hFFFF_FFFF, "after seven releases from +7");
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
  endtask

  task automatic test_disabled_arrive();
    // a disabled lane whose last words carried arrive must not feed its slot
    int lane = slot_lane[5];
    int first;
    logic [31:0] flags;
    reg_write(REG_BARRIER_CMD, CMD_CLEAR);
    reg_write(REG_CREDIT_OVERFLOW, 32'hFFFF_FFFF);
    for (int lane_index = 0; lane_index < LANES; lane_index++)
      arrive_count[lane_index] = 0;
    stream_first = 0;
    stream_last = 1 << 30;
    stream_on = 1'b1;
    repeat (60) core_step();
    reg_expect(REG_CREDIT_OVERFLOW, 32'h0000_0020, 32'h0000_0020, "slot 5 after arrive on every step");
    write_enable(lane_enable & ~(16'(1) << lane));
    repeat (40) core_step();
    stream_on = 1'b0;
    reg_write(REG_CREDIT_OVERFLOW, 32'hFFFF_FFFF);
    reg_write(REG_SCHEDULE + 0, 32'h0000_0020);
    reg_write(REG_SCHED_LENGTH, 0);
    first = release_count;
    reg_write(REG_BARRIER_CMD, CMD_START);
    repeat (200) core_step();
    if (release_count - first != 7)
      fail($sformatf("%0d releases on the credit of a disabled slot, expected 7", release_count - first));
    reg_read(REG_WAIT_FLAGS, flags);
    if (flags !== 32'h0000_0020)
      fail($sformatf("WAIT_FLAGS %h with the disabled slot holding the step", flags));
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
    write_enable(lane_enable | (16'(1) << lane));
    wait_aligned(16'(1) << lane);
  endtask

  task automatic test_schedule();
    int first;
    int port_delay;
    logic [31:0] word;
    run_scenarios("tests/cases/barrier_schedule.hex");

    // the inactive bank reads back whole, and other registers never write it
    for (int step = 0; step < 256; step++)
      reg_write(REG_SCHEDULE + 12'(step), 32'(step) * 32'h0101_0101 ^ 32'hA5A5_5A5A);
    reg_write(REG_SCHED_LENGTH, 32'h0000_00FF);
    reg_write(REG_LANE_ENABLE, 32'h0);
    reg_write(REG_BARRIER_ERRORS, 32'h0);
    reg_write(REG_CREDIT_OVERFLOW, 32'h0);
    reg_write(REG_TARGET + 12'd3, 32'h0);
    reg_write(REG_XBAR_SELECT + 12'd2, 32'h2);
    reg_write(REG_ERROR_COUNT + 12'd5, 32'h0);
    reg_write(REG_DMA_CTRL, 32'h0);
    reg_write(12'h27F, 32'h0);
    for (int step = 0; step < 256; step++)
      reg_expect(REG_SCHEDULE + 12'(step), 32'(step) * 32'h0101_0101 ^ 32'hA5A5_5A5A, 32'hFFFF_FFFF, "schedule word");
    reg_write(REG_SCHEDULE + 12'd37, 32'h0000_0001);
    reg_expect(REG_SCHEDULE + 12'd37, 32'h0000_0001, 32'hFFFF_FFFF, "schedule word rewritten");
    reg_expect(REG_SCHED_LENGTH, 32'h0000_00FF, 32'h0000_00FF, "length");

    // a full bank of 256 empty steps runs two repetitions and halts
    for (int step = 0; step < 256; step++)
      reg_write(REG_SCHEDULE + 12'(step), 32'h0000_0000);
    reg_write(REG_BARRIER_CMD, CMD_CLEAR);
    reg_write(REG_CREDIT_OVERFLOW, 32'hFFFF_FFFF);
    reg_read(REG_RELEASE_COUNT, word);
    first = release_count;
    reg_write(REG_BARRIER_CMD, CMD_START);
    reg_write(REG_HALT_AT, 32'd1);
    repeat (1200) core_step();
    if (release_count - first != 512)
      fail($sformatf("%0d releases for two repetitions of 256 steps", release_count - first));
    reg_expect(REG_BARRIER_STATUS, 32'h0, 32'h0000_000D, "after the halt");
    reg_expect(REG_RELEASE_COUNT, word + 32'd512, 32'hFFFF_FFFF, "after two repetitions");
    reg_expect(REG_CREDIT_OVERFLOW, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "after 512 releases without arrivals");

    measure_port_delay(port_delay);
    schedule_against_swap(port_delay);

    // a read reaches the barrier in the cycle where a command written with its timing acts, so a done pulse
    // driven port_delay - 2 cycles after its request swaps in the read's cycle
    for (int offset = -2; offset <= 2; offset++)
      schedule_read_at_swap(port_delay, offset);

    // SWAP_AT and HALT_AT act a cycle later, so port_delay - 1 places the halt in the arm's cycle
    for (int offset = -2; offset <= 2; offset++) begin
      arm_at_halt(port_delay, offset, 1'b0);
      arm_at_halt(port_delay, offset, 1'b1);
    end
  endtask

  task automatic arm_swap(output bit bank);
    // bank 'bank' runs one step waiting for cluster 0, the other holds one step waiting for cluster 1
    logic [31:0] status;
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
    reg_write(REG_BARRIER_CMD, CMD_CLEAR);
    reg_write(REG_BARRIER_ERRORS, 32'hFFFF_FFFF);
    reg_write(REG_SCHEDULE + 0, 32'h0001_0000);
    reg_write(REG_SCHED_LENGTH, 0);
    reg_write(REG_BARRIER_CMD, CMD_START);
    reg_write(REG_SCHEDULE + 0, 32'h0002_0000);
    reg_write(REG_SCHED_LENGTH, 0);
    reg_write(REG_SWAP_AT, 0);
    reg_read(REG_BARRIER_STATUS, status);
    bank = status[1];
    if (status[3:0] !== {2'b01, bank, 1'b1})
      fail($sformatf("BARRIER_STATUS %h with a swap armed at repetition 0", status));
  endtask

  task automatic schedule_write_at_swap(int port_delay, int offset, output bit accepted);
    // the done pulse that ends repetition 0, and so swaps, is placed against the write's arrival at the core
    logic [31:0] status;
    logic [31:0] errors;
    logic [31:0] word;
    bit bank;
    int first;
    int drive;
    arm_swap(bank);
    first = release_count;
    fork
      reg_write(REG_SCHEDULE + 0, 32'h0004_0000);
      begin
        @(request_raised);
        drive = request_cycle + port_delay + offset;
        while (cycle < drive)
          core_step();
        east_done <= 16'h0001;
        core_step();
        east_done <= 16'h0000;
      end
    join
    repeat (20) core_step();
    if (release_count - first != 1)
      fail($sformatf("%0d releases for the done pulse that ends repetition 0", release_count - first));
    reg_expect(REG_BARRIER_STATUS, {28'h0, 2'b00, !bank, 1'b1}, 32'h0000_000F, "after the swap");

    // the bank swapped in keeps its word, and the write is refused or lands in the bank just left
    reg_expect(REG_WAIT_FLAGS, 32'h0002_0000, 32'hFFFF_FFFF, "of the bank swapped in");
    reg_read(REG_BARRIER_ERRORS, errors);
    reg_read(REG_SCHEDULE + 0, word);
    accepted = word === 32'h0004_0000;
    if (errors[17] === 1'b1 && word !== 32'h0001_0000 || errors[17] !== 1'b1 && !accepted)
      fail($sformatf("schedule write %0d cycles against a swap: BARRIER_ERRORS %h, inactive step 0 %h",
                     offset, errors, word));
    if (verbose)
      note($sformatf("schedule write with the done pulse %0d cycles from its arrival: %s", offset,
                     accepted ? "accepted" : "refused"));
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
  endtask

  task automatic schedule_against_swap(int port_delay);
    bit bank;
    bit accepted;
    int refused_first = 99;
    int accepted_last = -99;

    // writes refused while a swap is armed
    arm_swap(bank);
    reg_write(REG_SCHEDULE + 0, 32'h0008_0000);
    reg_write(REG_SCHED_LENGTH, 5);
    reg_expect(REG_BARRIER_ERRORS, 32'h0002_0000, 32'h0007_0000, "after schedule writes with a swap armed");
    reg_expect(REG_SCHEDULE + 0, 32'h0002_0000, 32'hFFFF_FFFF, "refused with a swap armed");
    reg_expect(REG_SCHED_LENGTH, 32'h0, 32'h0000_00FF, "refused with a swap armed");
    reg_expect(REG_WAIT_FLAGS, 32'h0001_0000, 32'hFFFF_FFFF, "of the active bank with a swap armed");

    // a second SWAP_AT replaces the armed repetition
    reg_write(REG_SWAP_AT, 1);
    reg_expect(REG_SWAP_AT, 32'd1, 32'h0000_FFFF, "after a second SWAP_AT");
    pulse_done(16'h0001);
    repeat (10) core_step();
    reg_expect(REG_BARRIER_STATUS, {16'd1, 8'd0, 4'h0, 2'b01, bank, 1'b1}, 32'hFFFF_FF0F, "at the end of repetition 0");
    pulse_done(16'h0001);
    repeat (10) core_step();
    reg_expect(REG_BARRIER_STATUS, {16'd2, 8'd0, 4'h0, 2'b00, !bank, 1'b1}, 32'hFFFF_FF0F, "at the end of repetition 1");
    reg_expect(REG_BARRIER_ERRORS, 32'h0002_0000, 32'h0007_0000, "after a second SWAP_AT");

    // the same write placed around the swap
    for (int offset = -6; offset <= 2; offset++) begin
      schedule_write_at_swap(port_delay, offset, accepted);
      if (accepted)
        accepted_last = offset;
      else if (refused_first == 99)
        refused_first = offset;
    end
    if (refused_first == 99 || accepted_last == -99)
      fail("the schedule writes did not straddle the swap");
    else if (accepted_last > refused_first)
      fail($sformatf("schedule write accepted at offset %0d after one refused at %0d", accepted_last, refused_first));
  endtask

  task automatic schedule_read_at_swap(int port_delay, int offset);
    // step 7 of each bank holds its own word, and the done pulse that ends repetition 0 swaps the banks
    logic [31:0] status;
    logic [31:0] word;
    logic [31:0] expected;
    bit bank;
    int first;
    int drive;
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
    reg_write(REG_BARRIER_CMD, CMD_CLEAR);
    reg_write(REG_SCHEDULE + 0, 32'h0001_0000);
    reg_write(REG_SCHEDULE + 7, 32'h5A00_0001);
    reg_write(REG_SCHED_LENGTH, 0);
    reg_write(REG_BARRIER_CMD, CMD_START);
    reg_write(REG_SCHEDULE + 0, 32'h0002_0000);
    reg_write(REG_SCHEDULE + 7, 32'h5A00_0002);
    reg_write(REG_SCHED_LENGTH, 0);
    reg_write(REG_SWAP_AT, 0);
    reg_read(REG_BARRIER_STATUS, status);
    bank = status[1];
    first = release_count;
    fork
      reg_read(REG_SCHEDULE + 7, word);
      begin
        @(request_raised);
        drive = request_cycle + port_delay - 2 + offset;
        while (cycle < drive)
          core_step();
        east_done <= 16'h0001;
        core_step();
        east_done <= 16'h0000;
      end
    join
    repeat (20) core_step();
    if (release_count - first != 1)
      fail($sformatf("%0d releases for the done pulse that ends repetition 0", release_count - first));
    reg_expect(REG_BARRIER_STATUS, {28'h0, 2'b00, !bank, 1'b1}, 32'h0000_000F, "after the swap");

    // in the swap's own cycle the armed bank is still the inactive one, as for a write
    expected = offset < 0 ? 32'h5A00_0001 : 32'h5A00_0002;
    if (word !== expected)
      fail($sformatf("SCHEDULE read with the swap %0d cycles from its arrival reads %h, expected %h",
                     offset, word, expected));
    if (verbose)
      note($sformatf("SCHEDULE read with the swap %0d cycles from its arrival: %h", offset, word));
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
  endtask

  task automatic arm_at_halt(int port_delay, int offset, bit halt);
    // a halt armed for repetition 0 acts as a later repetition is written to SWAP_AT or HALT_AT
    logic [11:0] address = halt ? REG_HALT_AT : REG_SWAP_AT;
    logic [31:0] armed_value = halt ? 32'd0 : 32'd3;
    bit accepted = offset > 0;
    int first;
    int drive;
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
    reg_write(REG_BARRIER_CMD, CMD_CLEAR);
    reg_write(REG_SCHEDULE + 0, 32'h0001_0000);
    reg_write(REG_SCHED_LENGTH, 0);
    reg_write(REG_BARRIER_CMD, CMD_START);
    if (!halt)
      reg_write(REG_SWAP_AT, 3);
    reg_write(REG_HALT_AT, 0);
    reg_write(REG_BARRIER_ERRORS, 32'hFFFF_FFFF);
    first = release_count;
    fork
      reg_write(address, 32'd9);
      begin
        @(request_raised);
        drive = request_cycle + port_delay - 1 + offset;
        while (cycle < drive)
          core_step();
        east_done <= 16'h0001;
        core_step();
        east_done <= 16'h0000;
      end
    join
    repeat (20) core_step();
    if (release_count - first != 1)
      fail($sformatf("%0d releases for the done pulse that ends repetition 0", release_count - first));

    // refused in the halt's cycle and after it, accepted before it
    reg_expect(REG_BARRIER_ERRORS, accepted ? 32'h0 : 32'h0004_0000, 32'h0004_0000,
               $sformatf("after %s written with the halt %0d cycles from its action", halt ? "HALT_AT" : "SWAP_AT",
                         offset));
    reg_expect(address, accepted ? 32'd9 : armed_value, 32'h0000_FFFF,
               $sformatf("written with the halt %0d cycles from its action", offset));
    if (halt && accepted)
      reg_expect(REG_BARRIER_STATUS, {16'd1, 8'd0, 4'h0, 4'b1001}, 32'hFFFF_FF0D, "after the halt was moved");
    else
      reg_expect(REG_BARRIER_STATUS, 32'h0, 32'h0000_000D, "after the halt");
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
  endtask

  task automatic test_dma();
    logic [31:0] table_words [0:255];
    int index = 0;
    logic [31:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      set_latency(lane, 30);
      write_target(lane, 60);
    end
    write_enable(16'hFFFF);

    // request sequences from the model
    $readmemh("tests/cases/dma_requests.hex", table_words);
    while (table_words[index] !== 32'hFFFF_FFFF) begin
      logic [31:0] header = table_words[index];
      int length = header[15:0];
      int code = header[17:16];
      logic [15:0] mask = 16'((32'(1) << length) - 1);
      index++;
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane])
          send_mode[lane] = SEND_TRAIN;
      expect_results(mask);
      dma_words.delete();
      dma_burst_words = burst_words(code);
      dma_expect.delete();
      dma_seen.delete();
      while (table_words[index] != 32'h0) begin
        dma_expect.push_back(table_words[index]);
        index++;
      end
      index++;
      dma_serve = 1'b1;
      if (code == 0)
        dma_stall_after = -1;
      reg_write(REG_TRAIN, {16'h0, mask});
      request_change_ok_until = cfg_cycle + 12;
      reg_write(REG_DMA_CTRL, {4'h0, 12'(length), 14'h0, 2'(code)});
      wait_words(length, 10000, $sformatf("transfer of %0d at burst %0d", length, burst_words(code)));
      if (dma_seen.size() == 0 || dma_seen[dma_seen.size()-1] != REQUEST_LAST)
        fail($sformatf("transfer of %0d at burst %0d does not end on last-single", length, burst_words(code)));
      for (int lane = 0; lane < LANES; lane++)
        send_mode[lane] = SEND_DATA;
      while (dma_words.size() > 0)
        check_result(dma_words.pop_front());
      check_results_done(mask);
      reg_expect(REG_DMA_CTRL, {4'h0, 12'h0, 16'h0}, 32'h8FFF_0000, "after the transfer");
      reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_011F, "after the transfer");
    end

    // read while empty
    reg_expect(REG_FIFO_DATA, 32'h0, 32'hFFFF_FFFF, "while empty");
    reg_expect(REG_FIFO_STATUS, 32'h100, 32'h0000_011F, "after a read while empty");
    reg_write(REG_DMA_CTRL, 32'h0000_0100);
    reg_expect(REG_FIFO_STATUS, 32'h100, 32'h0000_011F, "after a write to DMA_CTRL");
    reg_write(REG_FIFO_STATUS, 32'h100);
    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_011F, "after clearing");

    // full FIFO: the result of a seventeenth request waits in its lane
    dma_serve = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      send_mode[lane] = SEND_TRAIN;
    expect_results(16'hFFFF);
    reg_write(REG_TRAIN, 32'h0000_FFFF);
    repeat (400) core_step();
    reg_expect(REG_FIFO_STATUS, 32'd16, 32'h0000_001F, "with 16 results");
    expect_results(16'h0004);
    reg_write(REG_TRAIN, 32'h0000_0004);
    repeat (400) core_step();
    reg_expect(REG_TRAIN, 32'h0000_0004, 32'h0000_FFFF, "with the FIFO full");
    reg_read(REG_FIFO_DATA, word);
    check_result(word);
    repeat (300) core_step();
    reg_expect(REG_TRAIN, 32'h0, 32'h0000_FFFF, "once the FIFO had room");
    reg_expect(REG_FIFO_STATUS, 32'd16, 32'h0000_001F, "refilled");
    dma_words.delete();
    start_transfer(16, 1);
    wait_words(16, 8000, "draining a full FIFO");
    for (int i = 0; i < 16; i++) begin
      word = dma_words.pop_front();
      if (word[19:16] !== 4'(i < 15 ? i + 1 : 2))
        fail($sformatf("word %0d of a full FIFO is from lane %0d, not in lane order", i, word[19:16]));
      check_result(word);
    end
    for (int lane = 0; lane < LANES; lane++)
      send_mode[lane] = SEND_DATA;

    // two requests before the result merge
    send_mode[3] = SEND_DATA;
    reg_write(REG_TRAIN, 32'h0000_0008);
    reg_write(REG_TRAIN, 32'h0000_0008);
    expect_results(16'h0008);
    send_mode[3] = SEND_TRAIN;
    repeat (300) core_step();
    send_mode[3] = SEND_DATA;
    reg_expect(REG_FIFO_STATUS, 32'd1, 32'h0000_001F, "after two merged requests");
    reg_read(REG_FIFO_DATA, word);
    check_result(word);
    reg_expect(REG_FIFO_STATUS, 32'd0, 32'h0000_001F, "after the merged result");

    // a new transfer replaces one in progress, and length 0 stops it
    for (int lane = 0; lane < 8; lane++)
      send_mode[lane] = SEND_TRAIN;
    expect_results(16'h00FF);
    reg_write(REG_TRAIN, 32'h0000_00FF);
    repeat (300) core_step();
    for (int lane = 0; lane < 8; lane++)
      send_mode[lane] = SEND_DATA;
    dma_words.delete();
    dma_stall_after = 1;
    dma_any_expected = 1'b1;
    start_transfer(6, 1, 1'b0);
    while (dma_words.size() < 1)
      core_step();
    repeat (100) core_step();
    reg_expect(REG_DMA_CTRL, 32'h8005_0001, 32'h8FFF_0003, "with a burst in progress");
    dma_any_expected = 1'b0;
    start_transfer(2, 0);
    dma_stall_after = -1;
    wait_words(3, 4000, "replacing transfer");
    reg_expect(REG_DMA_CTRL, 32'h0, 32'h8FFF_0000, "after the replacing transfer");
    reg_expect(REG_FIFO_STATUS, 32'd5, 32'h0000_001F, "after five of eight were read");
    dma_expect.delete();
    dma_serve = 1'b0;
    dma_any_expected = 1'b1;
    reg_write(REG_DMA_CTRL, {4'h0, 12'd3, 16'h1});
    repeat (10) cfg_step();
    if (dma_sreq !== 1'b1)
      fail("no single request for a transfer of 3 words at burst 4");
    request_change_ok_until = cfg_cycle + 12;
    reg_write(REG_DMA_CTRL, 32'h0);
    dma_any_expected = 1'b0;
    repeat (10) cfg_step();
    if (dma_breq !== 1'b0 || dma_sreq !== 1'b0 || dma_lsreq !== 1'b0)
      fail("DMA request high after a transfer of length 0 was written");
    reg_expect(REG_DMA_CTRL, 32'h0, 32'h8FFF_0000, "stopped");
    dma_serve = 1'b1;
    while (dma_words.size() > 0)
      check_result(dma_words.pop_front());
    for (int i = 0; i < 5; i++) begin
      reg_read(REG_FIFO_DATA, word);
      check_result(word);
    end
    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_011F, "drained");

    long_transfers();
    waiting_results();
    fifo_collisions();
  endtask

  // FIFO pushes placed on a chosen clk_cfg edge

  int push_lead = 0;

  task automatic arm_lane(int lane);
    send_mode[lane] = SEND_DATA;
    expect_results(16'(1) << lane);
    reg_write(REG_TRAIN, 32'(1) << lane);
    repeat (100) core_step();
  endtask

  task automatic queue_result(int lane);
    send_mode[lane] = SEND_TRAIN;
    expect_results(16'(1) << lane);
    reg_write(REG_TRAIN, 32'(1) << lane);
    repeat (300) core_step();
    send_mode[lane] = SEND_DATA;
  endtask

  task automatic place_training(int lane, int edges);
    // called just after a clk_cfg edge; the clocks repeat every clk_cfg period, so the push lands a fixed number
    // of receive edges after the training word
    single_train_edge[lane] = rx_edges[0] + CFG_RATIO * (edges + 1) - push_lead;
    if (single_train_edge[lane] <= rx_edges[0] + 2)
      fail($sformatf("training word for a push %0d clk_cfg edges ahead is already due", edges));
  endtask

  task automatic take_word();
    logic [31:0] word;
    reg_read(REG_FIFO_DATA, word);
    check_result(word);
    dma_clr <= 1'b1;
    cfg_step();
    dma_clr <= 1'b0;
  endtask

  task automatic calibrate_push(int lane);
    // a request rises at the first decision that counts the entry, one edge after the push
    int waited = 0;
    arm_lane(lane);
    dma_expect.delete();
    dma_expect.push_back(REQUEST_LAST);
    reg_write(REG_DMA_CTRL, {4'h0, 12'd1, 16'h0});
    single_train_edge[lane] = rx_edges[0] + 20;
    while (dma_lsreq !== 1'b1 && waited < 100) begin
      cfg_step();
      waited++;
    end
    push_lead = rx_edges[0] - single_train_edge[lane];
    single_train_edge[lane] = -1;
    if (dma_lsreq !== 1'b1)
      fail("no last-single request for a transfer of one word with one result");
    else if (verbose)
      note($sformatf("a result reaches the FIFO read side %0d receive edges after its training word", push_lead));
    take_word();
  endtask

  task automatic pop_at_push(bit older, int late);
    // a FIFO_DATA read whose data is taken at the edge of a push (late 0) or one edge after it (late 1)
    logic [31:0] word;
    int edges = 0;
    if (older)
      queue_result(1);
    arm_lane(2);
    while (port_busy || queued_addr.size() > 0)
      cfg_step();
    port_busy = 1'b1;
    cfg_step();
    place_training(2, 12);
    repeat (9 + late) cfg_step();
    cfg_write <= 1'b0;
    cfg_addr <= REG_FIFO_DATA;
    cfg_req <= 1'b1;
    do begin
      cfg_step();
      edges++;
    end while (cfg_ack !== 1'b1 && edges < 10);
    word = cfg_rdata;
    cfg_req <= 1'b0;
    repeat (3) cfg_step();
    port_busy = 1'b0;
    -> port_kick;
    single_train_edge[2] = -1;
    if (edges != 3)
      fail($sformatf("FIFO_DATA acknowledged %0d clk_cfg cycles after the request, not 2", edges - 1));

    if (older) begin
      if (word[19:16] !== 4'd1)
        fail($sformatf("read in the cycle of a push took %h, not the oldest entry (lane 1)", word));
      check_result(word);
      reg_expect(REG_FIFO_STATUS, 32'd1, 32'h0000_011F, "after a push and a pop in one cycle");
    end else if (late == 0) begin
      if (word !== 32'h0)
        fail($sformatf("read of an empty FIFO in the cycle of a push took %h", word));
      reg_expect(REG_FIFO_STATUS, 32'h101, 32'h0000_011F, "after a read of an empty FIFO in the cycle of a push");
      reg_write(REG_FIFO_STATUS, 32'h100);
    end else begin
      if (word[19:16] !== 4'd2)
        fail($sformatf("read one cycle after a push into an empty FIFO took %h, not the pushed entry", word));
      check_result(word);
    end
    if (older || late == 0) begin
      reg_read(REG_FIFO_DATA, word);
      if (word[19:16] !== 4'd2)
        fail($sformatf("entry pushed in the cycle of a pop reads %h", word));
      check_result(word);
    end
    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_011F, "drained after a push and a pop");
  endtask

  task automatic clear_at_push();
    // dma_clr in the cycle that a new entry is pushed drops the request, and the entry counts at the next decision
    logic [31:0] word;
    int waited = 0;
    queue_result(1);
    arm_lane(2);
    dma_expect.delete();
    dma_expect.push_back(REQUEST_BURST);
    dma_expect.push_back(REQUEST_LAST);
    reg_write(REG_DMA_CTRL, {4'h0, 12'd2, 16'h0});
    while (dma_breq !== 1'b1 && waited < 20) begin
      cfg_step();
      waited++;
    end
    reg_read(REG_FIFO_DATA, word);
    check_result(word);
    if (dma_breq !== 1'b1)
      fail("burst request dropped without dma_clr");
    place_training(2, 12);
    repeat (11) cfg_step();
    dma_clr <= 1'b1;
    cfg_step();
    dma_clr <= 1'b0;
    if ({dma_lsreq, dma_sreq, dma_breq} !== 3'b000)
      fail("DMA request still high after a dma_clr in the cycle of a push");
    cfg_step();
    if (dma_lsreq !== 1'b1)
      fail("the entry pushed in the cycle of dma_clr raised no last-single request at the next decision");
    single_train_edge[2] = -1;
    take_word();
    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_011F, "after dma_clr met a push");
    reg_expect(REG_DMA_CTRL, 32'h0, 32'h8FFF_0000, "after dma_clr met a push");
  endtask

  task automatic clear_idle_at_push(int late);
    // with no request high, dma_clr at the push (late 0) or at the first decision that counts it (late 1)
    // holds the request back to the first decision after the clear
    arm_lane(2);
    dma_expect.delete();
    dma_expect.push_back(REQUEST_LAST);
    reg_write(REG_DMA_CTRL, {4'h0, 12'd1, 16'h0});
    place_training(2, 12);
    repeat (11 + late) cfg_step();
    dma_clr <= 1'b1;
    cfg_step();
    dma_clr <= 1'b0;
    if ({dma_lsreq, dma_sreq, dma_breq} !== 3'b000)
      fail($sformatf("DMA request raised in a cycle of dma_clr, %0d edges after a push", late));
    cfg_step();
    if (dma_lsreq !== 1'b1)
      fail($sformatf("no last-single request at the decision after a dma_clr %0d edges after a push", late));
    single_train_edge[2] = -1;
    take_word();
    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_011F, "after dma_clr met a push with no request high");
  endtask

  task automatic fifo_collisions();
    dma_serve = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      send_mode[lane] = SEND_DATA;
    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_011F, "before the push collisions");
    calibrate_push(2);
    pop_at_push(1'b0, 1);
    pop_at_push(1'b0, 0);
    pop_at_push(1'b1, 0);
    clear_at_push();
    clear_idle_at_push(0);
    clear_idle_at_push(1);
    check_results_done(16'h0006);
  endtask

  task automatic long_transfers();
    // more words left than a burst and fewer entries than a burst raise nothing
    logic [31:0] word;
    dma_serve = 1'b0;
    send_mode[0] = SEND_TRAIN;
    send_mode[1] = SEND_TRAIN;
    expect_results(16'h0003);
    reg_write(REG_TRAIN, 32'h0000_0003);
    repeat (300) core_step();
    send_mode[0] = SEND_DATA;
    send_mode[1] = SEND_DATA;
    reg_expect(REG_FIFO_STATUS, 32'd2, 32'h0000_011F, "with two results");
    for (int length = 2049; length <= 2052; length++) begin
      reg_write(REG_DMA_CTRL, {4'h0, 12'(length), 14'h0, 2'd1});
      repeat (10) cfg_step();
      if (dma_breq !== 1'b0 || dma_sreq !== 1'b0 || dma_lsreq !== 1'b0)
        fail($sformatf("DMA request for %0d words at burst 4 with two entries", length));
      reg_expect(REG_DMA_CTRL, {1'b1, 3'h0, 12'(length), 14'h0, 2'd1}, 32'h8FFF_0003, "long transfer");
    end
    reg_write(REG_DMA_CTRL, 32'h0);
    repeat (10) cfg_step();
    reg_expect(REG_DMA_CTRL, 32'h0, 32'h8FFF_0003, "stopped");
    for (int i = 0; i < 2; i++) begin
      reg_read(REG_FIFO_DATA, word);
      check_result(word);
    end
    check_results_done(16'h0003);
  endtask

  task automatic waiting_results();
    // results waiting in their lanes through a reload keep the load number of their measurement
    logic [31:0] word;
    logic [7:0] measured_under [2];
    dma_serve = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      send_mode[lane] = SEND_TRAIN;
    expect_results(16'hFFFF);
    reg_write(REG_TRAIN, 32'h0000_FFFF);
    repeat (400) core_step();
    reg_expect(REG_FIFO_STATUS, 32'd16, 32'h0000_001F, "with 16 results");
    expect_results(16'hFFFF);
    reg_write(REG_TRAIN, 32'h0000_FFFF);
    repeat (400) core_step();
    for (int lane = 0; lane < LANES; lane++)
      send_mode[lane] = SEND_DATA;
    reg_expect(REG_TRAIN, 32'h0000_FFFF, 32'h0000_FFFF, "with every lane's result waiting");
    measured_under = load_number;
    realign(2'b11);
    repeat (300) core_step();
    check_group_status();
    for (int i = 0; i < 2 * LANES; i++) begin
      reg_read(REG_FIFO_DATA, word);
      if (word[31:24] !== measured_under[group_of(word[19:16])])
        fail($sformatf("result %h of lane %0d measured under load %0d", word, word[19:16],
                       measured_under[group_of(word[19:16])]));
      check_result(word);
    end
    check_results_done(16'hFFFF);
    reg_expect(REG_TRAIN, 32'h0, 32'h0000_FFFF, "after the waiting results were read");
    write_delay(6, result[6]);
    write_delay(13, result[13]);
  endtask

  // reloads and time

  task automatic realign(logic [1:0] groups);
    for (int group = 0; group < 2; group++)
      if (groups[group])
        reload_group(group);
    reg_write(REG_REALIGN, {30'h0, groups});
    for (int lane = 0; lane < LANES; lane++)
      if (groups[group_of(lane)])
        lane_loose_until[lane] = cycle + GRACE;
  endtask

  task automatic write_time(logic [23:0] value);
    int requested = cycle;
    logic [31:0] word;
    reload_group(0);
    reload_group(1);
    reg_write(REG_TIME, {8'h0, value});
    // words already read before the load still leave under the old time
    anchor_low = value - 24'(cycle);
    anchor_high = value - 24'(requested);
    offset_guess = value - 24'(requested + 10);

    // the new time is known exactly from a read, whose sampling delay was measured after the reset
    reg_read(REG_TIME, word);
    time_expected = word[23:0] - 24'(request_cycle + time_read_delay);
    time_exact = time_read_delay >= 0;
    if (24'(word[23:0] - value) > 24'd200)
      fail($sformatf("TIME reads %h after a write of %h", word[23:0], value));
    repeat (GRACE) core_step();
    time_locked = 1'b0;
  endtask

  task automatic check_time_read(string what);
    // local_time counts every core cycle, so every TIME read samples it a fixed number of cycles after its request
    logic [31:0] word;
    int sampled;
    int delay;
    reg_read(REG_TIME, word);
    sampled = int'(24'(word[23:0] - time_expected));
    delay = sampled - request_cycle;
    if (time_read_delay < 0) begin
      // an access takes 4 to 6 clk_cfg cycles, so the sample lies within 60 core cycles of the request
      if (delay < 0 || delay > 60)
        fail($sformatf("TIME %0d read %0d cycles after its request %s, expected 0 to 60", word[23:0], delay, what));
      time_read_delay = delay;
    end else if (delay != time_read_delay) begin
      fail($sformatf("TIME %0d read %s implies a sample %0d cycles after the request, earlier reads %0d",
                     word[23:0], what, delay, time_read_delay));
    end
  endtask

  task automatic check_group_status(bit settled = 1'b1);
    logic [31:0] expected = {14'h0, settled, settled, load_number[1], load_number[0]};
    reg_expect(REG_GROUP_STATUS, expected, settled ? 32'h0003_FFFF : 32'h0000_FFFF, "load numbers");
  endtask

  task automatic done_stream_process();
    forever begin
      while (!done_stream)
        @(done_stream_changed);
      done_stream_pulses = 0;
      while (done_stream) begin
        core_step();
        if (east_done != 16'h0) begin
          east_done <= 16'h0;
        end else begin
          east_done <= done_stream_mask;
          done_stream_pulses++;
        end
      end
      core_step();
      east_done <= 16'h0;
    end
  endtask

  task automatic check_release_log(string what);
    for (int i = 1; i < release_log.size(); i++)
      if (release_log[i] - release_log[i-1] != 2) begin
        fail($sformatf("%s: releases %0d cycles apart at cycle %0d", what, release_log[i] - release_log[i-1], release_log[i]));
        break;
      end
    release_log.delete();
  endtask

  task automatic test_registers();
    logic [31:0] word;
    logic [11:0] unused [10] = '{12'h008, 12'h00F, 12'h01A, 12'h01F, 12'h063, 12'h06F, 12'h070, 12'h0FF, 12'h200, 12'hFFF};

    // reset values
    repeat (300) core_step();
    reg_expect(REG_LANE_ENABLE, 32'h0);
    reg_expect(REG_TRAIN, 32'h0);
    check_group_status();
    reg_expect(REG_LANE_STATUS, 32'h0);
    reg_expect(REG_LANE_ERRORS, 32'h0);
    reg_expect(REG_BARRIER_STATUS, 32'h0);
    reg_expect(REG_SWAP_AT, 32'h0, 32'h0000_FFFF);
    reg_expect(REG_HALT_AT, 32'h0, 32'h0000_FFFF);
    reg_expect(REG_SCHED_LENGTH, 32'h0, 32'h0000_00FF);
    reg_expect(REG_WAIT_FLAGS, 32'h0);
    reg_expect(REG_BARRIER_ERRORS, 32'h0);
    reg_expect(REG_CREDIT_OVERFLOW, 32'h0);
    reg_expect(REG_RELEASE_COUNT, 32'h0);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(REG_ERROR_COUNT + 12'(lane), 32'h0);
      reg_expect(REG_TARGET + 12'(lane), 32'h0, 32'h0000_00FF);
      reg_expect(REG_XBAR_SELECT + 12'(lane), 32'(lane), 32'h0000_000F);
      reg_expect(REG_DELAY + 12'(lane), 32'h0, 32'hFF20_00FF);
    end
    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_011F);
    reg_expect(REG_DMA_CTRL, 32'h0, 32'h8FFF_0003);
    reg_read(REG_TIME, word);
    if (24'(word[23:0] - (24'(cycle) + offset_guess) + 24'd100) > 24'd110)
      fail($sformatf("TIME reads %0d at cycle %0d after reset", word[23:0], cycle));
    check_time_read("before a time write");

    // unused addresses
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hFFFF_FFFF);
      reg_expect(unused[i], 32'h0, 32'hFFFF_FFFF, "unused");
    end
    reg_expect(REG_LANE_ENABLE, 32'h0, 32'hFFFF_FFFF, "after writes to unused addresses");
    reg_expect(REG_BARRIER_STATUS, 32'h0, 32'hFFFF_FFFF, "after writes to unused addresses");
    reg_expect(REG_DMA_CTRL, 32'h0, 32'h8FFF_0003, "after writes to unused addresses");

    // read and write
    for (int slot = 0; slot < LANES; slot++)
      slot_keep[slot] = 1'b0;
    reg_write(REG_LANE_ENABLE, 32'hFFFF_A5C3);
    reg_expect(REG_LANE_ENABLE, 32'h0000_A5C3, 32'hFFFF_FFFF, "written");
    reg_write(REG_LANE_ENABLE, 32'h0);
    for (int slot = 0; slot < LANES; slot++)
      keep_slot(slot, cycle + GRACE, 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_write(REG_TARGET + 12'(lane), 32'hFFFF_FF00 | 32'(lane * 13 + 7));
      reg_write(REG_XBAR_SELECT + 12'(lane), 32'hFFFF_FFF0 | 32'((lane + 9) % 16));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(REG_TARGET + 12'(lane), 32'(lane * 13 + 7), 32'hFFFF_FFFF, "written");
      reg_expect(REG_XBAR_SELECT + 12'(lane), 32'((lane + 9) % 16), 32'hFFFF_FFFF, "written");
      reg_write(REG_TARGET + 12'(lane), 32'h0);
      reg_write(REG_XBAR_SELECT + 12'(lane), 32'(lane));
    end
    reg_write(REG_SCHED_LENGTH, 32'hFFFF_FF5A);
    reg_expect(REG_SCHED_LENGTH, 32'h0000_005A, 32'hFFFF_FFFF, "written");
    reg_write(REG_DMA_CTRL, 32'h0000_0002);
    reg_expect(REG_DMA_CTRL, 32'h0000_0002, 32'h8FFF_0003, "burst without a transfer");
    reg_write(REG_DMA_CTRL, 32'h0);
    write_time(24'h12_3456);
    reg_read(REG_TIME, word);
    if (word[23:0] < 24'h12_3456 || word[23:0] > 24'h12_3456 + 24'd200)
      fail($sformatf("TIME reads %h after a write of 123456", word[23:0]));
    repeat (300) core_step();
    check_group_status();

    // a request held high is taken once
    for (int lane = 0; lane < 2; lane++) begin
      set_latency(lane, 20);
      send_mode[lane] = SEND_TRAIN;
    end
    expect_results(16'h0003);
    reg_write(REG_TRAIN, 32'h0000_0003);
    repeat (300) core_step();
    send_mode[0] = SEND_DATA;
    send_mode[1] = SEND_DATA;
    reg_expect(REG_FIFO_STATUS, 32'd2, 32'h0000_001F, "with two results");
    hold_request(REG_FIFO_DATA, 6, word);
    check_result(word);
    reg_expect(REG_FIFO_STATUS, 32'd1, 32'h0000_001F, "after a read held for six cycles");
    reg_read(REG_FIFO_DATA, word);
    check_result(word);
    hold_request(REG_LANE_STATUS, 4, word);

    // traffic through a permuted crossbar
    for (int slot = 0; slot < LANES; slot++)
      write_select(slot, (slot * 3 + 1) % LANES);
    write_time(24'h00_1000);
    bring_up(16'hFFFF);
    check_group_status();

    // select changes under traffic
    for (int slot = 0; slot < 4; slot++) begin
      start_watch(slot, slot_lane[slot], slot_lane[slot ^ 1], eff_target[slot_lane[slot ^ 1]]);
      write_select(slot, slot_lane[slot ^ 1]);
    end
    repeat (100) core_step();
    for (int slot = 0; slot < 4; slot++)
      stop_watch(slot, "a select write");
    start_watch(7, slot_lane[7], slot_lane[7] ^ 4'h8, eff_target[slot_lane[7] ^ 4'h8]);
    write_select(7, slot_lane[7] ^ 4'h8);
    repeat (300) core_step();
    stop_watch(7, "a select write to the other group");

    // slots moved between disabled lanes keep their words
    begin
      logic [3:0] lanes [LANES];
      lanes = slot_lane;
      write_enable(16'h0);
      repeat (40) core_step();
      for (int slot = 0; slot < LANES; slot++)
        write_select(slot, lanes[(slot + 5) % LANES]);
      repeat (40) core_step();
      for (int slot = 0; slot < LANES; slot++)
        write_select(slot, lanes[slot]);
      repeat (20) core_step();
      write_enable(16'hFFFF);
      wait_aligned(16'hFFFF);
    end

    // delay changes while aligned, five words repeated and then skipped
    begin
      int lane = slot_lane[10];
      logic [7:0] delays [2];
      delays[0] = result[lane][7:0] + 8'd5;
      delays[1] = result[lane][7:0];
      foreach (delays[i]) begin
        start_watch(10, lane, lane, result[lane][15:8] + delays[i]);
        write_delay(lane, {result[lane][31:8], delays[i]});
        repeat (200) core_step();
        stop_watch(10, $sformatf("a delay write of %0d", delays[i]));
        if (lane_state[lane] != LANE_FIRM)
          fail($sformatf("lane %0d not back in its slot after a new delay", lane));
      end
      reg_expect(REG_LANE_STATUS, 32'(1) << lane, 32'(1) << lane, "after two delay writes under traffic");
      reg_expect(REG_LANE_ERRORS, 32'h0, 32'(1) << lane, "after two delay writes under traffic");
      reg_expect(REG_ERROR_COUNT + 12'(lane), 32'h0, 32'hFFFF_FFFF, "after two delay writes under traffic");
    end

    // realign one group: the other runs on
    realign(2'b01);
    repeat (300) core_step();
    check_group_status();
    reg_expect(REG_LANE_STATUS, 32'h0000_FF00, 32'h0000_FFFF, "after realigning group A");
    bring_up(16'h00FF);

    // settle time after a reload, with the delay written at once
    check_settle(0, 5);
    check_settle(1, 12);

    // a time write reloads both groups
    write_time(24'hFF_FF00);
    repeat (300) core_step();
    check_group_status();
    reg_expect(REG_LANE_STATUS, 32'h0, 32'h0000_FFFF, "after a time write");
    bring_up(16'hFFFF);
  endtask

  task automatic measure_port_delay(output int port_delay);
    // a forced arrival that completes a waiting step is released four cycles after its write reaches the core
    reg_write(REG_BARRIER_CMD, CMD_CLEAR);
    reg_write(REG_SCHEDULE + 0, 32'h0001_0000);
    reg_write(REG_SCHED_LENGTH, 0);
    reg_write(REG_BARRIER_CMD, CMD_START);
    reg_write(REG_FORCE_ARRIVE, 32'h0001_0000);
    repeat (20) core_step();
    port_delay = release_last - 4 - request_cycle;
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
  endtask

  task automatic check_settle(int group, int lane);
    int port_delay;
    int reached;
    int earliest;
    measure_port_delay(port_delay);
    realign(group == 0 ? 2'b01 : 2'b10);
    reached = request_cycle + port_delay;
    first_valid[lane] = 0;
    write_delay(lane, {load_number[group], result[lane][23:0]});
    while (lane_state[lane] != LANE_FIRM && cycle < reached + 600)
      core_step();

    // the reload leaves three cycles after the write, the load and its acknowledge cross two flops each,
    // then come 128 cycles and the read pipeline
    earliest = reached + 3 + 1 + 1 + 128 + 3;
    if (lane_state[lane] != LANE_FIRM)
      fail($sformatf("lane %0d not in its slot after a reload and a delay write", lane));
    else if (first_valid[lane] < earliest)
      fail($sformatf("lane %0d valid %0d cycles after the reload reached the core, settle time not kept",
                     lane, first_valid[lane] - reached));
    else if (verbose)
      note($sformatf("lane %0d valid %0d cycles after the reload reached the core (port delay %0d)", lane,
                     first_valid[lane] - reached, port_delay));
    bring_up((group == 0 ? 16'h00FF : 16'hFF00) & ~(16'(1) << lane));
  endtask

  task automatic test_errors();
    int stopped_at;
    logic [31:0] word;
    logic [31:0] saved;
    bring_up(16'hFFFF);

    // crc errors on every aligned lane, a different number on each
    for (int lane = 0; lane < LANES; lane++)
      corrupt_count[lane] = lane + 1;
    repeat (200) core_step();
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(REG_ERROR_COUNT + 12'(lane), 32'(lane + 1), 32'hFFFF_FFFF, "after crc errors");
      reg_expect(REG_TARGET + 12'(lane), 32'(target[lane]), 32'hFFFF_FFFF, "beside error counts");
      reg_expect(REG_XBAR_SELECT + 12'(lane), 32'(slot_lane[lane]), 32'hFFFF_FFFF, "beside error counts");
      reg_expect(REG_DELAY + 12'(lane), {load_number[group_of(lane)], 2'b00, 1'b1, 13'h0, result[lane][7:0]},
                 32'hFFFF_FFFF, "beside error counts");
    end

    // a write clears the count of its own lane only
    for (int lane = 0; lane < LANES; lane += 2)
      reg_write(REG_ERROR_COUNT + 12'(lane), 32'hFFFF_FFFF);
    for (int lane = 0; lane < LANES; lane++)
      reg_expect(REG_ERROR_COUNT + 12'(lane), lane % 2 == 0 ? 32'h0 : 32'(lane + 1), 32'hFFFF_FFFF,
                 "after clearing the even lanes");
    for (int lane = 1; lane < LANES; lane += 2)
      reg_write(REG_ERROR_COUNT + 12'(lane), 32'h0);
    for (int lane = 0; lane < LANES; lane++)
      reg_expect(REG_ERROR_COUNT + 12'(lane), 32'h0, 32'hFFFF_FFFF, "after clearing");

    // the model's crc vectors pass through a lane
    for (int i = 0; i < vector_count; i++)
      if (crc5(crc_vectors[i][58:0]) !== crc_vectors[i][63:59])
        fail($sformatf("crc of vector %0d differs from the model", i));
    vector_index[7] = 0;
    send_mode[7] = SEND_VECTOR;
    repeat (vector_count) @(posedge clk_rxa);
    send_mode[7] = SEND_DATA;
    repeat (200) core_step();
    reg_expect(REG_ERROR_COUNT + 12'd7, 32'd0, 32'hFFFF_FFFF, "after the crc vectors");

    // idle, training and strobe-low words between data words
    for (int lane = 0; lane < 4; lane++)
      send_mode[lane] = SEND_MIX;
    repeat (400) core_step();
    for (int lane = 0; lane < 4; lane++)
      send_mode[lane] = SEND_DATA;
    repeat (200) core_step();
    for (int lane = 0; lane < 4; lane++)
      if (lane_state[lane] != LANE_FIRM)
        fail($sformatf("lane %0d lost its slot in mixed traffic", lane));

    // latency beyond 255 either way is held at 255
    begin
      logic [23:0] saved_time [2];
      saved_time[0] = sender_time[14];
      saved_time[1] = sender_time[15];
      write_enable(lane_enable & 16'h3FFF);
      sender_time[14] = sender_time[14] + 24'd40;
      sender_time[15] = sender_time[15] - 24'd300;
      train(16'hC000);
      for (int lane = 14; lane < 16; lane++)
        if (result[lane][15:8] !== 8'd255 || result[lane][20] !== 1'b1)
          fail($sformatf("lane %0d result %h: latency not held at 255", lane, result[lane]));
      apply_results(16'hC000);
      sender_time[14] = saved_time[0] + (sender_time[14] - saved_time[0]) - 24'd40;
      sender_time[15] = saved_time[1] + (sender_time[15] - saved_time[1]) + 24'd300;
      repeat (300) core_step();
      write_enable(lane_enable | 16'hC000);
      repeat (400) core_step();
      for (int lane = 14; lane < 16; lane++)
        if (lane_state[lane] != LANE_FIRM)
          fail($sformatf("lane %0d not back in its slot", lane));
    end

    // training words with a crc error are not measured
    send_mode[4] = SEND_BAD_TRAIN;
    expect_results(16'h0010);
    reg_write(REG_TRAIN, 32'h0000_0010);
    repeat (300) core_step();
    reg_expect(REG_TRAIN, 32'h0000_0010, 32'h0000_FFFF, "with bad training words only");
    reg_expect(REG_FIFO_STATUS, 32'h0, 32'h0000_001F, "with bad training words only");
    send_mode[4] = SEND_TRAIN;
    repeat (300) core_step();
    send_mode[4] = SEND_DATA;
    reg_read(REG_FIFO_DATA, word);
    check_result(word);
    reg_expect(REG_ERROR_COUNT + 12'd4, 32'd0, 32'h0000_0000, "");
    reg_write(REG_ERROR_COUNT + 12'd4, 32'h0);

    // results out of range are marked and refused; the lane keeps its delay
    write_target(8, latency[8] + 11);
    write_target(9, latency[9] + 117);
    write_target(10, latency[10] - 2);
    write_target(11, latency[11] + 130);
    train(16'h0F00);
    for (int lane = 8; lane < 12; lane++)
      if (result[lane][20] !== 1'b1)
        fail($sformatf("lane %0d result not marked out of range", lane));
    apply_results(16'h0F00);
    write_target(8, latency[8] + 12);
    write_target(9, latency[9] + 116);
    train(16'h0300);
    apply_results(16'h0300);
    repeat (300) core_step();
    for (int lane = 8; lane < 12; lane++)
      if (lane_state[lane] != LANE_FIRM)
        fail($sformatf("lane %0d left its slot", lane));

    // delay writes at and beyond the ends of the range
    saved = result[12];
    write_delay(12, {saved[31:8], 8'd11});
    write_delay(12, {saved[31:8], 8'd117});
    write_delay(12, {saved[31:8], 8'd12});
    write_delay(12, {saved[31:8], 8'd116});
    write_delay(12, {saved[31:21], 1'b1, saved[19:8], 8'd50});
    write_delay(12, {saved[31:24] - 8'd1, saved[23:8], 8'd50});
    write_delay(12, {saved[31:24] + 8'd1, saved[23:8], 8'd50});
    write_delay(12, {saved[31:22], 1'b0, saved[20:8], 8'd40});
    repeat (300) core_step();
    if (lane_state[12] != LANE_FIRM)
      fail("lane 12 not in its slot after the delay writes");

    // a delay measured before a reload is refused after it
    train(16'h2000);
    saved = result[13];
    realign(2'b10);
    write_delay(13, saved);
    reg_expect(REG_DELAY + 12'd13, 32'h0, 32'hFF20_0000, "after a refused old result");
    repeat (300) core_step();
    reg_expect(REG_LANE_STATUS, 32'h0, 32'h0000_2000, "lane 13 with an old result");
    bring_up(16'hFF00);

    // group B stops: reads leave the window
    for (int lane = GROUP_LANES; lane < LANES; lane++) begin
      lane_state[lane] = LANE_OFF;
      lane_loose_until[lane] = cycle + 100000;
    end
    rx_stopped[1] = 1'b1;
    stopped_at = cycle;
    repeat (150) core_step();
    rx_stopped[1] = 1'b0;
    repeat (20) core_step();
    for (int lane = GROUP_LANES; lane < LANES; lane++)
      lane_loose_until[lane] = cycle;
    repeat (300) core_step();
    reg_expect(REG_LANE_ERRORS, 32'h0000_FF00, 32'h0000_FFFF, "after group B stopped");
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(REG_ERROR_COUNT + 12'(lane), word);
      // reads leave the window at most delay cycles after the clock stops and stay out
      if (lane >= GROUP_LANES && (int'(word[31:16]) > cycle - stopped_at
                                  || int'(word[31:16]) < cycle - stopped_at - 200))
        fail($sformatf("lane %0d counts %0d reads out of window in %0d cycles", lane, word[31:16], cycle - stopped_at));
      if (lane < GROUP_LANES && word[31:16] != 16'h0)
        fail($sformatf("lane %0d counts %0d reads out of window", lane, word[31:16]));
      if (word[15:0] != 16'h0)
        fail($sformatf("lane %0d counts %0d crc errors", lane, word[15:0]));
    end
    realign(2'b10);
    bring_up(16'hFF00);
    reg_write(REG_LANE_ERRORS, 32'h0000_FF00);
    for (int lane = GROUP_LANES; lane < LANES; lane++)
      reg_write(REG_ERROR_COUNT + 12'(lane), 32'h0);
    repeat (200) core_step();
    reg_expect(REG_LANE_ERRORS, 32'h0, 32'hFFFF_FFFF, "cleared");
    for (int lane = GROUP_LANES; lane < LANES; lane++)
      reg_expect(REG_ERROR_COUNT + 12'(lane), 32'h0, 32'hFFFF_FFFF, "cleared");

    window_upper_bound();
  endtask

  task automatic slip_edges(int count, int slip);
    repeat (count) begin
      rx_slip[0] = slip;
      rx_slip[1] = slip;
      while (rx_slip[0] != 0 || rx_slip[1] != 0)
        core_step();
    end
  endtask

  task automatic window_upper_bound();
    // with delay 116 the receive clocks gain 15 edges on the core, which moves d from 106..112 to 121..127
    int ramp_start;
    int ramp_end;
    int return_start;
    int return_end;
    logic [31:0] word;
    for (int lane = 0; lane < LANES; lane++)
      write_delay(lane, {result[lane][31:8], 8'd116});
    wait_aligned(16'hFFFF);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_state[lane] = LANE_OFF;
      lane_loose_until[lane] = cycle + 100000;
    end

    // two squeezed edges gain one edge and keep the phase
    ramp_start = cycle;
    slip_edges(30, -1);
    ramp_end = cycle;
    for (int lane = 0; lane < LANES; lane++)
      lane_loose_until[lane] = cycle + GRACE;
    repeat (200) core_step();
    reg_expect(REG_LANE_STATUS, 32'h0000_FFFF, 32'hFFFF_FFFF, "with reads past the window");
    reg_expect(REG_LANE_ERRORS, 32'h0000_FFFF, 32'hFFFF_FFFF, "with reads past the window");

    // dropped edges take the write pointer back
    for (int lane = 0; lane < LANES; lane++)
      lane_state[lane] = LANE_MAYBE;
    return_start = cycle;
    slip_edges(15, 1);
    return_end = cycle;
    repeat (300) core_step();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_state[lane] != LANE_FIRM)
        fail($sformatf("lane %0d not back in its slot after its reads returned to the window", lane));
      reg_read(REG_ERROR_COUNT + 12'(lane), word);
      if (int'(word[31:16]) < return_start - ramp_end || int'(word[31:16]) > return_end - ramp_start)
        fail($sformatf("lane %0d counts %0d reads past the window, expected %0d to %0d", lane, word[31:16],
                       return_start - ramp_end, return_end - ramp_start));
      if (word[15:0] != 16'h0)
        fail($sformatf("lane %0d counts %0d crc errors", lane, word[15:0]));
      reg_write(REG_ERROR_COUNT + 12'(lane), 32'h0);
    end
    reg_write(REG_LANE_ERRORS, 32'h0000_FFFF);
    reg_expect(REG_LANE_ERRORS, 32'h0, 32'hFFFF_FFFF, "cleared after the window test");
  endtask

  // read window ends and error count saturation

  task automatic slip_group(int group, int slip);
    rx_slip[group] = slip;
    while (rx_slip[group] != 0)
      core_step();
  endtask

  task automatic count_step(int lane, int field, string what);
    // a field that counts every core cycle rises by exactly the cycles between two reads
    logic [31:0] word;
    int first_count;
    int first_request;
    reg_read(REG_ERROR_COUNT + 12'(lane), word);
    first_count = field == 0 ? word[15:0] : word[31:16];
    first_request = request_cycle;
    repeat (57) core_step();
    reg_read(REG_ERROR_COUNT + 12'(lane), word);
    if ((field == 0 ? word[15:0] : word[31:16]) - first_count != request_cycle - first_request)
      fail($sformatf("lane %0d %s: ERROR_COUNT %h after %0d, then %0d cycles apart", lane, what, word, first_count,
                     request_cycle - first_request));
  endtask

  task automatic test_window();
    // lanes 0, 1, 4 and 5 at delay 12, lanes 2 and 6 at 116, lanes 3 and 7 between
    logic [15:0] group_lanes = 16'h00FF;
    logic [15:0] short_lanes = 16'h0033;
    logic [15:0] long_lanes = 16'h0044;
    logic [31:0] word;
    int dropped = 0;
    int corrupt_from;
    for (int lane = 0; lane < GROUP_LANES; lane++)
      set_latency(lane, 30 + lane);
    write_enable(group_lanes);
    train(group_lanes);
    set_delays(group_lanes);

    // lower end, one dropped receive edge at a time
    for (int lane = 0; lane < GROUP_LANES; lane++)
      lane_loose_until[lane] = cycle + 100000;
    reg_write(REG_LANE_ERRORS, 32'h0000_FFFF);
    do begin
      slip_group(0, 1);
      dropped++;
      repeat (20) core_step();
      reg_read(REG_LANE_ERRORS, word);
    end while (word[15:0] == 16'h0 && dropped < 12);
    if (word[15:0] !== short_lanes)
      fail($sformatf("LANE_ERRORS %h after %0d dropped edges, expected the lanes of delay 12 (%h) first",
                     word[15:0], dropped, short_lanes));
    // d = 12 - (S + lag) - dropped is 0 here, and S + lag lies from 6 to 8
    if (12 - dropped < 6 || 12 - dropped > 8)
      fail($sformatf("lower end of the read window after %0d dropped edges, so S + lag is %0d, not 6 to 8",
                     dropped, 12 - dropped));
    else
      note($sformatf("read window: lower end after %0d dropped edges, S + lag %0d", dropped, 12 - dropped));

    // 16 edges gained from here put delay 116 at d = 120, the upper end
    repeat (16) begin
      slip_group(0, -1);
      slip_group(0, -1);
    end
    repeat (30) core_step();
    for (int lane = 0; lane < GROUP_LANES; lane++) begin
      lane_state[lane] = LANE_FIRM;
      lane_loose_until[lane] = cycle;
    end
    repeat (20) core_step();
    reg_write(REG_LANE_ERRORS, 32'h0000_FFFF);
    for (int lane = 0; lane < GROUP_LANES; lane++)
      reg_write(REG_ERROR_COUNT + 12'(lane), 32'h0);
    repeat (300) core_step();
    reg_expect(REG_LANE_STATUS, group_lanes, 32'h0000_FFFF, "with delay 116 at d = 120");
    reg_expect(REG_LANE_ERRORS, 32'h0, 32'hFFFF_FFFF, "with delay 116 at d = 120");
    for (int lane = 0; lane < GROUP_LANES; lane++)
      reg_expect(REG_ERROR_COUNT + 12'(lane), 32'h0, 32'hFFFF_FFFF, "with delay 116 at d = 120");

    // one edge more puts it out of window
    for (int lane = 0; lane < GROUP_LANES; lane++)
      if (long_lanes[lane])
        lane_off(lane, 40);
    slip_group(0, -1);
    slip_group(0, -1);
    repeat (100) core_step();
    reg_expect(REG_LANE_ERRORS, long_lanes, 32'hFFFF_FFFF, "with delay 116 at d = 121");
    reg_expect(REG_LANE_STATUS, group_lanes, 32'h0000_FFFF, "with delay 116 at d = 121");
    count_step(2, 1, "at d = 121");

    // crc errors on every word, counted only by reads in window
    corrupt_from = cycle;
    for (int lane = 0; lane < GROUP_LANES; lane++)
      corrupt_count[lane] = 80000;
    repeat (200) core_step();
    count_step(0, 0, "with every word bad");
    reg_expect(REG_ERROR_COUNT + 12'd6, 32'h0, 32'h0000_FFFF, "out of window with every word bad");

    // both fields hold at 65535
    while (cycle < corrupt_from + 66000)
      core_step();
    for (int pass = 0; pass < 2; pass++) begin
      for (int lane = 0; lane < GROUP_LANES; lane++)
        reg_expect(REG_ERROR_COUNT + 12'(lane), long_lanes[lane] ? 32'hFFFF_0000 : 32'h0000_FFFF, 32'hFFFF_FFFF,
                   pass == 0 ? "after 65535 counts" : "held at 65535");
      repeat (300) core_step();
    end

    // a write clears both fields and counting starts again
    reg_write(REG_ERROR_COUNT + 12'd2, 32'h0);
    reg_write(REG_ERROR_COUNT + 12'd0, 32'h0);
    count_step(2, 1, "after a clear");
    count_step(0, 0, "after a clear");
    for (int lane = 0; lane < GROUP_LANES; lane++)
      corrupt_count[lane] = 0;
  endtask

  task automatic run_schedule_c0();
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
    reg_write(REG_BARRIER_CMD, CMD_CLEAR);
    reg_write(REG_SCHEDULE, 32'h0001_0000);
    reg_write(REG_SCHED_LENGTH, 0);
    reg_write(REG_BARRIER_CMD, CMD_START);
    done_stream = 1'b1;
    -> done_stream_changed;
    repeat (20) core_step();
    release_log.delete();
    logging_releases = 1'b1;
  endtask

  task automatic test_resets();
    logic [31:0] word;
    int lanes_lost;
    bring_up(16'hFFFF);
    run_schedule_c0();

    // each receive group alone, then training requested in the first cycle after
    for (int group = 0; group < 2; group++) begin
      string name = group == 0 ? "rxa" : "rxb";
      logic [15:0] mask = group == 0 ? 16'h00FF : 16'hFF00;
      repeat (37 + group * 11) core_step();
      #(0.31 * period_ns);
      reload_group(group);
      assert_reset(name);
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane])
          lane_loose_until[lane] = cycle + GRACE;
      repeat (40) core_step();
      #(0.57 * period_ns);
      release_reset(name);
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane])
          send_mode[lane] = SEND_TRAIN;
      expect_results(mask);
      reg_write(REG_TRAIN, {16'h0, mask});
      dma_words.delete();
      start_transfer(8, 1);
      wait_words(8, 8000, "training after a receive reset");
      for (int lane = 0; lane < LANES; lane++)
        send_mode[lane] = SEND_DATA;
      while (dma_words.size() > 0)
        check_result(dma_words.pop_front());
      check_results_done(mask);
      check_group_status();
      apply_results(mask);
      for (int lane = 0; lane < LANES; lane++)
        if (mask[lane] && !delay_ok[lane])
          note($sformatf("lane %0d measured before its reload, trained again", lane));
      bring_up(mask & ~delay_mask());
      wait_aligned(mask);
      check_release_log({name, " reset"});
    end

    // cfg reset with results queued and a burst under way
    dma_words.delete();
    train_only(16'hFFFF);
    dma_stall_after = 2;
    dma_any_expected = 1'b1;
    start_transfer(16, 1, 1'b0);
    while (dma_words.size() < 2)
      core_step();
    repeat (3) cfg_step();
    #(3.3 * period_ns);
    assert_reset("cfg");
    dma_any_expected = 1'b0;
    repeat (60) core_step();
    #(0.5 * period_ns);
    release_reset("cfg");
    dma_stall_after = -1;
    reg_expect(REG_FIFO_DATA, 32'h0, 32'hFFFF_FFFF, "in the first cycle after a cfg reset");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "after a cfg reset");
    reg_expect(REG_FIFO_STATUS, 32'h100, 32'h0000_011F, "after a cfg reset");
    reg_expect(REG_DMA_CTRL, 32'h0, 32'h8FFF_0003, "after a cfg reset");
    reg_expect(REG_LANE_ENABLE, 32'h0000_FFFF, 32'hFFFF_FFFF, "kept through a cfg reset");
    reg_expect(REG_TRAIN, 32'h0, 32'h0000_FFFF, "after a cfg reset");
    while (dma_words.size() > 0)
      check_result(dma_words.pop_front());
    lanes_lost = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_lost += pending_results[lane];
      pending_results[lane] = 0;
    end
    if (lanes_lost != 14)
      fail($sformatf("%0d results pending at the cfg reset, expected 14", lanes_lost));
    reg_write(REG_FIFO_STATUS, 32'h100);
    check_release_log("cfg reset");
    train(16'h0003);
    held_across_reset();
    caught_by_reset("cfg");

    // core reset with results queued, a burst under way and every slot holding a word of a disabled lane
    write_enable(16'h0);
    repeat (40) core_step();
    dma_words.delete();
    train_only(16'hFFFF);
    dma_stall_after = 2;
    dma_any_expected = 1'b1;
    start_transfer(16, 1, 1'b0);
    while (dma_words.size() < 2)
      core_step();
    logging_releases = 1'b0;
    repeat (2) cfg_step();
    #(4.7 * period_ns);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_off(lane, GRACE);
      delay_ok[lane] = 1'b0;
      pending_results[lane] = 0;
      expect_select(lane, lane, GRACE);
      target[lane] = 8'h0;
    end
    assert_reset("core");
    dma_any_expected = 1'b0;
    lane_enable = 16'h0;
    done_stream = 1'b0;
    repeat (10) core_step();
    done_stream = 1'b1;
    -> done_stream_changed;
    repeat (50) core_step();
    done_stream = 1'b0;
    repeat (3) core_step();
    #(0.45 * period_ns);
    release_reset("core");
    core_released();
    dma_stall_after = -1;
    reg_expect(REG_FIFO_DATA, 32'h0, 32'hFFFF_FFFF, "in the first cycle after a core reset");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "after a core reset");
    reg_expect(REG_LANE_ENABLE, 32'h0, 32'hFFFF_FFFF, "after a core reset");
    reg_expect(REG_BARRIER_STATUS, 32'h0, 32'hFFFF_FFFF, "after a core reset");
    reg_expect(REG_RELEASE_COUNT, 32'h0, 32'hFFFF_FFFF, "after a core reset");
    reg_expect(REG_XBAR_SELECT + 12'd9, 32'd9, 32'hFFFF_FFFF, "after a core reset");
    reg_expect(REG_DMA_CTRL, 32'h0, 32'h8FFF_0003, "after a core reset");
    reg_expect(REG_CREDIT_OVERFLOW, 32'h0, 32'hFFFF_FFFF, "after a core reset");
    check_time_read("after a core reset");
    repeat (300) core_step();
    check_group_status();
    reg_write(REG_SCHEDULE, 32'h0001_0000);
    reg_write(REG_BARRIER_CMD, CMD_START);
    repeat (20) core_step();
    reg_expect(REG_WAIT_FLAGS, 32'h0001_0000, 32'hFFFF_FFFF, "done pulses during a core reset are ignored");
    reg_write(REG_BARRIER_CMD, CMD_ABORT);
    reg_write(REG_FIFO_STATUS, 32'h100);
    for (int slot = 0; slot < LANES; slot++)
      slot_change_until[slot] = 0;
    caught_by_reset("core");
    bring_up(16'hFFFF);

    // receive reset during training drops the group's measurements only
    for (int lane = 0; lane < LANES; lane++)
      send_mode[lane] = lane < GROUP_LANES ? SEND_DATA : SEND_TRAIN;
    expect_results(16'hFFFF);
    dma_words.delete();
    dma_expect.delete();
    dma_seen.delete();
    start_transfer(16, 1);
    reg_write(REG_TRAIN, 32'h0000_FFFF);
    while (dma_words.size() < 8)
      core_step();
    repeat (100) core_step();
    #(0.66 * period_ns);
    reload_group(0);
    assert_reset("rxa");
    repeat (25) core_step();
    release_reset("rxa");
    for (int lane = 0; lane < GROUP_LANES; lane++)
      pending_results[lane] = 0;
    repeat (300) core_step();
    reg_expect(REG_TRAIN, 32'h0, 32'h0000_FFFF, "measurements of group A dropped");
    reg_expect(REG_DMA_CTRL, 32'h8008_0001, 32'h8FFF_0003, "eight words left");
    if (dma_breq === 1'b1 || dma_sreq === 1'b1 || dma_lsreq === 1'b1)
      fail("DMA request with nothing in the FIFO");
    for (int lane = 0; lane < LANES; lane++)
      send_mode[lane] = lane < GROUP_LANES ? SEND_TRAIN : SEND_DATA;
    expect_results(16'h00FF);
    reg_write(REG_TRAIN, 32'h0000_00FF);
    wait_words(16, 8000, "transfer across a receive reset");
    for (int lane = 0; lane < LANES; lane++)
      send_mode[lane] = SEND_DATA;
    while (dma_words.size() > 0)
      check_result(dma_words.pop_front());
    check_results_done(16'hFFFF);
    apply_results(16'h00FF);
    bring_up(16'h00FF & ~delay_mask());
    wait_aligned(16'hFFFF);
    done_stream = 1'b0;
    logging_releases = 1'b0;
  endtask

  task automatic access_caught(string which, int lead, bit write, logic [31:0] value, output int acked);
    // the reset asserts 'lead' clk_cfg edges after the request, clear of every clk_cfg and clk_core edge
    logic [31:0] data = '0;
    acked = 0;
    while (port_busy || queued_addr.size() > 0)
      cfg_step();
    port_busy = 1'b1;
    cfg_step();
    cfg_write <= write;
    cfg_addr <= write ? REG_TARGET + 12'd15 : REG_ID;
    cfg_wdata <= value;
    cfg_req <= 1'b1;
    repeat (lead) begin
      cfg_step();
      if (cfg_ack === 1'b1)
        fail($sformatf("access acknowledged before the %s reset %0d edges after its request", which, lead));
    end
    #(0.2 * period_ns);
    assert_reset(which);
    if (which == "core")
      for (int lane = 0; lane < LANES; lane++)
        target[lane] = 8'h0;
    for (int edge_index = 1; edge_index <= 8; edge_index++) begin
      cfg_step();
      if (edge_index == 1)
        cfg_req <= 1'b0;
      if (cfg_ack === 1'b1 && acked == 0) begin
        acked = edge_index;
        data = cfg_rdata;
      end
    end
    #(0.2 * period_ns);
    release_reset(which);
    if (which == "core")
      core_released();
    repeat (15) begin
      cfg_step();
      if (cfg_ack !== 1'b0)
        fail($sformatf("an access dropped by a %s reset was acknowledged after it", which));
    end
    port_busy = 1'b0;
    -> port_kick;
    if (acked > 2)
      fail($sformatf("%s reset %0d edges after a request: cfg_ack rose at edge %0d after the assertion, not 1 or 2",
                     which, lead, acked));
    if (acked != 0 && !write && data !== ID_VALUE)
      fail($sformatf("read of ID acknowledged at edge %0d after a %s reset that asserted %0d edges after the request, with %h",
                     acked, which, lead, data));
    else if (verbose)
      note($sformatf("access (write %0d) caught by a %s reset %0d edges after its request: acknowledged at edge %0d",
                     write, which, lead, acked));
  endtask

  task automatic caught_by_reset(string which);
    // accesses whose acknowledge would come 1 to 4 clk_cfg edges after the assertion; then each is repeated
    int answer = 0;
    int acked;
    int acknowledged = 0;
    logic [31:0] word;
    bit serve = dma_serve;
    dma_serve = 1'b0;
    while (port_busy || queued_addr.size() > 0)
      cfg_step();
    port_busy = 1'b1;
    cfg_step();
    cfg_write <= 1'b0;
    cfg_addr <= REG_ID;
    cfg_req <= 1'b1;
    do begin
      cfg_step();
      answer++;
    end while (cfg_ack !== 1'b1 && answer < 20);
    cfg_req <= 1'b0;
    repeat (4) cfg_step();
    port_busy = 1'b0;
    -> port_kick;
    if (answer < 5 || answer > 7)
      fail($sformatf("read of ID acknowledged %0d clk_cfg cycles after its request, not 4 to 6", answer - 1));

    for (int lead = answer - 4; lead < answer; lead++)
      for (int write = 0; write < 2; write++) begin
        logic [31:0] value = 32'(40 + 2 * lead + write);
        logic [7:0] previous = target[15];
        access_caught(which, lead, write[0], value, acked);
        if (acked != 0)
          acknowledged++;
        if (write) begin
          reg_read(REG_TARGET + 12'd15, word);
          if (which == "core" && word !== 32'h0)
            fail($sformatf("TARGET of lane 15 reads %h after a core reset caught its write", word));
          else if (which != "core" && (acked != 0 ? word !== value : word !== 32'(previous) && word !== value))
            fail($sformatf("TARGET of lane 15 reads %h after a %s reset caught its write of %h (previous %h, %s)",
                           word, which, value, previous, acked != 0 ? "acknowledged" : "not acknowledged"));
          write_target(15, value);
          reg_expect(REG_TARGET + 12'd15, value, 32'hFFFF_FFFF, "written again after a reset");
        end else begin
          reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "read again after a reset");
        end
      end
    if (acknowledged == 0)
      note($sformatf("no access caught by a %s reset was acknowledged", which));
    dma_serve = serve;
  endtask

  task automatic held_across_reset();
    // an access caught by a reset is never acknowledged later, and the next one is served
    while (port_busy || queued_addr.size() > 0)
      cfg_step();
    port_busy = 1'b1;
    cfg_step();
    cfg_write <= 1'b0;
    cfg_addr <= REG_LANE_ENABLE;
    cfg_req <= 1'b1;
    repeat (3) cfg_step();
    assert_reset("cfg");
    cfg_step();
    cfg_req <= 1'b0;
    repeat (6) cfg_step();
    release_reset("cfg");
    repeat (15) begin
      cfg_step();
      if (cfg_ack !== 1'b0)
        fail("an access dropped by a reset was acknowledged after it");
    end
    port_busy = 1'b0;
    -> port_kick;
    reg_expect(REG_LANE_ENABLE, {16'h0, lane_enable}, 32'hFFFF_FFFF, "after an access dropped by a reset");
  endtask

  function automatic logic [15:0] delay_mask();
    logic [15:0] mask = '0;
    for (int lane = 0; lane < LANES; lane++)
      mask[lane] = delay_ok[lane];
    return mask;
  endfunction

  task automatic train_only(logic [15:0] mask);
    // results left in the FIFO for the caller
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        send_mode[lane] = SEND_TRAIN;
    expect_results(mask);
    dma_serve = 1'b0;
    reg_write(REG_TRAIN, {16'h0, mask});
    repeat (400) core_step();
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        send_mode[lane] = SEND_DATA;
    dma_serve = 1'b1;
  endtask

  // target minus latency from -3 to 130: each word in its slot or the lane refused

  task automatic sweep_pass(int first, int last);
    int difference = first;
    bit wrapped = 1'b0;
    train(16'hFFFF);
    while (!wrapped) begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_target(lane, latency[lane] + difference);
        wrapped |= difference == last;
        difference = difference < last ? difference + 1 : first;
      end
      train(16'hFFFF);
      apply_results(16'hFFFF);
      repeat (300) core_step();
      reg_expect(REG_LANE_STATUS, {16'h0, delay_mask()}, 32'h0000_FFFF, "during the sweep");
      for (int lane = 0; lane < LANES; lane++)
        if (delay_ok[lane] && lane_state[lane] != LANE_FIRM)
          fail($sformatf("lane %0d with delay %0d not in its slot", lane, result[lane][7:0]));
    end
  endtask

  task automatic shift_phase(real rxa, real rxb, int slip);
    reload_group(0);
    reload_group(1);
    assert_reset("rxa");
    assert_reset("rxb");
    rx_shift[0] = rxa;
    rx_shift[1] = rxb;
    rx_slip[0] = slip;
    rx_slip[1] = -slip;
    repeat (20) core_step();
    release_reset("rxa");
    release_reset("rxb");
    repeat (300) core_step();
    check_group_status();
  endtask

  task automatic test_sweep();
    for (int lane = 0; lane < LANES; lane++) begin
      set_latency(lane, 40 + lane);
      write_target(lane, 0);
    end
    write_enable(16'hFFFF);
    sweep_pass(-3, 130);
    shift_phase(0.35, 0.62, 1);
    sweep_pass(-3, 20);
    sweep_pass(105, 130);
    shift_phase(0.41, -0.33, -1);
    sweep_pass(-3, 20);
    sweep_pass(105, 130);
  endtask

  // receive resets of 5, 40 and 200 cycles with delays at both ends

  task automatic set_delays(logic [15:0] mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane])
        write_target(lane, latency[lane] + (lane % 4 < 2 ? 12 : (lane % 4 == 2 ? 116 : 30 + lane)));
    train(mask);
    apply_results(mask);
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && !delay_ok[lane]) begin
        // the reload moved the latency by one; measure again for the end of the range
        write_target(lane, latency[lane] + (lane % 4 < 2 ? 12 : (lane % 4 == 2 ? 116 : 30 + lane)));
        train(16'(1) << lane);
        apply_results(16'(1) << lane);
      end
    wait_aligned(mask);
  endtask

  task automatic test_realign();
    int lengths [3] = '{5, 40, 200};
    int slips [3] = '{1, -1, 0};
    int latency_before [LANES];
    for (int lane = 0; lane < LANES; lane++)
      set_latency(lane, 30 + lane);
    write_enable(16'hFFFF);
    train(16'hFFFF);
    set_delays(16'hFFFF);
    for (int group = 0; group < 2; group++) begin
      string name = group == 0 ? "rxa" : "rxb";
      logic [15:0] mask = group == 0 ? 16'h00FF : 16'hFF00;

      // receive resets, with the receive clock slipping a cycle each way
      for (int round = 0; round < 5; round++) begin
        latency_before = latency;
        if (round < 3) begin
          repeat (50 + round * 7) core_step();
          #(0.13 * period_ns);
          reload_group(group);
          assert_reset(name);
          for (int lane = 0; lane < LANES; lane++)
            if (mask[lane])
              lane_loose_until[lane] = cycle + GRACE;
          rx_slip[group] = slips[round];
          rx_shift[group] = 0.1 * (round + 1);
          repeat (lengths[round]) core_step();
          #(0.71 * period_ns);
          release_reset(name);
          repeat (200) core_step();
          reg_expect(REG_LANE_STATUS, {16'h0, ~mask}, 32'h0000_FFFF, "after a receive reset");
        end else begin
          // realign after the phase was forced, while the lanes run
          for (int lane = 0; lane < LANES; lane++)
            if (mask[lane])
              lane_loose_until[lane] = cycle + 100000;
          rx_slip[group] = round == 3 ? 1 : -1;
          repeat (20) core_step();
          realign(group == 0 ? 2'b01 : 2'b10);
          repeat (300) core_step();
        end
        check_group_status();
        set_delays(mask);

        // the measured latency follows the slip, give or take the one cycle that S may move
        for (int lane = 0; lane < LANES; lane++)
          if (mask[lane]) begin
            int slip = round < 3 ? slips[round] : (round == 3 ? 1 : -1);
            int moved = latency[lane] - latency_before[lane];
            if (moved < slip - 1 || moved > slip + 1)
              fail($sformatf("lane %0d latency moved by %0d after a slip of %0d", lane, moved, slip));
            if (verbose && lane % GROUP_LANES == 0)
              note($sformatf("group %0d round %0d: slip %0d, latency moved by %0d", group, round, slip, moved));
          end
      end
    end
    load_boundary();
  endtask

  task automatic load_boundary();
    // armed lanes get one training word each, one receive edge apart, around the load of a reload
    int port_delay;
    int reached = 0;
    int first_sample;
    int measured_early [2] = '{default: 0};
    measure_port_delay(port_delay);
    for (int lane = 0; lane < LANES; lane++) begin
      send_mode[lane] = SEND_DATA;
      lane_loose_until[lane] = cycle + 100000;
    end
    expect_results(16'hFFFF);
    reg_write(REG_TRAIN, 32'h0000_FFFF);
    repeat (100) core_step();
    reg_expect(REG_TRAIN, 32'h0000_FFFF, 32'h0000_FFFF, "armed lanes without training words");

    // a dropped edge makes the reload move rx_time, so a latency measured before the load differs by one
    rx_slip[0] = 1;
    rx_slip[1] = 1;
    repeat (20) core_step();
    fork
      realign(2'b11);
      begin
        @(request_raised);
        reached = request_cycle + port_delay;

        // the request toggles five edges after the write reaches the core, then crosses two receive flops
        for (int lane = 0; lane < LANES; lane++) begin
          first_sample = rx_edges[group_of(lane)] + 1 + (reached + 5 - cycle);
          single_train_edge[lane] = first_sample - 5 + lane % GROUP_LANES;
        end
      end
    join
    while (cycle < reached + 30)
      core_step();
    for (int lane = 0; lane < LANES; lane++)
      send_mode[lane] = SEND_TRAIN;
    dma_words.delete();
    start_transfer(16, 1);
    wait_words(16, 8000, "training across a load");
    for (int lane = 0; lane < LANES; lane++)
      send_mode[lane] = SEND_DATA;
    while (dma_words.size() > 0) begin
      logic [31:0] word = dma_words.pop_front();
      if (word[31:24] !== load_number[group_of(word[19:16])])
        measured_early[group_of(word[19:16])]++;
      check_result(word);
    end
    check_results_done(16'hFFFF);

    // the words must straddle the load, or the test shows nothing
    for (int group = 0; group < 2; group++)
      if (measured_early[group] == 0 || measured_early[group] == GROUP_LANES)
        fail($sformatf("%0d of 8 lanes of group %0d measured before the load, expected some on each side",
                       measured_early[group], group));
      else if (verbose)
        note($sformatf("%0d of 8 lanes of group %0d measured before the load", measured_early[group], group));
  endtask

  initial begin : setup
    string name;
    real value;
    int seed;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h1234_5678 ^ seed;
    cfg_period_ns = real'(CFG_RATIO) * period_ns;
    rx_phase[0] = 0.23;
    rx_phase[1] = 0.61;
    dma_stall_after = -1;
    dma_any_expected = 1'b0;
    vector_count = 0;
    begin
      logic [63:0] vectors [0:63];
      $readmemh("tests/cases/crc5_vectors.hex", vectors);
      while (vector_count < 63 && vectors[vector_count] !== 64'hFFFF_FFFF_FFFF_FFFF) begin
        crc_vectors[vector_count] = vectors[vector_count];
        vector_count++;
      end
    end
    begin
      logic [31:0] rows [0:255];
      $readmemh("tests/cases/delay_range.hex", rows);
      delay_table_size = 0;
      while (delay_table_size < 255 && rows[delay_table_size] !== 32'hFFFF_FFFF) begin
        delay_table_diff[delay_table_size] = int'($signed(rows[delay_table_size][31:16]));
        delay_table_flags[delay_table_size] = rows[delay_table_size][15:8];
        delay_table_delay[delay_table_size] = rows[delay_table_size][7:0];
        delay_table_size++;
      end
      if (vector_count < 16 || delay_table_size != 134)
        fail($sformatf("data files: %0d crc vectors, %0d delay rows", vector_count, delay_table_size));
    end
    fork
      forever #(period_ns / 2) clk_core = ~clk_core;
      forever #(cfg_period_ns / 2) clk_cfg = ~clk_cfg;
      run_rx_clock(0);
      run_rx_clock(1);
      dma_controller();
      port_server();
      job_server(JOB_TRAIN);
      job_server(JOB_BRING_UP);
      job_server(JOB_WRITE_DELAY);
      job_server(JOB_WAIT_ALIGNED);
      job_server(JOB_EXPECT);
      done_stream_process();
      watchdog();
    join_none
    power_up();
    -> ready;
    if (!(test_name inside {"workload", "barrier", "schedule", "dma", "registers", "errors", "resets", "sweep",
                            "realign", "window"})) begin
      fail($sformatf("no test named %s", test_name));
      finish_run();
    end
  end

  // one process per test keeps each compiled routine small
  initial begin
    @(ready);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    @(ready);
    if (test_name == "barrier") begin
      test_barrier();
      end_test();
    end
  end

  initial begin
    @(ready);
    if (test_name == "schedule") begin
      test_schedule();
      end_test();
    end
  end

  initial begin
    @(ready);
    if (test_name == "dma") begin
      test_dma();
      end_test();
    end
  end

  initial begin
    @(ready);
    if (test_name == "registers") begin
      test_registers();
      end_test();
    end
  end

  initial begin
    @(ready);
    if (test_name == "errors") begin
      test_errors();
      end_test();
    end
  end

  initial begin
    @(ready);
    if (test_name == "resets") begin
      test_resets();
      end_test();
    end
  end

  initial begin
    @(ready);
    if (test_name == "sweep") begin
      test_sweep();
      end_test();
    end
  end

  initial begin
    @(ready);
    if (test_name == "realign") begin
      test_realign();
      end_test();
    end
  end

  initial begin
    @(ready);
    if (test_name == "window") begin
      test_window();
      end_test();
    end
  end

  task automatic run_rx_clock(int group);
    real extra;
    #(rx_phase[group] * period_ns);
    forever begin
      if (group == 0)
        clk_rxa = 1'b1;
      else
        clk_rxb = 1'b1;
      #(period_ns / 2);
      if (group == 0)
        clk_rxa = 1'b0;
      else
        clk_rxb = 1'b0;
      extra = rx_shift[group];
      rx_shift[group] = 0.0;
      #(period_ns / 2 + extra * period_ns);

      // a slip drops one receive edge, or squeezes in an extra one, against the core
      if (rx_slip[group] > 0)
        #(period_ns);
      if (rx_slip[group] < 0) begin
        if (group == 0)
          clk_rxa = 1'b1;
        else
          clk_rxb = 1'b1;
        #(period_ns / 4);
        if (group == 0)
          clk_rxa = 1'b0;
        else
          clk_rxb = 1'b0;
        #(period_ns / 4);
      end
      rx_slip[group] = 0;
      while (rx_stopped[group])
        #(period_ns);
    end
  endtask

  task automatic watchdog();
    #(400_000.0 * period_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  endtask

endmodule
