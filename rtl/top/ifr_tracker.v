// Ack tracker of one direction

module ifr_tracker #(
    parameter DIRECTION = 0
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         reserve,
    input  wire         reserve_broadcast,
    input  wire [4:0]   reserve_source,
    input  wire [3:0]   reserve_txn,
    output wire         free_any,
    output reg  [3:0]   free_index,

    input  wire [3:0]   bank_done_valid,
    input  wire [19:0]  bank_done_id,
    input  wire [1:0]   half_done_valid,
    input  wire [9:0]   half_done_id,

    output wire [15:0]  ready,
    output reg  [79:0]  entry_source,
    output reg  [63:0]  entry_txn,
    output reg  [119:0] precedence,
    input  wire [15:0]  take
);

    integer i;
    integer j;

    reg [15:0] busy;
    reg [15:0] broadcast;
    reg [15:0] bank_done;
    reg [15:0] half_done;

    // Pick the lowest free entry
    wire [15:0] entry_free = ~busy;
    wire [15:0] reserve_select = entry_free & (~entry_free + 16'd1) & {16{reserve}};

    assign free_any = |entry_free;

    always @* begin
        free_index = 4'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (entry_free[i])
                free_index = i[3:0];
        end
    end

    // Match completions to entries
    reg [15:0] bank_hit;
    reg [15:0] half_hit;

    always @* begin
        for (i = 0; i < 16; i = i + 1) begin
            bank_hit[i] = 1'b0;
            half_hit[i] = 1'b0;
            for (j = 0; j < 4; j = j + 1) begin
                bank_hit[i] = bank_hit[i] | (bank_done_valid[j] & (bank_done_id[j*5 +: 5] == {DIRECTION[0], i[3:0]}));
            end
            for (j = 0; j < 2; j = j + 1) begin
                half_hit[i] = half_hit[i] | (half_done_valid[j] & (half_done_id[j*5 +: 5] == {DIRECTION[0], i[3:0]}));
            end
        end
    end

    // Join the bank and half completions
    wire [15:0] bank_done_next = (bank_done | bank_hit) & ~reserve_select;
    wire [15:0] half_done_next = (half_done | half_hit) & ~reserve_select;
    wire [15:0] joined_next = busy & bank_done_next & half_done_next;
    wire [15:0] unicast_finish = joined_next & ~broadcast;
    wire [15:0] newly_ready = joined_next & broadcast & ~ready;

    assign ready = busy & broadcast & bank_done & half_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 16'd0;
            broadcast <= 16'd0;
            bank_done <= 16'd0;
            half_done <= 16'd0;
        end else begin
            busy <= (busy & ~take & ~unicast_finish) | reserve_select;
            broadcast <= (broadcast & ~reserve_select) | (reserve_select & {16{reserve_broadcast}});
            bank_done <= bank_done_next;
            half_done <= half_done_next;
        end
    end

    // Record the acknowledgement fields
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_source <= 80'd0;
            entry_txn <= 64'd0;
        end else begin
            for (i = 0; i < 16; i = i + 1) begin
                if (reserve_select[i]) begin
                    entry_source[i*5 +: 5] <= reserve_source;
                    entry_txn[i*4 +: 4] <= reserve_txn;
                end
            end
        end
    end

    // Order the ready acks
    // Bit n of precedence, for the pair i < j, is 1 when entry i goes before
    // entry j. Entries that become ready together go lowest first.
    always @(posedge clk) begin
        if (!rst_n) begin
            precedence <= 120'd0;
        end else begin
            for (i = 0; i < 15; i = i + 1) begin
                for (j = i + 1; j < 16; j = j + 1) begin
                    if (newly_ready[j])
                        precedence[i*15 - i*(i-1)/2 + j - i - 1] <= 1'b1;
                    else if (newly_ready[i])
                        precedence[i*15 - i*(i-1)/2 + j - i - 1] <= 1'b0;
                end
            end
        end
    end

endmodule
