// Directory entry check bits

module ifr_dir_ecc_encode (
    input  wire [35:0] data,
    output wire [6:0]  check
);

    // Data bit b has the b-th weight-3 column in increasing order, and bit 35
    // has 7'h1f, so every column has odd weight and a zero entry is a codeword.
    localparam [35:0] ROW0 = 36'h844b12cb7;
    localparam [35:0] ROW1 = 36'h88952555b;
    localparam [35:0] ROW2 = 36'h912649a6d;
    localparam [35:0] ROW3 = 36'ha2388e38e;
    localparam [35:0] ROW4 = 36'hc3c0f03f0;
    localparam [35:0] ROW5 = 36'h7c00ffc00;
    localparam [35:0] ROW6 = 36'h7fff00000;

    assign check[0] = ^(data & ROW0);
    assign check[1] = ^(data & ROW1);
    assign check[2] = ^(data & ROW2);
    assign check[3] = ^(data & ROW3);
    assign check[4] = ^(data & ROW4);
    assign check[5] = ^(data & ROW5);
    assign check[6] = ^(data & ROW6);

endmodule
