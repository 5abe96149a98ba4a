// Datapath of the core: receiver, scatter, FFT, peak scan, interpolation, output and all memories.
module ase_engine #(
  parameter int NUM_BUTTERFLIES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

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

  // RECEIVER CONTROL
  input  logic        rx_allow,
  input  logic        rx_buffer,
  output logic        rx_active,
  output logic        rx_good,
  output logic        rx_error,
  output logic [23:0] rx_tuser,

  // SCATTER
  input  logic        scatter_start,
  input  logic        scatter_buffer,
  input  logic        scatter_grid,
  output logic        scatter_done,

  // FFT
  input  logic        fft_start,
  input  logic        fft_grid,
  output logic        fft_done,

  // PEAK SCAN
  input  logic        peak_start,
  input  logic        peak_grid,
  input  logic [23:0] peak_tuser,
  input  logic [31:0] peak_threshold,
  output logic        peak_done,

  // ZERO FILL
  input  logic        zero_valid,
  input  logic        zero_grid,
  input  logic [7:0]  zero_word,

  // CHANNEL-MAP ACCESS
  input  logic        map_req,
  input  logic        map_we,
  input  logic [7:0]  map_addr,
  input  logic [15:0] map_wdata,
  output logic        map_ack,
  output logic        map_started,
  output logic [15:0] map_rdata,

  output logic        record_taken,

  // BIST BROADCAST
  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_background,
  input  logic        bist_clear,
  output logic [10:0] bist_fail
);

  // RECEIVER
  logic        rx_write_en;
  logic        rx_write_buffer;
  logic [7:0]  rx_write_word;
  logic [31:0] rx_write_data;

  ase_axis_rx u_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .rx_allow      (rx_allow),
    .rx_buffer     (rx_buffer),
    .rx_active     (rx_active),
    .rx_good       (rx_good),
    .rx_error      (rx_error),
    .rx_tuser      (rx_tuser),
    .write_en      (rx_write_en),
    .write_buffer  (rx_write_buffer),
    .write_word    (rx_write_word),
    .write_data    (rx_write_data)
  );

  // SCATTER
  logic        scatter_busy;
  logic        snapshot_read_en;
  logic        snapshot_read_buffer;
  logic [7:0]  snapshot_read_word;
  logic [31:0] snapshot_read_data;
  logic        map_access_en;
  logic        map_write;
  logic [7:0]  map_word;
  logic [15:0] map_write_data;
  logic [15:0] map_read_data;
  logic        scatter_write_en;
  logic        scatter_write_grid;
  logic [9:0]  scatter_address;
  logic [31:0] scatter_data;

  ase_scatter u_scatter (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .start            (scatter_start),
    .buffer_in        (scatter_buffer),
    .grid_in          (scatter_grid),
    .done             (scatter_done),
    .busy             (scatter_busy),
    .snapshot_read_en (snapshot_read_en),
    .snapshot_buffer  (snapshot_read_buffer),
    .snapshot_word    (snapshot_read_word),
    .snapshot_data    (snapshot_read_data),
    .map_access_en    (map_access_en),
    .map_write        (map_write),
    .map_word         (map_word),
    .map_write_data   (map_write_data),
    .map_read_data    (map_read_data),
    .map_req          (map_req),
    .map_we           (map_we),
    .map_addr         (map_addr),
    .map_wdata        (map_wdata),
    .map_ack          (map_ack),
    .map_started      (map_started),
    .map_rdata        (map_rdata),
    .grid_write_en    (scatter_write_en),
    .grid             (scatter_write_grid),
    .grid_address     (scatter_address),
    .grid_data        (scatter_data)
  );

  // SNAPSHOT BUFFERS
  logic [1:0][31:0] snapshot_data;

  assign snapshot_read_data = snapshot_read_buffer ? snapshot_data[1] : snapshot_data[0];

  for (genvar s = 0; s < 2; s++) begin : g_snapshot
    logic receive;
    logic send;

    assign receive = rx_write_en && (rx_write_buffer == s[0]);
    assign send = snapshot_read_en && (snapshot_read_buffer == s[0]);

    ase_snapshot_buffer u_buffer (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .access_en       (receive || send),
      .write           (receive),
      .word            (({8{receive}} & rx_write_word) | ({8{send}} & snapshot_read_word)),
      .write_data      (rx_write_data),
      .read_data       (snapshot_data[s]),
      .bist_en         (bist_en),
      .bist_write      (bist_write),
      .bist_read       (bist_read),
      .bist_addr       (bist_addr),
      .bist_background (bist_background),
      .bist_clear      (bist_clear),
      .bist_fail       (bist_fail[8+s])
    );
  end

  // CHANNEL MAP
  ase_channel_map u_map (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .access_en       (map_access_en),
    .write           (map_write),
    .word            (map_word),
    .write_data      (map_write_data),
    .read_data       (map_read_data),
    .bist_en         (bist_en),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[10])
  );

  // FFT
  logic             fft_busy;
  logic             fft_active_grid;
  logic [3:0]       fft_read_en;
  logic [3:0][7:0]  fft_read_word;
  logic [3:0][31:0] fft_read_data;
  logic [3:0]       fft_write_en;
  logic [3:0][7:0]  fft_write_word;
  logic [3:0][31:0] fft_write_data;

  ase_fft #(
    .NUM_BUTTERFLIES (NUM_BUTTERFLIES)
  ) u_fft (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .start      (fft_start),
    .grid_in    (fft_grid),
    .done       (fft_done),
    .busy       (fft_busy),
    .grid       (fft_active_grid),
    .read_en    (fft_read_en),
    .read_word  (fft_read_word),
    .read_data  (fft_read_data),
    .write_en   (fft_write_en),
    .write_word (fft_write_word),
    .write_data (fft_write_data)
  );

  // PEAK SCAN, INTERPOLATION AND OUTPUT
  localparam int QUEUE_DEPTH = 8;

  logic        peak_busy;
  logic        peak_active_grid;
  logic        peak_read_en;
  logic [9:0]  peak_read_address;
  logic [31:0] peak_read_data;
  logic        peak_clear_en;
  logic [9:0]  peak_clear_address;
  logic        candidate_valid;
  logic [5:0]  candidate_az;
  logic [3:0]  candidate_el;
  logic [31:0] power_centre;
  logic [31:0] power_left;
  logic [31:0] power_right;
  logic [31:0] power_down;
  logic [31:0] power_up;
  logic [23:0] candidate_tuser;
  logic        record_valid;
  logic [63:0] record;
  logic        record_popped;

  ase_peak #(
    .CREDITS (QUEUE_DEPTH)
  ) u_peak (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .start           (peak_start),
    .grid_in         (peak_grid),
    .tuser_in        (peak_tuser),
    .threshold_in    (peak_threshold),
    .done            (peak_done),
    .busy            (peak_busy),
    .grid            (peak_active_grid),
    .read_en         (peak_read_en),
    .read_address    (peak_read_address),
    .read_data       (peak_read_data),
    .clear_en        (peak_clear_en),
    .clear_address   (peak_clear_address),
    .candidate_valid (candidate_valid),
    .candidate_az    (candidate_az),
    .candidate_el    (candidate_el),
    .power_centre    (power_centre),
    .power_left      (power_left),
    .power_right     (power_right),
    .power_down      (power_down),
    .power_up        (power_up),
    .tuser           (candidate_tuser),
    .record_popped   (record_popped)
  );

  ase_interp u_interp (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .candidate_valid (candidate_valid),
    .candidate_az    (candidate_az),
    .candidate_el    (candidate_el),
    .power_centre    (power_centre),
    .power_left      (power_left),
    .power_right     (power_right),
    .power_down      (power_down),
    .power_up        (power_up),
    .tuser           (candidate_tuser),
    .record_valid    (record_valid),
    .record          (record)
  );

  ase_det_out #(
    .DEPTH (QUEUE_DEPTH)
  ) u_det_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .record_valid  (record_valid),
    .record        (record),
    .record_popped (record_popped),
    .m_det_valid   (m_det_valid),
    .m_det_ready   (m_det_ready),
    .m_det_data    (m_det_data),
    .record_taken  (record_taken)
  );

  // GRID CROSSBAR AND BANKS
  logic [1:0][3:0]       bank_read_en;
  logic [1:0][3:0][7:0]  bank_read_word;
  logic [1:0][3:0][31:0] bank_read_data;
  logic [1:0][3:0]       bank_write_en;
  logic [1:0][3:0][7:0]  bank_write_word;
  logic [1:0][3:0][31:0] bank_write_data;

  ase_grid_xbar u_xbar (
    .clk                (clk),
    .fft_grid           (fft_active_grid),
    .fft_read_en        (fft_read_en),
    .fft_read_word      (fft_read_word),
    .fft_read_data      (fft_read_data),
    .fft_write_en       (fft_write_en),
    .fft_write_word     (fft_write_word),
    .fft_write_data     (fft_write_data),
    .scatter_write_en   (scatter_write_en),
    .scatter_grid       (scatter_write_grid),
    .scatter_address    (scatter_address),
    .scatter_data       (scatter_data),
    .zero_valid         (zero_valid),
    .zero_grid          (zero_grid),
    .zero_word          (zero_word),
    .peak_grid          (peak_active_grid),
    .peak_read_en       (peak_read_en),
    .peak_read_address  (peak_read_address),
    .peak_read_data     (peak_read_data),
    .peak_clear_en      (peak_clear_en),
    .peak_clear_address (peak_clear_address),
    .bank_read_en       (bank_read_en),
    .bank_read_word     (bank_read_word),
    .bank_read_data     (bank_read_data),
    .bank_write_en      (bank_write_en),
    .bank_write_word    (bank_write_word),
    .bank_write_data    (bank_write_data)
  );

  for (genvar g = 0; g < 2; g++) begin : g_grid
    for (genvar b = 0; b < 4; b++) begin : g_bank
      ase_grid_bank u_bank (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .read_en         (bank_read_en[g][b]),
        .read_word       (bank_read_word[g][b]),
        .read_data       (bank_read_data[g][b]),
        .write_en        (bank_write_en[g][b]),
        .write_word      (bank_write_word[g][b]),
        .write_data      (bank_write_data[g][b]),
        .loop_check      (fft_busy && (fft_active_grid == g[0])),
        .bist_en         (bist_en),
        .bist_write      (bist_write),
        .bist_read       (bist_read),
        .bist_addr       (bist_addr),
        .bist_background (bist_background),
        .bist_clear      (bist_clear),
        .bist_fail       (bist_fail[4*g+b])
      );
    end
  end

  // ASSERTIONS
  // The first FFT read must find the last scatter write already sampled.
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (!(fft_start && scatter_busy && (scatter_write_grid == fft_grid)))
        else $error("FFT started on grid %0d with scatter writes in flight", fft_grid);
      assert (!(fft_start && peak_busy && (peak_active_grid == fft_grid)))
        else $error("FFT started on grid %0d during its peak scan", fft_grid);
      assert (!(fft_start && fft_busy)) else $error("FFT started while busy");
      assert (!(zero_valid && fft_busy && (fft_active_grid == zero_grid))) else $error("zero fill during the FFT");
      assert (!(zero_valid && scatter_busy && (scatter_write_grid == zero_grid))) else $error("zero fill during the scatter");
      assert (!(scatter_busy && fft_busy && (scatter_write_grid == fft_active_grid))) else $error("scatter and FFT on one grid");
      assert (!(snapshot_read_en && rx_write_en && (snapshot_read_buffer == rx_write_buffer)))
        else $error("receiver and scatter on one snapshot buffer");
    end
  end

endmodule
