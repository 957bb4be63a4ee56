// Directory half

module ifr_dir_half #(
    parameter [0:0] HALF = 1'b0,
    parameter ID_WIDTH = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Requests and responses
    input  wire         in_valid,
    input  wire [1:0]   in_op,
    input  wire [7:0]   in_set,
    input  wire [30:0]  in_tag,
    input  wire         in_local,
    input  wire [1:0]   in_core,
    input  wire [ID_WIDTH-1:0] in_id,
    output reg          credit,
    output wire         done_valid,
    output wire [ID_WIDTH-1:0] done_id,

    // Start-up
    input  wire         clearing,
    input  wire [7:0]   clear_row,
    input  wire         start_credit,

    // Core queues
    input  wire [3:0]   room,
    output wire         push_pending,
    output wire         push,
    output wire [3:0]   push_mask,
    output wire [47:0]  push_payload,
    output wire [2:0]   push_index,
    input  wire [3:0]   ready,
    input  wire [3:0]   accept_if_ready,
    input  wire [3:0]   accept_if_waiting,
    input  wire [11:0]  accept_index,

    // Errors and injection
    input  wire         inj_apply,
    input  wire         inj_double,
    input  wire [6:0]   inj_bit0,
    input  wire [6:0]   inj_bit1,
    output wire         inj_candidate,
    output wire         inj_written,
    output reg          count_ce,
    output reg          count_ue
);

    // A flit is {id, core, local, tag, set, op}
    localparam FLIT = 44 + ID_WIDTH;

    // Input register
    reg            input_valid;
    reg [FLIT-1:0] input_flit;

    always @(posedge clk) begin
        if (!rst_n)
            input_valid <= 1'b0;
        else
            input_valid <= in_valid;
    end

    always @(posedge clk) begin
        input_flit <= {in_id, in_core, in_local, in_tag, in_set, in_op};
    end

    // Input queue
    wire            queue_push;
    wire            queue_pop;
    wire            queue_empty;
    wire [FLIT-1:0] queue_head;

    ifr_dir_flit_queue #(
        .WIDTH (FLIT)
    ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (queue_push),
        .push_data (input_flit),
        .pop       (queue_pop),
        .empty     (queue_empty),
        .head      (queue_head)
    );

    // Pipeline registers
    reg            retry_valid;
    reg [FLIT-1:0] retry_flit;
    reg            read_valid;
    reg            read_stale;
    reg [FLIT-1:0] read_flit;
    reg            array_valid;
    reg [FLIT-1:0] array_flit;
    reg [687:0]    array_data;
    reg            lookup_valid;
    reg            lookup_corrected;
    reg [3:0]      lookup_pair_error;
    reg [FLIT-1:0] lookup_flit;
    reg [575:0]    lookup_entry;
    reg [111:0]    lookup_syndrome;
    reg [15:0]     lookup_match;
    reg [15:0]     lookup_ce;
    reg [15:0]     lookup_ue;
    reg [15:0]     lookup_replace;
    reg [3:0]      lookup_targets;
    reg            write_valid;
    reg            write_inject;
    reg [7:0]      write_set;
    reg [7:0]      write_macros;
    reg [15:0]     write_way;
    reg [42:0]     write_flip;
    reg [575:0]    write_row;

    // Stage 6: pick the oldest flit not yet read
    wire            from_queue = !retry_valid & !queue_empty;
    wire            from_input = !retry_valid & queue_empty & input_valid;
    wire            candidate_valid = retry_valid | !queue_empty | input_valid;
    wire [FLIT-1:0] waiting_flit = queue_empty ? input_flit : queue_head;
    wire [FLIT-1:0] candidate = retry_valid ? retry_flit : waiting_flit;
    wire [7:0]      candidate_set = candidate[9:2];

    // Each pair of macros flags its own syndromes, which keeps the OR of all
    // sixteen ways out of stage 8.
    wire lookup_error = |lookup_pair_error;

    // Hold behind a flit of the same set that may still write it. Until its
    // syndromes are known, any flit may have an error to write back.
    wire lookup_may_write = lookup_flit[1] | ((lookup_flit[1:0] == 2'd0) & lookup_flit[41]) | lookup_error;
    wire read_same = read_valid & (read_flit[9:2] == candidate_set);
    wire array_same = array_valid & (array_flit[9:2] == candidate_set);
    wire lookup_same = lookup_valid & lookup_may_write & (lookup_flit[9:2] == candidate_set);
    wire write_same = write_valid & (write_set == candidate_set);
    wire hold = read_same | array_same | lookup_same | write_same;

    // The macros hold their output for one cycle only, so a flit whose data
    // stage 7 could not take is read again before any younger flit. A replay
    // in stage 8 is known a cycle ahead, and the flit in flight is then read
    // again at once.
    wire       array_busy = clearing | write_valid;
    wire       replay = lookup_valid & !lookup_corrected & lookup_error;
    wire       reread = read_valid & (read_stale | (array_valid & replay));
    wire       issue = !array_busy & !reread & candidate_valid & !hold;
    wire       array_read = !array_busy & (reread | issue);
    wire [7:0] read_set = reread ? read_flit[9:2] : candidate_set;

    assign queue_pop = issue & from_queue;
    assign queue_push = input_valid & !(issue & from_input);

    // Move on from stage 9 once every core that the flit may target has room.
    // The targets are every sharer in the set, known from stage 8, so that the
    // late invalidate mask stays off the pipeline enables.
    wire lookup_final = lookup_valid & (lookup_corrected | !lookup_error);
    wire completion_full;
    wire go = lookup_final & !completion_full & ((lookup_targets & ~room) == 4'd0);
    wire advance = !lookup_valid | go;

    // Take the read data, or lose it while stage 7 is held
    wire capture = read_valid & !read_stale & (!array_valid | advance);
    wire lost = read_valid & !read_stale & !capture;
    wire kill = lost & issue;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_stale <= 1'b0;
        end else if (reread) begin
            read_stale <= array_busy;
        end else if (lost) begin
            read_stale <= 1'b1;
        end else begin
            read_valid <= issue;
            read_stale <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (issue && !lost)
            read_flit <= candidate;
    end

    // Put back a flit read behind a lost one
    always @(posedge clk) begin
        if (!rst_n)
            retry_valid <= 1'b0;
        else
            retry_valid <= (retry_valid & !issue) | kill;
    end

    always @(posedge clk) begin
        if (issue)
            retry_flit <= candidate;
    end

    // Return a credit for each flit that leaves the input register or queue
    always @(posedge clk) begin
        if (!rst_n)
            credit <= 1'b0;
        else
            credit <= (issue & !retry_valid) | start_credit;
    end

    // Macros
    wire [687:0] codeword;
    wire [687:0] read_data;

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : g_macro
            wire         write_enable = write_valid & write_macros[m];
            wire [7:0]   address = clearing ? clear_row : (write_valid ? write_set : read_set);
            wire [85:0]  pair = codeword[m*86 +: 86] & {86{!clearing}};
            wire [127:0] rdata;

            ifr_sram_256x128 u_sram (
                .clk    (clk),
                .enable (clearing | array_read | write_enable),
                .write  (clearing | write_enable),
                .addr   (address),
                .wdata  ({21'd0, pair[85:43], 21'd0, pair[42:0]}),
                .rdata  (rdata)
            );

            assign read_data[m*86 +: 86] = {rdata[106:64], rdata[42:0]};
        end
    endgenerate

    // Stage 7: SRAM output register
    wire array_clock;

    ifr_clock_gate u_array_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (array_clock)
    );

    always @(posedge array_clock) begin
        array_flit <= read_flit;
        array_data <= read_data;
    end

    always @(posedge clk) begin
        if (!rst_n)
            array_valid <= 1'b0;
        else if (capture)
            array_valid <= 1'b1;
        else if (advance)
            array_valid <= 1'b0;
    end

    // Stage 8: syndromes and tag compares, then once more on corrected entries
    wire [30:0]  check_tag = replay ? lookup_flit[40:10] : array_flit[40:10];
    wire [575:0] check_entry;
    wire [111:0] check_syndrome;
    wire [15:0]  check_match;
    wire [15:0]  check_ce;
    wire [15:0]  check_ue;
    wire [63:0]  check_share;
    wire [3:0]   check_hash = check_tag[3:0] ^ check_tag[7:4];

    genvar w;
    generate
        for (w = 0; w < 16; w = w + 1) begin : g_way
            ifr_dir_way_check u_check (
                .replay        (replay),
                .raw           (array_data[w*43 +: 43]),
                .held_entry    (lookup_entry[w*36 +: 36]),
                .held_syndrome (lookup_syndrome[w*7 +: 7]),
                .tag           (check_tag),
                .entry         (check_entry[w*36 +: 36]),
                .syndrome      (check_syndrome[w*7 +: 7]),
                .match         (check_match[w]),
                .correctable   (check_ce[w]),
                .uncorrectable (check_ue[w])
            );

            assign check_share[w*4 +: 4] = array_data[w*43+31] ? array_data[w*43+32 +: 4] : 4'd0;
        end
    endgenerate

    // Gather every sharer of the raw set, or every core on the corrected pass
    reg [3:0] raw_targets;
    integer k;

    always @* begin
        raw_targets = 4'd0;
        for (k = 0; k < 16; k = k + 1)
            raw_targets = raw_targets | check_share[k*4 +: 4];
    end

    wire lookup_load = replay | (advance & array_valid);
    wire lookup_clock;

    ifr_clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (lookup_load),
        .test_enable (scan_en),
        .gated_clk   (lookup_clock)
    );

    always @(posedge lookup_clock) begin
        lookup_flit <= replay ? lookup_flit : array_flit;
        lookup_pair_error[0] <= replay | (|check_syndrome[27:0]);
        lookup_pair_error[1] <= replay | (|check_syndrome[55:28]);
        lookup_pair_error[2] <= replay | (|check_syndrome[83:56]);
        lookup_pair_error[3] <= replay | (|check_syndrome[111:84]);
        lookup_entry <= check_entry;
        lookup_syndrome <= check_syndrome;
        lookup_match <= check_match;
        lookup_ce <= check_ce;
        lookup_ue <= check_ue;
        lookup_replace <= 16'd1 << check_hash;
        lookup_targets <= replay ? 4'hf : raw_targets;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            lookup_corrected <= 1'b0;
        end else if (replay) begin
            lookup_corrected <= 1'b1;
        end else if (advance) begin
            lookup_valid <= array_valid;
            lookup_corrected <= 1'b0;
        end
    end

    // Stage 9: action, invalidates and the new row
    wire         action_write;
    wire [15:0]  action_way;
    wire [3:0]   action_mask;
    wire [47:0]  action_payload;
    wire [575:0] action_row;
    wire [7:0]   action_macros;
    wire         action_ce;
    wire         action_ue;

    ifr_dir_action #(
        .HALF (HALF)
    ) u_action (
        .op                (lookup_flit[1:0]),
        .tag               (lookup_flit[40:10]),
        .set               (lookup_flit[9:2]),
        .local_stop        (lookup_flit[41]),
        .core              (lookup_flit[43:42]),
        .replace           (lookup_replace),
        .entry             (lookup_entry),
        .match             (lookup_match),
        .correctable       (lookup_ce),
        .uncorrectable     (lookup_ue),
        .entry_write       (action_write),
        .entry_way         (action_way),
        .invalidate_mask   (action_mask),
        .payload           (action_payload),
        .row               (action_row),
        .macro_write       (action_macros),
        .any_correctable   (action_ce),
        .any_uncorrectable (action_ue)
    );

    assign push_pending = lookup_final;
    assign push = go;
    assign push_mask = action_mask;
    assign push_payload = action_payload;
    assign inj_candidate = lookup_final & action_write;

    ifr_dir_completion_queue #(
        .ID_WIDTH (ID_WIDTH)
    ) u_completion (
        .clk               (clk),
        .rst_n             (rst_n),
        .push              (go),
        .push_id           (lookup_flit[FLIT-1:44]),
        .push_pending      (action_mask),
        .tail_index        (push_index),
        .full              (completion_full),
        .ready             (ready),
        .accept_if_ready   (accept_if_ready),
        .accept_if_waiting (accept_if_waiting),
        .accept_index      (accept_index),
        .done_valid        (done_valid),
        .done_id           (done_id)
    );

    // Count each access with an error once
    always @(posedge clk) begin
        if (!rst_n) begin
            count_ce <= 1'b0;
            count_ue <= 1'b0;
        end else begin
            count_ce <= go & action_ce;
            count_ue <= go & action_ue;
        end
    end

    // Write register
    wire write_clock;

    ifr_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (lookup_final),
        .test_enable (scan_en),
        .gated_clk   (write_clock)
    );

    always @(posedge write_clock) begin
        write_set <= lookup_flit[9:2];
        write_macros <= action_macros;
        write_way <= action_way;
        write_flip <= (43'd1 << inj_bit0) | ({43{inj_double}} & (43'd1 << inj_bit1));
        write_row <= action_row;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_inject <= 1'b0;
        end else begin
            write_valid <= go & (|action_macros);
            write_inject <= inj_apply;
        end
    end

    assign inj_written = write_valid & write_inject;

    // Stage 10: encode, flip the injected bits and write
    generate
        for (w = 0; w < 16; w = w + 1) begin : g_encode
            wire [6:0]  check;
            wire        inject_here = write_inject & write_way[w];

            ifr_dir_ecc_encode u_encode (
                .data  (write_row[w*36 +: 36]),
                .check (check)
            );

            assign codeword[w*43 +: 43] = {check, write_row[w*36 +: 36]} ^ ({43{inject_here}} & write_flip);
        end
    endgenerate

endmodule
