// Core-side end of the request/acknowledge crossing from the register side.
module ase_handshake_rx (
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

  // TRANSACTION
  output logic        start,          // pulse, captured fields valid from now on
  output logic [1:0]  op,
  output logic        we,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  output logic        ctrl_enable,
  output logic        withdrawn,      // the register side has withdrawn the open request
  input  logic        finish,         // pulse, rdata valid with it
  input  logic [31:0] rdata
);

  typedef enum logic [1:0] {
    RX_IDLE,
    RX_BUSY,
    RX_ACK
  } rx_state_t;

  rx_state_t  state;
  logic       req_seen;
  logic       abandoned;      // request withdrawn while the core was busy
  logic [3:0] ready_count;
  logic       capture;
  logic       respond;
  logic       capture_clk;
  logic       respond_clk;

  // SYNCHRONIZER
  ase_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (xfer_req),
    .data_out (req_seen)
  );

  // READY
  // The core reports ready 16 cycles after its reset ends, so that the register side sees every core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= 4'd0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      ready_count <= ready_count + 4'd1;
      if (ready_count == 4'd15) begin
        core_ready <= 1'b1;
      end
    end
  end

  // HANDSHAKE
  assign capture = (state == RX_IDLE) && core_ready && req_seen;
  assign respond = (state == RX_BUSY) && finish && !abandoned && req_seen;
  assign withdrawn = (state == RX_BUSY) && (abandoned || !req_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RX_IDLE;
      start <= 1'b0;
      abandoned <= 1'b0;
      xfer_ack <= 1'b0;
    end else begin
      start <= capture;
      case (state)
        RX_IDLE: begin
          abandoned <= 1'b0;
          if (capture) begin
            state <= RX_BUSY;
          end
        end
        RX_BUSY: begin
          if (!req_seen) begin
            abandoned <= 1'b1;
          end
          // A withdrawn request is never acknowledged. The agent finishes it
          // as issued, or at once without carrying it out if it has not started.
          if (finish) begin
            if (respond) begin
              xfer_ack <= 1'b1;
              state <= RX_ACK;
            end else begin
              state <= RX_IDLE;
            end
          end
        end
        default: begin
          if (!req_seen) begin
            xfer_ack <= 1'b0;
            state <= RX_IDLE;
          end
        end
      endcase
    end
  end

  // CAPTURE
  ase_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    op <= xfer_hold_op;
    we <= xfer_hold_we;
    addr <= xfer_hold_addr;
    wdata <= xfer_hold_wdata;
    ctrl_enable <= xfer_hold_ctrl;
  end

  // READ-BACK HOLDING REGISTER
  // No reset, so that a core reset never changes data that the register side may be sampling.
  ase_clock_gate u_respond_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (respond_clk)
  );

  always_ff @(posedge respond_clk) begin
    xfer_hold_rdata <= rdata;
  end

  // ASSERTIONS
  property finish_only_when_busy;
    @(posedge clk) disable iff (!rst_n || test_mode)
      finish |-> (state == RX_BUSY);
  endproperty
  assert property (finish_only_when_busy);

endmodule
