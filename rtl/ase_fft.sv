// In-place two-dimensional FFT on one grid, stage-major, with NUM_BUTTERFLIES butterflies.
module ase_fft #(
  parameter int NUM_BUTTERFLIES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,      // turns the functional assertions off

  input  logic             start,
  input  logic             grid_in,
  output logic             done,
  output logic             busy,
  output logic             grid,          // grid in use while busy

  // BANK REQUESTS, one per bank of the grid in use
  output logic [3:0]       read_en,
  output logic [3:0][7:0]  read_word,
  input  logic [3:0][31:0] read_data,
  output logic [3:0]       write_en,
  output logic [3:0][7:0]  write_word,
  output logic [3:0][31:0] write_data
);

  localparam int OPERANDS = 2 * NUM_BUTTERFLIES;
  localparam int COUNT_BITS = (NUM_BUTTERFLIES == 2) ? 8 : 9;
  localparam int PIPE = 9;                // tag positions from issue to write request
  localparam int SELECT_POS = 3;          // read select computed here, used at position 4
  localparam int RESULT_POS = 7;          // write select computed here, used at position 8

  typedef logic [COUNT_BITS-1:0] count_t;

  // ADDRESS FUNCTIONS
  function automatic logic [3:0] stage_bit(input logic [3:0] stage);
    case (stage)
      4'd0: stage_bit = 4'd5;
      4'd1: stage_bit = 4'd4;
      4'd2: stage_bit = 4'd3;
      4'd3: stage_bit = 4'd2;
      4'd4: stage_bit = 4'd1;
      4'd5: stage_bit = 4'd0;
      4'd6: stage_bit = 4'd9;
      4'd7: stage_bit = 4'd8;
      4'd8: stage_bit = 4'd7;
      default: stage_bit = 4'd6;
    endcase
  endfunction

  // Inserts a zero at bit position
  function automatic logic [9:0] insert_zero(input logic [9:0] value, input logic [3:0] position);
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (bit_index < int'(position)) begin
        insert_zero[bit_index] = value[bit_index];
      end else if (bit_index == int'(position)) begin
        insert_zero[bit_index] = 1'b0;
      end else begin
        insert_zero[bit_index] = value[bit_index-1];
      end
    end
  endfunction

  // Operand k of count n in a stage: pairs (0, 1) and (2, 3)
  function automatic logic [9:0] operand_address(input logic [3:0] stage, input count_t count, input int k);
    logic [3:0] b;
    logic [3:0] c;
    logic [9:0] base;
    b = stage_bit(stage);
    c = (b == 4'd0) ? 4'd1 : 4'd0;
    if (NUM_BUTTERFLIES == 2) begin
      if (b == 4'd0) begin
        base = insert_zero(insert_zero(10'(count), 4'd0), 4'd1);
      end else begin
        base = insert_zero(insert_zero(10'(count), 4'd0), b);
      end
    end else begin
      base = insert_zero(10'(count), b);
    end
    operand_address = base;
    if (k % 2 == 1) begin
      operand_address[b] = 1'b1;
    end
    if (k >= 2) begin
      operand_address[c] = 1'b1;
    end
  endfunction

  function automatic logic [1:0] bank_of(input logic [9:0] address);
    bank_of = {address[0], ^address};
  endfunction

  // Twiddle index of the pair whose lower address is given
  function automatic logic [4:0] twiddle_index(input logic [3:0] stage, input logic [9:0] address);
    logic [3:0] b;
    logic [5:0] low;
    logic [3:0] e;
    b = stage_bit(stage);
    if (stage < 4'd6) begin
      e = b;
      low = address[5:0];
    end else begin
      e = b - 4'd6;
      low = {2'b00, address[9:6]};
    end
    low = low & ((6'd1 << e) - 6'd1);
    twiddle_index = 5'(low << (4'd5 - e));
  endfunction

  // ISSUE COUNTER
  typedef enum logic [1:0] {IDLE, RUN, DRAIN_ROWS, DRAIN_END} state_t;

  state_t     state;
  logic [3:0] stage;
  count_t     count;
  logic       issue;
  logic [PIPE:1]      tag_valid;
  logic [PIPE:1][3:0] tag_stage;
  count_t [PIPE:1]    tag_count;
  logic       pipe_empty;

  assign issue = (state == RUN);
  assign pipe_empty = (tag_valid == '0);
  assign busy = (state != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      stage <= 4'd0;
      count <= '0;
      grid <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            stage <= 4'd0;
            count <= '0;
            grid <= grid_in;
          end
        end
        RUN: begin
          count <= count + 1'b1;
          if (count == '1) begin
            stage <= stage + 4'd1;
            if (stage == 4'd5) begin
              state <= DRAIN_ROWS;
            end else if (stage == 4'd9) begin
              state <= DRAIN_END;
            end
          end
        end
        // Rows finish writing before the columns read them.
        DRAIN_ROWS: begin
          if (pipe_empty) begin
            state <= RUN;
          end
        end
        default: begin
          if (pipe_empty) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // TAG PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[PIPE-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_stage <= {tag_stage[PIPE-1:1], stage};
    tag_count <= {tag_count[PIPE-1:1], count};
  end

  // READ REQUESTS
  logic [OPERANDS-1:0][9:0] issue_address;

  always_comb begin
    for (int k = 0; k < OPERANDS; k++) begin
      issue_address[k] = operand_address(stage, count, k);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 4'b0000;
    end else begin
      read_en <= 4'b0000;
      if (issue) begin
        for (int k = 0; k < OPERANDS; k++) begin
          read_en[bank_of(issue_address[k])] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < OPERANDS; k++) begin
      read_word[bank_of(issue_address[k])] <= issue_address[k][9:2];
    end
  end

  // OPERAND SELECT AND TWIDDLES
  logic [OPERANDS-1:0][1:0] operand_bank;
  logic [NUM_BUTTERFLIES-1:0][4:0] twiddle_select;
  logic                     scaled_select;

  always_ff @(posedge clk) begin
    for (int k = 0; k < OPERANDS; k++) begin
      operand_bank[k] <= bank_of(operand_address(tag_stage[SELECT_POS], tag_count[SELECT_POS], k));
    end
    for (int unit = 0; unit < NUM_BUTTERFLIES; unit++) begin
      twiddle_select[unit] <= twiddle_index(tag_stage[SELECT_POS], operand_address(tag_stage[SELECT_POS], tag_count[SELECT_POS], 2 * unit));
    end
    scaled_select <= (tag_stage[SELECT_POS] < 4'd8);
  end

  // BUTTERFLIES
  logic [OPERANDS-1:0][31:0] result;

  for (genvar unit = 0; unit < NUM_BUTTERFLIES; unit++) begin : g_unit
    logic [15:0] twiddle_real;
    logic [15:0] twiddle_imag;

    ase_twiddle_rom u_twiddle (
      .index     (twiddle_select[unit]),
      .real_part (twiddle_real),
      .imag_part (twiddle_imag)
    );

    ase_butterfly u_butterfly (
      .clk          (clk),
      .x_in         (read_data[operand_bank[2*unit]]),
      .y_in         (read_data[operand_bank[2*unit+1]]),
      .twiddle_real (twiddle_real),
      .twiddle_imag (twiddle_imag),
      .scaled       (scaled_select),
      .x_out        (result[2*unit]),
      .y_out        (result[2*unit+1])
    );
  end

  // WRITE REQUESTS
  logic [3:0][1:0] write_operand;
  logic [3:0]      write_active;

  always_ff @(posedge clk) begin
    write_active <= 4'b0000;
    write_operand <= '0;
    for (int k = 0; k < OPERANDS; k++) begin
      logic [9:0] address;
      address = operand_address(tag_stage[RESULT_POS], tag_count[RESULT_POS], k);
      write_active[bank_of(address)] <= 1'b1;
      write_operand[bank_of(address)] <= 2'(k);
      write_word[bank_of(address)] <= address[9:2];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_en[bank] = tag_valid[RESULT_POS+1] && write_active[bank];
      write_data[bank] = result[write_operand[bank][OPERANDS/2-1:0]];
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode && issue) begin
      for (int k = 0; k < OPERANDS; k++) begin
        for (int l = k + 1; l < OPERANDS; l++) begin
          assert (bank_of(issue_address[k]) != bank_of(issue_address[l]))
            else $error("operands %0d and %0d of one cycle in bank %0d", k, l, bank_of(issue_address[k]));
        end
      end
      // A read may not meet a write to its address that is still in flight.
      for (int position = 1; position <= PIPE; position++) begin
        if (tag_valid[position]) begin
          for (int k = 0; k < OPERANDS; k++) begin
            for (int l = 0; l < OPERANDS; l++) begin
              assert (issue_address[k] != operand_address(tag_stage[position], tag_count[position], l))
                else $error("read of address %0d while its write is in flight", issue_address[k]);
            end
          end
        end
      end
    end
  end

endmodule
