// Reset unit

module ifr_reset (
    input  wire       clk,
    input  wire       pclk,
    input  wire       rst_n,
    input  wire       preset_n,
    input  wire       test_mode,
    output wire       clk_rst_n_sync,
    output wire       top_rst_n,
    output wire [3:0] bank_rst_n,
    output wire       dir_rst_n,
    output wire       prst_n
);

    // Synchronize both pins
    ifr_reset_sync u_clk_reset_sync (
        .clk        (clk),
        .rst_pin_n  (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (clk_rst_n_sync)
    );

    ifr_reset_sync u_pclk_reset_sync (
        .clk        (pclk),
        .rst_pin_n  (preset_n),
        .test_mode  (test_mode),
        .rst_sync_n (prst_n)
    );

    // Register the top reset
    reg top_reset;

    always @(posedge clk) begin
        top_reset <= clk_rst_n_sync;
    end

    assign top_rst_n = top_reset;

    // Pipeline each partition reset
    // Start the pipelines from the top reset register, so that every partition leaves reset two cycles after the
    // top logic. Keep each bit a register of its own, so that placement can put the first stage near the top
    // register and the second near its partition. Synthesis must not merge the five copies.
    reg [3:0] bank_reset_first;
    reg [3:0] bank_reset_second;
    reg       dir_reset_first;
    reg       dir_reset_second;

    always @(posedge clk) begin
        bank_reset_first <= {4{top_reset}};
        bank_reset_second <= bank_reset_first;
        dir_reset_first <= top_reset;
        dir_reset_second <= dir_reset_first;
    end

    assign bank_rst_n = bank_reset_second;
    assign dir_rst_n = dir_reset_second;

endmodule
