module mac_sink (
  input  logic clk,
  input  logic [63:0] data,
  input  logic [7:0] keep,
  input  logic last,
  input  logic error,
  input  logic valid,
  output logic ready
);
  import camera_bridge_model::*;
  import camera_bridge_tb_pkg::*;

  byte_queue_t bytes;
  bit in_frame;
  int frame_beats;
  bit lone_allowed;
  bit held;
  logic [63:0] held_data;
  logic [7:0] held_keep;
  logic held_last;
  logic held_error;
  longint unsigned first_beat;

  function automatic bit contiguous(logic [7:0] mask);
    return mask != 8'h00 && ((mask + 8'h01) & mask) == 8'h00;
  endfunction

  function automatic bit error_beat();
    return valid === 1'b1 && data === 64'd0 && keep === 8'h01 && last === 1'b1 && error === 1'b1;
  endfunction

  initial begin
    ready = 1'b0;
    in_frame = 1'b0;
    frame_beats = 0;
    lone_allowed = 1'b0;
    held = 1'b0;
    forever begin
      @(negedge clk);
      case (mac_mode)
        MAC_ALWAYS: ready = 1'b1;
        MAC_ONE_IN_THREE: ready = ((cycle + 1) % 3) == 0;
        MAC_RANDOM: ready = chance(mac_ready_percent);
        MAC_STOP_AT_LAST: ready = !(valid === 1'b1 && last === 1'b1);
        MAC_STOP_IN_FRAME: ready = !(in_frame && frame_beats >= mac_stop_beats);
        default: ready = 1'b0;
      endcase
      if (!checking && !mac_link_training) ready = 1'b1;
      if (mac_clear_window) lone_allowed = 1'b1;

      if (checking) begin
        // a beat is never withdrawn or changed before it is taken, but for the error beat of both resets,
        // and no idle beat falls inside a frame
        if (held && (valid !== 1'b1 || data !== held_data || keep !== held_keep || last !== held_last || error !== held_error)
            && !(mac_clear_window && error_beat())) begin
          fail($sformatf("eg_ beat changed or withdrawn before it was taken (valid %b)", valid));
        end
        if (in_frame && valid !== 1'b1) fail("eg_valid fell inside a frame (underrun)");
      end

      held = valid === 1'b1 && ready !== 1'b1 && checking;
      held_data = data;
      held_keep = keep;
      held_last = last;
      held_error = error;

      if (valid === 1'b1 && ready === 1'b1) begin
        mac_last_data = data;
        mac_last_keep = keep;
        mac_last_last = last;
        mac_last_error = error;
        if (!checking) begin
          in_frame = 1'b0;
          mac_in_frame = 1'b0;
          frame_beats = 0;
          bytes.delete();
        end else if (!in_frame && lone_allowed && error_beat()) begin
          board.lone_error_beats++;
        end else begin
          if (!in_frame) first_beat = cycle + 1;
          if (error !== 1'b1) lone_allowed = mac_clear_window;
          if (!contiguous(keep) || (!last && keep != 8'hff)) fail($sformatf("eg_keep %b is not allowed here", keep));
          if (error && !last) fail("eg_error without eg_last");
          for (int k = 0; k < 8; k++) if (keep[k]) bytes.push_back(data[8 * k +: 8]);
          in_frame = !last;
          mac_in_frame = in_frame;
          frame_beats = in_frame ? frame_beats + 1 : 0;
          if (last) begin
            board.check_frame(bytes, error, first_beat, cycle + 1);
            bytes.delete();
          end
        end
      end
    end
  end

endmodule
