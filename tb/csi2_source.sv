module csi2_source #(
  parameter int PORT = 0
) (
  input  logic clk,
  output logic [63:0] data,
  output logic [7:0] keep,
  output logic last,
  output logic valid,
  input  logic ready
);
  import camera_bridge_model::*;
  import camera_bridge_tb_pkg::*;

  csi_word current;
  bit taken;

  // inputs change on the falling edge, and a word moves at the rising edge after it
  initial begin
    valid = 1'b0;
    data = '0;
    keep = '0;
    last = 1'b0;
    taken = 1'b0;
    forever begin
      @(negedge clk);
      if (taken) begin
        valid = 1'b0;
        taken = 1'b0;
      end

      if (!valid && csi_queue[PORT].size() > 0 && !chance(csi_gap_percent[PORT])) begin
        current = csi_queue[PORT].pop_front();
        data = current.data;
        keep = current.keep;
        last = current.last;
        valid = 1'b1;
        csi_mid_packet[PORT] = !current.last;
      end

      if (valid && ready === 1'b1) begin
        taken = 1'b1;
        // the capture time is ptp_time two cycles before the edge that takes the FS word
        if (current.capture != null) begin
          current.capture.time_ns = ptp_at(cycle - 1);
          current.capture.known = 1'b1;
        end
      end
      csi_busy[PORT] = valid || csi_queue[PORT].size() > 0;
    end
  end

endmodule
