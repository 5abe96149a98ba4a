// Peak scan: power in bin order, 3x3 local maxima above the threshold, clear after read.
module ase_peak #(
  parameter int CREDITS = 8               // record slots between this unit and the output
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,      // turns the functional assertions off
  input  logic        scan_en,

  input  logic        start,
  input  logic        grid_in,
  input  logic [23:0] tuser_in,
  input  logic [31:0] threshold_in,
  output logic        done,
  output logic        busy,
  output logic        grid,

  // GRID ACCESS
  output logic        read_en,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,        // three cycles after read_en
  output logic        clear_en,
  output logic [9:0]  clear_address,

  // CANDIDATES
  output logic        candidate_valid,
  output logic [5:0]  candidate_az,
  output logic [3:0]  candidate_el,
  output logic [31:0] power_centre,
  output logic [31:0] power_left,       // az - 1
  output logic [31:0] power_right,      // az + 1
  output logic [31:0] power_down,       // el - 1
  output logic [31:0] power_up,         // el + 1
  output logic [23:0] tuser,
  input  logic        record_popped
);

  localparam int FIFO_DEPTH = 8;

  logic [31:0] threshold;
  logic        reading;
  logic [5:0]  read_column;
  logic [3:0]  read_el;
  logic [3:0]  occupancy;               // reads issued and not yet used by the window
  logic        issue;
  logic        step;
  logic        step_reads;

  // READ ISSUE
  // Bin (el, az) sits at grid address {bitrev4(el), bitrev6(az)}. A read
  // spends eight cycles between issue and use, so the slot freed by the window
  // in this cycle is reissued at once to keep one read per cycle.
  assign issue = reading && ((occupancy < 4'(FIFO_DEPTH)) || step_reads);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_column <= 6'd0;
      read_el <= 4'd0;
      read_en <= 1'b0;
      clear_en <= 1'b0;
      occupancy <= 4'd0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        read_column <= 6'd0;
        read_el <= 4'd0;
      end else if (issue) begin
        read_el <= read_el + 4'd1;
        if (read_el == 4'd15) begin
          read_column <= read_column + 6'd1;
          if (read_column == 6'd63) begin
            reading <= 1'b0;
          end
        end
      end
      read_en <= issue;
      clear_en <= read_en;
      occupancy <= occupancy + 4'(issue) - 4'(step_reads);
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {read_el[0], read_el[1], read_el[2], read_el[3],
                     read_column[0], read_column[1], read_column[2], read_column[3], read_column[4], read_column[5]};
    clear_address <= read_address;
  end

  // POWER
  // The squares are built from one row per bit, sign-extended to 34 bits, and
  // a carry-save tree reduces the 33 rows to four. Each inverted sign row needs
  // a +1, which sits in the last row.
  localparam int ROWS = 33;

  typedef logic [ROWS-1:0][33:0] rows_t;

  function automatic logic [15:0][33:0] square_rows(input logic signed [15:0] value);
    for (int i = 0; i < 16; i++) begin
      logic [33:0] term;
      term = value[i] ? (34'(value) << i) : 34'd0;
      square_rows[i] = (i == 15) ? ~term : term;
    end
  endfunction

  function automatic logic [3:0][33:0] compress(input rows_t rows_in);
    rows_t rows;
    rows_t reduced;
    int    count;
    int    next;
    rows = rows_in;
    count = ROWS;
    for (int level = 0; level < 8; level++) begin
      if (count > 4) begin
        reduced = '0;
        next = 0;
        for (int first = 0; first + 2 < ROWS; first += 3) begin
          if (first + 2 < count) begin
            reduced[next] = rows[first] ^ rows[first+1] ^ rows[first+2];
            reduced[next+1] = ((rows[first] & rows[first+1]) | (rows[first] & rows[first+2]) | (rows[first+1] & rows[first+2])) << 1;
            next += 2;
          end
        end
        for (int rest = 0; rest < ROWS; rest++) begin
          if ((rest >= count - count % 3) && (rest < count)) begin
            reduced[next] = rows[rest];
            next += 1;
          end
        end
        rows = reduced;
        count = next;
      end
    end
    compress = rows[3:0];
  endfunction

  logic               word_valid;
  logic signed [15:0] word_re;
  logic signed [15:0] word_im;
  logic               partial_valid;
  logic [3:0][33:0]   partial;
  logic [2:0]         return_pipe;
  logic               sum_valid;
  logic [31:0]        first_sum;
  logic [31:0]        first_carry;
  logic [31:0]        final_sum;
  logic [31:0]        final_carry;
  logic [16:0]        low_total;
  logic [15:0]        power_low;
  logic               power_low_carry;
  logic [15:0]        high_sum;
  logic [15:0]        high_carry;
  logic [31:0]        power_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_pipe <= 3'b000;
      word_valid <= 1'b0;
      partial_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      return_pipe <= {return_pipe[1:0], read_en};
      word_valid <= return_pipe[2];
      partial_valid <= word_valid;
      sum_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_re <= read_data[15:0];
    word_im <= read_data[31:16];
    partial <= compress({34'd2, square_rows(word_im), square_rows(word_re)});
  end

  // FINAL ADDITION
  // Only bits [31:0] are kept, so the rows are cut to 32 bits. The four rows
  // are reduced to two and the low half added in one stage, and the high half
  // takes the registered carry in the next.
  assign first_sum = partial[0][31:0] ^ partial[1][31:0] ^ partial[2][31:0];
  assign first_carry = ((partial[0][31:0] & partial[1][31:0]) | (partial[0][31:0] & partial[2][31:0]) | (partial[1][31:0] & partial[2][31:0])) << 1;
  assign final_sum = first_sum ^ first_carry ^ partial[3][31:0];
  assign final_carry = ((first_sum & first_carry) | (first_sum & partial[3][31:0]) | (first_carry & partial[3][31:0])) << 1;
  assign low_total = {1'b0, final_sum[15:0]} + {1'b0, final_carry[15:0]};

  always_ff @(posedge clk) begin
    power_low <= low_total[15:0];
    power_low_carry <= low_total[16];
    high_sum <= final_sum[31:16];
    high_carry <= final_carry[31:16];
  end

  assign power_sum = {high_sum + high_carry + 16'(power_low_carry), power_low};

  // POWER FIFO
  logic [FIFO_DEPTH-1:0][31:0] fifo;
  logic [3:0]                  fifo_write;
  logic [3:0]                  fifo_read;
  logic                        fifo_empty;
  logic [31:0]                 incoming;

  assign fifo_empty = (fifo_write == fifo_read);
  assign incoming = fifo[fifo_read[2:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 4'd0;
      fifo_read <= 4'd0;
    end else begin
      if (sum_valid) begin
        fifo_write <= fifo_write + 4'd1;
      end
      if (step_reads) begin
        fifo_read <= fifo_read + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      fifo[fifo_write[2:0]] <= power_sum;
    end
  end

  // WINDOW CONTROL
  // Column c of the scan reads column c and decides column c - 2. Columns 0
  // and 1 are kept to the end, where passes 64 to 66 decide columns 62, 63 and 0.
  logic       scanning;
  logic [6:0] column;
  logic [3:0] el;
  logic [1:0] ring;                     // column mod 3
  logic       decide;
  logic       credit_ok;
  logic [3:0] credits;
  logic       finishing;
  logic       tap_valid;
  logic       decision_valid;
  logic       decision_peak;

  assign decide = (column >= 7'd3);
  assign credit_ok = (credits > 4'(tap_valid) + 4'(decision_valid));
  assign step = scanning && ((column >= 7'd64) || !fifo_empty) && (!decide || credit_ok);
  assign step_reads = step && (column < 7'd64);
  assign busy = reading || scanning || finishing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      column <= 7'd0;
      el <= 4'd0;
      ring <= 2'd0;
      finishing <= 1'b0;
      done <= 1'b0;
      credits <= 4'(CREDITS);
      grid <= 1'b0;
    end else begin
      done <= 1'b0;
      finishing <= 1'b0;
      if (finishing) begin
        done <= 1'b1;
      end
      if (start) begin
        scanning <= 1'b1;
        column <= 7'd0;
        el <= 4'd0;
        ring <= 2'd0;
        grid <= grid_in;
      end else if (step) begin
        el <= el + 4'd1;
        if (el == 4'd15) begin
          column <= column + 7'd1;
          ring <= (ring == 2'd2) ? 2'd0 : ring + 2'd1;
          if (column == 7'd66) begin
            scanning <= 1'b0;
            finishing <= 1'b1;
          end
        end
      end
      credits <= credits - 4'(decision_valid && decision_peak) + 4'(record_popped);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      threshold <= threshold_in;
      tuser <= tuser_in;
    end
  end

  // WINDOW COLUMNS
  // Every column register turns once per pass, so position 0 holds el and
  // positions 15 and 1 hold el - 1 and el + 1. The column being read enters
  // the register of column c - 3 at its tail.
  logic [2:0][15:0][31:0] ring_column;
  logic [15:0][31:0]      held_first;     // column 0
  logic [15:0][31:0]      held_second;    // column 1
  logic [2:0]             ring_clk;
  logic                   first_clk;
  logic                   second_clk;
  logic                   first_enable;
  logic                   second_enable;

  assign first_enable = step && ((column == 7'd0) || (column == 7'd65) || (column == 7'd66));
  assign second_enable = step && ((column == 7'd1) || (column == 7'd66));

  for (genvar i = 0; i < 3; i++) begin : g_ring
    ase_clock_gate u_gate (
      .clk         (clk),
      .enable      (step),
      .test_enable (scan_en),
      .gated_clk   (ring_clk[i])
    );

    always_ff @(posedge ring_clk[i]) begin
      ring_column[i] <= {((ring == 2'(i)) && (column < 7'd64)) ? incoming : ring_column[i][0], ring_column[i][15:1]};
    end
  end

  ase_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  ase_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    held_first <= {(column == 7'd0) ? incoming : held_first[0], held_first[15:1]};
  end

  always_ff @(posedge second_clk) begin
    held_second <= {(column == 7'd1) ? incoming : held_second[0], held_second[15:1]};
  end

  // TAPS
  logic [15:0][31:0] column_left;
  logic [15:0][31:0] column_centre;
  logic [15:0][31:0] column_right;
  logic [1:0]        ring_centre;
  logic [1:0]        ring_right;
  logic [31:0]       left_previous;         // left column, el - 1
  logic [31:0]       left_first;            // left column, el 0
  logic [31:0]       tap_left_down;
  logic [31:0]       tap_left;
  logic [31:0]       tap_left_up;

  assign ring_centre = (ring == 2'd2) ? 2'd0 : ring + 2'd1;
  assign ring_right = (ring == 2'd0) ? 2'd2 : ring - 2'd1;

  always_comb begin
    column_left = ring_column[ring];
    column_centre = (column == 7'd66) ? held_first : ring_column[ring_centre];
    if (column == 7'd65) begin
      column_right = held_first;
    end else if (column == 7'd66) begin
      column_right = held_second;
    end else begin
      column_right = ring_column[ring_right];
    end
  end

  // The left column is overwritten from its tail while it is used, so its
  // el - 1 and el 0 words are kept aside.
  always_ff @(posedge clk) begin
    if (step) begin
      left_previous <= column_left[0];
      if (el == 4'd0) begin
        left_first <= column_left[0];
      end
    end
  end

  assign tap_left_down = (el == 4'd0) ? column_left[15] : left_previous;
  assign tap_left = column_left[0];
  assign tap_left_up = (el == 4'd15) ? left_first : column_left[1];

  // DECISION
  // The taps are registered at the step and compared in the next cycle, so the
  // column selects and the 32-bit compares sit in different stages.
  logic [31:0] tap_centre;
  logic [31:0] tap_down;
  logic [31:0] tap_up;
  logic [31:0] tap_left_low;
  logic [31:0] tap_left_mid;
  logic [31:0] tap_left_high;
  logic [31:0] tap_right_low;
  logic [31:0] tap_right_mid;
  logic [31:0] tap_right_high;
  logic [5:0]  tap_az;
  logic [3:0]  tap_el;
  logic [8:0]  flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      tap_valid <= step && decide;
      decision_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      tap_centre <= column_centre[0];
      tap_down <= column_centre[15];
      tap_up <= column_centre[1];
      tap_left_low <= tap_left_down;
      tap_left_mid <= tap_left;
      tap_left_high <= tap_left_up;
      tap_right_low <= column_right[15];
      tap_right_mid <= column_right[0];
      tap_right_high <= column_right[1];
      tap_az <= 6'(column - 7'd2);
      tap_el <= el;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      flags[0] <= tap_centre > threshold;
      flags[1] <= tap_centre > tap_left_low;
      flags[2] <= tap_centre > tap_left_mid;
      flags[3] <= tap_centre > tap_left_high;
      flags[4] <= tap_centre > tap_down;
      flags[5] <= tap_centre >= tap_right_low;
      flags[6] <= tap_centre >= tap_right_mid;
      flags[7] <= tap_centre >= tap_right_high;
      flags[8] <= tap_centre >= tap_up;
      power_centre <= tap_centre;
      power_left <= tap_left_mid;
      power_right <= tap_right_mid;
      power_down <= tap_down;
      power_up <= tap_up;
      candidate_az <= tap_az;
      candidate_el <= tap_el;
    end
  end

  assign decision_peak = &flags;
  assign candidate_valid = decision_valid && decision_peak;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (!(start && busy)) else $error("peak scan started while busy");
      assert (credits <= 4'(CREDITS)) else $error("record credits above the queue depth");
      assert (!(sum_valid && (fifo_write - fifo_read == 4'(FIFO_DEPTH)))) else $error("power FIFO overflow");
    end
  end

endmodule
