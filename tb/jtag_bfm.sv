// JTAG test access port bus-functional model

module jtag_bfm
  import rdo_tb_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    tap_command.busy = 0;
  end

  task automatic step(bit tms_value, bit tdi_value = 1'b0);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
  endtask

  task automatic shift(int length, logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    for (int k = 0; k < length; k++) begin
      @(negedge tck);
      tms <= k == length - 1;
      tdi <= data_in[k];
      @(posedge tck);
      data_out[k] = tdo;
    end
    // Exit1 to Update, then Run-Test/Idle
    step(1'b1);
    step(1'b0);
  endtask

  // Every operation starts and ends in Run-Test/Idle
  task automatic perform();
    logic [63:0] captured;
    case (tap_command.op)
      TAP_RESET: begin
        repeat (5)
          step(1'b1);
        step(1'b0);
      end
      TAP_IDLE: begin
        repeat (tap_command.length)
          step(1'b0);
      end
      // Drive the given TMS bits, first bit first, and leave TMS low
      TAP_WALK: begin
        for (int k = 0; k < tap_command.length; k++)
          step(tap_command.data_in[k]);
        @(negedge tck);
        tms <= 1'b0;
      end
      TAP_SHIFT_IR: begin
        step(1'b1);
        step(1'b1);
        step(1'b0);
        step(1'b0);
        shift(tap_command.length, tap_command.data_in, captured);
        tap_command.data_out = captured;
      end
      TAP_SHIFT_DR: begin
        step(1'b1);
        step(1'b0);
        step(1'b0);
        shift(tap_command.length, tap_command.data_in, captured);
        tap_command.data_out = captured;
      end
    endcase
  endtask

  // TDO changes on the falling edge only
  always @(tdo)
    if (armed && trst_n && !$isunknown(tdo))
      check(!tck, "TDO changed while TCK was high");

  always @(posedge tck) begin
    if (tap_command.busy) begin
      perform();
      tap_command.busy = 0;
    end
  end

endmodule
