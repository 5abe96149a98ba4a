// Stall counter of the detection port, read as STALL_COUNT.
module ase_stall_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        m_det_valid,
  input  logic        m_det_ready,
  input  logic        cmd_clear_counters,
  output logic [15:0] stall_count
);

  logic stall;  // m_det_valid and not m_det_ready, one cycle late
  logic clear;  // cmd_clear_counters, one cycle late

  // STALL AND CLEAR
  // Both are registered, so the increment does not sit behind the input
  // budget of m_det_ready, and a clear still meets the stall of its own cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
      clear <= 1'b0;
    end else begin
      stall <= m_det_valid && !m_det_ready;
      clear <= cmd_clear_counters;
    end
  end

  // COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_count <= 16'd0;
    end else if (clear) begin
      stall_count <= {15'd0, stall};
    end else if (stall && (stall_count != 16'hFFFF)) begin
      stall_count <= stall_count + 16'd1;
    end
  end

endmodule
