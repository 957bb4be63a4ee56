// Bank partition

module ifr_bank #(
    parameter LANES = 8,
    parameter ID_WIDTH = 6
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,
    input  wire         in_valid,
    input  wire [1:0]   in_op,
    input  wire [7:0]   in_set,
    input  wire [29:0]  in_tag,
    input  wire [511:0] in_data,
    input  wire [63:0]  in_mask,
    input  wire [ID_WIDTH-1:0] in_id,
    output wire         in_credit,
    output reg          done_valid,
    output reg  [ID_WIDTH-1:0] done_id,
    output reg          dbg_valid,
    output reg  [63:0]  dbg_data,
    output reg  [2:0]   dbg_status,
    output reg          count_ce,
    output reg          count_ue,
    output reg          count_tag,
    input  wire         inj_arm,
    input  wire         inj_kind,
    input  wire         inj_double,
    input  wire [6:0]   inj_bit0,
    input  wire [6:0]   inj_bit1,
    input  wire [2:0]   inj_word,
    output reg          inj_done
);

    localparam OP_FILL       = 2'd0;
    localparam OP_UPDATE     = 2'd1;
    localparam OP_INVALIDATE = 2'd2;
    localparam OP_DEBUG      = 2'd3;

    // Tie scan outputs low until the flow stitches the chains
    assign scan_out = 2'b00;

    // Declare stage registers, named by the edge that loads them
    reg         stage6_valid;
    reg [1:0]   stage6_op;
    reg [7:0]   stage6_set;
    reg [29:0]  stage6_tag;
    reg [ID_WIDTH-1:0] stage6_id;
    reg         stage6_copy;
    reg [511:0] stage6_data;
    reg [63:0]  stage6_byte_enable;

    reg         stage7_valid;
    reg [1:0]   stage7_op;
    reg [7:0]   stage7_set;
    reg [29:0]  stage7_tag;
    reg [ID_WIDTH-1:0] stage7_id;
    reg [1:0]   stage7_line_valid;
    reg         stage7_replace;
    reg [63:0]  stage7_tag_row;
    reg [511:0] stage7_data;
    reg [63:0]  stage7_byte_enable;
    reg [511:0] stage7_way0_line;
    reg [511:0] stage7_way1_line;
    reg [63:0]  stage7_way0_check;
    reg [63:0]  stage7_way1_check;

    reg         stage8_valid;
    reg [1:0]   stage8_op;
    reg [7:0]   stage8_set;
    reg [29:0]  stage8_tag;
    reg [ID_WIDTH-1:0] stage8_id;
    reg         stage8_hit;
    reg         stage8_hit_way;
    reg         stage8_install_way;
    reg [1:0]   stage8_drop;
    reg [63:0]  stage8_tag_row;
    reg [2:0]   stage8_debug_word;
    reg         stage8_debug_line_valid;

    reg         stage9_valid;
    reg [1:0]   stage9_op;
    reg [7:0]   stage9_set;
    reg [ID_WIDTH-1:0] stage9_id;
    reg         stage9_hit;
    reg         stage9_write_way;
    reg         stage9_install;
    reg         stage9_tag_error;
    reg [63:0]  stage9_tag_row;
    reg [1:0]   stage9_valid_clear;
    reg [1:0]   stage9_valid_mark;
    reg [2:0]   stage9_debug_word;
    reg         stage9_debug_line_valid;

    // Queue incoming flits
    wire         head_valid;
    wire [1:0]   head_op;
    wire [7:0]   head_set;
    wire [29:0]  head_tag;
    wire [511:0] head_data;
    wire [63:0]  head_mask;
    wire [ID_WIDTH-1:0] head_id;
    wire         issue;

    ifr_bank_input_queue #(
        .ID_WIDTH (ID_WIDTH)
    ) u_input_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .in_valid   (in_valid),
        .in_op      (in_op),
        .in_set     (in_set),
        .in_tag     (in_tag),
        .in_data    (in_data),
        .in_mask    (in_mask),
        .in_id      (in_id),
        .pop        (issue),
        .head_valid (head_valid),
        .head_op    (head_op),
        .head_set   (head_set),
        .head_tag   (head_tag),
        .head_data  (head_data),
        .head_mask  (head_mask),
        .head_id    (head_id),
        .in_credit  (in_credit)
    );

    // Queue data writes
    wire         line_write;
    wire         write_push;
    wire         write_drain;
    wire [575:0] stage10_line;
    wire         queue_match;
    wire         queue_empty;
    wire         queue_full;
    wire         queue_head_way;
    wire [7:0]   queue_head_set;
    wire [ID_WIDTH-1:0] queue_head_id;
    wire [575:0] queue_head_line;

    ifr_bank_write_queue #(
        .ID_WIDTH (ID_WIDTH)
    ) u_write_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .push         (write_push),
        .push_way     (stage9_write_way),
        .push_set     (stage9_set),
        .push_id      (stage9_id),
        .push_line    (stage10_line),
        .pop          (write_drain),
        .lookup_set   (head_set),
        .lookup_match (queue_match),
        .empty        (queue_empty),
        .full         (queue_full),
        .head_way     (queue_head_way),
        .head_set     (queue_head_set),
        .head_id      (queue_head_id),
        .head_line    (queue_head_line)
    );

    // Hold the head while its set has a flit in stages 7 to 10 or a queued write
    wire stage6_match = stage6_valid & (stage6_op != OP_DEBUG) & (stage6_set == head_set);
    wire stage7_match = stage7_valid & (stage7_op != OP_DEBUG) & (stage7_set == head_set);
    wire stage8_match = stage8_valid & (stage8_op != OP_DEBUG) & (stage8_set == head_set);
    wire stage9_match = stage9_valid & (stage9_op != OP_DEBUG) & (stage9_set == head_set);
    wire set_pending = stage6_match | stage7_match | stage8_match | stage9_match | queue_match;

    // Let a line read pass queued writes only while the write queue has room
    wire head_reads_line = (head_op == OP_UPDATE) | (head_op == OP_DEBUG);
    wire hold = set_pending | (head_reads_line & queue_full);

    assign issue = head_valid & ~hold;

    wire issue_line_read = issue & head_reads_line;

    // Keep per-set state in flops
    wire       head_live_copy;
    wire [1:0] lookup_valid;
    wire       lookup_replace;
    wire       tag_write;
    wire       tag_write_copy;
    wire [1:0] uncorrectable_clear;

    ifr_bank_line_state u_line_state (
        .clk             (clk),
        .rst_n           (rst_n),
        .issue_set       (head_set),
        .issue_live_copy (head_live_copy),
        .lookup_set      (stage6_set),
        .lookup_valid    (lookup_valid),
        .lookup_replace  (lookup_replace),
        .update          (stage9_valid & (stage9_op != OP_DEBUG)),
        .update_set      (stage9_set),
        .valid_clear     (stage9_valid_clear | uncorrectable_clear),
        .valid_mark      (stage9_valid_mark),
        .replace_write   (stage9_op == OP_FILL),
        .replace_way     (~stage9_write_way),
        .live_write      (tag_write),
        .live_copy       (tag_write_copy)
    );

    // Read the live tag copy and write the other one
    wire [1:0]  tag_read = {issue & head_live_copy, issue & ~head_live_copy};
    wire [1:0]  tag_store;
    wire [63:0] tag_line;
    wire [63:0] tag0_rdata;
    wire [63:0] tag1_rdata;

    assign tag_write = stage9_valid & stage9_install;
    assign tag_store = {tag_write & tag_write_copy, tag_write & ~tag_write_copy};

    // Write the copy that the head's set does not use, whether or not the head issues, so the choice does not wait for the hazard check
    assign tag_write_copy = ~head_live_copy;

    ifr_sram_256x64 u_tag0 (
        .clk    (clk),
        .enable (tag_read[0] | tag_store[0]),
        .write  (tag_store[0]),
        .addr   (tag_store[0] ? stage9_set : head_set),
        .wdata  (tag_line),
        .rdata  (tag0_rdata)
    );

    ifr_sram_256x64 u_tag1 (
        .clk    (clk),
        .enable (tag_read[1] | tag_store[1]),
        .write  (tag_store[1]),
        .addr   (tag_store[1] ? stage9_set : head_set),
        .wdata  (tag_line),
        .rdata  (tag1_rdata)
    );

    // Share one address and write bus among the data and check macros
    wire         quiet_done;
    wire         write_direct = line_write & queue_empty & ~issue_line_read;
    wire         macro_write = write_direct | write_drain;
    wire         macro_write_way = queue_empty ? stage9_write_way : queue_head_way;
    wire [7:0]   macro_set = issue_line_read ? head_set : (queue_empty ? stage9_set : queue_head_set);
    wire [575:0] macro_line = queue_empty ? stage10_line : queue_head_line;
    wire [1:0]   way_write = {macro_write & macro_write_way, macro_write & ~macro_write_way};
    wire [1:0]   way_enable = way_write | {2{issue_line_read}};

    assign write_push = line_write & (~queue_empty | issue_line_read);
    assign write_drain = ~queue_empty & ~issue_line_read & ~quiet_done;

    wire [511:0] way0_rdata;
    wire [511:0] way1_rdata;
    wire [63:0]  check0_rdata;
    wire [63:0]  check1_rdata;

    ifr_sram_256x128 u_data0 (
        .clk    (clk),
        .enable (way_enable[0]),
        .write  (way_write[0]),
        .addr   (macro_set),
        .wdata  (macro_line[127:0]),
        .rdata  (way0_rdata[127:0])
    );

    ifr_sram_256x128 u_data1 (
        .clk    (clk),
        .enable (way_enable[0]),
        .write  (way_write[0]),
        .addr   (macro_set),
        .wdata  (macro_line[255:128]),
        .rdata  (way0_rdata[255:128])
    );

    ifr_sram_256x128 u_data2 (
        .clk    (clk),
        .enable (way_enable[0]),
        .write  (way_write[0]),
        .addr   (macro_set),
        .wdata  (macro_line[383:256]),
        .rdata  (way0_rdata[383:256])
    );

    ifr_sram_256x128 u_data3 (
        .clk    (clk),
        .enable (way_enable[0]),
        .write  (way_write[0]),
        .addr   (macro_set),
        .wdata  (macro_line[511:384]),
        .rdata  (way0_rdata[511:384])
    );

    ifr_sram_256x128 u_data4 (
        .clk    (clk),
        .enable (way_enable[1]),
        .write  (way_write[1]),
        .addr   (macro_set),
        .wdata  (macro_line[127:0]),
        .rdata  (way1_rdata[127:0])
    );

    ifr_sram_256x128 u_data5 (
        .clk    (clk),
        .enable (way_enable[1]),
        .write  (way_write[1]),
        .addr   (macro_set),
        .wdata  (macro_line[255:128]),
        .rdata  (way1_rdata[255:128])
    );

    ifr_sram_256x128 u_data6 (
        .clk    (clk),
        .enable (way_enable[1]),
        .write  (way_write[1]),
        .addr   (macro_set),
        .wdata  (macro_line[383:256]),
        .rdata  (way1_rdata[383:256])
    );

    ifr_sram_256x128 u_data7 (
        .clk    (clk),
        .enable (way_enable[1]),
        .write  (way_write[1]),
        .addr   (macro_set),
        .wdata  (macro_line[511:384]),
        .rdata  (way1_rdata[511:384])
    );

    ifr_sram_256x64 u_check0 (
        .clk    (clk),
        .enable (way_enable[0]),
        .write  (way_write[0]),
        .addr   (macro_set),
        .wdata  (macro_line[575:512]),
        .rdata  (check0_rdata)
    );

    ifr_sram_256x64 u_check1 (
        .clk    (clk),
        .enable (way_enable[1]),
        .write  (way_write[1]),
        .addr   (macro_set),
        .wdata  (macro_line[575:512]),
        .rdata  (check1_rdata)
    );

    // Register the issued flit
    wire stage6_clk;
    wire stage6_line_clk;

    ifr_clock_gate u_stage6_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (stage6_clk)
    );

    ifr_clock_gate u_stage6_line_gate (
        .clk         (clk),
        .enable      (issue & (head_op != OP_INVALIDATE)),
        .test_enable (scan_en),
        .gated_clk   (stage6_line_clk)
    );

    wire [63:0] head_byte_enable = (head_op == OP_FILL) ? {64{1'b1}} : ((head_op == OP_UPDATE) ? head_mask : 64'd0);

    always @(posedge clk) begin
        if (!rst_n)
            stage6_valid <= 1'b0;
        else
            stage6_valid <= issue;
    end

    always @(posedge stage6_clk) begin
        stage6_op <= head_op;
        stage6_set <= head_set;
        stage6_tag <= head_tag;
        stage6_id <= head_id;
        stage6_copy <= head_live_copy;
    end

    always @(posedge stage6_line_clk) begin
        stage6_data <= head_data;
        stage6_byte_enable <= head_byte_enable;
    end

    // Load macro outputs only in the cycle after a read, because a macro left without an enable gives undefined data
    wire stage7_clk;
    wire stage7_line_clk;
    wire stage7_read_clk;

    ifr_clock_gate u_stage7_gate (
        .clk         (clk),
        .enable      (stage6_valid),
        .test_enable (scan_en),
        .gated_clk   (stage7_clk)
    );

    ifr_clock_gate u_stage7_line_gate (
        .clk         (clk),
        .enable      (stage6_valid & (stage6_op != OP_INVALIDATE)),
        .test_enable (scan_en),
        .gated_clk   (stage7_line_clk)
    );

    ifr_clock_gate u_stage7_read_gate (
        .clk         (clk),
        .enable      (stage6_valid & ((stage6_op == OP_UPDATE) | (stage6_op == OP_DEBUG))),
        .test_enable (scan_en),
        .gated_clk   (stage7_read_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            stage7_valid <= 1'b0;
        else
            stage7_valid <= stage6_valid;
    end

    always @(posedge stage7_clk) begin
        stage7_op <= stage6_op;
        stage7_set <= stage6_set;
        stage7_tag <= stage6_tag;
        stage7_id <= stage6_id;
        stage7_line_valid <= lookup_valid;
        stage7_replace <= lookup_replace;
        stage7_tag_row <= stage6_copy ? tag1_rdata : tag0_rdata;
    end

    always @(posedge stage7_line_clk) begin
        stage7_data <= stage6_data;
        stage7_byte_enable <= stage6_byte_enable;
    end

    always @(posedge stage7_read_clk) begin
        stage7_way0_line <= way0_rdata;
        stage7_way1_line <= way1_rdata;
        stage7_way0_check <= check0_rdata;
        stage7_way1_check <= check1_rdata;
    end

    // Compare tags and check parity
    wire [30:0] entry0 = stage7_tag_row[30:0];
    wire [30:0] entry1 = stage7_tag_row[62:32];
    wire [1:0]  parity_good = {~^entry1, ~^entry0};
    wire [1:0]  tag_equal = {entry1[29:0] == stage7_tag, entry0[29:0] == stage7_tag};
    wire [1:0]  usable = stage7_line_valid & parity_good;
    wire [1:0]  way_hit = usable & tag_equal;
    wire        hit_way = ~way_hit[0];
    wire        install_way = usable[0] & (~usable[1] | stage7_replace);
    wire        stage7_debug = (stage7_op == OP_DEBUG);
    wire        lane_way = stage7_debug ? stage7_tag[3] : hit_way;
    wire        stage8_clk;

    ifr_clock_gate u_stage8_gate (
        .clk         (clk),
        .enable      (stage7_valid),
        .test_enable (scan_en),
        .gated_clk   (stage8_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            stage8_valid <= 1'b0;
        else
            stage8_valid <= stage7_valid;
    end

    // Drop nothing on a debug read, which changes no state
    always @(posedge stage8_clk) begin
        stage8_op <= stage7_op;
        stage8_set <= stage7_set;
        stage8_tag <= stage7_tag;
        stage8_id <= stage7_id;
        stage8_hit <= |way_hit;
        stage8_hit_way <= hit_way;
        stage8_install_way <= install_way;
        stage8_drop <= stage7_line_valid & ~parity_good & {2{~stage7_debug}};
        stage8_tag_row <= stage7_tag_row;
        stage8_debug_word <= stage7_tag[2:0];
        stage8_debug_line_valid <= stage7_line_valid[stage7_tag[3]];
    end

    // Choose the way and build the tag row
    wire        stage8_fill = (stage8_op == OP_FILL);
    wire        stage8_install = stage8_fill & ~stage8_hit;
    wire        stage8_invalidate_hit = (stage8_op == OP_INVALIDATE) & stage8_hit;
    wire [1:0]  hit_way_select = {stage8_hit_way, ~stage8_hit_way};
    wire [1:0]  install_way_select = {stage8_install_way, ~stage8_install_way};
    wire [31:0] install_entry = {1'b0, ^stage8_tag, stage8_tag};
    wire [63:0] installed_row = stage8_install_way ? {install_entry, stage8_tag_row[31:0]} : {stage8_tag_row[63:32], install_entry};
    wire        stage9_clk;

    ifr_clock_gate u_stage9_gate (
        .clk         (clk),
        .enable      (stage8_valid),
        .test_enable (scan_en),
        .gated_clk   (stage9_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            stage9_valid <= 1'b0;
        else
            stage9_valid <= stage8_valid;
    end

    always @(posedge stage9_clk) begin
        stage9_op <= stage8_op;
        stage9_set <= stage8_set;
        stage9_id <= stage8_id;
        stage9_hit <= stage8_hit;
        stage9_write_way <= stage8_install ? stage8_install_way : stage8_hit_way;
        stage9_install <= stage8_install;
        stage9_tag_error <= |stage8_drop;
        stage9_tag_row <= installed_row;
        stage9_valid_clear <= stage8_drop | (hit_way_select & {2{stage8_invalidate_hit}});
        stage9_valid_mark <= install_way_select & {2{stage8_install}};
        stage9_debug_word <= stage8_debug_word;
        stage9_debug_line_valid <= stage8_debug_line_valid;
    end

    // Decode injection fields while armed
    reg         inject_armed;
    reg         inject_used;
    reg         inject_kind;
    reg [71:0]  inject_code_flip;
    reg [31:0]  inject_tag_flip;
    reg [7:0]   inject_word_select;
    wire        inject_clk;

    ifr_clock_gate u_inject_gate (
        .clk         (clk),
        .enable      (inj_arm),
        .test_enable (scan_en),
        .gated_clk   (inject_clk)
    );

    always @(posedge inject_clk) begin
        inject_kind <= inj_kind;
        inject_code_flip <= (72'd1 << inj_bit0) | ({72{inj_double}} & (72'd1 << inj_bit1));
        inject_tag_flip <= (32'd1 << inj_bit0) | ({32{inj_double}} & (32'd1 << inj_bit1));
        inject_word_select <= 8'd1 << inj_word;
    end

    wire inject_ready = inject_armed & ~inject_used;
    wire inject_line = inject_ready & ~inject_kind & line_write;
    wire inject_tag = inject_ready & inject_kind & tag_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            inject_armed <= 1'b0;
            inject_used <= 1'b0;
        end else begin
            inject_armed <= inj_arm;
            inject_used <= inject_armed & (inject_used | inject_line | inject_tag);
        end
    end

    // Run one ECC lane per word
    wire syndrome_clk;
    wire merge_clk;

    ifr_clock_gate u_syndrome_gate (
        .clk         (clk),
        .enable      (stage7_valid & (stage7_op != OP_INVALIDATE)),
        .test_enable (scan_en),
        .gated_clk   (syndrome_clk)
    );

    ifr_clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (stage8_valid & (stage8_op != OP_INVALIDATE)),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    wire [64*LANES-1:0] lane_word;
    wire [LANES-1:0]    lane_corrected;
    wire [LANES-1:0]    lane_uncorrectable;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [71:0] codeword;

            ifr_bank_lane u_lane (
                .syndrome_clk  (syndrome_clk),
                .merge_clk     (merge_clk),
                .way0_word     (stage7_way0_line[64*lane +: 64]),
                .way0_check    (stage7_way0_check[8*lane +: 8]),
                .way1_word     (stage7_way1_line[64*lane +: 64]),
                .way1_check    (stage7_way1_check[8*lane +: 8]),
                .way_select    (lane_way),
                .new_word      (stage7_data[64*lane +: 64]),
                .byte_enable   (stage7_byte_enable[8*lane +: 8]),
                .flip          (inject_code_flip & {72{inject_line & inject_word_select[lane]}}),
                .word          (lane_word[64*lane +: 64]),
                .corrected     (lane_corrected[lane]),
                .uncorrectable (lane_uncorrectable[lane]),
                .codeword      (codeword)
            );

            assign stage10_line[64*lane +: 64] = codeword[63:0];
            assign stage10_line[512 + 8*lane +: 8] = codeword[71:64];
        end
    endgenerate

    // Decide the write
    wire line_uncorrectable = |lane_uncorrectable;
    wire line_corrected = |lane_corrected;
    wire update_hit = stage9_valid & (stage9_op == OP_UPDATE) & stage9_hit;
    wire debug_done = stage9_valid & (stage9_op == OP_DEBUG);

    assign line_write = (stage9_valid & (stage9_op == OP_FILL)) | (update_hit & ~line_uncorrectable);
    assign quiet_done = stage9_valid & ~debug_done & ~line_write;
    assign uncorrectable_clear = {stage9_write_way, ~stage9_write_way} & {2{update_hit & line_uncorrectable}};

    // Flip the installed entry after its parity is formed
    wire [31:0] tag_flip = inject_tag_flip & {32{inject_tag}};

    assign tag_line = stage9_tag_row ^ (stage9_write_way ? {tag_flip, 32'd0} : {32'd0, tag_flip});

    // Report completion on the edge that writes the macros, so a queued write can complete after later flits
    wire any_done = write_direct | write_drain | quiet_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
            done_id <= {ID_WIDTH{1'b0}};
            dbg_valid <= 1'b0;
            dbg_data <= 64'd0;
            dbg_status <= 3'd0;
            count_ce <= 1'b0;
            count_ue <= 1'b0;
            count_tag <= 1'b0;
            inj_done <= 1'b0;
        end else begin
            done_valid <= any_done;
            if (any_done)
                done_id <= write_drain ? queue_head_id : stage9_id;
            dbg_valid <= debug_done;
            if (debug_done) begin
                dbg_data <= lane_word[64*stage9_debug_word +: 64];
                dbg_status <= {lane_uncorrectable[stage9_debug_word], lane_corrected[stage9_debug_word], stage9_debug_line_valid};
            end
            count_ce <= update_hit & ~line_uncorrectable & line_corrected;
            count_ue <= update_hit & line_uncorrectable;
            count_tag <= stage9_valid & stage9_tag_error;
            inj_done <= inject_line | inject_tag;
        end
    end

endmodule
