module ifr_bank (clk,
    in_valid,
    done_valid);
 input clk;
 input in_valid;
 output done_valid;

 wire held;
 wire inverted;

 DFFHQNx1_ASAP7_75t_R \held$_DFF_P_  (.CLK(clk),
    .D(in_valid),
    .QN(held));
 INVx1_ASAP7_75t_SL u_invert (.A(held),
    .Y(inverted));
 BUFx2_ASAP7_75t_SL output1 (.A(inverted),
    .Y(done_valid));
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_1 ();
endmodule
