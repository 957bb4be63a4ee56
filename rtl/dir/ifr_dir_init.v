// Directory start-up sequence

module ifr_dir_init (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       queues_empty,
    output wire       clearing,
    output wire [7:0] clear_row,
    output wire       send_invalidate_all,
    output wire       start_credit
);

    localparam [2:0] CLEAR = 3'd0;
    localparam [2:0] INVALIDATE = 3'd1;
    localparam [2:0] DRAIN = 3'd2;
    localparam [2:0] CREDIT = 3'd3;
    localparam [2:0] RUN = 3'd4;

    reg [2:0] phase;
    reg [7:0] counter;

    assign clearing = (phase == CLEAR);
    assign clear_row = counter;
    assign send_invalidate_all = (phase == INVALIDATE);
    assign start_credit = (phase == CREDIT);

    // Sweep the rows, send the invalidate-alls, wait for them, then hand out the credits
    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= CLEAR;
            counter <= 8'd0;
        end else begin
            case (phase)
                CLEAR: begin
                    counter <= counter + 8'd1;
                    if (counter == 8'd255)
                        phase <= INVALIDATE;
                end
                INVALIDATE: begin
                    phase <= DRAIN;
                end
                DRAIN: begin
                    if (queues_empty)
                        phase <= CREDIT;
                end
                CREDIT: begin
                    counter <= counter + 8'd1;
                    if (counter == 8'd3)
                        phase <= RUN;
                end
                default: begin
                    phase <= RUN;
                end
            endcase
        end
    end

endmodule
