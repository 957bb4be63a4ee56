// Register file and reset unit bench

`timescale 1ps/1ps

module csr_tb;

    // Register offsets
    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] CTRL = 12'h004;
    localparam logic [11:0] STATUS = 12'h008;
    localparam logic [11:0] INJ_CTRL = 12'h00C;
    localparam logic [11:0] INJ_BITS = 12'h010;
    localparam logic [11:0] DBG_ADDR = 12'h014;
    localparam logic [11:0] DBG_LO = 12'h018;
    localparam logic [11:0] DBG_HI = 12'h01C;
    localparam logic [11:0] DBG_STATUS = 12'h020;
    localparam logic [11:0] DIR_CE = 12'h080;
    localparam logic [11:0] DIR_UE = 12'h084;

    // Gaps in the map, misaligned addresses and addresses above 0x0FF
    localparam logic [11:0] UNMAPPED [16] = '{12'h024, 12'h028, 12'h03C, 12'h04C, 12'h05C, 12'h06C, 12'h07C,
                                              12'h088, 12'h090, 12'h0FC, 12'h100, 12'h204, 12'h801, 12'h002,
                                              12'h041, 12'hFFC};

    localparam longint CLK_PS = 666;
    localparam longint PCLK_PS = 10000;

    // Clocks
    logic clk = 1'b0;
    logic pclk = 1'b0;

    always #(CLK_PS / 2) clk = ~clk;

    // Start pclk at a random offset. Its edges then drift against clk, and each seed meets other phases.
    initial begin
        #($urandom_range(1, 32'(PCLK_PS - 1)));
        forever #(PCLK_PS / 2) pclk = ~pclk;
    end

    // Pins and partition side
    logic         rst_n = 1'b0;
    logic         preset_n = 1'b0;
    logic         test_mode = 1'b0;
    wire          clk_rst_n_sync;
    wire          top_rst_n;
    wire  [3:0]   bank_rst_n;
    wire          dir_rst_n;
    wire          prst_n;

    logic         psel = 1'b0;
    logic         penable = 1'b0;
    logic         pwrite = 1'b0;
    logic [11:0]  paddr = 12'd0;
    logic [31:0]  pwdata = 32'd0;
    wire  [31:0]  prdata;
    wire          pready;
    wire          pslverr;

    wire  [3:0]   core_enable;
    logic [3:0]   bank_count_ce = 4'd0;
    logic [3:0]   bank_count_ue = 4'd0;
    logic [3:0]   bank_count_tag = 4'd0;
    logic [1:0]   dir_count_ce = 2'd0;
    logic [1:0]   dir_count_ue = 2'd0;

    wire  [3:0]   bank_inj_arm;
    logic [3:0]   bank_inj_done = 4'd0;
    wire          dir_inj_arm;
    logic         dir_inj_done = 1'b0;
    wire          inj_kind;
    wire          inj_double;
    wire  [6:0]   inj_bit0;
    wire  [6:0]   inj_bit1;
    wire  [2:0]   inj_word;

    wire          dbg_req;
    wire  [1:0]   dbg_bank;
    wire  [7:0]   dbg_set;
    wire          dbg_way;
    wire  [2:0]   dbg_word;
    logic         dbg_grant = 1'b0;
    logic [3:0]   bank_dbg_valid = 4'd0;
    logic [255:0] bank_dbg_data = 256'd0;
    logic [11:0]  bank_dbg_status = 12'd0;

    // Design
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

    ifr_csr u_csr (
        .pclk            (pclk),
        .prst_n          (prst_n),
        .clk             (clk),
        .rst_n           (top_rst_n),
        .apb_psel        (psel),
        .apb_penable     (penable),
        .apb_pwrite      (pwrite),
        .apb_paddr       (paddr),
        .apb_pwdata      (pwdata),
        .apb_prdata      (prdata),
        .apb_pready      (pready),
        .apb_pslverr     (pslverr),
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

    // Failure reporting
    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("[csr_tb] %0t ps FAIL %s", $time, message);
    endtask

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            fail(message);
        end
    endtask

    task automatic step(input string name);
        $display("[csr_tb] %0t ps %s", $time, name);
    endtask

    // Stop a hung run
    initial begin
        #(1_000_000_000);
        fail("watchdog expired");
        $fatal(1, "[csr_tb] BENCH FAIL");
    end

    // APB master
    // Each access starts right after a pclk edge. Its first cycle is the setup phase, and it returns right after
    // the edge that completes it, so that a following call makes a back-to-back transfer. Pins change 1 ps after
    // the edge, because the simulator may otherwise show a change made at the edge to the design at that edge.
    logic [31:0] read_value;
    bit          read_error;
    int          read_waits;

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
        #1;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        read_waits = 0;
        forever begin
            @(negedge pclk);
            if (pready) begin
                break;
            end
            read_waits++;
            if (read_waits > 3000) begin
                fail($sformatf("transfer at 0x%03x never completed", address));
                break;
            end
        end
        read_value = prdata;
        read_error = pslverr;
        @(posedge pclk);
        #1;
        psel = 1'b0;
        penable = 1'b0;
    endtask

    task automatic apb_read(input logic [11:0] address);
        apb_access(1'b0, address, 32'd0);
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        apb_access(1'b1, address, data);
        check(!read_error, $sformatf("write at 0x%03x replied with PSLVERR", address));
        check(read_waits == 0, $sformatf("write at 0x%03x took %0d wait states", address, read_waits));
    endtask

    task automatic expect_read(input string name, input logic [11:0] address, input logic [31:0] expected);
        apb_read(address);
        check(!read_error, $sformatf("%s read replied with PSLVERR", name));
        check(read_value === expected, $sformatf("%s read 0x%08x, expected 0x%08x", name, read_value, expected));
    endtask

    task automatic expect_error(input string name, input logic [11:0] address);
        apb_read(address);
        check(read_error, $sformatf("%s read replied without PSLVERR", name));
        check(read_value === 32'd0, $sformatf("%s read 0x%08x with PSLVERR, expected 0", name, read_value));
        check(read_waits == 0, $sformatf("%s read took %0d wait states before its error", name, read_waits));
    endtask

    task automatic idle_pclk(input int cycles);
        repeat (cycles) @(posedge pclk);
    endtask

    task automatic idle_clk(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // Wait until the clk side accepts reads again
    task automatic wait_clk_ready();
        int polls;
        polls = 0;
        forever begin
            apb_read(STATUS);
            if (read_value[0] == 1'b0) begin
                break;
            end
            polls++;
            if (polls > 200) begin
                fail("STATUS[0] never cleared");
                break;
            end
        end
    endtask

    // Wait until the arm bit clears by itself
    task automatic wait_inj_clear(input string name);
        int polls;
        polls = 0;
        forever begin
            apb_read(INJ_CTRL);
            if (read_value[0] == 1'b0) begin
                break;
            end
            polls++;
            if (polls > 100) begin
                fail($sformatf("INJ_CTRL[0] never cleared for %s", name));
                break;
            end
        end
    endtask

    // Check for unknown control outputs
    // Power-up holds both reset pins low, so every control output is known a few cycles after time 0.
    always @(negedge clk) begin
        if (($time > 20 * CLK_PS) &&
            $isunknown({top_rst_n, bank_rst_n, dir_rst_n, core_enable, bank_inj_arm, dir_inj_arm, dbg_req})) begin
            fail("unknown clk side control output");
        end
    end

    always @(negedge pclk) begin
        if (($time > 6 * PCLK_PS) && $isunknown({prst_n, pready, pslverr, prdata})) begin
            fail("unknown APB output");
        end
    end

    // Check that crossing data holds still
    // Data that crosses the clock domains is taken on the far side only behind a synchronized level. It may
    // change on the edge that raises that level, but never on an edge where the level was already high, the
    // falling edge included, since the far side sees the level late. A pclk reset drops the level and clears
    // the data on one edge, which the clk side cannot take because it copies the data only as the level rises.
    logic        read_ack_previous = 1'b0;
    logic [31:0] read_data_previous;
    logic        read_request_previous = 1'b0;
    logic [19:0] read_fields_previous;
    logic        inj_request_previous = 1'b0;
    logic [21:0] inj_fields_previous;

    always @(negedge clk) begin
        if (read_ack_previous && (u_csr.read_data !== read_data_previous)) begin
            fail("clk read data changed while its acknowledge was high");
        end
        read_ack_previous = u_csr.read_ack;
        read_data_previous = u_csr.read_data;
    end

    always @(negedge pclk) begin
        logic [19:0] read_fields;
        logic [21:0] inj_fields;
        read_fields = {u_csr.read_address, u_csr.dbg_address};
        inj_fields = {u_csr.inj_unit_field, u_csr.inj_kind_field, u_csr.inj_double_field, u_csr.inj_bit0_field,
                      u_csr.inj_bit1_field, u_csr.inj_word_field};
        if (prst_n && read_request_previous && (read_fields !== read_fields_previous)) begin
            fail("read address changed while the read request was high");
        end
        if (prst_n && inj_request_previous && (inj_fields !== inj_fields_previous)) begin
            fail("injection fields changed while the arm request was high");
        end
        read_request_previous = u_csr.read_request;
        read_fields_previous = read_fields;
        inj_request_previous = u_csr.inj_request;
        inj_fields_previous = inj_fields;
    end

    // Check the APB response rules
    always @(negedge pclk) begin
        if (!prst_n && pready) begin
            fail("PREADY high while the pclk domain is in reset");
        end
        if (pready && !(psel && penable)) begin
            fail("PREADY high outside an access phase");
        end
        if (pslverr && !pready) begin
            fail("PSLVERR high without PREADY");
        end
        if ((prdata !== 32'd0) && !(pready && !pwrite)) begin
            fail("PRDATA not zero outside a read completion");
        end
    end

    // Error event driver and counter model
    // Counters 0 to 3 are BANKb_CE, 4 to 7 BANKb_UE, 8 to 11 BANKb_TAG, 12 DIR_CE and 13 DIR_UE. Event bits
    // follow the same order, with two bits each for the directory.
    int   pulse_left [16];
    bit   traffic_on = 1'b0;
    int   expected_count [14];
    int   events_driven = 0;

    function automatic logic [11:0] counter_address(input int index);
        if (index < 12) begin
            counter_address = 12'h040 + 12'(16 * (index % 4) + 4 * (index / 4));
        end else begin
            counter_address = 12'h080 + 12'(4 * (index - 12));
        end
    endfunction

    function automatic logic [11:0] bank_ce_address(input int bank);
        bank_ce_address = 12'h040 + 12'(16 * bank);
    endfunction

    function automatic int saturate(input int value);
        saturate = (value > 65535) ? 65535 : value;
    endfunction

    always @(negedge clk) begin
        logic [15:0] bits;
        bits = 16'd0;
        for (int i = 0; i < 16; i++) begin
            if (pulse_left[i] > 0) begin
                bits[i] = 1'b1;
                pulse_left[i]--;
            end else if (traffic_on && ($urandom_range(0, 5) == 0)) begin
                bits[i] = 1'b1;
            end
        end
        {dir_count_ue, dir_count_ce, bank_count_tag, bank_count_ue, bank_count_ce} = bits;
        events_driven += $countones(bits);

        // The enable and the reset only change on a rising edge, so their values now are the ones that the
        // next edge samples.
        if (!top_rst_n) begin
            for (int c = 0; c < 14; c++) begin
                expected_count[c] = 0;
            end
        end else if (u_csr.u_core.count_enable) begin
            for (int c = 0; c < 12; c++) begin
                expected_count[c] = saturate(expected_count[c] + int'(bits[c]));
            end
            expected_count[12] = saturate(expected_count[12] + int'(bits[12]) + int'(bits[13]));
            expected_count[13] = saturate(expected_count[13] + int'(bits[14]) + int'(bits[15]));
        end
    end

    task automatic pulse_events(input int index, input int count);
        pulse_left[index] = count;
        wait (pulse_left[index] == 0);
        @(posedge clk);
    endtask

    task automatic check_counters(input string when);
        for (int c = 0; c < 14; c++) begin
            expect_read($sformatf("counter %0d %s", c, when), counter_address(c), 32'(expected_count[c]));
        end
    endtask

    // Injection unit model
    // Units 0 to 3 are the banks and 4 the directory. Each armed unit answers with a one-cycle done pulse after
    // a random delay unless auto_done is off, and done_force adds single pulses for any unit.
    bit         auto_done = 1'b1;
    logic [4:0] done_force = 5'd0;
    logic [4:0] arm_previous = 5'd0;
    logic [4:0] done_previous = 5'd0;
    logic [4:0] done_sent = 5'd0;
    int         done_wait [5];
    int         arm_rises [5];
    logic [18:0] fields_previous;
    logic [18:0] fields_at_arm [5];

    always @(negedge clk) begin
        logic [4:0]  arms;
        logic [4:0]  done;
        logic [18:0] fields;
        arms = {dir_inj_arm, bank_inj_arm};
        fields = {inj_kind, inj_double, inj_word, inj_bit1, inj_bit0};
        done = 5'd0;

        if (top_rst_n && ($countones(arms) > 1)) begin
            fail($sformatf("several units armed at once (%05b)", arms));
        end
        if ((|arms) && (|arm_previous) && (fields !== fields_previous)) begin
            fail("injection fields changed while armed");
        end

        for (int u = 0; u < 5; u++) begin
            if (arm_previous[u] && done_previous[u] && arms[u]) begin
                fail($sformatf("unit %0d still armed the cycle after its done", u));
            end
            if (arms[u] && !arm_previous[u]) begin
                arm_rises[u]++;
                fields_at_arm[u] = fields;
                done_wait[u] = ($urandom_range(0, 3) == 0) ? $urandom_range(100, 200) : $urandom_range(1, 12);
            end
            if (!arms[u]) begin
                done_sent[u] = 1'b0;
            end else if (auto_done && !done_sent[u]) begin
                if (done_wait[u] == 0) begin
                    done[u] = 1'b1;
                    done_sent[u] = 1'b1;
                end else begin
                    done_wait[u]--;
                end
            end
        end

        done = done | done_force;
        done_force = 5'd0;
        {dir_inj_done, bank_inj_done} = done;
        arm_previous = arms;
        done_previous = done;
        fields_previous = fields;
    end

    // Crossbar and bank model for debug reads
    // The model grants after a random delay and returns the word a fixed number of cycles later. One cycle
    // earlier another bank shows a result of its own, which the register file must ignore.
    bit          grant_block = 1'b0;
    int          bank_delay = 6;
    int          grant_countdown = 0;
    int          grants_seen = 0;
    bit          result_pending = 1'b0;
    int          result_countdown = 0;
    logic [1:0]  result_bank;
    logic [7:0]  result_set;
    logic        result_way;
    logic [2:0]  result_word;
    logic [31:0] data_salt = 32'h5A5A_0F0F;

    function automatic logic [63:0] model_data(input logic [1:0] bank, input logic [7:0] set, input logic way,
                                               input logic [2:0] word);
        model_data = {data_salt ^ {bank, way, word, set, 18'h2A5A5}, ~data_salt ^ {set, word, way, bank, 18'h1C3C3}};
    endfunction

    function automatic logic [2:0] model_status(input logic [1:0] bank, input logic [7:0] set, input logic way,
                                                input logic [2:0] word);
        model_status = {set[1] ^ word[0], way ^ bank[0], set[0] ^ data_salt[0]};
    endfunction

    always @(posedge clk) begin
        logic [255:0] noise;
        for (int w = 0; w < 8; w++) begin
            noise[32*w +: 32] = $urandom;
        end
        dbg_grant <= 1'b0;
        bank_dbg_valid <= 4'd0;
        bank_dbg_data <= noise;
        bank_dbg_status <= 12'($urandom);

        if (dbg_req && !dbg_grant && !grant_block) begin
            if (grant_countdown == 0) begin
                dbg_grant <= 1'b1;
                grants_seen++;
                result_pending <= 1'b1;
                result_countdown <= bank_delay;
                result_bank <= dbg_bank;
                result_set <= dbg_set;
                result_way <= dbg_way;
                result_word <= dbg_word;
                grant_countdown <= $urandom_range(0, 4);
            end else begin
                grant_countdown <= grant_countdown - 1;
            end
        end

        if (!bank_rst_n[0]) begin
            result_pending <= 1'b0;
        end else if (result_pending) begin
            if (result_countdown == 1) begin
                bank_dbg_valid[result_bank + 2'd1] <= 1'b1;
            end
            if (result_countdown == 0) begin
                bank_dbg_valid[result_bank] <= 1'b1;
                bank_dbg_data[64*result_bank +: 64] <= model_data(result_bank, result_set, result_way, result_word);
                bank_dbg_status[3*result_bank +: 3] <= model_status(result_bank, result_set, result_way, result_word);
                result_pending <= 1'b0;
            end else begin
                result_countdown <= result_countdown - 1;
            end
        end
    end

    // Check the debug request rules
    logic        dbg_req_previous = 1'b0;
    logic        dbg_grant_previous = 1'b0;
    logic [13:0] dbg_fields_previous;

    always @(negedge clk) begin
        logic [13:0] fields;
        fields = {dbg_bank, dbg_word, dbg_way, dbg_set};
        if (top_rst_n && dbg_req_previous) begin
            if (!dbg_grant_previous && !dbg_req) begin
                fail("dbg_req dropped before its grant");
            end
            if (!dbg_grant_previous && (fields !== dbg_fields_previous)) begin
                fail("debug address changed while dbg_req was high");
            end
            if (dbg_grant_previous && dbg_req) begin
                fail("dbg_req still high the cycle after its grant");
            end
        end
        dbg_req_previous = dbg_req;
        dbg_grant_previous = dbg_grant;
        dbg_fields_previous = fields;
    end

    task automatic expect_debug(input logic [13:0] address);
        logic [1:0] bank;
        logic [7:0] set;
        logic       way;
        logic [2:0] word;
        logic [63:0] data;
        {bank, word, way, set} = address;
        data = model_data(bank, set, way, word);
        apb_write(DBG_ADDR, {18'd0, address});
        expect_read($sformatf("DBG_LO at 0x%04x", address), DBG_LO, data[31:0]);
        check(read_waits > 0, "DBG_LO replied without wait states");
        expect_read($sformatf("DBG_HI at 0x%04x", address), DBG_HI, data[63:32]);
        expect_read($sformatf("DBG_STATUS at 0x%04x", address), DBG_STATUS,
                    {29'd0, model_status(bank, set, way, word)});
    endtask

    // Reset unit timing
    // A pin released just after edge 0 reaches the synchronizer output after edge 2, the top reset after edge
    // 3 and every partition after edge 5.
    task automatic check_clk_reset_edges(input bit level);
        @(posedge clk);
        #1;
        rst_n = level;
        for (int edge_number = 1; edge_number <= 7; edge_number++) begin
            @(posedge clk);
            @(negedge clk);
            check(clk_rst_n_sync == ((edge_number >= 2) ? level : !level),
                  $sformatf("synchronized reset wrong after edge %0d", edge_number));
            check(top_rst_n == ((edge_number >= 3) ? level : !level),
                  $sformatf("top reset wrong after edge %0d", edge_number));
            check(bank_rst_n == ((edge_number >= 5) ? {4{level}} : {4{!level}}),
                  $sformatf("bank resets wrong after edge %0d", edge_number));
            check(dir_rst_n == ((edge_number >= 5) ? level : !level),
                  $sformatf("directory reset wrong after edge %0d", edge_number));
        end
    endtask

    task automatic check_pclk_reset_edges(input bit level);
        @(posedge pclk);
        #1;
        preset_n = level;
        for (int edge_number = 1; edge_number <= 4; edge_number++) begin
            @(posedge pclk);
            @(negedge pclk);
            check(prst_n == ((edge_number >= 2) ? level : !level),
                  $sformatf("pclk reset wrong after edge %0d", edge_number));
        end
    endtask

    // Arm an injection and wait for it to clear
    task automatic run_injection(input int unit, input bit kind, input bit double_bit, input logic [6:0] bit0,
                                 input logic [6:0] bit1, input logic [2:0] word);
        int rises_at_start [5];
        logic [18:0] fields;
        fields = {kind, double_bit, word, bit1, bit0};
        for (int u = 0; u < 5; u++) begin
            rises_at_start[u] = arm_rises[u];
        end

        apb_write(INJ_BITS, {13'd0, word, 1'b0, bit1, 1'b0, bit0});
        apb_write(INJ_CTRL, {26'd0, double_bit, kind, 3'(unit), 1'b1});
        wait_inj_clear($sformatf("unit %0d", unit));
        check(read_value[5:1] == {double_bit, kind, 3'(unit)},
              $sformatf("INJ_CTRL fields for unit %0d read 0x%02x", unit, read_value[5:1]));

        for (int u = 0; u < 5; u++) begin
            check(arm_rises[u] == rises_at_start[u] + ((u == unit) ? 1 : 0),
                  $sformatf("unit %0d armed %0d times for an injection into unit %0d", u,
                            arm_rises[u] - rises_at_start[u], unit));
        end
        if (unit < 5) begin
            check(fields_at_arm[unit] === fields,
                  $sformatf("unit %0d armed with fields 0x%05x, expected 0x%05x", unit, fields_at_arm[unit], fields));
        end
    endtask

    // Wait for one unit's arm
    task automatic wait_armed(input int unit);
        int cycles;
        cycles = 0;
        while (!(unit < 4 ? bank_inj_arm[unit] : dir_inj_arm)) begin
            @(posedge clk);
            cycles++;
            if (cycles > 200) begin
                fail($sformatf("unit %0d never armed", unit));
                break;
            end
        end
    endtask

    // Record the top reset release
    time top_release_time = 0;

    always @(posedge top_rst_n) begin
        top_release_time = $time;
    end

    // Tests
    int          rises_before;
    bit          background_done;
    logic [31:0] background_value;
    bit          background_error;

    initial begin
        for (int i = 0; i < 16; i++) begin
            pulse_left[i] = 0;
        end
        for (int u = 0; u < 5; u++) begin
            arm_rises[u] = 0;
            done_wait[u] = 0;
        end

        // Reset release timing
        step("reset unit: release and assertion timing");
        idle_clk(8);
        check(!top_rst_n && (bank_rst_n == 4'd0) && !dir_rst_n, "resets not asserted at power-up");
        check_pclk_reset_edges(1'b1);
        check_clk_reset_edges(1'b1);
        idle_clk(4);
        check_clk_reset_edges(1'b0);
        idle_clk(4);
        check_clk_reset_edges(1'b1);

        // Reset values
        step("registers: reset values and the reset hold");
        @(posedge pclk);
        expect_read("STATUS just after reset", STATUS, 32'h0000_0001);
        // The clk side holds STATUS[0] for 128 cycles. Two pclk edges of synchronizer and one of reply come on
        // top, and back-to-back polls add up to two more.
        wait_clk_ready();
        check(($time - top_release_time > 128 * CLK_PS + 2 * PCLK_PS - CLK_PS) &&
              ($time - top_release_time < 128 * CLK_PS + 6 * PCLK_PS),
              $sformatf("STATUS[0] seen clear %0d ps after the top reset ended", $time - top_release_time));
        expect_read("ID", ID, 32'h4946_5201);
        expect_read("CTRL", CTRL, 32'h0000_001F);
        expect_read("STATUS", STATUS, 32'h0000_0000);
        check(read_waits == 0, "STATUS replied with wait states");
        expect_read("INJ_CTRL", INJ_CTRL, 32'h0000_0000);
        expect_read("INJ_BITS", INJ_BITS, 32'h0000_0000);
        expect_read("DBG_ADDR", DBG_ADDR, 32'h0000_0000);
        check(core_enable == 4'hF, "core enables not set after reset");
        check_counters("after reset");

        // Field widths
        step("registers: writable fields and read-only registers");
        apb_write(CTRL, 32'hFFFF_FFE0);
        expect_read("CTRL with only reserved bits written", CTRL, 32'h0000_0000);
        apb_write(CTRL, 32'hFFFF_FFFF);
        expect_read("CTRL", CTRL, 32'h0000_001F);
        apb_write(INJ_BITS, 32'hFFFF_FFFF);
        expect_read("INJ_BITS", INJ_BITS, 32'h0007_7F7F);
        apb_write(INJ_BITS, 32'h0000_0000);
        apb_write(DBG_ADDR, 32'hFFFF_FFFF);
        expect_read("DBG_ADDR", DBG_ADDR, 32'h0000_3FFF);
        apb_write(INJ_CTRL, 32'hFFFF_FFFE);
        expect_read("INJ_CTRL without the arm bit", INJ_CTRL, 32'h0000_003E);
        apb_write(INJ_CTRL, 32'h0000_0000);
        apb_write(DBG_ADDR, 32'h0000_2A55);
        expect_read("DBG_ADDR", DBG_ADDR, 32'h0000_2A55);
        apb_write(ID, 32'h1234_5678);
        apb_write(STATUS, 32'hFFFF_FFFF);
        apb_write(DBG_LO, 32'hFFFF_FFFF);
        apb_write(DBG_HI, 32'hFFFF_FFFF);
        apb_write(DBG_STATUS, 32'hFFFF_FFFF);
        for (int c = 0; c < 14; c++) begin
            apb_write(counter_address(c), 32'hFFFF_FFFF);
        end
        expect_read("ID after a write", ID, 32'h4946_5201);
        expect_read("STATUS after a write", STATUS, 32'h0000_0000);
        check_counters("after writes");
        check(arm_rises[0] + arm_rises[1] + arm_rises[2] + arm_rises[3] + arm_rises[4] == 0,
              "a write to a read-only register armed an injection");

        // Unmapped addresses
        step("registers: unmapped addresses");
        foreach (UNMAPPED[i]) begin
            expect_error($sformatf("unmapped 0x%03x", UNMAPPED[i]), UNMAPPED[i]);
            apb_access(1'b1, UNMAPPED[i], 32'hFFFF_FFFF);
            check(read_error && (read_waits == 0), $sformatf("write to unmapped 0x%03x not refused at once",
                                                               UNMAPPED[i]));
        end
        expect_read("CTRL after unmapped writes", CTRL, 32'h0000_001F);
        expect_read("DBG_ADDR after unmapped writes", DBG_ADDR, 32'h0000_2A55);

        // Back-to-back transfers
        step("registers: back-to-back transfers");
        apb_write(CTRL, 32'h0000_0015);
        apb_read(CTRL);
        check(read_value == 32'h0000_0015, "back-to-back read after a write");
        apb_read(bank_ce_address(2));
        check(!read_error && (read_waits > 0), "counter read without wait states");
        apb_read(ID);
        check(read_value == 32'h4946_5201 && (read_waits == 0), "back-to-back ID read after a clk read");
        apb_write(CTRL, 32'h0000_001F);

        // Core enables
        step("core enables follow CTRL[3:0]");
        for (int pattern = 0; pattern < 16; pattern++) begin
            apb_write(CTRL, 32'h10 | pattern);
            idle_clk(4);
            check(core_enable == 4'(pattern), $sformatf("core_enable %04b for CTRL 0x%02x", core_enable,
                                                       32'h10 | pattern));
        end

        // Error counters
        step("counters: one count for each event");
        for (int i = 0; i < 16; i++) begin
            pulse_events(i, i + 1);
        end
        check_counters("after single events");
        check(expected_count[12] == 13 + 14, "model lost directory events");

        step("counters: both directory halves in one cycle");
        pulse_left[12] = 5;
        pulse_left[13] = 5;
        pulse_left[14] = 3;
        pulse_left[15] = 3;
        wait ((pulse_left[12] == 0) && (pulse_left[15] == 0));
        @(posedge clk);
        check_counters("after double directory events");

        step("counters: CTRL[4] stops counting");
        apb_write(CTRL, 32'h0000_000F);
        idle_clk(6);
        for (int i = 0; i < 16; i++) begin
            pulse_events(i, 3);
        end
        check_counters("while counting is off");
        apb_write(CTRL, 32'h0000_001F);
        idle_clk(6);
        for (int i = 0; i < 16; i++) begin
            pulse_events(i, 2);
        end
        check_counters("after counting is back on");

        step("counters: reads while errors arrive");
        traffic_on = 1'b1;
        for (int round = 0; round < 3; round++) begin
            for (int c = 0; c < 14; c++) begin
                int count_before;
                count_before = expected_count[c];
                apb_read(counter_address(c));
                check(!read_error && (int'(read_value) >= count_before - 4) && (int'(read_value) <= expected_count[c]),
                      $sformatf("counter %0d read %0d while the model went from %0d to %0d", c, read_value, count_before,
                                expected_count[c]));
            end
        end
        traffic_on = 1'b0;
        idle_clk(4);
        check_counters("after reads under traffic");

        step("counters: saturation");
        pulse_events(6, 65540);
        expect_read("BANK2_UE at saturation", counter_address(6), 32'h0000_FFFF);
        begin
            int to_go;
            to_go = 65534 - expected_count[12];
            pulse_left[12] = to_go / 2;
            pulse_left[13] = to_go / 2;
            wait ((pulse_left[12] == 0) && (pulse_left[13] == 0));
            @(posedge clk);
            pulse_events(12, to_go % 2);
        end
        expect_read("DIR_CE one below saturation", DIR_CE, 32'h0000_FFFE);
        pulse_left[12] = 1;
        pulse_left[13] = 1;
        wait ((pulse_left[12] == 0) && (pulse_left[13] == 0));
        idle_clk(2);
        expect_read("DIR_CE after two more", DIR_CE, 32'h0000_FFFF);
        pulse_events(13, 4);
        expect_read("DIR_CE held at saturation", DIR_CE, 32'h0000_FFFF);
        check_counters("after saturation");

        // Injection
        step("injection: every unit, kind and bit field");
        run_injection(0, 1'b0, 1'b0, 7'd5, 7'd9, 3'd3);
        run_injection(1, 1'b1, 1'b1, 7'd30, 7'd1, 3'd0);
        run_injection(2, 1'b0, 1'b1, 7'd71, 7'd64, 3'd7);
        run_injection(3, 1'b1, 1'b0, 7'd0, 7'd127, 3'd5);
        run_injection(4, 1'b0, 1'b1, 7'd42, 7'd31, 3'd2);
        for (int trial = 0; trial < 10; trial++) begin
            run_injection($urandom_range(0, 4), 1'($urandom), 1'($urandom), 7'($urandom), 7'($urandom),
                          3'($urandom));
        end

        step("injection: unit numbers that name no unit clear at once");
        run_injection(5, 1'b0, 1'b0, 7'd1, 7'd2, 3'd1);
        run_injection(6, 1'b1, 1'b1, 7'd3, 7'd4, 3'd2);
        run_injection(7, 1'b0, 1'b1, 7'd5, 7'd6, 3'd3);

        step("injection: writes and foreign done pulses while armed");
        auto_done = 1'b0;
        for (int unit = 0; unit < 5; unit++) begin
            logic [4:0]  own;
            logic [31:0] control;
            own = 5'd1 << unit;
            control = 32'(2 * unit + 1);
            rises_before = arm_rises[unit];
            apb_write(INJ_BITS, 32'h0002_0A05);
            apb_write(INJ_CTRL, control);
            wait_armed(unit);
            apb_read(STATUS);
            check(read_value == 32'h0000_0002, $sformatf("STATUS 0x%08x while unit %0d is armed", read_value, unit));
            apb_write(INJ_CTRL, 32'h0000_0030);
            apb_write(INJ_BITS, 32'h0005_7F7F);
            expect_read("INJ_CTRL while armed", INJ_CTRL, control);
            expect_read("INJ_BITS while armed", INJ_BITS, 32'h0002_0A05);
            @(negedge clk);
            done_force = ~own;
            idle_clk(100);
            check({dir_inj_arm, bank_inj_arm} == own, $sformatf("a done pulse of another unit released unit %0d", unit));
            expect_read("INJ_CTRL after foreign done pulses", INJ_CTRL, control);
            @(negedge clk);
            done_force = own;
            idle_clk(2);
            check({dir_inj_arm, bank_inj_arm} == 5'd0, $sformatf("unit %0d still armed after its done", unit));
            idle_pclk(6);
            expect_read("INJ_CTRL after done", INJ_CTRL, control & ~32'd1);
            expect_read("STATUS after done", STATUS, 32'h0000_0000);
            @(negedge clk);
            done_force = 5'b11111;
            idle_clk(4);
            check(arm_rises[unit] == rises_before + 1, "a stray done pulse re-armed a unit");
        end
        auto_done = 1'b1;

        step("injection: arming again right after a clear");
        rises_before = arm_rises[1];
        apb_write(INJ_CTRL, 32'h0000_0009);
        wait_inj_clear("the directory");
        apb_write(INJ_CTRL, 32'h0000_0003);
        wait_armed(1);
        wait_inj_clear("bank 1 after the directory");
        check(arm_rises[1] == rises_before + 1, "bank 1 not armed exactly once after a quick second arm");
        expect_read("INJ_CTRL after a quick second arm", INJ_CTRL, 32'h0000_0002);

        // Debug reads
        step("debug reads through the bank model");
        expect_debug(14'h0000);
        expect_debug(14'h3FFF);
        expect_debug(14'h1F0A);
        for (int trial = 0; trial < 24; trial++) begin
            data_salt = $urandom;
            bank_delay = $urandom_range(0, 12);
            expect_debug(14'($urandom));
        end
        bank_delay = 6;

        // Clock domain reset alone
        step("rst_n alone: state kept and lost, mid-traffic");
        apb_write(CTRL, 32'h0000_0019);
        apb_write(DBG_ADDR, 32'h0000_1234);
        apb_write(INJ_BITS, 32'h0003_1122);
        traffic_on = 1'b1;
        idle_clk(50);
        auto_done = 1'b0;
        apb_write(INJ_CTRL, 32'h0000_0005);
        wait_armed(2);
        rises_before = arm_rises[2];
        grant_block = 1'b1;
        background_done = 1'b0;
        fork
            begin
                apb_read(DBG_HI);
                background_value = read_value;
                background_error = read_error;
                background_done = 1'b1;
            end
        join_none
        wait (dbg_req);
        idle_clk(10);
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        idle_clk(40);
        check(bank_inj_arm == 4'd0, "bank 2 still armed during the clk reset");
        wait (background_done);
        check(background_error && (background_value == 32'd0),
              $sformatf("waiting read ended with PSLVERR %0b and data 0x%08x", background_error, background_value));
        grant_block = 1'b0;
        @(posedge pclk);
        expect_error("BANK1_CE during the clk reset", bank_ce_address(1));
        expect_error("DBG_LO during the clk reset", DBG_LO);
        apb_read(STATUS);
        check(read_value == 32'h0000_0001, $sformatf("STATUS 0x%08x during the clk reset", read_value));
        expect_read("INJ_CTRL during the clk reset", INJ_CTRL, 32'h0000_0004);
        expect_read("CTRL during the clk reset", CTRL, 32'h0000_0019);
        apb_write(DBG_ADDR, 32'h0000_2345);
        expect_read("DBG_ADDR written during the clk reset", DBG_ADDR, 32'h0000_2345);
        traffic_on = 1'b0;
        idle_clk(4);

        step("rst_n alone: an event in the first cycle after the reset");
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        pulse_left[1] = 1;
        @(negedge clk);
        check(top_rst_n && ($time - top_release_time < CLK_PS), "event not in the first cycle after the clk reset");
        @(posedge clk);
        @(posedge pclk);
        expect_error("BANK1_CE in the first cycle after the clk reset", bank_ce_address(1));
        wait_clk_ready();
        check(core_enable == 4'h9, $sformatf("core_enable %04b after the clk reset", core_enable));
        check((arm_rises[2] == rises_before) && !bank_inj_arm[2], "bank 2 armed again after the clk reset");
        expect_read("BANK1_CE after the clk reset", bank_ce_address(1), 32'h0000_0001);
        check(expected_count[1] == 1, "model missed the event after the clk reset");
        check_counters("after the clk reset");
        expect_read("CTRL after the clk reset", CTRL, 32'h0000_0019);
        expect_read("INJ_BITS after the clk reset", INJ_BITS, 32'h0003_1122);
        expect_read("DBG_ADDR after the clk reset", DBG_ADDR, 32'h0000_2345);
        expect_read("INJ_CTRL after the clk reset", INJ_CTRL, 32'h0000_0004);
        auto_done = 1'b1;
        expect_debug(14'h0777);

        step("rst_n alone: a four-cycle reset under a waiting read");
        grant_block = 1'b1;
        background_done = 1'b0;
        fork
            begin
                apb_read(DBG_LO);
                background_value = read_value;
                background_error = read_error;
                background_done = 1'b1;
            end
        join_none
        wait (dbg_req);
        idle_clk(3);
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        idle_clk(4);
        #1;
        rst_n = 1'b1;
        grant_block = 1'b0;
        wait (background_done);
        check(background_error && (background_value == 32'd0),
              $sformatf("read under a short reset ended with PSLVERR %0b and data 0x%08x", background_error,
                        background_value));
        @(posedge pclk);
        wait_clk_ready();
        expect_debug(14'h1357);
        check_counters("after the short clk reset");

        // APB domain reset alone
        step("preset_n alone: mid-traffic, with a debug read in the bank");
        apb_write(CTRL, 32'h0000_0013);
        apb_write(DBG_ADDR, 32'h0000_3210);
        apb_write(INJ_BITS, 32'h0004_0102);
        traffic_on = 1'b1;
        auto_done = 1'b0;
        apb_write(INJ_CTRL, 32'h0000_0009);
        wait_armed(4);
        rises_before = arm_rises[4];
        bank_delay = 1500;
        begin
            int grants_before;
            grants_before = grants_seen;
            #1;
            psel = 1'b1;
            penable = 1'b0;
            pwrite = 1'b0;
            paddr = DBG_LO;
            @(posedge pclk);
            #1;
            penable = 1'b1;
            wait (grants_seen == grants_before + 1);
            idle_pclk(2);
            check(!pready, "debug read completed before the bank answered");
            @(posedge pclk);
            #1;
            preset_n = 1'b0;
            psel = 1'b0;
            penable = 1'b0;
            idle_pclk(5);
            check(!dir_inj_arm, "directory still armed during the pclk reset");
            check(core_enable == 4'hF, "core enables not back to their reset value during the pclk reset");
            @(posedge pclk);
            #1;
            preset_n = 1'b1;
            apb_read(CTRL);
            check(!read_error && (read_value == 32'h0000_001F), "CTRL read in the first cycle after preset_n");
            check((read_waits >= 1) && (read_waits <= 3),
                  $sformatf("first access after preset_n took %0d wait states", read_waits));
            expect_read("INJ_CTRL after the pclk reset", INJ_CTRL, 32'h0000_0000);
            expect_read("INJ_BITS after the pclk reset", INJ_BITS, 32'h0000_0000);
            expect_read("DBG_ADDR after the pclk reset", DBG_ADDR, 32'h0000_0000);
            wait_clk_ready();
            check(result_pending, "the bank answered before the second read; the test lost its overlap");

            // Make the new read slower than the synchronizers, so that an acknowledge raised for the thrown-away
            // result would reach the APB side before the new result.
            bank_delay = 100;
            data_salt = 32'h0BAD_F00D;
            expect_debug(14'h0ACE);
            check(grants_seen == grants_before + 4, $sformatf("%0d grants, expected 4",
                                                             grants_seen - grants_before));
            bank_delay = 6;
        end
        traffic_on = 1'b0;
        idle_clk(4);
        check_counters("after the pclk reset");
        check((arm_rises[4] == rises_before) && !dir_inj_arm, "directory armed again after the pclk reset");
        auto_done = 1'b1;

        step("preset_n alone: a clk register read in the first cycle after it");
        @(posedge pclk);
        #1;
        preset_n = 1'b0;
        idle_pclk(4);
        #1;
        preset_n = 1'b1;
        apb_read(bank_ce_address(0));
        check(read_error && (read_value == 32'd0), "clk read in the first cycle after preset_n did not fail");
        check((read_waits >= 1) && (read_waits <= 3),
              $sformatf("first clk read after preset_n took %0d wait states", read_waits));
        wait_clk_ready();
        check_counters("after the second pclk reset");

        // Test mode
        step("reset unit: test mode bypass");
        @(posedge clk);
        test_mode = 1'b1;
        rst_n = 1'b0;
        preset_n = 1'b0;
        #1;
        check(!clk_rst_n_sync && !prst_n, "test mode does not pass the reset pins through");
        rst_n = 1'b1;
        preset_n = 1'b1;
        #1;
        check(clk_rst_n_sync && prst_n, "test mode does not pass the released pins through");
        test_mode = 1'b0;

        // Verdict
        $display("[csr_tb] %0d events driven, %0d grants", events_driven, grants_seen);
        if (errors == 0) begin
            $display("[csr_tb] BENCH PASS");
            $finish;
        end else begin
            $display("[csr_tb] %0d failures", errors);
            $fatal(1, "[csr_tb] BENCH FAIL");
        end
    end

endmodule
