module ifr_dir (clk,
    h0_valid,
    h0_done_valid);
 input clk;
 input h0_valid;
 output h0_done_valid;

 wire held;
 wire inverted;

 DFFHQNx1_ASAP7_75t_R \held$_DFF_P_  (.CLK(clk),
    .D(h0_valid),
    .QN(held));
 INVx1_ASAP7_75t_SL u_invert (.A(held),
    .Y(inverted));
 BUFx2_ASAP7_75t_L output1 (.A(inverted),
    .Y(h0_done_valid));
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_1 ();
endmodule
