// Core-side agent that carries out register accesses arriving over the crossing.
module ase_reg_agent (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,      // turns the functional assertions off
  input  logic        scan_en,

  // CROSSING
  input  logic        xfer_req,
  input  logic [1:0]  xfer_hold_op,
  input  logic        xfer_hold_we,
  input  logic [7:0]  xfer_hold_addr,
  input  logic [31:0] xfer_hold_wdata,
  input  logic        xfer_hold_ctrl,
  output logic        xfer_ack,
  output logic [31:0] xfer_hold_rdata,
  output logic        core_ready,

  // CONFIGURATION COPY
  output logic        cfg_enable,
  output logic [31:0] cfg_threshold,

  // COMMANDS
  output logic        cmd_map_loaded,
  output logic        cmd_clear_counters,
  output logic        cmd_bist_start,

  // STATUS AND COUNTERS
  input  logic [31:0] status,
  input  logic [15:0] snapshot_count,
  input  logic [15:0] frame_error_count,
  input  logic [15:0] detection_count,
  input  logic [15:0] stall_count,
  input  logic        bist_busy,      // pending, running or zero-filling

  // CHANNEL-MAP PORT
  output logic        map_req,
  output logic        map_we,
  output logic [7:0]  map_addr,
  output logic [15:0] map_wdata,
  input  logic        map_ack,
  input  logic        map_started,    // the map access has started and will be acknowledged
  input  logic [15:0] map_rdata
);

  localparam logic [1:0] OP_CONFIG = 2'd0;
  localparam logic [1:0] OP_REGISTER = 2'd1;
  localparam logic [1:0] OP_MAP = 2'd2;

  localparam logic [3:0] ADDR_COMMAND = 4'd3;
  localparam logic [3:0] ADDR_STATUS = 4'd4;
  localparam logic [3:0] ADDR_SNAPSHOT_COUNT = 4'd5;
  localparam logic [3:0] ADDR_FRAME_ERROR_COUNT = 4'd6;
  localparam logic [3:0] ADDR_DETECTION_COUNT = 4'd7;
  localparam logic [3:0] ADDR_STALL_COUNT = 4'd8;

  typedef enum logic [1:0] {
    AGENT_IDLE,
    AGENT_EXECUTE,
    AGENT_MAP
  } agent_state_t;

  agent_state_t state;
  logic         start;
  logic [1:0]   op;
  logic         we;
  logic [7:0]   addr;
  logic [31:0]  wdata;
  logic         ctrl_enable;
  logic         finish;
  logic         withdrawn;
  logic         map_drop;
  logic [31:0]  rdata;
  logic         config_load;
  logic         config_clk;

  ase_handshake_rx u_rx (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .xfer_req        (xfer_req),
    .xfer_hold_op    (xfer_hold_op),
    .xfer_hold_we    (xfer_hold_we),
    .xfer_hold_addr  (xfer_hold_addr),
    .xfer_hold_wdata (xfer_hold_wdata),
    .xfer_hold_ctrl  (xfer_hold_ctrl),
    .xfer_ack        (xfer_ack),
    .xfer_hold_rdata (xfer_hold_rdata),
    .core_ready      (core_ready),
    .start           (start),
    .op              (op),
    .we              (we),
    .addr            (addr),
    .wdata           (wdata),
    .ctrl_enable     (ctrl_enable),
    .withdrawn       (withdrawn),
    .finish          (finish),
    .rdata           (rdata)
  );

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= AGENT_IDLE;
      map_req <= 1'b0;
    end else begin
      case (state)
        AGENT_IDLE: begin
          if (start) begin
            state <= (op == OP_MAP) ? AGENT_MAP : AGENT_EXECUTE;
          end
        end
        AGENT_EXECUTE: begin
          state <= AGENT_IDLE;
        end
        default: begin
          // Map accesses wait for the end of a BIST run and its zero fill,
          // and for a scatter. One that the register side withdraws before
          // it has started is dropped.
          if (map_ack || map_drop) begin
            map_req <= 1'b0;
            state <= AGENT_IDLE;
          end else if (!bist_busy) begin
            map_req <= 1'b1;
          end
        end
      endcase
    end
  end

  assign map_we = we;
  assign map_addr = addr;
  assign map_wdata = wdata[15:0];

  // RESPONSE
  assign map_drop = (state == AGENT_MAP) && withdrawn && !map_started && !map_ack;
  assign finish = (state == AGENT_EXECUTE) || ((state == AGENT_MAP) && (map_ack || map_drop));

  always_comb begin
    rdata = 32'd0;
    if (state == AGENT_MAP) begin
      rdata = {16'd0, map_rdata};
    end else if (op == OP_REGISTER) begin
      case (addr[3:0])
        ADDR_STATUS: rdata = status;
        ADDR_SNAPSHOT_COUNT: rdata = {16'd0, snapshot_count};
        ADDR_FRAME_ERROR_COUNT: rdata = {16'd0, frame_error_count};
        ADDR_DETECTION_COUNT: rdata = {16'd0, detection_count};
        ADDR_STALL_COUNT: rdata = {16'd0, stall_count};
        default: rdata = 32'd0;
      endcase
    end
  end

  // COMMANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_map_loaded <= 1'b0;
      cmd_clear_counters <= 1'b0;
      cmd_bist_start <= 1'b0;
    end else begin
      cmd_map_loaded <= 1'b0;
      cmd_clear_counters <= 1'b0;
      cmd_bist_start <= 1'b0;
      if ((state == AGENT_EXECUTE) && (op == OP_REGISTER) && we && (addr[3:0] == ADDR_COMMAND)) begin
        cmd_map_loaded <= wdata[0];
        cmd_bist_start <= wdata[1];
        cmd_clear_counters <= wdata[2];
      end
    end
  end

  // CONFIGURATION COPY
  assign config_load = (state == AGENT_EXECUTE) && (op == OP_CONFIG);

  ase_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_threshold <= 32'h0001_0000;
    end else begin
      cfg_enable <= ctrl_enable;
      cfg_threshold <= wdata;
    end
  end

  // ASSERTIONS
  property map_request_held;
    @(posedge clk) disable iff (!rst_n || test_mode)
      (map_req && !map_ack && !map_drop) |=> (map_req && $stable({map_we, map_addr, map_wdata}));
  endproperty
  assert property (map_request_held);

endmodule
