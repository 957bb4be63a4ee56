// SEC-DED check bits

module ifr_bank_ecc_encode (
    input  wire [63:0] data,
    output wire [7:0]  check
);

    // Build Hsiao columns, the 56 of weight 3 in order and then 8 rotations of weight 5, so every row covers 26 data bits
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

    genvar row;
    genvar column;

    generate
        for (row = 0; row < 8; row = row + 1) begin : g_row
            wire [63:0] row_mask;

            for (column = 0; column < 64; column = column + 1) begin : g_column
                localparam [7:0] CODE = hsiao_column(column);

                assign row_mask[column] = CODE[row];
            end

            assign check[row] = ^(data & row_mask);
        end
    endgenerate

endmodule
