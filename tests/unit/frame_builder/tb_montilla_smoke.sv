// Montilla-RDO smoke test

`timescale 1ns / 1ps

module tb_montilla_smoke;

  import rdo_pkg::*;

  localparam int FRAMES = 4;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;

  always #3.846 clk_core = ~clk_core;
  always #12.5 clk_reg = ~clk_reg;
  always #25 tck = ~tck;

  // Drop the resets just after time zero, with test_mode high over the first nanosecond. The simulator clears a
  // register on its reset's falling edge only, and a register behind a closed clock gate would keep its start value.
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic trst_n = 1'b1;
  logic power_up_test_mode = 1'b1;

  initial begin
    #0.1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    trst_n = 1'b0;
    #1.0;
    power_up_test_mode = 1'b0;
  end

  logic [255:0] region_addr = '0;
  logic [15:0] region_valid = '0;
  logic [15:0] region_frame_end = '0;
  logic [15:0] region_ready;
  logic [3:0] timing_cmd = '0;
  logic link0_busy = 1'b0;
  logic link1_busy = 1'b0;
  logic [19:0] link0_word;
  logic [19:0] link1_word;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic [19:0] scan_out;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  montilla_rdo u_dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .region_addr(region_addr),
    .region_valid(region_valid),
    .region_frame_end(region_frame_end),
    .region_ready(region_ready),
    .timing_cmd(timing_cmd),
    .link0_busy(link0_busy),
    .link1_busy(link1_busy),
    .link0_word(link0_word),
    .link1_word(link1_word),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .scan_en(1'b0),
    .test_mode(power_up_test_mode),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Hits of region r in frame f, one cluster each
  function automatic int hits_of(input int region, input int frame);
    return (7 * region + 3 * frame) % 6;
  endfunction

  function automatic int address_of(input int region, input int frame, input int hit);
    return 32 * hit + 256 * frame + region;
  endfunction

  // Region port drivers
  for (genvar r = 0; r < 16; r++) begin : g_region
    initial begin
      @(posedge rst_core_n);
      repeat (20) @(negedge clk_core);
      for (int f = 0; f < FRAMES; f++) begin
        for (int h = 0; h <= hits_of(r, f); h++) begin
          region_valid[r] = 1'b1;
          region_frame_end[r] = (h == hits_of(r, f));
          region_addr[16*r +: 16] = 16'(address_of(r, f, h));
          do begin
            @(posedge clk_core);
          end while (!region_ready[r]);
          @(negedge clk_core);
          region_valid[r] = 1'b0;
          region_frame_end[r] = 1'b0;
        end
        repeat (30) @(negedge clk_core);
      end
    end
  end

  // Frames at the packet buffer input
  int frames_seen = 0;
  int words_written = 0;
  int frame_words = 0;
  int clusters_seen [16];
  int ends_seen;
  int expect_frame = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && u_dut.u_frame_builder.buffer_write) begin
      logic [31:0] word;
      word = u_dut.u_frame_builder.buffer_word;
      words_written++;
      frame_words++;
      case (word[31:30])
        KIND_HEADER: begin
          if (!word[29]) begin
            if (word[15:0] != 16'(expect_frame)) begin
              fail($sformatf("header of frame %0d, expected %0d", word[15:0], expect_frame));
            end
            if (word[18:16] != '0) begin
              fail($sformatf("frame %0d header flags %b", word[15:0], word[18:16]));
            end
            frame_words = 1;
            ends_seen = 0;
            for (int r = 0; r < 16; r++) begin
              clusters_seen[r] = 0;
            end
          end
        end
        KIND_CLUSTER: begin
          int region;
          region = word[29:26];
          if (word[25:10] != 16'(address_of(region, expect_frame, clusters_seen[region]))) begin
            fail($sformatf("frame %0d region %0d: cluster at %h, expected %h", expect_frame, region, word[25:10],
                           address_of(region, expect_frame, clusters_seen[region])));
          end
          clusters_seen[region]++;
        end
        KIND_REGION_END: begin
          int region;
          region = word[29:26];
          ends_seen++;
          if (word[10:3] != 8'(hits_of(region, expect_frame)) || clusters_seen[region] != hits_of(region, expect_frame)) begin
            fail($sformatf("frame %0d region %0d: %0d clusters written, end word counts %0d, expected %0d",
                           expect_frame, region, clusters_seen[region], word[10:3], hits_of(region, expect_frame)));
          end
        end
        KIND_TRAILER: begin
          if (word[29]) begin
            if (ends_seen != 16) begin
              fail($sformatf("frame %0d closed with %0d region-end words", expect_frame, ends_seen));
            end
            if (word[15:0] != 16'(frame_words)) begin
              fail($sformatf("frame %0d word count %0d, expected %0d", expect_frame, word[15:0], frame_words));
            end
            $display("[%0t] frame %0d: %0d words", $time, expect_frame, frame_words);
            frames_seen++;
            expect_frame++;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Packet words on the links: every word that is not an idle comma
  int link_words = 0;
  always @(posedge clk_core) begin
    if (rst_core_n && link0_word[19:10] != 10'b0011111010 && link0_word[19:10] != 10'b1100000101) begin
      link_words++;
    end
  end

  // Register read through the four-phase port
  task automatic register_read(input logic [7:0] address, output logic [15:0] data);
    @(negedge clk_reg);
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;
    while (!reg_ack) @(negedge clk_reg);
    data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack) @(negedge clk_reg);
  endtask

  initial begin
    logic [15:0] value;
    #200;
    rst_reg_n = 1'b1;
    trst_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("[%0t] reset released", $time);
    repeat (10) @(negedge clk_core);
    if ($isunknown({link0_word, link1_word, region_ready, reg_ack, tdo})) begin
      fail("an output is unknown after reset");
    end

    // One strobe ahead of each frame's data
    for (int f = 0; f < FRAMES; f++) begin
      timing_cmd = 4'b1001;
      @(negedge clk_core);
      timing_cmd = 4'b0000;
      repeat (40) @(negedge clk_core);
    end

    fork
      begin
        wait (frames_seen == FRAMES);
      end
      begin
        repeat (4000) @(negedge clk_core);
        fail($sformatf("%0d of %0d frames written", frames_seen, FRAMES));
      end
    join_any
    disable fork;
    repeat (20) @(negedge clk_core);
    if (link_words != words_written) begin
      fail($sformatf("%0d words written to the packet buffer, %0d sent on the links", words_written, link_words));
    end
    $display("[%0t] %0d frames, %0d words written, %0d sent", $time, frames_seen, words_written, link_words);

    register_read(8'h08, value);
    if (value != 16'(FRAMES)) begin
      fail($sformatf("FRAME_NUMBER reads %0d, expected %0d", value, FRAMES));
    end
    register_read(8'h0C, value);
    if (value != 16'(FRAMES)) begin
      fail($sformatf("STROBES reads %0d, expected %0d", value, FRAMES));
    end
    $display("[%0t] registers read back", $time);

    $display("montilla_rdo smoke: %0d passed, %0d failed", errors == 0, errors != 0);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
