module step_barrier #(
  parameter int SLOTS = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [SLOTS-1:0] slot_arrive,
  input  logic [SLOTS-1:0] slot_parity,
  input  logic [15:0]      east_done,

  input  logic             command_start,
  input  logic             command_abort,
  input  logic             command_clear,
  input  logic             swap_write,
  input  logic             halt_write,
  input  logic [15:0]      arm_repetition,
  input  logic             length_write,
  input  logic [7:0]       length_value,
  input  logic [31:0]      force_arrive,
  input  logic             schedule_access,
  input  logic             schedule_write,
  input  logic [7:0]       schedule_address,
  input  logic [31:0]      schedule_wdata,
  output logic [31:0]      schedule_rdata,

  output logic             running,
  output logic             active_bank,
  output logic             swap_armed,
  output logic             halt_armed,
  output logic [7:0]       step_index,
  output logic [15:0]      repetition,
  output logic [15:0]      swap_at,
  output logic [15:0]      halt_at,
  output logic [7:0]       inactive_length,
  output logic [31:0]      wait_flags,
  output logic [31:0]      release_count,
  output logic [SLOTS-1:0] parity_error,
  output logic [31:0]      credit_overflow,
  output logic             command_refused,
  output logic             schedule_refused,
  output logic             arm_refused,

  output logic             east_release,
  output logic             tx_arrive,
  output logic             tx_parity
);

  logic [15:0] done_registered;
  logic [31:0] force_registered;
  logic        swap_registered;
  logic        halt_registered;
  logic [15:0] arm_registered;
  logic [31:0] arrival;
  logic [31:0] flag;
  logic [3:0]  credit [32];

  logic        mask_ready;
  logic        parity;
  logic [7:0]  length [2];
  logic [7:0]  current_length;
  logic        step_last;
  logic [7:0]  step_next;
  logic        swap_due;
  logic        halt_due;
  logic        start_accepted;
  logic        clear_accepted;
  logic        arm_later;
  logic        arm_same;
  logic        arm_accepted;

  logic [31:0] read_word [2];
  logic [31:0] mask;
  logic        mask_met;
  logic        done_met;
  logic        can_release;
  logic        release_now;
  logic        ending;
  logic        tx_sent;
  logic        tx_event;
  logic        host_bank;

  logic        release_registered;
  logic        tx_registered;
  logic        parity_registered;

  // done inputs at the east edge
  always_ff @(posedge clk) begin
    if (rst) begin
      done_registered <= '0;
    end else begin
      done_registered <= east_done;
    end
  end

  assign arrival = {done_registered, 16'(slot_arrive)};

  // host arrivals and arm commands, registered beside the barrier to keep the port's data off the loop
  always_ff @(posedge clk) begin
    if (rst) begin
      force_registered <= '0;
      swap_registered  <= 1'b0;
      halt_registered  <= 1'b0;
      arm_registered   <= '0;
    end else begin
      force_registered <= force_arrive;
      swap_registered  <= swap_write;
      halt_registered  <= halt_write;
      if (swap_write || halt_write) begin
        arm_registered <= arm_repetition;
      end
    end
  end

  // schedule banks
  // the barrier reads the active bank whenever it runs, so a stalled step re-reads its own word
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    logic barrier_use;
    logic host_use;

    assign barrier_use = running && (active_bank == 1'(bank));
    assign host_use    = schedule_access && (active_bank != 1'(bank));

    schedule_ram ram (
      .clk    (clk),
      .ce_in  (barrier_use || host_use),
      .we_in  (host_use && schedule_write && !swap_armed),
      .addr_in(barrier_use ? step_index : schedule_address),
      .wd_in  (schedule_wdata),
      .rd_out (read_word[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      host_bank <= 1'b0;
    end else if (schedule_access) begin
      host_bank <= !active_bank;
    end
  end

  assign schedule_rdata = host_bank ? read_word[1] : read_word[0];

  // step decision, kept short: everything but the mask is ready before the RAM output
  assign mask        = active_bank ? read_word[1] : read_word[0];
  assign mask_met    = &(~mask | flag);
  assign done_met    = &(~mask[31:16] | flag[31:16]);
  assign can_release = running && mask_ready && !command_abort;
  assign release_now = can_release && mask_met;
  assign ending      = release_now && step_last;
  assign tx_event    = can_release && done_met && !tx_sent;

  assign current_length = active_bank ? length[1] : length[0];
  assign step_last      = (step_index == current_length);
  assign step_next      = step_last ? 8'd0 : step_index + 8'd1;
  assign swap_due       = swap_armed && (swap_at == repetition);
  assign halt_due       = halt_armed && (halt_at == repetition);

  // host commands
  assign start_accepted = command_start && !running;
  assign clear_accepted = command_clear && !running;
  assign arm_later      = (arm_registered > repetition);
  assign arm_same       = (arm_registered == repetition);
  assign arm_accepted   = running && !(ending && halt_due) && (arm_later || (arm_same && !ending));

  // arrival credits
  // every candidate value depends on the credit alone, so arrivals and the release only select
  for (genvar index = 0; index < 32; index++) begin : credits
    if ((index < SLOTS) || (index >= 16)) begin : counted
      logic       at_top;
      logic       near_top;
      logic       at_bottom;
      logic [3:0] plus_one;
      logic [3:0] plus_two;
      logic [3:0] minus_one;
      logic [3:0] hold_value;
      logic [3:0] release_value;
      logic       hold_flag;
      logic       release_flag;
      logic       hold_overflow;
      logic       release_overflow;

      assign at_top    = (credit[index] == 4'b0111);
      assign near_top  = (credit[index][3:1] == 3'b011);
      assign at_bottom = (credit[index] == 4'b1000);
      assign plus_one  = at_top ? 4'b0111 : credit[index] + 4'd1;
      assign plus_two  = near_top ? 4'b0111 : credit[index] + 4'd2;
      assign minus_one = at_bottom ? 4'b1000 : credit[index] - 4'd1;

      // a count that would leave -8..7 holds at the bound
      always_comb begin
        case ({arrival[index], force_registered[index]})
          2'b00: begin
            hold_value       = credit[index];
            release_value    = minus_one;
            hold_overflow    = 1'b0;
            release_overflow = at_bottom;
          end
          2'b11: begin
            hold_value       = plus_two;
            release_value    = plus_one;
            hold_overflow    = near_top;
            release_overflow = at_top;
          end
          default: begin
            hold_value       = plus_one;
            release_value    = credit[index];
            hold_overflow    = at_top;
            release_overflow = 1'b0;
          end
        endcase
      end

      assign hold_flag    = !clear_accepted && !hold_value[3] && (hold_value[2:0] != 3'd0);
      assign release_flag = !release_value[3] && (release_value[2:0] != 3'd0);

      always_ff @(posedge clk) begin
        if (rst) begin
          credit[index]          <= '0;
          flag[index]            <= 1'b0;
          credit_overflow[index] <= 1'b0;
        end else if (release_now) begin
          credit[index]          <= release_value;
          flag[index]            <= release_flag;
          credit_overflow[index] <= release_overflow;
        end else begin
          credit[index]          <= clear_accepted ? 4'd0 : hold_value;
          flag[index]            <= hold_flag;
          credit_overflow[index] <= hold_overflow && !clear_accepted;
        end
      end
    end else begin : absent
      assign credit[index]          = '0;
      assign flag[index]            = 1'b0;
      assign credit_overflow[index] = 1'b0;
    end
  end

  // parity check of arrive words
  for (genvar slot = 0; slot < SLOTS; slot++) begin : parity_check
    always_ff @(posedge clk) begin
      if (rst) begin
        parity_error[slot] <= 1'b0;
      end else begin
        parity_error[slot] <= slot_arrive[slot] && (slot_parity[slot] != (parity ^ credit[slot][0]));
      end
    end
  end

  // step state
  always_ff @(posedge clk) begin
    if (rst) begin
      running     <= 1'b0;
      active_bank <= 1'b0;
      step_index  <= '0;
      repetition  <= '0;
      mask_ready  <= 1'b0;
      parity      <= 1'b0;
    end else begin
      if (start_accepted) begin
        running <= 1'b1;
      end else if (command_abort || (ending && halt_due)) begin
        running <= 1'b0;
      end

      if (start_accepted || (ending && swap_due)) begin
        active_bank <= !active_bank;
      end

      if (start_accepted) begin
        step_index <= '0;
      end else if (release_now) begin
        step_index <= step_next;
      end

      if (start_accepted) begin
        repetition <= '0;
      end else if (ending) begin
        repetition <= repetition + 16'd1;
      end

      mask_ready <= running && !start_accepted && !command_abort && !release_now;

      if (release_now) begin
        parity <= !parity;
      end else if (clear_accepted) begin
        parity <= 1'b0;
      end
    end
  end

  // swap and halt arming
  always_ff @(posedge clk) begin
    if (rst) begin
      swap_armed <= 1'b0;
      swap_at    <= '0;
    end else if (start_accepted || command_abort || (ending && halt_due)) begin
      swap_armed <= 1'b0;
    end else if (swap_registered && arm_accepted) begin
      swap_armed <= 1'b1;
      swap_at    <= arm_registered;
    end else if (ending && swap_due) begin
      swap_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      halt_armed <= 1'b0;
      halt_at    <= '0;
    end else if (start_accepted || command_abort || (ending && halt_due)) begin
      halt_armed <= 1'b0;
    end else if (halt_registered && arm_accepted) begin
      halt_armed <= 1'b1;
      halt_at    <= arm_registered;
    end
  end

  // bank lengths
  always_ff @(posedge clk) begin
    if (rst) begin
      length[0] <= '0;
      length[1] <= '0;
    end else if (length_write && !swap_armed) begin
      length[!active_bank] <= length_value;
    end
  end

  assign inactive_length = active_bank ? length[0] : length[1];

  // refusals
  always_ff @(posedge clk) begin
    if (rst) begin
      command_refused  <= 1'b0;
      schedule_refused <= 1'b0;
      arm_refused      <= 1'b0;
    end else begin
      command_refused  <= (command_start || command_clear) && running;
      schedule_refused <= ((schedule_access && schedule_write) || length_write) && swap_armed;
      arm_refused      <= (swap_registered || halt_registered) && !arm_accepted;
    end
  end

  // flags that hold the step
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_flags <= '0;
    end else if (!running) begin
      wait_flags <= '0;
    end else if (mask_ready) begin
      wait_flags <= mask & ~flag;
    end
  end

  // local arrival
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_sent <= 1'b0;
    end else begin
      tx_sent <= running && !release_now && (tx_sent || tx_event);
    end
  end

  // release and arrival outputs, one register beside the barrier and one at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      release_registered <= 1'b0;
      tx_registered      <= 1'b0;
      parity_registered  <= 1'b0;
      east_release       <= 1'b0;
      tx_arrive          <= 1'b0;
      tx_parity          <= 1'b0;
    end else begin
      release_registered <= release_now;
      tx_registered      <= tx_event;
      parity_registered  <= parity;
      east_release       <= release_registered;
      tx_arrive          <= tx_registered;
      tx_parity          <= parity_registered;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_count <= '0;
    end else if (release_registered) begin
      release_count <= release_count + 32'd1;
    end
  end

endmodule
