// Packet buffer

module packet_buffer
  import rdo_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Write side, from the frame builder
  input  logic write,
  input  logic [31:0] write_word,
  output logic [11:0] free_words,

  // Read side, towards the link encoders
  output logic head_valid,
  output logic [31:0] head_word,
  input  logic head_pop,

  // Throttle
  input  logic [10:0] throttle_high,
  input  logic [10:0] throttle_low,
  output logic throttle,
  output logic [11:0] level,

  // Memory BIST of the four banks
  input  bist_request_t bist,
  output logic [3:0][31:0] bist_a_data,
  output logic [3:0][31:0] bist_b_data
);

  // Two reads in flight and the head need three entries; the fourth lets a read be
  // issued without looking at this cycle's pop, which keeps head_pop off the macro pins.
  localparam int QUEUE_DEPTH = 4;

  logic [BUFFER_ADDR_W:0] write_pointer;
  logic [BUFFER_ADDR_W:0] read_pointer;
  logic memory_empty;
  logic pop;
  logic bypass;
  logic memory_write;
  logic memory_read;
  logic [1:0] write_bank;
  logic [1:0] read_bank;

  logic [QUEUE_DEPTH-1:0][31:0] queue_word;
  logic [1:0] queue_write_index;
  logic [1:0] queue_read_index;
  logic [2:0] queue_count;
  logic [2:0] reserved;
  logic queue_write;
  logic [31:0] queue_input;

  logic issue_valid;
  logic [1:0] issue_bank;
  logic return_valid;
  logic [1:0] return_bank;
  logic [3:0][31:0] bank_data;

  // Decide where a word goes
  assign memory_empty = (write_pointer == read_pointer);
  assign pop = head_pop & head_valid;
  assign bypass = write & memory_empty & !issue_valid & !return_valid & (reserved < 3'(QUEUE_DEPTH));
  assign memory_write = write & !bypass;
  assign memory_read = !memory_empty & (reserved < 3'(QUEUE_DEPTH));
  assign write_bank = write_pointer[BUFFER_ADDR_W-1:BANK_ADDR_W];
  assign read_bank = read_pointer[BUFFER_ADDR_W-1:BANK_ADDR_W];

  // Memory banks
  for (genvar bank = 0; bank < BUFFER_BANKS; bank++) begin : g_bank
    sram_2p_512x32 u_sram (
      .clk(clk),
      .write(memory_write & (write_bank == 2'(bank))),
      .write_addr(write_pointer[BANK_ADDR_W-1:0]),
      .write_data(write_word),
      .read(memory_read & (read_bank == 2'(bank))),
      .read_addr(read_pointer[BANK_ADDR_W-1:0]),
      .read_data(bank_data[bank]),
      .bist(bist),
      .bist_a_data(bist_a_data[bank])
    );
  end

  assign bist_b_data = bank_data;

  // Advance the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (memory_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (memory_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Track reads through the macro and its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_bank <= '0;
      return_valid <= 1'b0;
      return_bank <= '0;
    end else begin
      issue_valid <= memory_read;
      issue_bank <= read_bank;
      return_valid <= issue_valid;
      return_bank <= issue_bank;
    end
  end

  // Fill the output queue from the bypass or from a returning read
  assign queue_write = bypass | return_valid;
  assign queue_input = bypass ? write_word : bank_data[return_bank];

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue

    logic queue_word_clk;
    logic [31:0] word;

    clock_gate u_queue_word_gate (
      .clk(clk),
      .enable(queue_write && (queue_write_index == 2'(q))),
      .test_enable(scan_en),
      .gated_clk(queue_word_clk)
    );

    always_ff @(posedge queue_word_clk) begin
      word <= queue_input;
    end

    assign queue_word[q] = word;

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_index <= '0;
      queue_read_index <= '0;
      queue_count <= '0;
      reserved <= '0;
    end else begin
      if (queue_write) begin
        queue_write_index <= queue_write_index + 1'b1;
      end
      if (pop) begin
        queue_read_index <= queue_read_index + 1'b1;
      end
      queue_count <= queue_count + 3'(queue_write) - 3'(pop);
      reserved <= reserved + 3'(bypass) + 3'(memory_read) - 3'(pop);
    end
  end

  assign head_valid = (queue_count != '0);
  assign head_word = queue_word[queue_read_index];

  // Count every word held, in the macros, in flight or queued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      free_words <= 12'(BUFFER_DEPTH);
    end else begin
      level <= level + 12'(write) - 12'(pop);
      free_words <= free_words - 12'(write) + 12'(pop);
    end
  end

  // Throttle with hysteresis
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      throttle <= 1'b0;
    end else if (level > {1'b0, throttle_high}) begin
      throttle <= 1'b1;
    end else if (level < {1'b0, throttle_low}) begin
      throttle <= 1'b0;
    end
  end

  // Writer keeps to free_words
  assert property (@(posedge clk) disable iff (!rst_n) write |-> (free_words != '0));

endmodule
