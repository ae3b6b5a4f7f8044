// Register port bridge from reset, with both clocks running at their ratio

module register_bridge_reset_proof (
  input  logic clk_reg,
  input  logic rst_reg_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic reg_ack,
  output logic [15:0] reg_rdata,
  input  logic clk_core,
  input  logic rst_core_n,
  output logic access,
  output logic access_write,
  output logic [7:0] access_address,
  output logic [15:0] access_data,
  input  logic [15:0] access_read_data
);

  logic core_rst_n;

  // Run clk_core at 130 MHz and clk_reg at 40 MHz in any phase: three or four core edges a register period
  clock_ratio_rule u_clock_rule (
    .fast(clk_core),
    .slow(clk_reg),
    .low(4'd3),
    .high(4'd4)
  );

  // Hold rst_reg_n for 75 ns and rst_core_n for 150 ns, each released at an edge of its own clock
  reset_edge_rule u_reg_reset_rule (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .edges(6'd3)
  );

  reset_edge_rule u_core_reset_rule (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .edges(6'd19)
  );

  release_rule u_reg_release (
    .clk(clk_reg),
    .rst_n(rst_reg_n)
  );

  release_rule u_core_release (
    .clk(clk_core),
    .rst_n(rst_core_n)
  );

  // Drive each domain's inputs at its own edges
  domain_rule u_reg_inputs (
    .clk(clk_reg),
    .signals({38'b0, reg_req, reg_we, reg_addr, reg_wdata})
  );

  domain_rule u_core_inputs (
    .clk(clk_core),
    .signals({48'b0, access_read_data})
  );

  // Request only with the acknowledge low, and hold the access until it is acknowledged
  register_request_rule u_request_rule (
    .clk(clk_reg),
    .request(reg_req),
    .acknowledge(reg_ack),
    .access({reg_we, reg_addr, reg_wdata})
  );

  // Release the core reset through the top's synchronizer, as the core sees it
  reset_synchronizer u_core_reset (
    .clk(clk_core),
    .async_rst_n(rst_core_n),
    .test_mode(1'b0),
    .rst_n(core_rst_n)
  );

  register_bridge u_unit (
    .test_mode(1'b0),
    .*
  );

endmodule
