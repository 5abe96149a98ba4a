// Azimuth-elevation angle spectrum engine, top level.
module loddon_ase #(
  parameter int NUM_BUTTERFLIES = 2
) (
  // CORE CLOCK AND RESET
  input  logic        clk_core,
  input  logic        rst_core_n,

  // SNAPSHOT INPUT
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tlast,
  input  logic [23:0] s_axis_tuser,

  // DETECTION OUTPUT
  output logic        m_det_valid,
  input  logic        m_det_ready,
  output logic [63:0] m_det_data,

  // REGISTER CLOCK AND RESET
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic reg_rst_n;

  ase_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ase_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // CROSSING
  logic        xfer_req;
  logic [1:0]  xfer_hold_op;
  logic        xfer_hold_we;
  logic [7:0]  xfer_hold_addr;
  logic [31:0] xfer_hold_wdata;
  logic        xfer_hold_ctrl;
  logic        xfer_ack;
  logic [31:0] xfer_hold_rdata;
  logic        core_ready;

  // CORE CONTROL
  logic        cfg_enable;
  logic [31:0] cfg_threshold;
  logic        cmd_map_loaded;
  logic        cmd_clear_counters;
  logic        cmd_bist_start;
  logic [31:0] status;
  logic [15:0] snapshot_count;
  logic [15:0] frame_error_count;
  logic [15:0] detection_count;
  logic [15:0] stall_count;
  logic        map_valid;
  logic        busy;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_go;
  logic        bist_finished;
  logic [10:0] fail_macro;

  // ENGINE CONTROL
  logic        rx_allow;
  logic        rx_buffer;
  logic        rx_active;
  logic        rx_good;
  logic        rx_error;
  logic [23:0] rx_tuser;
  logic        scatter_start;
  logic        scatter_buffer;
  logic        scatter_grid;
  logic        scatter_done;
  logic        fft_start;
  logic        fft_grid;
  logic        fft_done;
  logic        peak_start;
  logic        peak_grid;
  logic [23:0] peak_tuser;
  logic [31:0] peak_threshold;
  logic        peak_done;
  logic        zero_valid;
  logic        zero_grid;
  logic [7:0]  zero_word;
  logic        map_req;
  logic        map_we;
  logic [7:0]  map_addr;
  logic [15:0] map_wdata;
  logic        map_ack;
  logic        map_started;
  logic [15:0] map_rdata;
  logic        record_taken;
  logic        bist_en;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_addr;
  logic        bist_background;
  logic        bist_clear;
  logic [10:0] bist_fail;

  // REGISTER SIDE
  ase_regs u_regs (
    .clk             (clk_reg),
    .rst_n           (reg_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .xfer_req        (xfer_req),
    .xfer_hold_op    (xfer_hold_op),
    .xfer_hold_we    (xfer_hold_we),
    .xfer_hold_addr  (xfer_hold_addr),
    .xfer_hold_wdata (xfer_hold_wdata),
    .xfer_hold_ctrl  (xfer_hold_ctrl),
    .xfer_ack        (xfer_ack),
    .xfer_hold_rdata (xfer_hold_rdata),
    .core_ready      (core_ready)
  );

  // CORE SIDE
  assign status = {5'd0, fail_macro, 11'd0, (fail_macro != 11'd0), bist_done, bist_busy, busy, map_valid};

  ase_reg_agent u_agent (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .xfer_req           (xfer_req),
    .xfer_hold_op       (xfer_hold_op),
    .xfer_hold_we       (xfer_hold_we),
    .xfer_hold_addr     (xfer_hold_addr),
    .xfer_hold_wdata    (xfer_hold_wdata),
    .xfer_hold_ctrl     (xfer_hold_ctrl),
    .xfer_ack           (xfer_ack),
    .xfer_hold_rdata    (xfer_hold_rdata),
    .core_ready         (core_ready),
    .cfg_enable         (cfg_enable),
    .cfg_threshold      (cfg_threshold),
    .cmd_map_loaded     (cmd_map_loaded),
    .cmd_clear_counters (cmd_clear_counters),
    .cmd_bist_start     (cmd_bist_start),
    .status             (status),
    .snapshot_count     (snapshot_count),
    .frame_error_count  (frame_error_count),
    .detection_count    (detection_count),
    .stall_count        (stall_count),
    .bist_busy          (bist_busy),
    .map_req            (map_req),
    .map_we             (map_we),
    .map_addr           (map_addr),
    .map_wdata          (map_wdata),
    .map_ack            (map_ack),
    .map_started        (map_started),
    .map_rdata          (map_rdata)
  );

  ase_sequencer u_sequencer (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .cfg_enable         (cfg_enable),
    .cfg_threshold      (cfg_threshold),
    .cmd_map_loaded     (cmd_map_loaded),
    .cmd_clear_counters (cmd_clear_counters),
    .cmd_bist_start     (cmd_bist_start),
    .map_busy           (map_req),
    .rx_allow           (rx_allow),
    .rx_buffer          (rx_buffer),
    .rx_active          (rx_active),
    .rx_good            (rx_good),
    .rx_error           (rx_error),
    .rx_tuser           (rx_tuser),
    .scatter_start      (scatter_start),
    .scatter_buffer     (scatter_buffer),
    .scatter_grid       (scatter_grid),
    .scatter_done       (scatter_done),
    .fft_start          (fft_start),
    .fft_grid           (fft_grid),
    .fft_done           (fft_done),
    .peak_start         (peak_start),
    .peak_grid          (peak_grid),
    .peak_tuser         (peak_tuser),
    .peak_threshold     (peak_threshold),
    .peak_done          (peak_done),
    .zero_valid         (zero_valid),
    .zero_grid          (zero_grid),
    .zero_word          (zero_word),
    .bist_go            (bist_go),
    .bist_finished      (bist_finished),
    .bist_busy          (bist_busy),
    .record_taken       (record_taken),
    .map_valid          (map_valid),
    .busy               (busy),
    .bist_done          (bist_done),
    .snapshot_count     (snapshot_count),
    .frame_error_count  (frame_error_count),
    .detection_count    (detection_count)
  );

  ase_stall_counter u_stall_counter (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .m_det_valid        (m_det_valid),
    .m_det_ready        (m_det_ready),
    .cmd_clear_counters (cmd_clear_counters),
    .stall_count        (stall_count)
  );

  ase_bist u_bist (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .go              (bist_go),
    .finished        (bist_finished),
    .fail_macro      (fail_macro),
    .bist_en         (bist_en),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  // ENGINE
  ase_engine #(
    .NUM_BUTTERFLIES (NUM_BUTTERFLIES)
  ) u_engine (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .m_det_valid     (m_det_valid),
    .m_det_ready     (m_det_ready),
    .m_det_data      (m_det_data),
    .rx_allow        (rx_allow),
    .rx_buffer       (rx_buffer),
    .rx_active       (rx_active),
    .rx_good         (rx_good),
    .rx_error        (rx_error),
    .rx_tuser        (rx_tuser),
    .scatter_start   (scatter_start),
    .scatter_buffer  (scatter_buffer),
    .scatter_grid    (scatter_grid),
    .scatter_done    (scatter_done),
    .fft_start       (fft_start),
    .fft_grid        (fft_grid),
    .fft_done        (fft_done),
    .peak_start      (peak_start),
    .peak_grid       (peak_grid),
    .peak_tuser      (peak_tuser),
    .peak_threshold  (peak_threshold),
    .peak_done       (peak_done),
    .zero_valid      (zero_valid),
    .zero_grid       (zero_grid),
    .zero_word       (zero_word),
    .map_req         (map_req),
    .map_we          (map_we),
    .map_addr        (map_addr),
    .map_wdata       (map_wdata),
    .map_ack         (map_ack),
    .map_started     (map_started),
    .map_rdata       (map_rdata),
    .record_taken    (record_taken),
    .bist_en         (bist_en),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  // TEST
  // Chains are stitched after synthesis.
  assign scan_out = 8'h00;

endmodule
