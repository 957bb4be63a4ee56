// Reset synchronizer

module ifr_reset_sync (
    input  wire clk,
    input  wire rst_pin_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg stage1;
    reg stage2;

    // The pin is sampled as data, because the scan flops of the kit have no asynchronous reset.
    always @(posedge clk) begin
        stage1 <= rst_pin_n;
        stage2 <= stage1;
    end

    assign rst_sync_n = test_mode ? rst_pin_n : stage2;

endmodule
