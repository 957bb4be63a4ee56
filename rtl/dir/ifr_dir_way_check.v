// Directory way check

module ifr_dir_way_check (
    input  wire        replay,
    input  wire [42:0] raw,
    input  wire [35:0] held_entry,
    input  wire [6:0]  held_syndrome,
    input  wire [30:0] tag,
    output wire [35:0] entry,
    output wire [6:0]  syndrome,
    output wire        match,
    output wire        correctable,
    output wire        uncorrectable
);

    wire [6:0]  raw_check;
    wire [35:0] corrected;
    wire        corrected_ce;
    wire        corrected_ue;

    // Syndrome of the raw read
    ifr_dir_ecc_encode u_encode (
        .data  (raw[35:0]),
        .check (raw_check)
    );

    assign syndrome = raw_check ^ raw[42:36];

    // Correct from the first pass
    ifr_dir_ecc_correct u_correct (
        .data          (held_entry),
        .syndrome      (held_syndrome),
        .corrected     (corrected),
        .correctable   (corrected_ce),
        .uncorrectable (corrected_ue)
    );

    assign entry = replay ? corrected : raw[35:0];
    assign correctable = replay & corrected_ce;
    assign uncorrectable = replay & corrected_ue;

    // Compare the tag
    assign match = entry[31] & !uncorrectable & (entry[30:0] == tag);

endmodule
