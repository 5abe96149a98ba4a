// Register file and register port on clk_reg, with the transaction side of the core crossing.
module ase_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,      // turns the functional assertions off
  input  logic        scan_en,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CROSSING
  output logic        xfer_req,
  output logic [1:0]  xfer_hold_op,
  output logic        xfer_hold_we,
  output logic [7:0]  xfer_hold_addr,
  output logic [31:0] xfer_hold_wdata,
  output logic        xfer_hold_ctrl,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_hold_rdata,
  input  logic        core_ready
);

  localparam logic [31:0] BLOCK_ID = 32'h4153_4501;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0001_0000;

  localparam logic [1:0] OP_CONFIG = 2'd0;
  localparam logic [1:0] OP_REGISTER = 2'd1;
  localparam logic [1:0] OP_MAP = 2'd2;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_DECODE,
    PORT_FILE,
    PORT_CORE,
    PORT_DONE
  } port_state_t;

  port_state_t state;
  logic        ctrl_enable;
  logic [31:0] threshold;
  logic        core_space;
  logic        map_space;
  logic        file_write;
  logic [31:0] file_rdata;

  logic        config_pending;  // configuration not yet sent since it changed or the core came back
  logic        access_pending;  // core access waiting for the crossing
  logic        open_access;     // the open transaction is the access, not the configuration
  logic        core_ready_last;
  logic        map_loaded_cut;  // the core went into reset after the port took the access
  logic [31:0] access_wdata;
  logic        tx_free;
  logic        tx_done;
  logic        tx_lost;
  logic        core_ready_seen;
  logic        launch;
  logic        launch_config;
  logic [1:0]  launch_op;

  // DECODE
  assign map_space = (reg_addr[9:8] == 2'b01);
  assign core_space = map_space || ((reg_addr[9:4] == 6'd0) && (reg_addr[3:0] >= 4'd3) && (reg_addr[3:0] <= 4'd8));
  assign file_write = (state == PORT_FILE) && reg_we;

  always_comb begin
    case (reg_addr)
      10'h000: file_rdata = BLOCK_ID;
      10'h001: file_rdata = {31'd0, ctrl_enable};
      10'h002: file_rdata = threshold;
      default: file_rdata = 32'd0;
    endcase
  end

  // REGISTER PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      access_pending <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (reg_req) begin
            state <= PORT_DECODE;
          end
        end
        PORT_DECODE: begin
          if (core_space) begin
            access_pending <= 1'b1;
            state <= PORT_CORE;
          end else begin
            state <= PORT_FILE;
          end
        end
        PORT_FILE: begin
          reg_ack <= 1'b1;
          reg_rdata <= reg_we ? 32'd0 : file_rdata;
          state <= PORT_DONE;
        end
        PORT_CORE: begin
          if (tx_done && open_access) begin
            access_pending <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= reg_we ? 32'd0 : xfer_hold_rdata;
            state <= PORT_DONE;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // REGISTER FILE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      threshold <= THRESHOLD_RESET;
    end else if (file_write) begin
      if (reg_addr == 10'h001) begin
        ctrl_enable <= reg_wdata[0];
      end
      if (reg_addr == 10'h002) begin
        threshold <= reg_wdata;
      end
    end
  end

  // CUT MAP_LOADED
  // A core reset makes the map undefined, so a MAP_LOADED that the port took
  // before it saw the reset is sent again without that bit. The other bits
  // and every other access are sent again as taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready_last <= 1'b0;
      map_loaded_cut <= 1'b0;
    end else begin
      core_ready_last <= core_ready_seen;
      if (state == PORT_IDLE) begin
        map_loaded_cut <= 1'b0;
      end else if ((state == PORT_DECODE || access_pending) && core_ready_last && !core_ready_seen) begin
        map_loaded_cut <= 1'b1;
      end
    end
  end

  assign access_wdata = {reg_wdata[31:1], reg_wdata[0] && !(map_loaded_cut && (reg_addr == 10'h003))};

  // TRANSACTIONS
  // The configuration goes first whenever it is pending, so after a reset of
  // either side the core has software's values before any other access.
  assign launch_config = tx_free && config_pending;
  assign launch = tx_free && (config_pending || access_pending);
  assign launch_op = launch_config ? OP_CONFIG : (map_space ? OP_MAP : OP_REGISTER);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_pending <= 1'b1;
      open_access <= 1'b0;
    end else begin
      if (launch) begin
        open_access <= !launch_config;
      end
      if (!core_ready_seen || (file_write && (reg_addr == 10'h001 || reg_addr == 10'h002))) begin
        config_pending <= 1'b1;
      end else if (launch_config) begin
        config_pending <= 1'b0;
      end
    end
  end

  ase_handshake_tx u_tx (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .launch           (launch),
    .op               (launch_op),
    .we               (reg_we),
    .addr             (reg_addr[7:0]),
    .wdata            (launch_config ? threshold : access_wdata),
    .ctrl_enable      (ctrl_enable),
    .free             (tx_free),
    .done             (tx_done),
    .lost             (tx_lost),
    .core_ready_seen  (core_ready_seen),
    .xfer_req         (xfer_req),
    .xfer_hold_op     (xfer_hold_op),
    .xfer_hold_we     (xfer_hold_we),
    .xfer_hold_addr   (xfer_hold_addr),
    .xfer_hold_wdata  (xfer_hold_wdata),
    .xfer_hold_ctrl   (xfer_hold_ctrl),
    .xfer_ack         (xfer_ack),
    .core_ready       (core_ready)
  );

  // ASSERTIONS
  property access_retried_after_loss;
    @(posedge clk) disable iff (!rst_n || test_mode)
      (tx_lost && open_access) |=> access_pending;
  endproperty
  assert property (access_retried_after_loss);

endmodule
