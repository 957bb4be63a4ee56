// Ack slot pass-through and merge

module ifr_ack #(
    parameter ENTRIES = 32
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [4:0]   stop_id,

    input  wire         in_valid,
    input  wire [63:0]  in_slot,
    output reg          out_valid,
    output wire [63:0]  out_slot,

    input  wire [ENTRIES-1:0] ready,
    input  wire [ENTRIES*5-1:0] entry_source,
    input  wire [ENTRIES*4-1:0] entry_txn,
    input  wire [ENTRIES*(ENTRIES-1)/2-1:0] precedence,
    output reg  [ENTRIES-1:0] take
);

    integer i;
    integer j;

    // Capture the slot
    reg         slot_valid;
    wire [63:0] slot;

    always @(posedge clk) begin
        if (!rst_n)
            slot_valid <= 1'b0;
        else
            slot_valid <= in_valid;
    end

    // The slot is read only with slot_valid, so the register loads on
    // every clock and the ack in_valid reaches no clock gate enable
    ifr_port_register #(
        .WIDTH (64)
    ) u_slot_register (
        .clk (clk),
        .d   (in_slot),
        .q   (slot)
    );

    // Find the ready ack whose own slot this is
    // A source does not reuse a txn before every stop has acknowledged it,
    // so at most one entry matches a valid slot, and no order is needed.
    reg [ENTRIES-1:0] matching;

    always @* begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            matching[i] = ready[i] & (entry_source[i*5 +: 5] == slot[40:36]) & (entry_txn[i*4 +: 4] == slot[35:32]);
        end
    end

    // Pick the ack for an empty slot: the one that became ready first,
    // lowest entry on a tie. It depends on the tracker alone, not on the slot.
    reg [ENTRIES-1:0] oldest;
    reg               beaten;

    always @* begin
        for (i = 0; i < ENTRIES; i = i + 1) begin
            beaten = 1'b0;
            for (j = 0; j < ENTRIES; j = j + 1) begin
                if (j < i)
                    beaten = beaten | (ready[j] & precedence[j*(ENTRIES-1) - j*(j-1)/2 + i - j - 1]);
                else if (j > i)
                    beaten = beaten | (ready[j] & ~precedence[i*(ENTRIES-1) - i*(i-1)/2 + j - i - 1]);
            end
            oldest[i] = ready[i] & ~beaten;
        end
    end

    always @* begin
        take = slot_valid ? matching : oldest;
    end

    // Merge into the slot
    wire        any_ready = |ready;
    wire        matched = |matching;
    wire [31:0] own_bit = 32'd1 << stop_id;
    reg  [4:0]  oldest_source;
    reg  [3:0]  oldest_txn;

    always @* begin
        oldest_source = 5'd0;
        oldest_txn = 4'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            oldest_source = oldest_source | (entry_source[i*5 +: 5] & {5{oldest[i]}});
            oldest_txn = oldest_txn | (entry_txn[i*4 +: 4] & {4{oldest[i]}});
        end
    end

    wire [63:0] filled_slot = {23'd0, oldest_source, oldest_txn, own_bit};
    wire [63:0] joined_slot = {slot[63:32], slot[31:0] | own_bit};
    wire [63:0] merge_next = slot_valid ? (matched ? joined_slot : slot) : filled_slot;
    wire        merge_valid_next = slot_valid | any_ready;

    // Carry the slot to the far edge
    reg         merge_valid;
    reg         transport_valid;
    wire [63:0] merge_slot;
    wire [63:0] transport_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
            transport_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            merge_valid <= merge_valid_next;
            transport_valid <= merge_valid;
            out_valid <= transport_valid;
        end
    end

    ifr_gated_register #(
        .WIDTH (64)
    ) u_merge_register (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (merge_valid_next),
        .d       (merge_next),
        .q       (merge_slot)
    );

    ifr_gated_register #(
        .WIDTH (64)
    ) u_transport_register (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (merge_valid),
        .d       (merge_slot),
        .q       (transport_slot)
    );

    ifr_gated_register #(
        .WIDTH (64)
    ) u_output_register (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (transport_valid),
        .d       (transport_slot),
        .q       (out_slot)
    );

endmodule
