// Directory completion queue

module ifr_dir_completion_queue #(
    parameter ID_WIDTH = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        push,
    input  wire [ID_WIDTH-1:0] push_id,
    input  wire [3:0]  push_pending,
    output wire [2:0]  tail_index,
    output wire        full,
    input  wire [3:0]  ready,
    input  wire [3:0]  accept_if_ready,
    input  wire [3:0]  accept_if_waiting,
    input  wire [11:0] accept_index,
    output reg         done_valid,
    output reg  [ID_WIDTH-1:0] done_id
);

    // The late ready decides done_valid and the accepts of this cycle alone.
    // Head and entries take the accepts one cycle later, from registers, so
    // that the ready reaches no other register of the queue.
    reg  [3:0]  last_head;
    reg  [3:0]  tail;
    reg  [3:0]  last_accept;
    reg  [11:0] last_index;
    reg  [7:0]  last_written;
    wire [8*ID_WIDTH-1:0] ids;
    wire [31:0] pending;
    wire [3:0]  head_named;

    // Step the head past the entry that retired in the last cycle
    wire [3:0] head = last_head + {3'd0, done_valid};

    assign tail_index = tail[2:0];
    assign full = (head[2:0] == tail[2:0]) & (head[3] != tail[3]);

    // Find the cores whose port holds an invalidate of the head
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_core
            assign head_named[c] = (accept_index[c*3 +: 3] == head[2:0]);
        end
    endgenerate

    // Retire the head once its last core has accepted. The queue state
    // decides all but the cores that still need their ready, which then
    // count in the last gate alone. The kept nets stop synthesis from folding
    // the late ready deep into the cone.
    wire [3:0] head_pending = pending[head[2:0]*4 +: 4];
    wire [3:0] tail_after = tail + 4'd1;

    (* keep *) wire [3:0] needs_ready = head_pending & ~(accept_if_waiting & head_named);
    (* keep *) wire       retire_base = (head != tail) & ((head_pending & ~(accept_if_ready & head_named)) == 4'd0);

    wire retire = retire_base & (&(ready | ~needs_ready));

    always @(posedge clk) begin
        if (!rst_n) begin
            last_head <= 4'd0;
            tail <= 4'd0;
            done_valid <= 1'b0;
            last_accept <= 4'd0;
            last_written <= 8'd0;
        end else begin
            last_head <= head;
            tail <= push ? tail_after : tail;
            done_valid <= retire;
            last_accept <= (ready & accept_if_ready) | (~ready & accept_if_waiting);
            last_written <= push ? (8'd1 << tail[2:0]) : 8'd0;
        end
    end

    always @(posedge clk) begin
        last_index <= accept_index;
        done_id <= ids[head[2:0]*ID_WIDTH +: ID_WIDTH];
    end

    // Clear one core's bit of the entry that its accepted invalidate named in
    // the last cycle. A push in that cycle took the entry over.
    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            localparam [2:0] ENTRY = e;
            reg  [ID_WIDTH-1:0] id;
            reg  [3:0] written;
            wire [3:0] named;
            wire [3:0] waiting;

            for (c = 0; c < 4; c = c + 1) begin : g_core
                assign named[c] = (last_index[c*3 +: 3] == ENTRY);
            end

            assign waiting = last_written[e] ? written : (written & ~(last_accept & named));

            always @(posedge clk) begin
                if (push && tail[2:0] == ENTRY) begin
                    id <= push_id;
                    written <= push_pending;
                end else begin
                    written <= waiting;
                end
            end

            assign ids[e*ID_WIDTH +: ID_WIDTH] = id;
            assign pending[e*4 +: 4] = waiting;
        end
    endgenerate

endmodule
