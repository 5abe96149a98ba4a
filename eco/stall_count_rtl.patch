diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -22,6 +22,7 @@
     "rtl/ase_regs.sv",
     "rtl/ase_reg_agent.sv",
     "rtl/ase_sequencer.sv",
+    "rtl/ase_stall_counter.sv",
     "rtl/ase_bist.sv",
     "rtl/loddon_ase.sv"
   ],
diff -ruN a/rtl/ase_reg_agent.sv b/rtl/ase_reg_agent.sv
--- a/rtl/ase_reg_agent.sv
+++ b/rtl/ase_reg_agent.sv
@@ -29,6 +29,7 @@
   input  logic [15:0] snapshot_count,
   input  logic [15:0] frame_error_count,
   input  logic [15:0] detection_count,
+  input  logic [15:0] stall_count,
   input  logic        bist_busy,      // pending, running or zero-filling
 
   // CHANNEL-MAP PORT
@@ -44,11 +45,12 @@
   localparam logic [1:0] OP_REGISTER = 2'd1;
   localparam logic [1:0] OP_MAP = 2'd2;
 
-  localparam logic [2:0] ADDR_COMMAND = 3'd3;
-  localparam logic [2:0] ADDR_STATUS = 3'd4;
-  localparam logic [2:0] ADDR_SNAPSHOT_COUNT = 3'd5;
-  localparam logic [2:0] ADDR_FRAME_ERROR_COUNT = 3'd6;
-  localparam logic [2:0] ADDR_DETECTION_COUNT = 3'd7;
+  localparam logic [3:0] ADDR_COMMAND = 4'd3;
+  localparam logic [3:0] ADDR_STATUS = 4'd4;
+  localparam logic [3:0] ADDR_SNAPSHOT_COUNT = 4'd5;
+  localparam logic [3:0] ADDR_FRAME_ERROR_COUNT = 4'd6;
+  localparam logic [3:0] ADDR_DETECTION_COUNT = 4'd7;
+  localparam logic [3:0] ADDR_STALL_COUNT = 4'd8;
 
   typedef enum logic [1:0] {
     AGENT_IDLE,
@@ -131,11 +133,12 @@
     if (state == AGENT_MAP) begin
       rdata = {16'd0, map_rdata};
     end else if (op == OP_REGISTER) begin
-      case (addr[2:0])
+      case (addr[3:0])
         ADDR_STATUS: rdata = status;
         ADDR_SNAPSHOT_COUNT: rdata = {16'd0, snapshot_count};
         ADDR_FRAME_ERROR_COUNT: rdata = {16'd0, frame_error_count};
         ADDR_DETECTION_COUNT: rdata = {16'd0, detection_count};
+        ADDR_STALL_COUNT: rdata = {16'd0, stall_count};
         default: rdata = 32'd0;
       endcase
     end
@@ -151,7 +154,7 @@
       cmd_map_loaded <= 1'b0;
       cmd_clear_counters <= 1'b0;
       cmd_bist_start <= 1'b0;
-      if ((state == AGENT_EXECUTE) && (op == OP_REGISTER) && we && (addr[2:0] == ADDR_COMMAND)) begin
+      if ((state == AGENT_EXECUTE) && (op == OP_REGISTER) && we && (addr[3:0] == ADDR_COMMAND)) begin
         cmd_map_loaded <= wdata[0];
         cmd_bist_start <= wdata[1];
         cmd_clear_counters <= wdata[2];
diff -ruN a/rtl/ase_regs.sv b/rtl/ase_regs.sv
--- a/rtl/ase_regs.sv
+++ b/rtl/ase_regs.sv
@@ -60,7 +60,7 @@
 
   // DECODE
   assign map_space = (reg_addr[9:8] == 2'b01);
-  assign core_space = map_space || ((reg_addr[9:3] == 7'd0) && (reg_addr[2:0] >= 3'd3));
+  assign core_space = map_space || ((reg_addr[9:4] == 6'd0) && (reg_addr[3:0] >= 4'd3) && (reg_addr[3:0] <= 4'd8));
   assign file_write = (state == PORT_FILE) && reg_we;
 
   always_comb begin
diff -ruN a/rtl/ase_stall_counter.sv b/rtl/ase_stall_counter.sv
--- a/rtl/ase_stall_counter.sv
+++ b/rtl/ase_stall_counter.sv
@@ -0,0 +1,38 @@
+// Stall counter of the detection port, read as STALL_COUNT.
+module ase_stall_counter (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        m_det_valid,
+  input  logic        m_det_ready,
+  input  logic        cmd_clear_counters,
+  output logic [15:0] stall_count
+);
+
+  logic stall;  // m_det_valid and not m_det_ready, one cycle late
+  logic clear;  // cmd_clear_counters, one cycle late
+
+  // STALL AND CLEAR
+  // Both are registered, so the increment does not sit behind the input
+  // budget of m_det_ready, and a clear still meets the stall of its own cycle.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stall <= 1'b0;
+      clear <= 1'b0;
+    end else begin
+      stall <= m_det_valid && !m_det_ready;
+      clear <= cmd_clear_counters;
+    end
+  end
+
+  // COUNT
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stall_count <= 16'd0;
+    end else if (clear) begin
+      stall_count <= {15'd0, stall};
+    end else if (stall && (stall_count != 16'hFFFF)) begin
+      stall_count <= stall_count + 16'd1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/loddon_ase.sv b/rtl/loddon_ase.sv
--- a/rtl/loddon_ase.sv
+++ b/rtl/loddon_ase.sv
@@ -76,6 +76,7 @@
   logic [15:0] snapshot_count;
   logic [15:0] frame_error_count;
   logic [15:0] detection_count;
+  logic [15:0] stall_count;
   logic        map_valid;
   logic        busy;
   logic        bist_busy;
@@ -168,6 +169,7 @@
     .snapshot_count     (snapshot_count),
     .frame_error_count  (frame_error_count),
     .detection_count    (detection_count),
+    .stall_count        (stall_count),
     .bist_busy          (bist_busy),
     .map_req            (map_req),
     .map_we             (map_we),
@@ -219,6 +221,15 @@
     .detection_count    (detection_count)
   );
 
+  ase_stall_counter u_stall_counter (
+    .clk                (clk_core),
+    .rst_n              (core_rst_n),
+    .m_det_valid        (m_det_valid),
+    .m_det_ready        (m_det_ready),
+    .cmd_clear_counters (cmd_clear_counters),
+    .stall_count        (stall_count)
+  );
+
   ase_bist u_bist (
     .clk             (clk_core),
     .rst_n           (core_rst_n),
