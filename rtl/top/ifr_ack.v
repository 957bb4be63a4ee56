// Ack slot pass-through and merge

module ifr_ack (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [4:0]   stop_id,

    input  wire         in_valid,
    input  wire [63:0]  in_slot,
    output reg          out_valid,
    output wire [63:0]  out_slot,

    input  wire [15:0]  ready,
    input  wire [79:0]  entry_source,
    input  wire [63:0]  entry_txn,
    input  wire [119:0] precedence,
    output reg  [15:0]  take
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

    // Find the ready acks that may use this slot
    reg [15:0] candidate;

    always @* begin
        for (i = 0; i < 16; i = i + 1) begin
            if (slot_valid)
                candidate[i] = ready[i] & (entry_source[i*5 +: 5] == slot[40:36]) & (entry_txn[i*4 +: 4] == slot[35:32]);
            else
                candidate[i] = ready[i];
        end
    end

    // Pick the one that became ready first, lowest entry on a tie
    reg beaten;

    always @* begin
        for (i = 0; i < 16; i = i + 1) begin
            beaten = 1'b0;
            for (j = 0; j < 16; j = j + 1) begin
                if (j < i)
                    beaten = beaten | (candidate[j] & precedence[j*15 - j*(j-1)/2 + i - j - 1]);
                else if (j > i)
                    beaten = beaten | (candidate[j] & ~precedence[i*15 - i*(i-1)/2 + j - i - 1]);
            end
            take[i] = candidate[i] & ~beaten;
        end
    end

    // Merge into the slot
    wire        merging = |take;
    wire [31:0] own_bit = 32'd1 << stop_id;
    reg  [4:0]  take_source;
    reg  [3:0]  take_txn;

    always @* begin
        take_source = 5'd0;
        take_txn = 4'd0;
        for (i = 0; i < 16; i = i + 1) begin
            take_source = take_source | (entry_source[i*5 +: 5] & {5{take[i]}});
            take_txn = take_txn | (entry_txn[i*4 +: 4] & {4{take[i]}});
        end
    end

    wire [63:0] filled_slot = {23'd0, take_source, take_txn, own_bit};
    wire [63:0] joined_slot = {slot[63:32], slot[31:0] | own_bit};
    wire [63:0] merge_next = slot_valid ? (merging ? joined_slot : slot) : filled_slot;
    wire        merge_valid_next = slot_valid | merging;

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
