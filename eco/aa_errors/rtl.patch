diff --git a/rtl/blerx_core.sv b/rtl/blerx_core.sv
index 32b738b..8c2a0d1 100644
--- a/rtl/blerx_core.sv
+++ b/rtl/blerx_core.sv
@@ -245,6 +245,7 @@ module blerx_core #(
   logic [AA_PER_LANE*32-1:0] aa_address;
   logic [AA_PER_LANE*24-1:0] aa_crc_init;
   logic [AA_PER_LANE-1:0]    aa_enable;
+  logic [AA_PER_LANE*2-1:0]  aa_max_errors;
   logic                      bist_request;
   logic                      bist_pending;
   logic                      bist_busy;
@@ -364,6 +365,7 @@ module blerx_core #(
     .aa_address(aa_address),
     .aa_crc_init(aa_crc_init),
     .aa_enable(aa_enable),
+    .aa_max_errors(aa_max_errors),
     .bin_valid(bin_valid[0]),
     .bin_first(bin_first[0]),
     .bin_slot(bin_slot[0]),
@@ -393,6 +395,7 @@ module blerx_core #(
     .aa_address(aa_address),
     .aa_crc_init(aa_crc_init),
     .aa_enable(aa_enable),
+    .aa_max_errors(aa_max_errors),
     .bin_valid(bin_valid[1]),
     .bin_first(bin_first[1]),
     .bin_slot(bin_slot[1]),
@@ -422,6 +425,7 @@ module blerx_core #(
     .aa_address(aa_address),
     .aa_crc_init(aa_crc_init),
     .aa_enable(aa_enable),
+    .aa_max_errors(aa_max_errors),
     .bin_valid(bin_valid[2]),
     .bin_first(bin_first[2]),
     .bin_slot(bin_slot[2]),
@@ -565,6 +569,7 @@ module blerx_core #(
     .aa_address(aa_address),
     .aa_crc_init(aa_crc_init),
     .aa_enable(aa_enable),
+    .aa_max_errors(aa_max_errors),
     .irq(irq)
   );
 
diff --git a/rtl/demod_lane.sv b/rtl/demod_lane.sv
index bc9c169..c299143 100644
--- a/rtl/demod_lane.sv
+++ b/rtl/demod_lane.sv
@@ -18,6 +18,7 @@ module demod_lane #(
   input  logic [AA_PER_LANE*32-1:0] aa_address,
   input  logic [AA_PER_LANE*24-1:0] aa_crc_init,
   input  logic [AA_PER_LANE-1:0]    aa_enable,
+  input  logic [AA_PER_LANE*2-1:0]  aa_max_errors,
   input  logic        bin_valid,
   input  logic        bin_first,
   input  logic [3:0]  bin_slot,
@@ -445,6 +446,7 @@ module demod_lane #(
     .decided_bit(decided_bit),
     .aa_address(aa_address),
     .aa_enable(aa_enable),
+    .aa_max_errors(aa_max_errors),
     .match(stage2_match),
     .match_entry(stage2_match_entry)
   );
diff --git a/rtl/lane_access_match.sv b/rtl/lane_access_match.sv
index a89a051..3ef5023 100644
--- a/rtl/lane_access_match.sv
+++ b/rtl/lane_access_match.sv
@@ -12,6 +12,7 @@ module lane_access_match #(
   input  logic                      decided_bit,
   input  logic [AA_PER_LANE*32-1:0] aa_address,
   input  logic [AA_PER_LANE-1:0]    aa_enable,
+  input  logic [AA_PER_LANE*2-1:0]  aa_max_errors,
   output logic                      match,
   output logic [2:0]                match_entry
 );
@@ -51,7 +52,8 @@ module lane_access_match #(
     end
   end
 
-  // Stage 2: the decided bit, then two errors or fewer, lowest entry wins
+  // Stage 2: the decided bit, then the entry's own limit, lowest entry wins
+  // The limit is 0, 1 or 2, and a total of 3 stands for three errors or more.
   logic [AA_PER_LANE-1:0] entry_match;
 
   for (genvar entry = 0; entry < AA_PER_LANE; entry++) begin : g_total
@@ -59,12 +61,14 @@ module lane_access_match #(
     logic [1:0] high_half;
     logic [1:0] total;
     logic       newest_error;
+    logic [1:0] limit;
 
     assign low_half = add_saturated(byte_errors[entry][0], byte_errors[entry][1]);
     assign high_half = add_saturated(byte_errors[entry][2], byte_errors[entry][3]);
     assign total = add_saturated(low_half, high_half);
     assign newest_error = decided_bit != aa_address[entry*32 + 31];
-    assign entry_match[entry] = aa_enable[entry] && (newest_error ? total <= 2'd1 : total != 2'd3);
+    assign limit = aa_max_errors[entry*2 +: 2];
+    assign entry_match[entry] = aa_enable[entry] && (newest_error ? total < limit : total <= limit);
   end
 
   logic [2:0] first_entry;
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index cd806eb..9dca659 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -31,6 +31,7 @@ module register_file #(
   output logic [AA_PER_LANE*32-1:0] aa_address,
   output logic [AA_PER_LANE*24-1:0] aa_crc_init,
   output logic [AA_PER_LANE-1:0]    aa_enable,
+  output logic [AA_PER_LANE*2-1:0]  aa_max_errors,
   output logic                      irq
 );
 
@@ -171,9 +172,16 @@ module register_file #(
   end
 
   // Access address table
+  // A written limit of 3 is stored as 2, so that the field reads back the
+  // limit that the lanes apply.
+  logic [1:0] write_max_errors;
+
+  assign write_max_errors = request_write_data[25] ? 2'd2 : request_write_data[25:24];
+
   logic [31:0] table_address [AA_PER_LANE];
   logic [23:0] table_crc_init [AA_PER_LANE];
   logic        table_enable [AA_PER_LANE];
+  logic [1:0]  table_max_errors [AA_PER_LANE];
 
   for (genvar entry = 0; entry < AA_PER_LANE; entry++) begin : g_table
     localparam logic [6:0] ADDRESS_ENTRY = ADDRESS_TABLE + 7'(2 * entry);
@@ -183,6 +191,7 @@ module register_file #(
         table_address[entry] <= '0;
         table_crc_init[entry] <= '0;
         table_enable[entry] <= 1'b0;
+        table_max_errors[entry] <= 2'd2;
       end else if (write && table_open) begin
         if (request_address == ADDRESS_ENTRY) begin
           table_address[entry] <= request_write_data;
@@ -190,6 +199,7 @@ module register_file #(
         if (request_address == ADDRESS_ENTRY + 7'd1) begin
           table_crc_init[entry] <= request_write_data[23:0];
           table_enable[entry] <= request_write_data[31];
+          table_max_errors[entry] <= write_max_errors;
         end
       end
     end
@@ -197,6 +207,7 @@ module register_file #(
     assign aa_address[entry*32+:32] = table_address[entry];
     assign aa_crc_init[entry*24+:24] = table_crc_init[entry];
     assign aa_enable[entry] = table_enable[entry];
+    assign aa_max_errors[entry*2+:2] = table_max_errors[entry];
   end
 
   // Read
@@ -209,7 +220,7 @@ module register_file #(
         table_read = table_address[entry];
       end
       if (request_address == ADDRESS_TABLE + 7'(2 * entry + 1)) begin
-        table_read = {table_enable[entry], 7'd0, table_crc_init[entry]};
+        table_read = {table_enable[entry], 5'd0, table_max_errors[entry], table_crc_init[entry]};
       end
     end
   end
