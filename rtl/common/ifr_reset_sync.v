// Reset synchronizer

module ifr_reset_sync (
    input  wire clk,
    input  wire rst_pin_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg stage1;
    reg stage2;
    wire functional_mode;

    // Sample the pin as data, because the scan flops of the kit have no asynchronous reset
    always @(posedge clk) begin
        stage1 <= rst_pin_n;
        stage2 <= stage1;
    end

    // Select the pin in test mode through kit cells, so that synthesis cannot merge the pin into the functional path
    INVx1_ASAP7_75t_R u_mode_inverter (
        .A (test_mode),
        .Y (functional_mode)
    );

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (test_mode),
        .A2 (rst_pin_n),
        .B1 (functional_mode),
        .B2 (stage2),
        .Y  (rst_sync_n)
    );

endmodule
