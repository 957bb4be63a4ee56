// Bank write queue

module ifr_bank_write_queue #(
    parameter ID_WIDTH = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         push,
    input  wire         push_way,
    input  wire [7:0]   push_set,
    input  wire [ID_WIDTH-1:0] push_id,
    input  wire [575:0] push_line,
    input  wire         pop,
    input  wire [7:0]   lookup_set,
    output wire         lookup_match,
    output wire         empty,
    output wire         full,
    output wire         head_way,
    output wire [7:0]   head_set,
    output wire [ID_WIDTH-1:0] head_id,
    output wire [575:0] head_line
);

    // An entry is {way, set, id, line}
    localparam WIDTH = 1 + 8 + ID_WIDTH + 576;
    localparam DEPTH = 4;

    // Track occupancy
    reg [1:0]       write_slot;
    reg [1:0]       read_slot;
    reg [2:0]       count;
    reg [DEPTH-1:0] slot_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 2'd0;
            read_slot <= 2'd0;
            count <= 3'd0;
        end else begin
            write_slot <= write_slot + {1'b0, push};
            read_slot <= read_slot + {1'b0, pop};
            count <= count + {2'b00, push} - {2'b00, pop};
        end
    end

    assign empty = (count == 3'd0);
    assign full = (count == 3'd4);

    // Store entries and compare their sets
    wire [DEPTH*WIDTH-1:0] entries;
    wire [DEPTH-1:0]       slot_match;

    genvar slot;

    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
            localparam [1:0] INDEX = slot;

            wire            slot_clk;
            reg [WIDTH-1:0] entry;

            wire slot_push = push & (write_slot == INDEX);
            wire slot_pop = pop & (read_slot == INDEX);

            ifr_clock_gate u_gate (
                .clk         (clk),
                .enable      (slot_push),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                entry <= {push_way, push_set, push_id, push_line};
            end

            always @(posedge clk) begin
                if (!rst_n)
                    slot_valid[slot] <= 1'b0;
                else if (slot_push)
                    slot_valid[slot] <= 1'b1;
                else if (slot_pop)
                    slot_valid[slot] <= 1'b0;
            end

            assign entries[slot*WIDTH +: WIDTH] = entry;
            assign slot_match[slot] = slot_valid[slot] & (entry[WIDTH-2 -: 8] == lookup_set);
        end
    endgenerate

    assign lookup_match = |slot_match;

    // Present the oldest entry
    wire [WIDTH-1:0] head_entry = entries[read_slot*WIDTH +: WIDTH];

    assign head_way = head_entry[WIDTH-1];
    assign head_set = head_entry[WIDTH-2 -: 8];
    assign head_id = head_entry[576 +: ID_WIDTH];
    assign head_line = head_entry[575:0];

endmodule
