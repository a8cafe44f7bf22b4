--- a/rtl/sf_regfile.sv
+++ b/rtl/sf_regfile.sv
@@ -34,7 +34,7 @@
   localparam logic [5:0] ADDR_ECC_UNCORRECTABLE = 6'h04;
   localparam logic [5:0] ADDR_STATUS            = 6'h05;
 
-  localparam logic [31:0] ID_VALUE = {16'h5346, 8'(TRACKER_ENTRIES), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h5346, 8'(TRACKER_ENTRIES), 8'h02};
 
   logic        req_sync;
   logic        access;
@@ -45,6 +45,8 @@
   logic        clear_corrected;
   logic        clear_uncorrectable;
   logic        clear_sticky;
+  logic        clear_corrected_seen;
+  logic        corrected_seen;
   logic [5:0]  limit_written;
   logic [15:0] corrected_base;
   logic [15:0] uncorrectable_base;
@@ -83,6 +85,7 @@
   assign clear_corrected       = write && word == ADDR_ECC_CORRECTED;
   assign clear_uncorrectable   = write && word == ADDR_ECC_UNCORRECTABLE;
   assign clear_sticky          = write && word == ADDR_STATUS && wdata[0];
+  assign clear_corrected_seen  = write && word == ADDR_STATUS && wdata[2];
 
   // way enables
   sf_clock_gate u_way_gate (
@@ -173,6 +176,17 @@
     end
   end
 
+  // sticky corrected error, set wins over a clear
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      corrected_seen <= 1'b0;
+    end else if (|corrected_count) begin
+      corrected_seen <= 1'b1;
+    end else if (clear_corrected_seen) begin
+      corrected_seen <= 1'b0;
+    end
+  end
+
   // read data
   always_comb begin
     case (word)
@@ -181,7 +195,7 @@
       ADDR_TRACKER_LIMIT:     read_value = {26'd0, limit_written};
       ADDR_ECC_CORRECTED:     read_value = {16'd0, corrected};
       ADDR_ECC_UNCORRECTABLE: read_value = {16'd0, uncorrectable};
-      ADDR_STATUS:            read_value = {18'd0, tracker_in_use, 6'd0, sweep_busy, err_uncorrectable};
+      ADDR_STATUS:            read_value = {18'd0, tracker_in_use, 5'd0, corrected_seen, sweep_busy, err_uncorrectable};
       default:                read_value = '0;
     endcase
   end
