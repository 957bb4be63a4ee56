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
    output wire             pop_if_ready,
    output wire             pop_if_waiting,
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
    assign pop_if_ready = head_ready;
    assign pop_if_waiting = head_ready & !enabled;

    // Work out both outcomes of the late ready, which then picks one in
    // front of each register. The kept nets stop synthesis from folding the
    // ready deep into the cones.
    wire [WIDTH-1:0] following = (count[2] | count[1]) ? entries[behind_head*WIDTH +: WIDTH] : tail_data;
    wire [1:0]       behind_after = wrap({2'd0, behind_head} + 4'd1);

    (* keep *) wire [2:0]       count_if_ready = pop_if_ready ? leave_count : stay_count;
    (* keep *) wire [2:0]       count_if_waiting = pop_if_waiting ? leave_count : stay_count;
    (* keep *) wire             head_ready_if_ready = pop_if_ready ? (leave_count != 3'd0) : (stay_count != 3'd0);
    (* keep *) wire             head_ready_if_waiting = pop_if_waiting ? (leave_count != 3'd0) : (stay_count != 3'd0);
    (* keep *) wire             port_valid_if_ready = head_ready_if_ready & enable;
    (* keep *) wire             port_valid_if_waiting = head_ready_if_waiting & enable;
    (* keep *) wire [1:0]       behind_if_ready = pop_if_ready ? behind_after : behind_head;
    (* keep *) wire [1:0]       behind_if_waiting = pop_if_waiting ? behind_after : behind_head;

    // Load the port register when it is empty or its head leaves. Each bit
    // works out both outcomes beside its register, near the core's pins, and
    // the ready only picks one.
    (* keep *) wire             load_if_ready = (count == 3'd0) | pop_if_ready;
    (* keep *) wire             load_if_waiting = (count == 3'd0) | pop_if_waiting;
    (* keep *) wire [WIDTH-1:0] data_if_ready = load_if_ready ? following : port_data;
    (* keep *) wire [WIDTH-1:0] data_if_waiting = load_if_waiting ? following : port_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            behind_head <= 2'd0;
            count <= 3'd0;
            head_ready <= 1'b0;
            port_valid <= 1'b0;
        end else begin
            behind_head <= ready ? behind_if_ready : behind_if_waiting;
            count <= ready ? count_if_ready : count_if_waiting;
            head_ready <= ready ? head_ready_if_ready : head_ready_if_waiting;
            port_valid <= ready ? port_valid_if_ready : port_valid_if_waiting;
        end
    end

    always @(posedge clk) begin
        enabled <= enable;
        port_data <= ready ? data_if_ready : data_if_waiting;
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
