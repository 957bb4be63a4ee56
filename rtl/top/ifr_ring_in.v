// Ring input and pass-through

module ifr_ring_in (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [4:0]   stop_id,

    input  wire         in_valid,
    input  wire [639:0] in_flit,
    output reg          in_credit,

    output reg          out_valid,
    output wire [639:0] out_flit,
    input  wire         out_credit,

    output wire         arrival_valid,
    output wire [2:0]   arrival_index,
    output wire [10:0]  arrival_line,
    output wire [87:0]  entry_line,
    output reg  [7:0]   local_pending,

    output wire         head_valid,
    output wire [2:0]   head_index,
    output wire [1:0]   head_bank,
    output wire         head_half,
    output wire         head_broadcast,
    output wire [4:0]   head_source,
    output wire [3:0]   head_txn,
    input  wire         head_pop,

    input  wire         release_valid,
    input  wire [2:0]   release_index,
    output wire [511:0] release_data,
    output wire [63:0]  release_mask,
    output wire [1:0]   release_opcode,
    output wire [39:0]  release_line,
    output wire [1:0]   release_core,
    output wire         release_requester_local
);

    localparam HEADER = 576;

    integer i;
    genvar k;

    // Capture the input flit
    reg          input_valid;
    wire [639:0] input_flit;

    always @(posedge clk) begin
        if (!rst_n)
            input_valid <= 1'b0;
        else
            input_valid <= in_valid;
    end

    // The flit is read only with input_valid, so the register loads on
    // every clock and ring in_valid reaches no clock gate enable
    ifr_port_register #(
        .WIDTH (640)
    ) u_input_register (
        .clk (clk),
        .d   (in_flit),
        .q   (input_flit)
    );

    // Decide taking and forwarding
    wire own_stop = input_flit[HEADER+47:HEADER+43] == stop_id;
    wire requester_here = input_flit[HEADER+57:HEADER+53] == stop_id;
    wire take_local = input_valid & (input_flit[HEADER+2] | own_stop);
    wire take_forward = input_valid & ~own_stop;

    // Allocate the lowest free entry
    reg  [7:0] forward_needed;
    reg  [7:0] local_needed;
    reg  [7:0] requester_local;
    wire [7:0] entry_busy = forward_needed | local_needed;
    wire [7:0] entry_free = ~entry_busy;
    wire [7:0] allocate = entry_free & (~entry_free + 8'd1);
    wire [7:0] entry_write = allocate & {8{input_valid}};
    reg  [2:0] allocate_index;

    always @* begin
        allocate_index = 3'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (allocate[i])
                allocate_index = i[2:0];
        end
    end

    assign arrival_valid = take_local;
    assign arrival_index = allocate_index;
    assign arrival_line = input_flit[HEADER+13:HEADER+3];

    // Hold the buffer entries
    wire [5119:0] entry_data;
    wire [103:0]  entry_summary;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_entry
            ifr_gated_register #(
                .WIDTH (640)
            ) u_entry_register (
                .clk     (clk),
                .scan_en (scan_en),
                .load    (entry_write[k]),
                .d       (input_flit),
                .q       (entry_data[k*640 +: 640])
            );

            assign entry_line[k*11 +: 11] = entry_data[k*640 + HEADER + 3 +: 11];
            assign entry_summary[k*13 +: 13] = {entry_data[k*640 + HEADER + 60 +: 4], entry_data[k*640 + HEADER + 48 +: 5], entry_data[k*640 + HEADER + 2 +: 4]};
        end
    endgenerate

    // Queue the entries in arrival order
    wire       forward_head_valid;
    wire [2:0] forward_head_index;
    wire       forward_send;

    ifr_index_queue u_forward_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (take_forward),
        .push_index (allocate_index),
        .pop        (forward_send),
        .head_valid (forward_head_valid),
        .head_index (forward_head_index)
    );

    ifr_index_queue u_local_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (take_local),
        .push_index (allocate_index),
        .pop        (head_pop),
        .head_valid (head_valid),
        .head_index (head_index)
    );

    // Read the entries
    wire [7:0] forward_select = 8'd1 << forward_head_index;
    wire [7:0] head_select = 8'd1 << head_index;
    wire [7:0] release_select = 8'd1 << release_index;
    reg  [639:0] forward_flit;
    reg  [619:0] release_request;
    reg  [12:0]  head_summary;

    always @* begin
        forward_flit = 640'd0;
        release_request = 620'd0;
        head_summary = 13'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (forward_select[i])
                forward_flit = forward_flit | entry_data[i*640 +: 640];
            if (release_select[i])
                release_request = release_request | {entry_data[i*640 + HEADER + 58 +: 2], entry_data[i*640 + HEADER + 3 +: 40], entry_data[i*640 +: HEADER + 2]};
            if (head_select[i])
                head_summary = head_summary | entry_summary[i*13 +: 13];
        end
    end

    assign head_txn = head_summary[12:9];
    assign head_source = head_summary[8:4];
    assign head_half = head_summary[3];
    assign head_bank = head_summary[2:1];
    assign head_broadcast = head_summary[0];
    assign release_core = release_request[619:618];
    assign release_line = release_request[617:578];
    assign release_opcode = release_request[577:576];
    assign release_mask = release_request[575:512];
    assign release_data = release_request[511:0];
    assign release_requester_local = |(requester_local & release_select);

    // Track what each entry still needs
    wire [7:0] forward_clear = forward_select & {8{forward_send}};
    wire [7:0] local_clear = release_select & {8{release_valid}};
    wire [7:0] pending_clear = head_select & {8{head_pop}};
    wire [7:0] forward_needed_next = (forward_needed & ~forward_clear) | (entry_write & {8{take_forward}});
    wire [7:0] local_needed_next = (local_needed & ~local_clear) | (entry_write & {8{take_local}});
    wire [7:0] entry_freeing = entry_busy & ~(forward_needed_next | local_needed_next);

    always @(posedge clk) begin
        if (!rst_n) begin
            forward_needed <= 8'd0;
            local_needed <= 8'd0;
            local_pending <= 8'd0;
            requester_local <= 8'd0;
        end else begin
            forward_needed <= forward_needed_next;
            local_needed <= local_needed_next;
            local_pending <= (local_pending & ~pending_clear) | (entry_write & {8{take_local}});
            requester_local <= (requester_local & ~entry_write) | (entry_write & {8{requester_here}});
        end
    end

    // Count freed entries
    reg [3:0] freed_count;

    always @* begin
        freed_count = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            freed_count = freed_count + {3'd0, entry_freeing[i]};
        end
    end

    // Return credits upstream
    // Eight credits wait in the backlog from reset, so the first ones leave
    // only after the 16-cycle wait that covers reset skew between stops.
    reg  [4:0] credit_wait;
    reg  [3:0] credit_backlog;
    wire       credit_wait_done = credit_wait == 5'd16;
    wire [3:0] credit_total = credit_backlog + freed_count;
    wire       credit_send = credit_wait_done & (credit_total != 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_wait <= 5'd0;
            credit_backlog <= 4'd8;
            in_credit <= 1'b0;
        end else begin
            if (!credit_wait_done)
                credit_wait <= credit_wait + 5'd1;

            credit_backlog <= credit_total - {3'd0, credit_send};
            in_credit <= credit_send;
        end
    end

    // Count downstream credits
    // The second credit register also feeds the send decision directly, so
    // a returning credit can be spent in the cycle before the count shows it.
    reg       credit_at_edge;
    reg       credit_returned;
    reg [3:0] credit_count;

    assign forward_send = forward_head_valid & ((credit_count != 4'd0) | credit_returned);

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_at_edge <= 1'b0;
            credit_returned <= 1'b0;
            credit_count <= 4'd0;
        end else begin
            credit_at_edge <= out_credit;
            credit_returned <= credit_at_edge;
            credit_count <= credit_count + {3'd0, credit_returned} - {3'd0, forward_send};
        end
    end

    // Register the flit at mid-die and at the far edge
    reg          middle_valid;
    wire [639:0] middle_flit;

    always @(posedge clk) begin
        if (!rst_n) begin
            middle_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            middle_valid <= forward_send;
            out_valid <= middle_valid;
        end
    end

    ifr_gated_register #(
        .WIDTH (640)
    ) u_middle_register (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (forward_send),
        .d       (forward_flit),
        .q       (middle_flit)
    );

    ifr_gated_register #(
        .WIDTH (640)
    ) u_output_register (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (middle_valid),
        .d       (middle_flit),
        .q       (out_flit)
    );

endmodule
