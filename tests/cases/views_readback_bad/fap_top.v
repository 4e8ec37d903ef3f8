module fap_top (clk,
    res_eol,
    res_ready,
    res_valid);
 input clk;
 output res_eol;
 input res_ready;
 output res_valid;

 sg13g2_dfrbpq_1 valid_q (.CLK(clk), .D(res_ready), .RESET_B(res_ready), .Q(res_valid));
endmodule
