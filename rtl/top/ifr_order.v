// Flit ordering and issue

module ifr_order (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        east_arrival_valid,
    input  wire [2:0]  east_arrival_index,
    input  wire [10:0] east_arrival_line,
    input  wire [87:0] east_entry_line,
    input  wire [7:0]  east_pending,
    input  wire        east_head_valid,
    input  wire [2:0]  east_head_index,
    input  wire [1:0]  east_head_bank,
    input  wire        east_head_half,
    input  wire        east_tracker_free,
    input  wire [4:0]  east_tracker_index,
    output wire        east_pop,

    input  wire        west_arrival_valid,
    input  wire [2:0]  west_arrival_index,
    input  wire [10:0] west_arrival_line,
    input  wire [87:0] west_entry_line,
    input  wire [7:0]  west_pending,
    input  wire        west_head_valid,
    input  wire [2:0]  west_head_index,
    input  wire [1:0]  west_head_bank,
    input  wire        west_head_half,
    input  wire        west_tracker_free,
    input  wire [4:0]  west_tracker_index,
    output wire        west_pop,

    input  wire [3:0]  bank_credit,
    input  wire [1:0]  half_credit,

    input  wire        dbg_req,
    input  wire [1:0]  dbg_bank,
    input  wire [7:0]  dbg_set,
    input  wire        dbg_way,
    input  wire [2:0]  dbg_word,
    output reg         dbg_grant,

    output reg         east_issue_valid,
    output reg  [2:0]  east_issue_index,
    output reg  [1:0]  east_issue_bank,
    output reg         east_issue_half,
    output reg  [4:0]  east_issue_entry,

    output reg         west_issue_valid,
    output reg  [2:0]  west_issue_index,
    output reg  [1:0]  west_issue_bank,
    output reg         west_issue_half,
    output reg  [4:0]  west_issue_entry,

    output reg         dbg_issue_valid,
    output reg  [1:0]  dbg_issue_bank,
    output reg  [7:0]  dbg_issue_set,
    output reg         dbg_issue_way,
    output reg  [2:0]  dbg_issue_word
);

    integer i;
    integer j;

    // Keep the age and set relations of eastbound entry i to westbound entry j
    // in bit i*8+j. Entries that arrived in the same cycle are of equal age, so
    // neither older bit is set for them.
    reg [63:0] east_older;
    reg [63:0] west_older;
    reg [63:0] same_set;

    // Compare bank sets and directory sets
    function set_match;
        input [10:0] line_a;
        input [10:0] line_b;
        begin
            set_match = (line_a[9:0] == line_b[9:0]) | (line_a[10:2] == line_b[10:2]);
        end
    endfunction

    // Fill a row on an eastbound arrival and a column on a westbound arrival
    always @(posedge clk) begin
        if (!rst_n) begin
            east_older <= 64'd0;
            west_older <= 64'd0;
            same_set <= 64'd0;
        end else begin
            for (i = 0; i < 8; i = i + 1) begin
                for (j = 0; j < 8; j = j + 1) begin
                    if (east_arrival_valid && east_arrival_index == i[2:0]) begin
                        east_older[i*8+j] <= 1'b0;
                        west_older[i*8+j] <= west_pending[j];
                        if (west_arrival_valid && west_arrival_index == j[2:0])
                            same_set[i*8+j] <= set_match(east_arrival_line, west_arrival_line);
                        else
                            same_set[i*8+j] <= set_match(east_arrival_line, west_entry_line[j*11 +: 11]);
                    end else if (west_arrival_valid && west_arrival_index == j[2:0]) begin
                        east_older[i*8+j] <= east_pending[i];
                        west_older[i*8+j] <= 1'b0;
                        same_set[i*8+j] <= set_match(east_entry_line[i*11 +: 11], west_arrival_line);
                    end
                end
            end
        end
    end

    // Hold a head behind an older unissued flit of the other queue to its set
    reg [7:0] east_blocked;
    reg [7:0] west_blocked;

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            east_blocked[i] = |(west_pending & west_older[i*8 +: 8] & same_set[i*8 +: 8]);
            west_blocked[i] = 1'b0;
            for (j = 0; j < 8; j = j + 1) begin
                west_blocked[i] = west_blocked[i] | (east_pending[j] & east_older[j*8+i] & same_set[j*8+i]);
            end
        end
    end

    wire east_hold = east_blocked[east_head_index];
    wire west_hold = west_blocked[west_head_index];

    // Compare the two heads
    wire [5:0] head_pair = {east_head_index, west_head_index};
    wire       east_first = east_older[head_pair];
    wire       west_first = west_older[head_pair];
    wire       heads_meet = (east_head_bank == west_head_bank) | (east_head_half == west_head_half);

    // Check partition credits
    // A credit pulse from a partition is usable in the cycle it arrives, so
    // a half that returns one credit per cycle keeps a four-cycle credit loop
    // busy with four credits.
    reg  [11:0] bank_count;
    reg  [5:0]  half_count;
    reg  [3:0]  bank_ready;
    reg  [1:0]  half_ready;

    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            bank_ready[i] = (bank_count[i*3 +: 3] != 3'd0) | bank_credit[i];
        end
        for (i = 0; i < 2; i = i + 1) begin
            half_ready[i] = (half_count[i*3 +: 3] != 3'd0) | half_credit[i];
        end
    end

    // Decide which heads issue
    reg  round_robin;
    wire east_eligible = east_head_valid & ~east_hold & bank_ready[east_head_bank] & half_ready[east_head_half] & east_tracker_free;
    wire west_eligible = west_head_valid & ~west_hold & bank_ready[west_head_bank] & half_ready[west_head_half] & west_tracker_free;
    wire contest = east_eligible & west_eligible & heads_meet;
    wire tie = contest & ~east_first & ~west_first;
    wire east_wins = east_first | (~west_first & ~round_robin);

    assign east_pop = east_eligible & ~(contest & ~east_wins);
    assign west_pop = west_eligible & ~(contest & east_wins);

    // Insert a debug read where its bank is idle
    wire bank_taken = (east_pop & (east_head_bank == dbg_bank)) | (west_pop & (west_head_bank == dbg_bank));
    wire dbg_go = dbg_req & ~dbg_grant & bank_ready[dbg_bank] & ~bank_taken;

    // Spend and return credits
    reg [3:0] bank_spend;
    reg [1:0] half_spend;

    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            bank_spend[i] = (east_pop & (east_head_bank == i[1:0])) | (west_pop & (west_head_bank == i[1:0])) | (dbg_go & (dbg_bank == i[1:0]));
        end
        for (i = 0; i < 2; i = i + 1) begin
            half_spend[i] = (east_pop & (east_head_half == i[0])) | (west_pop & (west_head_half == i[0]));
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_count <= 12'd0;
            half_count <= 6'd0;
            round_robin <= 1'b0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                bank_count[i*3 +: 3] <= bank_count[i*3 +: 3] + {2'd0, bank_credit[i]} - {2'd0, bank_spend[i]};
            end
            for (i = 0; i < 2; i = i + 1) begin
                half_count[i*3 +: 3] <= half_count[i*3 +: 3] + {2'd0, half_credit[i]} - {2'd0, half_spend[i]};
            end
            if (tie)
                round_robin <= ~round_robin;
        end
    end

    // Register the issue decision
    always @(posedge clk) begin
        if (!rst_n) begin
            east_issue_valid <= 1'b0;
            west_issue_valid <= 1'b0;
            dbg_issue_valid <= 1'b0;
            dbg_grant <= 1'b0;
        end else begin
            east_issue_valid <= east_pop;
            west_issue_valid <= west_pop;
            dbg_issue_valid <= dbg_go;
            dbg_grant <= dbg_go;
        end
    end

    always @(posedge clk) begin
        east_issue_index <= east_head_index;
        east_issue_bank <= east_head_bank;
        east_issue_half <= east_head_half;
        east_issue_entry <= east_tracker_index;
        west_issue_index <= west_head_index;
        west_issue_bank <= west_head_bank;
        west_issue_half <= west_head_half;
        west_issue_entry <= west_tracker_index;
        dbg_issue_bank <= dbg_bank;
        dbg_issue_set <= dbg_set;
        dbg_issue_way <= dbg_way;
        dbg_issue_word <= dbg_word;
    end

endmodule
