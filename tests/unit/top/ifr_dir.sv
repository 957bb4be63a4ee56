// Directory partition timing model

module ifr_dir (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,
    input  wire         h0_valid,
    input  wire [1:0]   h0_op,
    input  wire [7:0]   h0_set,
    input  wire [30:0]  h0_tag,
    input  wire         h0_local,
    input  wire [1:0]   h0_core,
    input  wire [5:0]   h0_id,
    output wire         h0_credit,
    output wire         h0_done_valid,
    output wire [5:0]   h0_done_id,
    input  wire         h1_valid,
    input  wire [1:0]   h1_op,
    input  wire [7:0]   h1_set,
    input  wire [30:0]  h1_tag,
    input  wire         h1_local,
    input  wire [1:0]   h1_core,
    input  wire [5:0]   h1_id,
    output wire         h1_credit,
    output wire         h1_done_valid,
    output wire [5:0]   h1_done_id,
    output wire [3:0]   core_valid,
    output wire [191:0] core_payload,
    input  wire [3:0]   core_ready,
    input  wire [3:0]   core_enable,
    output wire [1:0]   count_ce,
    output wire [1:0]   count_ue,
    input  wire         inj_arm,
    input  wire         inj_double,
    input  wire [6:0]   inj_bit0,
    input  wire [6:0]   inj_bit1,
    output wire         inj_done
);

    assign scan_out = 2'b00;
    assign core_valid = 4'd0;
    assign core_payload = 192'd0;
    assign count_ce = 2'd0;
    assign count_ue = 2'd0;
    assign inj_done = 1'b0;

    ifr_dir_half_model u_half0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (h0_valid),
        .in_op      (h0_op),
        .in_set     (h0_set),
        .in_tag     (h0_tag),
        .in_local   (h0_local),
        .in_core    (h0_core),
        .in_id      (h0_id),
        .credit     (h0_credit),
        .done_valid (h0_done_valid),
        .done_id    (h0_done_id)
    );

    ifr_dir_half_model u_half1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (h1_valid),
        .in_op      (h1_op),
        .in_set     (h1_set),
        .in_tag     (h1_tag),
        .in_local   (h1_local),
        .in_core    (h1_core),
        .in_id      (h1_id),
        .credit     (h1_credit),
        .done_valid (h1_done_valid),
        .done_id    (h1_done_id)
    );

endmodule
