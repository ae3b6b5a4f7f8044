// Frame builder group buffer

module frame_group_buffer
  import rdo_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [33:0] in_word,
  output logic head_valid,
  output logic [33:0] head_word,
  input  logic pop
);

  // Hold the head in its own register, so the merge starts from a flop and not from a read multiplexer
  localparam int STORE_DEPTH = GROUP_BUFFER_DEPTH - 1;
  localparam int POINTER_W = $clog2(STORE_DEPTH);
  localparam logic [POINTER_W-1:0] LAST_ENTRY = POINTER_W'(STORE_DEPTH - 1);

  logic [STORE_DEPTH-1:0][33:0] entries;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] stored;
  logic store_empty;
  logic head_from_store;
  logic head_from_input;
  logic store_write;
  logic store_read;
  logic [33:0] store_head;

  // Route the arriving word to the head or behind it
  assign store_empty = (stored == '0);
  assign head_from_store = pop && !store_empty;
  assign head_from_input = in_valid && (!head_valid || (pop && store_empty));
  assign store_write = in_valid && !head_from_input;
  assign store_read = head_from_store;

  // Load the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_from_store || head_from_input) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  // Select the oldest stored word; the pointer never reaches a value past the last entry
  always_comb begin
    store_head = entries[0];
    for (int i = 1; i < STORE_DEPTH; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        store_head = entries[i];
      end
    end
  end

  // Gate the head and the entries on their exact load conditions, although both take pop from the frame
  // builder's grant. Pop arrives about 4.4 ns into the cycle in the release 1.2 layout, about 2 ns ahead of the
  // gates' setup.
  logic head_word_clk;

  clock_gate u_head_word_gate (
    .clk(clk),
    .enable(head_from_store || head_from_input),
    .test_enable(scan_en),
    .gated_clk(head_word_clk)
  );

  always_ff @(posedge head_word_clk) begin
    head_word <= head_from_store ? store_head : in_word;
  end

  // Store the words behind the head
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry

    logic entry_clk;
    logic [33:0] word;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(store_write && (write_pointer == POINTER_W'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= in_word;
    end

    assign entries[i] = word;

  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (store_read) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (store_write && !store_read) begin
        stored <= stored + 1'b1;
      end else if (store_read && !store_write) begin
        stored <= stored - 1'b1;
      end
    end
  end

  // Check the credit loop
  credit_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    store_write |-> (stored < (POINTER_W+1)'(STORE_DEPTH)) || store_read
  );

  pop_empty : assert property (
    @(posedge clk) disable iff (!rst_n) pop |-> head_valid
  );

  store_behind_head : assert property (
    @(posedge clk) disable iff (!rst_n) !store_empty |-> head_valid
  );

endmodule
