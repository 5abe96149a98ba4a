// March C- controller broadcasting to the BIST ports of all eleven macros.
module ase_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,      // turns the functional assertions off

  // CONTROL
  input  logic        go,
  output logic        finished,       // pulse: march over and bist_en low for eight cycles
  output logic [10:0] fail_macro,     // result of the last run

  // BROADCAST
  output logic        bist_en,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  output logic        bist_background,
  output logic        bist_clear,
  input  logic [10:0] bist_fail
);

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_SETUP,
    BIST_MARCH,
    BIST_GAP,
    BIST_DRAIN,
    BIST_SETTLE
  } march_state_t;

  march_state_t state;
  logic [2:0]   wait_count;
  logic [2:0]   element;        // 0 to 5: w0, r0w1, r1w0, down r0w1, down r1w0, r0
  logic [7:0]   address;
  logic         second_op;
  logic         element_down;
  logic         element_reads;
  logic         element_pairs;
  logic         read_background;
  logic         op_write;
  logic         op_background;
  logic         address_last;
  logic         op_last;
  logic         next_down;

  // ELEMENT TABLE
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_reads = (element != 3'd0);
  assign element_pairs = (element != 3'd0) && (element != 3'd5);
  assign read_background = (element == 3'd2) || (element == 3'd4);
  assign next_down = (element == 3'd2) || (element == 3'd3);

  assign op_write = second_op || !element_reads;
  assign op_background = second_op ? !read_background : read_background;
  assign address_last = element_down ? (address == 8'd0) : (address == 8'd255);
  assign op_last = second_op || !element_pairs;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      wait_count <= 3'd0;
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
      finished <= 1'b0;
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
      fail_macro <= 11'd0;
    end else begin
      finished <= 1'b0;
      bist_clear <= 1'b0;
      case (state)
        BIST_IDLE: begin
          if (go) begin
            bist_en <= 1'b1;
            bist_clear <= 1'b1;
            wait_count <= 3'd0;
            element <= 3'd0;
            address <= 8'd0;
            second_op <= 1'b0;
            state <= BIST_SETUP;
          end
        end
        BIST_SETUP: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd7) begin
            state <= BIST_MARCH;
          end
        end
        BIST_MARCH: begin
          if (!op_last) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!address_last) begin
              address <= element_down ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              wait_count <= 3'd0;
              state <= BIST_DRAIN;
            end else begin
              // one idle cycle between elements keeps a write and a read of one word apart
              element <= element + 3'd1;
              address <= next_down ? 8'd255 : 8'd0;
              state <= BIST_GAP;
            end
          end
        end
        BIST_GAP: begin
          state <= BIST_MARCH;
        end
        BIST_DRAIN: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd7) begin
            fail_macro <= bist_fail;
            bist_en <= 1'b0;
            state <= BIST_SETTLE;
          end
        end
        default: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd7) begin
            finished <= 1'b1;
            state <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  // BROADCAST REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= 8'd0;
      bist_background <= 1'b0;
    end else begin
      bist_write <= (state == BIST_MARCH) && op_write;
      bist_read <= (state == BIST_MARCH) && !op_write;
      bist_addr <= address;
      bist_background <= op_background;
    end
  end

  // ASSERTIONS
  property ops_inside_enable;
    @(posedge clk) disable iff (!rst_n || test_mode)
      (bist_write || bist_read) |-> (bist_en && $past(bist_en, 4));
  endproperty
  assert property (ops_inside_enable);

  property enable_held_after_ops;
    @(posedge clk) disable iff (!rst_n || test_mode)
      $past(bist_write || bist_read, 4) |-> bist_en;
  endproperty
  assert property (enable_held_after_ops);

endmodule
