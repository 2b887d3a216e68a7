--- a/design.json
+++ b/design.json
@@ -64,18 +64,18 @@
     "data": [],
     "seconds": 40,
     "plusargs": [
-      "+test=workload +revision=eco",
-      "+test=min_payload +revision=eco",
-      "+test=slow_mac,pn_exhaustion +revision=eco",
-      "+test=random_ready +seed=2 +revision=eco",
-      "+test=stream_order,cameras_in_step +revision=eco",
-      "+test=resets +seed=3 +verilator+rand+reset+2 +revision=eco",
-      "+test=power_up_ready_low,held_last_reset,crc_error,empty_packet,both_resets_held +verilator+rand+reset+2 +revision=eco",
-      "+test=presentation_time,short_length +revision=eco",
-      "+test=rekey +revision=eco",
-      "+test=sa_init +verilator+rand+reset+2 +revision=eco",
-      "+test=corner_cases,reset_ready +revision=eco",
-      "+test=auto_switch +revision=eco"
+      "+test=workload +revision=mfix",
+      "+test=min_payload +revision=mfix",
+      "+test=slow_mac,pn_exhaustion +revision=mfix",
+      "+test=random_ready +seed=2 +revision=mfix",
+      "+test=stream_order,cameras_in_step +revision=mfix",
+      "+test=resets +seed=3 +verilator+rand+reset+2 +revision=mfix",
+      "+test=power_up_ready_low,held_last_reset,crc_error,empty_packet,both_resets_held +verilator+rand+reset+2 +revision=mfix",
+      "+test=presentation_time,rekey,short_length +revision=mfix",
+      "+test=sa_init +verilator+rand+reset+2 +revision=mfix",
+      "+test=corner_cases,reset_ready +revision=mfix",
+      "+test=auto_switch +revision=mfix",
+      "+test=switch_control +revision=mfix"
     ]
   },
   "spec": "doc/specification.rst",
--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -2,6 +2,7 @@
   import camera_bridge_pkg::*;
 (
   input  logic clk,
+  input  logic core_clk,
   input  logic reset,
 
   // register bus
@@ -33,6 +34,7 @@
   output logic [10:0] payload_size [16],
   output logic [15:0] stream_priority,
   output logic [31:0] pn_threshold,
+  output logic auto_switch,
 
   // commands
   output logic cmd_req,
@@ -82,7 +84,7 @@
   localparam logic [3:0] BLOCK_CRC_ERRORS = 4'h6;
   localparam logic [3:0] BLOCK_STREAM_CFG = 4'h8;
 
-  localparam logic [31:0] ID_VALUE = 32'hCB1D_0101;
+  localparam logic [31:0] ID_VALUE = 32'hCB1D_0102;
   localparam logic [31:0] PN_THRESHOLD_RESET = 32'hC000_0000;
   localparam logic [10:0] PAYLOAD_MIN = 11'(MIN_PAYLOAD);
   localparam logic [10:0] PAYLOAD_MAX = 11'(MAX_PAYLOAD);
@@ -343,6 +345,17 @@
     end
   end
 
+  // automatic switch control
+  // clocked by clk, since its spare flop hangs on a clk leaf beside u_sa. it takes a write one clk
+  // cycle before the registers on axi_clk do, and the reset at the first clk edge inside it.
+  always_ff @(posedge core_clk) begin
+    if (reset) begin
+      auto_switch <= 1'b1;
+    end else if (write_control && write_strobe[0]) begin
+      auto_switch <= write_data[4];
+    end
+  end
+
   // the stored payload size is the clamped one, so a read returns the value in use
   logic [3:0] write_stream;
   logic [7:0] payload_merged;
@@ -505,7 +518,7 @@
         4'h0, 4'h1: begin
           case (read_address)
             ADDRESS_ID: read_value = ID_VALUE;
-            ADDRESS_CONTROL: read_value = {28'd0, port_enable};
+            ADDRESS_CONTROL: read_value = {27'd0, auto_switch, port_enable};
             ADDRESS_STATUS: read_value = {29'd0, command_busy, core_ready_sample,
                 core_in_reset_sample};
             ADDRESS_IRQ_STATUS: read_value = {27'd0, irq_status};
--- a/rtl/camera_bridge.sv
+++ b/rtl/camera_bridge.sv
@@ -106,6 +106,7 @@
   logic [10:0] payload_size [16];
   logic [15:0] stream_priority;
   logic [31:0] pn_threshold;
+  logic auto_switch;
   logic cmd_req;
   logic [2:0] cmd_opcode;
   logic [6:0] cmd_argument;
@@ -363,6 +364,7 @@
     .desc_write_data(sa_desc_write_data),
     .desc_write_ready(sa_desc_write_ready),
     .pn_threshold(pn_threshold),
+    .auto_switch(auto_switch),
     .exhausted(exhausted),
     .switch_event(switch_event),
     .active_an(active_an),
@@ -591,6 +593,7 @@
   // register file
   axil_regs u_regs (
     .clk(axi_clk),
+    .core_clk(clk),
     .reset(axi_reset),
     .s_axil_awaddr(s_axil_awaddr),
     .s_axil_awvalid(s_axil_awvalid),
@@ -614,6 +617,7 @@
     .payload_size(payload_size),
     .stream_priority(stream_priority),
     .pn_threshold(pn_threshold),
+    .auto_switch(auto_switch),
     .cmd_req(cmd_req),
     .cmd_opcode(cmd_opcode),
     .cmd_argument(cmd_argument),
--- a/rtl/sa_context.sv
+++ b/rtl/sa_context.sv
@@ -51,6 +51,7 @@
   input  logic desc_write_ready,
 
   input  logic [31:0] pn_threshold,
+  input  logic auto_switch,
   output logic [15:0] exhausted,
   output logic switch_event,
   output logic [31:0] active_an,
@@ -198,11 +199,12 @@
                         && (cmd_opcode == CMD_SWITCH);
 
   // a standby at its last PN is never taken: its frame would use that PN while the active AN
-  // still names the old SA, so EXHAUSTED would not be set
-  assign standby_ready = read_valid && !read_at_threshold && !pn_last;
+  // still names the old SA, so EXHAUSTED would not be set. with the automatic switch off, the first
+  // read never reads the standby and a standby read is never ready.
+  assign standby_ready = read_valid && !read_at_threshold && !pn_last && auto_switch;
 
   assign read_standby = (lookup_state == LOOKUP_EVALUATE) && (lookup_read == READ_ACTIVE)
-                     && read_valid && read_at_threshold;
+                     && read_valid && read_at_threshold && auto_switch;
   assign switch_now = (lookup_state == LOOKUP_EVALUATE) && (lookup_read == READ_STANDBY) && standby_ready
                    && (stream_active_an == (lookup_an ^ 2'b01)) && !software_switch;
   assign read_again = (lookup_state == LOOKUP_EVALUATE) && (lookup_read == READ_STANDBY) && !switch_now;
