diff -ru a/rtl/codeword_pipeline.sv b/rtl/codeword_pipeline.sv
--- a/rtl/codeword_pipeline.sv
+++ b/rtl/codeword_pipeline.sv
@@ -21,6 +21,7 @@
 
   input  logic         slice_start,
   input  logic [2:0]   slice_lanes,
+  input  logic [31:0]  slice_mask,
   output logic         slice_drained,
 
   output logic [207:0] out_data,
@@ -93,6 +94,31 @@
   assign landing_full    = &landed_valid;
   assign landing_status  = landed_data[0][64];
 
+  // MASK AT THE LANDING
+  // Loaded like lanes_pending, so an early slice_start cannot change the mask of a map not yet landed.
+  logic [31:0] mask_pending;
+  logic [31:0] masked_map;
+
+  for (genvar h = 0; h < 4; h++) begin : g_mask
+    logic mask_clock;
+
+    clock_gate u_mask_gate (
+      .clk         (clk),
+      .enable      (slice_start),
+      .test_enable (scan_en),
+      .gated_clk   (mask_clock)
+    );
+
+    always_ff @(posedge mask_clock or negedge rst_n) begin
+      if (!rst_n)
+        mask_pending[8*h +: 8] <= 8'h00;
+      else
+        mask_pending[8*h +: 8] <= slice_mask[8*h +: 8];
+    end
+  end
+
+  assign masked_map = landed_map | mask_pending;
+
   // SOLVER
   logic                 map_land;
   logic                 solved;
@@ -106,7 +132,7 @@
     .rst_n         (rst_n),
     .scan_en       (scan_en),
     .map_valid     (map_land),
-    .erasure_map   (landed_map),
+    .erasure_map   (masked_map),
     .solved        (solved),
     .fail          (fail),
     .data_erasures (data_erasures),
diff -ru a/rtl/command_parser.sv b/rtl/command_parser.sv
--- a/rtl/command_parser.sv
+++ b/rtl/command_parser.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic [31:0] command_data,
   input  logic        command_valid,
@@ -12,11 +13,13 @@
   output logic        decode_valid,
   output logic [3:0]  decode_slice,
   output logic [2:0]  decode_lanes,
+  output logic [31:0] decode_mask,      // forced tracks, bit t for track t
   input  logic        decode_ready
 );
 
   localparam logic [3:0] OPCODE_CONFIG = 4'h1;
   localparam logic [3:0] OPCODE_DECODE = 4'h2;
+  localparam logic [3:0] OPCODE_MASK   = 4'h4;
   localparam logic [2:0] LANES_MIN     = 3'd3;
   localparam logic [2:0] LANES_MAX     = 3'(LANES);
 
@@ -27,17 +30,21 @@
   logic       place_valid;
   logic [3:0] place_slice;
   logic [2:0] place_lanes;
+  logic [3:0][7:0] track_mask;
 
   logic [3:0] opcode;
   logic [3:0] length;
   logic [3:0] slice_operand;
   logic [2:0] lanes_operand;
+  logic [1:0] head_operand;
+  logic [7:0] tracks_operand;
   logic       accept;
   logic       header;
   logic       plain_header;
   logic       lanes_allowed;
   logic       config_taken;
   logic       decode_taken;
+  logic       mask_taken;
   logic       place_load;
   logic       place_valid_next;
 
@@ -46,6 +53,8 @@
   assign length        = command_data[27:24];
   assign slice_operand = command_data[3:0];
   assign lanes_operand = command_data[2:0];
+  assign head_operand  = command_data[9:8];
+  assign tracks_operand = command_data[7:0];
 
   assign command_ready = ready_q;
   assign accept        = command_valid & ready_q;
@@ -56,6 +65,7 @@
   assign lanes_allowed = (lanes_operand >= LANES_MIN) & (lanes_operand <= LANES_MAX);
   assign config_taken  = plain_header & (opcode == OPCODE_CONFIG) & lanes_allowed;
   assign decode_taken  = plain_header & (opcode == OPCODE_DECODE) & (slice_operand == expected_slice);
+  assign mask_taken    = plain_header & (opcode == OPCODE_MASK);
 
   // DECODE PLACE
   // A DECODE taken while the sequencer is free goes past the place in the same cycle, so the close
@@ -64,6 +74,9 @@
   assign decode_slice = place_valid ? place_slice : slice_operand;
   assign decode_lanes = place_valid ? place_lanes : lanes_in_use;
 
+  // A full place stops every header, so the mask cannot change between a DECODE and its take.
+  assign decode_mask  = track_mask;
+
   assign place_load = decode_taken & ~decode_ready;
 
   always_comb begin
@@ -107,4 +120,23 @@
     end
   end
 
+  // TRACK MASK
+  for (genvar h = 0; h < 4; h++) begin : g_mask
+    logic mask_clock;
+
+    clock_gate u_mask_gate (
+      .clk         (clk),
+      .enable      (mask_taken & (head_operand == 2'(h))),
+      .test_enable (scan_en),
+      .gated_clk   (mask_clock)
+    );
+
+    always_ff @(posedge mask_clock or negedge rst_n) begin
+      if (!rst_n)
+        track_mask[h] <= 8'h00;
+      else
+        track_mask[h] <= tracks_operand;
+    end
+  end
+
 endmodule
diff -ru a/rtl/slice_sequencer.sv b/rtl/slice_sequencer.sv
--- a/rtl/slice_sequencer.sv
+++ b/rtl/slice_sequencer.sv
@@ -2,10 +2,12 @@
 module slice_sequencer (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        decode_valid,
   input  logic [3:0]  decode_slice,
   input  logic [2:0]  decode_lanes,
+  input  logic [31:0] decode_mask,
   output logic        decode_ready,
 
   output logic [11:0] request_data,     // close, slice id, group
@@ -14,6 +16,7 @@
 
   output logic        slice_start,
   output logic [2:0]  slice_lanes,
+  output logic [31:0] slice_mask,
   input  logic        slice_drained
 );
 
@@ -84,4 +87,23 @@
     end
   end
 
+  // MASK OF THE SLICE IN DECODE
+  for (genvar h = 0; h < 4; h++) begin : g_mask
+    logic mask_clock;
+
+    clock_gate u_mask_gate (
+      .clk         (clk),
+      .enable      (take),
+      .test_enable (scan_en),
+      .gated_clk   (mask_clock)
+    );
+
+    always_ff @(posedge mask_clock or negedge rst_n) begin
+      if (!rst_n)
+        slice_mask[8*h +: 8] <= 8'h00;
+      else
+        slice_mask[8*h +: 8] <= decode_mask[8*h +: 8];
+    end
+  end
+
 endmodule
diff -ru a/rtl/warbler_rru.sv b/rtl/warbler_rru.sv
--- a/rtl/warbler_rru.sv
+++ b/rtl/warbler_rru.sv
@@ -158,6 +158,8 @@
   logic       decode_ready;
   logic       slice_start;
   logic [2:0] slice_lanes;
+  logic [31:0] decode_mask;
+  logic [31:0] slice_mask;
   logic       slice_drained;
 
   // WEST OUTER PARTITION
@@ -538,27 +540,32 @@
   ) u_command_parser (
     .clk           (clk),
     .rst_n         (reset_n),
+    .scan_en       (scan_en),
     .command_data  (command_data),
     .command_valid (command_valid),
     .command_ready (command_ready),
     .decode_valid  (decode_valid),
     .decode_slice  (decode_slice),
     .decode_lanes  (decode_lanes),
+    .decode_mask   (decode_mask),
     .decode_ready  (decode_ready)
   );
 
   slice_sequencer u_slice_sequencer (
     .clk           (clk),
     .rst_n         (reset_n),
+    .scan_en       (scan_en),
     .decode_valid  (decode_valid),
     .decode_slice  (decode_slice),
     .decode_lanes  (decode_lanes),
+    .decode_mask   (decode_mask),
     .decode_ready  (decode_ready),
     .request_data  (request_data),
     .request_valid (request_valid),
     .request_ready (request_ready),
     .slice_start   (slice_start),
     .slice_lanes   (slice_lanes),
+    .slice_mask    (slice_mask),
     .slice_drained (slice_drained)
   );
 
@@ -583,6 +590,7 @@
     .column3_ready (column_ready[3]),
     .slice_start   (slice_start),
     .slice_lanes   (slice_lanes),
+    .slice_mask    (slice_mask),
     .slice_drained (slice_drained),
     .out_data      (codeword_data),
     .out_valid     (codeword_valid),
