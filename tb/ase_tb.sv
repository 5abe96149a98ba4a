module ase_tb;

  // REGISTER MAP
  localparam logic [9:0] ADDR_ID                = 10'h000;
  localparam logic [9:0] ADDR_CTRL              = 10'h001;
  localparam logic [9:0] ADDR_THRESHOLD         = 10'h002;
  localparam logic [9:0] ADDR_COMMAND           = 10'h003;
  localparam logic [9:0] ADDR_STATUS            = 10'h004;
  localparam logic [9:0] ADDR_SNAPSHOT_COUNT    = 10'h005;
  localparam logic [9:0] ADDR_FRAME_ERROR_COUNT = 10'h006;
  localparam logic [9:0] ADDR_DETECTION_COUNT   = 10'h007;
  localparam logic [9:0] ADDR_STALL_COUNT       = 10'h008;
  localparam logic [9:0] ADDR_MAP               = 10'h100;

  localparam logic [31:0] ID_VALUE        = 32'h4153_4501;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0001_0000;

  localparam logic [31:0] CMD_MAP_LOADED     = 32'h1;
  localparam logic [31:0] CMD_BIST_START     = 32'h2;
  localparam logic [31:0] CMD_CLEAR_COUNTERS = 32'h4;

  localparam int STATUS_MAP_VALID    = 0;
  localparam int STATUS_BUSY         = 1;
  localparam int STATUS_BIST_RUNNING = 2;
  localparam int STATUS_BIST_DONE    = 3;
  localparam int STATUS_BIST_FAIL    = 4;

  // LIMITS FROM THE INTERFACE SPECIFICATION
  localparam int SNAPSHOT_BEATS    = 192;
  localparam int LATENCY_LIMIT     = 4500;
  localparam int THROUGHPUT_LIMIT  = 3000;
  // Edges seen by the master from the one that samples reg_req up to the one that sees reg_ack.
  localparam int RF_ACK_EDGES      = 4;
  localparam int CORE_ACK_EDGES    = 14;
  localparam int SCATTER_MAP_WAIT  = 200;
  localparam int CORE_QUIET_CYCLES = 19;   // three synchronizer edges, then 16 cycles not ready
  localparam int REG_QUIET_CYCLES  = 3;
  localparam int RESET_CYCLES      = 3;
  localparam int CONFIG_CYCLES     = 12;   // a configuration change reaches the core
  localparam int CONFIG_ACK_EDGES  = 20;   // 18 cycles, with a configuration copy ahead of the access

  // BENCH SIZES
  localparam int MAX_BEATS     = 16384;
  localparam int MAX_RECORDS   = 4096;
  localparam int MAX_SNAPSHOTS = 128;
  localparam int MAX_ACCEPTED  = 1024;
  localparam int REG_TIMEOUT   = 20000;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real REG_PHASE_NS  = 3.37;   // non-integer, so the two clocks drift against each other
  localparam real SHIFT_PERIOD_NS = 50.0;

  // CLOCKS AND RESETS
  real  period_ns = 7.14;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  bit   core_clock_on = 1'b1;   // cleared, the clock stops at its next falling edge
  bit   reg_clock_on = 1'b1;
  bit   shift_clocks = 1'b0;    // both clocks at the scan shift period

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #((shift_clocks ? SHIFT_PERIOD_NS : period_ns) / 2.0);
      clk_core = ~clk_core;
      if (!clk_core && !core_clock_on)
        wait (core_clock_on);
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #((shift_clocks ? SHIFT_PERIOD_NS : REG_PERIOD_NS) / 2.0);
      clk_reg = ~clk_reg;
      if (!clk_reg && !reg_clock_on)
        wait (reg_clock_on);
    end
  end

  longint core_cycle = 0;
  longint reg_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  // DUT PORTS
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tlast = 1'b0;
  logic [23:0] s_axis_tuser = '0;
  logic        m_det_valid;
  logic        m_det_ready = 1'b0;
  logic [63:0] m_det_data;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  loddon_ase dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_det_valid   (m_det_valid),
    .m_det_ready   (m_det_ready),
    .m_det_data    (m_det_data),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN CONTROL
  string test_name = "workload";
  int    seed = 1;

  function automatic void fail(input string reason);
    $display("BENCH FAIL: %s [test %s, %0.2f ns, clk_core cycle %0d, clk_reg cycle %0d]",
             reason, test_name, $realtime, core_cycle, reg_cycle);
    $finish;
  endfunction

  // RANDOM NUMBERS
  logic [31:0] rng = 32'h2545_f491;

  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // CASE DATA
  logic [63:0] beat_mem   [MAX_BEATS];
  logic [63:0] record_mem [MAX_RECORDS];
  logic [15:0] case_map   [256];
  logic [15:0] case_map_next [256];
  logic [31:0] case_info  [4];

  string       case_name = "";
  logic [31:0] case_threshold = '0;
  int          case_beats = 0;
  int          case_records = 0;
  int          snap_count = 0;
  int          snap_first     [MAX_SNAPSHOTS];
  int          snap_length    [MAX_SNAPSHOTS];
  bit          snap_good      [MAX_SNAPSHOTS];
  int          snap_rec_first [MAX_SNAPSHOTS];
  int          snap_rec_count [MAX_SNAPSHOTS];
  int          beat_snap      [MAX_BEATS];

  function automatic int order_key(input logic [63:0] record);
    int az;
    az = int'(record[29:24]);
    if (az == 0)
      az = 64;
    return az * 16 + int'(record[33:30]);
  endfunction

  task automatic load_case(input string name);
    string dir;
    int    file;
    int    beat;
    int    record;
    int    good;
    dir = {"tests/cases/", name};
    file = $fopen({dir, "/case.hex"}, "r");
    if (file == 0)
      fail($sformatf("case %s is missing (%s/case.hex)", name, dir));
    $fclose(file);
    $readmemh({dir, "/case.hex"}, case_info);
    $readmemh({dir, "/beats.hex"}, beat_mem);
    $readmemh({dir, "/map.hex"}, case_map);
    case_name = name;
    case_threshold = case_info[0];
    case_beats = int'(case_info[1]);
    case_records = int'(case_info[2]);
    if (case_beats < 1 || case_beats > MAX_BEATS || case_records < 0 || case_records > MAX_RECORDS)
      fail($sformatf("case %s has bad sizes %0d beats, %0d records", name, case_beats, case_records));
    if (case_records > 0)
      $readmemh({dir, "/records.hex"}, record_mem);

    // split beats into snapshots at TLAST
    snap_count = 0;
    snap_first[0] = 0;
    for (beat = 0; beat < case_beats; beat++) begin
      beat_snap[beat] = snap_count;
      if (beat_mem[beat][56]) begin
        if (snap_count == MAX_SNAPSHOTS - 1)
          fail($sformatf("case %s has too many snapshots", name));
        snap_length[snap_count] = beat - snap_first[snap_count] + 1;
        snap_good[snap_count] = (snap_length[snap_count] == SNAPSHOT_BEATS);
        snap_count++;
        snap_first[snap_count] = beat + 1;
      end
    end
    if (snap_first[snap_count] != case_beats)
      fail($sformatf("case %s ends without TLAST", name));
    if (snap_count != int'(case_info[3]))
      fail($sformatf("case %s: %0d snapshots in beats, %0d in case.hex", name, snap_count, case_info[3]));

    // give each good snapshot the run of records with its TUSER, in scan order
    record = 0;
    good = -1;
    for (int s = 0; s < snap_count; s++) begin
      snap_rec_first[s] = record;
      snap_rec_count[s] = 0;
      if (!snap_good[s])
        continue;
      if (good >= 0 && beat_mem[snap_first[good]][55:32] == beat_mem[snap_first[s]][55:32])
        fail($sformatf("case %s: snapshots %0d and %0d share a TUSER, so their records cannot be told apart", name,
                       good, s));
      good = s;
      while (record < case_records
             && record_mem[record][23:0] == beat_mem[snap_first[s]][55:32]
             && (snap_rec_count[s] == 0 || order_key(record_mem[record]) > order_key(record_mem[record - 1]))) begin
        record++;
        snap_rec_count[s]++;
      end
    end
    if (record != case_records)
      fail($sformatf("case %s: records do not follow the snapshots (%0d of %0d placed)", name, record, case_records));
    $display("case %s: %0d snapshots, %0d beats, %0d records, threshold %08h", name, snap_count, case_beats,
             case_records, case_threshold);
  endtask

  function automatic int good_snapshots_in_case();
    int count;
    count = 0;
    for (int s = 0; s < snap_count; s++)
      if (snap_good[s])
        count++;
    return count;
  endfunction

  // EXPECTED RECORDS
  typedef struct packed {
    logic [63:0] record;
    logic [15:0] accepted;   // acceptance index of its snapshot
    logic        last;
    logic        loose;      // threshold of its scan not known
  } expected_t;

  expected_t expect_q[$];

  int     accepted_count = 0;
  int     accepted_snap      [MAX_ACCEPTED];
  longint accepted_beat0     [MAX_ACCEPTED];
  longint accepted_last_beat [MAX_ACCEPTED];
  longint accepted_done      [MAX_ACCEPTED];
  int     records_checked = 0;
  int     records_loose = 0;
  bit     threshold_unsure = 1'b0;

  // A snapshot can be sent under a TUSER of the bench's choosing and be expected to give the
  // records of another snapshot of the case, as when its beats never reach the buffer.
  int          record_source = -1;   // case snapshot whose records are expected, -1 for its own
  bit          tuser_force = 1'b0;
  logic [23:0] tuser_forced = '0;

  // A snapshot to be scanned with the reset threshold is expected to give the case records with a
  // non-zero p0[31:18]. That holds exactly for snapshots with no peak from 0x10001 to 0x3ffff.
  bit reset_threshold_scan = 1'b0;

  function automatic void push_expected(input int snap);
    expected_t entry;
    int        source;
    int        kept;
    source = record_source >= 0 ? record_source : snap;
    if (accepted_count == MAX_ACCEPTED)
      fail("too many snapshots in one run");
    accepted_snap[accepted_count] = snap;
    accepted_beat0[accepted_count] = core_cycle;
    accepted_last_beat[accepted_count] = -1;
    accepted_done[accepted_count] = -1;
    if (snap_good[snap]) begin
      kept = 0;
      for (int r = 0; r < snap_rec_count[source]; r++) begin
        entry.record = record_mem[snap_rec_first[source] + r];
        if (reset_threshold_scan && entry.record[63:50] == 14'd0)
          continue;
        if (tuser_force)
          entry.record[23:0] = tuser_forced;
        entry.accepted = 16'(accepted_count);
        entry.last = 1'b0;
        entry.loose = threshold_unsure;
        expect_q.push_back(entry);
        kept++;
      end
      if (kept > 0)
        expect_q[expect_q.size() - 1].last = 1'b1;
    end
    accepted_count++;
  endfunction

  // A snapshot scanned with the reset threshold instead of the case threshold gives a subset of the
  // case records (reset threshold higher) or a superset (lower), differing only in weak peaks.
  function automatic bit weak_at_both(input logic [63:0] record);
    logic [31:0] higher;
    higher = (case_threshold > THRESHOLD_RESET) ? case_threshold : THRESHOLD_RESET;
    return ({record[63:50], 18'd0} <= higher);
  endfunction

  // Snapshots from loose_first on may have been scanned with either threshold.
  int loose_first = 0;
  bit threshold_unsure_recent = 1'b0;   // extra weak records may still follow

  function automatic void mark_queue_loose();
    if (case_threshold == THRESHOLD_RESET)
      return;
    for (int i = 0; i < expect_q.size(); i++)
      expect_q[i].loose = 1'b1;
    // two snapshot buffers and two grids
    loose_first = accepted_count > 4 ? accepted_count - 4 : 0;
  endfunction

  function automatic bit loose_extra(input logic [63:0] data);
    if (!threshold_unsure_recent || case_threshold < THRESHOLD_RESET || !weak_at_both(data))
      return 1'b0;
    for (int a = loose_first; a < accepted_count; a++)
      if (beat_mem[snap_first[accepted_snap[a]]][55:32] == data[23:0])
        return 1'b1;
    return 1'b0;
  endfunction

  // $finish takes effect only at the end of the time step, so the loop returns after a failure.
  function automatic void take_record(input logic [63:0] data);
    expected_t head;
    while (1) begin
      if (expect_q.size() == 0) begin
        if (loose_extra(data)) begin
          records_loose++;
          return;
        end
        fail($sformatf("unexpected record %016h", data));
        return;
      end
      head = expect_q[0];
      if (head.record == data) begin
        void'(expect_q.pop_front());
        records_checked++;
        if (head.last)
          accepted_done[head.accepted] = core_cycle;
        return;
      end
      if (head.loose && case_threshold < THRESHOLD_RESET && weak_at_both(head.record)) begin
        void'(expect_q.pop_front());
        records_loose++;
        continue;
      end
      if (loose_extra(data)) begin
        records_loose++;
        return;
      end
      fail($sformatf("record %016h, expected %016h (case %s, snapshot %0d, record %0d left)", data, head.record,
                     case_name, accepted_snap[head.accepted], expect_q.size()));
      return;
    end
  endfunction

  function automatic bit queue_settled();
    for (int i = 0; i < expect_q.size(); i++)
      if (!(expect_q[i].loose && case_threshold < THRESHOLD_RESET && weak_at_both(expect_q[i].record)))
        return 1'b0;
    return 1'b1;
  endfunction

  // BENCH VIEW OF THE BLOCK
  bit          judge_core = 1'b0;
  bit          judge_reg = 1'b0;
  bit          forbid_map = 1'b1;      // MAP_VALID is 0 in the core
  bit          forbid_bist = 1'b0;     // a BIST run is pending or running
  bit          forbid_enable = 1'b1;   // ENABLE is 0 in the core
  int          enable_generation = 0;
  logic [15:0] map_model [256];
  bit          map_known [256];
  int          count_good = 0;
  int          count_errors = 0;
  int          count_detections = 0;
  int          port_beats = 0;
  int          held_off = 0;           // cycles a waiting snapshot was held off by the engine
  bit          in_snapshot = 1'b0;     // beat 0 accepted, TLAST not yet
  int          snapshot_accepted = -1;
  bit          stream_abort = 1'b0;
  int          drive_beat = -1;
  bit          junk_idle = 1'b0;
  bit          tuser_noise = 1'b0;     // TUSER is read on beat 0 only
  int          ready_percent = 100;
  int          ready_stall_percent = 0;

  int     core_quiet = CORE_QUIET_CYCLES;
  int     core_sync = RESET_CYCLES;
  int     reg_quiet = REG_QUIET_CYCLES;
  realtime core_reset_fall = 0.0;
  int     core_resets = 0;
  int     reg_resets = 0;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      core_quiet <= CORE_QUIET_CYCLES;
      core_sync <= RESET_CYCLES;
    end else begin
      if (core_quiet != 0)
        core_quiet <= core_quiet - 1;
      if (core_sync != 0)
        core_sync <= core_sync - 1;
    end

  always @(posedge clk_reg or negedge rst_reg_n)
    if (!rst_reg_n)
      reg_quiet <= REG_QUIET_CYCLES;
    else if (reg_quiet != 0)
      reg_quiet <= reg_quiet - 1;

  // M_DET HISTORY
  // Totals of stall cycles and records taken at the end of every clk_core cycle, so that a clear or a
  // read can be matched afterwards against the cycle in which it acted.
  localparam int HISTORY = 16384;
  longint stall_total = 0;
  longint take_total = 0;
  longint stall_history [HISTORY];
  longint take_history  [HISTORY];
  longint stall_last = -1;         // last stall cycle
  longint stall_base = 0;          // stall_total when STALL_COUNT was last 0
  longint stall_base_cycle = 0;    // last cycle before that point

  function automatic logic [15:0] stall_count_at(input longint cycle);
    longint count;
    count = stall_history[cycle % HISTORY] - stall_base;
    return count > 64'hffff ? 16'hffff : 16'(count);
  endfunction

  // CORE RESET: everything in process is lost
  always @(negedge rst_core_n) begin
    core_reset_fall = $realtime;
    core_resets++;
    expect_q.delete();
    forbid_map = 1'b1;
    stream_abort = 1'b1;
    in_snapshot = 1'b0;
    port_beats = 0;
    count_good = 0;
    count_errors = 0;
    count_detections = 0;
    stall_base = stall_total;
    stall_base_cycle = core_cycle;
    for (int k = 0; k < 256; k++)
      map_known[k] = 1'b0;
    if (judge_core) begin
      #1;
      if (s_axis_tready || m_det_valid || m_det_data != 64'd0)
        fail("core outputs not cleared 1 ns after rst_core_n fell");
    end
  end

  always @(negedge rst_reg_n) begin
    reg_resets++;
    if (judge_reg) begin
      #1;
      if (reg_ack || reg_rdata != 32'd0)
        fail("register port outputs not cleared 1 ns after rst_reg_n fell");
    end
  end

  // SNAPSHOT AND RECORD MONITOR
  logic        prev_valid = 1'b0;
  logic        prev_ready = 1'b0;
  logic [63:0] prev_data = '0;

  always @(posedge clk_core) begin
    if (judge_core) begin
      if (!m_det_valid && m_det_data != 64'd0)
        fail($sformatf("m_det_data %016h while m_det_valid is 0", m_det_data));
      if (!rst_core_n || core_quiet != 0) begin
        if (s_axis_tready)
          fail("s_axis_tready is 1 while the core is in reset or not ready");
        if (m_det_valid)
          fail("m_det_valid is 1 while the core is in reset or not ready");
      end else begin
        if (prev_valid && !prev_ready) begin
          if (!m_det_valid)
            fail("m_det_valid fell before the record was taken");
          if (m_det_data != prev_data)
            fail($sformatf("m_det_data changed from %016h to %016h before it was taken", prev_data, m_det_data));
        end
        if (in_snapshot && !s_axis_tready)
          fail($sformatf("s_axis_tready fell inside a snapshot (beat %0d)", port_beats));
        if (!in_snapshot && s_axis_tready && (forbid_map || forbid_bist || forbid_enable))
          fail($sformatf("s_axis_tready is 1 between snapshots although %s",
                         forbid_bist ? "a BIST run is pending" : forbid_map ? "MAP_VALID is 0" : "ENABLE is 0"));
        if (!in_snapshot && s_axis_tvalid && !s_axis_tready && !(forbid_map || forbid_bist || forbid_enable))
          held_off++;
        if (m_det_valid && !m_det_ready) begin
          stall_total++;
          stall_last = core_cycle;
        end
        if (m_det_valid && m_det_ready) begin
          count_detections++;
          take_total++;
          take_record(m_det_data);
        end
        if (s_axis_tvalid && s_axis_tready) begin
          if (drive_beat < 0)
            fail("bench accepted a beat it did not drive");
          if (port_beats == 0) begin
            snapshot_accepted = accepted_count;
            push_expected(beat_snap[drive_beat]);
          end
          port_beats++;
          in_snapshot = !s_axis_tlast;
          if (s_axis_tlast) begin
            accepted_last_beat[snapshot_accepted] = core_cycle;
            if ((port_beats == SNAPSHOT_BEATS) != snap_good[beat_snap[drive_beat]])
              fail("bench framing model disagrees with the case");
            if (port_beats == SNAPSHOT_BEATS)
              count_good++;
            else
              count_errors++;
            port_beats = 0;
          end
        end
      end
    end
    stall_history[core_cycle % HISTORY] = stall_total;
    take_history[core_cycle % HISTORY] = take_total;
    prev_valid <= m_det_valid;
    prev_ready <= m_det_ready;
    prev_data <= m_det_data;
  end

  // REGISTER PORT MONITOR
  logic        prev_ack = 1'b0;
  logic        prev_req = 1'b0;
  logic [31:0] prev_rdata = '0;

  always @(posedge clk_reg) begin
    if (judge_reg) begin
      if (!reg_ack && reg_rdata != 32'd0)
        fail($sformatf("reg_rdata %08h while reg_ack is 0", reg_rdata));
      if (!rst_reg_n || reg_quiet != 0) begin
        if (reg_ack)
          fail("reg_ack is 1 while the register side is in reset");
      end else begin
        if (reg_ack && !prev_ack && !prev_req)
          fail("reg_ack rose without a request");
        if (!reg_ack && prev_ack && prev_req)
          fail("reg_ack fell while reg_req was still 1");
        if (reg_ack && prev_ack && reg_rdata != prev_rdata)
          fail("reg_rdata changed while reg_ack was 1");
      end
    end
    prev_ack <= reg_ack;
    prev_req <= reg_req;
    prev_rdata <= reg_rdata;
  end

  // STREAM DRIVER
  bit stream_busy = 1'b0;

  task automatic drive_gap();
    s_axis_tvalid = 1'b0;
    drive_beat = -1;
    if (junk_idle) begin
      s_axis_tdata = random32();
      s_axis_tuser = 24'(random32());
      s_axis_tlast = random32() % 4 == 0;
    end else begin
      s_axis_tdata = '0;
      s_axis_tuser = '0;
      s_axis_tlast = 1'b0;
    end
  endtask

  int gap_percent = 0;
  int gap_max = 0;

  function automatic int beat_gap(input int beat);
    int gap;
    gap = int'(beat_mem[beat][63:57]);
    if (gap_percent > 0 && random_range(1, 100) <= gap_percent)
      gap += random_range(1, gap_max);
    return gap;
  endfunction

  // Sends beats first to last - 1, each after its idle cycles; gives up at a core reset.
  task automatic send_beats(input int first, input int last);
    int beat;
    int gap;
    stream_busy = 1'b1;
    stream_abort = 1'b0;
    beat = first;
    gap = beat_gap(beat);
    @(posedge clk_core);
    #1;
    while (beat < last && !stream_abort) begin
      if (gap > 0) begin
        drive_gap();
        gap--;
        @(posedge clk_core);
        #1;
        continue;
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat_mem[beat][31:0];
      s_axis_tuser = beat_mem[beat][55:32];
      if (tuser_noise && beat != snap_first[beat_snap[beat]])
        s_axis_tuser = 24'(random32());
      if (tuser_force && beat == snap_first[beat_snap[beat]])
        s_axis_tuser = tuser_forced;
      s_axis_tlast = beat_mem[beat][56];
      drive_beat = beat;
      @(posedge clk_core);
      if (rst_core_n && s_axis_tready) begin
        beat++;
        if (beat < last)
          gap = beat_gap(beat);
      end
      #1;
    end
    drive_gap();
    stream_busy = 1'b0;
  endtask

  task automatic send_snapshots(input int first, input int last);
    send_beats(snap_first[first], snap_first[last]);
  endtask

  // SCAN SHIFT NOISE
  // Every functional input takes a random value after each rising edge of its clock.
  bit scan_noise = 1'b0;

  always @(posedge clk_core) begin
    if (scan_noise) begin
      #1;
      s_axis_tvalid = random32() % 2 == 1;
      s_axis_tdata = random32();
      s_axis_tlast = random32() % 2 == 1;
      s_axis_tuser = 24'(random32());
      scan_in = 8'(random32());
    end
  end

  always @(posedge clk_reg) begin
    if (scan_noise) begin
      #1;
      reg_req = random32() % 2 == 1;
      reg_we = random32() % 2 == 1;
      reg_addr = 10'(random32());
      reg_wdata = random32();
    end
  end

  // RECORD SINK
  int stall_left = 0;
  bit ready_after_valid = 1'b0;   // a sink that raises ready only once it sees a record

  // A script sets m_det_ready from given clk_core cycles on, in place of the random sink.
  typedef struct {
    longint cycle;
    bit     level;
  } ready_step_t;

  bit          ready_scripted = 1'b0;
  bit          ready_level = 1'b0;
  ready_step_t ready_script [$];

  task automatic ready_from(input longint cycle, input bit level);
    ready_step_t step;
    step.cycle = cycle;
    step.level = level;
    ready_script.push_back(step);
  endtask

  always @(posedge clk_core) begin
    automatic bit offered = m_det_valid && !m_det_ready;
    #1;
    if (scan_noise) begin
      m_det_ready <= random32() % 2 == 1;
    end else if (ready_scripted) begin
      while (ready_script.size() != 0 && ready_script[0].cycle <= core_cycle) begin
        ready_level = ready_script[0].level;
        void'(ready_script.pop_front());
      end
      m_det_ready <= ready_level;
    end else if (ready_after_valid) begin
      m_det_ready <= offered && random_range(0, 1) == 1;
    end else if (stall_left > 0) begin
      stall_left--;
      m_det_ready <= 1'b0;
    end else if (ready_stall_percent > 0 && random_range(1, 1000) <= ready_stall_percent) begin
      stall_left = random_range(50, 600);
      m_det_ready <= 1'b0;
    end else begin
      m_det_ready <= random_range(1, 100) <= ready_percent;
    end
  end

  // REGISTER MASTER
  int  core_ack_limit = 0;   // edges; 0 leaves a core access unbounded
  int  core_ack_fastest = 0; // edges of the quickest core access with the core ready throughout

  function automatic bit core_address(input logic [9:0] address);
    return (address >= ADDR_COMMAND && address <= ADDR_STALL_COUNT) || address[9:8] == 2'b01;
  endfunction

  // One four-phase transfer; done is 0 when a register reset cut it short.
  task automatic reg_transfer(input logic write, input logic [9:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit done);
    int      edges;
    int      ready_edges;   // edges since the core was last not ready
    bit      timed;
    bit      waited;        // the core was not ready at some edge of the transfer
    realtime start;
    done = 1'b0;
    read_data = '0;
    @(posedge clk_reg);
    #1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    timed = rst_reg_n && reg_quiet == 0;
    waited = !rst_core_n || core_quiet != 0;
    start = $realtime;
    edges = 0;
    ready_edges = 0;
    while (1) begin
      @(posedge clk_reg);
      edges++;
      if (!rst_core_n || core_quiet != 0) begin
        waited = 1'b1;
        ready_edges = 0;
      end else begin
        ready_edges++;
      end
      if (!rst_reg_n) begin
        #1;
        reg_req = 1'b0;
        reg_we = 1'b0;
        return;
      end
      if (reg_ack)
        break;
      if (timed && core_address(address) && core_ack_limit > 0 && edges >= core_ack_limit)
        fail($sformatf("no reg_ack for core access to %03h in %0d clk_reg edges", address, core_ack_limit));
      if (edges > REG_TIMEOUT)
        fail($sformatf("no reg_ack for %s of address %03h in %0d clk_reg cycles", write ? "write" : "read",
                       address, REG_TIMEOUT));
    end
    read_data = reg_rdata;
    if (write && reg_rdata != 32'd0)
      fail($sformatf("reg_rdata %08h on the acknowledge of a write", reg_rdata));
    if (timed && !core_address(address) && edges != RF_ACK_EDGES)
      fail($sformatf("register-file access to %03h acknowledged after %0d edges, expected %0d", address, edges,
                     RF_ACK_EDGES));
    if (core_address(address) && core_sync != 0 && core_reset_fall < start - 2.0 * REG_PERIOD_NS)
      fail($sformatf("access to %03h acknowledged while the core is in reset", address));

    // configuration before a waiting access
    if (timed && core_address(address) && !waited && (core_ack_fastest == 0 || edges < core_ack_fastest))
      core_ack_fastest = edges;
    if (core_address(address) && waited && ready_edges > 0 && ready_edges < core_ack_fastest)
      fail($sformatf("access to %03h acknowledged %0d clk_reg edges after the core was ready again, %s %0d",
                     address, ready_edges, "before the configuration could cross; a fresh access takes",
                     core_ack_fastest));
    #1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_wdata = random32();
    edges = 0;
    while (1) begin
      @(posedge clk_reg);
      edges++;
      if (!reg_ack || !rst_reg_n)
        break;
      if (edges > 100)
        fail("reg_ack stays 1 after reg_req fell");
    end
    done = 1'b1;
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    reg_transfer(1'b1, address, data, unused, done);
    if (!done)
      fail($sformatf("write of %03h cut short", address));
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    bit done;
    reg_transfer(1'b0, address, '0, data, done);
    if (!done)
      fail($sformatf("read of %03h cut short", address));
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: read %08h at %03h, expected %08h (mask %08h)", what, data, address, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // Expected flag values, -1 where either is allowed; BIST_FAIL and BIST_FAIL_MACRO must be 0.
  task automatic expect_status(input int map_valid, input int busy, input int running, input int done,
                               input string what);
    logic [31:0] status;
    bit          wrong;
    read_status(status);
    wrong = status[STATUS_BIST_FAIL] || status[26:16] != 11'd0;
    if (map_valid >= 0 && status[STATUS_MAP_VALID] != map_valid[0])
      wrong = 1;
    if (busy >= 0 && status[STATUS_BUSY] != busy[0])
      wrong = 1;
    if (running >= 0 && status[STATUS_BIST_RUNNING] != running[0])
      wrong = 1;
    if (done >= 0 && status[STATUS_BIST_DONE] != done[0])
      wrong = 1;
    if (wrong)
      fail($sformatf("%s: STATUS %08h, expected MAP_VALID %0d BUSY %0d BIST_RUNNING %0d BIST_DONE %0d, no fail",
                     what, status, map_valid, busy, running, done));
  endtask

  task automatic expect_counters(input string what);
    expect_read(ADDR_SNAPSHOT_COUNT, 32'(count_good), 32'hffff, {what, ": SNAPSHOT_COUNT"});
    expect_read(ADDR_FRAME_ERROR_COUNT, 32'(count_errors), 32'hffff, {what, ": FRAME_ERROR_COUNT"});
    expect_read(ADDR_DETECTION_COUNT, 32'(count_detections), 32'hffff, {what, ": DETECTION_COUNT"});
    expect_stall_count({what, ": STALL_COUNT"});
  endtask

  // The read must return the count of one of the cycles that it can have sampled.
  task automatic expect_stall_count(input string what);
    logic [31:0] data;
    longint      first;
    longint      last;
    bit          found;
    first = core_cycle - 2;
    if (first < stall_base_cycle)
      first = stall_base_cycle;
    reg_read(ADDR_STALL_COUNT, data);
    last = core_cycle - 1;
    found = 1'b0;
    for (longint cycle = first; cycle <= last; cycle++)
      if (data == 32'(stall_count_at(cycle)))
        found = 1'b1;
    if (!found)
      fail($sformatf("%s: read %08h, expected %04h to %04h over clk_core cycles %0d to %0d", what, data,
                     stall_count_at(first), stall_count_at(last), first, last));
  endtask

  // CONFIGURATION
  task automatic write_map_entry(input int k, input logic [15:0] value);
    reg_write(ADDR_MAP + 10'(k), {16'(random32()), value});
    map_model[k] = value;
    map_known[k] = 1'b1;
  endtask

  // Entries from SNAPSHOT_BEATS on place no channel. With used_only they are written only where the case
  // gives them a value.
  task automatic load_map(input bit used_only);
    for (int k = 0; k < 256; k++)
      if ((!used_only || k < SNAPSHOT_BEATS || case_map[k] != 16'd0) && (!map_known[k] || map_model[k] != case_map[k]))
        write_map_entry(k, case_map[k]);
  endtask

  // Writes the entries of map that differ from the bench's view of the block.
  task automatic change_map(input logic [15:0] map [256]);
    for (int k = 0; k < SNAPSHOT_BEATS; k++)
      if (!map_known[k] || map_model[k] != map[k])
        write_map_entry(k, map[k]);
  endtask

  task automatic check_map(input string what);
    for (int k = 0; k < 256; k++)
      if (map_known[k])
        expect_read(ADDR_MAP + 10'(k), 32'(map_model[k]), 32'hffff, $sformatf("%s: map entry %0d", what, k));
  endtask

  task automatic map_loaded();
    forbid_map = 1'b0;
    forbid_bist = 1'b0;
    reg_write(ADDR_COMMAND, CMD_MAP_LOADED);
  endtask

  task automatic set_enable(input bit enable);
    enable_generation++;
    if (enable) begin
      forbid_enable = 1'b0;
      reg_write(ADDR_CTRL, 32'h1);
    end else begin
      reg_write(ADDR_CTRL, 32'h0);
      fork
        begin
          automatic int generation = enable_generation;
          repeat (12) @(posedge clk_reg);
          if (generation == enable_generation)
            forbid_enable = 1'b1;
        end
      join_none
    end
  endtask

  // A clear with no event near it, so the cycle in which it acts does not matter.
  function automatic void counters_cleared(input longint stalls_before);
    if (stall_total != stalls_before)
      fail("bench cleared the counters in a stall at m_det, so the expected counts are unknown");
    count_good = 0;
    count_errors = 0;
    count_detections = 0;
    stall_base = stall_total;
    stall_base_cycle = core_cycle - 1;
  endfunction

  task automatic clear_counters();
    longint stalls_before;
    stalls_before = stall_total;
    reg_write(ADDR_COMMAND, CMD_CLEAR_COUNTERS);
    counters_cleared(stalls_before);
  endtask

  // Case in force: map (changed entries only), threshold, MAP_LOADED and ENABLE.
  task automatic configure(input string name);
    load_case(name);
    load_map(1'b1);
    reg_write(ADDR_THRESHOLD, case_threshold);
    map_loaded();
    set_enable(1'b1);
  endtask

  // WAITING
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int          reads;
    reads = 0;
    do begin
      read_status(status);
      reads++;
      if (reads > 2000)
        fail($sformatf("%s: BUSY still 1 after %0d reads of STATUS", what, reads));
    end while (status[STATUS_BUSY]);
  endtask

  // Waits until every beat is sent and every expected record taken, then watches for strays.
  task automatic drain(input int timeout, input string what);
    int waited;
    waited = 0;
    while (stream_busy || !(expect_q.size() == 0 || (queue_settled() && waited > 6000))) begin
      @(posedge clk_core);
      waited++;
      if (waited > timeout)
        fail($sformatf("%s: %0d records still expected after %0d cycles (%s)", what, expect_q.size(), timeout,
                       stream_busy ? "beats not all accepted" : "beats all accepted"));
    end
    expect_q.delete();
    wait_core(300);
  endtask

  // Waits for the records of every accepted snapshot while the source is held off. The scan runs on
  // after the last record, so a further LATENCY_LIMIT cycles pass before BUSY can be judged.
  task automatic wait_records(input int timeout, input string what);
    int waited;
    waited = 0;
    while (expect_q.size() != 0 && !queue_settled()) begin
      @(posedge clk_core);
      waited++;
      if (waited > timeout)
        fail($sformatf("%s: %0d records still expected after %0d cycles", what, expect_q.size(), timeout));
    end
    wait_core(LATENCY_LIMIT);
  endtask

  // RESETS
  task automatic pulse_core_reset(input int cycles);
    @(posedge clk_core);
    #(period_ns * (0.25 + 0.5 * real'(random_range(0, 100)) / 100.0));
    rst_core_n = 1'b0;
    #(period_ns * cycles);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input int cycles);
    @(posedge clk_reg);
    #(REG_PERIOD_NS * (0.25 + 0.5 * real'(random_range(0, 100)) / 100.0));
    rst_reg_n = 1'b0;
    #(REG_PERIOD_NS * cycles);
    rst_reg_n = 1'b1;
  endtask

  // The register file returns to its reset values and the core gets ENABLE 0 again.
  task automatic note_reg_reset();
    enable_generation++;
    if (case_threshold != THRESHOLD_RESET) begin
      threshold_unsure = 1'b1;
      threshold_unsure_recent = 1'b1;
      mark_queue_loose();
    end
    fork
      begin
        automatic int generation = enable_generation;
        wait (!rst_reg_n);
        wait (rst_reg_n);
        repeat (REG_QUIET_CYCLES + 12 + 2) @(posedge clk_reg);
        if (generation == enable_generation)
          forbid_enable = 1'b1;
      end
    join_none
  endtask

  task automatic wait_reset_done();
    wait (rst_core_n && rst_reg_n);
    while (core_quiet != 0 || reg_quiet != 0)
      @(posedge clk_core);
  endtask

  // Rewrites the threshold after a register reset; later scans use it again.
  task automatic restore_threshold();
    reg_write(ADDR_THRESHOLD, case_threshold);
    repeat (12) @(posedge clk_reg);
    threshold_unsure = 1'b0;
  endtask

  task automatic start_up();
    #1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    judge_core = 1'b1;
    judge_reg = 1'b1;
    @(posedge clk_core);
    #(period_ns * 0.4);
    rst_core_n = 1'b1;
    @(posedge clk_reg);
    #(REG_PERIOD_NS * 0.6);
    rst_reg_n = 1'b1;
    wait_core(300);
  endtask

  // LOCKED PHASE
  // Both clocks are exact, so an access issued after a clk_reg edge that meets clk_core at the same
  // phase is carried out in the same clk_core cycle relative to that edge every time. The bench
  // places clears and reads in the core by issuing them at one such phase, which it keeps clear of
  // the clk_core edges.
  longint lock_phase_ps = -1;

  task automatic wait_locked_phase(output longint edge_cycle);
    longint core_ps;
    longint phase;
    int     edges;
    core_ps = longint'(period_ns * 1000.0);
    edges = 0;
    do begin
      @(posedge clk_reg);
      phase = longint'($realtime * 1000.0) % core_ps;
      if (lock_phase_ps < 0 && (phase < core_ps / 4 || phase > core_ps * 3 / 4))
        lock_phase_ps = phase;
      edges++;
      if (edges > 4000)
        fail("clk_reg does not meet clk_core at the locked phase again");
    end while (phase != lock_phase_ps);
    edge_cycle = core_cycle;
  endtask

  // STALL COUNTER
  longint read_offset = 0;    // last cycle that a read at the locked phase counts, from its edge
  longint clear_offset = 0;   // first cycle that a clear at the locked phase counts after it
  // STALL_COUNT's clear is delayed by one flop, as its stall is, while the other counters clear at once on
  // events that are registered too. At the ports its clear therefore acts one cycle after theirs.
  localparam longint STALL_CLEAR_LAG = 1;

  // Sends one snapshot with m_det_ready held at 0 and returns with its first record waiting and the
  // queue filled behind it.
  task automatic hold_records(input int snap);
    int waited;
    ready_script.delete();
    ready_level = 1'b0;
    ready_scripted = 1'b1;
    send_snapshots(snap, snap + 1);
    waited = 0;
    while (!m_det_valid) begin
      @(posedge clk_core);
      waited++;
      if (waited > LATENCY_LIMIT)
        fail($sformatf("no record of snapshot %0d offered within %0d cycles", snap, LATENCY_LIMIT));
    end
    wait_core(2000);
  endtask

  task automatic release_records(input string what);
    ready_from(core_cycle + 1, 1'b1);
    drain(LATENCY_LIMIT + 2000, what);
    ready_scripted = 1'b0;
  endtask

  function automatic bit stalled_in(input longint cycle);
    return stall_history[cycle % HISTORY] != stall_history[(cycle - 1) % HISTORY];
  endfunction

  function automatic bit taken_in(input longint cycle);
    return take_history[cycle % HISTORY] != take_history[(cycle - 1) % HISTORY];
  endfunction

  // Bench view after a clear from which the first three counters count the events of cycle boundary on,
  // and STALL_COUNT the stalls of STALL_CLEAR_LAG cycles later on. The stream is idle.
  function automatic void cleared_from(input longint boundary);
    count_good = 0;
    count_errors = 0;
    count_detections = int'(take_total - take_history[(boundary - 1) % HISTORY]);
    stall_base = stall_history[(boundary + STALL_CLEAR_LAG - 1) % HISTORY];
    stall_base_cycle = boundary + STALL_CLEAR_LAG - 1;
  endfunction

  // STALL_COUNT read in an unbroken stall gives the last cycle that a read counts. DETECTION_COUNT,
  // read at the same phase while a record is taken in every cycle, must count up to the same cycle.
  task automatic calibrate_reads(input int snap);
    logic [31:0] data;
    longint      lock;
    longint      through;
    longint      expected;
    hold_records(snap);
    wait_locked_phase(lock);
    reg_read(ADDR_STALL_COUNT, data);
    through = -1;
    for (longint cycle = lock - 8; cycle < core_cycle; cycle++) begin
      if (!stalled_in(cycle))
        fail("m_det stall broke off during the read of STALL_COUNT");
      if (data == 32'(stall_count_at(cycle)))
        through = cycle;
    end
    if (through < 0)
      fail($sformatf("STALL_COUNT %08h read in a stall matches no cycle of the read", data));
    read_offset = through - lock;

    wait_locked_phase(lock);
    through = lock + read_offset;
    ready_from(through - 4, 1'b1);
    reg_read(ADDR_DETECTION_COUNT, data);
    for (longint cycle = through - 3; cycle <= through + 3; cycle++)
      if (!taken_in(cycle))
        fail("records were not taken in every cycle around the read of DETECTION_COUNT");
    expected = longint'(count_detections) - (take_total - take_history[through % HISTORY]);
    if (data != 32'(expected))
      fail($sformatf("DETECTION_COUNT read %0d, expected %0d as counted up to the cycle of STALL_COUNT's read", data,
                     expected));
    release_records("records after the read calibration");
    $display("reads at the locked phase count up to clk_core cycle %0d after its edge", read_offset);
  endtask

  // A clear in an unbroken stall gives the first cycle that STALL_COUNT counts after it. DETECTION_COUNT,
  // cleared at the same phase while a record is taken in every cycle, must restart STALL_CLEAR_LAG cycles
  // earlier.
  task automatic calibrate_clear(input int stall_snap, input int take_snap);
    logic [31:0] data;
    longint      lock;
    longint      stall_offset;
    longint      expected_offset;
    longint      boundary;
    hold_records(stall_snap);
    wait_locked_phase(lock);
    reg_write(ADDR_COMMAND, CMD_CLEAR_COUNTERS);
    release_records("records after a clear in a stall");
    reg_read(ADDR_STALL_COUNT, data);
    boundary = stall_last + 1 - longint'(data);
    if (boundary <= lock)
      fail($sformatf("STALL_COUNT %0d after a clear in a stall counts stalls from before the clear was issued", data));
    for (longint cycle = boundary - 1; cycle <= stall_last; cycle++)
      if (!stalled_in(cycle))
        fail("m_det stall broke off around the clear");
    stall_offset = boundary - lock;
    cleared_from(boundary - STALL_CLEAR_LAG);
    expect_counters("after a clear in a stall");

    hold_records(take_snap);
    wait_locked_phase(lock);
    expected_offset = stall_offset - STALL_CLEAR_LAG;
    ready_from(lock + expected_offset - 4, 1'b1);
    reg_write(ADDR_COMMAND, CMD_CLEAR_COUNTERS);
    release_records("records after a clear in a run of records taken");
    for (longint cycle = lock + expected_offset - 4; cycle <= lock + expected_offset + 4; cycle++)
      if (!taken_in(cycle))
        fail("records were not taken in every cycle around the clear");
    reg_read(ADDR_DETECTION_COUNT, data);
    boundary = -1;
    for (longint cycle = lock + expected_offset - 3; cycle <= lock + expected_offset + 4; cycle++)
      if (data == 32'(take_total - take_history[(cycle - 1) % HISTORY]))
        boundary = cycle;
    if (boundary < 0)
      fail($sformatf("DETECTION_COUNT %0d after a clear in a run of records taken matches no cycle of the run", data));
    clear_offset = boundary - lock;
    if (clear_offset != expected_offset)
      fail($sformatf("a clear at the locked phase counts stalls from clk_core cycle %0d after its edge, %s %0d",
                     stall_offset, "and records taken from cycle", clear_offset));
    cleared_from(boundary);
    expect_counters("after a clear in a run of records taken");
    $display("clears at the locked phase count events from clk_core cycle %0d after its edge on", clear_offset);
  endtask

  // CLEAR_COUNTERS in the cycle after the last stall (position -1), in a stall (0) or in the cycle
  // before the first stall (1), where the clear's cycle is the first one whose stall STALL_COUNT counts.
  task automatic clear_next_to_stall(input int snap, input int position);
    string  what;
    longint lock;
    longint boundary;
    longint clear_cycle;
    bit     placed;
    what = position < 0 ? "after" : position == 0 ? "of" : "before";
    what = {"CLEAR_COUNTERS in the cycle ", what, " a stall"};
    hold_records(snap);
    wait_locked_phase(lock);
    boundary = lock + clear_offset;
    clear_cycle = boundary + STALL_CLEAR_LAG;
    case (position)
      -1: ready_from(clear_cycle, 1'b1);
      0: ready_from(clear_cycle + 1, 1'b1);
      default: begin
        ready_from(clear_cycle - 1, 1'b1);
        ready_from(clear_cycle + 1, 1'b0);
        ready_from(clear_cycle + 9, 1'b1);
      end
    endcase
    reg_write(ADDR_COMMAND, CMD_CLEAR_COUNTERS);
    release_records(what);
    case (position)
      -1: placed = stalled_in(clear_cycle - 1) && taken_in(clear_cycle);
      0: placed = stalled_in(clear_cycle) && taken_in(clear_cycle + 1);
      default: placed = taken_in(clear_cycle) && stalled_in(clear_cycle + 1);
    endcase
    if (!placed)
      fail({"m_det did not follow the script for ", what});
    cleared_from(boundary);
    expect_counters(what);
  endtask

  task automatic expect_stall_count_locked(input string what);
    logic [31:0] data;
    longint      lock;
    wait_locked_phase(lock);
    reg_read(ADDR_STALL_COUNT, data);
    if (data != 32'(stall_count_at(lock + read_offset)))
      fail($sformatf("%s: read %08h at the locked phase, expected %04h", what, data, stall_count_at(lock + read_offset)));
  endtask

  // TESTS
  task automatic run_workload();
    int     first;
    int     last;
    longint done_cycles;
    longint accept_cycles;
    configure("workload");
    send_snapshots(0, snap_count);
    drain(snap_count * 6000 + 20000, "workload");
    if (accepted_count < 8)
      fail("workload case is too short to measure the steady state");
    first = accepted_count / 4 > 4 ? 4 : accepted_count / 4;
    while (first < accepted_count && accepted_done[first] < 0)
      first++;
    last = accepted_count - 1;
    while (last > first && accepted_done[last] < 0)
      last--;
    if (last - first < 4)
      fail("too few snapshots with records to measure the steady state");
    done_cycles = (accepted_done[last] - accepted_done[first]) / (last - first);
    accept_cycles = (accepted_beat0[last] - accepted_beat0[first]) / (last - first);
    $display("steady state over snapshots %0d to %0d: %0d cycles between completions, %0d between acceptances",
             first, last, done_cycles, accept_cycles);
    $display("FIGURE cycles_per_detection %0d", done_cycles);
    $display("FIGURE steady_from_ns %0d", longint'(real'(accepted_done[first]) * period_ns));
    $display("FIGURE steady_to_ns %0d", longint'(real'(accepted_done[last]) * period_ns));
    if (done_cycles > THROUGHPUT_LIMIT)
      fail($sformatf("%0d cycles per snapshot in the steady state, limit %0d", done_cycles, THROUGHPUT_LIMIT));
    expect_counters("after workload");
  endtask

  task automatic run_case(input string name);
    configure(name);
    send_snapshots(0, snap_count);
    drain(snap_count * 8000 + 20000, name);
    expect_counters({"after case ", name});
  endtask

  task automatic run_flow_control();
    int stall_reads = 0;
    junk_idle = 1'b1;
    tuser_noise = 1'b1;
    gap_percent = 10;
    gap_max = 6;
    ready_percent = 60;
    ready_stall_percent = 4;
    ready_after_valid = 1'b1;
    configure("gaps");
    send_snapshots(0, snap_count);
    drain(snap_count * 20000 + 40000, "gaps");
    ready_after_valid = 1'b0;
    configure("workload");

    // clear and read timing of STALL_COUNT against the other counters
    clear_counters();
    calibrate_reads(15);
    calibrate_clear(11, 8);
    for (int position = -1; position <= 1; position++)
      clear_next_to_stall(position == -1 ? 29 : position == 0 ? 13 : 22, position);

    // STALL_COUNT read at the locked phase while the workload runs under back-pressure
    gap_percent = 3;
    ready_percent = 40;
    ready_stall_percent = 10;
    fork
      send_snapshots(0, snap_count < 10 ? snap_count : 10);
    join_none
    wait (stream_busy);
    while (stream_busy || expect_q.size() != 0) begin
      expect_stall_count_locked("STALL_COUNT under back-pressure");
      stall_reads++;
    end
    drain(200000, "workload under back-pressure");
    expect_counters("after flow control");
    $display("STALL_COUNT read %0d times under back-pressure, %0d stall cycles", stall_reads, stall_total - stall_base);
    $display("snapshots held off at the input for %0d cycles", held_off);
    if (held_off == 0)
      fail("the input was never held off between snapshots");
  endtask

  task automatic run_framing();
    junk_idle = 1'b1;
    tuser_noise = 1'b1;
    configure("framing");
    clear_counters();
    send_snapshots(0, snap_count);
    drain(snap_count * 8000 + 20000, "framing");
    if (count_errors == 0 || count_good != good_snapshots_in_case())
      fail($sformatf("framing case gives %0d good and %0d bad snapshots", count_good, count_errors));
    expect_counters("after framing");
    expect_status(1, 0, 0, 0, "after framing");
  endtask

  task automatic run_single();
    configure("single");
    for (int s = 0; s < snap_count; s++) begin
      send_snapshots(s, s + 1);
      drain(LATENCY_LIMIT + 2000, "single snapshot");
      if (snap_good[s] && snap_rec_count[s] > 0) begin
        automatic int index = accepted_count - 1;
        automatic longint latency = accepted_done[index] - 1 - accepted_last_beat[index];
        $display("snapshot %0d: last record offered %0d cycles after its last beat", s, latency);
        if (latency > LATENCY_LIMIT)
          fail($sformatf("snapshot %0d: last record %0d cycles after the last beat, limit %0d", s, latency,
                         LATENCY_LIMIT));
      end
      wait_core(3000);
    end
    expect_counters("after single snapshots");
  endtask

  // Snapshots 0 and 2 are placed with map.hex and snapshot 1 with map_next.hex.
  task automatic run_map_change();
    logic [31:0] data;
    logic [15:0] kept;
    bit          done;
    configure("map_change");
    $readmemh("tests/cases/map_change/map_next.hex", case_map_next);
    if (snap_count != 3)
      fail("map_change case must hold three snapshots");

    // map changed between snapshots
    send_snapshots(0, 1);
    drain(LATENCY_LIMIT + 2000, "snapshot before the map change");
    change_map(case_map_next);
    send_snapshots(1, 2);
    drain(LATENCY_LIMIT + 2000, "snapshot after the map change");

    // map changed back while a snapshot is received, acknowledged before its last beat
    send_beats(snap_first[2], snap_first[3] - 1);
    if (!in_snapshot)
      fail("bench lost track of the snapshot held before its last beat");
    change_map(case_map);
    send_beats(snap_first[3] - 1, snap_first[3]);
    drain(LATENCY_LIMIT + 2000, "snapshot with the map changed during its reception");
    check_map("map after the changes");
    expect_counters("after map changes");

    // no macro is accessed in test mode, so a map write leaves the entry as it was
    write_map_entry(SNAPSHOT_BEATS, 16'(random32()));
    kept = map_model[SNAPSHOT_BEATS];
    test_mode = 1'b1;
    reg_transfer(1'b1, ADDR_MAP + 10'(SNAPSHOT_BEATS), {16'h0, ~kept}, data, done);
    test_mode = 1'b0;
    if (!done)
      fail("map write in test mode cut short");
    expect_read(ADDR_MAP + 10'(SNAPSHOT_BEATS), 32'(kept), 32'hffff, "map entry written in test mode");
  endtask

  // Sends case snapshot snap under the given TUSER, expecting the records of source.
  task automatic send_as(input int snap, input int source, input logic [23:0] tuser);
    record_source = source;
    tuser_force = 1'b1;
    tuser_forced = tuser;
    send_snapshots(snap, snap + 1);
    record_source = -1;
    tuser_force = 1'b0;
  endtask

  // Snapshots received with test_mode = 1 never reach their buffers, so each is
  // placed from the samples that its buffer held before, under its own TUSER.
  task automatic run_test_mode_input();
    logic [23:0] tuser;
    configure("max_peaks");
    if (snap_count < 2 || snap_rec_count[0] <= 16 || snap_rec_count[1] == 0)
      fail("max_peaks case must start with two snapshots with peaks, the first with more than 16");
    tuser = beat_mem[snap_first[0]][55:32];

    // snapshot 0 in both buffers and both grids, the scan held by m_det_ready
    ready_percent = 0;
    send_snapshots(0, 1);
    send_as(0, 0, ~tuser);
    // Both FFTs must be over before test mode, because a grid access then would spoil a spectrum.
    wait_core(8000);

    // snapshot 1 twice in test mode, so that it meets both buffers
    test_mode = 1'b1;
    send_as(1, 0, tuser ^ 24'h5a5a5a);
    send_as(1, 0, tuser ^ 24'ha5a5a5);
    wait_core(20);
    test_mode = 1'b0;
    ready_percent = 100;
    drain(40000, "snapshots received in test mode");
    expect_counters("after snapshots received in test mode");
  endtask

  // Functional inputs run random through a scan shift. The bench judges no output until both
  // resets have been applied after it, since a netlist with scan chains shifts its own data.
  task automatic run_scan_random();
    int shift_cycles;
    threshold_unsure = 1'b0;
    threshold_unsure_recent = 1'b0;
    configure("single");
    send_snapshots(0, 2);
    drain(2 * LATENCY_LIMIT + 2000, "snapshots before scan shift");

    // shift with random inputs
    judge_core = 1'b0;
    judge_reg = 1'b0;
    core_clock_on = 1'b0;
    reg_clock_on = 1'b0;
    #(2.0 * REG_PERIOD_NS);
    test_mode = 1'b1;
    scan_en = 1'b1;
    shift_clocks = 1'b1;
    scan_noise = 1'b1;
    core_clock_on = 1'b1;
    #(SHIFT_PERIOD_NS / 4.0);
    reg_clock_on = 1'b1;
    shift_cycles = random_range(1500, 2500);
    repeat (shift_cycles) @(posedge clk_core);

    // resets applied as test mode ends
    core_clock_on = 1'b0;
    reg_clock_on = 1'b0;
    #(2.0 * SHIFT_PERIOD_NS);
    scan_noise = 1'b0;
    drive_gap();
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_in = '0;
    scan_en = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(SHIFT_PERIOD_NS / 4.0);
    test_mode = 1'b0;
    shift_clocks = 1'b0;
    forbid_enable = 1'b1;
    forbid_bist = 1'b0;
    ready_scripted = 1'b0;
    core_clock_on = 1'b1;
    reg_clock_on = 1'b1;
    repeat (4) @(posedge clk_reg);
    judge_core = 1'b1;
    judge_reg = 1'b1;
    @(posedge clk_core);
    #(period_ns * 0.4);
    rst_core_n = 1'b1;
    @(posedge clk_reg);
    #(REG_PERIOD_NS * 0.6);
    rst_reg_n = 1'b1;
    wait_core(300);
    $display("scan shift: %0d cycles of both clocks at %0.1f ns", shift_cycles, SHIFT_PERIOD_NS);

    // reset values, then traffic
    expect_read(ADDR_CTRL, 32'h0, '1, "CTRL after scan shift");
    expect_read(ADDR_THRESHOLD, THRESHOLD_RESET, '1, "THRESHOLD after scan shift");
    expect_status(0, 0, 0, 0, "STATUS after scan shift");
    expect_counters("counters after scan shift");
    configure("single");
    send_snapshots(0, snap_count);
    drain(snap_count * 8000 + 20000, "snapshots after scan shift");
    expect_counters("after scan shift");
  endtask

  // The low bits of 0x018, 0x025, 0x046, 0x087 and 0x205 name a core register, so each of them
  // catches a decode that drops one higher address bit.
  localparam int UNUSED_ADDRESSES = 13;

  function automatic logic [9:0] unused_address(input int i);
    case (i)
      0: return 10'h009;
      1: return 10'h00f;
      2: return 10'h018;
      3: return 10'h025;
      4: return 10'h046;
      5: return 10'h080;
      6: return 10'h087;
      7: return 10'h0ff;
      8: return 10'h200;
      9: return 10'h205;
      10: return 10'h2aa;
      11: return 10'h301;
      default: return 10'h3ff;
    endcase
  endfunction

  task automatic run_registers();
    logic [31:0] value;
    int          limit;
    longint      stalls_before;

    // reset values
    core_ack_limit = CORE_ACK_EDGES;
    expect_read(ADDR_ID, ID_VALUE, '1, "ID");
    expect_read(ADDR_CTRL, 32'h0, '1, "CTRL reset value");
    expect_read(ADDR_THRESHOLD, THRESHOLD_RESET, '1, "THRESHOLD reset value");
    expect_read(ADDR_COMMAND, 32'h0, '1, "COMMAND reads 0");
    expect_status(0, 0, 0, 0, "STATUS after reset");
    expect_counters("counters after reset");
    for (int i = 0; i < UNUSED_ADDRESSES; i++)
      expect_read(unused_address(i), 32'h0, '1, "unused address");

    // register file
    reg_write(ADDR_CTRL, 32'hffff_ffff);
    expect_read(ADDR_CTRL, 32'h1, '1, "CTRL keeps only ENABLE");
    reg_write(ADDR_CTRL, 32'h0);
    expect_read(ADDR_CTRL, 32'h0, '1, "CTRL cleared");
    repeat (4) begin
      value = random32();
      reg_write(ADDR_THRESHOLD, value);
      expect_read(ADDR_THRESHOLD, value, '1, "THRESHOLD read-back");
    end
    reg_write(ADDR_ID, 32'h1234_5678);
    expect_read(ADDR_ID, ID_VALUE, '1, "ID after a write");
    for (int i = 0; i < UNUSED_ADDRESSES; i++)
      reg_write(unused_address(i), random32());
    for (int i = 0; i < UNUSED_ADDRESSES; i++)
      expect_read(unused_address(i), 32'h0, '1, "unused address after a write");
    reg_write(ADDR_STALL_COUNT, random32());
    expect_stall_count("STALL_COUNT after a write");
    expect_read(ADDR_THRESHOLD, value, '1, "THRESHOLD after writes elsewhere");
    expect_read(ADDR_CTRL, 32'h0, '1, "CTRL after writes elsewhere");
    reg_write(ADDR_COMMAND, 32'h0);
    expect_read(ADDR_COMMAND, 32'h0, '1, "COMMAND reads 0");
    expect_status(0, 0, 0, 0, "STATUS after a COMMAND of 0");

    // whole map
    for (int k = 0; k < 256; k++)
      write_map_entry(k, 16'(random32()));
    check_map("random map");
    load_case("workload");
    load_map(1'b1);
    map_loaded();
    expect_status(1, 0, 0, 0, "STATUS after MAP_LOADED");
    reg_write(ADDR_THRESHOLD, case_threshold);
    expect_read(ADDR_THRESHOLD, case_threshold, '1, "THRESHOLD");
    set_enable(1'b1);

    // counters and BUSY
    send_snapshots(0, 1);
    expect_status(1, 1, 0, 0, "STATUS right after a snapshot");
    drain(20000, "first snapshots");
    send_snapshots(1, 3);
    drain(20000, "first snapshots");
    expect_status(1, 0, 0, 0, "STATUS when idle");
    expect_counters("after three snapshots");
    if (count_good != 3)
      fail("bench counted the wrong number of snapshots");
    clear_counters();
    expect_counters("after CLEAR_COUNTERS");

    // map accesses meeting the scatter; writes that move no channel
    limit = CORE_ACK_EDGES + int'($ceil(real'(SCATTER_MAP_WAIT) * period_ns / REG_PERIOD_NS));
    core_ack_limit = limit;
    fork
      send_snapshots(3, 11);
    join_none
    wait_core(10);
    while (stream_busy || expect_q.size() != 0) begin
      automatic int k = random_range(0, 255);
      if (random32() % 2 == 0) begin
        expect_read(ADDR_MAP + 10'(k), 32'(map_model[k]), 32'hffff, "map read while running");
      end else if (k < SNAPSHOT_BEATS) begin
        write_map_entry(k, {map_model[k][15], 5'(random32()), map_model[k][9:0]});
      end else begin
        write_map_entry(k, 16'(random32()));
      end
    end
    drain(40000, "snapshots with map accesses");
    check_map("map after accesses while running");
    expect_counters("after map accesses");
    core_ack_limit = CORE_ACK_EDGES;

    // ENABLE cleared while snapshots arrive
    fork
      send_snapshots(11, 17);
    join_none
    wait (accepted_count >= 13 && in_snapshot);
    set_enable(1'b0);
    wait_records(25000, "accepted snapshots after ENABLE was cleared");
    if (!stream_busy)
      fail("snapshots still accepted with ENABLE 0");
    expect_status(1, 0, 0, 0, "STATUS with ENABLE 0");
    set_enable(1'b1);
    drain(40000, "snapshots after ENABLE set again");

    // A map read is held back against the last beat of a snapshot in steps of
    // three cycles, so that some scatter starts right after the read is carried
    // out. The STATUS read after it must still return STATUS.
    core_ack_limit = limit;
    for (int d = 0; d < 7; d++) begin
      automatic int s = 17 + d;
      send_beats(snap_first[s], snap_first[s + 1] - 1);
      fork
        begin
          automatic int k = random_range(0, 255);
          expect_read(ADDR_MAP + 10'(k), 32'(map_model[k]), 32'hffff, "map read next to a scatter start");
          expect_status(1, 1, 0, 0, "STATUS read after a map read next to a scatter start");
        end
        begin
          wait (reg_req);
          wait_core(8 + 3 * d);
          send_beats(snap_first[s + 1] - 1, snap_first[s + 1]);
        end
      join
      wait_core(2100);
    end
    drain(40000, "snapshots next to map reads");
    core_ack_limit = CORE_ACK_EDGES;

    // several COMMAND bits in one write
    stalls_before = stall_total;
    reg_write(ADDR_COMMAND, CMD_MAP_LOADED | CMD_CLEAR_COUNTERS);
    counters_cleared(stalls_before);
    expect_counters("after MAP_LOADED and CLEAR_COUNTERS");
    expect_status(1, 0, 0, 0, "STATUS at the end");
    core_ack_limit = 0;
  endtask

  task automatic wait_bist_done(input int timeout_cycles);
    logic [31:0] status;
    longint      start;
    start = core_cycle;
    do begin
      read_status(status);
      if (core_cycle - start > timeout_cycles)
        fail($sformatf("BIST still running after %0d cycles (STATUS %08h)", timeout_cycles, status));
    end while (status[STATUS_BIST_RUNNING]);
  endtask

  task automatic start_bist();
    reg_write(ADDR_COMMAND, CMD_BIST_START);
    forbid_bist = 1'b1;
    forbid_map = 1'b1;
  endtask

  task automatic run_bist();
    logic [31:0] status;
    logic [15:0] survivor;

    // BIST on an idle engine
    start_bist();
    wait_bist_done(20000);
    expect_status(0, 0, 0, 1, "BIST on an idle engine");
    for (int k = 0; k < 256; k++)
      map_known[k] = 1'b0;
    configure("workload");

    // BIST_START with a snapshot partly received
    send_beats(snap_first[0], snap_first[0] + 100);
    if (!in_snapshot)
      fail("bench lost track of the partial snapshot");
    start_bist();
    expect_status(-1, 1, 1, 1, "BIST pending behind a partial snapshot");
    wait_core(4000);
    read_status(status);
    if (!status[STATUS_BIST_RUNNING])
      fail($sformatf("BIST did not wait for the partial snapshot (STATUS %08h)", status));
    send_beats(snap_first[0] + 100, snap_first[1]);
    drain(20000, "partial snapshot across BIST_START");
    wait_bist_done(20000);
    expect_status(0, 0, 0, 1, "after BIST");
    for (int k = 0; k < 256; k++)
      map_known[k] = 1'b0;
    load_map(1'b1);
    map_loaded();
    expect_status(1, 0, 0, 1, "map loaded after BIST");

    // BIST_START while traffic runs
    fork
      send_snapshots(1, 8);
    join_none
    wait (accepted_count >= 4 && in_snapshot && port_beats > 50);
    start_bist();
    reg_write(ADDR_COMMAND, CMD_BIST_START);
    read_status(status);
    if (!status[STATUS_BIST_RUNNING])
      fail($sformatf("BIST_RUNNING is 0 right after BIST_START (STATUS %08h)", status));

    // a map write waits for the end of the zero fill and survives it
    survivor = 16'(random32());
    write_map_entry(200, survivor);
    read_status(status);
    if (status[STATUS_BIST_RUNNING])
      fail($sformatf("map write acknowledged while BIST runs (STATUS %08h)", status));
    if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL] || status[26:16] != 11'd0 || status[STATUS_MAP_VALID])
      fail($sformatf("BIST in traffic: STATUS %08h", status));
    wait_core(50);
    if (expect_q.size() != 0)
      fail("BIST ended before every accepted snapshot was processed");
    expect_read(ADDR_MAP + 10'd200, 32'(survivor), 32'hffff, "map write across BIST");

    // the second BIST_START was ignored
    repeat (60) begin
      read_status(status);
      if (status[STATUS_BIST_RUNNING])
        fail("a BIST_START given while BIST was pending started a second run");
    end

    // traffic after BIST without a reset
    for (int k = 0; k < 256; k++)
      if (k != 200)
        map_known[k] = 1'b0;
    load_map(1'b1);
    map_loaded();
    drain(100000, "traffic after BIST");
    check_map("map reloaded after BIST");

    // a core reset clears the BIST flags
    pulse_core_reset(RESET_CYCLES);
    wait_reset_done();
    expect_status(0, 0, 0, 0, "after a core reset following BIST");
    expect_counters("after a core reset following BIST");
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [15:0] value;
    bit          done;
    configure("workload");
    if (case_threshold == THRESHOLD_RESET)
      fail("workload case uses the reset threshold, so it cannot show the configuration resend");

    // core reset in mid-traffic, then tvalid and a core access in the first cycle after it
    fork
      send_snapshots(0, 6);
    join_none
    wait_core(random_range(3000, 7000));
    pulse_core_reset(RESET_CYCLES);
    fork
      send_snapshots(6, 9);
    join_none
    expect_status(0, 0, 0, 0, "STATUS read in the first cycle after a core reset");
    expect_counters("counters after a core reset");
    load_map(1'b1);
    map_loaded();
    drain(100000, "traffic after a core reset, configuration not rewritten");

    // accesses wait for a long core reset
    @(posedge clk_core);
    #(period_ns / 3.0);
    rst_core_n = 1'b0;
    fork
      begin
        wait_core(150);
        rst_core_n = 1'b1;
      end
    join_none
    value = 16'(random32());
    write_map_entry(201, value);
    expect_read(ADDR_MAP + 10'd201, 32'(value), 32'hffff, "map write issued during a core reset");
    expect_status(0, 0, 0, 0, "STATUS issued during a core reset");
    expect_counters("counters issued during a core reset");

    // core reset in each cycle of a transfer to the core
    for (int d = 0; d < 16; d++) begin
      automatic bit read_status_access = d % 2;
      map_loaded();
      fork
        if (read_status_access)
          reg_transfer(1'b0, ADDR_STATUS, '0, data, done);
        else
          reg_transfer(1'b1, ADDR_MAP + 10'(202 + d), 32'(random32()), data, done);
        begin
          wait (reg_req);
          repeat (d) @(posedge clk_reg);
          #(REG_PERIOD_NS * 0.1 * real'(d % 5));
          pulse_core_reset(RESET_CYCLES);
        end
      join
      if (!done)
        fail("transfer lost across a core reset");
      if (read_status_access && (data[STATUS_BIST_RUNNING] || data[STATUS_BIST_DONE] || data[STATUS_BIST_FAIL]
                                 || data[STATUS_BUSY]))
        fail($sformatf("STATUS %08h read across a core reset", data));
      wait_reset_done();
      expect_status(0, 0, 0, 0, "STATUS after a core reset in a transfer");
    end

    // recovery
    load_map(1'b1);
    map_loaded();
    send_snapshots(12, 16);
    drain(100000, "traffic after core resets in transfers");
    expect_counters("after core resets");

    // a long stall saturates STALL_COUNT, and a core reset in the stall clears it
    hold_records(0);
    while (stall_total - stall_base < 65435)
      wait_core(100);
    expect_stall_count("STALL_COUNT short of saturation");
    while (stall_total - stall_base < 65635)
      wait_core(100);
    expect_read(ADDR_STALL_COUNT, 32'hffff, '1, "STALL_COUNT saturated");
    reg_write(ADDR_STALL_COUNT, 32'h0);
    expect_read(ADDR_STALL_COUNT, 32'hffff, '1, "STALL_COUNT saturated, after a write");
    pulse_core_reset(RESET_CYCLES);
    ready_scripted = 1'b0;
    expect_stall_count("STALL_COUNT read first after a core reset in a stall");
    expect_counters("after a core reset in a stall");
  endtask

  // A core reset that falls up to six clk_reg cycles after the edge that samples a MAP_LOADED.
  task automatic run_map_loaded_cut();
    logic [31:0] data;
    bit          done;
    threshold_unsure = 1'b0;
    threshold_unsure_recent = 1'b0;
    configure("single");
    send_snapshots(0, 2);
    drain(2 * LATENCY_LIMIT + 2000, "snapshots before a MAP_LOADED cut by a core reset");
    for (int i = 0; i < 7; i++) begin
      automatic real offset = 0.1 + 0.95 * real'(i);
      automatic int  snap = i % snap_count;
      wait_idle("engine before a MAP_LOADED cut by a core reset");

      // MAP_LOADED cut by a core reset
      fork
        begin
          wait (!rst_core_n);
          #1;
          send_snapshots(snap, snap + 1);
        end
      join_none
      fork
        reg_transfer(1'b1, ADDR_COMMAND, CMD_MAP_LOADED, data, done);
        begin
          wait (reg_req);
          @(posedge clk_reg);
          #(REG_PERIOD_NS * offset);
          rst_core_n = 1'b0;
          #(period_ns * RESET_CYCLES);
          rst_core_n = 1'b1;
        end
      join
      expect_status(0, -1, 0, 0, $sformatf("STATUS after a MAP_LOADED with a core reset %0.2f clk_reg cycles after %s", offset,
                                           "the edge that sampled its request"));

      // no beat before a new MAP_LOADED
      wait_reset_done();
      wait_core(600);
      if (!stream_busy || in_snapshot)
        fail("snapshot accepted after a core reset cut MAP_LOADED");
      load_map(1'b1);
      map_loaded();
      drain(LATENCY_LIMIT + 2000, "snapshot offered across a MAP_LOADED cut by a core reset");
    end
    expect_counters("after MAP_LOADED cut by core resets");
  endtask

  task automatic run_reset_reg();
    logic [31:0] data;
    logic [15:0] old_value;
    logic [15:0] new_value;
    bit          done;
    bit          write_done;
    load_case("workload");
    load_map(1'b0);
    map_loaded();

    // register reset in each cycle of a map write, then an access as soon as it ends
    for (int d = 0; d < 32; d++) begin
      automatic int k = 192 + 2 * d;
      old_value = map_model[k];
      new_value = ~old_value;
      fork
        reg_transfer(1'b1, ADDR_MAP + 10'(k), {16'hffff, new_value}, data, write_done);
        begin
          wait (reg_req);
          repeat (d / 2) @(posedge clk_reg);
          #(REG_PERIOD_NS * (d % 2 == 0 ? 0.2 : 0.65));
          rst_reg_n = 1'b0;
          #(REG_PERIOD_NS * RESET_CYCLES);
          rst_reg_n = 1'b1;
        end
      join
      if (d % 4 == 0) begin
        // held from the release of the pin through the end of the reset
        reg_transfer(1'b0, ADDR_CTRL, '0, data, done);
      end else begin
        wait (reg_quiet == 1);
        reg_transfer(1'b0, d % 4 == 1 ? ADDR_CTRL : d % 4 == 2 ? ADDR_STATUS : ADDR_THRESHOLD, '0, data, done);
      end
      if (!done)
        fail("access after a register reset not completed");
      if (d % 4 < 2 && data != 32'h0)
        fail($sformatf("CTRL %08h after a register reset", data));
      if (d % 4 == 2 && !data[STATUS_MAP_VALID])
        fail("MAP_VALID lost in a register reset");
      if (d % 4 == 3 && data != THRESHOLD_RESET)
        fail($sformatf("THRESHOLD %08h after a register reset", data));
      reg_read(ADDR_MAP + 10'(k), data);
      if (data[15:0] != new_value && (write_done || data[15:0] != old_value))
        fail($sformatf("map entry %0d is %04h after a register reset in a write, old %04h, written %04h", k,
                       data[15:0], old_value, new_value));
      map_model[k] = data[15:0];
    end
    check_map("map after register resets in writes");
    expect_read(ADDR_THRESHOLD, THRESHOLD_RESET, '1, "THRESHOLD after register resets");

    // register reset alone in mid-traffic
    reg_write(ADDR_THRESHOLD, case_threshold);
    set_enable(1'b1);
    clear_counters();
    fork
      send_snapshots(0, 8);
    join_none
    wait_core(random_range(4000, 8000));
    note_reg_reset();
    pulse_reg_reset(RESET_CYCLES);
    wait (reg_quiet == 1);
    restore_threshold();
    expect_read(ADDR_CTRL, 32'h0, '1, "CTRL after a register reset");
    wait_records(20000, "accepted snapshots after a register reset");
    if (!stream_busy)
      fail("snapshots accepted after a register reset cleared ENABLE");
    expect_status(1, 0, 0, 0, "STATUS after a register reset");
    expect_counters("counters kept through a register reset");
    threshold_unsure_recent = 1'b0;
    set_enable(1'b1);
    drain(100000, "traffic after a register reset");
    check_map("map after a register reset in traffic");

    // register reset in a read of STALL_COUNT, then a read as soon as the reset ends
    hold_records(0);
    release_records("records after a stall");
    for (int d = 0; d < 8; d++) begin
      fork
        reg_transfer(1'b0, ADDR_STALL_COUNT, '0, data, done);
        begin
          wait (reg_req);
          repeat (d / 2) @(posedge clk_reg);
          #(REG_PERIOD_NS * (d % 2 == 0 ? 0.2 : 0.65));
          note_reg_reset();
          rst_reg_n = 1'b0;
          #(REG_PERIOD_NS * RESET_CYCLES);
          rst_reg_n = 1'b1;
        end
      join
      if (done && data != 32'(stall_count_at(core_cycle - 1)))
        fail($sformatf("STALL_COUNT %08h from a read completed across a register reset", data));
      if (d % 2 == 1)
        wait (reg_quiet == 1);
      expect_stall_count("STALL_COUNT read first after a register reset");
    end
    $display("%0d records checked, %0d weak records left open by the threshold change", records_checked, records_loose);
  endtask

  // Snapshots 3 and 8 of the targets case have no peak from 0x10001 to 0x3ffff, so their records
  // with the reset threshold are known exactly.
  task automatic run_reset_reg_map();
    logic [31:0] data;
    logic [31:0] status;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [23:0] tuser;
    bit          done;
    threshold_unsure = 1'b0;
    threshold_unsure_recent = 1'b0;
    configure("targets");
    if (snap_count < 9 || case_threshold >= THRESHOLD_RESET)
      fail("targets case must hold nine snapshots and a threshold below the reset value");

    // map access behind the scatter
    for (int i = 0; i < 6; i++) begin
      automatic bit write = i % 2 == 0;
      automatic int k = random_range(SNAPSHOT_BEATS, 255);
      automatic int snap = i % 2 == 0 ? 3 : 8;
      write_map_entry(k, 16'(random32()));
      old_value = map_model[k];
      new_value = ~old_value;
      reg_write(ADDR_THRESHOLD, 32'h8000);
      set_enable(1'b1);
      wait_idle("engine before a snapshot with a cut map access");
      reset_threshold_scan = 1'b1;
      send_snapshots(snap, snap + 1);
      reset_threshold_scan = 1'b0;
      wait_core(5);
      fork
        reg_transfer(write, ADDR_MAP + 10'(k), {16'(random32()), new_value}, data, done);
        begin
          wait (reg_req);
          repeat (6 + i) @(posedge clk_reg);
          #(REG_PERIOD_NS * (0.3 - 0.05 * real'(i)));
          rst_reg_n = 1'b0;
          #(REG_PERIOD_NS * RESET_CYCLES);
          rst_reg_n = 1'b1;
        end
      join
      if (done)
        fail("map access acknowledged before the register reset that was to cut it");

      // ENABLE 0 before the scatter ends
      enable_generation++;
      wait (reg_quiet == 0);
      repeat (CONFIG_CYCLES) @(posedge clk_reg);
      forbid_enable = 1'b1;
      if (s_axis_tready)
        fail($sformatf("s_axis_tready is 1 %0d clk_reg cycles after a register reset that cut a map %s", CONFIG_CYCLES,
                       write ? "write" : "read"));
      fork
        send_snapshots(5, 6);
      join_none
      wait_core(400);
      stream_abort = 1'b1;
      wait (!stream_busy);
      drain(LATENCY_LIMIT + 2000, "snapshot scanned with the reset threshold");
      wait_idle("engine after a snapshot scanned with the reset threshold");

      // entry old or as written
      reg_read(ADDR_MAP + 10'(k), data);
      if (data[15:0] != old_value && !(write && data[15:0] == new_value))
        fail($sformatf("map entry %0d is %04h after a register reset cut its %s, old %04h, written %04h", k, data[15:0],
                       write ? "write" : "read", old_value, new_value));
      map_model[k] = data[15:0];
    end

    // map write behind a pending BIST run
    reg_write(ADDR_THRESHOLD, case_threshold);
    set_enable(1'b1);
    wait_idle("engine before the held snapshots");
    ready_script.delete();
    ready_level = 1'b0;
    ready_scripted = 1'b1;
    send_snapshots(0, 1);
    reset_threshold_scan = 1'b1;
    send_snapshots(3, 4);
    send_snapshots(8, 9);
    tuser = beat_mem[snap_first[3]][55:32];
    send_as(3, 3, tuser ^ 24'h5a5a5a);
    reset_threshold_scan = 1'b0;
    wait_core(3000);
    if (s_axis_tready || !m_det_valid)
      fail("record queue and snapshot buffers not full with m_det_ready held at 0");
    start_bist();
    new_value = 16'(random32());
    fork
      reg_transfer(1'b1, ADDR_MAP + 10'd7, {16'(random32()), new_value}, data, done);
      begin
        wait (reg_req);
        repeat (8) @(posedge clk_reg);
        #(REG_PERIOD_NS * 0.4);
        rst_reg_n = 1'b0;
        #(REG_PERIOD_NS * RESET_CYCLES);
        rst_reg_n = 1'b1;
      end
    join
    if (done)
      fail("map write acknowledged while a BIST run was pending");
    enable_generation++;
    wait (reg_quiet == 0);
    core_ack_limit = CONFIG_ACK_EDGES;
    read_status(status);
    core_ack_limit = 0;
    forbid_enable = 1'b1;
    if (!status[STATUS_BIST_RUNNING] || !status[STATUS_BUSY])
      fail($sformatf("STATUS %08h after a register reset with a BIST run pending", status));
    if (m_det_ready || !m_det_valid)
      fail("m_det stall broke off before STATUS was read");

    // held snapshots, then the BIST run
    ready_from(core_cycle + 1, 1'b1);
    drain(4 * LATENCY_LIMIT, "snapshots held behind a pending BIST run");
    ready_scripted = 1'b0;
    wait_bist_done(20000);
    expect_status(0, 0, 0, 1, "after the BIST run behind a register reset");
    expect_counters("after register resets that cut map accesses");
  endtask

  bit activity_busy = 1'b0;

  task automatic random_register_activity(input longint until_cycle);
    logic [31:0] data;
    bit          done;
    activity_busy = 1'b1;
    while (core_cycle < until_cycle) begin
      automatic int choice = random_range(0, 3);
      automatic int k = random_range(192, 255);
      case (choice)
        0: reg_transfer(1'b0, ADDR_STATUS, '0, data, done);
        1: reg_transfer(1'b0, 10'(random_range(5, 8)), '0, data, done);
        2: reg_transfer(1'b0, ADDR_MAP + 10'(k), '0, data, done);
        default: reg_transfer(1'b1, ADDR_THRESHOLD, case_threshold, data, done);
      endcase
    end
    activity_busy = 1'b0;
  endtask

  task automatic apply_resets(input int scenario, output bit core_hit, output bit reg_hit);
    core_hit = scenario != 1;
    reg_hit = scenario != 0;
    if (reg_hit)
      note_reg_reset();
    case (scenario)
      0: pulse_core_reset(RESET_CYCLES);
      1: pulse_reg_reset(RESET_CYCLES);
      2: fork
           pulse_core_reset(RESET_CYCLES);
           pulse_reg_reset(RESET_CYCLES);
         join
      3: fork
           pulse_core_reset(RESET_CYCLES);
           begin
             #(real'(random_range(0, 30)));
             pulse_reg_reset(RESET_CYCLES);
           end
         join
      default: fork
           pulse_reg_reset(RESET_CYCLES);
           begin
             #(real'(random_range(0, 60)));
             pulse_core_reset(RESET_CYCLES);
           end
         join
    endcase
    $display("resets: scenario %0d at clk_core cycle %0d", scenario, core_cycle);
  endtask

  task automatic recover(input bit core_hit, input bit reg_hit);
    wait_reset_done();
    if (reg_hit) begin
      expect_read(ADDR_CTRL, 32'h0, '1, "CTRL after a register reset");
      expect_read(ADDR_THRESHOLD, THRESHOLD_RESET, '1, "THRESHOLD after a register reset");
      restore_threshold();
    end
    if (core_hit) begin
      expect_status(0, 0, 0, 0, "STATUS after a core reset");
      load_map(1'b1);
      map_loaded();
    end else begin
      expect_read(ADDR_STATUS, 32'h1, 32'h1, "MAP_VALID after a register reset alone");
    end
  endtask

  task automatic run_reset_both();
    bit core_hit;
    bit reg_hit;
    logic [31:0] data;
    bit done;
    configure("workload");
    gap_percent = 5;
    gap_max = 20;
    ready_percent = 70;
    ready_stall_percent = 2;

    // from a random state of traffic and register activity
    for (int iteration = 0; iteration < 5; iteration++) begin
      automatic int scenario = iteration == 0 ? 2 : random_range(0, 4);
      automatic int first = random_range(0, snap_count - 4);
      automatic longint at = core_cycle + random_range(500, 7000);
      fork
        send_snapshots(first, first + 4);
        random_register_activity(at);
      join_none
      wait (core_cycle >= at);
      apply_resets(scenario, core_hit, reg_hit);
      wait (!activity_busy);
      recover(core_hit, reg_hit);
      if (reg_hit)
        set_enable(1'b1);
      wait (!stream_busy);
      threshold_unsure_recent = 1'b0;
      first = random_range(0, snap_count - 2);
      send_snapshots(first, first + 2);
      drain(200000, $sformatf("recovery from reset scenario %0d", scenario));
      expect_counters("counters after recovery");
    end

    // resets in each cycle of a transfer between the clocks
    ready_stall_percent = 0;
    for (int d = 0; d < 15; d++) begin
      automatic int scenario = d % 5;
      fork
        reg_transfer(1'b1, ADDR_MAP + 10'(random_range(192, 255)), random32(), data, done);
        begin
          wait (reg_req);
          repeat (d) @(posedge clk_reg);
          apply_resets(scenario, core_hit, reg_hit);
        end
      join
      for (int k = 192; k < 256; k++)
        map_known[k] = 1'b0;
      wait_reset_done();
      if (reg_hit) begin
        restore_threshold();
        set_enable(1'b1);
      end
      if (core_hit)
        map_loaded();
    end
    wait_reset_done();
    for (int k = 0; k < 256; k++)
      map_known[k] = 1'b0;
    load_map(1'b1);
    map_loaded();
    threshold_unsure_recent = 1'b0;
    send_snapshots(0, 3);
    drain(100000, "traffic after resets in transfers");
  endtask

  // TESTS APART
  // These tests run in a process of their own, to keep the main process from growing. Verilator
  // builds each process as one function, whose build time grows much faster than its length.
  string apart_name = "";
  bit    apart_start = 1'b0;
  bit    apart_done = 1'b0;

  initial begin
    wait (apart_start);
    case (apart_name)
      "reset_reg_map":  run_reset_reg_map();
      "map_loaded_cut": run_map_loaded_cut();
      "scan_random":    run_scan_random();
      default:          fail($sformatf("unknown test %s", apart_name));
    endcase
    apart_done = 1'b1;
  end

  task automatic run_apart(input string name);
    apart_name = name;
    apart_start = 1'b1;
    wait (apart_done);
  endtask

  // MAIN
  initial begin
    realtime limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (rng == 0)
      rng = 1;
    for (int k = 0; k < 256; k++) begin
      map_model[k] = '0;
      map_known[k] = 1'b0;
    end
    limit_ns = 4.0e6;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
      end
    join_none
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    start_up();
    case (test_name)
      "workload":     run_workload();
      "targets":      run_case("targets");
      "peaks": begin
        run_case("ties");
        run_case("max_peaks");
        run_case("threshold_lo");
        run_case("threshold_hi");
      end
      "flow_control": run_flow_control();
      "framing":      run_framing();
      "registers":    run_registers();
      "bist":         run_bist();
      "single": begin
        run_single();
        run_map_change();
        run_test_mode_input();
        run_apart("scan_random");
      end
      "map_edge":     run_case("map_edge");
      "reset_core": begin
        run_reset_core();
        run_apart("map_loaded_cut");
      end
      "reset_reg": begin
        run_reset_reg();
        run_apart("reset_reg_map");
      end
      "reset_both":   run_reset_both();
      "reset_reg_map", "map_loaded_cut", "scan_random": run_apart(test_name);
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(5000);
    if (expect_q.size() != 0 && !queue_settled())
      fail($sformatf("%0d expected records never came", expect_q.size()));
    $display("test %s: %0d records checked, %0d snapshots accepted, %0d core resets, %0d register resets",
             test_name, records_checked, accepted_count, core_resets, reg_resets);
    $display("BENCH PASS");
    $finish;
  end

endmodule
