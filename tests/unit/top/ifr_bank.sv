// Bank partition timing model

module ifr_bank (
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
    input  wire [5:0]   in_id,
    output reg          in_credit,
    output reg          done_valid,
    output reg  [5:0]   done_id,
    output reg          dbg_valid,
    output reg  [63:0]  dbg_data,
    output reg  [2:0]   dbg_status,
    output wire         count_ce,
    output wire         count_ue,
    output wire         count_tag,
    input  wire         inj_arm,
    input  wire         inj_kind,
    input  wire         inj_double,
    input  wire [6:0]   inj_bit0,
    input  wire [6:0]   inj_bit1,
    input  wire [2:0]   inj_word,
    output wire         inj_done
);

    // Keep the requests in arrival order for the bench
    typedef struct packed {
        logic [1:0]  op;
        logic [7:0]  set;
        logic [29:0] tag;
        logic [5:0]  id;
        logic [7:0]  data_low;
    } request_t;

    request_t log_queue [$];
    int       log_cycle [$];
    int       cycle;
    int       stall_cycles;

    request_t queue [$];
    request_t stage [6:9];
    logic     stage_valid [6:9];
    int       startup;

    assign scan_out = 2'b00;
    assign count_ce = 1'b0;
    assign count_ue = 1'b0;
    assign count_tag = 1'b0;
    assign inj_done = 1'b0;

    // Pass requests through the input register, queue and stages 6 to 10
    logic     input_valid;
    request_t input_request;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            input_valid <= 1'b0;
            queue.delete();
            for (int s = 6; s <= 9; s++) stage_valid[s] <= 1'b0;
            in_credit <= 1'b0;
            done_valid <= 1'b0;
            dbg_valid <= 1'b0;
            startup <= 0;
        end else begin
            request_t head;
            logic     leaving;
            input_valid <= in_valid;
            input_request <= '{in_op, in_set, in_tag, in_id, in_data[7:0]};
            if (in_valid) begin
                log_queue.push_back('{in_op, in_set, in_tag, in_id, in_data[7:0]});
                log_cycle.push_back(cycle + 1);
            end
            if (input_valid) queue.push_back(input_request);
            leaving = queue.size() > 0 && stall_cycles == 0;
            if (stall_cycles > 0) stall_cycles <= stall_cycles - 1;
            if (leaving) head = queue.pop_front();
            stage_valid[6] <= leaving;
            stage[6] <= head;
            for (int s = 7; s <= 9; s++) begin
                stage_valid[s] <= stage_valid[s-1];
                stage[s] <= stage[s-1];
            end
            done_valid <= stage_valid[9] && stage[9].op != 2'd3;
            done_id <= stage[9].id;
            dbg_valid <= stage_valid[9] && stage[9].op == 2'd3;
            dbg_data <= {2'd0, stage[9].tag, 24'd0, stage[9].set};
            dbg_status <= 3'b001;
            if (startup < 4) begin
                startup <= startup + 1;
                in_credit <= 1'b1;
            end else begin
                in_credit <= leaving;
            end
        end
    end

endmodule
