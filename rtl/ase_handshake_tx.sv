// Register-side end of the request/acknowledge crossing into the core.
module ase_handshake_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,      // turns the functional assertions off
  input  logic        scan_en,

  // TRANSACTION
  input  logic        launch,
  input  logic [1:0]  op,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic        ctrl_enable,
  output logic        free,           // core ready and no transaction open
  output logic        done,           // acknowledge seen this cycle
  output logic        lost,           // core went into reset before the acknowledge
  output logic        core_ready_seen,

  // CROSSING
  output logic        xfer_req,
  output logic [1:0]  xfer_hold_op,
  output logic        xfer_hold_we,
  output logic [7:0]  xfer_hold_addr,
  output logic [31:0] xfer_hold_wdata,
  output logic        xfer_hold_ctrl,
  input  logic        xfer_ack,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    TX_IDLE,
    TX_REQUEST,
    TX_RELEASE
  } tx_state_t;

  tx_state_t state;
  logic      ack_seen;
  logic      hold_clk;

  // SYNCHRONIZERS
  ase_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (xfer_ack),
    .data_out (ack_seen)
  );

  ase_sync u_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (core_ready),
    .data_out (core_ready_seen)
  );

  // HANDSHAKE
  assign free = (state == TX_IDLE) && core_ready_seen;
  assign done = (state == TX_REQUEST) && ack_seen;
  assign lost = (state == TX_REQUEST) && !ack_seen && !core_ready_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TX_IDLE;
      xfer_req <= 1'b0;
    end else begin
      case (state)
        TX_IDLE: begin
          if (launch && core_ready_seen) begin
            xfer_req <= 1'b1;
            state <= TX_REQUEST;
          end
        end
        TX_REQUEST: begin
          if (done || lost) begin
            xfer_req <= 1'b0;
            state <= TX_RELEASE;
          end
        end
        default: begin
          if (!ack_seen) begin
            state <= TX_IDLE;
          end
        end
      endcase
    end
  end

  // HOLDING REGISTERS
  // No reset, so that a register reset never changes what the core may be sampling.
  ase_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (free && launch),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    xfer_hold_op <= op;
    xfer_hold_we <= we;
    xfer_hold_addr <= addr;
    xfer_hold_wdata <= wdata;
    xfer_hold_ctrl <= ctrl_enable;
  end

  // ASSERTIONS
  property hold_stable;
    @(posedge clk) disable iff (!rst_n || test_mode)
      (state != TX_IDLE) |=> $stable({xfer_hold_op, xfer_hold_we, xfer_hold_addr, xfer_hold_wdata, xfer_hold_ctrl});
  endproperty
  assert property (hold_stable);

endmodule
