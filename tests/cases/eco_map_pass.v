module eco_map_case (clk,
    rst_n,
    out);
 input clk;
 input rst_n;
 output out;

 wire q_a;
 wire q_b;
 wire q_c;
 wire taken;
 wire spare_tie_g00_0;
 wire spare_tie_g01_0;
 wire eco_n1;
 wire eco_n2;
 wire eco_q;

 sg13g2_dfrbpq_1 reg_a (.RESET_B(rst_n),
    .D(q_c),
    .Q(q_a),
    .CLK(clk));
 sg13g2_dfrbpq_1 reg_b (.RESET_B(rst_n),
    .D(eco_q),
    .Q(q_b),
    .CLK(clk));
 sg13g2_dfrbpq_1 reg_c (.RESET_B(rst_n),
    .D(taken),
    .Q(q_c),
    .CLK(clk));
 sg13g2_buf_2 buf_out (.A(eco_n2),
    .X(out));
 sg13g2_tielo spare_g00_sg13g2_tielo_0 (.L_LO(spare_tie_g00_0));
 sg13g2_dfrbpq_1 spare_g00_sg13g2_dfrbpq_1_0 (.RESET_B(spare_tie_g00_0),
    .D(spare_tie_g00_0),
    .CLK(spare_tie_g00_0));
 sg13g2_nand2_1 spare_g00_sg13g2_nand2_1_0 (.A(q_a),
    .B(q_b),
    .Y(taken));
 sg13g2_nand2_1 spare_g00_sg13g2_nand2_1_1 (.A(spare_tie_g00_0),
    .B(spare_tie_g00_0));
 sg13g2_inv_1 spare_g00_sg13g2_inv_1_0 (.A(spare_tie_g00_0));
 sg13g2_tielo spare_g01_sg13g2_tielo_0 (.L_LO(spare_tie_g01_0));
 sg13g2_nand2_1 spare_g01_sg13g2_nand2_1_0 (.A(spare_tie_g01_0),
    .B(spare_tie_g01_0));
 sg13g2_xnor2_1 spare_g01_sg13g2_xnor2_1_0 (.A(spare_tie_g01_0),
    .B(spare_tie_g01_0));
 sg13g2_nand2_1 eco_fix_nand (.A(q_a),
    .B(q_b),
    .Y(eco_n1));
 sg13g2_inv_1 eco_fix_inv (.A(eco_n1),
    .Y(eco_n2));
 sg13g2_dfrbpq_1 eco_hold_reg (.RESET_B(rst_n),
    .D(eco_n2),
    .Q(eco_q),
    .CLK(clk));
endmodule
