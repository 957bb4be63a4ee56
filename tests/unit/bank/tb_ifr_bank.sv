// Bank partition unit testbench

`timescale 1ns/1ps

module tb_ifr_bank;

    localparam OP_FILL       = 2'd0;
    localparam OP_UPDATE     = 2'd1;
    localparam OP_INVALIDATE = 2'd2;
    localparam OP_DEBUG      = 2'd3;

    localparam int LATENCY = 5;
    localparam int IDS = 64;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         in_valid = 1'b0;
    logic [1:0]   in_op = 2'd0;
    logic [7:0]   in_set = 8'd0;
    logic [29:0]  in_tag = 30'd0;
    logic [511:0] in_data = 512'd0;
    logic [63:0]  in_mask = 64'd0;
    logic [5:0]   in_id = 6'd0;
    logic         inj_arm = 1'b0;
    logic         inj_kind = 1'b0;
    logic         inj_double = 1'b0;
    logic [6:0]   inj_bit0 = 7'd0;
    logic [6:0]   inj_bit1 = 7'd0;
    logic [2:0]   inj_word = 3'd0;

    wire          in_credit;
    wire          done_valid;
    wire [5:0]    done_id;
    wire          dbg_valid;
    wire [63:0]   dbg_data;
    wire [2:0]    dbg_status;
    wire          count_ce;
    wire          count_ue;
    wire          count_tag;
    wire          inj_done;
    wire [1:0]    scan_out;

    // Run the clock at 666 ps
    always #0.333 clk = ~clk;

    ifr_bank dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .scan_in    (2'b00),
        .scan_out   (scan_out),
        .in_valid   (in_valid),
        .in_op      (in_op),
        .in_set     (in_set),
        .in_tag     (in_tag),
        .in_data    (in_data),
        .in_mask    (in_mask),
        .in_id      (in_id),
        .in_credit  (in_credit),
        .done_valid (done_valid),
        .done_id    (done_id),
        .dbg_valid  (dbg_valid),
        .dbg_data   (dbg_data),
        .dbg_status (dbg_status),
        .count_ce   (count_ce),
        .count_ue   (count_ue),
        .count_tag  (count_tag),
        .inj_arm    (inj_arm),
        .inj_kind   (inj_kind),
        .inj_double (inj_double),
        .inj_bit0   (inj_bit0),
        .inj_bit1   (inj_bit1),
        .inj_word   (inj_word),
        .inj_done   (inj_done)
    );

    // Hold the reference state of the bank
    logic [31:0] model_entry [256][2];
    logic        model_valid [256][2];
    logic        model_replace [256];
    logic [63:0] model_data [256][2][8];
    logic [71:0] model_error [256][2][8];
    logic        model_known [256][2];

    logic        inject_pending = 1'b0;
    logic        inject_pending_kind;
    logic [71:0] inject_pending_code;
    logic [2:0]  inject_pending_word;
    logic [31:0] inject_pending_tag;

    typedef struct {
        logic [63:0] data;
        logic [2:0]  status;
    } debug_result_t;

    debug_result_t expected_debug [$];

    logic outstanding [IDS];
    int   send_edge [IDS];
    int   done_edge [IDS];
    int   expected_ce = 0;
    int   expected_ue = 0;
    int   expected_tag = 0;
    int   expected_inject = 0;
    int   seen_ce = 0;
    int   seen_ue = 0;
    int   seen_tag = 0;
    int   seen_inject = 0;
    int   credits = 0;
    int   errors = 0;
    int   flits_sent = 0;
    int   edge_count = 0;
    int   last_done_edge = 0;
    int   next_id = 0;
    int   last_id = 0;
    bit   exact_latency = 1'b0;

    // Count edges
    always @(posedge clk) begin
        edge_count <= edge_count + 1;
    end

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL edge %0d: %s", edge_count, message);
    endtask

    // Watch the outputs, half a cycle after each edge
    always @(negedge clk) begin
        if (!rst_n) begin
            if (in_credit || done_valid || dbg_valid || count_ce || count_ue || count_tag || inj_done)
                fail("output active during reset");
        end else begin
            if (in_credit)
                credits++;
            if (done_valid) begin
                if (!outstanding[done_id]) begin
                    fail($sformatf("completion of id %0d, which is not outstanding", done_id));
                end else begin
                    outstanding[done_id] = 1'b0;
                    done_edge[done_id] = edge_count;
                    last_done_edge = edge_count;
                    if (exact_latency && edge_count - send_edge[done_id] != LATENCY)
                        fail($sformatf("id %0d completed %0d edges after the input register, not %0d", done_id, edge_count - send_edge[done_id], LATENCY));
                end
            end
            if (dbg_valid) begin
                if (expected_debug.size() == 0) begin
                    fail("unexpected debug result");
                end else begin
                    debug_result_t expected;
                    expected = expected_debug.pop_front();
                    if (dbg_data !== expected.data || dbg_status !== expected.status)
                        fail($sformatf("debug read gave %h status %b, expected %h status %b", dbg_data, dbg_status, expected.data, expected.status));
                end
            end
            if (count_ce)
                seen_ce++;
            if (count_ue)
                seen_ue++;
            if (count_tag)
                seen_tag++;
            if (inj_done)
                seen_inject++;
        end
    end

    // Collect coverage of the stall and queue paths
    int hold_same_set = 0;
    int hold_queued_write = 0;
    int hold_queue_full = 0;
    int writes_queued = 0;
    int drains_deferred = 0;
    int queue_peak = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (dut.head_valid && (dut.stage6_match || dut.stage7_match || dut.stage8_match || dut.stage9_match))
                hold_same_set++;
            if (dut.head_valid && dut.queue_match)
                hold_queued_write++;
            if (dut.head_valid && dut.head_reads_line && dut.queue_full)
                hold_queue_full++;
            if (dut.write_push)
                writes_queued++;
            if (!dut.queue_empty && !dut.issue_line_read && dut.quiet_done)
                drains_deferred++;
            if (int'(dut.u_write_queue.count) > queue_peak)
                queue_peak = int'(dut.u_write_queue.count);
            if (int'(dut.u_write_queue.count) > 4)
                fail("write queue overflow");
            if (int'(dut.u_input_queue.count) > 4)
                fail("input queue overflow");
        end
    end

    // Advance to just after the next falling edge, where the bench drives
    task automatic next_cycle();
        @(negedge clk);
        #0.05;
    endtask

    function automatic logic [511:0] random_line();
        logic [511:0] line;
        for (int word = 0; word < 16; word++)
            line[32*word +: 32] = $urandom;
        return line;
    endfunction

    function automatic bit parity_good(input logic [31:0] entry);
        return ~^entry[30:0];
    endfunction

    function automatic int popcount(input logic [71:0] pattern);
        int count = 0;
        for (int bit_index = 0; bit_index < 72; bit_index++)
            count += int'(pattern[bit_index]);
        return count;
    endfunction

    // Apply one flit to the reference state, in the bank's processing order
    task automatic model_access(input logic [1:0] op, input int set, input logic [29:0] tag, input logic [511:0] data, input logic [63:0] mask, input int id);
        bit usable [2];
        bit hit [2];
        bit any_drop;
        bit any_hit;
        int hit_way;
        int way;

        any_drop = 1'b0;
        for (int w = 0; w < 2; w++) begin
            usable[w] = model_valid[set][w] && parity_good(model_entry[set][w]);
            hit[w] = usable[w] && model_entry[set][w][29:0] == tag;
            if (op != OP_DEBUG && model_valid[set][w] && !parity_good(model_entry[set][w])) begin
                model_valid[set][w] = 1'b0;
                any_drop = 1'b1;
            end
        end
        any_hit = hit[0] || hit[1];
        hit_way = hit[0] ? 0 : 1;
        if (any_drop)
            expected_tag++;

        case (op)
            OP_FILL: begin
                if (any_hit) begin
                    way = hit_way;
                end else begin
                    way = !usable[0] ? 0 : (!usable[1] ? 1 : int'(model_replace[set]));
                    model_entry[set][way] = {1'b0, ^tag, tag};
                    if (inject_pending && inject_pending_kind) begin
                        model_entry[set][way] ^= inject_pending_tag;
                        inject_pending = 1'b0;
                        expected_inject++;
                    end
                    model_valid[set][way] = 1'b1;
                end
                for (int word = 0; word < 8; word++) begin
                    model_data[set][way][word] = data[64*word +: 64];
                    model_error[set][way][word] = 72'd0;
                end
                if (inject_pending && !inject_pending_kind) begin
                    model_error[set][way][inject_pending_word] = inject_pending_code;
                    inject_pending = 1'b0;
                    expected_inject++;
                end
                model_known[set][way] = 1'b1;
                model_replace[set] = (way == 0);
            end
            OP_UPDATE: begin
                if (any_hit) begin
                    bit single;
                    bit multiple;
                    single = 1'b0;
                    multiple = 1'b0;
                    for (int word = 0; word < 8; word++) begin
                        if (popcount(model_error[set][hit_way][word]) == 1)
                            single = 1'b1;
                        if (popcount(model_error[set][hit_way][word]) >= 2)
                            multiple = 1'b1;
                    end
                    if (multiple) begin
                        model_valid[set][hit_way] = 1'b0;
                        expected_ue++;
                    end else begin
                        if (single)
                            expected_ce++;
                        for (int byte_index = 0; byte_index < 64; byte_index++)
                            if (mask[byte_index])
                                model_data[set][hit_way][byte_index / 8][8*(byte_index % 8) +: 8] = data[8*byte_index +: 8];
                        for (int word = 0; word < 8; word++)
                            model_error[set][hit_way][word] = 72'd0;
                        if (inject_pending && !inject_pending_kind) begin
                            model_error[set][hit_way][inject_pending_word] = inject_pending_code;
                            inject_pending = 1'b0;
                            expected_inject++;
                        end
                    end
                end
            end
            OP_INVALIDATE: begin
                if (any_hit)
                    model_valid[set][hit_way] = 1'b0;
            end
            default: begin
                debug_result_t result;
                logic [71:0] error;
                int count;
                way = int'(tag[3]);
                error = model_error[set][way][tag[2:0]];
                count = popcount(error);
                result.data = model_data[set][way][tag[2:0]];
                if (count >= 2)
                    result.data ^= error[63:0];
                result.status = {count >= 2, count == 1, model_valid[set][way]};
                expected_debug.push_back(result);
            end
        endcase

        if (op != OP_DEBUG)
            outstanding[id] = 1'b1;
    endtask

    // Send one flit as the top would, spending a credit
    task automatic send(input logic [1:0] op, input int set, input logic [29:0] tag, input logic [511:0] data, input logic [63:0] mask);
        int id;
        int waited;
        waited = 0;
        while (credits == 0 || outstanding[next_id]) begin
            in_valid = 1'b0;
            next_id = (next_id + 1) % IDS;
            if (credits == 0 || next_id == 0) begin
                next_cycle();
                waited++;
            end
            if (waited == 1000) begin
                fail("no credit or free id for 1000 cycles");
                $finish;
            end
        end
        id = next_id;
        last_id = id;
        next_id = (next_id + 1) % IDS;
        credits--;
        model_access(op, set, tag, data, mask, id);
        send_edge[id] = edge_count + 1;
        flits_sent++;
        in_valid = 1'b1;
        in_op = op;
        in_set = set[7:0];
        in_tag = tag;
        in_data = data;
        in_mask = mask;
        in_id = id[5:0];
        next_cycle();
        in_valid = 1'b0;
    endtask

    task automatic debug_read(input int set, input int way, input int word);
        send(OP_DEBUG, set, {26'd0, way[0], word[2:0]}, random_line(), 64'd0);
    endtask

    function automatic int outstanding_count();
        int count = 0;
        for (int id = 0; id < IDS; id++)
            count += int'(outstanding[id]);
        return count;
    endfunction

    // Wait until every flit has completed and every credit has come back
    task automatic drain(input string label);
        int waited = 0;
        in_valid = 1'b0;
        while (outstanding_count() != 0 || expected_debug.size() != 0 || credits != 4) begin
            next_cycle();
            waited++;
            if (waited > 200) begin
                fail($sformatf("%s: bank did not drain (%0d outstanding, %0d debug, %0d credits)", label, outstanding_count(), expected_debug.size(), credits));
                return;
            end
        end
        repeat (3) next_cycle();
        if (seen_ce != expected_ce || seen_ue != expected_ue || seen_tag != expected_tag || seen_inject != expected_inject)
            fail($sformatf("%s: events ce %0d/%0d ue %0d/%0d tag %0d/%0d inject %0d/%0d (seen/expected)", label, seen_ce, expected_ce, seen_ue, expected_ue, seen_tag, expected_tag, seen_inject, expected_inject));
    endtask

    // Arm an injection while the bank is idle, so the next write of its kind takes it
    task automatic arm_injection(input bit kind, input bit double_flip, input int bit0, input int bit1, input int word);
        inj_kind = kind;
        inj_double = double_flip;
        inj_bit0 = bit0[6:0];
        inj_bit1 = bit1[6:0];
        inj_word = word[2:0];
        inj_arm = 1'b1;
        inject_pending = 1'b1;
        inject_pending_kind = kind;
        inject_pending_word = word[2:0];
        inject_pending_code = ((72'd1 << bit0) | (double_flip ? (72'd1 << bit1) : 72'd0));
        inject_pending_tag = ((32'd1 << bit0) | (double_flip ? (32'd1 << bit1) : 32'd0));
        next_cycle();
        next_cycle();
    endtask

    task automatic disarm_injection();
        inj_arm = 1'b0;
        inject_pending = 1'b0;
        next_cycle();
        next_cycle();
    endtask

    task automatic check_model(input string label, input int set, input int way, input bit valid, input logic [29:0] tag);
        if (model_valid[set][way] != valid || (valid && model_entry[set][way][29:0] != tag))
            fail($sformatf("%s: reference state disagrees with the expected outcome", label));
    endtask

    task automatic check_debug_line(input int set, input int way);
        for (int word = 0; word < 8; word++)
            debug_read(set, way, word);
    endtask

    // Reset the bank, release it and return one cycle later with the first credit
    int credit_log [$];
    int release_edge;

    always @(negedge clk) begin
        if (rst_n && in_credit)
            credit_log.push_back(edge_count);
    end

    task automatic apply_reset(input int cycles);
        rst_n = 1'b0;
        in_valid = 1'b0;
        inj_arm = 1'b0;
        inject_pending = 1'b0;
        repeat (cycles) next_cycle();
        credits = 0;
        for (int id = 0; id < IDS; id++)
            outstanding[id] = 1'b0;
        expected_debug.delete();
        for (int set = 0; set < 256; set++) begin
            model_replace[set] = 1'b0;
            for (int way = 0; way < 2; way++) begin
                model_valid[set][way] = 1'b0;
                model_known[set][way] = 1'b0;
            end
        end
        seen_ce = 0;
        seen_ue = 0;
        seen_tag = 0;
        seen_inject = 0;
        expected_ce = 0;
        expected_ue = 0;
        expected_tag = 0;
        expected_inject = 0;
        credit_log.delete();
        rst_n = 1'b1;
        release_edge = edge_count + 1;
        next_cycle();
    endtask

    // Check that the first four credits come on the four edges after reset
    task automatic check_reset_credits();
        if (credit_log.size() < 4) begin
            fail($sformatf("only %0d credits after reset", credit_log.size()));
            return;
        end
        for (int index = 0; index < 4; index++)
            if (credit_log[index] != release_edge + index)
                fail($sformatf("credit %0d after reset came on edge %0d, expected %0d", index, credit_log[index], release_edge + index));
    endtask

    // Send a flit to an idle bank and check that it completes five edges after the input register
    task automatic uncontended(input string label, input logic [1:0] op, input int set, input logic [29:0] tag, input logic [511:0] data, input logic [63:0] mask);
        exact_latency = 1'b1;
        send(op, set, tag, data, mask);
        drain(label);
        exact_latency = 1'b0;
        $display("bench: %s done", label);
    endtask

    int dbg_edge;

    always @(negedge clk) begin
        if (rst_n && dbg_valid)
            dbg_edge = edge_count;
    end

    task automatic directed_tests();
        logic [511:0] line_a;
        logic [511:0] line_b;
        logic [511:0] line_c;
        int start;
        int first_id;

        line_a = random_line();
        line_b = random_line();
        line_c = random_line();

        // Install in way 0, then time every op on an idle bank
        uncontended("fill miss", OP_FILL, 5, 30'h1111, line_a, 64'd0);
        check_model("fill miss", 5, 0, 1'b1, 30'h1111);
        uncontended("fill hit", OP_FILL, 5, 30'h1111, line_a, 64'd0);
        uncontended("update miss", OP_UPDATE, 5, 30'h2222, random_line(), {64{1'b1}});
        uncontended("update hit", OP_UPDATE, 5, 30'h1111, random_line(), 64'h0000_ffff_0000_00f0);
        uncontended("invalidate miss", OP_INVALIDATE, 5, 30'h2222, 512'd0, 64'd0);

        // Time a debug read
        start = edge_count + 1;
        debug_read(5, 0, 1);
        drain("debug read");
        if (dbg_edge - start != LATENCY)
            fail($sformatf("debug read took %0d edges, not %0d", dbg_edge - start, LATENCY));
        check_debug_line(5, 0);
        drain("debug line");

        // Install a second tag in way 1, then evict by the replacement bit
        uncontended("install way 1", OP_FILL, 5, 30'h2222, line_b, 64'd0);
        check_model("install way 1", 5, 1, 1'b1, 30'h2222);
        uncontended("evict", OP_FILL, 5, 30'h3333, line_c, 64'd0);
        check_model("evict", 5, 0, 1'b1, 30'h3333);
        check_model("evict", 5, 1, 1'b1, 30'h2222);
        check_debug_line(5, 0);
        check_debug_line(5, 1);
        drain("eviction lines");
        uncontended("update of evicted line", OP_UPDATE, 5, 30'h1111, random_line(), {64{1'b1}});

        // Point the replacement bit at way 0 with a fill hit in way 1
        uncontended("fill hit way 1", OP_FILL, 5, 30'h2222, line_b, 64'd0);
        uncontended("evict way 0", OP_FILL, 5, 30'h4444, line_a, 64'd0);
        check_model("evict way 0", 5, 0, 1'b1, 30'h4444);

        // Invalidate a way and install into it
        uncontended("invalidate hit", OP_INVALIDATE, 5, 30'h2222, 512'd0, 64'd0);
        check_model("invalidate hit", 5, 1, 1'b0, 30'h2222);
        debug_read(5, 1, 0);
        drain("invalid line status");
        uncontended("install freed way", OP_FILL, 5, 30'h5555, line_c, 64'd0);
        check_model("install freed way", 5, 1, 1'b1, 30'h5555);

        // Flip a parity bit, so the next access drops the line
        uncontended("fill set 9 way 0", OP_FILL, 9, 30'h0abc, line_a, 64'd0);
        arm_injection(1'b1, 1'b0, 30, 0, 0);
        uncontended("tag parity install", OP_FILL, 9, 30'h0def, line_b, 64'd0);
        disarm_injection();
        uncontended("dropped by parity", OP_UPDATE, 9, 30'h0def, random_line(), {64{1'b1}});
        check_model("dropped by parity", 9, 1, 1'b0, 30'h0def);
        if (seen_tag != 1)
            fail("tag parity error was not counted once");
        uncontended("reinstall after drop", OP_FILL, 9, 30'h0def, line_b, 64'd0);
        check_model("reinstall after drop", 9, 1, 1'b1, 30'h0def);

        // Flip the spare bit, which leaves the entry usable
        arm_injection(1'b1, 1'b0, 31, 0, 0);
        uncontended("spare bit install", OP_FILL, 10, 30'h0777, line_a, 64'd0);
        disarm_injection();
        uncontended("spare bit hit", OP_UPDATE, 10, 30'h0777, random_line(), 64'hffff);

        // Flip two tag bits, which keeps parity and changes the tag
        arm_injection(1'b1, 1'b1, 0, 1, 0);
        uncontended("two tag bits", OP_FILL, 11, 30'h0770, line_a, 64'd0);
        disarm_injection();
        uncontended("old tag misses", OP_UPDATE, 11, 30'h0770, random_line(), {64{1'b1}});
        uncontended("flipped tag hits", OP_INVALIDATE, 11, 30'h0773, 512'd0, 64'd0);
        check_model("flipped tag hits", 11, 0, 1'b0, 30'h0773);

        // Flip nothing for tag bit numbers past the entry, though the injection counts
        arm_injection(1'b1, 1'b0, 62, 0, 0);
        uncontended("tag bit past the entry", OP_FILL, 12, 30'h0780, line_a, 64'd0);
        disarm_injection();
        uncontended("entry kept with one bit past", OP_UPDATE, 12, 30'h0780, random_line(), {64{1'b1}});
        check_model("entry kept with one bit past", 12, 0, 1'b1, 30'h0780);
        arm_injection(1'b1, 1'b1, 32, 33, 0);
        uncontended("two tag bits past the entry", OP_FILL, 13, 30'h0781, line_a, 64'd0);
        disarm_injection();
        uncontended("entry kept with two bits past", OP_UPDATE, 13, 30'h0781, random_line(), {64{1'b1}});
        check_model("entry kept with two bits past", 13, 0, 1'b1, 30'h0781);
        check_debug_line(12, 0);
        check_debug_line(13, 0);
        drain("tag bits past the entry");

        // Flip the one bit in range of a double injection, which breaks parity
        arm_injection(1'b1, 1'b1, 3, 36, 0);
        uncontended("second tag bit past the entry", OP_FILL, 14, 30'h0782, line_b, 64'd0);
        disarm_injection();
        uncontended("dropped by the first bit", OP_UPDATE, 14, 30'h0782, random_line(), {64{1'b1}});
        check_model("dropped by the first bit", 14, 0, 1'b0, 30'h0782);
        arm_injection(1'b1, 1'b1, 69, 7, 0);
        uncontended("first tag bit past the entry", OP_FILL, 15, 30'h0783, line_b, 64'd0);
        disarm_injection();
        uncontended("dropped by the second bit", OP_UPDATE, 15, 30'h0783, random_line(), {64{1'b1}});
        check_model("dropped by the second bit", 15, 0, 1'b0, 30'h0783);
        if (seen_tag != 3)
            fail("tag errors from one bit in range were not counted");

        // Correct and count a single data error
        arm_injection(1'b0, 1'b0, 17, 0, 3);
        uncontended("fill with single error", OP_FILL, 20, 30'h1234, line_a, 64'd0);
        disarm_injection();
        check_debug_line(20, 0);
        drain("single error status");
        uncontended("update corrects", OP_UPDATE, 20, 30'h1234, random_line(), 64'h00ff_0000_0000_0000);
        if (seen_ce != 1)
            fail("correctable error was not counted once");
        check_debug_line(20, 0);
        drain("after correction");

        // Correct a check-bit error
        arm_injection(1'b0, 1'b0, 70, 0, 7);
        uncontended("fill with check error", OP_FILL, 21, 30'h1235, line_b, 64'd0);
        disarm_injection();
        check_debug_line(21, 0);
        drain("check error status");
        uncontended("update corrects check", OP_UPDATE, 21, 30'h1235, random_line(), 64'd1);

        // Drop the line on a double error
        arm_injection(1'b0, 1'b1, 2, 66, 5);
        uncontended("fill with double error", OP_FILL, 22, 30'h1236, line_c, 64'd0);
        disarm_injection();
        check_debug_line(22, 0);
        drain("double error status");
        uncontended("update sees double error", OP_UPDATE, 22, 30'h1236, random_line(), 64'h1);
        check_model("update sees double error", 22, 0, 1'b0, 30'h1236);
        if (seen_ue != 1)
            fail("uncorrectable error was not counted once");
        check_debug_line(22, 0);
        drain("after double error");

        // Inject into an update write-back, once per arm
        uncontended("fill set 23", OP_FILL, 23, 30'h0023, line_a, 64'd0);
        arm_injection(1'b0, 1'b0, 40, 0, 1);
        uncontended("update takes injection", OP_UPDATE, 23, 30'h0023, random_line(), 64'hff00);
        inject_pending = 1'b0;
        uncontended("second write under same arm", OP_FILL, 24, 30'h0024, line_b, 64'd0);
        disarm_injection();
        check_debug_line(23, 0);
        check_debug_line(24, 0);
        drain("one injection per arm");

        // Inject a bit number past the codeword
        arm_injection(1'b0, 1'b0, 100, 0, 0);
        uncontended("out-of-range bit", OP_FILL, 25, 30'h0025, line_c, 64'd0);
        disarm_injection();
        check_debug_line(25, 0);
        drain("out-of-range bit");

        // Hold a same-set update until the fill has written
        send(OP_FILL, 30, 30'h0300, line_a, 64'd0);
        first_id = last_id;
        send(OP_UPDATE, 30, 30'h0300, line_b, 64'h0f0f_0f0f_0f0f_0f0f);
        drain("same-set hold");
        if (done_edge[last_id] - done_edge[first_id] != LATENCY)
            fail($sformatf("same-set update completed %0d edges after the fill, not %0d", done_edge[last_id] - done_edge[first_id], LATENCY));
        check_debug_line(30, 0);
        drain("same-set data");
        $display("bench: same-set hold done");

        // Measure four fills and an update to other sets
        for (int set = 40; set < 45; set++)
            send(OP_FILL, set, 30'(set + 'h400), random_line(), 64'd0);
        drain("write queue setup");
        start = edge_count + 1;
        for (int set = 40; set < 44; set++)
            send(OP_FILL, set, 30'(set + 'h400), random_line(), 64'd0);
        send(OP_UPDATE, 44, 30'h042c, random_line(), 64'hff);
        drain("write queue case");
        $display("bench: four fills and an update took %0d cycles", last_done_edge - (start + LATENCY) + 1);
        if (last_done_edge - (start + LATENCY) + 1 != 6)
            fail($sformatf("four fills and an update took %0d cycles, not 6", last_done_edge - (start + LATENCY) + 1));
        for (int set = 40; set < 45; set++)
            check_debug_line(set, 0);
        drain("write queue data");

        // Hold flits behind queued writes to their sets
        for (int set = 40; set < 44; set++)
            send(OP_FILL, set, 30'(set + 'h400), random_line(), 64'd0);
        send(OP_UPDATE, 44, 30'h042c, random_line(), 64'hff);
        send(OP_UPDATE, 40, 30'h0428, random_line(), 64'hff00);
        send(OP_UPDATE, 41, 30'h0429, random_line(), {64{1'b1}});
        drain("queued write hazard");
        for (int set = 40; set < 45; set++)
            check_debug_line(set, 0);
        drain("queued write data");

        // Fill the write queue with back-to-back updates until it holds the next read
        for (int set = 50; set < 60; set++)
            send(OP_FILL, set, 30'h0500, random_line(), 64'd0);
        drain("queue full setup");
        for (int set = 50; set < 60; set++)
            send(OP_UPDATE, set, 30'h0500, random_line(), 64'h1 << set);

        // Let misses at stage 10 take the completion port ahead of the drain
        for (int set = 70; set < 74; set++)
            send(OP_INVALIDATE, set, 30'h0500, 512'd0, 64'd0);
        drain("queue full");
        for (int set = 50; set < 60; set++)
            check_debug_line(set, 0);
        drain("queue full data");

        // Sustain one fill per cycle to different sets
        send(OP_FILL, 80, 30'h0800, random_line(), 64'd0);
        first_id = last_id;
        for (int set = 81; set < 96; set++)
            send(OP_FILL, set, 30'h0800, random_line(), 64'd0);
        drain("sustained fills");
        $display("bench: sixteen fills completed over %0d edges", done_edge[last_id] - done_edge[first_id] + 1);
        if (done_edge[last_id] - done_edge[first_id] != 15)
            fail("sixteen fills to different sets did not complete on consecutive edges");
    endtask

    // Run random traffic over a pool of sets, with or without idle gaps
    task automatic random_tests(input int count, input int pool, input bit gaps);
        int sets [];
        logic [29:0] tags [3];
        sets = new[pool];
        for (int index = 0; index < pool; index++)
            sets[index] = $urandom_range(255);
        for (int index = 0; index < 3; index++)
            tags[index] = 30'($urandom);

        for (int flit = 0; flit < count; flit++) begin
            int pick;
            int set;
            logic [29:0] tag;
            logic [63:0] mask;

            // Stop now and then to inject an error into an idle bank
            if (flit % 97 == 96) begin
                drain("random quiet point");
                disarm_injection();
                case ($urandom_range(3))
                    0: arm_injection(1'b1, 1'($urandom_range(1)), $urandom_range(31), $urandom_range(31), 0);
                    default: begin
                        int first;
                        int second;
                        first = $urandom_range(71);
                        second = (first + 1 + $urandom_range(70)) % 72;
                        arm_injection(1'b0, 1'($urandom_range(1)), first, second, $urandom_range(7));
                    end
                endcase
            end

            // Drop the arm once the bank has applied it
            if (inj_arm && !inject_pending && seen_inject == expected_inject)
                inj_arm = 1'b0;

            set = sets[$urandom_range(pool - 1)];
            tag = tags[$urandom_range(2)];
            case ($urandom_range(3))
                0: mask = {64{1'b1}};
                1: mask = 64'd0;
                default: mask = {$urandom, $urandom};
            endcase
            pick = $urandom_range(99);
            if (pick < 35) begin
                send(OP_FILL, set, tag, random_line(), mask);
            end else if (pick < 65) begin
                send(OP_UPDATE, set, tag, random_line(), mask);
            end else if (pick < 80) begin
                send(OP_INVALIDATE, set, tag, random_line(), mask);
            end else begin
                int way;
                way = $urandom_range(1);
                if (model_known[set][way])
                    debug_read(set, way, $urandom_range(7));
                else
                    send(OP_UPDATE, set, tag, random_line(), mask);
            end
            if (gaps && $urandom_range(2) == 0)
                repeat ($urandom_range(3)) next_cycle();
        end
        drain("random traffic");
        disarm_injection();

        // Read back every known line of the sets used
        for (int index = 0; index < pool; index++)
            for (int way = 0; way < 2; way++)
                if (model_known[sets[index]][way])
                    check_debug_line(sets[index], way);
        drain("random read-back");
    endtask

    // Reset in mid-traffic, then send at the first credit
    task automatic reset_tests();
        for (int set = 60; set < 64; set++)
            send(OP_FILL, set, 30'h0600, random_line(), 64'd0);
        send(OP_UPDATE, 60, 30'h0600, random_line(), 64'hff);
        send(OP_UPDATE, 61, 30'h0600, random_line(), 64'hff);
        apply_reset(4);
        uncontended("first flit after reset", OP_UPDATE, 60, 30'h0600, random_line(), {64{1'b1}});
        check_reset_credits();
        check_model("reset clears valid", 60, 0, 1'b0, 30'h0600);
        uncontended("install after reset", OP_FILL, 60, 30'h0600, random_line(), 64'd0);
        check_model("install after reset", 60, 0, 1'b1, 30'h0600);
        check_debug_line(60, 0);
        drain("after reset");
    endtask

    initial begin
        int seed;
        int flits;
        int full_before_wide;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("flits=%d", flits))
            flits = 3000;
        void'($urandom(seed));
        $display("bench: seed %0d, %0d random flits", seed, flits);

        for (int set = 0; set < 256; set++)
            for (int way = 0; way < 2; way++)
                model_entry[set][way] = 32'd0;
        for (int id = 0; id < IDS; id++)
            outstanding[id] = 1'b0;

        apply_reset(6);
        drain("initial credits");
        check_reset_credits();
        $display("bench: reset credits done");

        directed_tests();
        $display("bench: directed tests done, %0d errors", errors);

        random_tests(flits, 6, 1'b1);
        $display("bench: random tests on 6 sets done, %0d errors", errors);

        full_before_wide = hold_queue_full;
        random_tests(flits, 48, 1'b0);
        $display("bench: random tests on 48 sets done, %0d errors, %0d full-queue holds", errors, hold_queue_full - full_before_wide);
        if (hold_queue_full == full_before_wide)
            fail("random traffic never filled the write queue");

        reset_tests();
        $display("bench: reset tests done, %0d errors", errors);

        $display("bench: %0d flits, holds: same set %0d, queued write %0d, queue full %0d", flits_sent, hold_same_set, hold_queued_write, hold_queue_full);
        $display("bench: writes queued %0d, drains deferred %0d, queue peak %0d", writes_queued, drains_deferred, queue_peak);
        if (hold_same_set == 0 || hold_queued_write == 0 || hold_queue_full == 0 || drains_deferred == 0 || queue_peak != 4)
            fail("the traffic did not reach every stall and queue case");

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL with %0d errors", errors);
        $finish;
    end

    // Stop a hung run
    initial begin
        #1ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
