// Ping-pong control of the snapshot buffers and grids, zero fill, BIST start and counters.
module ase_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,      // turns the functional assertions off

  // CONFIGURATION AND COMMANDS
  input  logic        cfg_enable,
  input  logic [31:0] cfg_threshold,
  input  logic        cmd_map_loaded,
  input  logic        cmd_clear_counters,
  input  logic        cmd_bist_start,
  input  logic        map_busy,       // a register-port map access is open

  // RECEIVER
  output logic        rx_allow,
  output logic        rx_buffer,
  input  logic        rx_active,
  input  logic        rx_good,
  input  logic        rx_error,
  input  logic [23:0] rx_tuser,

  // SCATTER
  output logic        scatter_start,
  output logic        scatter_buffer,
  output logic        scatter_grid,
  input  logic        scatter_done,

  // FFT
  output logic        fft_start,
  output logic        fft_grid,
  input  logic        fft_done,

  // PEAK SCAN
  output logic        peak_start,
  output logic        peak_grid,
  output logic [23:0] peak_tuser,
  output logic [31:0] peak_threshold,
  input  logic        peak_done,

  // ZERO FILL
  output logic        zero_valid,
  output logic        zero_grid,
  output logic [7:0]  zero_word,

  // BIST
  output logic        bist_go,        // pulse: engine idle, march may run
  input  logic        bist_finished,  // pulse: march over, BIST ports released
  output logic        bist_busy,

  // STATUS AND COUNTERS
  input  logic        record_taken,
  output logic        map_valid,
  output logic        busy,
  output logic        bist_done,
  output logic [15:0] snapshot_count,
  output logic [15:0] frame_error_count,
  output logic [15:0] detection_count
);

  typedef enum logic [2:0] {
    GRID_EMPTY,
    GRID_SCATTER,
    GRID_LOADED,
    GRID_FFT,
    GRID_SPECTRUM,
    GRID_SCAN
  } grid_state_t;

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_PENDING,
    BIST_RUN,
    BIST_FILL
  } bist_state_t;

  // SNAPSHOT BUFFER STATE
  logic [1:0]  buffer_claimed;    // beat 0 taken, result not yet known
  logic [1:0]  buffer_full;       // good snapshot waiting for or under scatter
  logic        claim_first;       // older of two claims
  logic        full_first;        // older of two full buffers
  logic [23:0] buffer_tuser [2];
  logic        track_buffer;      // rx_buffer as sampled with beat 0
  logic        rx_active_q;

  logic [1:0]  claimed_next;
  logic [1:0]  full_next;
  logic        claim_first_next;
  logic        full_first_next;
  logic        claim_new;
  logic        result_valid;
  logic        result_buffer;
  logic [1:0]  buffer_busy;
  logic [1:0]  buffer_waiting;
  logic        waiting_any;
  logic        waiting_buffer;

  // GRID STATE
  grid_state_t grid_state [2];
  logic [23:0] grid_tuser [2];
  logic [1:0]  grid_empty;
  logic [1:0]  grid_loaded;
  logic [1:0]  grid_spectrum;
  logic        scatter_unit_busy;
  logic        fft_unit_busy;
  logic        peak_unit_busy;
  logic        grid_select_empty;
  logic        grid_select_loaded;
  logic        grid_select_spectrum;

  // ZERO FILL AND BIST
  bist_state_t bist_state;
  logic [8:0]  fill_count;
  logic        fill_active;
  logic        fill_last;
  logic        engine_quiet;
  logic [1:0]  quiet_count;

  // RECEIVER
  // The claim of a buffer is registered one cycle after beat 0, so while a snapshot is
  // being received the permission and the buffer already refer to the snapshot after it.
  assign claim_new = rx_active && !rx_active_q;
  assign buffer_busy = buffer_claimed | buffer_full;

  always_comb begin
    logic target;
    target = rx_active ? !track_buffer : rx_buffer;
    rx_allow = cfg_enable && map_valid && (bist_state == BIST_IDLE) && !fill_active && !buffer_busy[target];
  end

  always_comb begin
    claimed_next = buffer_claimed;
    full_next = buffer_full;
    claim_first_next = claim_first;
    full_first_next = full_first;
    result_valid = 1'b0;
    result_buffer = 1'b0;

    if (claim_new) begin
      claimed_next[track_buffer] = 1'b1;
      if (buffer_claimed == 2'b00) begin
        claim_first_next = track_buffer;
      end
    end

    if (rx_good || rx_error) begin
      if (buffer_claimed == 2'b11) begin
        result_valid = 1'b1;
        result_buffer = claim_first;
      end else if (buffer_claimed != 2'b00) begin
        result_valid = 1'b1;
        result_buffer = buffer_claimed[1];
      end else if (claim_new) begin
        result_valid = 1'b1;
        result_buffer = track_buffer;
      end
    end

    if (result_valid) begin
      claimed_next[result_buffer] = 1'b0;
      claim_first_next = !result_buffer;
      if (rx_good) begin
        full_next[result_buffer] = 1'b1;
        if (!buffer_full[!result_buffer]) begin
          full_first_next = result_buffer;
        end
      end
    end

    if (scatter_done) begin
      full_next[scatter_buffer] = 1'b0;
      full_first_next = !scatter_buffer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_active_q <= 1'b0;
      track_buffer <= 1'b0;
      rx_buffer <= 1'b0;
      buffer_claimed <= 2'b00;
      buffer_full <= 2'b00;
      claim_first <= 1'b0;
      full_first <= 1'b0;
    end else begin
      rx_active_q <= rx_active;
      if (!rx_active) begin
        track_buffer <= rx_buffer;
      end

      // rx_buffer moves only off a busy buffer, never at a beat 0 into a free one
      if (rx_active) begin
        rx_buffer <= !track_buffer;
      end else if (buffer_busy[rx_buffer] && !buffer_busy[!rx_buffer]) begin
        rx_buffer <= !rx_buffer;
      end

      buffer_claimed <= claimed_next;
      buffer_full <= full_next;
      claim_first <= claim_first_next;
      full_first <= full_first_next;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && rx_good) begin
      buffer_tuser[result_buffer] <= rx_tuser;
    end
  end

  // SCHEDULE
  assign buffer_waiting[0] = buffer_full[0] && !(scatter_unit_busy && !scatter_buffer);
  assign buffer_waiting[1] = buffer_full[1] && !(scatter_unit_busy && scatter_buffer);
  assign waiting_any = |buffer_waiting;
  assign waiting_buffer = (buffer_waiting == 2'b11) ? full_first : buffer_waiting[1];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      grid_empty[g] = (grid_state[g] == GRID_EMPTY);
      grid_loaded[g] = (grid_state[g] == GRID_LOADED);
      grid_spectrum[g] = (grid_state[g] == GRID_SPECTRUM);
    end
  end

  assign scatter_unit_busy = (grid_state[0] == GRID_SCATTER) || (grid_state[1] == GRID_SCATTER);
  assign fft_unit_busy = (grid_state[0] == GRID_FFT) || (grid_state[1] == GRID_FFT);
  assign peak_unit_busy = (grid_state[0] == GRID_SCAN) || (grid_state[1] == GRID_SCAN);
  assign grid_select_empty = !grid_empty[0];
  assign grid_select_loaded = !grid_loaded[0];
  assign grid_select_spectrum = !grid_spectrum[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_state[0] <= GRID_EMPTY;
      grid_state[1] <= GRID_EMPTY;
      scatter_start <= 1'b0;
      scatter_buffer <= 1'b0;
      scatter_grid <= 1'b0;
      fft_start <= 1'b0;
      fft_grid <= 1'b0;
      peak_start <= 1'b0;
      peak_grid <= 1'b0;
    end else begin
      scatter_start <= 1'b0;
      fft_start <= 1'b0;
      peak_start <= 1'b0;

      // results of the units
      if (scatter_done) begin
        grid_state[scatter_grid] <= GRID_LOADED;
      end
      if (fft_done) begin
        grid_state[fft_grid] <= GRID_SPECTRUM;
      end
      if (peak_done) begin
        grid_state[peak_grid] <= GRID_EMPTY;
      end

      // scatter onto a free grid when a full buffer waits
      if (!scatter_unit_busy && waiting_any && (grid_empty != 2'b00) && !fill_active) begin
        scatter_start <= 1'b1;
        scatter_buffer <= waiting_buffer;
        scatter_grid <= grid_select_empty;
        grid_state[grid_select_empty] <= GRID_SCATTER;
      end

      // FFT once the last scatter write has landed
      if (!fft_unit_busy && (grid_loaded != 2'b00)) begin
        fft_start <= 1'b1;
        fft_grid <= grid_select_loaded;
        grid_state[grid_select_loaded] <= GRID_FFT;
      end

      // scan as soon as the peak unit is free
      if (!peak_unit_busy && (grid_spectrum != 2'b00)) begin
        peak_start <= 1'b1;
        peak_grid <= grid_select_spectrum;
        grid_state[grid_select_spectrum] <= GRID_SCAN;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!scatter_unit_busy && waiting_any && (grid_empty != 2'b00) && !fill_active) begin
      grid_tuser[grid_select_empty] <= buffer_tuser[waiting_buffer];
    end
    if (!peak_unit_busy && (grid_spectrum != 2'b00)) begin
      peak_tuser <= grid_tuser[grid_select_spectrum];
    end
  end

  assign peak_threshold = cfg_threshold;

  // ZERO FILL
  // Both grids are cleared one after the other, after every core reset and every BIST run.
  assign fill_last = (fill_count == 9'd511);
  assign zero_valid = fill_active;
  assign zero_grid = fill_count[8];
  assign zero_word = fill_count[7:0];

  // BIST START
  assign engine_quiet = !rx_active && !rx_active_q && !rx_good && !rx_error
                        && (buffer_busy == 2'b00) && (grid_empty == 2'b11)
                        && !fill_active && !map_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b1;
      fill_count <= 9'd0;
      bist_state <= BIST_IDLE;
      quiet_count <= 2'd0;
      bist_go <= 1'b0;
      bist_done <= 1'b0;
      map_valid <= 1'b0;
    end else begin
      bist_go <= 1'b0;

      if (fill_active) begin
        fill_count <= fill_count + 9'd1;
        if (fill_last) begin
          fill_active <= 1'b0;
        end
      end

      if ((bist_state == BIST_PENDING) && engine_quiet) begin
        if (quiet_count != 2'd3) begin
          quiet_count <= quiet_count + 2'd1;
        end
      end else begin
        quiet_count <= 2'd0;
      end

      if (cmd_map_loaded && ((bist_state == BIST_IDLE) || (bist_state == BIST_PENDING))) begin
        map_valid <= 1'b1;
      end

      case (bist_state)
        BIST_IDLE: begin
          if (cmd_bist_start) begin
            bist_state <= BIST_PENDING;
          end
        end
        BIST_PENDING: begin
          if (engine_quiet && (quiet_count == 2'd3)) begin
            bist_go <= 1'b1;
            map_valid <= 1'b0;
            bist_state <= BIST_RUN;
          end
        end
        BIST_RUN: begin
          if (bist_finished) begin
            fill_active <= 1'b1;
            fill_count <= 9'd0;
            bist_state <= BIST_FILL;
          end
        end
        default: begin
          if (fill_active && fill_last) begin
            bist_done <= 1'b1;
            bist_state <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  assign bist_busy = (bist_state != BIST_IDLE);

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= rx_active || (buffer_busy != 2'b00) || (grid_empty != 2'b11);
    end
  end

  // COUNTERS
  // The high byte steps on a registered flag that the low byte holds 0xFF, so
  // no carry runs through all 16 bits in one cycle.
  logic [2:0]       count_event;
  logic [2:0][15:0] count;
  logic [2:0]       low_full;

  assign count_event = {record_taken, rx_error, rx_good};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      low_full <= 3'b000;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (cmd_clear_counters) begin
          count[i] <= {15'd0, count_event[i]};
          low_full[i] <= 1'b0;
        end else begin
          count[i][7:0] <= count[i][7:0] + {7'd0, count_event[i]};
          count[i][15:8] <= count[i][15:8] + {7'd0, count_event[i] && low_full[i]};
          low_full[i] <= count_event[i] ? (count[i][7:0] == 8'hFE) : (count[i][7:0] == 8'hFF);
        end
      end
    end
  end

  assign snapshot_count = count[0];
  assign frame_error_count = count[1];
  assign detection_count = count[2];

  // ASSERTIONS
  property low_byte_flags;
    @(posedge clk) disable iff (!rst_n || test_mode)
      (low_full[0] == (count[0][7:0] == 8'hFF)) && (low_full[1] == (count[1][7:0] == 8'hFF)) && (low_full[2] == (count[2][7:0] == 8'hFF));
  endproperty
  assert property (low_byte_flags);

  property zero_fill_alone;
    @(posedge clk) disable iff (!rst_n || test_mode)
      zero_valid |-> (grid_state[zero_grid] == GRID_EMPTY);
  endproperty
  assert property (zero_fill_alone);

  // A grid reaches the FFT only from LOADED, which only scatter_done sets.
  property fft_after_scatter_done;
    @(posedge clk) disable iff (!rst_n || test_mode)
      fft_start |-> (grid_state[fft_grid] == GRID_FFT) && (fft_grid ? $past(grid_loaded[1]) : $past(grid_loaded[0]));
  endproperty
  assert property (fft_after_scatter_done);

  property distinct_grids;
    @(posedge clk) disable iff (!rst_n || test_mode)
      (grid_state[0] == grid_state[1]) |-> (grid_state[0] == GRID_EMPTY || grid_state[0] == GRID_LOADED || grid_state[0] == GRID_SPECTRUM);
  endproperty
  assert property (distinct_grids);

  property scatter_done_from_scatter;
    @(posedge clk) disable iff (!rst_n || test_mode)
      scatter_done |-> (grid_state[scatter_grid] == GRID_SCATTER);
  endproperty
  assert property (scatter_done_from_scatter);

  property fft_done_from_fft;
    @(posedge clk) disable iff (!rst_n || test_mode)
      fft_done |-> (grid_state[fft_grid] == GRID_FFT);
  endproperty
  assert property (fft_done_from_fft);

  property peak_done_from_scan;
    @(posedge clk) disable iff (!rst_n || test_mode)
      peak_done |-> (grid_state[peak_grid] == GRID_SCAN);
  endproperty
  assert property (peak_done_from_scan);

  property result_has_claim;
    @(posedge clk) disable iff (!rst_n || test_mode)
      rx_good |-> ((buffer_claimed != 2'b00) || claim_new);
  endproperty
  assert property (result_has_claim);

  property engine_idle_in_bist;
    @(posedge clk) disable iff (!rst_n || test_mode)
      (bist_state == BIST_RUN) |-> (!rx_active && (grid_empty == 2'b11) && (buffer_busy == 2'b00) && !map_busy);
  endproperty
  assert property (engine_idle_in_bist);

endmodule
