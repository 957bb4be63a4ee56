// Saturating error counter

module ifr_csr_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  increment,
    output reg  [15:0] count
);

    // Add and clamp at 0xFFFF
    wire [16:0] sum = {1'b0, count} + {15'd0, increment};

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 16'd0;
        end else begin
            count <= sum[15:0] | {16{sum[16]}};
        end
    end

endmodule
