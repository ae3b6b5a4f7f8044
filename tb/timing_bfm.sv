// Timing command bus-functional model

module timing_bfm
  import rdo_tb_pkg::*;
(
  input  logic clk,
  output logic [3:0] timing_cmd
);

  initial begin
    timing_cmd = 4'b0000;
    timing_command.busy = 0;
  end

  // Follow the command as the design will decode it
  function automatic void record(logic [3:0] code, longint when);
    if (code == 4'b0000)
      return;
    if (^code) begin
      parity_count++;
      parity_cycle.push_back(when);
      return;
    end
    if (code[2]) begin
      orbit_count = 0;
      orbit_reset_cycle.push_back(when);
    end else if (code[1]) begin
      orbit_count = (orbit_count + 1) & 24'hFF_FFFF;
    end
    if (code[0]) begin
      strobe_cycle[strobe_count % MAX_STROBES] = when;
      strobe_orbit[strobe_count % MAX_STROBES] = orbit_count;
      strobe_count++;
    end
  endfunction

  // Play a command for count cycles, one cycle when count is 0 or 1
  int played = 0;

  always @(posedge clk) begin
    logic [3:0] code;
    if (timing_command.busy) begin
      code = timing_command.code;
      played++;
      if (timing_command.heartbeat_every > 0 && played % timing_command.heartbeat_every == 0)
        code = command_code(code[0], 1'b1, code[2]);
      timing_cmd <= code;
      record(code, cycle + 1);
      if (timing_command.release_frame)
        frames_released++;
      if (played >= timing_command.count) begin
        played = 0;
        timing_command.count = 0;
        timing_command.heartbeat_every = 0;
        timing_command.busy = 0;
      end
    end else begin
      timing_cmd <= 4'b0000;
    end
  end

endmodule
