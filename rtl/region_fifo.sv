// Region FIFO

module region_fifo
  import rdo_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Write side
  input  logic write_valid,
  input  logic [WORD_W-1:0] write_word,
  output logic [FIFO_ADDR_W:0] level,
  output logic room_cluster,
  output logic room_end,

  // Head
  output logic head_valid,
  output logic [WORD_W-1:0] head_word,
  input  logic head_pop,

  // Memory BIST
  input  bist_request_t bist,
  output logic [WORD_W-1:0] bist_a_data,
  output logic [WORD_W-1:0] bist_b_data
);

  localparam int QUEUE_DEPTH = 3;

  // Stage the word in the write register
  logic staged_valid;
  logic [WORD_W-1:0] staged_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= write_valid;
    end
  end

  logic staging_clk;

  clock_gate u_staging_gate (
    .clk(clk),
    .enable(write_valid),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staged_word <= write_word;
  end

  // Level counts every word from the write register to the head, so room is never overstated.
  // Both sums are formed ahead of the pop, which comes late from the arbiter's grant.
  logic [FIFO_ADDR_W:0] level_kept;
  logic [FIFO_ADDR_W:0] level_popped;

  assign level_kept = level + write_valid;
  assign level_popped = level_kept - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= head_pop ? level_popped : level_kept;
    end
  end

  assign room_end = ~level[FIFO_ADDR_W];
  assign room_cluster = ~level[FIFO_ADDR_W] & ~&level[FIFO_ADDR_W-1:0];

  // SRAM pointers and reads in flight
  logic [FIFO_ADDR_W:0] stored;
  logic [FIFO_ADDR_W-1:0] write_pointer;
  logic [FIFO_ADDR_W-1:0] read_pointer;
  logic reading;
  logic returning;
  logic [WORD_W-1:0] read_data;
  logic [1:0] queue_count;
  logic [2:0] queue_claimed;
  logic read;
  logic bypass_free;
  logic bypass;
  logic sram_write;

  // Read ahead while the queue and the reads in flight leave a word free
  assign queue_claimed = queue_count + reading + returning;
  assign read = (stored != '0) & ((queue_claimed != 3'(QUEUE_DEPTH)) | head_pop);

  // Bypass the SRAM when it holds nothing and no read is in flight
  assign bypass_free = staged_valid & (stored == '0) & ~reading & ~returning;
  assign bypass = bypass_free & ((queue_count != 2'(QUEUE_DEPTH)) | head_pop);
  assign sram_write = staged_valid & ~bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      reading <= 1'b0;
      returning <= 1'b0;
    end else begin
      stored <= stored + sram_write - read;
      write_pointer <= write_pointer + sram_write;
      read_pointer <= read_pointer + read;
      reading <= read;
      returning <= reading;
    end
  end

  sram_2p_256x32 u_sram (
    .clk(clk),
    .write(sram_write),
    .write_addr(write_pointer),
    .write_data(staged_word),
    .read(read),
    .read_addr(read_pointer),
    .read_data(read_data),
    .bist(bist),
    .bist_a_data(bist_a_data)
  );

  assign bist_b_data = read_data;

  // Fill the output queue, head at index 0
  logic [QUEUE_DEPTH-1:0][WORD_W-1:0] queue;
  logic load;
  logic [WORD_W-1:0] load_word;
  logic [1:0] load_position;
  logic queue_enable;
  logic queue_clk;

  assign load = returning | bypass;
  assign load_word = returning ? read_data : staged_word;
  assign load_position = queue_count - head_pop;

  // Open the queue's gate on a load or a pop. The pop comes late from the arbiter's grant, so it
  // joins the enable at the last OR. The three words share the gate and keep their own multiplexers.
  assign queue_enable = returning | (bypass_free & (queue_count != 2'(QUEUE_DEPTH))) | head_pop;

  clock_gate u_queue_gate (
    .clk(clk),
    .enable(queue_enable),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + load - head_pop;
    end
  end

  for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_queue
    if (j < QUEUE_DEPTH - 1) begin : g_shifting
      always_ff @(posedge queue_clk) begin
        if (load & (load_position == 2'(j))) begin
          queue[j] <= load_word;
        end else if (head_pop) begin
          queue[j] <= queue[j+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge queue_clk) begin
        if (load & (load_position == 2'(j))) begin
          queue[j] <= load_word;
        end
      end
    end
  end

  assign head_valid = queue_count != '0;
  assign head_word = queue[0];

  // Check the FIFO's invariants
  pop_valid : assert property (@(posedge clk) disable iff (!rst_n) head_pop |-> head_valid);
  write_room : assert property (@(posedge clk) disable iff (!rst_n) write_valid |-> room_end);
  sram_room : assert property (@(posedge clk) disable iff (!rst_n) sram_write |-> stored != 9'(FIFO_DEPTH));
  queue_room : assert property (@(posedge clk) disable iff (!rst_n) load |-> (queue_count != 2'(QUEUE_DEPTH)) | head_pop);
  level_count : assert property (@(posedge clk) disable iff (!rst_n) level == 9'(staged_valid) + stored + reading + returning + queue_count);

endmodule
