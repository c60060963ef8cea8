diff --git a/rtl/pme_cluster.sv b/rtl/pme_cluster.sv
index 658a853..fd250c0 100644
--- a/rtl/pme_cluster.sv
+++ b/rtl/pme_cluster.sv
@@ -406,6 +406,7 @@ module pme_cluster
   // configuration
   logic config_idle;
   logic [31:0] status;
+  logic egress_held;
   logic top_valid;
   logic [127:0] top_data;
   logic top_pair;
@@ -433,6 +434,7 @@ module pme_cluster
     .iso_enable(iso_enable),
     .packet_count(packet_count),
     .status(status),
+    .egress_held(egress_held),
     .cfg_valid(cfg_valid),
     .cfg_op(cfg_op),
     .cfg_addr(cfg_addr),
@@ -491,7 +493,8 @@ module pme_cluster
     .m_axis_tkeep(m_axis_tkeep),
     .m_axis_tlast(m_axis_tlast),
     .m_axis_tvalid(m_axis_tvalid),
-    .m_axis_tready(m_axis_tready)
+    .m_axis_tready(m_axis_tready),
+    .held(egress_held)
   );
 
   // jtag
diff --git a/rtl/pme_config.sv b/rtl/pme_config.sv
index d7b190f..b968b7a 100644
--- a/rtl/pme_config.sv
+++ b/rtl/pme_config.sv
@@ -27,6 +27,7 @@ module pme_config
   input  logic                             iso_enable,
   input  logic [31:0]                      packet_count,
   output logic [31:0]                      status,
+  input  logic                             egress_held,
 
   output logic [NUM_LANES-1:0]             cfg_valid,
   output logic [3:0]                       cfg_op,
@@ -130,10 +131,13 @@ module pme_config
   assign emit_now = (state_q == STATE_EMIT) && (pending_q != '0) && !read_valid_q;
 
   // status word
+  logic egress_held_q;
   logic [63:0] status_word;
 
-  assign status_word = {packet_count, 24'd0, iso_enable, power_ack, inspect_q, lanes_on, lane_enable};
-  assign status = status_word[31:0];
+  assign status_word = {packet_count, 23'd0, egress_held_q, iso_enable, power_ack, inspect_q, lanes_on, lane_enable};
+
+  // the TAP's copy runs on tck, so it keeps bit 8 at zero
+  assign status = {status_word[31:9], 1'b0, status_word[7:0]};
 
   // read pair, formed from the command registers, which hold until it is taken
   logic [3:0] top_status;
@@ -372,6 +376,21 @@ module pme_config
     end
   end
 
+  // egress held: set in every cycle that a record waits at the port, and cleared when a
+  // STATUS_READ pair is taken, which carries the value from before the clear. A wait in
+  // the cycle of the clear sets it again.
+  logic status_taken;
+
+  assign status_taken = read_taken && read_top_q && (op_q == OP_STATUS_READ);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      egress_held_q <= 1'b0;
+    end else begin
+      egress_held_q <= egress_held || (egress_held_q && !status_taken);
+    end
+  end
+
   assign top_valid = top_valid_q;
   assign top_data = top_data_q;
   assign top_pair = top_pair_q;
diff --git a/rtl/pme_egress.sv b/rtl/pme_egress.sv
index d445cc0..ec17ab1 100644
--- a/rtl/pme_egress.sv
+++ b/rtl/pme_egress.sv
@@ -10,7 +10,8 @@ module pme_egress (
   output logic [15:0]  m_axis_tkeep,
   output logic         m_axis_tlast,
   output logic         m_axis_tvalid,
-  input  logic         m_axis_tready
+  input  logic         m_axis_tready,
+  output logic         held
 );
 
   logic         out_valid_q;
@@ -91,4 +92,7 @@ module pme_egress (
   assign m_axis_tkeep = out_keep_q;
   assign m_axis_tlast = out_last_q;
 
+  // a record waits in the port register: the register's enable is low
+  assign held = !out_free;
+
 endmodule
diff --git a/rtl/pme_pkg.sv b/rtl/pme_pkg.sv
index cca2b5a..b2ecb84 100644
--- a/rtl/pme_pkg.sv
+++ b/rtl/pme_pkg.sv
@@ -69,6 +69,6 @@ package pme_pkg;
   localparam int POWER_UP_MARGIN = 16;
 
   // tap
-  localparam logic [31:0] TAP_IDCODE = 32'h1A7C_0001;
+  localparam logic [31:0] TAP_IDCODE = 32'h2A7C_0001;
 
 endpackage
