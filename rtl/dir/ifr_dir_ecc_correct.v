// Directory entry correction

module ifr_dir_ecc_correct (
    input  wire [35:0] data,
    input  wire [6:0]  syndrome,
    output wire [35:0] corrected,
    output wire        correctable,
    output wire        uncorrectable
);

    // Same matrix as the encoder
    localparam [35:0] ROW0 = 36'h844b12cb7;
    localparam [35:0] ROW1 = 36'h88952555b;
    localparam [35:0] ROW2 = 36'h912649a6d;
    localparam [35:0] ROW3 = 36'ha2388e38e;
    localparam [35:0] ROW4 = 36'hc3c0f03f0;
    localparam [35:0] ROW5 = 36'h7c00ffc00;
    localparam [35:0] ROW6 = 36'h7fff00000;

    wire [35:0] data_flip;
    wire [6:0]  check_flip;

    genvar b;
    genvar j;

    // Match the syndrome against every column
    generate
        for (b = 0; b < 36; b = b + 1) begin : g_data
            assign data_flip[b] = (syndrome == {ROW6[b], ROW5[b], ROW4[b], ROW3[b], ROW2[b], ROW1[b], ROW0[b]});
        end
        for (j = 0; j < 7; j = j + 1) begin : g_check
            assign check_flip[j] = (syndrome == (7'd1 << j));
        end
    endgenerate

    assign corrected = data ^ data_flip;
    assign correctable = (|data_flip) | (|check_flip);
    assign uncorrectable = (|syndrome) & !correctable;

endmodule
