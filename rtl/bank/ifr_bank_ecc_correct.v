// SEC-DED correction

module ifr_bank_ecc_correct (
    input  wire [63:0] data,
    input  wire [7:0]  syndrome,
    output wire [63:0] corrected,
    output wire        single,
    output wire        multiple
);

    // Build columns in the encoder's order
    function [7:0] hsiao_column;
        input integer index;
        integer first;
        integer second;
        integer third;
        integer count;
        begin
            hsiao_column = 8'd0;
            count = 0;
            for (first = 0; first < 8; first = first + 1)
                for (second = first + 1; second < 8; second = second + 1)
                    for (third = second + 1; third < 8; third = third + 1) begin
                        if (count == index)
                            hsiao_column = (8'd1 << first) | (8'd1 << second) | (8'd1 << third);
                        count = count + 1;
                    end
            if (index >= 56)
                hsiao_column = (8'h1f << (index - 56)) | (8'h1f >> (64 - index));
        end
    endfunction

    wire [63:0] flip;

    genvar column;

    // Match the syndrome against every data column
    generate
        for (column = 0; column < 64; column = column + 1) begin : g_column
            localparam [7:0] CODE = hsiao_column(column);

            assign flip[column] = (syndrome == CODE);
        end
    endgenerate

    // Flag check-bit errors, whose syndrome is one-hot and which leave the data alone
    wire check_error = (syndrome != 8'd0) & ((syndrome & (syndrome - 8'd1)) == 8'd0);

    assign corrected = data ^ flip;
    assign single = (|flip) | check_error;
    assign multiple = (syndrome != 8'd0) & ~single;

endmodule
