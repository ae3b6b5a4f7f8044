// Montilla-RDO testbench: bist run

// BIST length in clk_core cycles from Update-DR to done: March C- on the 512-word banks, and the most that the
// start and done handshakes may add
localparam int BIST_CYCLES = 10240;
localparam int BIST_HANDSHAKE = 10;

// Set or drop the start request on the TAP's Update-DR
task automatic bist_request(bit value);
  logic [3:0] captured;
  logic [63:0] out;
  tap_instruction(IR_MBIST_CTRL, captured);
  tap_data(1, {63'd0, value}, out);
endtask

// Run BIST once and check its outcome. The register port can't show the cycle in which done rose, only that it
// rose after the last STATUS read that was requested before it and by the acknowledge of the first read that saw
// it: done_after and done_by give those cycles, counted from Update-DR.
task automatic bist_once(string what, logic [19:0] failing, output longint done_after, output longint done_by);
  logic [15:0] data;
  logic [21:0] status;
  longint started;
  longint requested;
  bit expect_pass = failing == '0;
  note($sformatf("bist: %s, expecting fail bits %05h", what, failing));

  // Start, then poll STATUS until done
  bist_request(1'b1);
  started = cycle;
  reg_read(REG_STATUS, data);
  check(data[3:2] == 2'b01, $sformatf("%s: STATUS %04h in the first read after the start, expected running and not done",
                                      what, data));
  done_after = 0;
  done_by = -1;
  while (done_by < 0 && cycle - started < 2 * BIST_CYCLES) begin
    requested = cycle;
    reg_read(REG_STATUS, data);
    if (data[3])
      done_by = register_command.ack_time - started;
    else
      done_after = requested - started;
  end
  check(done_by >= 0, $sformatf("%s: BIST not done after %0d cycles", what, cycle - started));
  check(data[4:2] == {expect_pass, 2'b10},
        $sformatf("%s: STATUS %04h at done, expected %04h", what, data, {expect_pass, 4'b1000}));
  check(done_by >= BIST_CYCLES && done_after < BIST_CYCLES + BIST_HANDSHAKE,
        $sformatf("%s: done between %0d and %0d cycles after the start, expected %0d to %0d", what, done_after + 1,
                  done_by, BIST_CYCLES, BIST_CYCLES + BIST_HANDSHAKE));

  // Results through the TAP
  tap_bist_status(status);
  check(status[0], $sformatf("%s: TAP reads BIST not done", what));
  check(status[1] == expect_pass, $sformatf("%s: TAP reads passed %0d", what, status[1]));
  check(status[21:2] == failing, $sformatf("%s: fail bits %05h, expected %05h", what, status[21:2], failing));
  note($sformatf("bist: %s done between %0d and %0d cycles, MBIST_STATUS %06h", what, done_after + 1, done_by,
                 status));
  bist_request(1'b0);
endtask

// Window for done in the fault-free run
longint bist_reference_after = 0;
longint bist_reference_by = 0;

// Run BIST with faults set; they must not change the length, so the run's window for done must meet the
// fault-free one. Allow one cycle, because a TCK or clk_reg edge can coincide with a clk_core edge and be counted
// on either side of it.
task automatic faulty_bist(string what, logic [19:0] failing);
  longint done_after;
  longint done_by;
  longint after;
  longint by;
  bist_once(what, failing, done_after, done_by);
  after = done_after > bist_reference_after ? done_after : bist_reference_after;
  by = done_by < bist_reference_by ? done_by : bist_reference_by;
  check(after < by + 1, $sformatf("%s: done between %0d and %0d cycles, without faults between %0d and %0d", what,
                                  done_after + 1, done_by, bist_reference_after + 1, bist_reference_by));
endtask

task automatic run_bist();
  logic [19:0] failing;
  logic [63:0] out;
  int sram;
  watchdog_cycles = 200000;
  load_case("traffic");
  cycles(4);
  apply_resets(CORE_RESET_NS, REG_RESET_NS, TAP_RESET_NS);
  cycles(8);

  // Leave Test-Logic-Reset for Run-Test/Idle, where every TAP operation starts
  tap_run(TAP_IDLE, 2, 0, out);
  reg_write(REG_CONTROL, 16'h0001);

  // Fault-free memories
  sram_fault_pkg::clear_faults();
  bist_once("fault-free", '0, bist_reference_after, bist_reference_by);

  // One read data bit stuck in every SRAM
  for (int s = 0; s < sram_fault_pkg::SRAMS; s++)
    sram_fault_pkg::stick_read_bit(s, (5 * s + 3) % 32, s % 2);
  faulty_bist("read bits stuck in every SRAM", '1);

  // A read bit stuck in one FIFO of each group and in one bank, the groups' regions rotating
  for (int turn = 0; turn < 4; turn++) begin
    sram_fault_pkg::clear_faults();
    failing = '0;
    for (int g = 0; g < 4; g++) begin
      sram = 4 * g + (g + turn) % 4;
      sram_fault_pkg::stick_read_bit(sram, (7 * sram + turn) % 32, (g + turn) % 2);
      failing[sram] = 1'b1;
    end
    sram = sram_fault_pkg::REGION_SRAMS + turn;
    sram_fault_pkg::stick_read_bit(sram, 31 - 5 * turn, turn % 2);
    failing[sram] = 1'b1;
    faulty_bist($sformatf("read bits stuck, turn %0d", turn), failing);
  end

  // A read bit stuck on one port alone, so that each port's own pass must find it
  sram_fault_pkg::clear_faults();
  sram_fault_pkg::stick_port_read_bit(1, 0, 9, 1'b1);
  sram_fault_pkg::stick_port_read_bit(2, 1, 22, 1'b0);
  sram_fault_pkg::stick_port_read_bit(16, 0, 3, 1'b0);
  sram_fault_pkg::stick_port_read_bit(19, 1, 30, 1'b1);
  faulty_bist("read bits stuck on port A of SRAMs 1 and 16, on port B of SRAMs 2 and 19", 20'h90006);

  // Cells stuck at a middle address
  sram_fault_pkg::clear_faults();
  sram_fault_pkg::stick_cell(2, 'h5A, 17, 1'b1);
  faulty_bist("cell 0x5A bit 17 of SRAM 2 stuck at 1", 20'h00004);
  sram_fault_pkg::clear_faults();
  sram_fault_pkg::stick_cell(17, 'h133, 6, 1'b0);
  faulty_bist("cell 0x133 bit 6 of SRAM 17 stuck at 0", 20'h20000);

  // Address bits stuck
  sram_fault_pkg::clear_faults();
  sram_fault_pkg::stick_address_bit(3, 4, 1'b1);
  faulty_bist("address bit 4 of SRAM 3 stuck at 1", 20'h00008);
  sram_fault_pkg::clear_faults();
  sram_fault_pkg::stick_address_bit(18, 8, 1'b0);
  faulty_bist("address bit 8 of SRAM 18 stuck at 0", 20'h40000);

  // Data taking again after a core reset
  sram_fault_pkg::clear_faults();
  apply_resets(CORE_RESET_NS, 0.0, 0.0);
  cycles(8);
  reg_expect(REG_STATUS, 16'h0000, "BIST status after a core reset", 16'h001C);
  regions_restart();
  pacer_on = 1;
  pacer_interval = 30;
  wait_frames(8);
  pacer_on = 0;
  cycles(300);
  note("bist: data taking after a core reset done");
endtask
