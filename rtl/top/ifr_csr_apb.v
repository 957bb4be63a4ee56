// Register file, pclk side

module ifr_csr_apb (
    input  wire        pclk,
    input  wire        prst_n,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    output reg  [4:0]  ctrl,
    output reg         read_request,
    output reg  [5:0]  read_address,
    output reg  [13:0] dbg_address,
    output reg         inj_request,
    output reg  [2:0]  inj_unit,
    output reg         inj_kind,
    output reg         inj_double,
    output reg  [6:0]  inj_bit0,
    output reg  [6:0]  inj_bit1,
    output reg  [2:0]  inj_word,
    input  wire        read_ack,
    input  wire [31:0] read_data,
    input  wire        inj_answer,
    input  wire        clk_in_reset
);

    // Synchronize the clk side levels
    wire read_ack_sync;
    wire inj_answer_sync;
    wire clk_reset_seen;

    ifr_sync u_read_ack_sync (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (read_ack),
        .q     (read_ack_sync)
    );

    ifr_sync u_inj_answer_sync (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (inj_answer),
        .q     (inj_answer_sync)
    );

    ifr_sync #(
        .RESET_VALUE (1'b1)
    ) u_clk_reset_sync (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (clk_in_reset),
        .q     (clk_reset_seen)
    );

    // Decode the address
    wire [5:0] word = apb_paddr[7:2];
    wire       in_page = (apb_paddr[11:8] == 4'd0) && (apb_paddr[1:0] == 2'd0);

    wire select_id = in_page && (word == 6'd0);
    wire select_ctrl = in_page && (word == 6'd1);
    wire select_status = in_page && (word == 6'd2);
    wire select_inj_ctrl = in_page && (word == 6'd3);
    wire select_inj_bits = in_page && (word == 6'd4);
    wire select_dbg_addr = in_page && (word == 6'd5);
    wire select_dbg = in_page && (word >= 6'd6) && (word <= 6'd8);
    wire select_bank_count = in_page && (word[5:4] == 2'b01) && (word[1:0] != 2'b11);
    wire select_dir_count = in_page && (word[5:1] == 5'b10000);

    wire select_pclk = select_id || select_ctrl || select_status || select_inj_ctrl || select_inj_bits ||
                       select_dbg_addr;
    wire select_clk = select_dbg || select_bank_count || select_dir_count;

    // Read the pclk registers
    wire inj_busy = (inj_request || inj_answer_sync) && !clk_reset_seen;

    reg [31:0] pclk_value;

    always @(*) begin
        case (1'b1)
            select_id: pclk_value = 32'h4946_5201;
            select_ctrl: pclk_value = {27'd0, ctrl};
            select_status: pclk_value = {30'd0, inj_busy, clk_reset_seen};
            select_inj_ctrl: pclk_value = {26'd0, inj_double, inj_kind, inj_unit, inj_busy};
            select_inj_bits: pclk_value = {13'd0, inj_word, 1'b0, inj_bit1, 1'b0, inj_bit0};
            select_dbg_addr: pclk_value = {18'd0, dbg_address};
            default: pclk_value = 32'd0;
        endcase
    end

    // Classify the transfer
    // Take a transfer in its first cycle with PSEL high, setup or access phase. A transfer whose setup phase
    // fell into the reset then completes as well.
    reg read_busy;

    wire start = apb_psel && !apb_pready && !read_busy;
    wire start_clk_read = start && !apb_pwrite && select_clk;
    wire reply_now = start && !(start_clk_read && !clk_reset_seen);
    wire error_now = start && (!(select_pclk || select_clk) || (start_clk_read && clk_reset_seen));
    wire write_now = apb_psel && apb_penable && apb_pready && apb_pwrite;
    wire read_failed = read_busy && clk_reset_seen;
    wire read_done = read_busy && !clk_reset_seen && read_request && read_ack_sync;

    // Respond
    always @(posedge pclk) begin
        if (!prst_n) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
        end else begin
            apb_pready <= reply_now || read_failed || read_done;
            apb_pslverr <= error_now || read_failed;
            if (read_done) begin
                apb_prdata <= read_data;
            end else if (reply_now && !apb_pwrite) begin
                apb_prdata <= pclk_value;
            end else begin
                apb_prdata <= 32'd0;
            end
        end
    end

    // Hand the read to the clk side
    // Raise a new request only once the previous acknowledge has fallen, so that every handshake starts with
    // both levels low.
    always @(posedge pclk) begin
        if (!prst_n) begin
            read_busy <= 1'b0;
            read_request <= 1'b0;
        end else if (read_failed || read_done) begin
            read_busy <= 1'b0;
            read_request <= 1'b0;
        end else if (read_busy) begin
            read_request <= read_request || !read_ack_sync;
        end else if (start_clk_read && !clk_reset_seen) begin
            read_busy <= 1'b1;
        end
    end

    always @(posedge pclk) begin
        if (start_clk_read) begin
            read_address <= word;
        end
    end

    // Write the registers
    always @(posedge pclk) begin
        if (!prst_n) begin
            ctrl <= 5'h1F;
            dbg_address <= 14'd0;
        end else if (write_now) begin
            if (select_ctrl) begin
                ctrl <= apb_pwdata[4:0];
            end
            if (select_dbg_addr) begin
                dbg_address <= apb_pwdata[13:0];
            end
        end
    end

    // Write the injection registers
    // Drop writes of INJ_CTRL and INJ_BITS while an injection is armed. The clk side copies them when it takes
    // the arm, and they must not change under that copy.
    always @(posedge pclk) begin
        if (!prst_n) begin
            inj_unit <= 3'd0;
            inj_kind <= 1'b0;
            inj_double <= 1'b0;
            inj_bit0 <= 7'd0;
            inj_bit1 <= 7'd0;
            inj_word <= 3'd0;
        end else if (write_now && !inj_busy) begin
            if (select_inj_ctrl) begin
                inj_unit <= apb_pwdata[3:1];
                inj_kind <= apb_pwdata[4];
                inj_double <= apb_pwdata[5];
            end
            if (select_inj_bits) begin
                inj_bit0 <= apb_pwdata[6:0];
                inj_bit1 <= apb_pwdata[14:8];
                inj_word <= apb_pwdata[18:16];
            end
        end
    end

    // Arm and release the injection
    always @(posedge pclk) begin
        if (!prst_n) begin
            inj_request <= 1'b0;
        end else if (clk_reset_seen || inj_answer_sync) begin
            inj_request <= 1'b0;
        end else if (write_now && select_inj_ctrl && !inj_busy) begin
            inj_request <= apb_pwdata[0];
        end
    end

endmodule
