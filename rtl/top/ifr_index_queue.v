// Buffer index queue

module ifr_index_queue (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       push,
    input  wire [2:0] push_index,
    input  wire       pop,
    output reg        head_valid,
    output reg  [2:0] head_index
);

    reg [23:0] slots;
    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [3:0]  count;

    // Keep the head in its own register, because the issue decision starts from it
    wire [2:0] next_pointer = read_pointer + 3'd1;
    wire [3:0] count_next = count + {3'd0, push} - {3'd0, pop};
    wire       refill = pop ? (count > 4'd1) : 1'b0;
    wire       load_push = push & ((count == 4'd0) | (pop & (count == 4'd1)));

    always @(posedge clk) begin
        if (!rst_n) begin
            slots <= 24'd0;
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
            head_valid <= 1'b0;
            head_index <= 3'd0;
        end else begin
            // Write the slot by mask and shift, because an indexed part-select on the left is rewritten by the
            // sign-off mutant flow into a negative-base select that its simulator reads as zero.
            if (push) begin
                slots <= (slots & ~(24'd7 << (write_pointer * 5'd3))) | ({21'd0, push_index} << (write_pointer * 5'd3));
                write_pointer <= write_pointer + 3'd1;
            end

            if (pop)
                read_pointer <= next_pointer;

            if (refill)
                head_index <= slots[next_pointer*3 +: 3];
            else if (load_push)
                head_index <= push_index;

            count <= count_next;
            head_valid <= count_next != 4'd0;
        end
    end

endmodule
