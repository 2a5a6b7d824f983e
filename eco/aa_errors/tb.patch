diff -ruN a/tb/bench_case.svh b/tb/bench_case.svh
--- a/tb/bench_case.svh
+++ b/tb/bench_case.svh
@@ -9,6 +9,7 @@
 localparam int SAMPLES_PER_US = 96;
 localparam int ACCESS_SYMBOLS = 40;
 localparam logic [31:0] CASE_FORMAT = 32'hB1E00002;
+localparam logic [31:0] CASE_FORMAT_LIMITS = 32'hB1E00003;
 localparam logic [31:0] CASE_END = 32'hE0F0E0F0;
 
 // Case contents
@@ -18,6 +19,7 @@
 int          case_samples = 0;
 int          case_lead_frames = 0;
 int          case_entries = 0;
+bit          case_limits = 1'b0;
 logic [31:0] case_aa_address [8];
 logic [31:0] case_aa_config [8];
 int          case_packets = 0;
@@ -139,10 +141,11 @@
   end
   $readmemh({directory, "/adc.mem"}, case_adc);
   $readmemh({directory, "/expect.mem"}, case_word);
-  if (case_word[0] !== CASE_FORMAT) begin
+  if (case_word[0] !== CASE_FORMAT && case_word[0] !== CASE_FORMAT_LIMITS) begin
     fail({"cannot read ", directory, "/expect.mem"});
     return;
   end
+  case_limits = case_word[0] === CASE_FORMAT_LIMITS;
 
   position = 1;
   case_samples = case_word[position++];
diff -ruN a/tb/bench_ring.svh b/tb/bench_ring.svh
--- a/tb/bench_ring.svh
+++ b/tb/bench_ring.svh
@@ -10,6 +10,8 @@
 localparam logic [6:0] REG_CHANNEL_EN1 = 7'h07;
 localparam logic [6:0] REG_PACKETS = 7'h08;
 localparam logic [6:0] REG_AA_BASE = 7'h10;
+localparam logic [31:0] AA_MAX_ERRORS = 32'h03000000;
+localparam logic [31:0] AA_CONFIG_RESET = 32'h02000000;
 localparam logic [31:0] CHIP_ID = 32'h424C5201;
 
 localparam logic [31:0] STATUS_FIFO_OVERFLOW = 32'h001;
@@ -64,7 +66,14 @@
 logic [6:0] strap_latched = 7'd0;
 logic [31:0] shadow [128];
 
+function automatic bit is_aa_config(input int address);
+  return address >= REG_AA_BASE && address < REG_AA_BASE + 2 * AA_TABLE_ENTRIES && address[0];
+endfunction
+
 function automatic logic [31:0] reset_value(input int address);
+  if (is_aa_config(address)) begin
+    return AA_CONFIG_RESET;
+  end
   case (address)
     REG_ID:          return CHIP_ID;
     REG_STRAPS:      return {25'd0, strap_latched};
@@ -76,7 +85,7 @@
 
 function automatic logic [31:0] write_mask(input int address);
   if (address >= REG_AA_BASE && address < REG_AA_BASE + 2 * AA_TABLE_ENTRIES) begin
-    return address[0] ? 32'h80FFFFFF : 32'hFFFFFFFF;
+    return address[0] ? 32'h83FFFFFF : 32'hFFFFFFFF;
   end
   case (address)
     REG_CONTROL:     return 32'h00000001;
@@ -228,12 +237,28 @@
   expect_response(address, value, mask, $sformatf("write %02h", address));
 endtask
 
-// Write of a mapped register, checked against the register model
-task automatic reg_write(input logic [6:0] address, input logic [31:0] data);
+// Value of a register after a write. The table and the channel enables
+// ignore writes while RX_ENABLE is 1, and MAX_ERRORS stores a 3 as 2.
+function automatic logic [31:0] written_value(input int address, input logic [31:0] data);
   logic [31:0] mask;
+  logic [31:0] value;
 
+  if (shadow[REG_CONTROL][0]
+      && (address == REG_CHANNEL_EN0 || address == REG_CHANNEL_EN1
+          || (address >= REG_AA_BASE && address < REG_AA_BASE + 2 * AA_TABLE_ENTRIES))) begin
+    return shadow[address];
+  end
   mask = write_mask(address);
-  shadow[address] = (shadow[address] & ~mask) | (data & mask);
+  value = (shadow[address] & ~mask) | (data & mask);
+  if (is_aa_config(address) && (value & AA_MAX_ERRORS) == AA_MAX_ERRORS) begin
+    value = (value & ~AA_MAX_ERRORS) | AA_CONFIG_RESET;
+  end
+  return value;
+endfunction
+
+// Write of a mapped register, checked against the register model
+task automatic reg_write(input logic [6:0] address, input logic [31:0] data);
+  shadow[address] = written_value(address, data);
   ring_write(address, data, shadow[address], read_mask(address));
 endtask
 
diff -ruN a/tb/bench_runs.svh b/tb/bench_runs.svh
--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -29,15 +29,25 @@
   sync_pulse();
 endtask
 
-// The table may only be written while RX_ENABLE is 0
+// The table may only be written while RX_ENABLE is 0. A case of release 1.0
+// carries no limit, so MAX_ERRORS keeps the value that it reads, which is
+// the reset value of two errors.
 task automatic program_case();
+  logic [31:0] config_value;
+  logic [31:0] held;
+
   if (shadow[REG_CONTROL][0]) begin
     reg_write(REG_CONTROL, 32'd0);
     end_grid();
   end
   for (int entry = 0; entry < case_entries && entry < AA_TABLE_ENTRIES; entry++) begin
+    config_value = case_aa_config[entry];
+    if (!case_limits) begin
+      reg_read(REG_AA_BASE + 7'(2 * entry + 1), held);
+      config_value = (config_value & ~AA_MAX_ERRORS) | (held & AA_MAX_ERRORS);
+    end
     reg_write(REG_AA_BASE + 7'(2 * entry), case_aa_address[entry]);
-    reg_write(REG_AA_BASE + 7'(2 * entry + 1), case_aa_config[entry]);
+    reg_write(REG_AA_BASE + 7'(2 * entry + 1), config_value);
   end
   reg_write(REG_CONTROL, 32'd1);
   ring_flush();
@@ -133,9 +143,39 @@
   read_packets_register();
 endtask
 
+// Release 1.1 cases, each with its own limits, after the error case. While
+// the first one is received, writes of every MAX_ERRORS value to both
+// entries must be ignored, and its packets are judged by the table written
+// before them.
+localparam int LIMIT_CASES = 3;
+localparam string LIMIT_CASE [LIMIT_CASES] = '{"limits_0_1", "limits_2_0", "limits_1_3"};
+
 task automatic run_errors();
+  logic [31:0] config_address;
+
   play_whole_case("errors");
   check_status(32'd0, STATUS_ERRORS, "status after the error case");
+
+  for (int index = 0; index < LIMIT_CASES; index++) begin
+    add_case(LIMIT_CASE[index]);
+    program_case();
+    if (index == 0) begin
+      for (int written = 0; written < 4; written++) begin
+        for (int entry = 0; entry < AA_TABLE_ENTRIES; entry++) begin
+          config_address = REG_AA_BASE + 2 * entry + 1;
+          ring_write(config_address[6:0], (shadow[config_address] & ~AA_MAX_ERRORS) | (32'(written) << 24),
+                     shadow[config_address], 32'hFFFFFFFF);
+        end
+      end
+      check_registers("after writes during reception");
+    end
+    align_frames();
+    play_case(0, case_samples);
+    wait_play_end();
+    wait_stream_idle(30.0, 500.0);
+    note($sformatf("%s played", LIMIT_CASE[index]));
+  end
+  check_status(32'd0, STATUS_ERRORS, "status after the limits cases");
   read_packets_register();
 endtask
 
@@ -231,6 +271,12 @@
   reg_write(REG_AA_BASE + 7'd2, 32'h13579BDF);
   reg_write(REG_AA_BASE + 7'd3, 32'h7F000001);
 
+  // MAX_ERRORS keeps 0, 1 and 2 and stores a 3 as 2, in both entries
+  for (int written = 0; written < 5; written++) begin
+    reg_write(REG_AA_BASE + 7'd1, 32'h00A5A5A5 | (32'(written % 4) << 24));
+    reg_write(REG_AA_BASE + 7'd3, 32'h805A5A5A | (32'(3 - written % 4) << 24));
+  end
+
   // Table entries past the first two exist up to the table's size and then read 0
   for (int entry = 2; entry < 8; entry++) begin
     pattern = 32'h9E3779B9 * (entry + 1);
@@ -242,13 +288,13 @@
                      value, pattern, AA_TABLE_ENTRIES));
     end
     reg_read(REG_AA_BASE + 7'(2 * entry + 1), value);
-    if (value != (entry < AA_TABLE_ENTRIES ? 32'h80FFFFFF : 32'd0)) begin
+    if (value != (entry < AA_TABLE_ENTRIES ? 32'h82FFFFFF : 32'd0)) begin
       fail($sformatf("AA_CONFIG %0d reads %08h, table of %0d entries", entry, value, AA_TABLE_ENTRIES));
     end
   end
   for (int entry = 2; entry < AA_TABLE_ENTRIES; entry++) begin
     shadow[REG_AA_BASE + 2 * entry] = 32'h9E3779B9 * (entry + 1);
-    shadow[REG_AA_BASE + 2 * entry + 1] = 32'h80FFFFFF;
+    shadow[REG_AA_BASE + 2 * entry + 1] = 32'h82FFFFFF;
   end
   check_registers("after writes");
 
