/module fap_res_port/,/endmodule/s/skid_keep <= 1'b0;//
