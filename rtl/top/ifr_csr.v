// Register file

module ifr_csr (
    input  wire         pclk,
    input  wire         prst_n,
    input  wire         clk,
    input  wire         rst_n,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    output wire [3:0]   core_enable,
    input  wire [3:0]   bank_count_ce,
    input  wire [3:0]   bank_count_ue,
    input  wire [3:0]   bank_count_tag,
    input  wire [1:0]   dir_count_ce,
    input  wire [1:0]   dir_count_ue,

    output wire [3:0]   bank_inj_arm,
    input  wire [3:0]   bank_inj_done,
    output wire         dir_inj_arm,
    input  wire         dir_inj_done,
    output wire         inj_kind,
    output wire         inj_double,
    output wire [6:0]   inj_bit0,
    output wire [6:0]   inj_bit1,
    output wire [2:0]   inj_word,

    output wire         dbg_req,
    output wire [1:0]   dbg_bank,
    output wire [7:0]   dbg_set,
    output wire         dbg_way,
    output wire [2:0]   dbg_word,
    input  wire         dbg_grant,
    input  wire [3:0]   bank_dbg_valid,
    input  wire [255:0] bank_dbg_data,
    input  wire [11:0]  bank_dbg_status
);

    // Declare the crossing signals
    wire [4:0]  ctrl;
    wire        read_request;
    wire [5:0]  read_address;
    wire [13:0] dbg_address;
    wire        inj_request;
    wire [2:0]  inj_unit_field;
    wire        inj_kind_field;
    wire        inj_double_field;
    wire [6:0]  inj_bit0_field;
    wire [6:0]  inj_bit1_field;
    wire [2:0]  inj_word_field;
    wire        read_ack;
    wire [31:0] read_data;
    wire        inj_answer;
    wire        clk_in_reset;

    // Connect the pclk side
    ifr_csr_apb u_apb (
        .pclk         (pclk),
        .prst_n       (prst_n),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .ctrl         (ctrl),
        .read_request (read_request),
        .read_address (read_address),
        .dbg_address  (dbg_address),
        .inj_request  (inj_request),
        .inj_unit     (inj_unit_field),
        .inj_kind     (inj_kind_field),
        .inj_double   (inj_double_field),
        .inj_bit0     (inj_bit0_field),
        .inj_bit1     (inj_bit1_field),
        .inj_word     (inj_word_field),
        .read_ack     (read_ack),
        .read_data    (read_data),
        .inj_answer   (inj_answer),
        .clk_in_reset (clk_in_reset)
    );

    // Connect the clk side
    ifr_csr_core u_core (
        .clk              (clk),
        .rst_n            (rst_n),
        .ctrl             (ctrl),
        .read_request     (read_request),
        .read_address     (read_address),
        .dbg_address      (dbg_address),
        .inj_request      (inj_request),
        .inj_unit_field   (inj_unit_field),
        .inj_kind_field   (inj_kind_field),
        .inj_double_field (inj_double_field),
        .inj_bit0_field   (inj_bit0_field),
        .inj_bit1_field   (inj_bit1_field),
        .inj_word_field   (inj_word_field),
        .read_ack         (read_ack),
        .read_data        (read_data),
        .inj_answer       (inj_answer),
        .clk_in_reset     (clk_in_reset),
        .core_enable      (core_enable),
        .bank_count_ce    (bank_count_ce),
        .bank_count_ue    (bank_count_ue),
        .bank_count_tag   (bank_count_tag),
        .dir_count_ce     (dir_count_ce),
        .dir_count_ue     (dir_count_ue),
        .bank_inj_arm     (bank_inj_arm),
        .bank_inj_done    (bank_inj_done),
        .dir_inj_arm      (dir_inj_arm),
        .dir_inj_done     (dir_inj_done),
        .inj_kind         (inj_kind),
        .inj_double       (inj_double),
        .inj_bit0         (inj_bit0),
        .inj_bit1         (inj_bit1),
        .inj_word         (inj_word),
        .dbg_req          (dbg_req),
        .dbg_bank         (dbg_bank),
        .dbg_set          (dbg_set),
        .dbg_way          (dbg_way),
        .dbg_word         (dbg_word),
        .dbg_grant        (dbg_grant),
        .bank_dbg_valid   (bank_dbg_valid),
        .bank_dbg_data    (bank_dbg_data),
        .bank_dbg_status  (bank_dbg_status)
    );

endmodule
