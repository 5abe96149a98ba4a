// Detection record queue and the valid/ready output port.
module ase_det_out #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,      // turns the functional assertions off
  input  logic        scan_en,

  input  logic        record_valid,
  input  logic [63:0] record,
  output logic        record_popped,    // a queue entry is free again

  output logic        m_det_valid,
  input  logic        m_det_ready,
  output logic [63:0] m_det_data,
  output logic        record_taken
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // QUEUE
  // The peak unit holds one credit per entry, so a write never finds the
  // queue full.
  logic [DEPTH-1:0][63:0]  entry;
  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   read_pointer;
  logic                    empty;
  logic                    load;
  logic                    output_clk;

  assign empty = (write_pointer == read_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (record_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (record_popped) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;

    ase_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_valid && (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= record;
    end

    assign entry[i] = data;
  end

  // OUTPUT REGISTER
  // The register is loaded when it is free or taken, and data returns to 0
  // when no record follows.
  assign load = !m_det_valid || m_det_ready;
  assign record_popped = load && !empty;

  ase_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load && (m_det_valid || !empty)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_det_data <= 64'd0;
    end else begin
      m_det_data <= empty ? 64'd0 : entry[read_pointer[POINTER_BITS-1:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_det_valid <= 1'b0;
      record_taken <= 1'b0;
    end else begin
      if (load) begin
        m_det_valid <= !empty;
      end
      record_taken <= m_det_valid && m_det_ready;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (!(record_valid && !empty && (write_pointer[POINTER_BITS-1:0] == read_pointer[POINTER_BITS-1:0])))
        else $error("record queue overflow");
      assert (m_det_valid || (m_det_data == 64'd0)) else $error("m_det_data not 0 while m_det_valid is 0");
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
    (m_det_valid && !m_det_ready) |=> (m_det_valid && $stable(m_det_data)))
    else $error("record changed before it was taken");

endmodule
