ECO 2, the partition's sticky probe-stall bit: INFO bit 8 is set in every cycle in which a sample
waits at the input buffer and only the probe queue keeps the pass from starting, and is cleared by
a write of one. Applied by make to a copy of release 3.0's RTL.

diff --git a/rtl/partition/teq_config.sv b/rtl/partition/teq_config.sv
--- a/rtl/partition/teq_config.sv
+++ b/rtl/partition/teq_config.sv
@@ -11,6 +11,7 @@ module teq_config #(
   input  logic                       rst_n,
   input  logic                       scan_en,
   input  logic                       clear_done,
+  input  logic                       stall_set,
 
   input  logic                       cfg_req_valid,
   output logic                       cfg_req_ready,
@@ -102,6 +103,7 @@ module teq_config #(
 
   // register read
   logic [15:0] reg_rdata;
+  logic        stall;
 
   always_comb begin
     reg_rdata = '0;
@@ -118,6 +120,7 @@ module teq_config #(
     end
     if (req_addr == INFO_ADDR) begin
       reg_rdata[3:0] = 4'(CANDIDATES);
+      reg_rdata[8]   = stall;
     end
   end
 
@@ -144,6 +147,20 @@ module teq_config #(
 
   assign reg_write = reg_access && req_write;
 
+  // probe stall, sticky until a write of one to INFO bit 8
+  // A set in the cycle of the clear wins, so no stall cycle is lost.
+  logic stall_clear;
+
+  assign stall_clear = reg_write && (req_addr == INFO_ADDR) && req_wdata[8];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stall <= 1'b0;
+    end else begin
+      stall <= stall_set || (stall && !stall_clear);
+    end
+  end
+
   for (genvar c = 0; c < CANDIDATES; c++) begin : g_delay
     logic       delay_clk;
     logic [5:0] value;
diff --git a/rtl/partition/teq_partition.sv b/rtl/partition/teq_partition.sv
--- a/rtl/partition/teq_partition.sv
+++ b/rtl/partition/teq_partition.sv
@@ -97,6 +97,7 @@ module teq_partition #(
   logic [3:0]                 cfg_step;
   logic [7:0]                 cfg_train;
   logic [CANDIDATES-1:0][5:0] cfg_delay;
+  logic                       stall_set;
 
   teq_config #(
     .CANDIDATES (CANDIDATES)
@@ -105,6 +106,7 @@ module teq_partition #(
     .rst_n         (reset_n),
     .scan_en       (scan_en),
     .clear_done    (clear_done),
+    .stall_set     (stall_set),
     .cfg_req_valid (cfg_req_valid),
     .cfg_req_ready (cfg_req_ready),
     .cfg_req_write (cfg_req_write),
@@ -147,6 +149,7 @@ module teq_partition #(
     .sample_data      (head_data),
     .sample_take      (pass_start),
     .result_room      (result_room),
+    .stall_set        (stall_set),
     .cfg_step         (cfg_step),
     .cfg_train        (cfg_train),
     .cfg_delay        (cfg_delay),
diff --git a/rtl/partition/teq_pass_sequencer.sv b/rtl/partition/teq_pass_sequencer.sv
--- a/rtl/partition/teq_pass_sequencer.sv
+++ b/rtl/partition/teq_pass_sequencer.sv
@@ -18,6 +18,7 @@ module teq_pass_sequencer #(
   input  logic [11:0]                sample_data,
   output logic                       sample_take,
   input  logic                       result_room,
+  output logic                       stall_set,
 
   input  logic [3:0]                 cfg_step,
   input  logic [7:0]                 cfg_train,
@@ -57,6 +58,9 @@ module teq_pass_sequencer #(
   // pass start and slot counter
   assign sample_take = clear_done && sample_valid && result_room && (slot >= LAST_SLOT);
 
+  // a sample held back by the probe queue alone
+  assign stall_set = clear_done && sample_valid && !result_room && (slot >= LAST_SLOT);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       slot <= IDLE_SLOT;
