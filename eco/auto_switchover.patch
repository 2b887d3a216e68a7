diff --git a/design.json b/design.json
index 921196d..c144f3e 100644
--- a/design.json
+++ b/design.json
@@ -64,18 +64,18 @@
     "data": [],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=min_payload",
-      "+test=slow_mac",
-      "+test=random_ready +seed=2",
-      "+test=stream_order,cameras_in_step",
-      "+test=pn_exhaustion",
-      "+test=resets +seed=3 +verilator+rand+reset+2",
-      "+test=power_up_ready_low,held_last_reset,crc_error,empty_packet,both_resets_held +verilator+rand+reset+2",
-      "+test=presentation_time,short_length",
-      "+test=rekey",
-      "+test=sa_init +verilator+rand+reset+2",
-      "+test=corner_cases,reset_ready"
+      "+test=workload +revision=eco",
+      "+test=min_payload +revision=eco",
+      "+test=slow_mac,pn_exhaustion +revision=eco",
+      "+test=random_ready +seed=2 +revision=eco",
+      "+test=stream_order,cameras_in_step +revision=eco",
+      "+test=resets +seed=3 +verilator+rand+reset+2 +revision=eco",
+      "+test=power_up_ready_low,held_last_reset,crc_error,empty_packet,both_resets_held +verilator+rand+reset+2 +revision=eco",
+      "+test=presentation_time,short_length +revision=eco",
+      "+test=rekey +revision=eco",
+      "+test=sa_init +verilator+rand+reset+2 +revision=eco",
+      "+test=corner_cases,reset_ready +revision=eco",
+      "+test=auto_switch +revision=eco"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/rtl/axil_regs.sv b/rtl/axil_regs.sv
index 1c3a2ab..1157826 100644
--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -52,7 +52,8 @@ module axil_regs
   input  logic [15:0] frame_sent_toggle,
   input  logic [15:0] crc_drop_toggle,
   input  logic [15:0] sa_drop_toggle,
-  input  logic [3:0] crc_error_toggle
+  input  logic [3:0] crc_error_toggle,
+  input  logic switch_event
 );
 
   // byte addresses
@@ -81,7 +82,7 @@ module axil_regs
   localparam logic [3:0] BLOCK_CRC_ERRORS = 4'h6;
   localparam logic [3:0] BLOCK_STREAM_CFG = 4'h8;
 
-  localparam logic [31:0] ID_VALUE = 32'hCB1D_0100;
+  localparam logic [31:0] ID_VALUE = 32'hCB1D_0101;
   localparam logic [31:0] PN_THRESHOLD_RESET = 32'hC000_0000;
   localparam logic [10:0] PAYLOAD_MIN = 11'(MIN_PAYLOAD);
   localparam logic [10:0] PAYLOAD_MAX = 11'(MAX_PAYLOAD);
@@ -454,6 +455,21 @@ module axil_regs
     end
   end
 
+  // automatic switch flag
+  // switch_event is held for two clk cycles, so exactly one edge of this clock samples it
+  logic switched_flag;
+  logic switched_clear;
+
+  assign switched_clear = write_irq_status && write_data[3] && write_strobe[0];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      switched_flag <= 1'b0;
+    end else begin
+      switched_flag <= (switched_flag && !switched_clear) || (count_enable && switch_event);
+    end
+  end
+
   // interrupt flags: command done, frame dropped, crc error, pn exhausted
   logic [3:0] irq_flags;
   logic [3:0] irq_set;
@@ -464,7 +480,7 @@ module axil_regs
       exhausted_event};
   assign irq_clear = write_irq_status ? {write_data[4] && write_strobe[0],
       write_data[2:0] & {3{write_strobe[0]}}} : 4'd0;
-  assign irq_status = {irq_flags[3], 1'b0, irq_flags[2:0]};
+  assign irq_status = {irq_flags[3], switched_flag, irq_flags[2:0]};
 
   always_ff @(posedge clk) begin
     if (reset) begin
diff --git a/rtl/camera_bridge.sv b/rtl/camera_bridge.sv
index 486f180..1435b43 100644
--- a/rtl/camera_bridge.sv
+++ b/rtl/camera_bridge.sv
@@ -120,6 +120,7 @@ module camera_bridge
   logic [15:0] crc_drop_toggle;
   logic [15:0] sa_drop_toggle;
   logic [3:0] crc_error_toggle;
+  logic switch_event;
 
   // camera port arrays
   logic [63:0] csi_data [4];
@@ -359,6 +360,7 @@ module camera_bridge
     .desc_write_ready(sa_desc_write_ready),
     .pn_threshold(pn_threshold),
     .exhausted(exhausted),
+    .switch_event(switch_event),
     .active_an(active_an),
     .core_ready(core_ready)
   );
@@ -613,7 +615,8 @@ module camera_bridge
     .frame_sent_toggle(frame_sent_toggle),
     .crc_drop_toggle(crc_drop_toggle),
     .sa_drop_toggle(sa_drop_toggle),
-    .crc_error_toggle(crc_error_toggle)
+    .crc_error_toggle(crc_error_toggle),
+    .switch_event(switch_event)
   );
 
 endmodule
diff --git a/rtl/sa_context.sv b/rtl/sa_context.sv
index f6b4448..e1cf231 100644
--- a/rtl/sa_context.sv
+++ b/rtl/sa_context.sv
@@ -50,10 +50,9 @@ module sa_context
   output logic [63:0] desc_write_data,
   input  logic desc_write_ready,
 
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0] pn_threshold,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic [15:0] exhausted,
+  output logic switch_event,
   output logic [31:0] active_an,
   output logic core_ready
 );
@@ -109,7 +108,9 @@ module sa_context
   lookup_state_t lookup_state_next;
   frame_t lookup_frame;
   logic [1:0] lookup_an;
+  logic [1:0] lookup_read;
   logic lookup_drop;
+  logic read_at_threshold;
   logic [STATE_BITS-1:0] state_read;
   logic [255:0] key_read;
 
@@ -149,6 +150,16 @@ module sa_context
   assign read_valid = state_read[STATE_VALID_BIT];
   assign read_in_use = state_read[STATE_IN_USE_BIT];
 
+  // written as a ripple from the low bit, which meets the cycle with fewer cells than a tree compare
+  function automatic logic pn_below(input logic [31:0] pn, input logic [31:0] threshold);
+    logic below;
+    below = 1'b0;
+    for (int i = 0; i < 32; i++) begin
+      below = (!pn[i] && threshold[i]) || (!(pn[i] ^ threshold[i]) && below);
+    end
+    return below;
+  endfunction
+
   // lookup checks
   logic [1:0] candidate_an;
   logic [5:0] candidate_sa;
@@ -158,13 +169,45 @@ module sa_context
   logic drop_now;
   logic exhausted_now;
 
-  assign candidate_an = stream_an[lookup_frame.stream];
+  // reads of one lookup
+  localparam logic [1:0] READ_ACTIVE = 2'd0;
+  localparam logic [1:0] READ_STANDBY = 2'd1;
+  localparam logic [1:0] READ_AGAIN = 2'd2;
+
+  logic [1:0] stream_active_an;
+
+  assign stream_active_an = stream_an[lookup_frame.stream];
+  assign candidate_an = (lookup_read == READ_ACTIVE) ? stream_active_an : (lookup_an ^ 2'b01);
   assign candidate_sa = {lookup_frame.stream, candidate_an};
   assign lookup_sa = {lookup_frame.stream, lookup_an};
   assign pn_exhausted = (read_pn == 32'hFFFF_FFFF);
   assign pn_last = (read_pn == 32'hFFFF_FFFE);
   assign drop_now = !read_valid || pn_exhausted;
-  assign exhausted_now = read_valid && (pn_exhausted || pn_last) && (lookup_an == candidate_an);
+  assign exhausted_now = read_valid && (pn_exhausted || pn_last) && (lookup_an == stream_active_an);
+
+  // automatic switch
+  logic software_switch;
+  logic read_standby;
+  logic standby_ready;
+  logic read_again;
+  logic lookup_final;
+  logic switch_now;
+  logic [1:0] switch_pulse;
+
+  assign software_switch = (command_state == COMMAND_IDLE) && core_ready && cmd_req && !cmd_ack
+                        && (cmd_opcode == CMD_SWITCH);
+
+  // a standby at its last PN is never taken: its frame would use that PN while the active AN
+  // still names the old SA, so EXHAUSTED would not be set
+  assign standby_ready = read_valid && !read_at_threshold && !pn_last;
+
+  assign read_standby = (lookup_state == LOOKUP_EVALUATE) && (lookup_read == READ_ACTIVE)
+                     && read_valid && read_at_threshold;
+  assign switch_now = (lookup_state == LOOKUP_EVALUATE) && (lookup_read == READ_STANDBY) && standby_ready
+                   && (stream_active_an == (lookup_an ^ 2'b01)) && !software_switch;
+  assign read_again = (lookup_state == LOOKUP_EVALUATE) && (lookup_read == READ_STANDBY) && !switch_now;
+  assign lookup_final = (lookup_state == LOOKUP_EVALUATE) && !read_standby && !read_again;
+  assign switch_event = |switch_pulse;
 
   // frames in flight
   logic command_waiting;
@@ -246,7 +289,7 @@ module sa_context
       end
       LOOKUP_ACCESS: lookup_state_next = LOOKUP_CAPTURE;
       LOOKUP_CAPTURE: lookup_state_next = LOOKUP_EVALUATE;
-      LOOKUP_EVALUATE: lookup_state_next = LOOKUP_DONE;
+      LOOKUP_EVALUATE: lookup_state_next = (read_standby || read_again) ? LOOKUP_WAIT : LOOKUP_DONE;
       LOOKUP_DONE: begin
         if (handover) begin
           lookup_state_next = LOOKUP_IDLE;
@@ -269,11 +312,18 @@ module sa_context
   always_ff @(posedge clk) begin
     if (frame_valid && frame_ready) begin
       lookup_frame <= frame;
+      lookup_read <= READ_ACTIVE;
+    end
+    if (read_standby) begin
+      lookup_read <= READ_STANDBY;
+    end
+    if (read_again) begin
+      lookup_read <= READ_AGAIN;
     end
     if (lookup_issue) begin
       lookup_an <= candidate_an;
     end
-    if (lookup_state == LOOKUP_EVALUATE) begin
+    if (lookup_final) begin
       lookup_drop <= drop_now;
     end
     if ((lookup_state == LOOKUP_CAPTURE) || (command_state == COMMAND_CAPTURE)) begin
@@ -284,6 +334,12 @@ module sa_context
     end
   end
 
+  // the compare is loaded in every cycle, because the spare flops beside the SA memories have no
+  // clock gate, and EVALUATE always follows CAPTURE
+  always_ff @(posedge clk) begin
+    read_at_threshold <= !pn_below(sa_state_read_data[STATE_PN_LSB +: 32], pn_threshold);
+  end
+
   // job stage and aes start
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -473,6 +529,23 @@ module sa_context
 
   assign install_stream = command_sa[5:2];
 
+  // the automatic switch writes the active an through the path of the switch command
+  logic an_write;
+  logic [3:0] an_write_stream;
+  logic [1:0] an_write_value;
+
+  assign an_write = software_switch || switch_now;
+  assign an_write_stream = switch_now ? lookup_frame.stream : cmd_argument[3:0];
+  assign an_write_value = switch_now ? lookup_an : cmd_argument[5:4];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      switch_pulse <= 2'd0;
+    end else begin
+      switch_pulse <= {switch_pulse[0], switch_now};
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       exhausted <= '0;
@@ -480,12 +553,12 @@ module sa_context
         stream_an[s] <= 2'd0;
       end
     end else begin
-      if ((lookup_state == LOOKUP_EVALUATE) && exhausted_now) begin
+      if (lookup_final && exhausted_now) begin
         exhausted[lookup_frame.stream] <= 1'b1;
       end
-      if ((command_state == COMMAND_IDLE) && core_ready && cmd_req && !cmd_ack && (cmd_opcode == CMD_SWITCH)) begin
-        stream_an[cmd_argument[3:0]] <= cmd_argument[5:4];
-        exhausted[cmd_argument[3:0]] <= 1'b0;
+      if (an_write) begin
+        stream_an[an_write_stream] <= an_write_value;
+        exhausted[an_write_stream] <= 1'b0;
       end
       if ((command_state == COMMAND_WRITE) && command_port_grant && (command_opcode == CMD_INSTALL)
           && (stream_an[install_stream] == command_sa[1:0])) begin
@@ -534,7 +607,7 @@ module sa_context
         sa_key_address <= candidate_sa;
       end
 
-      if ((lookup_state == LOOKUP_EVALUATE) && !drop_now) begin
+      if (lookup_final && !drop_now) begin
         sa_state_enable <= 1'b1;
         sa_state_write_enable <= 1'b1;
         sa_state_address <= lookup_sa;
