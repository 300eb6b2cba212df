--- a/rtl/config_registers.v
+++ b/rtl/config_registers.v
@@ -10,6 +10,7 @@
   output wire [7:0]             access_read_data,
 
   input  wire                   strobe_error,
+  input  wire                   input_clipped,
   input  wire                   output_valid,
   input  wire                   hold,
   input  wire                   bist_active,
@@ -114,14 +115,17 @@
   // status flags
   reg strobe_error_flag;
   reg output_active;
+  reg input_clipped_flag;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      strobe_error_flag <= 1'b0;
-      output_active     <= 1'b0;
+      strobe_error_flag  <= 1'b0;
+      output_active      <= 1'b0;
+      input_clipped_flag <= 1'b0;
     end else begin
-      strobe_error_flag <= strobe_error | (strobe_error_flag & ~(write & write_address == 8'h04 & data[0]));
-      output_active     <= ~hold & (output_active | output_valid);
+      strobe_error_flag  <= strobe_error | (strobe_error_flag & ~(write & write_address == 8'h04 & data[0]));
+      output_active      <= ~hold & (output_active | output_valid);
+      input_clipped_flag <= input_clipped | (input_clipped_flag & ~(write & write_address == 8'h04 & data[3]));
     end
   end
 
@@ -133,7 +137,7 @@
       8'h01:   unit_read = COUNT;
       8'h02:   unit_read = {5'd0, control};
       8'h03:   unit_read = {{8-TRACKERS{1'b0}}, enable};
-      8'h04:   unit_read = {5'd0, bist_active, output_active, strobe_error_flag};
+      8'h04:   unit_read = {4'd0, input_clipped_flag, bist_active, output_active, strobe_error_flag};
       8'h06:   unit_read = threshold_shadow;
       8'h07:   unit_read = threshold_pending[15:8];
       8'h08:   unit_read = excised_bins[7:0];
--- a/rtl/input_stage.v
+++ b/rtl/input_stage.v
@@ -2,12 +2,14 @@
   input  wire        clk,
   input  wire        rst_n,
   input  wire        in_valid,
+  input  wire        hold,
   input  wire [11:0] in_i,
   input  wire [11:0] in_q,
   output reg         out_valid,
   output reg  [11:0] out_i,
   output reg  [11:0] out_q,
-  output reg         strobe_error
+  output reg         strobe_error,
+  output reg         clipped
 );
 
   localparam SLOT = 3'd6;
@@ -23,6 +25,7 @@
 
   wire early;
   wire missing;
+  wire full_scale;
 
   // pin registers
   always @(posedge clk or negedge rst_n) begin
@@ -79,4 +82,14 @@
     end
   end
 
+  // full-scale sample, counted only when the data path takes it
+  assign full_scale = out_i == 12'h800 | out_i == 12'h7ff | out_q == 12'h800 | out_q == 12'h7ff;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      clipped <= 1'b0;
+    else
+      clipped <= out_valid & ~hold & full_scale;
+  end
+
 endmodule
--- a/rtl/jacksnipe.v
+++ b/rtl/jacksnipe.v
@@ -63,6 +63,7 @@
   wire [11:0] input_i;
   wire [11:0] input_q;
   wire        strobe_error;
+  wire        input_clipped;
   wire        bist_hold;
   wire        hold;
 
@@ -70,12 +71,14 @@
     .clk          (clk),
     .rst_n        (core_reset_n),
     .in_valid     (in_valid),
+    .hold         (hold),
     .in_i         (in_i),
     .in_q         (in_q),
     .out_valid    (input_valid),
     .out_i        (input_i),
     .out_q        (input_q),
-    .strobe_error (strobe_error)
+    .strobe_error (strobe_error),
+    .clipped      (input_clipped)
   );
 
   assign hold = strobe_error | bist_hold;
@@ -719,6 +722,7 @@
     .access_data         (access_held),
     .access_read_data    (register_read_data),
     .strobe_error        (strobe_error),
+    .input_clipped       (input_clipped),
     .output_valid        (out_valid),
     .hold                (hold),
     .bist_active         (bist_hold),
--- a/rtl/jtag_tap.v
+++ b/rtl/jtag_tap.v
@@ -13,7 +13,7 @@
   input  wire [89:0] bist_first_address
 );
 
-  localparam IDCODE_VALUE = 32'h15a17001;
+  localparam IDCODE_VALUE = 32'h25a17001;
 
   localparam IDCODE        = 4'h1;
   localparam MBIST_CONTROL = 4'h8;
