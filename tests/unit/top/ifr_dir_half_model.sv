// Directory half timing model

module ifr_dir_half_model (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [1:0]  in_op,
    input  wire [7:0]  in_set,
    input  wire [30:0] in_tag,
    input  wire        in_local,
    input  wire [1:0]  in_core,
    input  wire [5:0]  in_id,
    output reg         credit,
    output reg         done_valid,
    output reg  [5:0]  done_id
);

    typedef struct packed {
        logic [1:0]  op;
        logic [7:0]  set;
        logic [30:0] tag;
        logic        local_stop;
        logic [1:0]  core;
        logic [5:0]  id;
    } request_t;

    request_t log_queue [$];
    int       cycle;
    int       stall_cycles;

    request_t queue [$];
    logic [5:0] stage_id [6:9];
    logic       stage_valid [6:9];
    int         startup;
    logic       input_valid;
    request_t   input_request;

    // Pass requests through the input register, queue and stages 6 to 10 after a short clear
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            input_valid <= 1'b0;
            queue.delete();
            for (int s = 6; s <= 9; s++) stage_valid[s] <= 1'b0;
            credit <= 1'b0;
            done_valid <= 1'b0;
            startup <= 0;
        end else begin
            request_t head;
            logic     leaving;
            input_valid <= in_valid;
            input_request <= '{in_op, in_set, in_tag, in_local, in_core, in_id};
            if (in_valid) log_queue.push_back('{in_op, in_set, in_tag, in_local, in_core, in_id});
            if (input_valid) queue.push_back(input_request);
            leaving = queue.size() > 0 && stall_cycles == 0;
            if (stall_cycles > 0) stall_cycles <= stall_cycles - 1;
            if (leaving) head = queue.pop_front();
            stage_valid[6] <= leaving;
            stage_id[6] <= head.id;
            for (int s = 7; s <= 9; s++) begin
                stage_valid[s] <= stage_valid[s-1];
                stage_id[s] <= stage_id[s-1];
            end
            done_valid <= stage_valid[9];
            done_id <= stage_id[9];
            if (startup < 24) begin
                startup <= startup + 1;
                credit <= startup >= 20;
            end else begin
                credit <= leaving;
            end
        end
    end

endmodule
