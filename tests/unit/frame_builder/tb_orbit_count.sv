// Orbit count testbench

`timescale 1ns / 1ps

module tb_orbit_count;

  localparam int ORBIT_RANGE = 1 << 24;
  localparam int BLOCK = 1 << 13;
  localparam int BLOCKS = ORBIT_RANGE / BLOCK;
  localparam int BLOCKS_AFTER_WRAP = 8;
  localparam int LAST_BEAT = ORBIT_RANGE + BLOCKS_AFTER_WRAP * BLOCK - 1;
  localparam int PROGRESS = 1 << 20;
  localparam int MAX_STROBES = 4096;
  localparam int ERROR_LIMIT = 20;

  logic clk = 1'b0;

  always #3.846 clk = ~clk;

  // Drop the reset after time zero, because a register clears on its reset's falling edge only
  logic rst_n = 1'b1;

  initial begin
    #0.1;
    rst_n = 1'b0;
  end

  logic [3:0] timing_cmd = '0;

  // Decoder outputs
  logic strobe;
  logic [23:0] strobe_orbit;
  logic orbit_reset;
  logic parity_error;
  logic [23:0] orbit;

  // Frame builder outputs
  logic [3:0] group_credit;
  logic [7:0] open_frame;
  logic buffer_write;
  logic [31:0] buffer_word;
  logic [15:0] frame_number;
  logic [15:0] strobe_count;
  logic orbit_suspect;
  logic stale_word;
  logic late_word;
  logic orbit_flagged;
  logic end_valid;
  logic [3:0] end_region;
  logic [7:0] end_clusters;
  logic [7:0] end_dropped;

  timing_decoder u_timing_decoder (
    .clk(clk),
    .rst_n(rst_n),
    .timing_cmd(timing_cmd),
    .strobe(strobe),
    .strobe_orbit(strobe_orbit),
    .orbit_reset(orbit_reset),
    .parity_error(parity_error),
    .orbit(orbit)
  );

  // Keep every group idle and every region disabled, so each frame opens on its strobe and closes on the
  // builder's own region-end words
  frame_builder u_frame_builder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .group_valid('0),
    .group_word('0),
    .group_credit(group_credit),
    .open_frame(open_frame),
    .region_enable('0),
    .strobe(strobe),
    .strobe_orbit(strobe_orbit),
    .orbit_reset(orbit_reset),
    .parity_error(parity_error),
    .buffer_free(12'd2048),
    .throttle(1'b0),
    .buffer_write(buffer_write),
    .buffer_word(buffer_word),
    .frame_number(frame_number),
    .strobe_count(strobe_count),
    .orbit_suspect(orbit_suspect),
    .stale_word(stale_word),
    .late_word(late_word),
    .orbit_flagged(orbit_flagged),
    .end_valid(end_valid),
    .end_region(end_region),
    .end_clusters(end_clusters),
    .end_dropped(end_dropped)
  );

  // Model state
  logic [3:0] pin_command;
  logic [23:0] model_orbit;
  bit model_suspect;
  int strobes;
  logic [23:0] recorded_orbit [MAX_STROBES];
  bit recorded_suspect [MAX_STROBES];

  // Checker state
  longint checks = 0;
  int errors = 0;
  int frames;
  int cycle;
  logic [7:0][7:0] entry_bit_set = '0;
  logic [7:0][7:0] entry_bit_clear = '0;

  // Apply a command as the decoder does, one edge after its pin register
  task automatic model_apply(input logic [3:0] command);
    if (^command) begin
      model_suspect = 1'b1;
      return;
    end
    if (command[2]) begin
      model_orbit = '0;
      model_suspect = 1'b0;
    end else if (command[1]) begin
      model_orbit = model_orbit + 24'd1;
    end
    if (command[0]) begin
      recorded_orbit[strobes] = model_orbit;
      recorded_suspect[strobes] = model_suspect;
      strobes++;
    end
  endtask

  // Stop at the error limit, because a broken count fails again in every later cycle
  task automatic mismatch(input string message);
    errors++;
    $error("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $fatal(1, "orbit count stopped after %0d errors", errors);
    end
  endtask

  // Check the orbit count every cycle, and the two header words of every frame
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_command = '0;
      model_orbit = '0;
      model_suspect = 1'b0;
      strobes = 0;
      frames = 0;
      cycle = 0;
    end else begin
      cycle++;
      checks++;
      if (orbit !== model_orbit) begin
        mismatch($sformatf("cycle %0d: orbit count %06h, expected %06h", cycle, orbit, model_orbit));
      end

      model_apply(pin_command);
      pin_command = timing_cmd;

      if (buffer_write && buffer_word[31:29] == 3'b100) begin
        logic [31:0] expected;
        expected = {3'b100, 10'b0, recorded_suspect[frames], 2'b00, 16'(frames)};
        checks++;
        if (frames >= strobes) begin
          mismatch($sformatf("frame %0d opened before its strobe", frames));
        end else if (buffer_word !== expected) begin
          mismatch($sformatf("frame %0d first header word %08h, expected %08h", frames, buffer_word, expected));
        end
      end

      if (buffer_write && buffer_word[31:29] == 3'b101) begin
        logic [2:0] entry;
        entry = 3'(frames);
        checks++;
        if (buffer_word !== {3'b101, 5'b0, recorded_orbit[frames]}) begin
          mismatch($sformatf("frame %0d orbit %06h from entry %0d, expected %06h", frames, buffer_word[23:0], entry,
                             recorded_orbit[frames]));
        end else begin
          entry_bit_set[entry] |= buffer_word[23:16];
          entry_bit_clear[entry] |= ~buffer_word[23:16];
        end
        frames++;
      end
    end
  end

  // Place one strobe in every block of heartbeats, at an offset that moves from block to block. Two pairs of
  // strobes sit on the carry into bit 23 and across the wrap.
  function automatic int strobe_offset(input int block);
    if (block == BLOCKS / 2 - 1 || block == BLOCKS - 1) begin
      return BLOCK - 1;
    end
    if (block == BLOCKS / 2 || block == BLOCKS) begin
      return 0;
    end
    return (block * 2897 + 611) % BLOCK;
  endfunction

  // Send one heartbeat a cycle. An even block's strobe comes with its heartbeat (0011) and an odd block's in
  // the next cycle (1001), so both record the same orbit.
  bit counting = 1'b0;
  bit strobe_next = 1'b0;
  int beat = 0;

  always @(negedge clk) begin
    if (counting) begin
      if (strobe_next) begin
        timing_cmd <= 4'b1001;
        strobe_next <= 1'b0;
      end else if (beat == LAST_BEAT) begin
        timing_cmd <= 4'b0000;
        counting <= 1'b0;
      end else begin
        if ((beat + 1) % BLOCK != strobe_offset((beat + 1) / BLOCK)) begin
          timing_cmd <= 4'b1010;
        end else if ((beat + 1) / BLOCK % 2 == 0) begin
          timing_cmd <= 4'b0011;
        end else begin
          timing_cmd <= 4'b1010;
          strobe_next <= 1'b1;
        end
        beat <= beat + 1;

        if ((beat + 1) % PROGRESS == 0) begin
          $display("cycle %0d: %0d heartbeats, %0d strobes, %0d frames, %0d checks, %0d errors", cycle, beat + 1,
                   strobes, frames, checks, errors);
        end
      end
    end
  end

  // Single commands, changed at the falling edge
  task automatic command(input logic [3:0] code);
    @(negedge clk);
    timing_cmd = code;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      command(4'b0000);
    end
  endtask

  // Wait for every strobe's frame to pass its orbit word
  task automatic drain_frames();
    int waited;
    waited = 0;
    while (frames < strobes && waited < 1000) begin
      idle(1);
      waited++;
    end
    if (frames != strobes) begin
      mismatch($sformatf("%0d frames written for %0d strobes", frames, strobes));
    end
  endtask

  initial begin
    $display("orbit count: reset");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(6);

    // Count through the whole range and eight blocks past the wrap
    $display("orbit count: %0d heartbeats, one strobe in every %0d", LAST_BEAT, BLOCK);
    counting = 1'b1;
    wait (!counting);
    idle(4);
    drain_frames();

    // Clear the count with heartbeat and orbit reset together, then record after a reset in each way
    $display("cycle %0d: combined commands and orbit reset from orbit %06h", cycle, model_orbit);
    command(4'b0110);
    idle(30);
    repeat (5) begin
      command(4'b1010);
    end
    command(4'b1001);
    idle(30);
    repeat (3) begin
      command(4'b1010);
    end
    command(4'b0101);
    idle(30);
    command(4'b1010);
    command(4'b1111);
    idle(30);

    // Ignore a heartbeat with bad parity, and see the suspect state until an orbit reset clears it
    command(4'b0010);
    idle(30);
    command(4'b0011);
    idle(30);
    checks++;
    if (orbit_suspect !== 1'b1) begin
      mismatch("orbit suspect clear after a command with bad parity");
    end
    command(4'b1100);
    idle(30);
    checks++;
    if (orbit_suspect !== 1'b0) begin
      mismatch("orbit suspect still set after an orbit reset");
    end
    command(4'b1010);
    command(4'b1001);
    idle(30);
    drain_frames();

    // Check that every table entry recorded each of bits 16 to 23 both set and clear
    for (int entry = 0; entry < 8; entry++) begin
      checks++;
      if (entry_bit_set[entry] != '1 || entry_bit_clear[entry] != '1) begin
        mismatch($sformatf("entry %0d recorded bits 23:16 set %08b and clear %08b, expected all", entry,
                           entry_bit_set[entry], entry_bit_clear[entry]));
      end
    end

    checks++;
    if (strobe_count != 16'(strobes)) begin
      mismatch($sformatf("strobe count %0d, expected %0d", strobe_count, 16'(strobes)));
    end

    $display("orbit count: %0d strobes, %0d frames, %0d checks, %0d errors", strobes, frames, checks, errors);
    if (errors != 0) begin
      $fatal(1, "orbit count failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
