// Bank valid, replacement and live-copy bits

module ifr_bank_line_state (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] issue_set,
    output wire       issue_live_copy,
    input  wire [7:0] lookup_set,
    output wire [1:0] lookup_valid,
    output wire       lookup_replace,
    input  wire       update,
    input  wire [7:0] update_set,
    input  wire [1:0] valid_clear,
    input  wire [1:0] valid_mark,
    input  wire       replace_write,
    input  wire       replace_way,
    input  wire       live_write,
    input  wire       live_copy
);

    wire [511:0] valid_bits;
    wire [255:0] replace_bits;
    wire [255:0] live_bits;

    genvar set;

    // Keep one small register group per set
    generate
        for (set = 0; set < 256; set = set + 1) begin : g_set
            localparam [7:0] INDEX = set;

            reg [1:0] valid;
            reg       replace;
            reg       live;

            wire selected = update & (update_set == INDEX);

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid <= 2'b00;
                    replace <= 1'b0;
                    live <= 1'b0;
                end else if (selected) begin
                    valid <= (valid & ~valid_clear) | valid_mark;
                    if (replace_write)
                        replace <= replace_way;
                    if (live_write)
                        live <= live_copy;
                end
            end

            assign valid_bits[2*set +: 2] = valid;
            assign replace_bits[set] = replace;
            assign live_bits[set] = live;
        end
    endgenerate

    // Read for the issuing flit and the one behind it
    assign issue_live_copy = live_bits[issue_set];
    assign lookup_valid = valid_bits[2*lookup_set +: 2];
    assign lookup_replace = replace_bits[lookup_set];

endmodule
