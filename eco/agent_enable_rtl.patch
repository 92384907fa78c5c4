diff -ruN a/rtl/sdir.sv b/rtl/sdir.sv
--- a/rtl/sdir.sv
+++ b/rtl/sdir.sv
@@ -268,6 +268,10 @@
   logic [1:0]                ecc_error_way;
   logic [1:0]                ecc_error_bank;
   logic [LINE_BITS-1:0]      ecc_error_line;
+  logic                      agent_enable_write;
+  logic [AGENTS-1:0]         agent_enable_data;
+  logic [AGENTS-1:0]         agent_enable;
+  logic [TRACKER_ENTRIES-1:0] tracker_busy;
 
   sdir_core core (
     .clk               (dir_clk),
@@ -327,7 +331,11 @@
     .ecc_uncorrectable (ecc_uncorrectable),
     .ecc_error_way     (ecc_error_way),
     .ecc_error_bank    (ecc_error_bank),
-    .ecc_error_line    (ecc_error_line)
+    .ecc_error_line    (ecc_error_line),
+    .agent_enable_write (agent_enable_write),
+    .agent_enable_data (agent_enable_data),
+    .agent_enable      (agent_enable),
+    .tracker_busy      (tracker_busy)
   );
 
   // no valid leaves the block while its domain is in reset
@@ -444,7 +452,11 @@
     .spill_failed_traced (spill_failed_traced),
     .error_line         (error_line),
     .error_type         (error_type),
-    .node_id            (node_id)
+    .node_id            (node_id),
+    .agent_enable_write (agent_enable_write),
+    .agent_enable_data  (agent_enable_data),
+    .agent_enable       (agent_enable),
+    .tracker_busy       (tracker_busy)
   );
 
   // register ring
diff -ruN a/rtl/sdir_bank.sv b/rtl/sdir_bank.sv
--- a/rtl/sdir_bank.sv
+++ b/rtl/sdir_bank.sv
@@ -104,7 +104,12 @@
   output logic [LINE_BITS-1:0]                      spill_line,
   output logic [1:0]                                spill_state,
   output logic [AGENTS-1:0]                         spill_sharers,
-  output logic                                      spill_busy
+  output logic                                      spill_busy,
+
+  // agents that may be snooped
+  input  logic                                      agent_enable_write,
+  input  logic [AGENTS-1:0]                         agent_enable_data,
+  output logic [AGENTS-1:0]                         agent_enable
 );
 
   localparam int DEPTH = BANK_QUEUE_DEPTH;
@@ -904,11 +909,23 @@
   assign spill_sharers = spill_held_sharers;
   assign spill_busy = spill_held || (wb_valid && wb_spill);
 
+  // agent enable, a copy in each bank beside its result stage
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      agent_enable <= '1;
+    end else if (agent_enable_write) begin
+      agent_enable <= agent_enable_data;
+    end
+  end
+
   // result stage
 
-  logic snooped;
+  // the enable is applied here only, so the tracker's pending set and the snoop agree
+  logic [AGENTS-1:0] enabled_targets;
+  logic              snooped;
 
-  assign snooped = r_targets != '0;
+  assign enabled_targets = r_targets & agent_enable;
+  assign snooped = enabled_targets != '0;
 
   assign tracker_alloc_valid = r_success;
   assign tracker_alloc_index = tracker_first_free;
@@ -916,7 +933,7 @@
   assign tracker_alloc_grant = r_grant;
   assign tracker_alloc_error = r_error;
   assign tracker_alloc_broadcast = r_broadcast;
-  assign tracker_alloc_targets = r_targets;
+  assign tracker_alloc_targets = enabled_targets;
   assign tracker_alloc_sharing = r_sharing;
   assign tracker_alloc_set = r_line[7:0];
   assign tracker_alloc_way = r_way;
@@ -928,7 +945,7 @@
     result_item[5:2] = {BANK_ID, tracker_first_free};
     if (snooped) begin
       result_item[1:0] = RESULT_SNOOP;
-      result_item[6 +: 61] = {r_line, BANK_ID, r_snoop_opcode, r_targets};
+      result_item[6 +: 61] = {r_line, BANK_ID, r_snoop_opcode, enabled_targets};
     end else if (r_request[1:0] == SOURCE_HOST) begin
       result_item[1:0] = RESULT_HOST;
       result_item[6 +: 25] = {RESP_I, r_request[ID_LSB +: 11], r_request[TXN_LSB +: 12]};
diff -ruN a/rtl/sdir_core.sv b/rtl/sdir_core.sv
--- a/rtl/sdir_core.sv
+++ b/rtl/sdir_core.sv
@@ -76,7 +76,13 @@
   output logic [BANKS-1:0]           ecc_uncorrectable,
   output logic [1:0]                 ecc_error_way,
   output logic [1:0]                 ecc_error_bank,
-  output logic [LINE_BITS-1:0]       ecc_error_line
+  output logic [LINE_BITS-1:0]       ecc_error_line,
+
+  // agent enable and the tracker entries that a write of it waits for
+  input  logic                       agent_enable_write,
+  input  logic [AGENTS-1:0]          agent_enable_data,
+  output logic [AGENTS-1:0]          agent_enable,
+  output logic [TRACKER_ENTRIES-1:0] tracker_busy
 );
 
   localparam int LOCAL_ENTRIES = PFT_ENTRIES / BANKS;
@@ -239,6 +245,12 @@
     .push_tag       (push_tag)
   );
 
+  // each bank keeps its own copy of the agent enable, and bank 3's, nearest the registers, is read back
+  logic [AGENTS-1:0] bank_agent_enable [BANKS];
+
+  assign agent_enable = bank_agent_enable[BANKS-1];
+  assign tracker_busy = tracker_valid;
+
   for (genvar b = 0; b < BANKS; b++) begin : bank
     logic [7:0] bank_tracker_set [TRACKER_LOCAL];
     logic [1:0] bank_tracker_way [TRACKER_LOCAL];
@@ -332,7 +344,10 @@
       .spill_line              (bank_spill_line[b]),
       .spill_state             (bank_spill_state[b]),
       .spill_sharers           (bank_spill_sharers[b]),
-      .spill_busy              (spill_busy[b])
+      .spill_busy              (spill_busy[b]),
+      .agent_enable_write      (agent_enable_write),
+      .agent_enable_data       (agent_enable_data),
+      .agent_enable            (bank_agent_enable[b])
     );
   end
 
diff -ruN a/rtl/sdir_pkg.sv b/rtl/sdir_pkg.sv
--- a/rtl/sdir_pkg.sv
+++ b/rtl/sdir_pkg.sv
@@ -88,6 +88,7 @@
   localparam logic [6:0] REG_ECC_CE0 = 7'h08;
   localparam logic [6:0] REG_ECC_UE0 = 7'h0C;
   localparam logic [6:0] REG_INJECT = 7'h10;
+  localparam logic [6:0] REG_AGENT_ENABLE = 7'h11;
 
   // error log types
   localparam logic [1:0] ERR_ECC_UNCORRECTABLE = 2'd0;
diff -ruN a/rtl/sdir_regs.sv b/rtl/sdir_regs.sv
--- a/rtl/sdir_regs.sv
+++ b/rtl/sdir_regs.sv
@@ -41,7 +41,13 @@
   input  logic [1:0]               error_type,
 
   // host link
-  output logic [10:0]              node_id
+  output logic [10:0]              node_id,
+
+  // agent enable, held in the banks
+  output logic                     agent_enable_write,
+  output logic [AGENTS-1:0]        agent_enable_data,
+  input  logic [AGENTS-1:0]        agent_enable,
+  input  logic [TRACKER_ENTRIES-1:0] tracker_busy
 );
 
   localparam logic [31:0] NOT_READY = 32'd2;
@@ -56,6 +62,9 @@
   logic access_refused;
   logic write_now;
   logic log_line_pending;
+  logic agent_hold;
+  logic agent_done;
+  logic write_agent_enable;
 
   sdir_sync request_synchronizer (
     .clk      (clk),
@@ -64,12 +73,13 @@
   );
 
   // an access waits while a logged write error still lacks its line, so the log is never read half written
-  assign access_now = request_sync & ~acknowledge_q & ~test_mode & ~log_line_pending;
+  assign access_now = request_sync & ~acknowledge_q & ~test_mode & ~log_line_pending & ~agent_hold;
 
   // a request left high from before a reset is refused, since the ring node may have answered it already
   assign access_refused = ~request_seen_low | init_busy;
   assign write_now = access_now & ~access_refused & access_write;
-  assign acknowledge_next = ~test_mode & (access_now | (acknowledge_q & request_sync));
+  assign acknowledge_next = ~test_mode & ((access_now & ~write_agent_enable) | (agent_hold & agent_done & request_sync)
+                                         | (acknowledge_q & request_sync));
 
   // the ring node reads ready and acknowledge across the crossing, so a reset clears
   // them at once, also while the directory clock is stopped
@@ -108,6 +118,7 @@
   assign write_node_id = write_now & (access_address == REG_NODE_ID);
   assign write_err_log = write_now & (access_address == REG_ERR_LOG);
   assign write_inject = write_now & (access_address == REG_INJECT);
+  assign write_agent_enable = write_now & (access_address == REG_AGENT_ENABLE);
 
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_ecc_write
     assign write_ecc_ce[bank] = write_now & (access_address == REG_ECC_CE0 + 7'(bank));
@@ -267,6 +278,34 @@
     end
   end
 
+  // agent enable
+  // The write is answered only once every tracker entry that was valid as the new value took effect has
+  // freed, so no snoop formed with the old value is still outstanding. The entries are sampled two cycles
+  // after the write, when a lookup that read the old value has allocated its entry. A request that falls
+  // while it waits (a ring reset) is not answered.
+  logic [1:0]                 agent_sample;
+  logic [TRACKER_ENTRIES-1:0] agent_wait;
+
+  assign agent_enable_write = write_agent_enable;
+  assign agent_enable_data = access_data[AGENTS-1:0];
+  assign agent_done = agent_sample == '0 && agent_wait == '0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      agent_hold <= 1'b0;
+      agent_sample <= '0;
+      agent_wait <= '0;
+    end else begin
+      agent_hold <= write_agent_enable | (agent_hold & request_sync & ~agent_done);
+      agent_sample <= {agent_sample[0], write_agent_enable};
+      if (agent_sample[1]) begin
+        agent_wait <= tracker_busy;
+      end else begin
+        agent_wait <= agent_wait & tracker_busy;
+      end
+    end
+  end
+
   // read data
   logic [31:0] read_value;
 
@@ -282,6 +321,7 @@
       REG_ERR_LINE_LO: read_value = log_line[31:0];
       REG_ERR_LINE_HI: read_value[7:0] = log_line[39:32];
       REG_INJECT: read_value[15:0] = {inject_bank, inject_bit1, inject_bit0, inject_double, inject_arm};
+      REG_AGENT_ENABLE: read_value[AGENTS-1:0] = agent_enable;
       default: begin
         if (access_address[6:3] == 4'b0001) begin
           if (access_address[2]) begin
