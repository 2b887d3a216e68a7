package axil_master_pkg;
  import camera_bridge_tb_pkg::*;

  class axil_master;
    virtual camera_bridge_if vif;

    int gap_percent;
    int ready_percent;

    longint address_accepted;
    longint data_accepted;
    longint reads_accepted;
    longint write_responses_seen;
    longint read_responses_seen;
    longint unsigned address_cycle;
    longint unsigned read_cycle;
    logic [1:0] write_responses [$];
    logic [33:0] read_responses [$];

    // waits on the block give up after this many axi_clk cycles
    localparam int PATIENCE = 5000;

    function new(virtual camera_bridge_if bus);
      vif = bus;
      gap_percent = 0;
      ready_percent = 100;
      address_accepted = 0;
      data_accepted = 0;
      reads_accepted = 0;
      write_responses_seen = 0;
      read_responses_seen = 0;
      vif.s_axil_awvalid = 1'b0;
      vif.s_axil_wvalid = 1'b0;
      vif.s_axil_arvalid = 1'b0;
      vif.s_axil_bready = 1'b1;
      vif.s_axil_rready = 1'b1;
      vif.s_axil_awaddr = '0;
      vif.s_axil_wdata = '0;
      vif.s_axil_wstrb = '0;
      vif.s_axil_araddr = '0;
    endfunction

    // inputs change on the clk falling edge just before an axi_clk rising edge
    task automatic step();
      do @(negedge vif.clk); while (vif.axi_clk !== 1'b0);
    endtask

    // a request raised on another clk falling edge is judged on the one before the axi_clk rising edge
    task automatic align();
      if (vif.axi_clk !== 1'b0) step();
    endtask

    task automatic idle_gap();
      while (chance(gap_percent)) step();
    endtask

    function bit channel_ready(int channel);
      case (channel)
        0: return vif.s_axil_awready === 1'b1;
        1: return vif.s_axil_wready === 1'b1;
        default: return vif.s_axil_arready === 1'b1;
      endcase
    endfunction

    task automatic wait_for(int channel, string what);
      int waited;
      waited = 0;
      while (!channel_ready(channel)) begin
        step();
        waited++;
        if (waited == PATIENCE) fail($sformatf("time-out: %s", what));
      end
    endtask

    // response channels and the channel rules, for the whole run
    task automatic monitor();
      bit held_b;
      bit held_r;
      logic [1:0] held_bresp;
      logic [33:0] held_read;
      int reset_cycles;
      held_b = 1'b0;
      held_r = 1'b0;
      reset_cycles = 0;
      forever begin
        bit in_reset;
        step();
        in_reset = vif.axi_rst_n !== 1'b1;
        vif.s_axil_bready = chance(ready_percent) || !checking;
        vif.s_axil_rready = chance(ready_percent) || !checking;
        if (checking) begin
          if (held_b && !in_reset && (vif.s_axil_bvalid !== 1'b1 || vif.s_axil_bresp !== held_bresp)) begin
            fail("s_axil_b response changed or withdrawn before it was taken");
          end
          if (held_r && !in_reset && (vif.s_axil_rvalid !== 1'b1 || {vif.s_axil_rresp, vif.s_axil_rdata} !== held_read)) begin
            fail("s_axil_r response changed or withdrawn before it was taken");
          end

          // once the register file's reset has acted, whatever was outstanding is gone
          reset_cycles = in_reset ? reset_cycles + 1 : 0;
          if (reset_cycles == 5) begin
            if (data_accepted > address_accepted) address_accepted = data_accepted;
            data_accepted = address_accepted;
            write_responses_seen = address_accepted;
            reads_accepted = read_responses_seen;
            write_responses.delete();
            read_responses.delete();
          end
          if (reset_cycles > 4 && (vif.s_axil_awready === 1'b1 || vif.s_axil_wready === 1'b1 || vif.s_axil_arready === 1'b1)) begin
            fail("an AXI channel is ready while the register file is in reset");
          end

          if (vif.s_axil_bvalid === 1'b1 && vif.s_axil_bready) begin
            if (write_responses_seen >= address_accepted || write_responses_seen >= data_accepted) begin
              fail("write response before its address and data were taken");
            end
            write_responses_seen++;
            write_responses.push_back(vif.s_axil_bresp);
          end
          if (vif.s_axil_rvalid === 1'b1 && vif.s_axil_rready) begin
            if (read_responses_seen >= reads_accepted) fail("read response before its address was taken");
            read_responses_seen++;
            read_responses.push_back({vif.s_axil_rresp, vif.s_axil_rdata});
          end
        end
        held_b = checking && vif.s_axil_bvalid === 1'b1 && !vif.s_axil_bready;
        held_r = checking && vif.s_axil_rvalid === 1'b1 && !vif.s_axil_rready;
        held_bresp = vif.s_axil_bresp;
        held_read = {vif.s_axil_rresp, vif.s_axil_rdata};
      end
    endtask

    // with now set, the request is presented in the coming axi_clk cycle with no gap
    task automatic write(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobe,
                         output logic [1:0] response, input bit now = 1'b0);
      fork
        begin
          if (!now) begin
            idle_gap();
            step();
          end
          vif.s_axil_awaddr = address;
          vif.s_axil_awvalid = 1'b1;
          align();
          wait_for(0, $sformatf("write address %h not taken", address));
          address_accepted++;
          address_cycle = cycle;
          step();
          vif.s_axil_awvalid = 1'b0;
          vif.s_axil_awaddr = random32();
        end
        begin
          if (!now) begin
            idle_gap();
            step();
          end
          vif.s_axil_wdata = value;
          vif.s_axil_wstrb = strobe;
          vif.s_axil_wvalid = 1'b1;
          align();
          wait_for(1, $sformatf("write data for %h not taken", address));
          data_accepted++;
          step();
          vif.s_axil_wvalid = 1'b0;
          vif.s_axil_wdata = random32();
          vif.s_axil_wstrb = 4'(random32());
        end
      join
      for (int waited = 0; write_responses.size() == 0 && vif.axi_rst_n === 1'b1; waited++) begin
        if (waited == PATIENCE) fail($sformatf("time-out: no write response for %h", address));
        step();
      end
      response = write_responses.size() > 0 ? write_responses.pop_front() : 2'bxx;
    endtask

    task automatic read(input logic [15:0] address, output logic [31:0] value, output logic [1:0] response,
                        input bit now = 1'b0);
      logic [33:0] result;
      if (!now) begin
        idle_gap();
        step();
      end
      vif.s_axil_araddr = address;
      vif.s_axil_arvalid = 1'b1;
      align();
      wait_for(2, $sformatf("read address %h not taken", address));
      reads_accepted++;
      read_cycle = cycle;
      step();
      vif.s_axil_arvalid = 1'b0;
      vif.s_axil_araddr = random32();
      for (int waited = 0; read_responses.size() == 0 && vif.axi_rst_n === 1'b1; waited++) begin
        if (waited == PATIENCE) fail($sformatf("time-out: no read response for %h", address));
        step();
      end
      result = read_responses.size() > 0 ? read_responses.pop_front() : 34'bx;
      value = result[31:0];
      response = result[33:32];
    endtask
  endclass

endpackage
