// Directory action

module ifr_dir_action #(
    parameter [0:0] HALF = 1'b0
) (
    input  wire [1:0]   op,
    input  wire [30:0]  tag,
    input  wire [7:0]   set,
    input  wire         local_stop,
    input  wire [1:0]   core,
    input  wire [15:0]  replace,
    input  wire [575:0] entry,
    input  wire [15:0]  match,
    input  wire [15:0]  correctable,
    input  wire [15:0]  uncorrectable,
    output wire         entry_write,
    output wire [15:0]  entry_way,
    output wire [3:0]   invalidate_mask,
    output wire [47:0]  payload,
    output wire [575:0] row,
    output wire [7:0]   macro_write,
    output wire         any_correctable,
    output wire         any_uncorrectable
);

    localparam [47:0] INVALIDATE_ALL = 48'h8000_0000_0000;

    // Keep the lowest set bit
    function [15:0] lowest;
        input [15:0] bits;
        integer i;
        begin
            for (i = 0; i < 16; i = i + 1)
                lowest[i] = bits[i] & ~|(bits & ((16'd1 << i) - 16'd1));
        end
    endfunction

    wire [15:0] valid_way;
    wire [63:0] hit_share;
    wire [63:0] victim_share;
    wire [495:0] victim_bits;

    genvar w;

    // Split the entries
    generate
        for (w = 0; w < 16; w = w + 1) begin : g_way
            assign valid_way[w] = entry[w*36+31] & !uncorrectable[w];
            assign hit_share[w*4 +: 4] = match[w] ? entry[w*36+32 +: 4] : 4'd0;
            assign victim_share[w*4 +: 4] = replace[w] ? entry[w*36+32 +: 4] : 4'd0;
            assign victim_bits[w*31 +: 31] = replace[w] ? entry[w*36 +: 31] : 31'd0;
        end
    endgenerate

    // Gather over the ways
    reg [3:0]  hit_sharers;
    reg [3:0]  victim_sharers;
    reg [30:0] victim_tag;
    integer k;

    always @* begin
        hit_sharers = 4'd0;
        victim_sharers = 4'd0;
        victim_tag = 31'd0;
        for (k = 0; k < 16; k = k + 1) begin
            hit_sharers = hit_sharers | hit_share[k*4 +: 4];
            victim_sharers = victim_sharers | victim_share[k*4 +: 4];
            victim_tag = victim_tag | victim_bits[k*31 +: 31];
        end
    end

    // Decode the flit
    wire is_invalidate = op[1];
    wire install = (op == 2'd0) & local_stop;
    wire hit = |match;
    wire [3:0] core_bit = 4'd1 << core;

    // Choose the way to write
    wire        any_free = ~&valid_way;
    wire [15:0] install_way = any_free ? lowest(~valid_way) : replace;
    wire        evict = install & !hit & !any_free;

    assign entry_write = (is_invalidate & hit) | install;
    assign entry_way = hit ? lowest(match) : install_way;

    // Build the written entry
    wire [3:0]  kept_sharers = hit ? hit_sharers : 4'd0;
    wire [35:0] new_entry = is_invalidate ? {5'd0, tag} : {kept_sharers | core_bit, 1'b1, tag};

    // Collect the invalidates
    wire [3:0]  install_mask = evict ? victim_sharers : 4'd0;
    wire [3:0]  own_mask = install ? install_mask : kept_sharers;
    wire [30:0] line_tag = evict ? victim_tag : tag;

    assign any_correctable = |correctable;
    assign any_uncorrectable = |uncorrectable;
    assign invalidate_mask = any_uncorrectable ? 4'hf : own_mask;
    assign payload = any_uncorrectable ? INVALIDATE_ALL : {8'd0, line_tag[30:2], set, HALF, line_tag[1:0]};

    // Build the new row and the macros it touches
    generate
        for (w = 0; w < 16; w = w + 1) begin : g_row
            wire        written = entry_write & entry_way[w];
            wire [35:0] kept = uncorrectable[w] ? 36'd0 : entry[w*36 +: 36];
            assign row[w*36 +: 36] = written ? new_entry : kept;
        end
        for (w = 0; w < 8; w = w + 1) begin : g_macro
            wire repaired = correctable[2*w] | correctable[2*w+1] | uncorrectable[2*w] | uncorrectable[2*w+1];
            assign macro_write[w] = repaired | (entry_write & (entry_way[2*w] | entry_way[2*w+1]));
        end
    endgenerate

endmodule
