// Bank ECC lane

module ifr_bank_lane (
    input  wire        syndrome_clk,
    input  wire        merge_clk,
    input  wire [63:0] way0_word,
    input  wire [7:0]  way0_check,
    input  wire [63:0] way1_word,
    input  wire [7:0]  way1_check,
    input  wire        way_select,
    input  wire [63:0] new_word,
    input  wire [7:0]  byte_enable,
    input  wire [71:0] flip,
    output reg  [63:0] word,
    output reg         corrected,
    output reg         uncorrectable,
    output wire [71:0] codeword
);

    // Form both ways' syndromes
    wire [7:0] way0_recomputed;
    wire [7:0] way1_recomputed;

    ifr_bank_ecc_encode u_way0_syndrome (
        .data  (way0_word),
        .check (way0_recomputed)
    );

    ifr_bank_ecc_encode u_way1_syndrome (
        .data  (way1_word),
        .check (way1_recomputed)
    );

    // Select the way after both syndromes are formed, because the tag compare that picks it is the slower path
    reg [63:0] stored_word;
    reg [7:0]  syndrome;
    reg [63:0] write_word;
    reg [7:0]  write_enable;

    always @(posedge syndrome_clk) begin
        stored_word <= way_select ? way1_word : way0_word;
        syndrome <= way_select ? (way1_recomputed ^ way1_check) : (way0_recomputed ^ way0_check);
        write_word <= new_word;
        write_enable <= byte_enable;
    end

    // Correct the word
    wire [63:0] corrected_word;
    wire        single_error;
    wire        multiple_error;

    ifr_bank_ecc_correct u_correct (
        .data      (stored_word),
        .syndrome  (syndrome),
        .corrected (corrected_word),
        .single    (single_error),
        .multiple  (multiple_error)
    );

    // Merge enabled bytes
    wire [63:0] merged_word;

    genvar byte_index;

    generate
        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1) begin : g_byte
            assign merged_word[8*byte_index +: 8] = write_enable[byte_index] ? write_word[8*byte_index +: 8] : corrected_word[8*byte_index +: 8];
        end
    endgenerate

    always @(posedge merge_clk) begin
        word <= merged_word;
        corrected <= single_error;
        uncorrectable <= multiple_error;
    end

    // Encode for the write
    wire [7:0] check;

    ifr_bank_ecc_encode u_encode (
        .data  (word),
        .check (check)
    );

    assign codeword = {check, word} ^ flip;

endmodule
