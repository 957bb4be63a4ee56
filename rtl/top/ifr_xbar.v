// Crossbar registers toward the banks and directory halves

module ifr_xbar (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          east_issue_valid,
    input  wire [1:0]    east_issue_bank,
    input  wire          east_issue_half,
    input  wire [4:0]    east_issue_entry,
    input  wire [511:0]  east_data,
    input  wire [63:0]   east_mask,
    input  wire [1:0]    east_opcode,
    input  wire [39:0]   east_line,
    input  wire [1:0]    east_core,
    input  wire          east_requester_local,

    input  wire          west_issue_valid,
    input  wire [1:0]    west_issue_bank,
    input  wire          west_issue_half,
    input  wire [4:0]    west_issue_entry,
    input  wire [511:0]  west_data,
    input  wire [63:0]   west_mask,
    input  wire [1:0]    west_opcode,
    input  wire [39:0]   west_line,
    input  wire [1:0]    west_core,
    input  wire          west_requester_local,

    input  wire          dbg_issue_valid,
    input  wire [1:0]    dbg_issue_bank,
    input  wire [7:0]    dbg_issue_set,
    input  wire          dbg_issue_way,
    input  wire [2:0]    dbg_issue_word,

    output reg  [3:0]    bank_valid,
    output wire [7:0]    bank_op,
    output wire [31:0]   bank_set,
    output wire [119:0]  bank_tag,
    output wire [2047:0] bank_data,
    output wire [255:0]  bank_mask,
    output wire [23:0]   bank_id,

    output reg  [1:0]    half_valid,
    output wire [3:0]    half_op,
    output wire [15:0]   half_set,
    output wire [61:0]   half_tag,
    output wire [1:0]    half_local,
    output wire [3:0]    half_core,
    output wire [11:0]   half_id
);

    genvar k;

    // Send the reserved opcode as an invalidate
    wire [1:0] east_op = {east_opcode[1], east_opcode[0] & ~east_opcode[1]};
    wire [1:0] west_op = {west_opcode[1], west_opcode[0] & ~west_opcode[1]};

    // Steer toward each bank
    wire [3:0] bank_from_east;
    wire [3:0] bank_from_west;
    wire [3:0] bank_from_dbg;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_bank
            assign bank_from_east[k] = east_issue_valid & (east_issue_bank == k);
            assign bank_from_west[k] = west_issue_valid & (west_issue_bank == k);
            assign bank_from_dbg[k] = dbg_issue_valid & (dbg_issue_bank == k);

            wire [621:0] east_request = {east_op, east_line[9:2], east_line[39:10], east_mask, east_data, 1'b0, east_issue_entry};
            wire [621:0] west_request = {west_op, west_line[9:2], west_line[39:10], west_mask, west_data, 1'b1, west_issue_entry};
            wire [621:0] dbg_request = {2'd3, dbg_issue_set, 26'd0, dbg_issue_way, dbg_issue_word, west_mask, west_data, 6'd0};
            wire [621:0] request = bank_from_east[k] ? east_request : (bank_from_dbg[k] ? dbg_request : west_request);
            wire [621:0] bank_register;

            // The debug read sends whatever the westbound read port shows as
            // data, because the bank ignores data and mask for op 3.
            ifr_gated_register #(
                .WIDTH (622)
            ) u_bank_register (
                .clk     (clk),
                .scan_en (scan_en),
                .load    (bank_from_east[k] | bank_from_west[k] | bank_from_dbg[k]),
                .d       (request),
                .q       (bank_register)
            );

            assign bank_op[k*2 +: 2] = bank_register[621:620];
            assign bank_set[k*8 +: 8] = bank_register[619:612];
            assign bank_tag[k*30 +: 30] = bank_register[611:582];
            assign bank_mask[k*64 +: 64] = bank_register[581:518];
            assign bank_data[k*512 +: 512] = bank_register[517:6];
            assign bank_id[k*6 +: 6] = bank_register[5:0];
        end
    endgenerate

    // Steer toward each directory half
    wire [1:0] half_from_east;
    wire [1:0] half_from_west;

    generate
        for (k = 0; k < 2; k = k + 1) begin : g_half
            assign half_from_east[k] = east_issue_valid & (east_issue_half == k);
            assign half_from_west[k] = west_issue_valid & (west_issue_half == k);

            wire [49:0] east_request = {east_op, east_line[10:3], east_line[39:11], east_line[1:0], east_requester_local, east_core, 1'b0, east_issue_entry};
            wire [49:0] west_request = {west_op, west_line[10:3], west_line[39:11], west_line[1:0], west_requester_local, west_core, 1'b1, west_issue_entry};
            wire [49:0] half_register;

            ifr_gated_register #(
                .WIDTH (50)
            ) u_half_register (
                .clk     (clk),
                .scan_en (scan_en),
                .load    (half_from_east[k] | half_from_west[k]),
                .d       (half_from_east[k] ? east_request : west_request),
                .q       (half_register)
            );

            assign half_op[k*2 +: 2] = half_register[49:48];
            assign half_set[k*8 +: 8] = half_register[47:40];
            assign half_tag[k*31 +: 31] = half_register[39:9];
            assign half_local[k] = half_register[8];
            assign half_core[k*2 +: 2] = half_register[7:6];
            assign half_id[k*6 +: 6] = half_register[5:0];
        end
    endgenerate

    // Register the request valids
    always @(posedge clk) begin
        if (!rst_n) begin
            bank_valid <= 4'd0;
            half_valid <= 2'd0;
        end else begin
            bank_valid <= bank_from_east | bank_from_west | bank_from_dbg;
            half_valid <= half_from_east | half_from_west;
        end
    end

endmodule
