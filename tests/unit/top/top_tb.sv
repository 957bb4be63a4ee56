// Top data path unit bench

`timescale 1ns/1ps

module top_tb;

    localparam int STOP = 5;
    localparam int EAST = 0;
    localparam int WEST = 1;

    // Generate the clocks
    logic clk = 1'b0;
    logic pclk = 1'b0;

    always #0.333 clk = ~clk;
    always #5.0 pclk = ~pclk;

    // Declare the pins
    logic         rst_n = 1'b0;
    logic         preset_n = 1'b0;
    logic [4:0]   stop_id = STOP[4:0];
    logic         ring_in_valid [2];
    logic [639:0] ring_in_flit [2];
    wire          ring_in_credit [2];
    wire          ring_out_valid [2];
    wire  [639:0] ring_out_flit [2];
    logic         ring_out_credit [2];
    logic         ack_in_valid [2];
    logic [63:0]  ack_in_slot [2];
    wire          ack_out_valid [2];
    wire  [63:0]  ack_out_slot [2];
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = 12'd0;
    logic [31:0]  apb_pwdata = 32'd0;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire  [12:0]  scan_out;
    wire  [3:0]   core_valid;
    wire  [47:0]  core_payload [4];

    canterbury_ifr dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .pclk              (pclk),
        .preset_n          (preset_n),
        .stop_id           (stop_id),
        .ring_e_in_valid   (ring_in_valid[EAST]),
        .ring_e_in_flit    (ring_in_flit[EAST]),
        .ring_e_in_credit  (ring_in_credit[EAST]),
        .ring_w_out_valid  (ring_out_valid[WEST]),
        .ring_w_out_flit   (ring_out_flit[WEST]),
        .ring_w_out_credit (ring_out_credit[WEST]),
        .ring_w_in_valid   (ring_in_valid[WEST]),
        .ring_w_in_flit    (ring_in_flit[WEST]),
        .ring_w_in_credit  (ring_in_credit[WEST]),
        .ring_e_out_valid  (ring_out_valid[EAST]),
        .ring_e_out_flit   (ring_out_flit[EAST]),
        .ring_e_out_credit (ring_out_credit[EAST]),
        .ack_e_in_valid    (ack_in_valid[EAST]),
        .ack_e_in_slot     (ack_in_slot[EAST]),
        .ack_e_out_valid   (ack_out_valid[EAST]),
        .ack_e_out_slot    (ack_out_slot[EAST]),
        .ack_w_in_valid    (ack_in_valid[WEST]),
        .ack_w_in_slot     (ack_in_slot[WEST]),
        .ack_w_out_valid   (ack_out_valid[WEST]),
        .ack_w_out_slot    (ack_out_slot[WEST]),
        .core0_valid       (core_valid[0]),
        .core0_payload     (core_payload[0]),
        .core0_ready       (1'b1),
        .core1_valid       (core_valid[1]),
        .core1_payload     (core_payload[1]),
        .core1_ready       (1'b1),
        .core2_valid       (core_valid[2]),
        .core2_payload     (core_payload[2]),
        .core2_ready       (1'b1),
        .core3_valid       (core_valid[3]),
        .core3_payload     (core_payload[3]),
        .core3_ready       (1'b1),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .scan_en           (1'b0),
        .test_mode         (1'b0),
        .scan_in           (13'd0),
        .scan_out          (scan_out)
    );

    // Keep the bench state
    typedef struct {
        int           earliest;
        logic [639:0] flit;
    } send_t;

    typedef struct {
        int          cycle;
        logic [63:0] slot;
    } slot_t;

    typedef struct {
        int           cycle;
        logic [639:0] flit;
    } seen_t;

    int    cycle = 0;
    int    errors = 0;
    int    checks = 0;
    int    sender_credits [2];
    send_t send_queue [2][$];
    int    sent_cycle [2][int];
    int    forward_sent_cycle [2][$];
    seen_t forwarded [2][$];
    seen_t expected_forward [2][$];
    slot_t ack_seen [2][$];
    slot_t slot_queue [2][$];
    int    credit_seen [2][$];
    int    downstream_credit_due [2][$];
    int    downstream_start;
    int    downstream_balance [2];
    int    taken_count [2];
    logic  sender_enable = 1'b1;
    int    sender_delay = 1;
    int    downstream_delay = 2;
    int    sender_credit_due [2][$];
    int    reset_release;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string message);
        errors++;
        $display("  FAIL cycle %0d: %s", cycle, message);
    endtask

    task automatic check(input logic condition, input string message);
        checks++;
        if (!condition) fail(message);
    endtask

    // Build a flit
    function automatic logic [639:0] make_flit(input int opcode, input int broadcast, input logic [39:0] line,
                                               input int last_stop, input int source, input int txn,
                                               input int req_stop, input int req_core, input int seed);
        logic [63:0]  header;
        logic [575:0] body;
        header = '0;
        header[1:0] = opcode[1:0];
        header[2] = broadcast[0];
        header[42:3] = line;
        header[47:43] = last_stop[4:0];
        header[52:48] = source[4:0];
        header[57:53] = req_stop[4:0];
        header[59:58] = req_core[1:0];
        header[63:60] = txn[3:0];
        for (int w = 0; w < 18; w++) body[w*32 +: 32] = 32'h9E37_79B9 * (seed + w + 1);
        return {header, body};
    endfunction

    // Build a line address from bank, bank set and upper bits
    function automatic logic [39:0] make_line(input int bank, input int bank_set, input int upper);
        logic [39:0] line;
        line = '0;
        line[1:0] = bank[1:0];
        line[9:2] = bank_set[7:0];
        line[39:10] = upper[29:0];
        return line;
    endfunction

    function automatic int key(input int source, input int txn);
        return source * 16 + txn;
    endfunction

    // Drive and observe the pins half a cycle after each edge
    always @(negedge clk) begin
        if (cycle > 8 && $isunknown({ring_in_credit[EAST], ring_in_credit[WEST], ring_out_valid[EAST], ring_out_valid[WEST],
                                     ack_out_valid[EAST], ack_out_valid[WEST], core_valid}))
            fail("a clk control output is unknown");
        if (cycle > 60 && $isunknown({apb_pready, apb_pslverr}))
            fail("an APB control output is unknown");
        for (int d = 0; d < 2; d++) begin
            ring_in_valid[d] = 1'b0;
            if (rst_n && sender_enable && sender_credits[d] > 0 && send_queue[d].size() > 0 &&
                send_queue[d][0].earliest <= cycle) begin
                send_t next;
                next = send_queue[d].pop_front();
                ring_in_valid[d] = 1'b1;
                ring_in_flit[d] = next.flit;
                sender_credits[d]--;
                sent_cycle[d][key(int'(next.flit[628:624]), int'(next.flit[639:636]))] = cycle;
                if (next.flit[578] || next.flit[623:619] == STOP[4:0])
                    taken_count[d]++;
                if (next.flit[623:619] != STOP[4:0])
                    forward_sent_cycle[d].push_back(cycle);
            end
            if (ring_in_credit[d]) begin
                sender_credit_due[d].push_back(cycle + sender_delay);
                credit_seen[d].push_back(cycle);
            end
            while (sender_credit_due[d].size() > 0 && sender_credit_due[d][0] <= cycle + 1) begin
                void'(sender_credit_due[d].pop_front());
                sender_credits[d]++;
            end

            ack_in_valid[d] = 1'b0;
            ack_in_slot[d] = '0;
            if (slot_queue[d].size() > 0 && slot_queue[d][0].cycle <= cycle) begin
                slot_t next;
                next = slot_queue[d].pop_front();
                ack_in_valid[d] = next.slot != 64'd0;
                ack_in_slot[d] = next.slot;
            end
            if (ack_out_valid[d])
                ack_seen[d].push_back('{cycle, ack_out_slot[d]});

            if (ring_out_valid[d]) begin
                downstream_balance[d]--;
                if (downstream_balance[d] < 0) fail($sformatf("direction %0d sent a flit without a credit", d));
                forwarded[d].push_back('{cycle, ring_out_flit[d]});
                downstream_credit_due[d].push_back(cycle + downstream_delay);
            end
            ring_out_credit[d] = 1'b0;
            if (rst_n && downstream_start > 0 && cycle >= downstream_start && cycle < downstream_start + 8) begin
                ring_out_credit[d] = 1'b1;
                downstream_balance[d]++;
            end else if (downstream_credit_due[d].size() > 0 && downstream_credit_due[d][0] <= cycle) begin
                void'(downstream_credit_due[d].pop_front());
                ring_out_credit[d] = 1'b1;
                downstream_balance[d]++;
            end
        end
    end

    // Reset both domains and restart the link models
    task automatic reset_block();
        rst_n = 1'b0;
        preset_n = 1'b0;
        downstream_start = 0;
        repeat (8) @(negedge clk);
        for (int d = 0; d < 2; d++) begin
            sender_credits[d] = 0;
            sender_credit_due[d].delete();
            send_queue[d].delete();
            credit_seen[d].delete();
            downstream_credit_due[d].delete();
            forwarded[d].delete();
            expected_forward[d].delete();
            forward_sent_cycle[d].delete();
            ack_seen[d].delete();
            slot_queue[d].delete();
            sent_cycle[d].delete();
            taken_count[d] = 0;
            downstream_balance[d] = 0;
        end
        rst_n = 1'b1;
        preset_n = 1'b1;
        reset_release = cycle;
        downstream_start = cycle + 20;
    endtask

    task automatic send(input int direction, input int earliest, input logic [639:0] flit);
        send_queue[direction].push_back('{earliest, flit});
        if (flit[623:619] != STOP[4:0])
            expected_forward[direction].push_back('{0, flit});
    endtask

    task automatic wait_idle(input int limit);
        int start;
        start = cycle;
        while ((send_queue[EAST].size() > 0 || send_queue[WEST].size() > 0) && cycle < start + limit)
            @(negedge clk);
        repeat (40) @(negedge clk);
    endtask

    // Check forwarded flits, latency and order
    task automatic check_forwarding(input string name, input bit exact = 1'b1);
        for (int d = 0; d < 2; d++) begin
            check(forwarded[d].size() == expected_forward[d].size(),
                  $sformatf("%s: direction %0d forwarded %0d flits, expected %0d", name, d,
                            forwarded[d].size(), expected_forward[d].size()));
            for (int n = 0; n < forwarded[d].size() && n < expected_forward[d].size(); n++) begin
                logic [639:0] flit;
                int           sent;
                flit = expected_forward[d][n].flit;
                sent = forward_sent_cycle[d][n];
                check(forwarded[d][n].flit == flit, $sformatf("%s: forwarded flit %0d of direction %0d differs", name, n, d));
                check(exact ? forwarded[d][n].cycle - sent == 4 : forwarded[d][n].cycle - sent >= 4,
                      $sformatf("%s: forwarded flit %0d of direction %0d took %0d cycles", name, n, d,
                                forwarded[d][n].cycle - sent));
            end
        end
    endtask

    // Find the ack of one broadcast and return its latency
    function automatic int ack_latency(input int direction, input int source, input int txn, output int copies);
        int latency;
        latency = -1;
        copies = 0;
        foreach (ack_seen[direction][n]) begin
            logic [63:0] slot;
            slot = ack_seen[direction][n].slot;
            if (slot[STOP] && slot[40:36] == source[4:0] && slot[35:32] == txn[3:0]) begin
                copies++;
                latency = ack_seen[direction][n].cycle - sent_cycle[direction][key(source, txn)];
            end
        end
        return latency;
    endfunction

    // Check the credits after reset
    task automatic test_reset_credits();
        $display("test reset_credits: waiting for the initial credits");
        reset_block();
        repeat (60) @(negedge clk);
        for (int d = 0; d < 2; d++) begin
            check(credit_seen[d].size() == 8, $sformatf("direction %0d returned %0d credits after reset", d, credit_seen[d].size()));
            if (credit_seen[d].size() > 0)
                check(credit_seen[d][0] - reset_release >= 16,
                      $sformatf("direction %0d returned its first credit %0d cycles after reset", d, credit_seen[d][0] - reset_release));
            for (int n = 1; n < credit_seen[d].size(); n++)
                check(credit_seen[d][n] == credit_seen[d][n-1] + 1, "initial credits are not one per cycle");
        end
        $display("test reset_credits: first credit %0d cycles after rst_n rose",
                 credit_seen[EAST].size() > 0 ? credit_seen[EAST][0] - reset_release : -1);
    endtask

    // Check taking and forwarding
    task automatic test_forwarding();
        int txn;
        $display("test forwarding: unicasts and broadcasts past, to and ending at this stop");
        reset_block();
        repeat (40) @(negedge clk);
        txn = 0;
        for (int d = 0; d < 2; d++) begin
            for (int n = 0; n < 24; n++) begin
                int kind;
                int last;
                kind = n % 4;
                last = (kind == 0) ? 17 : (kind == 1 ? STOP : (kind == 2 ? STOP : 23));
                send(d, 0, make_flit(n % 3, kind >= 2 ? 1 : 0, make_line(n % 4, n, n + 100 * d), last, 9 + d, txn % 16,
                                     30, 1, n + 1000 * d));
                txn++;
            end
        end
        wait_idle(400);
        check_forwarding("forwarding");
        for (int d = 0; d < 2; d++) begin
            check(credit_seen[d].size() == 32, $sformatf("direction %0d returned %0d credits for 24 flits", d, credit_seen[d].size()));
        end
    endtask

    // Measure uncontended latency for every bank, opcode and direction
    int worst_latency;

    task automatic test_latency();
        int txn;
        $display("test latency: one broadcast at a time, empty ack slots");
        reset_block();
        repeat (300) @(negedge clk);
        txn = 0;
        worst_latency = 0;
        for (int d = 0; d < 2; d++) begin
            for (int bank = 0; bank < 4; bank++) begin
                for (int opcode = 0; opcode < 4; opcode++) begin
                    int latency;
                    int copies;
                    send(d, cycle, make_flit(opcode, 1, make_line(bank, 7 * bank + opcode, 3), STOP, 12 + d, txn, 4, 2, txn));
                    repeat (30) @(negedge clk);
                    latency = ack_latency(d, 12 + d, txn, copies);
                    check(copies == 1, $sformatf("latency: %0d acks for bank %0d opcode %0d direction %0d", copies, bank, opcode, d));
                    check(latency == 14, $sformatf("latency: bank %0d opcode %0d direction %0d took %0d cycles", bank, opcode, d, latency));
                    if (latency > worst_latency) worst_latency = latency;
                    $display("  bank %0d opcode %0d direction %s: %0d cycles", bank, opcode, d == EAST ? "east" : "west", latency);
                    txn = (txn + 1) % 16;
                end
            end
        end
        for (int d = 0; d < 2; d++) begin
            foreach (ack_seen[d][n]) begin
                check(ack_seen[d][n].slot == (64'd1 << STOP | 64'(ack_seen[d][n].slot[40:32]) << 32),
                      $sformatf("latency: filled slot %h has unexpected bits", ack_seen[d][n].slot));
            end
        end
        $display("test latency: worst %0d cycles", worst_latency);
    endtask

    // Pass, match and block ack slots
    task automatic test_ack_slots();
        int base;
        int latency;
        int copies;
        $display("test ack_slots: pass-through, matching slot, busy ring");
        reset_block();
        repeat (300) @(negedge clk);

        // Pass a foreign slot through in four cycles
        base = cycle + 2;
        slot_queue[EAST].push_back('{base, 64'h0123_4567_0000_0002 | (64'd3 << 41)});
        repeat (10) @(negedge clk);
        check(ack_seen[EAST].size() == 1, "ack_slots: foreign slot did not pass");
        if (ack_seen[EAST].size() == 1) begin
            check(ack_seen[EAST][0].cycle == base + 4, $sformatf("ack_slots: foreign slot took %0d cycles", ack_seen[EAST][0].cycle - base));
            check(ack_seen[EAST][0].slot == (64'h0123_4567_0000_0002 | (64'd3 << 41)), "ack_slots: foreign slot changed");
        end
        ack_seen[EAST].delete();

        // Merge into the flit's own slot when it passes the merge stage in cycle 12
        base = cycle + 1;
        send(WEST, base, make_flit(0, 1, make_line(2, 40, 9), STOP, 21, 6, 4, 0, 77));
        slot_queue[WEST].push_back('{base + 10, {23'h7F_0000, 5'd21, 4'd6, 32'h0010_0001}});
        repeat (30) @(negedge clk);
        latency = ack_latency(WEST, 21, 6, copies);
        check(copies == 1 && latency == 14, $sformatf("ack_slots: merged ack latency %0d, copies %0d", latency, copies));
        if (ack_seen[WEST].size() == 1)
            check(ack_seen[WEST][0].slot == {23'h7F_0000, 5'd21, 4'd6, 32'h0010_0021}, $sformatf("ack_slots: merged slot %h", ack_seen[WEST][0].slot));
        ack_seen[WEST].delete();

        // Let the own slot pass before the ack is ready, then use the next empty slot
        base = cycle + 1;
        send(EAST, base, make_flit(1, 1, make_line(1, 41, 9), STOP, 22, 3, 4, 0, 78));
        slot_queue[EAST].push_back('{base + 5, {23'd0, 5'd22, 4'd3, 32'h0000_0001}});
        for (int n = 6; n < 12; n++)
            slot_queue[EAST].push_back('{base + n, {23'd0, 5'd2, 4'd9, 32'h0000_0004}});
        repeat (30) @(negedge clk);
        latency = ack_latency(EAST, 22, 3, copies);
        check(copies == 1 && latency == 16, $sformatf("ack_slots: late ack latency %0d, copies %0d", latency, copies));
        check(ack_seen[EAST].size() == 8 && ack_seen[EAST][0].slot == {23'd0, 5'd22, 4'd3, 32'h0000_0001},
              "ack_slots: early own slot was changed");
        ack_seen[EAST].delete();

        // Match on source and transaction together
        base = cycle + 1;
        send(WEST, base, make_flit(2, 1, make_line(3, 42, 9), STOP, 21, 7, 4, 0, 79));
        slot_queue[WEST].push_back('{base + 10, {23'd0, 5'd21, 4'd8, 32'h0000_0100}});
        slot_queue[WEST].push_back('{base + 11, {23'd0, 5'd13, 4'd7, 32'h0000_0100}});
        repeat (30) @(negedge clk);
        latency = ack_latency(WEST, 21, 7, copies);
        check(copies == 1 && latency == 16, $sformatf("ack_slots: mismatched slots, ack latency %0d, copies %0d", latency, copies));
        check(ack_seen[WEST].size() == 3 && ack_seen[WEST][0].slot[31:0] == 32'h0000_0100 && ack_seen[WEST][1].slot[31:0] == 32'h0000_0100,
              "ack_slots: a slot of another broadcast collected our bit");
        ack_seen[WEST].delete();

        // Keep the ring full of foreign slots, so acks wait and trackers fill
        base = cycle + 1;
        for (int n = 0; n < 200; n++)
            slot_queue[EAST].push_back('{base + n, {23'd0, 5'd30, 4'd1, 32'h4000_0000}});
        for (int n = 0; n < 40; n++)
            send(EAST, base, make_flit(n % 3, 1, make_line(n % 4, n, 5), STOP, 8 + n / 16, n % 16, 4, 0, n));
        repeat (260) @(negedge clk);
        begin
            int acked;
            int filled;
            acked = 0;
            filled = 0;
            foreach (ack_seen[EAST][n]) begin
                if (ack_seen[EAST][n].slot[STOP]) begin
                    acked++;
                    if (ack_seen[EAST][n].slot[40:36] == 5'd30) fail("ack_slots: our bit entered a foreign slot");
                end
                if (ack_seen[EAST][n].cycle < base + 204)
                    filled += ack_seen[EAST][n].slot[STOP];
            end
            check(filled == 0, $sformatf("ack_slots: %0d acks left while the ring was busy", filled));
            check(acked == 40, $sformatf("ack_slots: %0d of 40 acks after the ring emptied", acked));
        end
    endtask

    // Check that acks leave in the order they became ready, lowest entry on a tie
    task automatic test_ack_order();
        int base;
        int order [$];
        $display("test ack_order: acks ready out of entry order while the ring is busy");
        reset_block();
        repeat (300) @(negedge clk);
        base = cycle + 1;
        for (int n = 0; n < 80; n++)
            slot_queue[EAST].push_back('{base + n, {23'd0, 5'd30, 4'd1, 32'h4000_0000}});
        dut.u_bank0.stall_cycles = 50;
        dut.u_bank2.stall_cycles = 30;
        dut.u_bank3.stall_cycles = 30;
        send(EAST, base, make_flit(0, 1, make_line(0, 50, 9), STOP, 7, 0, 4, 0, 1));
        send(EAST, base, make_flit(0, 1, make_line(1, 52, 9), STOP, 7, 1, 4, 0, 2));
        send(EAST, base, make_flit(0, 1, make_line(2, 54, 9), STOP, 7, 2, 4, 0, 3));
        send(EAST, base, make_flit(0, 1, make_line(3, 56, 9), STOP, 7, 3, 4, 0, 4));
        repeat (120) @(negedge clk);
        foreach (ack_seen[EAST][n]) begin
            if (ack_seen[EAST][n].slot[STOP])
                order.push_back(int'(ack_seen[EAST][n].slot[35:32]));
        end
        check(order.size() == 4 && order[0] == 1 && order[1] == 2 && order[2] == 3 && order[3] == 0,
              $sformatf("ack_order: acks left in order %p", order));
    endtask

    // Measure two heads per cycle in different banks and halves
    task automatic measure_throughput(input string name, input int east_banks, input int west_first_bank);
        int start;
        int window_start;
        int acks_in_window;
        real rate;
        reset_block();
        sender_delay = 2;
        repeat (300) @(negedge clk);
        start = cycle;
        for (int n = 0; n < 400; n++) begin
            send(EAST, start, make_flit(n % 4 == 3 ? 2 : n % 2, 1, make_line(n % east_banks, 2 * (n % 64), 7), STOP, 3, n % 16, 9, 0, n));
            send(WEST, start, make_flit(n % 4 == 3 ? 2 : n % 2, 1, make_line(west_first_bank + n % east_banks, 2 * (n % 64) + 1, 7), STOP, 4, n % 16, 9, 0, n));
        end
        window_start = start + 100;
        repeat (400) @(negedge clk);
        acks_in_window = 0;
        for (int d = 0; d < 2; d++) begin
            foreach (ack_seen[d][n]) begin
                if (ack_seen[d][n].cycle >= window_start && ack_seen[d][n].cycle < window_start + 200)
                    acks_in_window++;
            end
        end
        rate = acks_in_window / 200.0;
        $display("test throughput: %s, %0d acks in 200 cycles, %0.2f flits per cycle", name, acks_in_window, rate);
        check(rate >= 2.0, $sformatf("throughput: %s, %0.2f flits per cycle", name, rate));
        sender_delay = 1;
    endtask

    task automatic test_throughput();
        $display("test throughput: both inputs saturated, east in half 0, west in half 1, senders answer in 2 cycles");
        measure_throughput("two banks per direction", 2, 2);
        measure_throughput("one bank per direction", 1, 1);
    endtask

    // Check pass-through at one flit per cycle on each input
    task automatic test_pass_through();
        int start;
        int in_window;
        $display("test pass_through: forward-only and taken broadcasts at full rate, credits 2 cycles upstream and 4 downstream");
        reset_block();
        sender_delay = 2;
        downstream_delay = 4;
        repeat (300) @(negedge clk);
        start = cycle;
        for (int n = 0; n < 300; n++) begin
            send(EAST, start, make_flit(n % 3, n % 2, make_line(n % 2, 2 * (n % 64), 8), 25, 3, n % 16, 9, 0, n));
            send(WEST, start, make_flit(n % 3, 0, make_line(2 + n % 2, 2 * (n % 64) + 1, 8), 1, 4, n % 16, 9, 0, n));
        end
        repeat (400) @(negedge clk);
        check_forwarding("pass_through");
        for (int d = 0; d < 2; d++) begin
            in_window = 0;
            foreach (forwarded[d][n]) begin
                if (forwarded[d][n].cycle >= start + 50 && forwarded[d][n].cycle < start + 250)
                    in_window++;
            end
            $display("test pass_through: direction %0d forwarded %0d flits in 200 cycles", d, in_window);
            check(in_window == 200, $sformatf("pass_through: direction %0d forwarded %0d flits in 200 cycles", d, in_window));
        end
        sender_delay = 1;
        downstream_delay = 2;
    endtask

    // Hold forwarded flits in order behind slow downstream credits
    task automatic test_back_pressure();
        $display("test back_pressure: downstream credits return 25 cycles late");
        reset_block();
        downstream_delay = 25;
        repeat (300) @(negedge clk);
        for (int n = 0; n < 60; n++) begin
            send(EAST, cycle, make_flit(n % 3, n % 2, make_line(n % 4, n, 8), 25, 3, n % 16, 9, 0, n));
            send(WEST, cycle, make_flit(n % 3, n % 3 == 0, make_line(n % 4, n, 8), 1, 4, n % 16, 9, 0, n));
        end
        repeat (500) @(negedge clk);
        check_forwarding("back_pressure", 1'b0);
        downstream_delay = 2;
    endtask

    // Check that a snoop never passes an older fill of the other direction to its set
    task automatic test_ordering();
        int base;
        int fill_position;
        int invalidate_position;
        int other_position;
        $display("test ordering: westbound fill stuck behind a full bank, eastbound invalidate of its line");
        reset_block();
        repeat (300) @(negedge clk);
        base = cycle + 1;

        // Stop bank 1 so the westbound queue backs up behind its fifth flit
        dut.u_bank1.stall_cycles = 60;
        for (int n = 0; n < 5; n++)
            send(WEST, base, make_flit(1, 1, make_line(1, 10 + n, 1), STOP, 20, n, 4, 0, n));
        send(WEST, base, make_flit(0, 1, make_line(2, 77, 44), STOP, 20, 5, 4, 0, 50));
        send(EAST, base + 7, make_flit(2, 1, make_line(3, 77, 45), STOP, 9, 1, 4, 0, 52));
        send(EAST, base + 8, make_flit(2, 1, make_line(2, 77, 44), STOP, 9, 0, 4, 0, 51));
        repeat (150) @(negedge clk);

        fill_position = -1;
        invalidate_position = -1;
        foreach (dut.u_bank2.log_queue[n]) begin
            if (dut.u_bank2.log_queue[n].set == 8'd77 && dut.u_bank2.log_queue[n].op == 2'd0) fill_position = n;
            if (dut.u_bank2.log_queue[n].set == 8'd77 && dut.u_bank2.log_queue[n].op == 2'd2) invalidate_position = n;
        end
        check(fill_position >= 0 && invalidate_position > fill_position,
              $sformatf("ordering: bank 2 saw fill at %0d, invalidate at %0d", fill_position, invalidate_position));

        // Check that the unrelated eastbound invalidate is not held
        other_position = dut.u_bank3.log_cycle.size() > 0 ? dut.u_bank3.log_cycle[0] : -1;
        check(other_position >= 0 && other_position < base + 30,
              $sformatf("ordering: unrelated invalidate reached bank 3 in cycle %0d", other_position - base));
    endtask

    // Alternate heads of the same age that meet on a bank
    task automatic test_ties();
        int first_east;
        $display("test ties: same-cycle arrivals meeting on bank 0");
        reset_block();
        repeat (300) @(negedge clk);
        dut.u_bank0.log_queue.delete();
        dut.u_bank0.log_cycle.delete();
        for (int n = 0; n < 4; n++) begin
            send(EAST, cycle + 2 + 6 * n, make_flit(0, 1, make_line(0, 2 * n, 1), STOP, 9, n, 4, 0, n));
            send(WEST, cycle + 2 + 6 * n, make_flit(0, 1, make_line(0, 2 * n + 1, 1), STOP, 20, n, 4, 0, n));
        end
        repeat (80) @(negedge clk);
        check(dut.u_bank0.log_queue.size() == 8, $sformatf("ties: bank 0 saw %0d requests", dut.u_bank0.log_queue.size()));
        for (int n = 0; n < 4 && dut.u_bank0.log_queue.size() == 8; n++) begin
            first_east = dut.u_bank0.log_queue[2 * n].id[5] == 1'b0;
            check(first_east == (n % 2 == 0), $sformatf("ties: tie %0d went %s first", n, first_east ? "east" : "west"));
            check(dut.u_bank0.log_cycle[2 * n + 1] == dut.u_bank0.log_cycle[2 * n] + 1,
                  $sformatf("ties: tie %0d reached the bank in cycles %0d and %0d", n, dut.u_bank0.log_cycle[2 * n], dut.u_bank0.log_cycle[2 * n + 1]));
        end
    endtask

    // Run APB transfers
    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
        int waited;
        @(negedge pclk);
        apb_psel = 1'b1;
        apb_pwrite = 1'b0;
        apb_paddr = address;
        @(negedge pclk);
        apb_penable = 1'b1;
        waited = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (!apb_pready && waited < 400);
        if (!apb_pready) fail($sformatf("APB read of %h got no reply in 400 cycles", address));
        data = apb_prdata;
        error = apb_pslverr;
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        @(negedge pclk);
        apb_psel = 1'b1;
        apb_pwrite = 1'b1;
        apb_paddr = address;
        apb_pwdata = data;
        @(negedge pclk);
        apb_penable = 1'b1;
        do @(posedge pclk); while (!apb_pready);
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    // Read a bank word through the register file
    task automatic test_debug_read();
        logic [31:0] data;
        logic        error;
        int          debug_ops;
        $display("test debug_read: DBG_LO of bank 3, set 0x5A, way 1, word 6, during a full-rate stream to bank 3");
        reset_block();
        repeat (300) @(negedge clk);
        dut.u_bank3.log_queue.delete();
        apb_write(12'h014, {18'd0, 2'd3, 3'd6, 1'b1, 8'h5A});
        for (int n = 0; n < 300; n++)
            send(EAST, cycle, make_flit(0, 1, make_line(3, n, 1), STOP, 9, n % 16, 4, 0, n));
        repeat (20) @(negedge clk);
        apb_read(12'h018, data, error);
        repeat (60) @(negedge clk);
        debug_ops = 0;
        foreach (dut.u_bank3.log_queue[n]) begin
            if (dut.u_bank3.log_queue[n].op == 2'd3) begin
                debug_ops++;
                check(dut.u_bank3.log_queue[n].set == 8'h5A && dut.u_bank3.log_queue[n].tag == 30'd14,
                      $sformatf("debug_read: bank got set %h tag %h", dut.u_bank3.log_queue[n].set, dut.u_bank3.log_queue[n].tag));
            end
        end
        check(debug_ops == 1, $sformatf("debug_read: bank 3 got %0d debug reads", debug_ops));
        check(!error && data == 32'h5A, $sformatf("debug_read: DBG_LO %h, error %0d", data, error));
        check(dut.u_bank3.log_queue.size() == 301, $sformatf("debug_read: bank 3 got %0d requests", dut.u_bank3.log_queue.size()));
    endtask

    // Reset the ring in mid-traffic
    task automatic test_reset_mid_traffic();
        int quiet;
        $display("test reset_mid_traffic: rst_n during saturated traffic, then traffic from the first cycle");
        reset_block();
        repeat (300) @(negedge clk);
        for (int n = 0; n < 100; n++) begin
            send(EAST, cycle, make_flit(n % 3, 1, make_line(n % 4, n, 2), 17, 9, n % 16, 4, 0, n));
            send(WEST, cycle, make_flit(n % 3, 0, make_line(n % 4, n, 3), 22, 20, n % 16, 4, 0, n));
        end
        repeat (30) @(negedge clk);
        rst_n = 1'b0;
        quiet = 0;
        for (int n = 0; n < 6; n++) begin
            @(negedge clk);
            if (n >= 4)
                quiet += ring_out_valid[EAST] | ring_out_valid[WEST] | ack_out_valid[EAST] | ack_out_valid[WEST] |
                         ring_in_credit[EAST] | ring_in_credit[WEST];
        end
        check(quiet == 0, "reset_mid_traffic: an output was valid during reset");
        for (int d = 0; d < 2; d++) begin
            sender_credits[d] = 0;
            sender_credit_due[d].delete();
            send_queue[d].delete();
            credit_seen[d].delete();
            downstream_credit_due[d].delete();
            forwarded[d].delete();
            expected_forward[d].delete();
            forward_sent_cycle[d].delete();
            ack_seen[d].delete();
            sent_cycle[d].delete();
            downstream_balance[d] = 0;
        end
        rst_n = 1'b1;
        reset_release = cycle;
        downstream_start = cycle + 20;
        for (int n = 0; n < 16; n++) begin
            send(EAST, cycle, make_flit(n % 3, 1, make_line(n % 4, n, 4), 17, 11, n, 4, 0, n));
            send(WEST, cycle, make_flit(n % 3, 0, make_line(n % 4, n, 6), 22, 19, n, 4, 0, n));
        end
        wait_idle(600);
        repeat (300) @(negedge clk);
        check(credit_seen[EAST].size() > 0 && credit_seen[EAST][0] - reset_release >= 16, "reset_mid_traffic: early credit after reset");
        check_forwarding("reset_mid_traffic");
        begin
            int copies;
            int missing;
            missing = 0;
            for (int n = 0; n < 16; n++) begin
                void'(ack_latency(EAST, 11, n, copies));
                missing += copies != 1;
            end
            check(missing == 0, $sformatf("reset_mid_traffic: %0d eastbound broadcasts not acked once", missing));
        end
    endtask

    initial begin
        string selected;
        if (!$value$plusargs("test=%s", selected)) selected = "all";
        for (int d = 0; d < 2; d++) begin
            ring_in_valid[d] = 1'b0;
            ring_in_flit[d] = '0;
            ring_out_credit[d] = 1'b0;
            ack_in_valid[d] = 1'b0;
            ack_in_slot[d] = '0;
        end
        if (selected == "all" || selected == "reset_credits") test_reset_credits();
        if (selected == "all" || selected == "forwarding") test_forwarding();
        if (selected == "all" || selected == "latency") test_latency();
        if (selected == "all" || selected == "ack_slots") test_ack_slots();
        if (selected == "all" || selected == "ack_order") test_ack_order();
        if (selected == "all" || selected == "throughput") test_throughput();
        if (selected == "all" || selected == "pass_through") test_pass_through();
        if (selected == "all" || selected == "back_pressure") test_back_pressure();
        if (selected == "all" || selected == "ordering") test_ordering();
        if (selected == "all" || selected == "ties") test_ties();
        if (selected == "all" || selected == "debug_read") test_debug_read();
        if (selected == "all" || selected == "reset_mid_traffic") test_reset_mid_traffic();
        $display("%0d passed, %0d failed", checks - errors, errors);
        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL");
        $finish;
    end

    // Stop a hung run
    initial begin
        #200000;
        $display("  FAIL watchdog expired");
        $display("UNIT FAIL");
        $finish;
    end

endmodule
