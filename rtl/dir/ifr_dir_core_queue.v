// Core invalidate queue

module ifr_dir_core_queue #(
    parameter WIDTH = 53
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push_first,
    input  wire [WIDTH-1:0] first_data,
    input  wire             push_second,
    input  wire [WIDTH-1:0] second_data,
    input  wire             ready,
    input  wire             enable,
    output wire             pop,
    output reg              port_valid,
    output reg  [WIDTH-1:0] port_data,
    output reg  [2:0]       count
);

    // The port register holds the head, and three slots hold the rest in a
    // ring that starts at behind_head.
    function [1:0] wrap;
        input [3:0] position;
        begin
            case (position)
                4'd0, 4'd3, 4'd6: wrap = 2'd0;
                4'd1, 4'd4, 4'd7: wrap = 2'd1;
                default: wrap = 2'd2;
            endcase
        end
    endfunction

    reg                head_ready;
    reg                enabled;
    reg  [1:0]         behind_head;
    wire               push_any = push_first | push_second;
    wire               push_both = push_first & push_second;
    wire [WIDTH-1:0]   tail_data = push_first ? first_data : second_data;
    wire [1:0]         tail_slot = wrap({2'd0, behind_head} + {1'd0, count} + 4'd2);
    wire [1:0]         second_slot = wrap({2'd0, behind_head} + {1'd0, count});
    wire [2:0]         stay_count = count + {2'd0, push_first} + {2'd0, push_second};
    wire [2:0]         leave_count = stay_count - 3'd1;
    wire [3*WIDTH-1:0] entries;

    // Pop on acceptance, or at once while the core is disabled
    assign pop = head_ready & (ready | !enabled);

    // Work out both outcomes ahead of the pop, which comes late from the core
    wire [2:0]       count_next = pop ? leave_count : stay_count;
    wire             head_ready_next = pop ? (leave_count != 3'd0) : (stay_count != 3'd0);
    wire [WIDTH-1:0] following = (count[2] | count[1]) ? entries[behind_head*WIDTH +: WIDTH] : tail_data;
    wire [WIDTH-1:0] holding = (count == 3'd0) ? tail_data : port_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            behind_head <= 2'd0;
            count <= 3'd0;
            head_ready <= 1'b0;
            port_valid <= 1'b0;
        end else begin
            behind_head <= pop ? wrap({2'd0, behind_head} + 4'd1) : behind_head;
            count <= count_next;
            head_ready <= head_ready_next;
            port_valid <= head_ready_next & enable;
        end
    end

    always @(posedge clk) begin
        enabled <= enable;
        port_data <= pop ? following : holding;
    end

    // Write behind the last entry, the second push one slot further
    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : g_slot
            localparam [1:0] SLOT = i;
            reg [WIDTH-1:0] value;

            always @(posedge clk) begin
                if (push_any && tail_slot == SLOT)
                    value <= tail_data;
                else if (push_both && second_slot == SLOT)
                    value <= second_data;
            end

            assign entries[i*WIDTH +: WIDTH] = value;
        end
    endgenerate

endmodule
