// Directory partition unit bench

`timescale 1ns/1ps

module ifr_dir_tb;

    localparam [47:0] INVALIDATE_ALL = 48'h8000_0000_0000;
    localparam int MAX_FLITS = 8192;
    localparam int NO_HALF = 2;

    // Clock and reset
    real period_ns = 0.666;
    reg  clk = 1'b0;
    reg  rst_n = 1'b0;
    int  edge_count = 0;

    always #(period_ns / 2.0) clk = ~clk;

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
    end

    // Device under test
    reg  [1:0]   h_valid;
    reg  [1:0]   h_op [2];
    reg  [7:0]   h_set [2];
    reg  [30:0]  h_tag [2];
    reg  [1:0]   h_local;
    reg  [1:0]   h_core [2];
    reg  [5:0]   h_id [2];
    wire [1:0]   h_credit;
    wire [1:0]   h_done_valid;
    wire [5:0]   h_done_id [2];
    wire [3:0]   core_valid;
    wire [191:0] core_payload;
    reg  [3:0]   core_ready;
    reg  [3:0]   core_enable;
    wire [1:0]   count_ce;
    wire [1:0]   count_ue;
    reg          inj_arm;
    reg          inj_double;
    reg  [6:0]   inj_bit0;
    reg  [6:0]   inj_bit1;
    wire         inj_done;
    wire [1:0]   scan_out;

    ifr_dir dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .scan_in       (2'd0),
        .scan_out      (scan_out),
        .h0_valid      (h_valid[0]),
        .h0_op         (h_op[0]),
        .h0_set        (h_set[0]),
        .h0_tag        (h_tag[0]),
        .h0_local      (h_local[0]),
        .h0_core       (h_core[0]),
        .h0_id         (h_id[0]),
        .h0_credit     (h_credit[0]),
        .h0_done_valid (h_done_valid[0]),
        .h0_done_id    (h_done_id[0]),
        .h1_valid      (h_valid[1]),
        .h1_op         (h_op[1]),
        .h1_set        (h_set[1]),
        .h1_tag        (h_tag[1]),
        .h1_local      (h_local[1]),
        .h1_core       (h_core[1]),
        .h1_id         (h_id[1]),
        .h1_credit     (h_credit[1]),
        .h1_done_valid (h_done_valid[1]),
        .h1_done_id    (h_done_id[1]),
        .core_valid    (core_valid),
        .core_payload  (core_payload),
        .core_ready    (core_ready),
        .core_enable   (core_enable),
        .count_ce      (count_ce),
        .count_ue      (count_ue),
        .inj_arm       (inj_arm),
        .inj_double    (inj_double),
        .inj_bit0      (inj_bit0),
        .inj_bit1      (inj_bit1),
        .inj_done      (inj_done)
    );

    // Errors and the random source
    int errors = 0;
    bit wrong_expectation = 0;
    int unsigned random_state = 32'h1234_5678;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int unsigned pick(int unsigned range);
        return next_random() % range;
    endfunction

    task automatic fail(string text);
        errors++;
        $display("ERROR at edge %0d: %s", edge_count, text);
    endtask

    // Flits
    bit [1:0]  flit_half [MAX_FLITS];
    bit [1:0]  flit_op [MAX_FLITS];
    bit [7:0]  flit_set [MAX_FLITS];
    bit [30:0] flit_tag [MAX_FLITS];
    bit        flit_local [MAX_FLITS];
    bit [1:0]  flit_core [MAX_FLITS];
    int        flit_edge5 [MAX_FLITS];
    int        flit_done_edge [MAX_FLITS];
    int        flit_outstanding [MAX_FLITS];
    int        flit_count = 0;

    int send_next [2];
    int done_next [2];
    int credits [2];
    int credit_log [$];
    int reset_edge = 0;
    int release_edge = 0;

    // Reference directory
    bit [30:0] model_tag [2][256][16];
    bit        model_valid [2][256][16];
    bit [3:0]  model_sharers [2][256][16];
    bit [42:0] model_flip [2][256][16];
    bit        model_inject = 0;
    bit [42:0] model_inject_mask;
    int        expect_ce [2];
    int        expect_ue [2];
    int        expect_inj_done = 0;
    int        seen_ce [2];
    int        seen_ue [2];
    int        seen_inj_done = 0;

    // Expected invalidates in model order, each {core, half, flit number plus one, payload},
    // with half 2 for the start-up invalidate-alls. One plain queue is kept, because
    // pushes into an array of queues from a task lose entries in this simulator.
    bit [67:0] expect_list [$];

    // Accepted invalidates
    int        log_core [$];
    bit [47:0] log_payload [$];
    int        log_edge [$];

    // Core ready control
    int  ready_percent = 100;
    int  ready_hold_until [4];
    bit  auto_disarm = 1;

    function automatic bit [47:0] line_payload(int half, bit [7:0] set, bit [30:0] tag);
        return {8'd0, tag[30:2], set, half[0], tag[1:0]};
    endfunction

    function automatic int lowest_way(bit [15:0] bits);
        for (int w = 0; w < 16; w++)
            if (bits[w])
                return w;
        return -1;
    endfunction

    // Apply one flit to the reference directory in its half's order
    task automatic model_flit(int n);
        int h = flit_half[n];
        int s = flit_set[n];
        bit [30:0] t = flit_tag[n];
        bit any_ce = 0;
        bit any_ue = 0;
        bit [15:0] match = 0;
        bit [15:0] free = 0;
        bit [3:0] hit_sharers = 0;
        bit [3:0] mask;
        bit [47:0] payload;
        bit is_invalidate = flit_op[n][1];
        bit install = (flit_op[n] == 2'd0) && flit_local[n];
        bit hit;
        bit evict;
        int replace_way = t[3:0] ^ t[7:4];
        int way = -1;

        for (int w = 0; w < 16; w++) begin
            if (model_flip[h][s][w] != 0) begin
                if ($countones(model_flip[h][s][w]) == 1) begin
                    any_ce = 1;
                end else begin
                    any_ue = 1;
                    model_valid[h][s][w] = 0;
                    model_tag[h][s][w] = 0;
                    model_sharers[h][s][w] = 0;
                end
                model_flip[h][s][w] = 0;
            end
        end

        for (int w = 0; w < 16; w++) begin
            match[w] = model_valid[h][s][w] && (model_tag[h][s][w] == t);
            free[w] = !model_valid[h][s][w];
            if (match[w])
                hit_sharers |= model_sharers[h][s][w];
        end
        hit = (match != 0);
        evict = install && !hit && (free == 0);

        if (install)
            mask = evict ? model_sharers[h][s][replace_way] : 4'd0;
        else
            mask = hit ? hit_sharers : 4'd0;
        payload = line_payload(h, s[7:0], evict ? model_tag[h][s][replace_way] : t);
        if (any_ue) begin
            mask = 4'hf;
            payload = INVALIDATE_ALL;
        end

        if (is_invalidate && hit) begin
            way = lowest_way(match);
            model_valid[h][s][way] = 0;
            model_sharers[h][s][way] = 0;
        end else if (install) begin
            way = hit ? lowest_way(match) : (free != 0 ? lowest_way(free) : replace_way);
            model_sharers[h][s][way] = (hit ? model_sharers[h][s][way] : 4'd0) | (4'd1 << flit_core[n]);
            model_valid[h][s][way] = 1;
            model_tag[h][s][way] = t;
        end

        if (way >= 0 && model_inject) begin
            model_flip[h][s][way] = model_inject_mask;
            model_inject = 0;
            expect_inj_done++;
        end

        expect_ce[h] += any_ce;
        expect_ue[h] += any_ue;
        flit_outstanding[n] = 0;
        for (int c = 0; c < 4; c++) begin
            if (mask[c] && core_enable[c]) begin
                expect_list.push_back({2'(c), 2'(h), 16'(n + 1), payload});
                flit_outstanding[n]++;
            end
        end
    endtask

    // Queue a flit; the cycle process numbers it and applies it to the model
    bit [44:0] request_queue [$];

    function automatic int next_flit();
        return flit_count + request_queue.size();
    endfunction

    task automatic send(int half, bit [1:0] op, bit [7:0] set, bit [30:0] tag, bit local_stop, bit [1:0] core);
        request_queue.push_back({half[0], op, set, tag, local_stop, core});
    endtask

    task automatic take_requests();
        while (request_queue.size() != 0) begin
            bit [44:0] request = request_queue[0];
            int n = flit_count;
            void'(request_queue.pop_front());
            if (n >= MAX_FLITS) begin
                fail("flit table full");
                continue;
            end
            flit_count++;
            flit_half[n] = {1'b0, request[44]};
            flit_op[n] = request[43:42];
            flit_set[n] = request[41:34];
            flit_tag[n] = request[33:3];
            flit_local[n] = request[2];
            flit_core[n] = request[1:0];
            flit_edge5[n] = -1;
            flit_done_edge[n] = -1;
            model_flit(n);
        end
    endtask

    // Watch the outputs once per cycle, between edges
    bit        last_valid [4];
    bit [47:0] last_payload [4];
    bit        last_ready [4];
    bit        checking = 0;
    bit        in_reset = 1;

    task automatic watch_outputs();
        if ($isunknown({core_valid, h_credit, h_done_valid, count_ce, count_ue, inj_done}))
            fail("a control output is unknown");
        for (int h = 0; h < 2; h++) begin
            if (h_credit[h]) begin
                credits[h]++;
                credit_log.push_back(edge_count * 2 + h);
                if (credits[h] > 4)
                    fail($sformatf("half %0d returned more than 4 credits", h));
            end
            if (h_done_valid[h] && $isunknown(h_done_id[h]))
                fail($sformatf("half %0d completed an unknown id", h));
            if (h_done_valid[h]) begin
                int n = next_of_half(h, done_next[h]);
                if (n < 0) begin
                    fail($sformatf("half %0d completed id %0d with nothing in flight", h, h_done_id[h]));
                end else begin
                    done_next[h] = n + 1;
                    flit_done_edge[n] = edge_count;
                    if (h_done_id[h] !== n[5:0])
                        fail($sformatf("half %0d completed id %0d, expected %0d", h, h_done_id[h], n[5:0]));
                    if (flit_outstanding[n] != 0)
                        fail($sformatf("flit %0d completed with %0d invalidates not accepted", n, flit_outstanding[n]));
                end
            end
            seen_ce[h] += count_ce[h];
            seen_ue[h] += count_ue[h];
        end
        seen_inj_done += inj_done;
        if (inj_done && auto_disarm)
            inj_arm = 1'b0;

        // Hold valid and payload until accepted
        for (int c = 0; c < 4; c++) begin
            bit [47:0] payload = core_payload[c*48 +: 48];
            if (core_valid[c] && $isunknown(core_payload[c*48 +: 48]))
                fail($sformatf("core %0d shows an unknown payload", c));
            if (last_valid[c] && !last_ready[c]) begin
                if (!core_valid[c])
                    fail($sformatf("core %0d valid dropped without a transfer", c));
                else if (payload != last_payload[c])
                    fail($sformatf("core %0d payload changed while waiting", c));
            end
            last_valid[c] = core_valid[c];
            last_payload[c] = payload;
        end
    endtask

    // Find the oldest flit of a half from a flit number on
    function automatic int next_of_half(int half, int from);
        for (int n = from; n < flit_count; n++)
            if (flit_half[n] == half[1:0])
                return n;
        return -1;
    endfunction

    // Find the oldest expected invalidate of one core and half
    function automatic int find_expected(int core, int half);
        for (int i = 0; i < expect_list.size(); i++)
            if (expect_list[i][67:66] == core[1:0] && expect_list[i][65:64] == half[1:0])
                return i;
        return -1;
    endfunction

    // Match an accepted invalidate against the expected ones
    task automatic accept_invalidate(int c, bit [47:0] payload);
        int h;
        int i;
        bit [67:0] wanted;
        log_core.push_back(c);
        log_payload.push_back(payload);
        log_edge.push_back(edge_count + 1);
        i = -1;
        if (payload == INVALIDATE_ALL) begin
            for (int k = 1; k >= 0; k--) begin
                h = find_expected(c, k);
                if (h >= 0 && expect_list[h][47:0] == INVALIDATE_ALL)
                    i = h;
            end
            h = find_expected(c, NO_HALF);
            if (h >= 0)
                i = h;
        end else begin
            i = find_expected(c, int'(payload[2]));
        end
        if (i < 0) begin
            fail($sformatf("core %0d took unexpected invalidate %h", c, payload));
            return;
        end
        wanted = expect_list[i];
        expect_list.delete(i);
        if (wanted[47:0] != payload)
            fail($sformatf("core %0d took %h, expected %h from half %0d", c, payload, wanted[47:0], wanted[65:64]));
        if (wanted[63:48] != 0)
            flit_outstanding[wanted[63:48] - 1]--;
    endtask

    task automatic drive_cores();
        for (int c = 0; c < 4; c++) begin
            bit ready = (pick(100) < ready_percent) && (edge_count >= ready_hold_until[c]);
            core_ready[c] = ready;
            last_ready[c] = ready;
            if (core_valid[c] && ready && !in_reset)
                accept_invalidate(c, core_payload[c*48 +: 48]);
        end
    endtask

    // Send with credits, one flit per half and cycle at most
    int gap_percent = 0;

    task automatic drive_requests();
        for (int h = 0; h < 2; h++) begin
            int n = next_of_half(h, send_next[h]);
            h_valid[h] = 1'b0;
            if (!in_reset && n >= 0 && credits[h] > 0 && pick(100) >= gap_percent) begin
                send_next[h] = n + 1;
                credits[h]--;
                h_valid[h] = 1'b1;
                h_op[h] = flit_op[n];
                h_set[h] = flit_set[n];
                h_tag[h] = flit_tag[n];
                h_local[h] = flit_local[n];
                h_core[h] = flit_core[n];
                h_id[h] = n[5:0];
                flit_edge5[n] = edge_count + 1;
            end
        end
    endtask

    // Outputs stay idle in reset
    task automatic watch_reset();
        if (core_valid !== 4'd0 || h_credit !== 2'd0 || h_done_valid !== 2'd0 || count_ce !== 2'd0 || count_ue !== 2'd0 || inj_done !== 1'b0)
            fail("an output is active during reset");
    endtask

    always @(negedge clk) begin
        if (checking) begin
            if (in_reset) begin
                if (edge_count > reset_edge + 1)
                    watch_reset();
                drive_cores();
                h_valid = 2'd0;
            end else begin
                take_requests();
                watch_outputs();
                drive_cores();
                drive_requests();
                traffic_busy = find_traffic();
                if (check_request) begin
                    check_request = 0;
                    check_counts();
                end
            end
        end
    end

    // Reset and start-up
    function automatic int credit_edge(int half, int index);
        int found = 0;
        for (int i = 0; i < credit_log.size(); i++) begin
            if (credit_log[i] % 2 == half) begin
                if (found == index)
                    return credit_log[i] / 2;
                found++;
            end
        end
        return -1;
    endfunction

    task automatic clear_expectations();
        expect_list.delete();
        request_queue.delete();
        credit_log.delete();
        for (int h = 0; h < 2; h++) begin
            send_next[h] = flit_count;
            done_next[h] = flit_count;
            credits[h] = 0;
            expect_ce[h] = seen_ce[h];
            expect_ue[h] = seen_ue[h];
            for (int s = 0; s < 256; s++) begin
                for (int w = 0; w < 16; w++) begin
                    model_valid[h][s][w] = 0;
                    model_tag[h][s][w] = 0;
                    model_sharers[h][s][w] = 0;
                    model_flip[h][s][w] = 0;
                end
            end
        end
        for (int c = 0; c < 4; c++)
            last_valid[c] = 0;
        model_inject = 0;
        expect_inj_done = seen_inj_done;
    endtask

    task automatic wait_edges(int count);
        repeat (count) @(negedge clk);
    endtask

    // Assert reset for some cycles and release it with a core holding ready low
    task automatic start_reset(int cycles, int slow_core);
        @(negedge clk);
        rst_n = 1'b0;
        in_reset = 1;
        reset_edge = edge_count;
        inj_arm = 1'b0;
        clear_expectations();
        wait_edges(cycles);
        for (int c = 0; c < 4; c++) begin
            expect_list.push_back({2'(c), 2'(NO_HALF), 16'd0, INVALIDATE_ALL});
        end
        ready_hold_until[slow_core] = edge_count + 300;
        rst_n = 1'b1;
        in_reset = 0;
        release_edge = edge_count;
        $display("reset: released at edge %0d, core %0d holds ready low until edge %0d", release_edge, slow_core, edge_count + 300);
    endtask

    // Check the sweep, the invalidate-alls and the four credits of each half
    task automatic check_start();
        int first_accept = 0;
        int last_accept = 0;
        while ((credit_edge(0, 3) < 0 || credit_edge(1, 3) < 0) && edge_count < release_edge + 2000)
            @(negedge clk);
        for (int i = 0; i < log_core.size(); i++) begin
            if (log_payload[i] == INVALIDATE_ALL && log_edge[i] > release_edge) begin
                if (first_accept == 0)
                    first_accept = log_edge[i];
                last_accept = log_edge[i];
            end
        end
        for (int c = 0; c < 4; c++)
            if (find_expected(c, NO_HALF) >= 0)
                fail($sformatf("core %0d has not taken its invalidate-all", c));
        if (first_accept < release_edge + 258)
            fail($sformatf("invalidate-all accepted at edge %0d, before the sweep of 256 rows ended", first_accept));
        for (int h = 0; h < 2; h++) begin
            if (credit_edge(h, 3) < 0) begin
                fail($sformatf("half %0d returned fewer than 4 start-up credits", h));
            end else begin
                if (credit_edge(h, 0) <= last_accept)
                    fail($sformatf("half %0d credit at edge %0d, before the last invalidate-all at edge %0d", h, credit_edge(h, 0), last_accept));
                if (credit_edge(h, 3) != credit_edge(h, 0) + 3)
                    fail($sformatf("half %0d start-up credits not on four consecutive cycles", h));
            end
        end
        $display("start-up: invalidate-alls taken from edge %0d to %0d, credits from edge %0d", first_accept, last_accept, credit_edge(0, 0));
    endtask

    // Wait until every flit has completed and every invalidate is taken
    bit    traffic_busy = 0;
    bit    check_request = 0;
    string check_name;

    task automatic drain(string name);
        int limit = edge_count + 20000;
        do
            @(negedge clk);
        while (traffic_busy && edge_count < limit);
        wait_edges(4);
        if (traffic_busy)
            fail($sformatf("%s: traffic did not drain", name));
        check_name = name;
        check_request = 1;
        @(negedge clk);
    endtask

    // Compare the error counts and injections with the model
    task automatic check_counts();
        for (int h = 0; h < 2; h++) begin
            if (seen_ce[h] != expect_ce[h])
                fail($sformatf("%s: half %0d counted %0d correctable errors, expected %0d", check_name, h, seen_ce[h], expect_ce[h]));
            if (seen_ue[h] != expect_ue[h])
                fail($sformatf("%s: half %0d counted %0d uncorrectable errors, expected %0d", check_name, h, seen_ue[h], expect_ue[h]));
        end
        if (seen_inj_done != expect_inj_done)
            fail($sformatf("%s: %0d injections applied, expected %0d", check_name, seen_inj_done, expect_inj_done));
        $display("%s: drained at edge %0d, %0d errors so far", check_name, edge_count, errors);
    endtask

    function automatic bit find_traffic();
        if (request_queue.size() != 0)
            return 1;
        for (int h = 0; h < 2; h++)
            if (next_of_half(h, send_next[h]) >= 0 || next_of_half(h, done_next[h]) >= 0)
                return 1;
        return expect_list.size() != 0;
    endfunction

    // Checks on single flits
    task automatic expect_latency(int n, int cycles, string name);
        int latency = flit_done_edge[n] - flit_edge5[n];
        int wanted = wrong_expectation ? cycles - 1 : cycles;
        if (latency != wanted)
            fail($sformatf("%s: flit %0d took %0d cycles from edge 5 to completion, expected %0d", name, n, latency, wanted));
        else
            $display("%s: %0d cycles from edge 5 to completion", name, latency);
    endtask

    function automatic int log_count_since(int since, int core, bit [47:0] payload);
        int found = 0;
        for (int i = 0; i < log_core.size(); i++)
            if (log_edge[i] > since && log_core[i] == core && log_payload[i] == payload)
                found++;
        return found;
    endfunction

    function automatic int log_total_since(int since);
        int found = 0;
        for (int i = 0; i < log_core.size(); i++)
            if (log_edge[i] > since)
                found++;
        return found;
    endfunction

    task automatic expect_invalidates(int since, int core, bit [47:0] payload, int count, string name);
        int found = log_count_since(since, core, payload);
        if (found != count)
            fail($sformatf("%s: core %0d took %0d invalidates of %h, expected %0d", name, core, found, payload, count));
    endtask

    task automatic expect_no_invalidates(int since, string name);
        int found = log_total_since(since);
        if (found != 0)
            fail($sformatf("%s: %0d unexpected invalidates", name, found));
    endtask

    // Send one flit on an idle directory and wait for it
    task automatic single(int half, bit [1:0] op, bit [7:0] set, bit [30:0] tag, bit local_stop, bit [1:0] core, output int n);
        n = next_flit();
        send(half, op, set, tag, local_stop, core);
        drain("single");
    endtask

    localparam [1:0] FILL = 2'd0;
    localparam [1:0] UPDATE = 2'd1;
    localparam [1:0] INVALIDATE = 2'd2;

    // Uncontended timing, install, hit and eviction
    task automatic test_basic();
        int n;
        int mark;
        bit [30:0] victim;
        bit [30:0] newcomer;
        int edge9;

        $display("basic: local fill installs with no invalidate");
        mark = edge_count;
        single(0, FILL, 8'h11, 31'h0000_1234, 1, 2'd1, n);
        expect_latency(n, 5, "install");
        expect_no_invalidates(mark, "install");

        $display("basic: remote update hit invalidates the sharer");
        mark = edge_count;
        single(0, UPDATE, 8'h11, 31'h0000_1234, 0, 2'd0, n);
        expect_latency(n, 5, "remote update hit");
        expect_invalidates(mark, 1, line_payload(0, 8'h11, 31'h0000_1234), 1, "remote update hit");
        edge9 = -1;
        for (int i = 0; i < log_core.size(); i++)
            if (log_edge[i] > mark)
                edge9 = log_edge[i] - 1;
        if (edge9 != flit_edge5[n] + 4)
            fail($sformatf("invalidate reached the core port at edge %0d, expected edge %0d", edge9, flit_edge5[n] + 4));

        $display("basic: local fill hit adds a sharer, remote fill hit invalidates both");
        single(0, FILL, 8'h11, 31'h0000_1234, 1, 2'd3, n);
        expect_latency(n, 5, "local fill hit");
        mark = edge_count;
        single(0, FILL, 8'h11, 31'h0000_1234, 0, 2'd2, n);
        expect_invalidates(mark, 1, line_payload(0, 8'h11, 31'h0000_1234), 1, "remote fill hit");
        expect_invalidates(mark, 3, line_payload(0, 8'h11, 31'h0000_1234), 1, "remote fill hit");
        mark = edge_count;
        single(0, UPDATE, 8'h11, 31'h0000_1234, 0, 2'd2, n);
        expect_invalidates(mark, 1, line_payload(0, 8'h11, 31'h0000_1234), 1, "entry kept after remote fill");
        expect_invalidates(mark, 3, line_payload(0, 8'h11, 31'h0000_1234), 1, "entry kept after remote fill");

        $display("basic: local update hit invalidates every sharer, the requester too");
        mark = edge_count;
        single(0, UPDATE, 8'h11, 31'h0000_1234, 1, 2'd3, n);
        expect_invalidates(mark, 1, line_payload(0, 8'h11, 31'h0000_1234), 1, "local update hit");
        expect_invalidates(mark, 3, line_payload(0, 8'h11, 31'h0000_1234), 1, "local update hit");

        $display("basic: misses do nothing");
        mark = edge_count;
        single(1, UPDATE, 8'h11, 31'h0000_1234, 0, 2'd0, n);
        expect_latency(n, 5, "update miss");
        single(1, INVALIDATE, 8'h11, 31'h0000_1234, 0, 2'd0, n);
        single(1, FILL, 8'h11, 31'h0000_1234, 0, 2'd0, n);
        single(0, UPDATE, 8'h12, 31'h0000_1234, 0, 2'd0, n);
        expect_no_invalidates(mark, "misses");

        // Fill all 16 ways of half 1 set 0x40; tag 0x30 has replacement way 3
        $display("basic: a full set evicts the replacement way and invalidates its sharers");
        mark = edge_count;
        for (int w = 0; w < 16; w++)
            send(1, FILL, 8'h40, 31'h0000_1000 + w, 1, w[1:0]);
        drain("fill a set");
        expect_no_invalidates(mark, "fill a set");
        single(1, FILL, 8'h40, 31'h0000_1003, 1, 2'd2, n);
        victim = 31'h0000_1003;
        newcomer = 31'h0000_0030;
        mark = edge_count;
        single(1, FILL, 8'h40, newcomer, 1, 2'd1, n);
        expect_latency(n, 5, "eviction");
        expect_invalidates(mark, 3, line_payload(1, 8'h40, victim), 1, "eviction");
        expect_invalidates(mark, 2, line_payload(1, 8'h40, victim), 1, "eviction");
        if (log_total_since(mark) != 2)
            fail("eviction: wrong number of victim invalidates");
        mark = edge_count;
        single(1, UPDATE, 8'h40, victim, 0, 2'd0, n);
        expect_no_invalidates(mark, "victim gone");
        single(1, UPDATE, 8'h40, newcomer, 0, 2'd0, n);
        expect_invalidates(mark, 1, line_payload(1, 8'h40, newcomer), 1, "newcomer installed");

        $display("basic: an invalidate hit frees its way, so the next install evicts nothing");
        mark = edge_count;
        single(1, INVALIDATE, 8'h40, 31'h0000_100a, 0, 2'd0, n);
        expect_invalidates(mark, 2, line_payload(1, 8'h40, 31'h0000_100a), 1, "invalidate hit");
        mark = edge_count;
        single(1, FILL, 8'h40, 31'h0000_0777, 1, 2'd0, n);
        expect_no_invalidates(mark, "install into the freed way");
        mark = edge_count;
        single(1, 2'd3, 8'h40, 31'h0000_0777, 0, 2'd0, n);
        expect_invalidates(mark, 0, line_payload(1, 8'h40, 31'h0000_0777), 1, "reserved opcode invalidates");
        mark = edge_count;
        single(1, UPDATE, 8'h40, 31'h0000_0777, 0, 2'd0, n);
        expect_no_invalidates(mark, "reserved opcode cleared the entry");
    endtask

    // Same-set hold, write slot, slow and disabled cores, both halves on one core
    task automatic test_order();
        int a;
        int b;
        int mark;

        $display("order: a flit behind a writing flit of its set waits for the write");
        single(0, FILL, 8'h21, 31'h0000_2000, 1, 2'd0, a);
        mark = edge_count;
        a = next_flit();
        send(0, INVALIDATE, 8'h21, 31'h0000_2000, 0, 2'd0);
        send(0, UPDATE, 8'h21, 31'h0000_2000, 0, 2'd0);
        b = a + 1;
        drain("same set after a write");
        if (flit_edge5[b] != flit_edge5[a] + 1)
            fail("same set after a write: flits not sent back to back");
        expect_latency(a, 5, "invalidate hit");
        expect_latency(b, 9, "update behind it");
        if (log_total_since(mark) != 1)
            fail("same set after a write: the update saw the entry before the invalidate cleared it");

        $display("order: a flit behind a local fill of its set sees the added sharer");
        single(0, FILL, 8'h28, 31'h0000_2100, 1, 2'd0, a);
        mark = edge_count;
        a = next_flit();
        send(0, FILL, 8'h28, 31'h0000_2100, 1, 2'd3);
        send(0, UPDATE, 8'h28, 31'h0000_2100, 0, 2'd0);
        drain("same set after a local fill");
        expect_latency(a + 1, 9, "update behind the local fill");
        expect_invalidates(mark, 0, line_payload(0, 8'h28, 31'h0000_2100), 1, "update behind the local fill");
        expect_invalidates(mark, 3, line_payload(0, 8'h28, 31'h0000_2100), 1, "update behind the local fill");

        $display("order: a flit behind a flit of its set that writes nothing waits two cycles");
        a = next_flit();
        send(0, UPDATE, 8'h22, 31'h0000_2000, 0, 2'd0);
        send(0, UPDATE, 8'h22, 31'h0000_2001, 0, 2'd0);
        b = a + 1;
        drain("same set, no write");
        expect_latency(b, 7, "second of the pair");

        $display("order: a write takes the macros from a read of another set");
        a = next_flit();
        send(0, FILL, 8'h23, 31'h0000_2000, 1, 2'd0);
        for (int i = 0; i < 4; i++)
            send(0, UPDATE, 8'h30 + i[7:0], 31'h0000_2000, 0, 2'd0);
        drain("write slot");
        expect_latency(a, 5, "writer");
        expect_latency(a + 3, 5, "read before the write");
        expect_latency(a + 4, 6, "read in the write cycle");

        $display("order: a core holding ready low delays the completion");
        single(1, FILL, 8'h24, 31'h0000_3000, 1, 2'd1, a);
        single(1, FILL, 8'h24, 31'h0000_3000, 1, 2'd2, a);
        mark = edge_count;
        ready_hold_until[1] = edge_count + 30;
        a = next_flit();
        send(1, UPDATE, 8'h24, 31'h0000_3000, 0, 2'd0);
        drain("slow core");
        if (flit_done_edge[a] != ready_hold_until[1] + 1)
            fail($sformatf("slow core: completion at edge %0d, expected edge %0d", flit_done_edge[a], ready_hold_until[1] + 1));
        expect_invalidates(mark, 1, line_payload(1, 8'h24, 31'h0000_3000), 1, "slow core");
        expect_invalidates(mark, 2, line_payload(1, 8'h24, 31'h0000_3000), 1, "slow core");

        $display("order: a disabled core drops its invalidates at once");
        core_enable = 4'b0111;
        wait_edges(3);
        single(1, FILL, 8'h25, 31'h0000_4000, 1, 2'd3, a);
        mark = edge_count;
        ready_hold_until[3] = edge_count + 50;
        single(1, UPDATE, 8'h25, 31'h0000_4000, 0, 2'd0, a);
        expect_latency(a, 5, "disabled core");
        expect_no_invalidates(mark, "disabled core");
        if (core_valid[3])
            fail("disabled core shows a valid");
        core_enable = 4'b1111;
        wait_edges(3);

        $display("order: half 1 alone fills a core queue that half 0 has filled to three");
        send(0, FILL, 8'h27, 31'h0000_5100, 1, 2'd1);
        send(1, FILL, 8'h27, 31'h0000_5200, 1, 2'd1);
        drain("sharers on core 1");
        mark = edge_count;
        ready_hold_until[1] = edge_count + 40;
        for (int i = 0; i < 3; i++)
            send(0, UPDATE, 8'h27, 31'h0000_5100, 0, 2'd0);
        wait_edges(15);
        send(1, UPDATE, 8'h27, 31'h0000_5200, 0, 2'd0);
        wait_edges(10);
        send(1, UPDATE, 8'h27, 31'h0000_5200, 0, 2'd0);
        send(0, UPDATE, 8'h27, 31'h0000_5100, 0, 2'd0);
        drain("four in one core queue");
        expect_invalidates(mark, 1, line_payload(0, 8'h27, 31'h0000_5100), 4, "four in one core queue");
        expect_invalidates(mark, 1, line_payload(1, 8'h27, 31'h0000_5200), 2, "four in one core queue");

        $display("order: both halves push to one core in the same cycle");
        send(0, FILL, 8'h26, 31'h0000_5000, 1, 2'd2);
        send(1, FILL, 8'h26, 31'h0000_5000, 1, 2'd2);
        drain("two installs");
        mark = edge_count;
        ready_hold_until[2] = edge_count + 20;
        for (int i = 0; i < 6; i++) begin
            send(0, UPDATE, 8'h26, 31'h0000_5000, 0, 2'd0);
            send(1, UPDATE, 8'h26, 31'h0000_5000, 0, 2'd0);
        end
        drain("one core from both halves");
        expect_invalidates(mark, 2, line_payload(0, 8'h26, 31'h0000_5000), 6, "one core from both halves");
        expect_invalidates(mark, 2, line_payload(1, 8'h26, 31'h0000_5000), 6, "one core from both halves");

        // An odd entry first, so that both halves meet the queue at three
        $display("order: both halves push to one core that already holds one");
        mark = edge_count;
        ready_hold_until[2] = edge_count + 30;
        send(0, UPDATE, 8'h26, 31'h0000_5000, 0, 2'd0);
        wait_edges(8);
        for (int i = 0; i < 3; i++) begin
            send(0, UPDATE, 8'h26, 31'h0000_5000, 0, 2'd0);
            send(1, UPDATE, 8'h26, 31'h0000_5000, 0, 2'd0);
        end
        drain("both halves onto an odd count");
        expect_invalidates(mark, 2, line_payload(0, 8'h26, 31'h0000_5000), 4, "both halves onto an odd count");
        expect_invalidates(mark, 2, line_payload(1, 8'h26, 31'h0000_5000), 3, "both halves onto an odd count");
    endtask

    // Error injection and correction
    task automatic arm(int bit0, int bit1, bit double_bit);
        inj_bit0 = bit0[6:0];
        inj_bit1 = bit1[6:0];
        inj_double = double_bit;
        inj_arm = 1'b1;
        model_inject = 1;
        model_inject_mask = (43'd1 << bit0) | (double_bit ? (43'd1 << bit1) : 43'd0);
    endtask

    task automatic test_ecc();
        int n;
        int mark;
        int bits [5] = '{5, 31, 33, 40, 0};

        foreach (bits[i]) begin
            bit [7:0] set = 8'h50 + i[7:0];
            bit [30:0] tag = 31'h0000_6000 + i;
            $display("ecc: single flip of entry bit %0d is corrected and written back", bits[i]);
            arm(bits[i], 0, 0);
            single(0, FILL, set, tag, 1, 2'd1, n);
            mark = edge_count;
            single(0, UPDATE, set, tag, 0, 2'd0, n);
            expect_latency(n, 6, "correctable access");
            expect_invalidates(mark, 1, line_payload(0, set, tag), 1, "correctable access");
            single(0, UPDATE, set, tag, 0, 2'd0, n);
            expect_latency(n, 5, "access after the write-back");
        end

        $display("ecc: bit numbers past the entry flip nothing and still count as applied");
        arm(43, 0, 0);
        single(0, FILL, 8'h58, 31'h0000_6100, 1, 2'd1, n);
        single(0, UPDATE, 8'h58, 31'h0000_6100, 0, 2'd0, n);
        expect_latency(n, 5, "first bit past the entry");
        arm(69, 100, 1);
        single(1, FILL, 8'h58, 31'h0000_6101, 1, 2'd1, n);
        single(1, UPDATE, 8'h58, 31'h0000_6101, 0, 2'd0, n);
        expect_latency(n, 5, "both bits past the entry");

        // A double injection with one bit past the entry flips the other bit alone
        arm(100, 5, 1);
        single(0, FILL, 8'h59, 31'h0000_6102, 1, 2'd1, n);
        mark = edge_count;
        single(0, UPDATE, 8'h59, 31'h0000_6102, 0, 2'd0, n);
        expect_latency(n, 6, "second bit alone");
        expect_invalidates(mark, 1, line_payload(0, 8'h59, 31'h0000_6102), 1, "second bit alone");
        arm(5, 127, 1);
        single(1, FILL, 8'h59, 31'h0000_6103, 1, 2'd1, n);
        mark = edge_count;
        single(1, UPDATE, 8'h59, 31'h0000_6103, 0, 2'd0, n);
        expect_latency(n, 6, "first bit alone");
        expect_invalidates(mark, 1, line_payload(1, 8'h59, 31'h0000_6103), 1, "first bit alone");

        $display("ecc: a double flip invalidates all cores and clears the entry");
        single(1, FILL, 8'h60, 31'h0000_7001, 1, 2'd0, n);
        arm(3, 20, 1);
        single(1, FILL, 8'h60, 31'h0000_7002, 1, 2'd3, n);
        mark = edge_count;
        single(1, UPDATE, 8'h60, 31'h0000_7002, 0, 2'd0, n);
        expect_latency(n, 6, "uncorrectable access");
        for (int c = 0; c < 4; c++)
            expect_invalidates(mark, c, INVALIDATE_ALL, 1, "uncorrectable access");
        mark = edge_count;
        single(1, UPDATE, 8'h60, 31'h0000_7002, 0, 2'd0, n);
        expect_no_invalidates(mark, "cleared entry");
        single(1, UPDATE, 8'h60, 31'h0000_7001, 0, 2'd0, n);
        expect_invalidates(mark, 0, line_payload(1, 8'h60, 31'h0000_7001), 1, "other way kept");

        $display("ecc: an install takes the cleared way of an uncorrectable entry");
        arm(36, 42, 1);
        single(1, FILL, 8'h61, 31'h0000_7003, 1, 2'd2, n);
        mark = edge_count;
        single(1, FILL, 8'h61, 31'h0000_7004, 1, 2'd1, n);
        for (int c = 0; c < 4; c++)
            expect_invalidates(mark, c, INVALIDATE_ALL, 1, "install over an uncorrectable entry");
        mark = edge_count;
        single(1, UPDATE, 8'h61, 31'h0000_7004, 0, 2'd0, n);
        expect_invalidates(mark, 1, line_payload(1, 8'h61, 31'h0000_7004), 1, "installed over it");

        $display("ecc: an uncorrectable entry of the same line counts as a miss");
        arm(37, 41, 1);
        single(0, FILL, 8'h62, 31'h0000_7005, 1, 2'd2, n);
        mark = edge_count;
        single(0, FILL, 8'h62, 31'h0000_7005, 1, 2'd1, n);
        for (int c = 0; c < 4; c++)
            expect_invalidates(mark, c, INVALIDATE_ALL, 1, "uncorrectable entry of the same line");
        mark = edge_count;
        single(0, UPDATE, 8'h62, 31'h0000_7005, 0, 2'd0, n);
        expect_invalidates(mark, 1, line_payload(0, 8'h62, 31'h0000_7005), 1, "reinstalled with the requester alone");
        expect_invalidates(mark, 2, line_payload(0, 8'h62, 31'h0000_7005), 0, "reinstalled with the requester alone");

        // The write-back then takes one read slot, so the fifth flit loses one more cycle
        $display("ecc: a corrected access delays the flits behind it by one cycle");
        arm(2, 0, 0);
        single(0, FILL, 8'h63, 31'h0000_7006, 1, 2'd0, n);
        n = next_flit();
        send(0, UPDATE, 8'h63, 31'h0000_7006, 0, 2'd0);
        for (int i = 0; i < 4; i++)
            send(0, UPDATE, 8'h90 + 8'(i), 31'h0000_7006, 0, 2'd0);
        drain("flits behind a correction");
        for (int i = 0; i < 4; i++)
            expect_latency(n + i, 6, "behind a correction");
        expect_latency(n + 4, 7, "behind the write-back");

        $display("ecc: an uncorrectable access waits for room in a full core queue");
        single(0, FILL, 8'h64, 31'h0000_7007, 1, 2'd3, n);
        arm(5, 6, 1);
        single(0, FILL, 8'h65, 31'h0000_7008, 1, 2'd0, n);
        mark = edge_count;
        ready_hold_until[3] = edge_count + 40;
        for (int i = 0; i < 4; i++)
            send(0, UPDATE, 8'h64, 31'h0000_7007, 0, 2'd0);
        wait_edges(15);
        n = next_flit();
        send(0, UPDATE, 8'h65, 31'h0000_7008, 0, 2'd0);
        drain("uncorrectable behind a full queue");
        expect_invalidates(mark, 3, line_payload(0, 8'h64, 31'h0000_7007), 4, "uncorrectable behind a full queue");
        for (int c = 0; c < 4; c++)
            expect_invalidates(mark, c, INVALIDATE_ALL, 1, "uncorrectable behind a full queue");
        if (flit_done_edge[n] <= ready_hold_until[3])
            fail("uncorrectable behind a full queue: completed before core 3 took anything");

        $display("ecc: uncorrectable accesses in both halves wait together for a full core queue");
        arm(5, 6, 1);
        single(0, FILL, 8'h66, 31'h0000_7009, 1, 2'd0, n);
        arm(5, 6, 1);
        single(1, FILL, 8'h66, 31'h0000_7009, 1, 2'd0, n);
        mark = edge_count;
        ready_hold_until[3] = edge_count + 60;
        for (int i = 0; i < 4; i++)
            send(0, UPDATE, 8'h64, 31'h0000_7007, 0, 2'd0);
        wait_edges(15);
        send(0, UPDATE, 8'h66, 31'h0000_7009, 0, 2'd0);
        send(1, UPDATE, 8'h66, 31'h0000_7009, 0, 2'd0);
        drain("two uncorrectable accesses behind a full queue");
        expect_invalidates(mark, 3, line_payload(0, 8'h64, 31'h0000_7007), 4, "two uncorrectable accesses behind a full queue");
        for (int c = 0; c < 4; c++)
            expect_invalidates(mark, c, INVALIDATE_ALL, 2, "two uncorrectable accesses behind a full queue");

        $display("ecc: one arm injects once, and flits that write nothing leave it armed");
        auto_disarm = 0;
        arm(7, 0, 0);
        single(0, UPDATE, 8'h70, 31'h0000_0001, 0, 2'd0, n);
        single(0, FILL, 8'h70, 31'h0000_0002, 1, 2'd0, n);
        single(0, FILL, 8'h71, 31'h0000_0003, 1, 2'd0, n);
        inj_arm = 1'b0;
        auto_disarm = 1;
        wait_edges(2);
        single(0, UPDATE, 8'h70, 31'h0000_0002, 0, 2'd0, n);
        expect_latency(n, 6, "first write took the injection");
        single(0, UPDATE, 8'h71, 31'h0000_0003, 0, 2'd0, n);
        expect_latency(n, 5, "second write did not");

        $display("ecc: half 0 wins a tie for the injection");
        arm(9, 0, 0);
        send(0, FILL, 8'h72, 31'h0000_0004, 1, 2'd0);
        send(1, FILL, 8'h72, 31'h0000_0004, 1, 2'd0);
        drain("tie");
        single(1, UPDATE, 8'h72, 31'h0000_0004, 0, 2'd1, n);
        expect_latency(n, 5, "half 1 clean");
        single(0, UPDATE, 8'h72, 31'h0000_0004, 0, 2'd1, n);
        expect_latency(n, 6, "half 0 injected");
    endtask

    // Random traffic against the reference directory
    task automatic random_traffic(int flits, int sets, int tags, int update_percent);
        for (int i = 0; i < flits; i++) begin
            int half = pick(2);
            int kind = pick(100);
            bit [1:0] op;
            bit [7:0] set = 8'(pick(sets) * 37);
            bit [30:0] tag = 31'(pick(tags) * 16'h1041);
            if (kind < update_percent)
                op = UPDATE;
            else if (kind < update_percent + 15)
                op = INVALIDATE;
            else if (kind < update_percent + 17)
                op = 2'd3;
            else
                op = FILL;
            send(half, op, set, tag, pick(3) != 0, 2'(pick(4)));
        end
    endtask

    task automatic test_random();
        ready_percent = 70;
        gap_percent = 20;
        random_traffic(1500, 3, 40, 35);
        drain("random, small pool");
        random_traffic(1500, 12, 20, 25);
        drain("random, wide pool");
        ready_percent = 100;
        gap_percent = 0;
    endtask

    // Random bursts in one half, each with one injection armed on an idle directory
    int error_bursts = 60;

    task automatic test_errors();
        ready_percent = 70;
        for (int burst = 0; burst < error_bursts; burst++) begin
            int half = pick(2);
            int first = pick(43);
            int second = (first + 1 + pick(42)) % 43;
            arm(first, second, pick(2) == 1);
            for (int i = 0; i < 20; i++) begin
                int kind = pick(100);
                bit [1:0] op = kind < 35 ? UPDATE : (kind < 50 ? INVALIDATE : FILL);
                send(half, op, 8'(pick(2) * 91), 31'(pick(10) * 16'h0111), pick(4) != 0, 2'(pick(4)));
            end
            drain($sformatf("error burst %0d", burst));
            inj_arm = 1'b0;
            model_inject = 0;
        end
        ready_percent = 100;
    endtask

    // Long stalls on full core queues
    int stall_rounds = 3;
    int stall_flits = 40;

    task automatic test_stall();
        for (int i = 0; i < 8; i++) begin
            send(0, FILL, 8'(i), 31'h0000_0100 + i, 1, 2'd0);
            send(1, FILL, 8'(i), 31'h0000_0100 + i, 1, 2'd0);
        end
        drain("sharers for the stall");
        for (int round = 0; round < stall_rounds; round++) begin
            ready_hold_until[0] = edge_count + 60;
            for (int i = 0; i < stall_flits; i++) begin
                int set = pick(8);
                send(0, UPDATE, 8'(set), 31'h0000_0100 + set, 0, 2'd0);
                send(1, pick(4) == 0 ? FILL : UPDATE, 8'(set), 31'h0000_0100 + set, 1, 2'(pick(4)));
                if (pick(4) == 0)
                    send(0, UPDATE, 8'h80 + 8'(i), 31'h0000_0100, 0, 2'd0);
            end
            drain($sformatf("stall round %0d", round));
        end
        ready_percent = 30;
        random_traffic(800, 4, 24, 60);
        drain("stall, random");
        ready_percent = 100;
    endtask

    // Sustained reads with no write in both halves
    task automatic test_workload();
        int first;
        int last;
        real rate [2];
        first = next_flit();
        for (int i = 0; i < 400; i++) begin
            send(0, UPDATE, 8'(i), 31'h0000_0900, 0, 2'd0);
            send(1, UPDATE, 8'(i), 31'h0000_0900, 0, 2'd0);
        end
        last = next_flit() - 1;
        drain("workload");
        for (int h = 0; h < 2; h++) begin
            int done_first = -1;
            int done_last = -1;
            for (int n = first + 100; n <= last - 100; n++) begin
                if (flit_half[n] == h) begin
                    if (done_first < 0)
                        done_first = flit_done_edge[n];
                    done_last = flit_done_edge[n];
                end
            end
            rate[h] = 299.0 / real'(done_last - done_first);
            $display("workload: half %0d completes %0.3f flits per cycle", h, rate[h]);
            if (rate[h] < 0.99)
                fail($sformatf("workload: half %0d below one flit per cycle", h));
        end
    endtask

    // Reset in mid-traffic, with entries in the first and last rows before it
    task automatic test_reset();
        int n;
        int mark;
        for (int h = 0; h < 2; h++) begin
            send(h, FILL, 8'h00, 31'h0000_0abc, 1, 2'd1);
            send(h, FILL, 8'hff, 31'h0000_0abc, 1, 2'd2);
            send(h, FILL, 8'h80, 31'h0000_0abc, 1, 2'd3);
        end
        drain("entries before the reset");
        ready_percent = 60;
        random_traffic(200, 4, 24, 40);
        wait_edges(40);
        $display("reset: asserting rst_n in mid-traffic");
        start_reset(6, 1);
        ready_percent = 100;

        // Queue flits at once, so the first goes with the first credit
        mark = edge_count;
        n = next_flit();
        for (int h = 0; h < 2; h++) begin
            send(h, UPDATE, 8'h00, 31'h0000_0abc, 0, 2'd0);
            send(h, UPDATE, 8'hff, 31'h0000_0abc, 0, 2'd0);
            send(h, UPDATE, 8'h80, 31'h0000_0abc, 0, 2'd0);
        end
        check_start();
        drain("after the reset");
        if (flit_edge5[n] != credit_edge(0, 0) + 1)
            fail($sformatf("first flit entered at edge %0d, expected edge %0d", flit_edge5[n], credit_edge(0, 0) + 1));
        for (int i = 0; i < log_core.size(); i++)
            if (log_edge[i] > mark && log_payload[i] != INVALIDATE_ALL)
                fail($sformatf("core %0d took %h from a directory that the reset should have cleared", log_core[i], log_payload[i]));
        single(0, FILL, 8'h00, 31'h0000_0abc, 1, 2'd1, n);
        expect_latency(n, 5, "install after the reset");
    endtask

    // Run
    string test_name = "basic";
    int seed = 1;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        wrong_expectation = $test$plusargs("wrong_expectation");
        random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
        if (random_state == 0)
            random_state = 1;
        $display("ifr_dir bench: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

        h_valid = 2'd0;
        core_ready = 4'hf;
        core_enable = 4'hf;
        inj_arm = 1'b0;
        inj_double = 1'b0;
        inj_bit0 = 7'd0;
        inj_bit1 = 7'd0;
        for (int c = 0; c < 4; c++)
            ready_hold_until[c] = 0;
        for (int h = 0; h < 2; h++) begin
            h_op[h] = 2'd0;
            h_set[h] = 8'd0;
            h_tag[h] = 31'd0;
            h_local[h] = 1'b0;
            h_core[h] = 2'd0;
            h_id[h] = 6'd0;
            seen_ce[h] = 0;
            seen_ue[h] = 0;
        end
        checking = 1;
        start_reset(8, 2);
        check_start();

        case (test_name)
            "basic": test_basic();
            "order": test_order();
            "ecc": test_ecc();
            "random": test_random();
            "stall": test_stall();
            "errors": test_errors();
            "workload": test_workload();
            "reset": test_reset();
            default: fail($sformatf("unknown test %s", test_name));
        endcase

        drain("end");
        if (errors == 0) begin
            $display("%0d flits, %0d cycles", flit_count, edge_count);
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(period_ns * 200000.0);
        $display("watchdog: no end after 200000 cycles");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
