// Directory input queue

module ifr_dir_flit_queue #(
    parameter WIDTH = 50
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             empty,
    output wire [WIDTH-1:0] head
);

    reg  [2:0]         count;
    wire [2:0]         kept = count - {2'd0, pop};
    wire [4*WIDTH-1:0] entries;
    wire [4*WIDTH-1:0] shifted = {entries[4*WIDTH-1 -: WIDTH], entries[4*WIDTH-1:WIDTH]};

    assign empty = (count == 3'd0);
    assign head = entries[WIDTH-1:0];

    // Count the entries
    always @(posedge clk) begin
        if (!rst_n)
            count <= 3'd0;
        else
            count <= kept + {2'd0, push};
    end

    // Shift toward the head and append behind the kept entries
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_slot
            localparam [2:0] SLOT = i;
            reg [WIDTH-1:0] value;

            always @(posedge clk) begin
                if (push && kept == SLOT)
                    value <= push_data;
                else if (pop)
                    value <= shifted[i*WIDTH +: WIDTH];
            end

            assign entries[i*WIDTH +: WIDTH] = value;
        end
    endgenerate

endmodule
