module canterbury_ifr (clk,
    ring_e_in_valid,
    ack_e_out_valid);
 input clk;
 input ring_e_in_valid;
 output ack_e_out_valid;

 wire [4:0] done;

 ifr_bank u_bank0 (.clk(clk),
    .in_valid(ring_e_in_valid),
    .done_valid(done[0]));
 ifr_bank u_bank1 (.clk(clk),
    .in_valid(ring_e_in_valid),
    .done_valid(done[1]));
 ifr_bank u_bank2 (.clk(clk),
    .in_valid(ring_e_in_valid),
    .done_valid(done[2]));
 ifr_bank u_bank3 (.clk(clk),
    .in_valid(ring_e_in_valid),
    .done_valid(done[3]));
 ifr_dir u_dir (.clk(clk),
    .h0_valid(ring_e_in_valid),
    .h0_done_valid(done[4]));
 AND5x1_ASAP7_75t_R u_join (.A(done[0]),
    .B(done[1]),
    .C(done[2]),
    .D(done[3]),
    .E(done[4]),
    .Y(ack_e_out_valid));
 FILLERxp5_ASAP7_75t_R FILLER_0_1 ();
endmodule
