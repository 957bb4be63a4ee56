// canterbury-ifr top level

module canterbury_ifr (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         preset_n,
    input  wire [4:0]   stop_id,

    input  wire         ring_e_in_valid,
    input  wire [639:0] ring_e_in_flit,
    output wire         ring_e_in_credit,
    output wire         ring_w_out_valid,
    output wire [639:0] ring_w_out_flit,
    input  wire         ring_w_out_credit,

    input  wire         ring_w_in_valid,
    input  wire [639:0] ring_w_in_flit,
    output wire         ring_w_in_credit,
    output wire         ring_e_out_valid,
    output wire [639:0] ring_e_out_flit,
    input  wire         ring_e_out_credit,

    input  wire         ack_e_in_valid,
    input  wire [63:0]  ack_e_in_slot,
    output wire         ack_e_out_valid,
    output wire [63:0]  ack_e_out_slot,
    input  wire         ack_w_in_valid,
    input  wire [63:0]  ack_w_in_slot,
    output wire         ack_w_out_valid,
    output wire [63:0]  ack_w_out_slot,

    output wire         core0_valid,
    output wire [47:0]  core0_payload,
    input  wire         core0_ready,
    output wire         core1_valid,
    output wire [47:0]  core1_payload,
    input  wire         core1_ready,
    output wire         core2_valid,
    output wire [47:0]  core2_payload,
    input  wire         core2_ready,
    output wire         core3_valid,
    output wire [47:0]  core3_payload,
    input  wire         core3_ready,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [12:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [12:0]  scan_out
);

    // Synchronize the resets
    /* verilator lint_off UNUSEDSIGNAL */
    wire       clk_rst_n_sync;
    /* verilator lint_on UNUSEDSIGNAL */
    wire       top_rst_n;
    wire [3:0] bank_rst_n;
    wire       dir_rst_n;
    wire       prst_n;

    ifr_reset u_reset (
        .clk            (clk),
        .pclk           (pclk),
        .rst_n          (rst_n),
        .preset_n       (preset_n),
        .test_mode      (test_mode),
        .clk_rst_n_sync (clk_rst_n_sync),
        .top_rst_n      (top_rst_n),
        .bank_rst_n     (bank_rst_n),
        .dir_rst_n      (dir_rst_n),
        .prst_n         (prst_n)
    );

    // Register the stop number
    reg [4:0] stop_number;

    always @(posedge clk) begin
        stop_number <= stop_id;
    end

    // Take in both ring directions
    wire         east_arrival_valid;
    wire [2:0]   east_arrival_index;
    wire [10:0]  east_arrival_line;
    wire [87:0]  east_entry_line;
    wire [7:0]   east_pending;
    wire         east_head_valid;
    wire [2:0]   east_head_index;
    wire [1:0]   east_head_bank;
    wire         east_head_half;
    wire         east_head_broadcast;
    wire [4:0]   east_head_source;
    wire [3:0]   east_head_txn;
    wire         east_pop;
    wire         east_issue_valid;
    wire [2:0]   east_issue_index;
    wire [1:0]   east_issue_bank;
    wire         east_issue_half;
    wire [4:0]   east_issue_entry;
    wire [511:0] east_data;
    wire [63:0]  east_mask;
    wire [1:0]   east_opcode;
    wire [39:0]  east_line;
    wire [1:0]   east_core;
    wire         east_requester_local;

    wire         west_arrival_valid;
    wire [2:0]   west_arrival_index;
    wire [10:0]  west_arrival_line;
    wire [87:0]  west_entry_line;
    wire [7:0]   west_pending;
    wire         west_head_valid;
    wire [2:0]   west_head_index;
    wire [1:0]   west_head_bank;
    wire         west_head_half;
    wire         west_head_broadcast;
    wire [4:0]   west_head_source;
    wire [3:0]   west_head_txn;
    wire         west_pop;
    wire         west_issue_valid;
    wire [2:0]   west_issue_index;
    wire [1:0]   west_issue_bank;
    wire         west_issue_half;
    wire [4:0]   west_issue_entry;
    wire [511:0] west_data;
    wire [63:0]  west_mask;
    wire [1:0]   west_opcode;
    wire [39:0]  west_line;
    wire [1:0]   west_core;
    wire         west_requester_local;

    ifr_ring_in u_ring_east (
        .clk                     (clk),
        .rst_n                   (top_rst_n),
        .scan_en                 (scan_en),
        .stop_id                 (stop_number),
        .in_valid                (ring_e_in_valid),
        .in_flit                 (ring_e_in_flit),
        .in_credit               (ring_e_in_credit),
        .out_valid               (ring_e_out_valid),
        .out_flit                (ring_e_out_flit),
        .out_credit              (ring_e_out_credit),
        .arrival_valid           (east_arrival_valid),
        .arrival_index           (east_arrival_index),
        .arrival_line            (east_arrival_line),
        .entry_line              (east_entry_line),
        .local_pending           (east_pending),
        .head_valid              (east_head_valid),
        .head_index              (east_head_index),
        .head_bank               (east_head_bank),
        .head_half               (east_head_half),
        .head_broadcast          (east_head_broadcast),
        .head_source             (east_head_source),
        .head_txn                (east_head_txn),
        .head_pop                (east_pop),
        .release_valid           (east_issue_valid),
        .release_index           (east_issue_index),
        .release_data            (east_data),
        .release_mask            (east_mask),
        .release_opcode          (east_opcode),
        .release_line            (east_line),
        .release_core            (east_core),
        .release_requester_local (east_requester_local)
    );

    ifr_ring_in u_ring_west (
        .clk                     (clk),
        .rst_n                   (top_rst_n),
        .scan_en                 (scan_en),
        .stop_id                 (stop_number),
        .in_valid                (ring_w_in_valid),
        .in_flit                 (ring_w_in_flit),
        .in_credit               (ring_w_in_credit),
        .out_valid               (ring_w_out_valid),
        .out_flit                (ring_w_out_flit),
        .out_credit              (ring_w_out_credit),
        .arrival_valid           (west_arrival_valid),
        .arrival_index           (west_arrival_index),
        .arrival_line            (west_arrival_line),
        .entry_line              (west_entry_line),
        .local_pending           (west_pending),
        .head_valid              (west_head_valid),
        .head_index              (west_head_index),
        .head_bank               (west_head_bank),
        .head_half               (west_head_half),
        .head_broadcast          (west_head_broadcast),
        .head_source             (west_head_source),
        .head_txn                (west_head_txn),
        .head_pop                (west_pop),
        .release_valid           (west_issue_valid),
        .release_index           (west_issue_index),
        .release_data            (west_data),
        .release_mask            (west_mask),
        .release_opcode          (west_opcode),
        .release_line            (west_line),
        .release_core            (west_core),
        .release_requester_local (west_requester_local)
    );

    // Track the acks of each direction
    wire [3:0]   bank_done_valid;
    wire [23:0]  bank_done_id;
    wire [1:0]   half_done_valid;
    wire [11:0]  half_done_id;

    wire         east_tracker_free;
    wire [4:0]   east_tracker_index;
    wire [31:0]  east_ready;
    wire [159:0] east_ack_source;
    wire [127:0] east_ack_txn;
    wire [495:0] east_precedence;
    wire [31:0]  east_take;

    wire         west_tracker_free;
    wire [4:0]   west_tracker_index;
    wire [31:0]  west_ready;
    wire [159:0] west_ack_source;
    wire [127:0] west_ack_txn;
    wire [495:0] west_precedence;
    wire [31:0]  west_take;

    ifr_tracker #(
        .DIRECTION (0)
    ) u_tracker_east (
        .clk               (clk),
        .rst_n             (top_rst_n),
        .reserve           (east_pop),
        .reserve_broadcast (east_head_broadcast),
        .reserve_source    (east_head_source),
        .reserve_txn       (east_head_txn),
        .free_any          (east_tracker_free),
        .free_index        (east_tracker_index),
        .bank_done_valid   (bank_done_valid),
        .bank_done_id      (bank_done_id),
        .half_done_valid   (half_done_valid),
        .half_done_id      (half_done_id),
        .ready             (east_ready),
        .entry_source      (east_ack_source),
        .entry_txn         (east_ack_txn),
        .precedence        (east_precedence),
        .take              (east_take)
    );

    ifr_tracker #(
        .DIRECTION (1)
    ) u_tracker_west (
        .clk               (clk),
        .rst_n             (top_rst_n),
        .reserve           (west_pop),
        .reserve_broadcast (west_head_broadcast),
        .reserve_source    (west_head_source),
        .reserve_txn       (west_head_txn),
        .free_any          (west_tracker_free),
        .free_index        (west_tracker_index),
        .bank_done_valid   (bank_done_valid),
        .bank_done_id      (bank_done_id),
        .half_done_valid   (half_done_valid),
        .half_done_id      (half_done_id),
        .ready             (west_ready),
        .entry_source      (west_ack_source),
        .entry_txn         (west_ack_txn),
        .precedence        (west_precedence),
        .take              (west_take)
    );

    // Order and issue the local flits
    wire [3:0] bank_credit;
    wire [1:0] half_credit;
    wire       dbg_req;
    wire [1:0] dbg_bank;
    wire [7:0] dbg_set;
    wire       dbg_way;
    wire [2:0] dbg_word;
    wire       dbg_grant;
    wire       dbg_issue_valid;
    wire [1:0] dbg_issue_bank;
    wire [7:0] dbg_issue_set;
    wire       dbg_issue_way;
    wire [2:0] dbg_issue_word;

    ifr_order u_order (
        .clk                (clk),
        .rst_n              (top_rst_n),
        .east_arrival_valid (east_arrival_valid),
        .east_arrival_index (east_arrival_index),
        .east_arrival_line  (east_arrival_line),
        .east_entry_line    (east_entry_line),
        .east_pending       (east_pending),
        .east_head_valid    (east_head_valid),
        .east_head_index    (east_head_index),
        .east_head_bank     (east_head_bank),
        .east_head_half     (east_head_half),
        .east_tracker_free  (east_tracker_free),
        .east_tracker_index (east_tracker_index),
        .east_pop           (east_pop),
        .west_arrival_valid (west_arrival_valid),
        .west_arrival_index (west_arrival_index),
        .west_arrival_line  (west_arrival_line),
        .west_entry_line    (west_entry_line),
        .west_pending       (west_pending),
        .west_head_valid    (west_head_valid),
        .west_head_index    (west_head_index),
        .west_head_bank     (west_head_bank),
        .west_head_half     (west_head_half),
        .west_tracker_free  (west_tracker_free),
        .west_tracker_index (west_tracker_index),
        .west_pop           (west_pop),
        .bank_credit        (bank_credit),
        .half_credit        (half_credit),
        .dbg_req            (dbg_req),
        .dbg_bank           (dbg_bank),
        .dbg_set            (dbg_set),
        .dbg_way            (dbg_way),
        .dbg_word           (dbg_word),
        .dbg_grant          (dbg_grant),
        .east_issue_valid   (east_issue_valid),
        .east_issue_index   (east_issue_index),
        .east_issue_bank    (east_issue_bank),
        .east_issue_half    (east_issue_half),
        .east_issue_entry   (east_issue_entry),
        .west_issue_valid   (west_issue_valid),
        .west_issue_index   (west_issue_index),
        .west_issue_bank    (west_issue_bank),
        .west_issue_half    (west_issue_half),
        .west_issue_entry   (west_issue_entry),
        .dbg_issue_valid    (dbg_issue_valid),
        .dbg_issue_bank     (dbg_issue_bank),
        .dbg_issue_set      (dbg_issue_set),
        .dbg_issue_way      (dbg_issue_way),
        .dbg_issue_word     (dbg_issue_word)
    );

    // Steer requests to the partitions
    wire [3:0]    bank_valid;
    wire [7:0]    bank_op;
    wire [31:0]   bank_set;
    wire [119:0]  bank_tag;
    wire [2047:0] bank_data;
    wire [255:0]  bank_mask;
    wire [23:0]   bank_id;
    wire [1:0]    half_valid;
    wire [3:0]    half_op;
    wire [15:0]   half_set;
    wire [61:0]   half_tag;
    wire [1:0]    half_local;
    wire [3:0]    half_core;
    wire [11:0]   half_id;

    ifr_xbar u_xbar (
        .clk                  (clk),
        .rst_n                (top_rst_n),
        .scan_en              (scan_en),
        .east_issue_valid     (east_issue_valid),
        .east_issue_bank      (east_issue_bank),
        .east_issue_half      (east_issue_half),
        .east_issue_entry     (east_issue_entry),
        .east_data            (east_data),
        .east_mask            (east_mask),
        .east_opcode          (east_opcode),
        .east_line            (east_line),
        .east_core            (east_core),
        .east_requester_local (east_requester_local),
        .west_issue_valid     (west_issue_valid),
        .west_issue_bank      (west_issue_bank),
        .west_issue_half      (west_issue_half),
        .west_issue_entry     (west_issue_entry),
        .west_data            (west_data),
        .west_mask            (west_mask),
        .west_opcode          (west_opcode),
        .west_line            (west_line),
        .west_core            (west_core),
        .west_requester_local (west_requester_local),
        .dbg_issue_valid      (dbg_issue_valid),
        .dbg_issue_bank       (dbg_issue_bank),
        .dbg_issue_set        (dbg_issue_set),
        .dbg_issue_way        (dbg_issue_way),
        .dbg_issue_word       (dbg_issue_word),
        .bank_valid           (bank_valid),
        .bank_op              (bank_op),
        .bank_set             (bank_set),
        .bank_tag             (bank_tag),
        .bank_data            (bank_data),
        .bank_mask            (bank_mask),
        .bank_id              (bank_id),
        .half_valid           (half_valid),
        .half_op              (half_op),
        .half_set             (half_set),
        .half_tag             (half_tag),
        .half_local           (half_local),
        .half_core            (half_core),
        .half_id              (half_id)
    );

    // Pass and merge the ack slots
    ifr_ack u_ack_east (
        .clk          (clk),
        .rst_n        (top_rst_n),
        .scan_en      (scan_en),
        .stop_id      (stop_number),
        .in_valid     (ack_e_in_valid),
        .in_slot      (ack_e_in_slot),
        .out_valid    (ack_e_out_valid),
        .out_slot     (ack_e_out_slot),
        .ready        (east_ready),
        .entry_source (east_ack_source),
        .entry_txn    (east_ack_txn),
        .precedence   (east_precedence),
        .take         (east_take)
    );

    ifr_ack u_ack_west (
        .clk          (clk),
        .rst_n        (top_rst_n),
        .scan_en      (scan_en),
        .stop_id      (stop_number),
        .in_valid     (ack_w_in_valid),
        .in_slot      (ack_w_in_slot),
        .out_valid    (ack_w_out_valid),
        .out_slot     (ack_w_out_slot),
        .ready        (west_ready),
        .entry_source (west_ack_source),
        .entry_txn    (west_ack_txn),
        .precedence   (west_precedence),
        .take         (west_take)
    );

    // Connect the register file
    wire [3:0]   core_enable;
    wire [3:0]   bank_count_ce;
    wire [3:0]   bank_count_ue;
    wire [3:0]   bank_count_tag;
    wire [1:0]   dir_count_ce;
    wire [1:0]   dir_count_ue;
    wire [3:0]   bank_inj_arm;
    wire [3:0]   bank_inj_done;
    wire         dir_inj_arm;
    wire         dir_inj_done;
    wire         inj_kind;
    wire         inj_double;
    wire [6:0]   inj_bit0;
    wire [6:0]   inj_bit1;
    wire [2:0]   inj_word;
    wire [3:0]   bank_dbg_valid;
    wire [255:0] bank_dbg_data;
    wire [11:0]  bank_dbg_status;

    ifr_csr u_csr (
        .pclk            (pclk),
        .prst_n          (prst_n),
        .clk             (clk),
        .rst_n           (top_rst_n),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .core_enable     (core_enable),
        .bank_count_ce   (bank_count_ce),
        .bank_count_ue   (bank_count_ue),
        .bank_count_tag  (bank_count_tag),
        .dir_count_ce    (dir_count_ce),
        .dir_count_ue    (dir_count_ue),
        .bank_inj_arm    (bank_inj_arm),
        .bank_inj_done   (bank_inj_done),
        .dir_inj_arm     (dir_inj_arm),
        .dir_inj_done    (dir_inj_done),
        .inj_kind        (inj_kind),
        .inj_double      (inj_double),
        .inj_bit0        (inj_bit0),
        .inj_bit1        (inj_bit1),
        .inj_word        (inj_word),
        .dbg_req         (dbg_req),
        .dbg_bank        (dbg_bank),
        .dbg_set         (dbg_set),
        .dbg_way         (dbg_way),
        .dbg_word        (dbg_word),
        .dbg_grant       (dbg_grant),
        .bank_dbg_valid  (bank_dbg_valid),
        .bank_dbg_data   (bank_dbg_data),
        .bank_dbg_status (bank_dbg_status)
    );

    // Connect the banks
    ifr_bank u_bank0 (
        .clk         (clk),
        .rst_n       (bank_rst_n[0]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[1:0]),
        .scan_out    (scan_out[1:0]),
        .in_valid    (bank_valid[0]),
        .in_op       (bank_op[1:0]),
        .in_set      (bank_set[7:0]),
        .in_tag      (bank_tag[29:0]),
        .in_data     (bank_data[511:0]),
        .in_mask     (bank_mask[63:0]),
        .in_id       (bank_id[5:0]),
        .in_credit   (bank_credit[0]),
        .done_valid  (bank_done_valid[0]),
        .done_id     (bank_done_id[5:0]),
        .dbg_valid   (bank_dbg_valid[0]),
        .dbg_data    (bank_dbg_data[63:0]),
        .dbg_status  (bank_dbg_status[2:0]),
        .count_ce    (bank_count_ce[0]),
        .count_ue    (bank_count_ue[0]),
        .count_tag   (bank_count_tag[0]),
        .inj_arm     (bank_inj_arm[0]),
        .inj_kind    (inj_kind),
        .inj_double  (inj_double),
        .inj_bit0    (inj_bit0),
        .inj_bit1    (inj_bit1),
        .inj_word    (inj_word),
        .inj_done    (bank_inj_done[0])
    );

    ifr_bank u_bank1 (
        .clk         (clk),
        .rst_n       (bank_rst_n[1]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:2]),
        .scan_out    (scan_out[3:2]),
        .in_valid    (bank_valid[1]),
        .in_op       (bank_op[3:2]),
        .in_set      (bank_set[15:8]),
        .in_tag      (bank_tag[59:30]),
        .in_data     (bank_data[1023:512]),
        .in_mask     (bank_mask[127:64]),
        .in_id       (bank_id[11:6]),
        .in_credit   (bank_credit[1]),
        .done_valid  (bank_done_valid[1]),
        .done_id     (bank_done_id[11:6]),
        .dbg_valid   (bank_dbg_valid[1]),
        .dbg_data    (bank_dbg_data[127:64]),
        .dbg_status  (bank_dbg_status[5:3]),
        .count_ce    (bank_count_ce[1]),
        .count_ue    (bank_count_ue[1]),
        .count_tag   (bank_count_tag[1]),
        .inj_arm     (bank_inj_arm[1]),
        .inj_kind    (inj_kind),
        .inj_double  (inj_double),
        .inj_bit0    (inj_bit0),
        .inj_bit1    (inj_bit1),
        .inj_word    (inj_word),
        .inj_done    (bank_inj_done[1])
    );

    ifr_bank u_bank2 (
        .clk         (clk),
        .rst_n       (bank_rst_n[2]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[5:4]),
        .scan_out    (scan_out[5:4]),
        .in_valid    (bank_valid[2]),
        .in_op       (bank_op[5:4]),
        .in_set      (bank_set[23:16]),
        .in_tag      (bank_tag[89:60]),
        .in_data     (bank_data[1535:1024]),
        .in_mask     (bank_mask[191:128]),
        .in_id       (bank_id[17:12]),
        .in_credit   (bank_credit[2]),
        .done_valid  (bank_done_valid[2]),
        .done_id     (bank_done_id[17:12]),
        .dbg_valid   (bank_dbg_valid[2]),
        .dbg_data    (bank_dbg_data[191:128]),
        .dbg_status  (bank_dbg_status[8:6]),
        .count_ce    (bank_count_ce[2]),
        .count_ue    (bank_count_ue[2]),
        .count_tag   (bank_count_tag[2]),
        .inj_arm     (bank_inj_arm[2]),
        .inj_kind    (inj_kind),
        .inj_double  (inj_double),
        .inj_bit0    (inj_bit0),
        .inj_bit1    (inj_bit1),
        .inj_word    (inj_word),
        .inj_done    (bank_inj_done[2])
    );

    ifr_bank u_bank3 (
        .clk         (clk),
        .rst_n       (bank_rst_n[3]),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:6]),
        .scan_out    (scan_out[7:6]),
        .in_valid    (bank_valid[3]),
        .in_op       (bank_op[7:6]),
        .in_set      (bank_set[31:24]),
        .in_tag      (bank_tag[119:90]),
        .in_data     (bank_data[2047:1536]),
        .in_mask     (bank_mask[255:192]),
        .in_id       (bank_id[23:18]),
        .in_credit   (bank_credit[3]),
        .done_valid  (bank_done_valid[3]),
        .done_id     (bank_done_id[23:18]),
        .dbg_valid   (bank_dbg_valid[3]),
        .dbg_data    (bank_dbg_data[255:192]),
        .dbg_status  (bank_dbg_status[11:9]),
        .count_ce    (bank_count_ce[3]),
        .count_ue    (bank_count_ue[3]),
        .count_tag   (bank_count_tag[3]),
        .inj_arm     (bank_inj_arm[3]),
        .inj_kind    (inj_kind),
        .inj_double  (inj_double),
        .inj_bit0    (inj_bit0),
        .inj_bit1    (inj_bit1),
        .inj_word    (inj_word),
        .inj_done    (bank_inj_done[3])
    );

    // Connect the directory
    wire [3:0]   core_valid;
    wire [191:0] core_payload;
    wire [3:0]   core_ready = {core3_ready, core2_ready, core1_ready, core0_ready};

    ifr_dir u_dir (
        .clk           (clk),
        .rst_n         (dir_rst_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[9:8]),
        .scan_out      (scan_out[9:8]),
        .h0_valid      (half_valid[0]),
        .h0_op         (half_op[1:0]),
        .h0_set        (half_set[7:0]),
        .h0_tag        (half_tag[30:0]),
        .h0_local      (half_local[0]),
        .h0_core       (half_core[1:0]),
        .h0_id         (half_id[5:0]),
        .h0_credit     (half_credit[0]),
        .h0_done_valid (half_done_valid[0]),
        .h0_done_id    (half_done_id[5:0]),
        .h1_valid      (half_valid[1]),
        .h1_op         (half_op[3:2]),
        .h1_set        (half_set[15:8]),
        .h1_tag        (half_tag[61:31]),
        .h1_local      (half_local[1]),
        .h1_core       (half_core[3:2]),
        .h1_id         (half_id[11:6]),
        .h1_credit     (half_credit[1]),
        .h1_done_valid (half_done_valid[1]),
        .h1_done_id    (half_done_id[11:6]),
        .core_valid    (core_valid),
        .core_payload  (core_payload),
        .core_ready    (core_ready),
        .core_enable   (core_enable),
        .count_ce      (dir_count_ce),
        .count_ue      (dir_count_ue),
        .inj_arm       (dir_inj_arm),
        .inj_double    (inj_double),
        .inj_bit0      (inj_bit0),
        .inj_bit1      (inj_bit1),
        .inj_done      (dir_inj_done)
    );

    // Drive the core ports
    assign core0_valid = core_valid[0];
    assign core1_valid = core_valid[1];
    assign core2_valid = core_valid[2];
    assign core3_valid = core_valid[3];
    assign core0_payload = core_payload[47:0];
    assign core1_payload = core_payload[95:48];
    assign core2_payload = core_payload[143:96];
    assign core3_payload = core_payload[191:144];

    // Tie off the top's own chains
    // The chains of the top's flops are stitched after synthesis, so their
    // outputs are tied low here.
    assign scan_out[12:10] = 3'd0;

endmodule
