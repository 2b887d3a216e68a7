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
-      "+test=stream_order +revision=eco",
-      "+test=resets +seed=3 +verilator+rand+reset+2 +revision=eco",
-      "+test=crc_error +revision=eco",
-      "+test=presentation_time +revision=eco",
-      "+test=rekey +revision=eco",
-      "+test=sa_init +verilator+rand+reset+2 +revision=eco",
-      "+test=corner_cases +revision=eco",
-      "+test=auto_switch +revision=eco"
+      "+test=workload +revision=mfix",
+      "+test=min_payload +revision=mfix",
+      "+test=slow_mac,pn_exhaustion +revision=mfix",
+      "+test=random_ready +seed=2 +revision=mfix",
+      "+test=stream_order +revision=mfix",
+      "+test=resets +seed=3 +verilator+rand+reset+2 +revision=mfix",
+      "+test=crc_error +revision=mfix",
+      "+test=presentation_time,rekey +revision=mfix",
+      "+test=sa_init +verilator+rand+reset+2 +revision=mfix",
+      "+test=corner_cases +revision=mfix",
+      "+test=auto_switch +revision=mfix",
+      "+test=switch_control +revision=mfix"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/camera_bridge_model.sv
+++ b/model/camera_bridge_model.sv
@@ -331,12 +331,16 @@
     return record;
   endfunction
 
-  // revision under test: the base unless +revision=eco
+  // revision under test: the base unless +revision=eco or +revision=mfix. the metal-fix revision is the
+  // ECO revision with the automatic switch under the control of CONTROL.AUTO_SWITCH
   bit eco_revision;
+  bit mfix_revision;
 
   function automatic void read_revision();
     string name;
-    eco_revision = $value$plusargs("revision=%s", name) && name == "eco";
+    if (!$value$plusargs("revision=%s", name)) name = "base";
+    mfix_revision = name == "mfix";
+    eco_revision = name == "eco" || mfix_revision;
   endfunction
 
   // ECO revision: an active SA at or past PN_THRESHOLD hands its stream to a ready standby (AN xor 1).
@@ -350,10 +354,12 @@
   endfunction
 
   // the SA that a frame uses, and whether its stream switches: the frame takes its PN from the
-  // standby when it switches, else from the active SA by the base rules
+  // standby when it switches, else from the active SA by the base rules. auto_switch is AUTO_SWITCH,
+  // which is 1 in the ECO revision
   function automatic sa_record frame_sa(sa_record active, sa_record standby, logic [31:0] threshold,
-                                        output bit switched);
-    switched = eco_revision && sa_at_threshold(active, threshold) && standby_ready(standby, threshold);
+                                        bit auto_switch, output bit switched);
+    switched = eco_revision && auto_switch && sa_at_threshold(active, threshold)
+            && standby_ready(standby, threshold);
     return switched ? standby : active;
   endfunction
 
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
@@ -103,6 +103,7 @@
   logic [10:0] payload_size [16];
   logic [15:0] stream_priority;
   logic [31:0] pn_threshold;
+  logic auto_switch;
   logic cmd_req;
   logic [2:0] cmd_opcode;
   logic [6:0] cmd_argument;
@@ -359,6 +360,7 @@
     .desc_write_data(sa_desc_write_data),
     .desc_write_ready(sa_desc_write_ready),
     .pn_threshold(pn_threshold),
+    .auto_switch(auto_switch),
     .exhausted(exhausted),
     .switch_event(switch_event),
     .active_an(active_an),
@@ -577,6 +579,7 @@
   // register file
   axil_regs u_regs (
     .clk(axi_clk),
+    .core_clk(clk),
     .reset(axi_reset),
     .s_axil_awaddr(s_axil_awaddr),
     .s_axil_awvalid(s_axil_awvalid),
@@ -600,6 +603,7 @@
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
--- a/tb/camera_bridge_tb_pkg.sv
+++ b/tb/camera_bridge_tb_pkg.sv
@@ -24,6 +24,7 @@
   localparam logic [15:0] REG_STREAM_CFG = 16'h0200;
 
   function automatic logic [31:0] id_value();
+    if (mfix_revision) return 32'hcb1d_0102;
     return eco_revision ? 32'hcb1d_0101 : 32'hcb1d_0100;
   endfunction
 
@@ -114,6 +115,7 @@
     // ECO revision: the PN_THRESHOLD values that a lookup may have seen, the automatic switches seen, and
     // whether every frame must switch where the rules say so (no command or reset can meet it)
     logic [31:0] thresholds [$];
+    bit auto_switch_settings [$];
     int switches [16];
     bit switch_strict;
 
@@ -129,6 +131,7 @@
       for (int stream = 0; stream < 16; stream++) descriptor[stream] = '0;
       for (int stream = 0; stream < 16; stream++) switches[stream] = 0;
       thresholds.push_back(32'hc000_0000);
+      auto_switch_settings.push_back(1'b1);
       switch_strict = 1'b0;
       core_reset();
       clear_counts();
@@ -183,7 +186,17 @@
       while (thresholds.size() > 1) void'(thresholds.pop_front());
     endfunction
 
-    // whether some state of the SA under AN an, of its standby and of PN_THRESHOLD gives the outcome
+    // metal-fix revision: the AUTO_SWITCH values that a lookup may have seen
+    function void auto_switch_write(bit value);
+      if (auto_switch_settings[auto_switch_settings.size() - 1] != value) auto_switch_settings.push_back(value);
+    endfunction
+
+    function void forget_old_auto_switch();
+      while (auto_switch_settings.size() > 1) void'(auto_switch_settings.pop_front());
+    endfunction
+
+    // whether some state of the SA under AN an, of its standby, of PN_THRESHOLD and of AUTO_SWITCH gives
+    // the outcome
     function bit may_switch(int stream, int an, bit outcome);
       int active;
       int standby;
@@ -192,9 +205,11 @@
       foreach (sa[active][i]) begin
         foreach (sa[standby][j]) begin
           foreach (thresholds[k]) begin
-            bit switched;
-            void'(frame_sa(sa[active][i], sa[standby][j], thresholds[k], switched));
-            if (switched == outcome) return 1'b1;
+            foreach (auto_switch_settings[m]) begin
+              bit switched;
+              void'(frame_sa(sa[active][i], sa[standby][j], thresholds[k], auto_switch_settings[m], switched));
+              if (switched == outcome) return 1'b1;
+            end
           end
         end
       end
--- a/tb/camera_bridge_tests.sv
+++ b/tb/camera_bridge_tests.sv
@@ -21,7 +21,7 @@
     logic [4:0] irq_enable;
 
     function automatic logic [31:0] writable_bits(logic [15:0] address);
-      if (address == REG_CONTROL) return 32'h0000_000f;
+      if (address == REG_CONTROL) return mfix_revision ? 32'h0000_001f : 32'h0000_000f;
       if (address == REG_IRQ_ENABLE) return 32'h0000_001f;
       if (address inside {REG_PN_THRESHOLD, REG_SCI_LO, REG_SCI_HI, REG_PN_INIT, REG_DESC_LO, REG_DESC_HI}) return '1;
       if (address >= REG_STREAM_CFG && address < REG_STREAM_CFG + 16'd64 && address[1:0] == 2'd0) return 32'h0001_07ff;
@@ -36,9 +36,10 @@
 
     function automatic void registers_reset();
       register_value.delete();
-      register_value[REG_CONTROL] = 32'd0;
+      register_value[REG_CONTROL] = mfix_revision ? 32'h0000_0010 : 32'd0;
       register_value[REG_PN_THRESHOLD] = 32'hc000_0000;
       board.threshold_write(32'hc000_0000);
+      board.auto_switch_write(1'b1);
       for (int s = 0; s < 16; s++) register_value[REG_STREAM_CFG + 16'(4 * s)] = 32'd1440;
       for (int k = 0; k < 4; k++) key_register[k] = 'x;
     endfunction
@@ -69,6 +70,7 @@
       end
       if (address == REG_IRQ_ENABLE) irq_enable = register_value[address][4:0];
       if (address == REG_PN_THRESHOLD) board.threshold_write(register_value[address]);
+      if (address == REG_CONTROL && mfix_revision) board.auto_switch_write(register_value[address][4]);
     endtask
 
     task automatic read_register(logic [15:0] address, output logic [31:0] value, input bit now = 1'b0);
@@ -202,8 +204,13 @@
       set_stream(stream, payload_size, high_priority);
     endtask
 
+    // CONTROL with new port enables, and AUTO_SWITCH as it stands
+    function automatic logic [31:0] control_value(logic [3:0] ports);
+      return {27'd0, mfix_revision && register_value[REG_CONTROL][4], ports};
+    endfunction
+
     task automatic enable_ports(logic [3:0] ports);
-      write_register(REG_CONTROL, {28'd0, ports});
+      write_register(REG_CONTROL, control_value(ports));
       for (int p = 0; p < 4; p++) begin
         if (ports[p]) begin
           board.ingress[p].resync();
@@ -424,7 +431,7 @@
       check_register(REG_ID, id_value());
       wait_core_ready();
       check_register(REG_STATUS, 32'h0000_0002);
-      check_register(REG_CONTROL, 32'd0);
+      check_register(REG_CONTROL, control_value(4'h0));
       check_register(REG_PN_THRESHOLD, 32'hc000_0000);
       check_register(REG_STREAM_CFG, 32'd1440);
       check_register(REG_EXHAUSTED, 32'd0);
@@ -556,7 +563,7 @@
         if (chance(50) && address != REG_CONTROL && !(address >= REG_KEY0 && address < REG_KEY0 + 16'd16)) begin
           write_register(address, random32(), 4'($urandom_range(15)));
         end else if (address == REG_CONTROL) begin
-          write_register(address, 32'h0000_000f, 4'($urandom_range(15)) | 4'h1);
+          write_register(address, control_value(4'hf), 4'($urandom_range(15)) | 4'h1);
         end
         check_known_register(address);
       end
@@ -726,7 +733,7 @@
       else if (core) core_reset();
       else axi_reset();
       fork
-        if (axi) write_register(REG_CONTROL, 32'h0000_000f, 4'hf, 1'b1);
+        if (axi) write_register(REG_CONTROL, control_value(4'hf), 4'hf, 1'b1);
         else axil.write(REG_COMMAND, {17'd0, 7'h33, 5'd0, OP_SWITCH}, 4'hf, response, 1'b1);
         read_register(REG_ID, id, 1'b1);
       join
@@ -768,7 +775,7 @@
       if (mac_in_frame) fail("the MAC port is still inside a frame after the core reset");
       if (board.error_frames == cut) fail("the frame on the MAC port at the core reset did not end with eg_error");
       check_register(REG_ACTIVE_AN, 32'd0);
-      check_register(REG_CONTROL, 32'h0000_000f);
+      check_register(REG_CONTROL, control_value(4'hf));
       if (axi) begin
         for (int p = 0; p < 4; p++) set_stream(4 * p, 512);
         write_register(REG_IRQ_ENABLE, 32'h0000_0010);
@@ -1098,7 +1105,7 @@
         send_line(s / 4, s % 4, 100);
       end
       drain();
-      write_register(REG_CONTROL, 32'd0);
+      write_register(REG_CONTROL, control_value(4'h0));
       enable_ports(4'hf);
       for (int s = 0; s < 16; s++) send_line(s / 4, s % 4, 100);
       for (int s = 0; s < 16; s++) send_frame(s / 4, s % 4, 1, 100, 16'(s + 16));
@@ -1593,7 +1600,7 @@
       for (int offset = 0; offset < 12; offset++) begin
         for (int k = 0; k < 40; k++) send_short(3, 0, DT_GENERIC_SHORT, 16'(random32()));
         wait_cycles(4 + offset);
-        write_register(REG_CONTROL, 32'h0000_0007);
+        write_register(REG_CONTROL, control_value(4'h7));
         wait_cycles(60);
         if (csi_ready_level[3] !== 1'b1) fail("csi3_ready is low while port 3 is disabled");
         enable_ports(4'hf);
@@ -2260,6 +2267,438 @@
     endtask
 
 
+    // software control of the automatic switch, metal-fix revision
+
+    task automatic set_auto_switch(bit value);
+      write_register(REG_CONTROL, {27'd0, value, register_value[REG_CONTROL][3:0]});
+      board.forget_old_auto_switch();
+    endtask
+
+    // stream 1 is armed with AN 0 active, and nothing left of an earlier switch
+    task automatic rearm_stream_one();
+      switch_an(1, 0);
+      write_register(REG_IRQ_STATUS, 32'h0000_0008);
+      board.forget_old_an(1);
+      board.forget_old_sa(4);
+      board.forget_old_sa(5);
+    endtask
+
+    // the last frame of stream 1 since mark: its AN, or OUTCOME_DROPPED, and its first beat
+    function automatic int stream_one_outcome(int mark, output longint unsigned first_beat);
+      int outcome;
+      outcome = OUTCOME_DROPPED;
+      first_beat = 0;
+      for (int i = mark; i < board.frames.size(); i++) begin
+        if (board.frames[i].stream == 1) begin
+          outcome = board.frames[i].an;
+          first_beat = board.frames[i].first_beat;
+        end
+      end
+      return outcome;
+    endfunction
+
+    // SA_SWITCHED and ACTIVE_AN agree with the frame: a switch shows in both, and no switch in neither
+    task automatic check_switch_outcome(int outcome, bit event_may_be_lost, string where);
+      logic [31:0] status;
+      logic [31:0] active;
+      read_register(REG_IRQ_STATUS, status);
+      read_register(REG_ACTIVE_AN, active);
+      where = $sformatf("%s: frame %s, SA_SWITCHED %b, ACTIVE_AN %h", where, outcome_name(outcome), status[3], active);
+      if (outcome != 0 && outcome != 1) fail(where);
+      else if (active[3:2] != 2'(outcome)) fail(where);
+      else if (status[3] && outcome != 1) fail(where);
+      else if (!status[3] && outcome == 1 && !event_may_be_lost) fail(where);
+    endtask
+
+    // the outcomes of a sweep change once, as the request moves from after the lookup to before it
+    function automatic void check_one_change(int outcomes [$], string what);
+      int changes;
+      changes = 0;
+      for (int i = 1; i < outcomes.size(); i++) begin
+        if (outcomes[i] != outcomes[i - 1]) changes++;
+      end
+      if (changes != 1) fail($sformatf("%s: the outcome changed %0d times across the sweep, %p", what, changes, outcomes));
+    endfunction
+
+    // CONTROL: reset value, both fields, byte strobes, and a read in the cycle of a write
+    task automatic control_register();
+      logic [31:0] values [$];
+
+      check_register(REG_ID, 32'hcb1d_0102);
+      check_register(REG_CONTROL, 32'h0000_0010, '1, " (reset value)");
+
+      write_register(REG_CONTROL, 32'hffff_ffe5);
+      check_known_register(REG_CONTROL);
+      write_register(REG_CONTROL, 32'hffff_ff1a, 4'b1110);
+      check_register(REG_CONTROL, 32'h0000_0005, '1, " (byte 0 not written)");
+      write_register(REG_CONTROL, 32'h0000_0013, 4'b0001);
+      check_known_register(REG_CONTROL);
+      write_register(REG_CONTROL, 32'hffff_ff0c, 4'b0001);
+      check_known_register(REG_CONTROL);
+      write_register(REG_CONTROL, 32'h0000_0000, 4'b0000);
+      check_register(REG_CONTROL, 32'h0000_000c, '1, " (no byte written)");
+
+      values = '{32'h0000_0010, 32'h0000_001f, 32'h0000_0003, 32'h0000_0019};
+      foreach (values[i]) begin
+        logic [31:0] seen;
+        fork
+          write_register(REG_CONTROL, values[i], 4'hf, 1'b1);
+          read_register(REG_CONTROL, seen, 1'b1);
+        join
+        if (axil.address_cycle != axil.read_cycle) fail("the write and the read of CONTROL were not accepted in one cycle");
+        if (seen !== values[i]) begin
+          fail($sformatf("a read of CONTROL in the cycle of its write returned %h, expected %h", seen, values[i]));
+        end
+      end
+
+      set_auto_switch(1'b1);
+      enable_ports(4'hf);
+    endtask
+
+    // AUTO_SWITCH at 0: an SA at the threshold with a ready standby is kept, and runs to exhaustion as in the
+    // base revision. set to 1 again, the stream leaves it at the next frame
+    task automatic switch_off();
+      int mark;
+
+      set_threshold(SWITCH_THRESHOLD);
+      set_auto_switch(1'b0);
+      configure_stream(1, 88);
+      install_random_sa(1, 0, SWITCH_THRESHOLD - 32'd2);
+      install_random_sa(1, 1, 32'h0000_0020);
+      write_register(REG_IRQ_ENABLE, 32'h0000_0009);
+      rebase_counters();
+      send_frame_start(0, 1, 16'h0d01);
+      mark = board.frames.size();
+      send_lines(1, 6);
+      drain();
+      expect_frames(0, SWITCH_THRESHOLD - 32'd2, 6);
+      check_stream_frames(1, mark, "AUTO_SWITCH 0 past the threshold");
+      check_register(REG_ACTIVE_AN, 32'd0, 32'h0000_000c);
+      check_register(REG_EXHAUSTED, 32'd0);
+      check_switched(1'b0, "AUTO_SWITCH 0 past the threshold");
+
+      install_random_sa(1, 0, 32'hffff_fffc);
+      rebase_counters();
+      mark = board.frames.size();
+      send_lines(1, 5);
+      drain();
+      expect_frames(0, 32'hffff_fffc, 3);
+      check_stream_frames(1, mark, "AUTO_SWITCH 0 to exhaustion");
+      if (board.dropped[1] != 2) fail($sformatf("AUTO_SWITCH 0 to exhaustion: %0d frames dropped, not 2", board.dropped[1]));
+      check_register(REG_EXHAUSTED, 32'h0000_0002);
+      check_register(REG_IRQ_STATUS, 32'h0000_0001, 32'h0000_0009);
+      check_irq_pin();
+      if (vif.irq !== 1'b1) fail("irq is low with PN_EXHAUSTED set and enabled");
+
+      set_auto_switch(1'b1);
+      mark = board.frames.size();
+      send_lines(1, 2);
+      drain();
+      expect_frames(1, 32'h0000_0020, 2);
+      check_stream_frames(1, mark, "AUTO_SWITCH set on an exhausted SA");
+      check_register(REG_ACTIVE_AN, 32'h0000_0004, 32'h0000_000c);
+      check_register(REG_EXHAUSTED, 32'd0);
+      check_switched(1'b1, "AUTO_SWITCH set on an exhausted SA");
+      check_irq_pin();
+      write_register(REG_IRQ_STATUS, 32'h0000_001f);
+    endtask
+
+    // SWITCH with AUTO_SWITCH at 0 acts as in the base revision, and at 1 as in the ECO revision
+    task automatic switch_command();
+      int mark;
+
+      set_auto_switch(1'b0);
+      install_random_sa(1, 0, SWITCH_THRESHOLD + 32'h0000_0010);
+      switch_an(1, 0);
+      board.forget_old_an(1);
+      mark = board.frames.size();
+      send_lines(1, 2);
+      drain();
+      expect_frames(0, SWITCH_THRESHOLD + 32'h0000_0010, 2);
+      check_stream_frames(1, mark, "SWITCH to an SA at the threshold, AUTO_SWITCH 0");
+      check_register(REG_ACTIVE_AN, 32'd0, 32'h0000_000c);
+      check_switched(1'b0, "SWITCH to an SA at the threshold, AUTO_SWITCH 0");
+
+      switch_an(1, 1);
+      board.forget_old_an(1);
+      mark = board.frames.size();
+      send_lines(1, 2);
+      drain();
+      expect_frames(1, 32'h0000_0022, 2);
+      check_stream_frames(1, mark, "SWITCH to the standby, AUTO_SWITCH 0");
+      switch_an(1, 0);
+      board.forget_old_an(1);
+      mark = board.frames.size();
+      send_lines(1, 1);
+      drain();
+      expect_frames(0, SWITCH_THRESHOLD + 32'h0000_0012, 1);
+      check_stream_frames(1, mark, "SWITCH back, AUTO_SWITCH 0");
+      check_switched(1'b0, "SWITCH back and forth, AUTO_SWITCH 0");
+
+      // set while the active SA is at the threshold, short of exhaustion
+      set_auto_switch(1'b1);
+      mark = board.frames.size();
+      send_lines(1, 2);
+      drain();
+      expect_frames(1, 32'h0000_0024, 2);
+      check_stream_frames(1, mark, "AUTO_SWITCH set past the threshold");
+      check_register(REG_ACTIVE_AN, 32'h0000_0004, 32'h0000_000c);
+      check_switched(1'b1, "AUTO_SWITCH set past the threshold");
+      write_register(REG_IRQ_STATUS, 32'h0000_0008);
+
+      switch_an(1, 0);
+      board.forget_old_an(1);
+      mark = board.frames.size();
+      send_lines(1, 2);
+      drain();
+      expect_frames(1, 32'h0000_0026, 2);
+      check_stream_frames(1, mark, "SWITCH to an SA at the threshold, AUTO_SWITCH 1");
+      check_register(REG_ACTIVE_AN, 32'h0000_0004, 32'h0000_000c);
+      check_switched(1'b1, "SWITCH to an SA at the threshold, AUTO_SWITCH 1");
+      write_register(REG_IRQ_STATUS, 32'h0000_0008);
+    endtask
+
+    // core reset alone, around a lookup: AUTO_SWITCH keeps its value and rules the frames after the reset
+    task automatic core_reset_keeps_control();
+      for (int trial = 0; trial < 4; trial++) begin
+        bit setting;
+        int mark;
+        logic [31:0] value;
+
+        setting = 1'(trial);
+        set_threshold(SWITCH_THRESHOLD);
+        set_auto_switch(setting);
+        install_random_sa(1, 0, SWITCH_THRESHOLD + 32'h0000_0100);
+        install_random_sa(1, 1, 32'h0000_0080);
+        rearm_stream_one();
+        send_line(0, 1, 88);
+        while (csi_busy[0]) wait_cycles(1);
+        board.reset_window = 1'b1;
+        repeat (4 + 5 * trial) @(negedge vif.clk);
+        core_reset();
+        read_register(REG_CONTROL, value, 1'b1);
+        if (value !== {27'd0, setting, 4'hf}) begin
+          fail($sformatf("CONTROL reads %h in the first cycle after a core reset", value));
+        end
+        wait_core_ready();
+        wait_cycles(400);
+        board.reset_window = 1'b0;
+        board.core_reset();
+        send_flush(0);
+        send_frame_start(0, 1, 16'(16'h0e00 + trial));
+        board.settle();
+
+        install_random_sa(1, 0, SWITCH_THRESHOLD + 32'h0000_0100);
+        install_random_sa(1, 1, 32'h0000_0080);
+        rebase_counters();
+        mark = board.frames.size();
+        send_lines(1, 1);
+        drain();
+        if (setting) expect_frames(1, 32'h0000_0080, 1);
+        else expect_frames(0, SWITCH_THRESHOLD + 32'h0000_0100, 1);
+        check_stream_frames(1, mark, $sformatf("AUTO_SWITCH %0d after a core reset", setting));
+        check_switch_outcome(setting, 1'b0, "after a core reset");
+      end
+    endtask
+
+    // writes swept across a switching frame's lookup: AUTO_SWITCH cleared, AUTO_SWITCH set, and for
+    // comparison PN_THRESHOLD lowered onto the active SA with AUTO_SWITCH at 1. a frame that reads its
+    // first SA again takes two reads more than one that does not read the standby, and one more than a
+    // switching frame. AUTO_SWITCH takes a write one clk cycle before PN_THRESHOLD does, and the lookup
+    // reads it in EVALUATE, one cycle after the compare takes PN_THRESHOLD in CAPTURE, so the set sweep
+    // changes its outcome two offsets before the threshold sweep.
+    localparam int WRITE_OFFSETS = 24;
+    localparam int WRITE_FIRST = 36;
+    localparam int SWEEP_CLEAR = 0;
+    localparam int SWEEP_SET = 1;
+    localparam int SWEEP_THRESHOLD = 2;
+
+    function automatic string sweep_name(int sweep);
+      case (sweep)
+        SWEEP_CLEAR: return "AUTO_SWITCH cleared in a lookup";
+        SWEEP_SET: return "AUTO_SWITCH set in a lookup";
+        default: return "PN_THRESHOLD lowered in a lookup";
+      endcase
+    endfunction
+
+    function automatic int first_change(int outcomes [$]);
+      foreach (outcomes[i]) begin
+        if (outcomes[i] != outcomes[0]) return i;
+      end
+      return -1;
+    endfunction
+
+    task automatic write_meets_lookup();
+      int changes [3];
+
+      for (int sweep = SWEEP_CLEAR; sweep <= SWEEP_THRESHOLD; sweep++) begin
+        int outcomes [$];
+        longint latencies [$];
+        longint shortest_kept;
+        longint switched_latency;
+        int read_again;
+        string what;
+        string line;
+
+        what = sweep_name(sweep);
+        set_threshold(SWITCH_THRESHOLD);
+        install_random_sa(1, 0, SWITCH_THRESHOLD + 32'h0000_0100);
+        install_random_sa(1, 1, 32'h0000_0200);
+        rebase_counters();
+        for (int offset = 0; offset < WRITE_OFFSETS; offset++) begin
+          int mark;
+          int outcome;
+          longint unsigned sent;
+          longint unsigned first_beat;
+
+          set_auto_switch(sweep != SWEEP_SET);
+          if (sweep == SWEEP_THRESHOLD) set_threshold(32'h8000_0000);
+          rearm_stream_one();
+          mark = board.frames.size();
+          fork
+            begin
+              repeat (offset) @(negedge vif.clk);
+              sent = cycle;
+              send_line(0, 1, 88);
+            end
+            begin
+              wait_cycles(WRITE_FIRST);
+              if (sweep == SWEEP_THRESHOLD) write_register(REG_PN_THRESHOLD, SWITCH_THRESHOLD, 4'hf, 1'b1);
+              else write_register(REG_CONTROL, {27'd0, sweep == SWEEP_SET, 4'hf}, 4'hf, 1'b1);
+            end
+          join
+          drain();
+          board.forget_old_auto_switch();
+          board.forget_old_thresholds();
+          outcome = stream_one_outcome(mark, first_beat);
+          check_switch_outcome(outcome, 1'b0, $sformatf("%s, frame sent %0d cycles from the write", what,
+                                                          offset - WRITE_FIRST));
+          outcomes.push_back(outcome);
+          latencies.push_back(longint'(first_beat - sent));
+        end
+
+        // latencies: one read for a frame that keeps its SA, two for a switch, three to read the first SA again
+        shortest_kept = -1;
+        switched_latency = -1;
+        foreach (outcomes[i]) begin
+          if (outcomes[i] == 0 && (shortest_kept < 0 || latencies[i] < shortest_kept)) shortest_kept = latencies[i];
+          if (outcomes[i] == 1) begin
+            if (switched_latency >= 0 && latencies[i] != switched_latency) begin
+              fail($sformatf("%s: switching frames took %0d and %0d cycles", what, switched_latency, latencies[i]));
+            end
+            switched_latency = latencies[i];
+          end
+        end
+        read_again = 0;
+        foreach (outcomes[i]) begin
+          if (outcomes[i] == 0 && latencies[i] != shortest_kept) begin
+            read_again++;
+            if (sweep != SWEEP_CLEAR || latencies[i] <= switched_latency) begin
+              fail($sformatf("%s: a frame kept its SA after %0d cycles, and a switching frame took %0d", what,
+                             latencies[i], switched_latency));
+            end
+          end
+        end
+
+        line = "";
+        foreach (outcomes[i]) line = {line, $sformatf(" %0d:%0d", outcomes[i], latencies[i])};
+        $display("switch_control: %s, AN:cycles to the first beat by offset:%s", what, line);
+        if (shortest_kept < 0 || switched_latency < 0) begin
+          fail($sformatf("%s: the write never met the frame on both sides of its switch", what));
+        end else if (switched_latency <= shortest_kept) begin
+          fail($sformatf("%s: a switching frame took %0d cycles, one that kept its SA %0d", what, switched_latency,
+                         shortest_kept));
+        end
+        if (sweep == SWEEP_CLEAR && read_again == 0) fail($sformatf("%s: no frame read its first SA again", what));
+        check_one_change(outcomes, what);
+        changes[sweep] = first_change(outcomes);
+      end
+
+      $display("switch_control: the set sweep changes at offset %0d, the threshold sweep at %0d", changes[SWEEP_SET],
+               changes[SWEEP_THRESHOLD]);
+      if (changes[SWEEP_THRESHOLD] != changes[SWEEP_SET] + 2) begin
+        fail("AUTO_SWITCH did not act two clk cycles before PN_THRESHOLD in a lookup");
+      end
+      set_threshold(SWITCH_THRESHOLD);
+      set_auto_switch(1'b1);
+    endtask
+
+    // register-file reset alone, swept across a lookup with AUTO_SWITCH at 0: the bit returns to 1 in the
+    // reset, and the frames of the running core switch from then on. PN_THRESHOLD stays at its reset value.
+    localparam int RESET_SWEEP = 24;
+    localparam int RESET_FIRST = 28;
+
+    task automatic register_reset_restores_control();
+      int outcomes [$];
+      string line;
+
+      set_threshold(32'hc000_0000);
+      install_random_sa(1, 0, 32'hc000_1000);
+      install_random_sa(1, 1, 32'h0000_0300);
+      write_register(REG_IRQ_ENABLE, 32'h0000_0008);
+      for (int offset = 0; offset < RESET_SWEEP; offset++) begin
+        int mark;
+        int outcome;
+        longint unsigned first_beat;
+        logic [31:0] value;
+
+        set_auto_switch(1'b0);
+        rearm_stream_one();
+        mark = board.frames.size();
+        fork
+          begin
+            repeat (offset) @(negedge vif.clk);
+            send_line(0, 1, 88);
+          end
+          begin
+            wait_cycles(RESET_FIRST);
+            axi_reset();
+            read_register(REG_CONTROL, value, 1'b1);
+          end
+        join
+        if (value !== 32'h0000_0010) begin
+          fail($sformatf("CONTROL reads %h in the first cycle after a register-file reset", value));
+        end
+        for (int waited = 0; stream_one_outcome(mark, first_beat) == OUTCOME_DROPPED && waited < 2000; waited += 10) begin
+          wait_cycles(10);
+        end
+        outcome = stream_one_outcome(mark, first_beat);
+        board.settle();
+        board.forget_old_auto_switch();
+        check_switch_outcome(outcome, 1'b1, $sformatf("register-file reset %0d cycles after the frame",
+                                                      RESET_FIRST - offset));
+        outcomes.push_back(outcome);
+
+        set_stream(1, 88);
+        enable_ports(4'hf);
+        write_register(REG_IRQ_ENABLE, 32'h0000_0008);
+        send_frame_start(0, 1, 16'(16'h0f00 + offset));
+      end
+
+      line = "";
+      foreach (outcomes[i]) line = {line, $sformatf(" %0d", outcomes[i])};
+      $display("switch_control: register-file reset, AN by offset:%s", line);
+      check_one_change(outcomes, "register-file reset");
+      rebase_counters();
+    endtask
+
+    task automatic test_switch_control();
+      if (!mfix_revision) begin
+        fail("switch_control needs the metal-fix revision (+revision=mfix)");
+        return;
+      end
+      bring_up();
+      control_register();
+      board.switch_strict = 1'b1;
+      switch_off();
+      switch_command();
+      core_reset_keeps_control();
+      board.switch_strict = 1'b0;
+      write_meets_lookup();
+      register_reset_restores_control();
+    endtask
+
+
     // the bench state that a test leaves, cleared before the next test of one run
     function automatic void clear_bench();
       board = new;
@@ -2306,6 +2745,7 @@
         "sa_init": test_sa_init();
         "corner_cases": test_corner_cases();
         "auto_switch": test_auto_switch();
+        "switch_control": test_switch_control();
         default: fail($sformatf("unknown test %s", test));
       endcase
     endtask
