// Register file, clk side

module ifr_csr_core (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [4:0]   ctrl,
    input  wire         read_request,
    input  wire [5:0]   read_address,
    input  wire [13:0]  dbg_address,
    input  wire         inj_request,
    input  wire [2:0]   inj_unit_field,
    input  wire         inj_kind_field,
    input  wire         inj_double_field,
    input  wire [6:0]   inj_bit0_field,
    input  wire [6:0]   inj_bit1_field,
    input  wire [2:0]   inj_word_field,
    output reg          read_ack,
    output reg  [31:0]  read_data,
    output reg          inj_answer,
    output reg          clk_in_reset,

    output wire [3:0]   core_enable,
    input  wire [3:0]   bank_count_ce,
    input  wire [3:0]   bank_count_ue,
    input  wire [3:0]   bank_count_tag,
    input  wire [1:0]   dir_count_ce,
    input  wire [1:0]   dir_count_ue,

    output reg  [3:0]   bank_inj_arm,
    input  wire [3:0]   bank_inj_done,
    output reg          dir_inj_arm,
    input  wire         dir_inj_done,
    output reg          inj_kind,
    output reg          inj_double,
    output reg  [6:0]   inj_bit0,
    output reg  [6:0]   inj_bit1,
    output reg  [2:0]   inj_word,

    output reg          dbg_req,
    output reg  [1:0]   dbg_bank,
    output reg  [7:0]   dbg_set,
    output reg          dbg_way,
    output reg  [2:0]   dbg_word,
    input  wire         dbg_grant,
    input  wire [3:0]   bank_dbg_valid,
    input  wire [255:0] bank_dbg_data,
    input  wire [11:0]  bank_dbg_status
);

    genvar i;

    // Synchronize CTRL
    wire [4:0] ctrl_sync;

    generate
        for (i = 0; i < 5; i = i + 1) begin : g_ctrl_sync
            ifr_sync #(
                .RESET_VALUE (1'b1)
            ) u_sync (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (ctrl[i]),
                .q     (ctrl_sync[i])
            );
        end
    endgenerate

    assign core_enable = ctrl_sync[3:0];

    wire count_enable = ctrl_sync[4];

    // Hold the reset flag
    // Keep the flag set for 128 cycles after the reset ends, which is more than eight pclk cycles. The APB side
    // then sees even a four-cycle reset through its synchronizer, and drops its read or arm before this side
    // takes a new one.
    reg [6:0] hold_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            clk_in_reset <= 1'b1;
            hold_count <= 7'd0;
        end else if (clk_in_reset) begin
            hold_count <= hold_count + 7'd1;
            if (hold_count == 7'd127) begin
                clk_in_reset <= 1'b0;
            end
        end
    end

    // Capture error events
    reg [3:0] bank_ce_event;
    reg [3:0] bank_ue_event;
    reg [3:0] bank_tag_event;
    reg [1:0] dir_ce_event;
    reg [1:0] dir_ue_event;

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_ce_event <= 4'd0;
            bank_ue_event <= 4'd0;
            bank_tag_event <= 4'd0;
            dir_ce_event <= 2'd0;
            dir_ue_event <= 2'd0;
        end else begin
            bank_ce_event <= bank_count_ce & {4{count_enable}};
            bank_ue_event <= bank_count_ue & {4{count_enable}};
            bank_tag_event <= bank_count_tag & {4{count_enable}};
            dir_ce_event <= dir_count_ce & {2{count_enable}};
            dir_ue_event <= dir_count_ue & {2{count_enable}};
        end
    end

    // Count errors
    wire [63:0] bank_ce_count;
    wire [63:0] bank_ue_count;
    wire [63:0] bank_tag_count;
    wire [15:0] dir_ce_count;
    wire [15:0] dir_ue_count;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_bank_count
            ifr_csr_counter u_ce (
                .clk       (clk),
                .rst_n     (rst_n),
                .increment ({1'b0, bank_ce_event[i]}),
                .count     (bank_ce_count[16*i +: 16])
            );

            ifr_csr_counter u_ue (
                .clk       (clk),
                .rst_n     (rst_n),
                .increment ({1'b0, bank_ue_event[i]}),
                .count     (bank_ue_count[16*i +: 16])
            );

            ifr_csr_counter u_tag (
                .clk       (clk),
                .rst_n     (rst_n),
                .increment ({1'b0, bank_tag_event[i]}),
                .count     (bank_tag_count[16*i +: 16])
            );
        end
    endgenerate

    // Add both directory halves, whose events can fall in one cycle
    ifr_csr_counter u_dir_ce (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment ({1'b0, dir_ce_event[0]} + {1'b0, dir_ce_event[1]}),
        .count     (dir_ce_count)
    );

    ifr_csr_counter u_dir_ue (
        .clk       (clk),
        .rst_n     (rst_n),
        .increment ({1'b0, dir_ue_event[0]} + {1'b0, dir_ue_event[1]}),
        .count     (dir_ue_count)
    );

    // Synchronize the read request
    wire read_request_sync;

    ifr_sync u_read_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (read_request),
        .q     (read_request_sync)
    );

    // Select a counter
    reg  [5:0]  read_word;
    wire [1:0]  read_bank = read_word[3:2];
    wire [15:0] bank_ce_value = bank_ce_count[16*read_bank +: 16];
    wire [15:0] bank_ue_value = bank_ue_count[16*read_bank +: 16];
    wire [15:0] bank_tag_value = bank_tag_count[16*read_bank +: 16];
    wire [15:0] bank_value = read_word[1] ? bank_tag_value : (read_word[0] ? bank_ue_value : bank_ce_value);
    wire [15:0] dir_value = read_word[0] ? dir_ue_count : dir_ce_count;
    wire [15:0] counter_value = read_word[5] ? dir_value : bank_value;

    // Select the debug result
    wire        dbg_valid = bank_dbg_valid[dbg_bank];
    wire [63:0] dbg_data = bank_dbg_data[64*dbg_bank +: 64];
    wire [2:0]  dbg_status = bank_dbg_status[3*dbg_bank +: 3];
    wire [31:0] dbg_half = read_word[0] ? dbg_data[63:32] : dbg_data[31:0];
    wire [31:0] dbg_value = read_word[3] ? {29'd0, dbg_status} : dbg_half;

    // Sequence the read
    localparam [2:0] READ_IDLE = 3'd0;
    localparam [2:0] READ_START = 3'd1;
    localparam [2:0] READ_GRANT = 3'd2;
    localparam [2:0] READ_BANK = 3'd3;
    localparam [2:0] READ_ACK = 3'd4;

    reg [2:0] read_state;
    reg       read_abandoned;

    wire read_take = (read_state == READ_IDLE) && read_request_sync && !clk_in_reset;
    wire read_is_debug = (read_word[5:4] == 2'b00);
    wire read_counter_done = (read_state == READ_START) && !read_is_debug;
    wire read_debug_done = (read_state == READ_BANK) && dbg_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_state <= READ_IDLE;
            read_ack <= 1'b0;
            read_abandoned <= 1'b0;
            dbg_req <= 1'b0;
        end else begin
            case (read_state)
                READ_IDLE: begin
                    if (read_take) begin
                        read_state <= READ_START;
                    end
                end

                READ_START: begin
                    if (read_is_debug) begin
                        dbg_req <= 1'b1;
                        read_state <= READ_GRANT;
                    end else begin
                        read_ack <= 1'b1;
                        read_state <= READ_ACK;
                    end
                end

                READ_GRANT: begin
                    if (dbg_grant) begin
                        dbg_req <= 1'b0;
                        read_state <= READ_BANK;
                    end
                end

                READ_BANK: begin
                    if (dbg_valid) begin
                        read_ack <= read_request_sync && !read_abandoned;
                        read_state <= (read_request_sync && !read_abandoned) ? READ_ACK : READ_IDLE;
                    end
                end

                default: begin
                    if (!read_request_sync) begin
                        read_ack <= 1'b0;
                        read_state <= READ_IDLE;
                    end
                end
            endcase

            // Throw away the result of a debug read whose request fell after it started (pclk reset alone).
            // A granted read cannot be called back, and a new request may already be waiting for its own.
            if ((read_state == READ_GRANT) || (read_state == READ_BANK)) begin
                if (read_debug_done) begin
                    read_abandoned <= 1'b0;
                end else if (!read_request_sync) begin
                    read_abandoned <= 1'b1;
                end
            end
        end
    end

    // Capture the address and the result
    always @(posedge clk) begin
        if (read_take) begin
            read_word <= read_address;
            dbg_set <= dbg_address[7:0];
            dbg_way <= dbg_address[8];
            dbg_word <= dbg_address[11:9];
            dbg_bank <= dbg_address[13:12];
        end

        if (read_counter_done) begin
            read_data <= {16'd0, counter_value};
        end else if (read_debug_done) begin
            read_data <= dbg_value;
        end
    end

    // Synchronize the injection request
    wire inj_request_sync;

    ifr_sync u_inj_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (inj_request),
        .q     (inj_request_sync)
    );

    // Hand out the injection
    reg       inj_taken;
    reg       inj_launch;
    reg [2:0] inj_unit;

    wire inj_take = inj_request_sync && !inj_taken && !clk_in_reset;
    wire inj_finished = (|(bank_inj_arm & bank_inj_done)) || (dir_inj_arm && dir_inj_done);

    always @(posedge clk) begin
        if (!rst_n) begin
            inj_taken <= 1'b0;
            inj_launch <= 1'b0;
            inj_answer <= 1'b0;
            bank_inj_arm <= 4'd0;
            dir_inj_arm <= 1'b0;
        end else if (!inj_request_sync) begin
            // Go idle when the request falls. Before the done only a pclk reset alone does that, and withdraws the arm.
            inj_taken <= 1'b0;
            inj_launch <= 1'b0;
            inj_answer <= 1'b0;
            bank_inj_arm <= 4'd0;
            dir_inj_arm <= 1'b0;
        end else if (inj_take) begin
            inj_taken <= 1'b1;
            inj_launch <= 1'b1;
        end else if (inj_launch) begin
            // Answer a unit number above 4 at once, since it names no unit.
            inj_launch <= 1'b0;
            bank_inj_arm <= {4{!inj_unit[2]}} & (4'b0001 << inj_unit[1:0]);
            dir_inj_arm <= (inj_unit == 3'd4);
            inj_answer <= (inj_unit > 3'd4);
        end else begin
            bank_inj_arm <= bank_inj_arm & ~bank_inj_done;
            dir_inj_arm <= dir_inj_arm && !dir_inj_done;
            if (inj_finished) begin
                inj_answer <= 1'b1;
            end
        end
    end

    // Capture the injection fields
    always @(posedge clk) begin
        if (inj_take) begin
            inj_unit <= inj_unit_field;
            inj_kind <= inj_kind_field;
            inj_double <= inj_double_field;
            inj_bit0 <= inj_bit0_field;
            inj_bit1 <= inj_bit1_field;
            inj_word <= inj_word_field;
        end
    end

endmodule
