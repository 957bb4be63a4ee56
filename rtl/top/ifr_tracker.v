// Ack tracker of one direction

module ifr_tracker #(
    parameter DIRECTION = 0,
    parameter ENTRIES = 32,
    parameter INDEX_WIDTH = 5
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         reserve,
    input  wire         reserve_broadcast,
    input  wire [4:0]   reserve_source,
    input  wire [3:0]   reserve_txn,
    output wire         free_any,
    output reg  [INDEX_WIDTH-1:0] free_index,

    input  wire [3:0]   bank_done_valid,
    input  wire [4*(INDEX_WIDTH+1)-1:0] bank_done_id,
    input  wire [1:0]   half_done_valid,
    input  wire [2*(INDEX_WIDTH+1)-1:0] half_done_id,

    output wire [ENTRIES-1:0] ready,
    output reg  [ENTRIES*5-1:0] entry_source,
    output reg  [ENTRIES*4-1:0] entry_txn,
    output reg  [ENTRIES*(ENTRIES-1)/2-1:0] precedence,
    input  wire [ENTRIES-1:0] take
);

    integer i;
    integer j;

    localparam ID_WIDTH = INDEX_WIDTH + 1;

    reg [ENTRIES-1:0] busy;
    reg [ENTRIES-1:0] broadcast;
    reg [ENTRIES-1:0] bank_done;
    reg [ENTRIES-1:0] half_done;

    // Pick the lowest free entry
    wire [ENTRIES-1:0] entry_free = ~busy;
    wire [ENTRIES-1:0] reserve_select = entry_free & (~entry_free + 1'b1) & {ENTRIES{reserve}};

    assign free_any = |entry_free;

    always @* begin
        free_index = {INDEX_WIDTH{1'b0}};
        for (i = ENTRIES - 1; i >= 0; i = i - 1) begin
            if (entry_free[i])
                free_index = i[INDEX_WIDTH-1:0];
        end
    end

    // Match completions to entries
    reg [ENTRIES-1:0] bank_hit;
    reg [ENTRIES-1:0] half_hit;

    always @* begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            bank_hit[i] = 1'b0;
            half_hit[i] = 1'b0;
            for (j = 0; j < 4; j = j + 1) begin
                bank_hit[i] = bank_hit[i] | (bank_done_valid[j] & (bank_done_id[j*ID_WIDTH +: ID_WIDTH] == {DIRECTION[0], i[INDEX_WIDTH-1:0]}));
            end
            for (j = 0; j < 2; j = j + 1) begin
                half_hit[i] = half_hit[i] | (half_done_valid[j] & (half_done_id[j*ID_WIDTH +: ID_WIDTH] == {DIRECTION[0], i[INDEX_WIDTH-1:0]}));
            end
        end
    end

    // Join the bank and half completions
    // The completions only set the stored flags. A broadcast is ready, and a
    // unicast frees its entry, from the flags, one edge after its join, so
    // the partitions' outputs reach no wider logic.
    wire [ENTRIES-1:0] bank_done_next = (bank_done | bank_hit) & ~reserve_select;
    wire [ENTRIES-1:0] half_done_next = (half_done | half_hit) & ~reserve_select;
    wire [ENTRIES-1:0] joined = busy & bank_done & half_done;
    wire [ENTRIES-1:0] unicast_finish = joined & ~broadcast;

    assign ready = joined & broadcast;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= {ENTRIES{1'b0}};
            broadcast <= {ENTRIES{1'b0}};
            bank_done <= {ENTRIES{1'b0}};
            half_done <= {ENTRIES{1'b0}};
        end else begin
            busy <= (busy & ~take & ~unicast_finish) | reserve_select;
            broadcast <= (broadcast & ~reserve_select) | (reserve_select & {ENTRIES{reserve_broadcast}});
            bank_done <= bank_done_next;
            half_done <= half_done_next;
        end
    end

    // Record the acknowledgement fields
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_source <= {ENTRIES*5{1'b0}};
            entry_txn <= {ENTRIES*4{1'b0}};
        end else begin
            for (i = 0; i < ENTRIES; i = i + 1) begin
                if (reserve_select[i]) begin
                    entry_source[i*5 +: 5] <= reserve_source;
                    entry_txn[i*4 +: 4] <= reserve_txn;
                end
            end
        end
    end

    // Order the ready acks
    // Bit n of precedence, for the pair i < j, is 1 when entry i goes before
    // entry j. Entries that become ready together go lowest first. The stored
    // order is brought up to date one cycle after an entry becomes ready, and
    // the output applies that cycle's update, so that the completions from
    // the partitions reach only the ready flags.
    reg [ENTRIES-1:0] ready_seen;
    reg [ENTRIES*(ENTRIES-1)/2-1:0] stored_precedence;
    wire [ENTRIES-1:0] fresh = ready & ~ready_seen;

    always @* begin
        for (i = 0; i < ENTRIES - 1; i = i + 1) begin
            for (j = i + 1; j < ENTRIES; j = j + 1) begin
                if (fresh[j])
                    precedence[i*(ENTRIES-1) - i*(i-1)/2 + j - i - 1] = 1'b1;
                else if (fresh[i])
                    precedence[i*(ENTRIES-1) - i*(i-1)/2 + j - i - 1] = 1'b0;
                else
                    precedence[i*(ENTRIES-1) - i*(i-1)/2 + j - i - 1] = stored_precedence[i*(ENTRIES-1) - i*(i-1)/2 + j - i - 1];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_seen <= {ENTRIES{1'b0}};
            stored_precedence <= {ENTRIES*(ENTRIES-1)/2{1'b0}};
        end else begin
            ready_seen <= ready;
            stored_precedence <= precedence;
        end
    end

endmodule
