// Bank input queue

module ifr_bank_input_queue #(
    parameter ID_WIDTH = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire [1:0]   in_op,
    input  wire [7:0]   in_set,
    input  wire [29:0]  in_tag,
    input  wire [511:0] in_data,
    input  wire [63:0]  in_mask,
    input  wire [ID_WIDTH-1:0] in_id,
    input  wire         pop,
    output wire         head_valid,
    output wire [1:0]   head_op,
    output wire [7:0]   head_set,
    output wire [29:0]  head_tag,
    output wire [511:0] head_data,
    output wire [63:0]  head_mask,
    output wire [ID_WIDTH-1:0] head_id,
    output reg          in_credit
);

    // A flit is {op, set, tag, id, mask, data}
    localparam PAYLOAD = 30 + ID_WIDTH + 64 + 512;
    localparam WIDTH = PAYLOAD + 10;
    localparam DEPTH = 4;

    // Capture the partition input register
    reg             input_valid;
    reg [WIDTH-1:0] input_flit;
    wire            input_clk;

    ifr_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            input_valid <= 1'b0;
        else
            input_valid <= in_valid;
    end

    always @(posedge input_clk) begin
        input_flit <= {in_op, in_set, in_tag, in_id, in_mask, in_data};
    end

    // Track occupancy
    reg [1:0] write_slot;
    reg [1:0] read_slot;
    reg [2:0] count;

    wire queue_empty = (count == 3'd0);
    wire push = input_valid & ~(queue_empty & pop);
    wire queue_pop = pop & ~queue_empty;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 2'd0;
            read_slot <= 2'd0;
            count <= 3'd0;
        end else begin
            write_slot <= write_slot + {1'b0, push};
            read_slot <= read_slot + {1'b0, queue_pop};
            count <= count + {2'b00, push} - {2'b00, queue_pop};
        end
    end

    // Store entries
    wire [DEPTH*WIDTH-1:0] entries;
    wire [DEPTH*10-1:0]    entry_controls;

    genvar slot;

    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
            localparam [1:0] INDEX = slot;

            wire            slot_clk;
            reg [WIDTH-1:0] flit;

            ifr_clock_gate u_gate (
                .clk         (clk),
                .enable      (push & (write_slot == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                flit <= input_flit;
            end

            assign entries[slot*WIDTH +: WIDTH] = flit;
            assign entry_controls[slot*10 +: 10] = flit[WIDTH-1 -: 10];
        end
    endgenerate

    // Bypass the empty queue so that an uncontended flit reads in the next cycle
    wire [PAYLOAD-1:0] head_payload = queue_empty ? input_flit[PAYLOAD-1:0] : entries[read_slot*WIDTH +: PAYLOAD];

    assign head_tag = head_payload[PAYLOAD-1 -: 30];
    assign head_id = head_payload[576 +: ID_WIDTH];
    assign head_mask = head_payload[575:512];
    assign head_data = head_payload[511:0];

    // Keep the head's op and set in registers of their own, because the hazard check and the macro addresses start from them
    reg       head_present;
    reg [9:0] head_control;

    wire [1:0] following_slot = read_slot + 2'd1;
    wire [9:0] following_control = entry_controls[following_slot*10 +: 10];
    wire [9:0] input_control = input_flit[WIDTH-1 -: 10];
    wire [9:0] port_control = {in_op, in_set};

    // Pick the next head for both outcomes, then let the pop choose
    wire       popped_present = (count >= 3'd2) | ((count == 3'd1) & input_valid) | in_valid;
    wire [9:0] popped_control = (count >= 3'd2) ? following_control : (((count == 3'd1) & input_valid) ? input_control : port_control);
    wire       held_present = head_present | in_valid;
    wire [9:0] held_control = head_present ? head_control : port_control;
    wire       next_present = pop ? popped_present : held_present;

    always @(posedge clk) begin
        if (!rst_n)
            head_present <= 1'b0;
        else
            head_present <= next_present;
    end

    always @(posedge clk) begin
        if (next_present)
            head_control <= pop ? popped_control : held_control;
    end

    assign head_valid = head_present;
    assign head_op = head_control[9:8];
    assign head_set = head_control[7:0];

    // Return credits, four after reset and then one for each flit that leaves
    reg [2:0] credits_owed;

    wire credit_next = pop | (credits_owed != 3'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            credits_owed <= 3'd4;
            in_credit <= 1'b0;
        end else begin
            credits_owed <= credits_owed + {2'b00, pop} - {2'b00, credit_next};
            in_credit <= credit_next;
        end
    end

endmodule
