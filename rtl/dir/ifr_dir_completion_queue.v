// Directory completion queue

module ifr_dir_completion_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        push,
    input  wire [4:0]  push_id,
    input  wire [3:0]  push_pending,
    output wire [2:0]  tail_index,
    output wire        full,
    input  wire [3:0]  accept,
    input  wire [11:0] accept_index,
    output reg         done_valid,
    output reg  [4:0]  done_id
);

    // Pointers carry a wrap bit, so no adder lies behind the late accepts
    reg  [3:0]  head;
    reg  [3:0]  tail;
    wire [39:0] ids;
    wire [31:0] pending;
    wire [3:0]  head_accept;

    assign tail_index = tail[2:0];
    assign full = (head[2:0] == tail[2:0]) & (head[3] != tail[3]);

    // Retire the head once its last core has accepted
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_core
            assign head_accept[c] = accept[c] & (accept_index[c*3 +: 3] == head[2:0]);
        end
    endgenerate

    wire [3:0] head_pending = pending[head[2:0]*4 +: 4];
    wire       retire = (head != tail) & ((head_pending & ~head_accept) == 4'd0);
    wire [3:0] head_after = head + 4'd1;
    wire [3:0] tail_after = tail + 4'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 4'd0;
            tail <= 4'd0;
            done_valid <= 1'b0;
        end else begin
            head <= retire ? head_after : head;
            tail <= push ? tail_after : tail;
            done_valid <= retire;
        end
    end

    always @(posedge clk) begin
        done_id <= ids[head[2:0]*5 +: 5];
    end

    // Clear one core's bit of the entry that its accepted invalidate names
    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            localparam [2:0] ENTRY = e;
            reg  [4:0] id;
            reg  [3:0] waiting;
            wire [3:0] cleared;

            for (c = 0; c < 4; c = c + 1) begin : g_core
                assign cleared[c] = accept[c] & (accept_index[c*3 +: 3] == ENTRY);
            end

            always @(posedge clk) begin
                if (push && tail[2:0] == ENTRY) begin
                    id <= push_id;
                    waiting <= push_pending;
                end else begin
                    waiting <= waiting & ~cleared;
                end
            end

            assign ids[e*5 +: 5] = id;
            assign pending[e*4 +: 4] = waiting;
        end
    endgenerate

endmodule
