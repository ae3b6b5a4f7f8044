// JTAG test access port

module jtag_tap
  import rdo_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  input  logic test_mode,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // Memory BIST
  output logic start_request,
  input  logic bist_done,
  input  logic bist_passed,
  input  logic [19:0] bist_fail,

  // Metal revision, low four bits, for the IDCODE version field
  input  logic [3:0] metal_revision
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam int STATUS_W = 22;

  logic tap_rst_n;
  tap_state_t state;
  tap_state_t next_state;
  logic [3:0] instruction;
  logic [3:0] ir_shift;
  logic [31:0] dr_shift;
  logic [STATUS_W-1:0] status;
  logic [5:0] dr_length;

  reset_synchronizer u_reset (
    .clk(tck),
    .async_rst_n(trst_n),
    .test_mode(test_mode),
    .rst_n(tap_rst_n)
  );

  // Bring BIST status into tck; the sequencer sets done a cycle after fail and passed
  synchronizer #(.WIDTH(STATUS_W)) u_status_sync (
    .clk(tck),
    .rst_n(tap_rst_n),
    .async_in({bist_fail, bist_passed, bist_done}),
    .sync_out(status)
  );

  // State transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift <= IR_CAPTURE;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR: ir_shift <= IR_CAPTURE;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: instruction <= ir_shift;
        default: ;
      endcase
    end
  end

  // Data register length by instruction; BYPASS for every other code
  always_comb begin
    case (instruction)
      IDCODE: dr_length = 6'd32;
      MBIST_STATUS: dr_length = 6'(STATUS_W);
      default: dr_length = 6'd1;
    endcase
  end

  // Data registers share one shift register, entered at the selected length
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE: dr_shift <= {metal_revision, JTAG_IDCODE_BASE};
        MBIST_CTRL: dr_shift <= {31'b0, start_request};
        MBIST_STATUS: dr_shift <= {10'b0, status};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      for (int position = 0; position < 32; position++) begin
        if (position == int'(dr_length) - 1) begin
          dr_shift[position] <= tdi;
        end else if ((position < 31) & (position < int'(dr_length) - 1)) begin
          dr_shift[position] <= dr_shift[position + 1];
        end
      end
    end
  end

  // Start request, cleared by a TAP reset
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      start_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      start_request <= 1'b0;
    end else if ((state == UPDATE_DR) & (instruction == MBIST_CTRL)) begin
      start_request <= dr_shift[0];
    end
  end

  // Drive tdo on the falling edge
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
