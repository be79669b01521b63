module cpe_stripe (core_clk,
    data_in,
    data_out);
 input core_clk;
 input data_in;
 output data_out;

 wire clock_leaf;
 wire a_q;
 wire b_q;
 wire c_q;
 wire d_q;
 wire e_q;
 wire f_q;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n8;
 wire n9;
 wire n10;
 wire n_keep;

 sg13g2_buf_4 clkbuf_0_core_clk (.A(core_clk),
    .X(clock_leaf));
 sg13g2_sdfrbpq_1 \u_requant.a$_DFF_PN0_  (.Q(a_q),
    .CLK(clock_leaf),
    .D(data_in));
 sg13g2_sdfrbpq_1 \u_pool.b$_DFF_PN0_  (.Q(b_q),
    .CLK(clock_leaf),
    .RESET_B(n1),
    .SCD(n_keep),
    .D(n6));
 sg13g2_sdfrbpq_1 \u_pool.c$_DFF_PN0_  (.Q(c_q),
    .CLK(clock_leaf),
    .SCD(n4),
    .D(n2));
 sg13g2_sdfrbpq_1 \u_egress.d$_DFF_PN0_  (.Q(d_q),
    .CLK(clock_leaf),
    .SCD(n5),
    .D(n2));
 sg13g2_sdfrbpq_1 \u_mac_array.gen_group[0].e$_DFF_PN0_  (.Q(e_q),
    .CLK(clock_leaf),
    .SCD(n10),
    .D(n9));
 sg13g2_sdfrbpq_1 \u_mac_array.gen_group[1].f$_DFF_PN0_  (.Q(f_q),
    .CLK(clock_leaf),
    .D(n9));
 sg13g2_inv_1 _1_ (.A(a_q),
    .Y(n1));
 sg13g2_nand2_1 _2_ (.A(a_q),
    .B(b_q),
    .Y(n2));
 sg13g2_buf_1 _3_ (.A(d_q),
    .X(n3));
 sg13g2_inv_1 _4_ (.A(n3),
    .Y(n4));
 sg13g2_inv_1 _5_ (.A(n3),
    .Y(n5));
 sg13g2_buf_1 _6_ (.A(n3),
    .X(n6));
 sg13g2_buf_1 _7_ (.A(c_q),
    .X(data_out));
 sg13g2_tielo _8_ (.L_LO(n8));
 sg13g2_buf_1 _9_ (.A(a_q),
    .X(n9));
 sg13g2_inv_1 _10_ (.A(e_q),
    .Y(n10));
 sg13g2_buf_1 \u_requant.keep  (.A(a_q),
    .X(n_keep));
endmodule
