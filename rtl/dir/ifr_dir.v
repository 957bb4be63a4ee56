// Directory partition

module ifr_dir #(
    parameter ID_WIDTH = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,

    // Requests from the crossbar
    input  wire         h0_valid,
    input  wire [1:0]   h0_op,
    input  wire [7:0]   h0_set,
    input  wire [30:0]  h0_tag,
    input  wire         h0_local,
    input  wire [1:0]   h0_core,
    input  wire [ID_WIDTH-1:0] h0_id,
    output wire         h0_credit,
    output wire         h0_done_valid,
    output wire [ID_WIDTH-1:0] h0_done_id,
    input  wire         h1_valid,
    input  wire [1:0]   h1_op,
    input  wire [7:0]   h1_set,
    input  wire [30:0]  h1_tag,
    input  wire         h1_local,
    input  wire [1:0]   h1_core,
    input  wire [ID_WIDTH-1:0] h1_id,
    output wire         h1_credit,
    output wire         h1_done_valid,
    output wire [ID_WIDTH-1:0] h1_done_id,

    // Core ports
    output wire [3:0]   core_valid,
    output wire [191:0] core_payload,
    input  wire [3:0]   core_ready,
    input  wire [3:0]   core_enable,

    // Error events and injection
    output wire [1:0]   count_ce,
    output wire [1:0]   count_ue,
    input  wire         inj_arm,
    input  wire         inj_double,
    input  wire [6:0]   inj_bit0,
    input  wire [6:0]   inj_bit1,
    output reg          inj_done
);

    // A core queue entry is {completion index, half, payload}
    localparam ENTRY = 53;
    localparam [47:0] INVALIDATE_ALL = 48'h8000_0000_0000;

    assign scan_out = 2'd0;

    // Start-up sequence
    wire       queues_empty;
    wire       clearing;
    wire [7:0] clear_row;
    wire       send_invalidate_all;
    wire       start_credit;

    ifr_dir_init u_init (
        .clk                 (clk),
        .rst_n               (rst_n),
        .queues_empty        (queues_empty),
        .clearing            (clearing),
        .clear_row           (clear_row),
        .send_invalidate_all (send_invalidate_all),
        .start_credit        (start_credit)
    );

    // Halves
    wire [3:0]  room_first;
    wire [3:0]  room_second;
    wire [1:0]  push_pending;
    wire [1:0]  push;
    wire [7:0]  push_mask;
    wire [95:0] push_payload;
    wire [5:0]  push_index;
    wire [7:0]  accept_if_ready;
    wire [7:0]  accept_if_waiting;
    wire [11:0] accept_index;
    wire [1:0]  inj_apply;
    wire [1:0]  inj_candidate;
    wire [1:0]  inj_written;

    ifr_dir_half #(
        .HALF     (1'b0),
        .ID_WIDTH (ID_WIDTH)
    ) u_half0 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .in_valid          (h0_valid),
        .in_op             (h0_op),
        .in_set            (h0_set),
        .in_tag            (h0_tag),
        .in_local          (h0_local),
        .in_core           (h0_core),
        .in_id             (h0_id),
        .credit            (h0_credit),
        .done_valid        (h0_done_valid),
        .done_id           (h0_done_id),
        .clearing          (clearing),
        .clear_row         (clear_row),
        .start_credit      (start_credit),
        .room              (room_first),
        .push_pending      (push_pending[0]),
        .push              (push[0]),
        .push_mask         (push_mask[3:0]),
        .push_payload      (push_payload[47:0]),
        .push_index        (push_index[2:0]),
        .ready             (core_ready),
        .accept_if_ready   (accept_if_ready[3:0]),
        .accept_if_waiting (accept_if_waiting[3:0]),
        .accept_index      (accept_index),
        .inj_apply         (inj_apply[0]),
        .inj_double        (inj_double),
        .inj_bit0          (inj_bit0),
        .inj_bit1          (inj_bit1),
        .inj_candidate     (inj_candidate[0]),
        .inj_written       (inj_written[0]),
        .count_ce          (count_ce[0]),
        .count_ue          (count_ue[0])
    );

    ifr_dir_half #(
        .HALF     (1'b1),
        .ID_WIDTH (ID_WIDTH)
    ) u_half1 (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .in_valid          (h1_valid),
        .in_op             (h1_op),
        .in_set            (h1_set),
        .in_tag            (h1_tag),
        .in_local          (h1_local),
        .in_core           (h1_core),
        .in_id             (h1_id),
        .credit            (h1_credit),
        .done_valid        (h1_done_valid),
        .done_id           (h1_done_id),
        .clearing          (clearing),
        .clear_row         (clear_row),
        .start_credit      (start_credit),
        .room              (room_second),
        .push_pending      (push_pending[1]),
        .push              (push[1]),
        .push_mask         (push_mask[7:4]),
        .push_payload      (push_payload[95:48]),
        .push_index        (push_index[5:3]),
        .ready             (core_ready),
        .accept_if_ready   (accept_if_ready[7:4]),
        .accept_if_waiting (accept_if_waiting[7:4]),
        .accept_index      (accept_index),
        .inj_apply         (inj_apply[1]),
        .inj_double        (inj_double),
        .inj_bit0          (inj_bit0),
        .inj_bit1          (inj_bit1),
        .inj_candidate     (inj_candidate[1]),
        .inj_written       (inj_written[1]),
        .count_ce          (count_ce[1]),
        .count_ue          (count_ue[1])
    );

    // Core queues
    // Half 0 goes first when both halves push to one core, so half 1 needs a
    // second free slot whenever half 0 has a flit in stage 9.
    wire [3:0] queue_idle;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_core
            wire [2:0]       count;
            wire             pop_if_ready;
            wire             pop_if_waiting;
            wire [ENTRY-1:0] port_data;
            wire             push_first = send_invalidate_all | (push[0] & push_mask[c]);
            wire             push_second = push[1] & push_mask[4+c];
            wire [ENTRY-1:0] half0_entry = {push_index[2:0], 2'b01, push_payload[47:0]};
            wire [ENTRY-1:0] half1_entry = {push_index[5:3], 2'b10, push_payload[95:48]};
            wire [ENTRY-1:0] first_data = send_invalidate_all ? {5'd0, INVALIDATE_ALL} : half0_entry;

            ifr_dir_core_queue #(
                .WIDTH (ENTRY)
            ) u_queue (
                .clk            (clk),
                .rst_n          (rst_n),
                .push_first     (push_first),
                .first_data     (first_data),
                .push_second    (push_second),
                .second_data    (half1_entry),
                .ready          (core_ready[c]),
                .enable         (core_enable[c]),
                .pop_if_ready   (pop_if_ready),
                .pop_if_waiting (pop_if_waiting),
                .port_valid     (core_valid[c]),
                .port_data      (port_data),
                .count          (count)
            );

            assign core_payload[c*48 +: 48] = port_data[47:0];
            assign accept_if_ready[c] = pop_if_ready & port_data[48];
            assign accept_if_ready[4+c] = pop_if_ready & port_data[49];
            assign accept_if_waiting[c] = pop_if_waiting & port_data[48];
            assign accept_if_waiting[4+c] = pop_if_waiting & port_data[49];
            assign accept_index[c*3 +: 3] = port_data[52:50];

            assign room_first[c] = !count[2];
            assign room_second[c] = push_pending[0] ? (count < 3'd3) : !count[2];
            assign queue_idle[c] = (count == 3'd0);
        end
    endgenerate

    assign queues_empty = &queue_idle;

    // Apply an armed injection once, to the first flit that writes its entry
    reg inj_used;

    assign inj_apply[0] = inj_arm & !inj_used & push[0] & inj_candidate[0];
    assign inj_apply[1] = inj_arm & !inj_used & !inj_apply[0] & push[1] & inj_candidate[1];

    always @(posedge clk) begin
        if (!rst_n) begin
            inj_used <= 1'b0;
            inj_done <= 1'b0;
        end else begin
            inj_used <= inj_arm & (inj_used | (|inj_apply));
            inj_done <= |inj_written;
        end
    end

endmodule
