module register_port (
  input  logic        clk_cfg,
  input  logic        rst_cfg,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        local_access,
  output logic        local_write,
  output logic [3:0]  local_address,
  output logic [31:0] local_wdata,
  input  logic [31:0] local_rdata,

  input  logic        clk_core,
  input  logic        rst_core_cfg,
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        response,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LOCAL,
    PORT_CORE,
    PORT_DONE
  } port_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_DONE
  } core_state_t;

  logic        request_pin;
  logic        armed;
  logic        take;
  logic        take_local;
  port_state_t port_state;
  logic        hold_write;
  logic [11:0] hold_address;
  logic [31:0] hold_wdata;
  logic        request_level;
  logic        acknowledge_seen;

  logic        request_seen;
  logic [1:0]  warm;
  logic        core_armed;
  core_state_t core_state;
  logic        acknowledge_level;

  // request pin and armed flag
  // neither flop is reset: a request held high through a reset was taken before it and must go low
  // once before it counts again
  always_ff @(posedge clk_cfg) begin
    request_pin <= cfg_req;
    armed       <= !request_pin || (armed && !take);
  end

  assign take       = !rst_cfg && (port_state == PORT_IDLE) && armed && request_pin && !acknowledge_seen;
  assign take_local = (cfg_addr[11:4] == 8'h06);

  // cfg side
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      port_state    <= PORT_IDLE;
      hold_write    <= 1'b0;
      hold_address  <= '0;
      hold_wdata    <= '0;
      request_level <= 1'b0;
      cfg_ack       <= 1'b0;
      cfg_rdata     <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (take) begin
            hold_write    <= cfg_write;
            hold_address  <= cfg_addr;
            hold_wdata    <= cfg_wdata;
            request_level <= !take_local;
            port_state    <= take_local ? PORT_LOCAL : PORT_CORE;
          end
        end
        PORT_LOCAL: begin
          cfg_ack    <= 1'b1;
          cfg_rdata  <= hold_write ? '0 : local_rdata;
          port_state <= PORT_DONE;
        end
        PORT_CORE: begin
          if (acknowledge_seen) begin
            cfg_ack       <= 1'b1;
            cfg_rdata     <= hold_write ? '0 : response_data;
            request_level <= 1'b0;
            port_state    <= PORT_DONE;
          end
        end
        default: begin
          if (!request_pin) begin
            cfg_ack    <= 1'b0;
            cfg_rdata  <= '0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  assign local_access  = (port_state == PORT_LOCAL);
  assign local_write   = hold_write;
  assign local_address = hold_address[3:0];
  assign local_wdata   = hold_wdata;

  // request level to the core
  sync_cell #(.WIDTH(1)) request_sync (
    .clk(clk_core),
    .rst(rst_core_cfg),
    .d  (request_level),
    .q  (request_seen)
  );

  // the synchronizer reads low for two cycles after its reset, so the core arms only on a low seen after that
  always_ff @(posedge clk_core) begin
    if (rst_core_cfg) begin
      warm       <= '0;
      core_armed <= 1'b0;
    end else begin
      warm       <= {warm[0], 1'b1};
      core_armed <= core_armed || (warm[1] && !request_seen);
    end
  end

  // core side
  always_ff @(posedge clk_core) begin
    if (rst_core_cfg) begin
      core_state        <= CORE_IDLE;
      access            <= 1'b0;
      access_write      <= 1'b0;
      access_address    <= '0;
      access_wdata      <= '0;
      acknowledge_level <= 1'b0;
    end else begin
      access <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (core_armed && request_seen) begin
            access         <= 1'b1;
            access_write   <= hold_write;
            access_address <= hold_address;
            access_wdata   <= hold_wdata;
            core_state     <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (response) begin
            acknowledge_level <= 1'b1;
            core_state        <= CORE_DONE;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge_level <= 1'b0;
            core_state        <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // acknowledge level back to cfg
  sync_cell #(.WIDTH(1)) acknowledge_sync (
    .clk(clk_cfg),
    .rst(rst_cfg),
    .d  (acknowledge_level),
    .q  (acknowledge_seen)
  );

endmodule
