// Reference model and scoreboard

`timescale 1ns/1ps

package ifr_ref_pkg;

    typedef bit [639:0] flit_t;
    typedef bit [63:0]  slot_t;
    typedef bit [47:0]  payload_t;

    typedef struct packed {
        bit [3:0]  txn;
        bit [1:0]  req_core;
        bit [4:0]  req_stop;
        bit [4:0]  source;
        bit [4:0]  stop;
        bit [39:0] line;
        bit        broadcast;
        bit [1:0]  opcode;
    } header_t;

    localparam int EAST = 0;
    localparam int WEST = 1;

    localparam bit [1:0] OP_FILL       = 2'd0;
    localparam bit [1:0] OP_UPDATE     = 2'd1;
    localparam bit [1:0] OP_INVALIDATE = 2'd2;
    localparam bit [1:0] OP_RESERVED   = 2'd3;

    localparam payload_t  INVALIDATE_ALL = 48'h8000_0000_0000;
    localparam bit [31:0] ID_VALUE       = 32'h4946_5201;

    localparam bit [11:0] REG_ID         = 12'h000;
    localparam bit [11:0] REG_CTRL       = 12'h004;
    localparam bit [11:0] REG_STATUS     = 12'h008;
    localparam bit [11:0] REG_INJ_CTRL   = 12'h00C;
    localparam bit [11:0] REG_INJ_BITS   = 12'h010;
    localparam bit [11:0] REG_DBG_ADDR   = 12'h014;
    localparam bit [11:0] REG_DBG_LO     = 12'h018;
    localparam bit [11:0] REG_DBG_HI     = 12'h01C;
    localparam bit [11:0] REG_DBG_STATUS = 12'h020;
    localparam bit [11:0] REG_BANK_CE0   = 12'h040;
    localparam bit [11:0] REG_DIR_CE     = 12'h080;
    localparam bit [11:0] REG_DIR_UE     = 12'h084;

    // Outputs may still move for this many cycles after rst_n falls, while the
    // pin crosses the synchronizer and the partitions' reset pipeline.
    localparam int RESET_SETTLE = 8;

    // Slots entering this many cycles after rst_n rises may be lost in the
    // synchronized reset.
    localparam int RESET_SLOT_LOSS = 4;

    // STATUS[0] stays 1 this long after the clk domain leaves reset, and
    // either edge takes up to this margin to cross to pclk.
    localparam int STATUS_HOLD = 128;
    localparam int STATUS_SYNC = 60;

    // A source launches a broadcast's ack slot this many cycles after the flit,
    // and each direction's ack tracker holds this many flits.
    localparam int LAUNCH_GAP      = 32;
    localparam int TRACKER_ENTRIES = 32;

    localparam int CREDIT_WAIT  = 16;
    localparam int FIRST_CREDIT = 20;
    localparam int RING_BUFFER = 8;
    localparam int PASS_CYCLES = 4;

    // Field helpers
    function automatic header_t header_of(flit_t flit);
        return header_t'(flit[639:576]);
    endfunction

    function automatic flit_t make_flit(header_t header, bit [511:0] data, bit [63:0] mask);
        return {header, mask, data};
    endfunction

    function automatic int bank_of(bit [39:0] line);
        return int'(line[1:0]);
    endfunction

    function automatic int bank_set_of(bit [39:0] line);
        return int'(line[9:2]);
    endfunction

    function automatic bit [29:0] bank_tag_of(bit [39:0] line);
        return line[39:10];
    endfunction

    function automatic int half_of(bit [39:0] line);
        return int'(line[2]);
    endfunction

    function automatic int dir_set_of(bit [39:0] line);
        return int'(line[10:3]);
    endfunction

    function automatic bit [30:0] dir_tag_of(bit [39:0] line);
        return {line[39:11], line[1:0]};
    endfunction

    function automatic bit [39:0] line_from_dir(int half, int set, bit [30:0] tag);
        bit [7:0] set_bits;
        set_bits = set[7:0];
        return {tag[30:2], set_bits, half[0], tag[1:0]};
    endfunction

    function automatic bit [39:0] line_from_bank(int bank, int set, bit [29:0] tag);
        bit [7:0] set_bits;
        bit [1:0] bank_bits;
        set_bits = set[7:0];
        bank_bits = bank[1:0];
        return {tag, set_bits, bank_bits};
    endfunction

    function automatic int bank_key_of(bit [39:0] line);
        return bank_of(line) * 256 + bank_set_of(line);
    endfunction

    function automatic int dir_key_of(bit [39:0] line);
        return half_of(line) * 256 + dir_set_of(line);
    endfunction

    function automatic int replacement_way(bit [30:0] tag);
        bit [3:0] way;
        way = tag[3:0] ^ tag[7:4];
        return int'(way);
    endfunction

    function automatic bit is_taken(header_t header, bit [4:0] stop_id);
        return header.broadcast || header.stop == stop_id;
    endfunction

    function automatic bit is_forwarded(header_t header, bit [4:0] stop_id);
        return header.stop != stop_id;
    endfunction

    function automatic bit meets(header_t first, header_t second);
        return bank_key_of(first.line) == bank_key_of(second.line) ||
               dir_key_of(first.line) == dir_key_of(second.line);
    endfunction

    function automatic int popcount(bit [71:0] value);
        int count;
        count = 0;
        for (int i = 0; i < 72; i++)
            count += int'(value[i]);
        return count;
    endfunction

    function automatic string direction_name(int dirn);
        return dirn == WEST ? "west" : "east";
    endfunction

    function automatic string opcode_name(bit [1:0] opcode);
        case (opcode)
            OP_FILL:       return "fill";
            OP_UPDATE:     return "update";
            OP_INVALIDATE: return "invalidate";
            default:       return "reserved";
        endcase
    endfunction

    function automatic string header_text(header_t header);
        return $sformatf("%s %s line=%h stop=%0d source=%0d req=%0d.%0d txn=%0d",
                         opcode_name(header.opcode), header.broadcast ? "broadcast" : "unicast",
                         header.line, header.stop, header.source, header.req_stop,
                         header.req_core, header.txn);
    endfunction

    // Deterministic generator, so that every simulator draws the same traffic
    class ifr_rng;
        bit [63:0] state;

        function new(int unsigned seed);
            state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5851_F42D, seed};
            if (state == 0)
                state = 1;
            void'(next());
            void'(next());
        endfunction

        function bit [31:0] next();
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
            return state[63:32] ^ state[31:0];
        endfunction

        function int below(int limit);
            if (limit <= 1)
                return 0;
            return int'(next() % limit);
        endfunction

        function int range(int low, int high);
            return low + below(high - low + 1);
        endfunction

        function bit chance(int percent);
            return below(100) < percent;
        endfunction

        function bit [63:0] word();
            return {next(), next()};
        endfunction

        function bit [511:0] line_data();
            bit [511:0] data;
            for (int i = 0; i < 8; i++)
                data[64*i +: 64] = word();
            return data;
        endfunction
    endclass

    // State of the banks, the directory and the registers
    class ifr_model;
        bit [4:0] stop_id;

        bit        bank_valid   [4][256][2];
        bit [29:0] bank_tag     [4][256][2];
        bit        bank_tag_bad [4][256][2];
        bit        bank_repl    [4][256];
        bit [63:0] bank_data    [4][256][2][8];
        bit [71:0] bank_flip    [4][256][2][8];
        bit        bank_known   [4][256][2];

        bit        dir_valid   [2][256][16];
        bit [30:0] dir_tag     [2][256][16];
        bit [3:0]  dir_sharers [2][256][16];
        bit [42:0] dir_flip    [2][256][16];

        int bank_ce [4];
        int bank_ue [4];
        int bank_tag_errors [4];
        int dir_ce;
        int dir_ue;

        bit [4:0]  ctrl;
        bit [5:0]  inj_ctrl;
        bit [18:0] inj_bits;
        bit [13:0] dbg_addr;

        int injections_applied;
        int victims;
        int installs;

        function new(bit [4:0] stop);
            stop_id = stop;
            reset_apb();
            reset_clk();
            for (int b = 0; b < 4; b++)
                for (int s = 0; s < 256; s++)
                    for (int w = 0; w < 2; w++) begin
                        bank_known[b][s][w] = 0;
                        bank_tag[b][s][w] = 0;
                        for (int i = 0; i < 8; i++) begin
                            bank_data[b][s][w][i] = 0;
                            bank_flip[b][s][w][i] = 0;
                        end
                    end
        endfunction

        function void reset_apb();
            ctrl = 5'h1F;
            inj_ctrl = 0;
            inj_bits = 0;
            dbg_addr = 0;
        endfunction

        // Clear what rst_n clears; data macros keep their contents
        function void reset_clk();
            for (int b = 0; b < 4; b++) begin
                bank_ce[b] = 0;
                bank_ue[b] = 0;
                bank_tag_errors[b] = 0;
                for (int s = 0; s < 256; s++) begin
                    bank_repl[b][s] = 0;
                    for (int w = 0; w < 2; w++) begin
                        bank_valid[b][s][w] = 0;
                        bank_tag_bad[b][s][w] = 0;
                    end
                end
            end
            for (int h = 0; h < 2; h++)
                for (int s = 0; s < 256; s++)
                    for (int w = 0; w < 16; w++) begin
                        dir_valid[h][s][w] = 0;
                        dir_tag[h][s][w] = 0;
                        dir_sharers[h][s][w] = 0;
                        dir_flip[h][s][w] = 0;
                    end
            dir_ce = 0;
            dir_ue = 0;
            inj_ctrl[0] = 0;
        endfunction

        function void bump(ref int counter);
            if (ctrl[4] && counter < 16'hFFFF)
                counter++;
        endfunction

        // Injection
        function bit inj_take(int unit, bit kind);
            if (!inj_ctrl[0] || int'(inj_ctrl[3:1]) != unit)
                return 0;
            if (unit < 4 && inj_ctrl[4] != kind)
                return 0;
            inj_ctrl[0] = 0;
            injections_applied++;
            return 1;
        endfunction

        function bit [71:0] inj_mask();
            bit [71:0] mask;
            mask = 0;
            mask[inj_bits[6:0]] = 1;
            if (inj_ctrl[5])
                mask[inj_bits[14:8]] = 1;
            return mask;
        endfunction

        // Bank access of one taken flit
        function void bank_access(header_t header, bit [511:0] data, bit [63:0] mask);
            int        bank;
            int        set;
            bit [29:0] tag;
            int        hit;
            int        way;
            bit        tag_error;
            bit        any_ce;
            bit        any_ue;
            bit [71:0] flips;

            bank = bank_of(header.line);
            set = bank_set_of(header.line);
            tag = bank_tag_of(header.line);

            // Drop ways that fail parity
            tag_error = 0;
            for (int w = 0; w < 2; w++)
                if (bank_valid[bank][set][w] && bank_tag_bad[bank][set][w]) begin
                    bank_valid[bank][set][w] = 0;
                    tag_error = 1;
                end
            if (tag_error)
                bump(bank_tag_errors[bank]);

            hit = -1;
            for (int w = 1; w >= 0; w--)
                if (bank_valid[bank][set][w] && bank_tag[bank][set][w] == tag)
                    hit = w;

            case (header.opcode)
                OP_FILL: begin
                    if (hit >= 0) begin
                        way = hit;
                    end else begin
                        if (!bank_valid[bank][set][0])
                            way = 0;
                        else if (!bank_valid[bank][set][1])
                            way = 1;
                        else
                            way = int'(bank_repl[bank][set]);
                        bank_tag[bank][set][way] = tag;
                        bank_tag_bad[bank][set][way] = 0;
                        bank_valid[bank][set][way] = 1;
                        if (inj_take(bank, 1)) begin
                            flips = inj_mask();
                            bank_tag[bank][set][way] = tag ^ flips[29:0];
                            bank_tag_bad[bank][set][way] = ^flips[30:0];
                        end
                    end
                    for (int i = 0; i < 8; i++) begin
                        bank_data[bank][set][way][i] = data[64*i +: 64];
                        bank_flip[bank][set][way][i] = 0;
                    end
                    bank_known[bank][set][way] = 1;
                    bank_repl[bank][set] = (way == 0);
                    if (inj_take(bank, 0))
                        bank_flip[bank][set][way][inj_bits[18:16]] = inj_mask();
                end

                OP_UPDATE: begin
                    if (hit >= 0) begin
                        any_ce = 0;
                        any_ue = 0;
                        for (int i = 0; i < 8; i++) begin
                            if (popcount(bank_flip[bank][set][hit][i]) == 1)
                                any_ce = 1;
                            else if (popcount(bank_flip[bank][set][hit][i]) >= 2)
                                any_ue = 1;
                        end
                        if (any_ue) begin
                            bank_valid[bank][set][hit] = 0;
                            bump(bank_ue[bank]);
                        end else begin
                            if (any_ce)
                                bump(bank_ce[bank]);
                            for (int i = 0; i < 64; i++)
                                if (mask[i])
                                    bank_data[bank][set][hit][i / 8][8*(i % 8) +: 8] = data[8*i +: 8];
                            for (int i = 0; i < 8; i++)
                                bank_flip[bank][set][hit][i] = 0;
                            if (inj_take(bank, 0))
                                bank_flip[bank][set][hit][inj_bits[18:16]] = inj_mask();
                        end
                    end
                end

                default: begin
                    if (hit >= 0)
                        bank_valid[bank][set][hit] = 0;
                end
            endcase
        endfunction

        function void dir_write(int half, int set, int way);
            bit [71:0] flips;
            if (inj_take(4, 0)) begin
                flips = inj_mask();
                dir_flip[half][set][way] = flips[42:0];
            end
        endfunction

        // Directory access of one taken flit: the cores to invalidate and the payload
        function void dir_access(header_t header, output bit [3:0] cores, output payload_t payload);
            int        half;
            int        set;
            bit [30:0] tag;
            int        hit;
            int        way;
            int        flips;
            bit        any_ce;
            bit        any_ue;

            half = half_of(header.line);
            set = dir_set_of(header.line);
            tag = dir_tag_of(header.line);
            cores = 0;
            payload = 0;

            // Correct or clear the entries read
            any_ce = 0;
            any_ue = 0;
            for (int w = 0; w < 16; w++) begin
                flips = popcount({29'd0, dir_flip[half][set][w]});
                if (flips == 1) begin
                    any_ce = 1;
                    dir_flip[half][set][w] = 0;
                end else if (flips >= 2) begin
                    any_ue = 1;
                    dir_flip[half][set][w] = 0;
                    dir_valid[half][set][w] = 0;
                end
            end
            if (any_ce)
                bump(dir_ce);
            if (any_ue)
                bump(dir_ue);

            hit = -1;
            for (int w = 15; w >= 0; w--)
                if (dir_valid[half][set][w] && dir_tag[half][set][w] == tag)
                    hit = w;

            case (header.opcode)
                OP_FILL: begin
                    if (header.req_stop == stop_id) begin
                        if (hit >= 0) begin
                            way = hit;
                            dir_sharers[half][set][way][header.req_core] = 1;
                        end else begin
                            way = -1;
                            for (int w = 15; w >= 0; w--)
                                if (!dir_valid[half][set][w])
                                    way = w;
                            if (way < 0) begin
                                way = replacement_way(tag);
                                cores = dir_sharers[half][set][way];
                                payload = {8'd0, line_from_dir(half, set, dir_tag[half][set][way])};
                                victims++;
                            end
                            dir_valid[half][set][way] = 1;
                            dir_tag[half][set][way] = tag;
                            dir_sharers[half][set][way] = 0;
                            dir_sharers[half][set][way][header.req_core] = 1;
                            installs++;
                        end
                        dir_write(half, set, way);
                    end else if (hit >= 0) begin
                        cores = dir_sharers[half][set][hit];
                        payload = {8'd0, header.line};
                    end
                end

                OP_UPDATE: begin
                    if (hit >= 0) begin
                        cores = dir_sharers[half][set][hit];
                        payload = {8'd0, header.line};
                    end
                end

                default: begin
                    if (hit >= 0) begin
                        cores = dir_sharers[half][set][hit];
                        payload = {8'd0, header.line};
                        dir_valid[half][set][hit] = 0;
                        dir_write(half, set, hit);
                    end
                end
            endcase

            if (any_ue) begin
                cores = 4'hF;
                payload = INVALIDATE_ALL;
            end
        endfunction

        function void process(flit_t flit, output bit [3:0] cores, output payload_t payload);
            header_t header;
            header = header_of(flit);
            bank_access(header, flit[511:0], flit[575:512]);
            dir_access(header, cores, payload);
        endfunction

        // Queries for directed tests
        function int bank_way_of(bit [39:0] line);
            int bank;
            int set;
            bank = bank_of(line);
            set = bank_set_of(line);
            for (int w = 0; w < 2; w++)
                if (bank_valid[bank][set][w] && bank_tag[bank][set][w] == bank_tag_of(line))
                    return w;
            return -1;
        endfunction

        function int dir_way_of(bit [39:0] line);
            int half;
            int set;
            half = half_of(line);
            set = dir_set_of(line);
            for (int w = 0; w < 16; w++)
                if (dir_valid[half][set][w] && dir_tag[half][set][w] == dir_tag_of(line))
                    return w;
            return -1;
        endfunction

        function bit [3:0] dir_sharers_of(bit [39:0] line);
            int way;
            way = dir_way_of(line);
            if (way < 0)
                return 0;
            return dir_sharers[half_of(line)][dir_set_of(line)][way];
        endfunction

        // Debug read of the word that DBG_ADDR names
        function void debug_word(output bit [63:0] data, output bit [2:0] status, output bit data_known);
            int bank;
            int set;
            int way;
            int word;
            int flips;
            bank = int'(dbg_addr[13:12]);
            set = int'(dbg_addr[7:0]);
            way = int'(dbg_addr[8]);
            word = int'(dbg_addr[11:9]);
            flips = popcount(bank_flip[bank][set][way][word]);
            data = bank_data[bank][set][way][word];
            if (flips >= 2)
                data ^= bank_flip[bank][set][way][word][63:0];
            status = {flips >= 2, flips == 1, bank_valid[bank][set][way]};
            data_known = bank_known[bank][set][way];
        endfunction

        // Register file: expected read data and error response
        function bit register_read(bit [11:0] addr, bit clk_in_reset, output bit [31:0] data,
                                   output bit error, output bit clk_side);
            bit [63:0] word;
            bit [2:0]  status;
            bit        known;
            bit        comparable;
            comparable = 1;
            data = 0;
            error = 0;
            clk_side = 0;
            case (addr)
                REG_ID:       data = ID_VALUE;
                REG_CTRL:     data = {27'd0, ctrl};
                REG_STATUS:   data = {30'd0, inj_ctrl[0], clk_in_reset};
                REG_INJ_CTRL: data = {26'd0, inj_ctrl};
                REG_INJ_BITS: data = {13'd0, inj_bits};
                REG_DBG_ADDR: data = {18'd0, dbg_addr};
                REG_DBG_LO, REG_DBG_HI, REG_DBG_STATUS: begin
                    clk_side = 1;
                    debug_word(word, status, known);
                    if (addr == REG_DBG_LO)
                        data = word[31:0];
                    else if (addr == REG_DBG_HI)
                        data = word[63:32];
                    else
                        data = {29'd0, status};
                    if (addr != REG_DBG_STATUS && !known)
                        comparable = 0;
                end
                REG_DIR_CE: begin
                    clk_side = 1;
                    data = dir_ce;
                end
                REG_DIR_UE: begin
                    clk_side = 1;
                    data = dir_ue;
                end
                default: begin
                    if (addr >= 12'h040 && addr < 12'h080 && addr[3:0] < 4'hC && addr[1:0] == 0) begin
                        clk_side = 1;
                        case (addr[3:0])
                            4'h0: data = bank_ce[addr[5:4]];
                            4'h4: data = bank_ue[addr[5:4]];
                            default: data = bank_tag_errors[addr[5:4]];
                        endcase
                    end else begin
                        error = 1;
                    end
                end
            endcase
            if (clk_side && clk_in_reset) begin
                data = 0;
                error = 1;
                comparable = 1;
            end
            return comparable;
        endfunction

        // Injection registers ignore writes while armed, and units 5 to 7 disarm by themselves
        function void register_write(bit [11:0] addr, bit [31:0] data);
            case (addr)
                REG_CTRL:     ctrl = data[4:0];
                REG_INJ_CTRL: begin
                    if (!inj_ctrl[0])
                        inj_ctrl = data[5:0];
                    if (inj_ctrl[3:1] > 3'd4)
                        inj_ctrl[0] = 0;
                end
                REG_INJ_BITS: begin
                    if (!inj_ctrl[0])
                        inj_bits = {data[18:16], 1'b0, data[14:8], 1'b0, data[6:0]};
                end
                REG_DBG_ADDR: dbg_addr = data[13:0];
                default: ;
            endcase
        endfunction
    endclass

    // One taken flit
    class ifr_record;
        int      id;
        int      dirn;
        int      arrival;
        header_t header;
        int      pending;
        int      last_accept;
        int      ack_cycle;
        bit      empty_slot;

        function new(int flit_id, int direction, int cycle, header_t flit_header);
            id = flit_id;
            dirn = direction;
            arrival = cycle;
            header = flit_header;
            pending = 0;
            last_accept = -1;
            ack_cycle = -1;
            empty_slot = 0;
        endfunction
    endclass

    // One expected invalidate on one core port
    class ifr_inval;
        payload_t  payload;
        int        half;
        int        dirn;
        int        bank_key;
        int        dir_key;
        bit        after_reset;
        ifr_record owner;
    endclass

    // One flit that must leave on the far edge
    class ifr_forward;
        flit_t flit;
        int    arrival;
        bit    credit_held;
    endclass

    class ifr_scoreboard;
        ifr_model model;
        bit [4:0] stop_id;
        int       cycle;
        int       errors;

        bit in_reset;
        int preset_release;
        int reset_assert;
        int reset_release;
        bit dir_ready;
        int reset_alls_pending;

        ifr_forward forward_queue [2][$];
        int         forward_index [2];
        int         credits_to_block [2];
        int         credit_history [2][4];
        int         block_out_credits [2];

        int sender_credits [2];
        int initial_credits [2];
        int first_pass_entry;
        int credit_gap;
        int last_credit [2];

        ifr_record open_acks [2][$];
        ifr_record records [int];

        bit    slot_in_valid [2][8];
        slot_t slot_in_value [2][8];
        bit    slot_in_lossy [2][8];
        int    slot_in_cycle [2][8];

        ifr_inval  core_queue [4][$];
        bit        core_stalled [4];
        payload_t  core_stalled_payload [4];
        bit        enable_settled;

        int taken_count [2];
        int broadcast_count [2];
        int forward_count [2];
        int ack_count [2];
        int ack_in_empty [2];
        int inval_count [4];
        int inval_all_count [4];
        int dropped_count [4];
        int max_forward_latency;

        function new(bit [4:0] stop);
            stop_id = stop;
            model = new(stop);
            errors = 0;
            in_reset = 1;
            reset_assert = 0;
            reset_release = -1000;
            preset_release = -1000;
            dir_ready = 0;
            enable_settled = 1;
            for (int d = 0; d < 2; d++) begin
                for (int k = 0; k < 8; k++) begin
                    slot_in_valid[d][k] = 0;
                    slot_in_value[d][k] = 0;
                    slot_in_lossy[d][k] = 1;
                    slot_in_cycle[d][k] = -100;
                end
                taken_count[d] = 0;
                broadcast_count[d] = 0;
                forward_count[d] = 0;
                ack_count[d] = 0;
                ack_in_empty[d] = 0;
            end
            for (int c = 0; c < 4; c++) begin
                core_stalled[c] = 0;
                inval_count[c] = 0;
                inval_all_count[c] = 0;
                dropped_count[c] = 0;
            end
            max_forward_latency = 0;
            flush();
        endfunction

        function void fail(string message);
            errors++;
            if (errors <= 40)
                $display("ERROR cycle %0d: %s", cycle, message);
            else if (errors == 41)
                $display("ERROR cycle %0d: further errors not printed", cycle);
        endfunction

        // Output checks are skipped while a reset is still reaching the outputs
        function bit settling();
            return in_reset && cycle - reset_assert < RESET_SETTLE;
        endfunction

        function void flush();
            for (int d = 0; d < 2; d++) begin
                forward_queue[d].delete();
                open_acks[d].delete();
                forward_index[d] = 0;
                credits_to_block[d] = 0;
                for (int k = 0; k < 4; k++)
                    credit_history[d][k] = 0;
                block_out_credits[d] = 0;
                sender_credits[d] = 0;
                initial_credits[d] = 0;
                last_credit[d] = -10;
            end
            for (int c = 0; c < 4; c++) begin
                core_queue[c].delete();
                core_stalled[c] = 0;
            end
            dir_ready = 0;
            reset_alls_pending = 0;
        endfunction

        function void restart();
            ifr_inval entry;
            model.reset_clk();
            flush();
            first_pass_entry = -1;
            for (int c = 0; c < 4; c++) begin
                if (model.ctrl[c]) begin
                    entry = new;
                    entry.payload = INVALIDATE_ALL;
                    entry.half = 2;
                    entry.dirn = -1;
                    entry.bank_key = -1;
                    entry.dir_key = -1;
                    entry.after_reset = 1;
                    entry.owner = null;
                    core_queue[c].push_back(entry);
                    reset_alls_pending++;
                end else begin
                    dropped_count[c]++;
                end
            end
            dir_ready = reset_alls_pending == 0;
        endfunction

        // The pin value driven in this cycle
        function void note_reset_pin(bit rst_pin);
            if (!rst_pin && !in_reset) begin
                in_reset = 1;
                reset_assert = cycle;
                model.reset_clk();
                flush();
            end else if (rst_pin && in_reset) begin
                in_reset = 0;
                reset_release = cycle;
                restart();
            end
        endfunction

        function void begin_cycle(int now);
            cycle = now;
            for (int d = 0; d < 2; d++) begin
                for (int k = 3; k > 0; k--)
                    credit_history[d][k] = credit_history[d][k-1];
                credit_history[d][0] = credits_to_block[d];
            end
        endfunction

        // Forwarding
        function void check_ring_out(int dirn, bit valid, flit_t flit);
            ifr_forward entry;
            int         latency;
            if (settling())
                return;
            if (in_reset) begin
                if (valid)
                    fail($sformatf("%s ring output valid during reset", direction_name(dirn)));
                return;
            end
            if (valid) begin
                if (block_out_credits[dirn] <= 0)
                    fail($sformatf("%s ring output sent a flit without a credit", direction_name(dirn)));
                else
                    block_out_credits[dirn]--;
                if (forward_queue[dirn].size() == 0) begin
                    fail($sformatf("%s ring output sent an unexpected flit: %s", direction_name(dirn),
                                   header_text(header_of(flit))));
                end else begin
                    entry = forward_queue[dirn].pop_front();
                    latency = cycle - entry.arrival;
                    if (entry.flit != flit)
                        fail($sformatf("%s forwarded flit differs: expected %s, got %s", direction_name(dirn),
                                       header_text(header_of(entry.flit)), header_text(header_of(flit))));
                    else if (latency < PASS_CYCLES)
                        fail($sformatf("%s forwarded flit left after %0d cycles", direction_name(dirn), latency));
                    forward_count[dirn]++;
                    if (latency > max_forward_latency)
                        max_forward_latency = latency;
                end
            end else if (forward_queue[dirn].size() > 0) begin
                entry = forward_queue[dirn][0];
                if (entry.credit_held && entry.arrival + PASS_CYCLES == cycle)
                    fail($sformatf("%s forwarded flit held a credit but did not leave %0d cycles after arrival: %s",
                                   direction_name(dirn), PASS_CYCLES, header_text(header_of(entry.flit))));
            end
        endfunction

        function void note_credit_to_block(int dirn, bit pulse);
            if (pulse && !in_reset) begin
                credits_to_block[dirn]++;
                block_out_credits[dirn]++;
            end
        endfunction

        // Credits returned to the bench's senders
        function void check_credit_out(int dirn, bit pulse);
            if (settling() || !pulse)
                return;
            if (in_reset) begin
                fail($sformatf("%s input credit during reset", direction_name(dirn)));
                return;
            end
            if (cycle < reset_release + CREDIT_WAIT)
                fail($sformatf("%s input credit %0d cycles after rst_n rose, before the %0d-cycle wait",
                               direction_name(dirn), cycle - reset_release, CREDIT_WAIT));
            if (initial_credits[dirn] == 0) begin
                if (cycle != reset_release + FIRST_CREDIT)
                    fail($sformatf("%s first input credit %0d cycles after rst_n rose, not %0d",
                                   direction_name(dirn), cycle - reset_release, FIRST_CREDIT));
                if (first_pass_entry < 0)
                    fail($sformatf("%s input credit before any ack slot passed the block after reset",
                                   direction_name(dirn)));
                else if (cycle < first_pass_entry + CREDIT_WAIT)
                    fail($sformatf("%s input credit %0d cycles after the first slot passed, before the %0d-cycle wait",
                                   direction_name(dirn), cycle - first_pass_entry, CREDIT_WAIT));
                credit_gap = cycle - first_pass_entry;
            end
            initial_credits[dirn]++;
            if (initial_credits[dirn] > 1 && initial_credits[dirn] <= RING_BUFFER && last_credit[dirn] != cycle - 1)
                fail($sformatf("%s initial credits are not one per cycle (credit %0d)", direction_name(dirn),
                               initial_credits[dirn]));
            last_credit[dirn] = cycle;
            sender_credits[dirn]++;
            if (sender_credits[dirn] > RING_BUFFER)
                fail($sformatf("%s input returned more credits than its %0d buffer entries",
                               direction_name(dirn), RING_BUFFER));
        endfunction

        // A flit on an input: the model takes it in arrival order
        function void note_arrival(int dirn, flit_t flit, int id);
            header_t    header;
            ifr_forward entry;
            ifr_record  record;
            ifr_inval   inval;
            bit [3:0]   cores;
            payload_t   payload;

            header = header_of(flit);
            sender_credits[dirn]--;
            if (sender_credits[dirn] < 0)
                fail($sformatf("bench sent a %s flit without a credit", direction_name(dirn)));

            if (is_forwarded(header, stop_id)) begin
                entry = new;
                entry.flit = flit;
                entry.arrival = cycle;
                forward_index[dirn]++;
                entry.credit_held = credit_history[dirn][2] >= forward_index[dirn];
                forward_queue[dirn].push_back(entry);
            end

            if (!is_taken(header, stop_id))
                return;

            taken_count[dirn]++;
            record = new(id, dirn, cycle, header);
            records[id] = record;
            model.process(flit, cores, payload);
            for (int c = 0; c < 4; c++) begin
                if (!cores[c])
                    continue;
                if (!model.ctrl[c]) begin
                    dropped_count[c]++;
                    continue;
                end
                inval = new;
                inval.payload = payload;
                inval.half = half_of(header.line);
                inval.dirn = dirn;
                inval.bank_key = bank_key_of(header.line);
                inval.dir_key = dir_key_of(header.line);
                inval.after_reset = 0;
                inval.owner = record;
                core_queue[c].push_back(inval);
                record.pending++;
            end
            if (header.broadcast) begin
                broadcast_count[dirn]++;
                open_acks[dirn].push_back(record);
            end
        endfunction

        // Ack slots
        function void note_ack_in(int dirn, bit valid, slot_t slot);
            int k;
            k = cycle & 7;
            slot_in_valid[dirn][k] = valid;
            slot_in_value[dirn][k] = slot;
            slot_in_cycle[dirn][k] = cycle;
            slot_in_lossy[dirn][k] = in_reset || cycle <= reset_release + RESET_SLOT_LOSS;
            if (!valid)
                ack_in_empty[dirn]++;
        endfunction

        function void take_ack(int dirn, slot_t slot, bit empty);
            ifr_record record;
            int        index;
            index = -1;
            for (int i = 0; i < open_acks[dirn].size(); i++) begin
                record = open_acks[dirn][i];
                if (record.header.source == slot[40:36] && record.header.txn == slot[35:32]) begin
                    index = i;
                    break;
                end
            end
            if (index < 0) begin
                fail($sformatf("%s ack for source %0d txn %0d, which no waiting broadcast has", direction_name(dirn),
                               slot[40:36], slot[35:32]));
                return;
            end
            record = open_acks[dirn][index];
            if (!dir_ready)
                fail($sformatf("%s ack before the directory's four invalidate-alls were accepted", direction_name(dirn)));
            if (record.pending != 0)
                fail($sformatf("%s ack of flit %0d while %0d of its invalidates are not accepted: %s",
                               direction_name(dirn), record.id, record.pending, header_text(record.header)));
            record.ack_cycle = cycle;
            record.empty_slot = empty;
            open_acks[dirn].delete(index);
            ack_count[dirn]++;
        endfunction

        function void check_ack_out(int dirn, bit valid, slot_t slot);
            int    k;
            bit    in_valid;
            slot_t in_slot;
            bit [31:0] diff;
            bit [31:0] own_bit;
            string name;

            name = direction_name(dirn);
            own_bit = 0;
            own_bit[stop_id] = 1'b1;
            if (settling())
                return;
            if (in_reset) begin
                if (valid)
                    fail($sformatf("%s ack output valid during reset", name));
                return;
            end
            k = (cycle - PASS_CYCLES) & 7;
            if (slot_in_cycle[dirn][k] != cycle - PASS_CYCLES)
                return;
            in_valid = slot_in_valid[dirn][k];
            in_slot = slot_in_value[dirn][k];
            if (valid && in_valid && first_pass_entry < 0)
                first_pass_entry = cycle - PASS_CYCLES;
            if (slot_in_lossy[dirn][k]) begin
                if (valid && !(in_valid && slot == in_slot))
                    fail($sformatf("%s ack slot entering around reset came out changed", name));
                return;
            end
            if (in_valid) begin
                if (!valid) begin
                    fail($sformatf("%s ack slot source %0d txn %0d lost in the block", name, in_slot[40:36], in_slot[35:32]));
                end else if (slot[63:32] != in_slot[63:32]) begin
                    fail($sformatf("%s ack slot bits 63:32 changed from %h to %h", name, in_slot[63:32], slot[63:32]));
                end else begin
                    diff = slot[31:0] ^ in_slot[31:0];
                    if (diff != 0) begin
                        if (diff != own_bit || in_slot[{1'b0, stop_id}])
                            fail($sformatf("%s ack slot vector changed from %h to %h", name, in_slot[31:0], slot[31:0]));
                        else
                            take_ack(dirn, slot, 0);
                    end
                end
            end else if (valid) begin
                if (slot[63:41] != 0 || slot[31:0] != own_bit)
                    fail($sformatf("%s ack in an empty slot has the wrong form: %h", name, slot));
                else
                    take_ack(dirn, slot, 1);
            end
        endfunction

        // Core ports
        function void check_core(int core, bit valid, payload_t payload, bit ready);
            if (settling()) begin
                core_stalled[core] = 0;
                return;
            end
            if (in_reset) begin
                if (valid)
                    fail($sformatf("core %0d invalidate valid during reset", core));
                core_stalled[core] = 0;
                return;
            end
            if (core_stalled[core]) begin
                if (!valid)
                    fail($sformatf("core %0d valid fell before ready", core));
                else if (payload != core_stalled_payload[core])
                    fail($sformatf("core %0d payload changed from %h to %h while stalled", core,
                                   core_stalled_payload[core], payload));
            end
            if (valid && !model.ctrl[core] && enable_settled)
                fail($sformatf("core %0d shows an invalidate while disabled", core));
            if (valid && ready)
                accept(core, payload);
            core_stalled[core] = valid && !ready;
            core_stalled_payload[core] = payload;
        endfunction

        // Match an accepted invalidate against the oldest entry that may leave
        function void accept(int core, payload_t payload);
            ifr_inval entry;
            ifr_inval older;
            bit       blocked;
            for (int i = 0; i < core_queue[core].size(); i++) begin
                entry = core_queue[core][i];
                if (entry.payload != payload)
                    continue;
                blocked = 0;
                for (int j = 0; j < i; j++) begin
                    older = core_queue[core][j];
                    if (older.half == 2 || entry.half == 2)
                        blocked = 1;
                    else if (older.half == entry.half &&
                             (older.dirn == entry.dirn || older.dir_key == entry.dir_key ||
                              older.bank_key == entry.bank_key))
                        blocked = 1;
                end
                if (blocked)
                    continue;
                if (!entry.after_reset && !dir_ready)
                    fail($sformatf("core %0d invalidate %h before the directory's invalidate-alls", core, payload));
                core_queue[core].delete(i);
                inval_count[core]++;
                if (payload == INVALIDATE_ALL)
                    inval_all_count[core]++;
                if (entry.after_reset) begin
                    reset_alls_pending--;
                    if (reset_alls_pending == 0)
                        dir_ready = 1;
                end else begin
                    entry.owner.pending--;
                    entry.owner.last_accept = cycle;
                end
                return;
            end
            if (core_queue[core].size() == 0)
                fail($sformatf("core %0d accepted unexpected invalidate %h", core, payload));
            else
                fail($sformatf("core %0d accepted invalidate %h out of order or unexpected; oldest expected %h",
                               core, payload, core_queue[core][0].payload));
        endfunction

        // The pclk side sees STATUS[0] late on both edges of a clk reset:
        // 1 in reset, 0 out of it, 2 while either reply is right
        function int clk_reset_view();
            if (cycle - preset_release < STATUS_SYNC || cycle - reset_assert < STATUS_SYNC)
                return 2;
            if (in_reset)
                return cycle - reset_assert < STATUS_SYNC ? 2 : 1;
            if (cycle - reset_release < STATUS_HOLD)
                return 1;
            if (cycle - reset_release < STATUS_HOLD + STATUS_SYNC)
                return 2;
            return 0;
        endfunction

        // APB replies
        function void check_register_write(bit [11:0] addr, bit [31:0] data, bit error);
            bit [31:0] ignored;
            bit        expect_error;
            bit        clk_side;
            void'(model.register_read(addr, 0, ignored, expect_error, clk_side));
            if (error !== expect_error)
                fail($sformatf("APB write %h: pslverr %b, expected %b", addr, error, expect_error));
            model.register_write(addr, data);
        endfunction

        function void check_register_read(bit [11:0] addr, bit [31:0] data, bit error, int waits);
            bit [31:0] expected;
            bit        expect_error;
            bit        clk_side;
            bit        comparable;
            bit [63:0] word;
            bit [2:0]  status;
            bit        known;
            comparable = model.register_read(addr, clk_reset_view() == 1, expected, expect_error, clk_side);
            // A word never written since power-up holds whatever the macros held, so its error bits mean nothing
            if (addr == REG_DBG_STATUS) begin
                model.debug_word(word, status, known);
                if (!known)
                    expected[2:1] = data[2:1];
            end
            if (clk_side && clk_reset_view() == 2 && error) begin
                if (data != 0)
                    fail($sformatf("APB read %h failed around a reset with data %h", addr, data));
                return;
            end
            if (addr == REG_STATUS && clk_reset_view() == 2)
                expected[0] = data[0];
            if (error !== expect_error)
                fail($sformatf("APB read %h: pslverr %b, expected %b", addr, error, expect_error));
            else if (comparable && data !== expected)
                fail($sformatf("APB read %h: %h, expected %h", addr, data, expected));
            if (!clk_side && !expect_error && waits != 0)
                fail($sformatf("APB read %h of a pclk register took %0d wait states", addr, waits));
        endfunction

        // Drain state
        function int outstanding();
            int count;
            count = 0;
            for (int d = 0; d < 2; d++)
                count += forward_queue[d].size() + open_acks[d].size();
            for (int c = 0; c < 4; c++)
                count += core_queue[c].size();
            return count;
        endfunction

        function bit drained();
            return outstanding() == 0 && sender_credits[0] == RING_BUFFER && sender_credits[1] == RING_BUFFER;
        endfunction

        function void drain_failed(string what, int limit);
            fail($sformatf("%s: not drained after %0d cycles", what, limit));
            report_outstanding();
        endfunction

        function void report_outstanding();
            for (int d = 0; d < 2; d++) begin
                $display("  %s: %0d flits to forward, %0d acks open, %0d sender credits", direction_name(d),
                         forward_queue[d].size(), open_acks[d].size(), sender_credits[d]);
                if (open_acks[d].size() > 0)
                    $display("    oldest open ack: flit %0d from cycle %0d, %0d invalidates pending: %s",
                             open_acks[d][0].id, open_acks[d][0].arrival, open_acks[d][0].pending,
                             header_text(open_acks[d][0].header));
            end
            for (int c = 0; c < 4; c++)
                if (core_queue[c].size() > 0)
                    $display("  core %0d: %0d invalidates expected, oldest %h", c, core_queue[c].size(),
                             core_queue[c][0].payload);
        endfunction

        function int ack_latency(int id);
            if (!records.exists(id) || records[id].ack_cycle < 0)
                return -1;
            return records[id].ack_cycle - records[id].arrival;
        endfunction

        function void summary();
            $display("scoreboard: taken %0d/%0d, broadcasts %0d/%0d, forwarded %0d/%0d, acks %0d/%0d (east/west)",
                     taken_count[0], taken_count[1], broadcast_count[0], broadcast_count[1],
                     forward_count[0], forward_count[1], ack_count[0], ack_count[1]);
            $display("scoreboard: invalidates %0d %0d %0d %0d, of them invalidate-all %0d %0d %0d %0d, dropped %0d %0d %0d %0d",
                     inval_count[0], inval_count[1], inval_count[2], inval_count[3],
                     inval_all_count[0], inval_all_count[1], inval_all_count[2], inval_all_count[3],
                     dropped_count[0], dropped_count[1], dropped_count[2], dropped_count[3]);
            $display("scoreboard: directory installs %0d, victims %0d, injections %0d, longest pass-through %0d cycles",
                     model.installs, model.victims, model.injections_applied, max_forward_latency);
            $display("scoreboard: first credit came %0d cycles after the first slot passed the reset block",
                     credit_gap);
        endfunction
    endclass

    function automatic header_t make_header(bit [1:0] opcode, bit broadcast, bit [39:0] line, int last_stop,
                                            int source, int req_stop, int req_core, int txn);
        header_t header;
        header.opcode = opcode;
        header.broadcast = broadcast;
        header.line = line;
        header.stop = last_stop[4:0];
        header.source = source[4:0];
        header.req_stop = req_stop[4:0];
        header.req_core = req_core[1:0];
        header.txn = txn[3:0];
        return header;
    endfunction

    // Flits for the bench's upstream stops. Keys are (source, txn) pairs, and
    // sources 28 to 31 are kept for unrelated ack slots.
    class ifr_stimulus;
        ifr_rng        rng;
        ifr_scoreboard sb;
        bit            key_queued [512];
        int            key_busy_until [512];
        int            key_cursor;
        bit [39:0]     pool [$];
        int            core_limit;
        int            fill_percent;
        int            workload_line [2];

        function new(ifr_rng generator, ifr_scoreboard scoreboard);
            rng = generator;
            sb = scoreboard;
            for (int k = 0; k < 512; k++) begin
                key_queued[k] = 0;
                key_busy_until[k] = 0;
            end
            key_cursor = 0;
            core_limit = 4;
            fill_percent = 40;
            workload_line[0] = 0;
            workload_line[1] = 0;
        endfunction

        function int other_stop();
            int value;
            value = rng.below(27);
            if (value >= int'(sb.stop_id))
                value++;
            return value;
        endfunction

        function int local_or_other(int percent);
            return rng.chance(percent) ? int'(sb.stop_id) : other_stop();
        endfunction

        function bit key_open(int key);
            for (int d = 0; d < 2; d++)
                for (int i = 0; i < sb.open_acks[d].size(); i++)
                    if ({sb.open_acks[d][i].header.source, sb.open_acks[d][i].header.txn} == key[8:0])
                        return 1;
            return 0;
        endfunction

        function bit key_free(int key);
            return !key_queued[key] && sb.cycle >= key_busy_until[key] && !key_open(key);
        endfunction

        function int alloc_key(int source);
            int key;
            for (int t = 0; t < 16; t++) begin
                key = source * 16 + ((key_cursor + t) % 16);
                if (key_free(key)) begin
                    key_queued[key] = 1;
                    key_cursor = (key_cursor + t + 1) % 16;
                    return key;
                end
            end
            return -1;
        endfunction

        function int any_key();
            int key;
            key = -1;
            for (int tries = 0; key < 0 && tries < 1000; tries++)
                key = alloc_key(other_stop());
            return key;
        endfunction

        // A broadcast on a fresh key; ok is 0 when every key is in use
        function flit_t broadcast(bit [1:0] opcode, bit [39:0] line, bit local_request, int req_core,
                                  int last_stop, bit [511:0] data, bit [63:0] mask, output bit ok);
            int      key;
            header_t header;
            key = any_key();
            ok = key >= 0;
            header = make_header(opcode, 1, line, last_stop, key / 16,
                                 local_request ? int'(sb.stop_id) : other_stop(), req_core, key % 16);
            return make_flit(header, data, mask);
        endfunction

        function flit_t keyed_broadcast(bit [1:0] opcode, bit [39:0] line, int source, int txn,
                                        bit local_request, int req_core);
            header_t header;
            header = make_header(opcode, 1, line, int'(sb.stop_id), source,
                                 local_request ? int'(sb.stop_id) : other_stop(), req_core, txn);
            key_queued[source * 16 + txn] = 1;
            return make_flit(header, rng.line_data(), '1);
        endfunction

        function flit_t unicast(bit [1:0] opcode, bit [39:0] line, int destination, bit local_request,
                                int req_core, bit [511:0] data, bit [63:0] mask);
            header_t header;
            header = make_header(opcode, 0, line, destination, other_stop(),
                                 local_request ? int'(sb.stop_id) : other_stop(), req_core, rng.below(16));
            return make_flit(header, data, mask);
        endfunction

        function bit [63:0] random_mask();
            case (rng.below(5))
                0: return '1;
                1: return 64'd0;
                2: return 64'd1 << rng.below(64);
                default: return rng.word();
            endcase
        endfunction

        function bit [39:0] random_line();
            return {8'(rng.next()), rng.next()};
        endfunction

        function bit [39:0] bank_line(int bank, int set, int tag_seed);
            bit [29:0] tag;
            tag = {18'(rng.next()), tag_seed[11:0]};
            return line_from_bank(bank, set, tag);
        endfunction

        // Groups of lines that share a bank set and a directory set
        function void build_pool(int groups, int lines_per_group);
            bit [8:0]  base;
            bit [28:0] upper;
            bit [39:0] line;
            bit        seen;
            pool.delete();
            for (int g = 0; g < groups; g++) begin
                base = 9'(rng.next());
                for (int i = 0; i < lines_per_group; i++) begin
                    seen = 1;
                    for (int tries = 0; seen && tries < 100; tries++) begin
                        upper = {21'd0, 8'(rng.next())};
                        if (rng.chance(20))
                            upper = upper | {21'(rng.next()), 8'd0};
                        line = {upper, base, 2'(rng.next())};
                        seen = 0;
                        foreach (pool[k])
                            if (pool[k] == line)
                                seen = 1;
                    end
                    pool.push_back(line);
                end
            end
        endfunction

        function bit [39:0] pool_line();
            return pool[rng.below(pool.size())];
        endfunction

        function bit random_flit(output flit_t flit);
            bit [39:0] line;
            bit [1:0]  opcode;
            int        key;
            int        req_core;
            header_t   header;

            line = rng.chance(92) ? pool_line() : random_line();
            if (rng.below(100) < fill_percent)
                opcode = OP_FILL;
            else
                opcode = rng.chance(40) ? OP_UPDATE : rng.chance(75) ? OP_INVALIDATE : OP_RESERVED;
            req_core = rng.below(core_limit);
            if (rng.chance(80)) begin
                key = alloc_key(other_stop());
                if (key < 0)
                    return 0;
                header = make_header(opcode, 1, line, local_or_other(25), key / 16, local_or_other(55),
                                     req_core, key % 16);
            end else begin
                header = make_header(opcode, 0, line, local_or_other(60), other_stop(), local_or_other(55),
                                     req_core, rng.below(16));
            end
            flit = make_flit(header, rng.line_data(), random_mask());
            return 1;
        endfunction

        // Eastbound to banks 0 and 1 in half 0, westbound to banks 2 and 3 in half 1
        function bit workload_flit(int dirn, output flit_t flit);
            bit [39:0] line;
            bit [1:0]  opcode;
            int        key;
            int        pick;
            int        count;
            header_t   header;

            key = alloc_key(other_stop());
            if (key < 0)
                return 0;
            count = workload_line[dirn];
            workload_line[dirn]++;
            line = {29'(rng.next()), count[7:0], dirn[0], dirn[0], count[0]};
            pick = rng.below(100);
            opcode = pick < 70 ? OP_FILL : pick < 85 ? OP_UPDATE : OP_INVALIDATE;
            header = make_header(opcode, 1, line, local_or_other(50), key / 16, other_stop(), rng.below(4),
                                 key % 16);
            flit = make_flit(header, rng.line_data(), random_mask());
            return 1;
        endfunction

        function slot_t unrelated_slot();
            slot_t slot;
            slot = rng.word();
            slot[40:36] = 5'(28 + rng.below(4));
            slot[{1'b0, sb.stop_id}] = 0;
            return slot;
        endfunction
    endclass

endpackage
