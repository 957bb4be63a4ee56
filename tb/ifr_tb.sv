// Top-level testbench

`timescale 1ns/1ps

module ifr_tb;

    import ifr_ref_pkg::*;

    typedef struct {
        flit_t flit;
        int    id;
        int    not_before;
        bit    allow_tie;
    } send_item_t;

    typedef struct {
        int    due;
        slot_t slot;
        int    key;
    } slot_item_t;

    // Clocks
    real period_ns;
    bit  clk;
    bit  pclk;

    initial begin
        period_ns = 0.666;
        if ($value$plusargs("period_ns=%f", period_ns))
            $display("clk period %0.3f ns", period_ns);
        clk = 0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // Start pclk off the clk grid, so that the domains drift against each other
    initial begin
        pclk = 0;
        #2.37;
        forever #5.0 pclk = ~pclk;
    end

    // Pins
    logic         rst_n;
    logic         preset_n;
    logic [4:0]   stop_id;
    logic         ring_e_in_valid;
    logic [639:0] ring_e_in_flit;
    wire          ring_e_in_credit;
    wire          ring_w_out_valid;
    wire  [639:0] ring_w_out_flit;
    logic         ring_w_out_credit;
    logic         ring_w_in_valid;
    logic [639:0] ring_w_in_flit;
    wire          ring_w_in_credit;
    wire          ring_e_out_valid;
    wire  [639:0] ring_e_out_flit;
    logic         ring_e_out_credit;
    logic         ack_e_in_valid;
    logic [63:0]  ack_e_in_slot;
    wire          ack_e_out_valid;
    wire  [63:0]  ack_e_out_slot;
    logic         ack_w_in_valid;
    logic [63:0]  ack_w_in_slot;
    wire          ack_w_out_valid;
    wire  [63:0]  ack_w_out_slot;
    wire          core0_valid;
    wire          core1_valid;
    wire          core2_valid;
    wire          core3_valid;
    wire  [47:0]  core0_payload;
    wire  [47:0]  core1_payload;
    wire  [47:0]  core2_payload;
    wire  [47:0]  core3_payload;
    logic [3:0]   core_ready;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    logic         scan_en;
    logic         test_mode;
    logic [12:0]  scan_in;
    wire  [12:0]  scan_out;

    canterbury_ifr dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .pclk              (pclk),
        .preset_n          (preset_n),
        .stop_id           (stop_id),
        .ring_e_in_valid   (ring_e_in_valid),
        .ring_e_in_flit    (ring_e_in_flit),
        .ring_e_in_credit  (ring_e_in_credit),
        .ring_w_out_valid  (ring_w_out_valid),
        .ring_w_out_flit   (ring_w_out_flit),
        .ring_w_out_credit (ring_w_out_credit),
        .ring_w_in_valid   (ring_w_in_valid),
        .ring_w_in_flit    (ring_w_in_flit),
        .ring_w_in_credit  (ring_w_in_credit),
        .ring_e_out_valid  (ring_e_out_valid),
        .ring_e_out_flit   (ring_e_out_flit),
        .ring_e_out_credit (ring_e_out_credit),
        .ack_e_in_valid    (ack_e_in_valid),
        .ack_e_in_slot     (ack_e_in_slot),
        .ack_e_out_valid   (ack_e_out_valid),
        .ack_e_out_slot    (ack_e_out_slot),
        .ack_w_in_valid    (ack_w_in_valid),
        .ack_w_in_slot     (ack_w_in_slot),
        .ack_w_out_valid   (ack_w_out_valid),
        .ack_w_out_slot    (ack_w_out_slot),
        .core0_valid       (core0_valid),
        .core0_payload     (core0_payload),
        .core0_ready       (core_ready[0]),
        .core1_valid       (core1_valid),
        .core1_payload     (core1_payload),
        .core1_ready       (core_ready[1]),
        .core2_valid       (core2_valid),
        .core2_payload     (core2_payload),
        .core2_ready       (core_ready[2]),
        .core3_valid       (core3_valid),
        .core3_payload     (core3_payload),
        .core3_ready       (core_ready[3]),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // Bench state
    ifr_scoreboard sb;
    ifr_rng        rng;
    ifr_stimulus   stim;
    string         test;
    int            seed;
    int            cycle;
    int            max_cycles;
    int            next_id;
    bit            finished;
    event          step_done;

    bit rst_drive;
    int release_cycle;
    int receiver_skew;

    // Senders
    send_item_t send_queue [2][$];
    int         sender_credits [2];
    int         sender_pending [2][$];
    int         sender_delay_max [2];
    int         sender_gap_percent [2];
    int         sent_count [2];

    // Receivers
    int receiver_due [2][$];
    int receiver_delay_min [2];
    int receiver_delay_max [2];
    bit receiver_hold [2];

    // Ack slot sources
    slot_item_t own_slots [2][$];
    bit         own_slots_on [2];
    int         own_slot_late_max;
    int         unrelated_percent [2];

    // Cores
    int ready_percent [4];
    bit ready_hold [4];

    // Traffic generator
    bit         traffic_on;
    int         traffic_percent [2];
    int         profile;

    localparam int PROFILE_RANDOM   = 0;
    localparam int PROFILE_WORKLOAD = 1;

    // Window counters
    int window_start;
    int window_end;
    int window_taken;

    function automatic int enqueue(int dirn, flit_t flit, int not_before, bit allow_tie);
        send_item_t item;
        item.flit = flit;
        item.id = next_id;
        item.not_before = not_before;
        item.allow_tie = allow_tie;
        next_id++;
        send_queue[dirn].push_back(item);
        return item.id;
    endfunction

    function automatic int other_stop();
        return stim.other_stop();
    endfunction

    // Queue a broadcast with a fresh key; returns the flit id
    function automatic int broadcast(int dirn, bit [1:0] opcode, bit [39:0] line, bit local_request, int req_core,
                                     int last_stop, bit [511:0] data, bit [63:0] mask, int not_before);
        flit_t flit;
        bit    ok;
        flit = stim.broadcast(opcode, line, local_request, req_core, last_stop, data, mask, ok);
        if (!ok) begin
            sb.fail("bench: no free source and txn for a broadcast");
            return -1;
        end
        return enqueue(dirn, flit, not_before, 0);
    endfunction

    function automatic int unicast(int dirn, bit [1:0] opcode, bit [39:0] line, int destination, bit local_request,
                                   int req_core, bit [511:0] data, bit [63:0] mask);
        return enqueue(dirn, stim.unicast(opcode, line, destination, local_request, req_core, data, mask), 0, 0);
    endfunction

    function automatic void schedule_own_slot(int dirn, header_t header);
        slot_item_t item;
        int         key;
        key = int'({header.source, header.txn});
        if (!own_slots_on[dirn]) begin
            stim.key_busy_until[key] = cycle + 1;
            return;
        end
        item.due = cycle + LAUNCH_GAP + (own_slot_late_max > 0 ? rng.below(own_slot_late_max + 1) : 0);
        item.slot = rng.word();
        item.slot[40:36] = header.source;
        item.slot[35:32] = header.txn;
        item.slot[{1'b0, stop_id}] = 0;
        item.key = key;
        stim.key_busy_until[key] = 32'h7FFF_FFFF;
        own_slots[dirn].push_back(item);
    endfunction

    function automatic void next_slot(int dirn, output bit valid, output slot_t slot);
        int pick;
        pick = -1;
        for (int i = 0; i < own_slots[dirn].size(); i++)
            if (own_slots[dirn][i].due <= cycle && (pick < 0 || own_slots[dirn][i].due < own_slots[dirn][pick].due))
                pick = i;
        if (pick >= 0) begin
            valid = 1;
            slot = own_slots[dirn][pick].slot;
            stim.key_busy_until[own_slots[dirn][pick].key] = cycle + 8;
            own_slots[dirn].delete(pick);
        end else if (rng.chance(unrelated_percent[dirn]) || !rst_drive || cycle < release_cycle + 24) begin
            valid = 1;
            slot = stim.unrelated_slot();
        end else begin
            valid = 0;
            slot = rng.word();
        end
    endfunction

    // Ring models follow rst_n like the neighbouring stops
    function automatic void ring_models_reset();
        for (int d = 0; d < 2; d++) begin
            sender_credits[d] = 0;
            sender_pending[d].delete();
            receiver_due[d].delete();
            for (int i = 0; i < own_slots[d].size(); i++)
                stim.key_busy_until[own_slots[d][i].key] = 0;
            own_slots[d].delete();
        end
    endfunction

    function automatic void ring_models_release();
        for (int d = 0; d < 2; d++)
            for (int i = 0; i < RING_BUFFER; i++)
                receiver_due[d].push_back(cycle + CREDIT_WAIT + receiver_skew + i);
    endfunction

    function automatic bit unknown_outputs();
        return $isunknown({ring_e_out_valid, ring_w_out_valid, ring_e_in_credit, ring_w_in_credit,
                           ack_e_out_valid, ack_w_out_valid, core0_valid, core1_valid, core2_valid, core3_valid});
    endfunction

    // One clock cycle of every bench model, at the falling edge
    function automatic void bench_step();
        bit        valid [2];
        flit_t     flit [2];
        bit        credit [2];
        bit        ack_valid [2];
        slot_t     ack_slot [2];
        bit        core_valid [4];
        payload_t  core_payload [4];
        bit        ready [4];
        bit        pulse [2];
        bit        slot_valid [2];
        slot_t     slot [2];
        bit        send [2];
        header_t   header [2];
        flit_t     new_flit;

        cycle++;
        sb.begin_cycle(cycle);

        // Sample outputs
        valid[EAST] = ring_e_out_valid;
        valid[WEST] = ring_w_out_valid;
        flit[EAST] = ring_e_out_flit;
        flit[WEST] = ring_w_out_flit;
        credit[EAST] = ring_e_in_credit;
        credit[WEST] = ring_w_in_credit;
        ack_valid[EAST] = ack_e_out_valid;
        ack_valid[WEST] = ack_w_out_valid;
        ack_slot[EAST] = ack_e_out_slot;
        ack_slot[WEST] = ack_w_out_slot;
        core_valid = '{core0_valid, core1_valid, core2_valid, core3_valid};
        core_payload = '{core0_payload, core1_payload, core2_payload, core3_payload};
        if (!sb.settling() && cycle > RESET_SETTLE && unknown_outputs())
            sb.fail("unknown value on a valid or credit output");
        if ((ring_e_out_valid && $isunknown(ring_e_out_flit)) || (ring_w_out_valid && $isunknown(ring_w_out_flit)) ||
            (ack_e_out_valid && $isunknown(ack_e_out_slot)) || (ack_w_out_valid && $isunknown(ack_w_out_slot)))
            sb.fail("unknown bits in a valid flit or ack slot");
        if ((core0_valid && $isunknown(core0_payload)) || (core1_valid && $isunknown(core1_payload)) ||
            (core2_valid && $isunknown(core2_payload)) || (core3_valid && $isunknown(core3_payload)))
            sb.fail("unknown bits in a valid invalidate payload");

        // Check outputs
        for (int d = 0; d < 2; d++) begin
            sb.check_ring_out(d, valid[d], flit[d]);
            if (valid[d] && !sb.in_reset)
                receiver_due[d].push_back(cycle + rng.range(receiver_delay_min[d], receiver_delay_max[d]));
            sb.check_credit_out(d, credit[d]);
            if (credit[d] && !sb.in_reset)
                sender_pending[d].push_back(cycle + rng.range(1, sender_delay_max[d]));
            sb.check_ack_out(d, ack_valid[d], ack_slot[d]);
        end
        for (int c = 0; c < 4; c++) begin
            ready[c] = !ready_hold[c] && rng.chance(ready_percent[c]);
            sb.check_core(c, core_valid[c], core_payload[c], ready[c]);
        end

        // Reset pin
        if (rst_drive != rst_n) begin
            sb.note_reset_pin(rst_drive);
            if (!rst_drive) begin
                ring_models_reset();
            end else begin
                release_cycle = cycle;
                ring_models_release();
            end
        end

        // Credits to the block
        for (int d = 0; d < 2; d++) begin
            receiver_due[d].sort();
            pulse[d] = 0;
            if (!receiver_hold[d] && receiver_due[d].size() > 0 && receiver_due[d][0] <= cycle) begin
                void'(receiver_due[d].pop_front());
                pulse[d] = 1;
            end
            sb.note_credit_to_block(d, pulse[d]);
        end

        // Ack slots into the block
        for (int d = 0; d < 2; d++) begin
            next_slot(d, slot_valid[d], slot[d]);
            sb.note_ack_in(d, slot_valid[d], slot[d]);
        end

        // Senders
        for (int d = 0; d < 2; d++) begin
            while (sender_pending[d].size() > 0 && sender_pending[d][0] <= cycle) begin
                void'(sender_pending[d].pop_front());
                sender_credits[d]++;
            end
            send[d] = rst_drive && sender_credits[d] > 0 && send_queue[d].size() > 0 &&
                      send_queue[d][0].not_before <= cycle && !rng.chance(sender_gap_percent[d]);
            if (send[d])
                header[d] = header_of(send_queue[d][0].flit);
        end

        // Same-cycle arrivals that meet on a set have a free order, so keep them apart
        if (send[EAST] && send[WEST] && is_taken(header[EAST], stop_id) && is_taken(header[WEST], stop_id) &&
            meets(header[EAST], header[WEST]) && !(send_queue[EAST][0].allow_tie && send_queue[WEST][0].allow_tie))
            send[WEST] = 0;

        for (int d = 0; d < 2; d++) begin
            if (send[d]) begin
                sender_credits[d]--;
                sent_count[d]++;
                sb.note_arrival(d, send_queue[d][0].flit, send_queue[d][0].id);
                if (header[d].broadcast) begin
                    stim.key_queued[{header[d].source, header[d].txn}] = 0;
                    schedule_own_slot(d, header[d]);
                end
                if (is_taken(header[d], stop_id) && cycle >= window_start && cycle < window_end)
                    window_taken++;
                flit[d] = send_queue[d][0].flit;
                void'(send_queue[d].pop_front());
            end else begin
                flit[d] = {rng.word(), rng.line_data(), rng.word()};
            end
        end

        // Traffic generator
        if (traffic_on)
            for (int d = 0; d < 2; d++)
                if (send_queue[d].size() < 3 && rng.chance(traffic_percent[d]))
                    if (profile == PROFILE_WORKLOAD ? stim.workload_flit(d, new_flit) : stim.random_flit(new_flit))
                        void'(enqueue(d, new_flit, 0, 0));

        // Drive inputs
        rst_n = rst_drive;
        ring_e_in_valid = send[EAST];
        ring_e_in_flit = flit[EAST];
        ring_w_in_valid = send[WEST];
        ring_w_in_flit = flit[WEST];
        ring_e_out_credit = pulse[EAST];
        ring_w_out_credit = pulse[WEST];
        ack_e_in_valid = slot_valid[EAST];
        ack_e_in_slot = slot[EAST];
        ack_w_in_valid = slot_valid[WEST];
        ack_w_in_slot = slot[WEST];
        core_ready = {ready[3], ready[2], ready[1], ready[0]};

        if (cycle >= max_cycles && !finished) begin
            sb.fail($sformatf("watchdog: run reached %0d cycles", max_cycles));
            sb.report_outstanding();
            finish_bench();
        end
    endfunction

    always @(negedge clk) begin
        if (sb != null && !finished) begin
            bench_step();
            ->step_done;
        end
    end

    function automatic void finish_bench();
        finished = 1;
        sb.summary();
        $display("run %s: %0d cycles, %0d errors", test, cycle, sb.errors);
        if (sb.errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endfunction

    // Waiting
    task automatic wait_cycles(int count);
        repeat (count) @(step_done);
    endtask

    task automatic release_backpressure();
        for (int c = 0; c < 4; c++) begin
            ready_percent[c] = 100;
            ready_hold[c] = 0;
        end
        for (int d = 0; d < 2; d++) begin
            receiver_hold[d] = 0;
            receiver_delay_min[d] = 1;
            receiver_delay_max[d] = 1;
            unrelated_percent[d] = 0;
            sender_gap_percent[d] = 0;
        end
    endtask

    function automatic bit bench_drained();
        return send_queue[0].size() == 0 && send_queue[1].size() == 0 && sb.drained();
    endfunction

    task automatic drain(string what, int limit);
        int start;
        start = cycle;
        traffic_on = 0;
        while (!bench_drained() && cycle - start <= limit)
            @(step_done);
        if (!bench_drained())
            sb.drain_failed(what, limit);
        wait_cycles(2);
    endtask

    // Wait until a flit has arrived and been acknowledged
    task automatic wait_ack(int id, int limit);
        int start;
        start = cycle;
        while (sb.ack_latency(id) < 0) begin
            @(step_done);
            if (cycle - start > limit) begin
                sb.fail($sformatf("flit %0d not acknowledged after %0d cycles", id, limit));
                return;
            end
        end
    endtask

    task automatic wait_arrival(int id, int limit);
        int start;
        start = cycle;
        while (!sb.records.exists(id)) begin
            @(step_done);
            if (cycle - start > limit) begin
                sb.fail($sformatf("flit %0d not sent after %0d cycles", id, limit));
                return;
            end
        end
    endtask

    // APB master: one process makes every transfer, so that each test call stays small
    bit         apb_request_write [$];
    bit [11:0]  apb_request_addr [$];
    bit [31:0]  apb_request_data [$];
    int         apb_issued;
    int         apb_completed;
    bit [31:0]  apb_last_rdata;
    bit         apb_last_error;
    bit         apb_last_aborted;
    int         apb_last_waits;

    initial begin
        apb_issued = 0;
        apb_completed = 0;
        forever begin
            wait (apb_request_addr.size() > 0);
            @(posedge pclk);
            #1;
            apb_psel = 1;
            apb_penable = 0;
            apb_pwrite = apb_request_write[0];
            apb_paddr = apb_request_addr[0];
            apb_pwdata = apb_request_data[0];
            @(posedge pclk);
            #1;
            apb_penable = 1;
            apb_last_waits = 0;
            #7;
            while (apb_pready !== 1'b1 && apb_last_waits <= 300 && preset_n === 1'b1) begin
                if ($isunknown(apb_pready))
                    sb.fail($sformatf("APB pready unknown at %h", apb_paddr));
                @(posedge pclk);
                #8;
                apb_last_waits++;
            end
            if (apb_last_waits > 300)
                sb.fail($sformatf("APB transfer at %h never completed", apb_paddr));

            // A pclk reset ends the transfer on the master side too
            apb_last_aborted = preset_n !== 1'b1;
            apb_last_rdata = apb_prdata;
            apb_last_error = apb_pslverr;
            if (!apb_last_aborted) begin
                @(posedge pclk);
                #1;
            end
            apb_psel = 0;
            apb_penable = 0;
            apb_pwrite = 0;
            void'(apb_request_write.pop_front());
            void'(apb_request_addr.pop_front());
            void'(apb_request_data.pop_front());
            apb_completed++;
        end
    end

    // Read data is zero outside the cycle that completes a read
    always begin
        @(posedge pclk);
        #8;
        if (sb != null && preset_n === 1'b1 && !(apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite) &&
            apb_prdata !== 32'd0)
            sb.fail($sformatf("apb_prdata is %h outside a read completion", apb_prdata));
    end

    task automatic apb_transfer(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                                output bit error, output int waits);
        int ticket;
        apb_request_write.push_back(write);
        apb_request_data.push_back(wdata);
        apb_request_addr.push_back(addr);
        apb_issued++;
        ticket = apb_issued;
        wait (apb_completed >= ticket);
        rdata = apb_last_rdata;
        error = apb_last_error;
        waits = apb_last_waits;
    endtask

    task automatic apb_write(bit [11:0] addr, bit [31:0] data);
        bit [31:0] rdata;
        bit        error;
        int        waits;
        apb_transfer(1, addr, data, rdata, error, waits);
        if (!apb_last_aborted)
            sb.check_register_write(addr, data, error);
    endtask

    task automatic apb_read(bit [11:0] addr, output bit [31:0] data, output bit error);
        int waits;
        apb_transfer(0, addr, 0, data, error, waits);
    endtask

    // Read a register and compare it with the model
    task automatic apb_check(bit [11:0] addr);
        bit [31:0] data;
        bit        error;
        int        waits;
        apb_transfer(0, addr, 0, data, error, waits);
        if (!apb_last_aborted)
            sb.check_register_read(addr, data, error, waits);
    endtask

    task automatic check_list(bit [11:0] addresses [$]);
        foreach (addresses[i])
            apb_check(addresses[i]);
    endtask

    task automatic check_unit_counters(int bank);
        bit [11:0] base;
        base = 12'h040 + 12'h010 * bank[11:0];
        check_list('{base, base + 12'h004, base + 12'h008, REG_DIR_CE, REG_DIR_UE});
    endtask

    task automatic check_counters();
        bit [11:0] addresses [$];
        addresses = '{REG_DIR_CE, REG_DIR_UE};
        for (int b = 0; b < 4; b++)
            for (int k = 0; k < 3; k++)
                addresses.push_back(12'h040 + 12'h010 * b[11:0] + 12'h004 * k[11:0]);
        check_list(addresses);
    endtask

    // Debug read of one word, compared with the model
    task automatic check_word(bit [39:0] line, int way, int word);
        bit [13:0] addr;
        addr = {line[1:0], word[2:0], way[0], line[9:2]};
        apb_write(REG_DBG_ADDR, {18'd0, addr});
        check_list('{REG_DBG_STATUS, REG_DBG_LO, REG_DBG_HI});
    endtask

    task automatic check_line(bit [39:0] line);
        for (int w = 0; w < 2; w++)
            check_word(line, w, rng.below(8));
    endtask

    // Read DBG_STATUS[0] of a way
    task automatic read_line_valid(bit [39:0] line, int way, output bit valid);
        bit [31:0] data;
        bit        error;
        apb_write(REG_DBG_ADDR, {18'd0, line[1:0], 3'd0, way[0], line[9:2]});
        apb_read(REG_DBG_STATUS, data, error);
        valid = data[0];
    endtask

    // Change CTRL while no traffic is in flight
    task automatic set_ctrl(bit [4:0] value);
        sb.enable_settled = 0;
        apb_write(REG_CTRL, {27'd0, value});
        wait_cycles(12);
        sb.enable_settled = 1;
    endtask

    // Common waits
    task automatic wait_ready();
        int start;
        start = cycle;
        while (!(sb.dir_ready && sb.sender_credits[0] == RING_BUFFER && sb.sender_credits[1] == RING_BUFFER)) begin
            @(step_done);
            if (cycle - start > 2000) begin
                sb.fail("block not ready 2000 cycles after reset");
                sb.report_outstanding();
                return;
            end
        end
        wait_cycles(4);
    endtask

    function automatic bit [39:0] bank_line(int bank, int set, int tag_seed);
        return stim.bank_line(bank, set, tag_seed);
    endfunction

    function automatic int flit_id_arrival(int id);
        if (!sb.records.exists(id))
            return -1;
        return sb.records[id].arrival;
    endfunction

    // Queue one broadcast on an exact key
    function automatic int broadcast_key(int dirn, bit [1:0] opcode, bit [39:0] line, int source, int txn,
                                         bit local_request, int req_core, int not_before);
        return enqueue(dirn, stim.keyed_broadcast(opcode, line, source, txn, local_request, req_core), not_before, 0);
    endfunction

    task automatic share_line(bit [39:0] line, bit [3:0] cores);
        for (int c = 0; c < 4; c++)
            if (cores[c])
                void'(broadcast(c % 2, OP_FILL, line, 1, c, other_stop(), rng.line_data(), '1, 0));
        drain("share line", 3000);
    endtask

    // Registers
    task automatic apb_basics();
        bit [11:0] unmapped [14];
        unmapped = '{12'h024, 12'h030, 12'h03C, 12'h04C, 12'h05C, 12'h07C, 12'h088, 12'h100, 12'hFFC,
                     12'h001, 12'h006, 12'h043, 12'h104, 12'h844};
        apb_check(REG_ID);
        apb_check(REG_CTRL);
        apb_check(REG_STATUS);
        apb_check(REG_INJ_CTRL);
        apb_check(REG_INJ_BITS);
        apb_check(REG_DBG_ADDR);
        check_counters();
        foreach (unmapped[i])
            apb_check(unmapped[i]);
        apb_write(12'h030, 32'hFFFF_FFFF);
        apb_write(REG_ID, 32'h1234_5678);
        apb_check(REG_ID);
        apb_write(REG_DIR_CE, 32'h0000_0005);
        apb_check(REG_DIR_CE);
        apb_write(REG_INJ_BITS, 32'hFFFF_FFFF);
        apb_check(REG_INJ_BITS);
        apb_write(REG_DBG_ADDR, 32'hFFFF_FFFF);
        apb_check(REG_DBG_ADDR);
        apb_write(REG_INJ_CTRL, 32'hFFFF_FFFE);
        apb_check(REG_INJ_CTRL);
        apb_check(REG_STATUS);
        apb_write(REG_INJ_CTRL, 0);
        apb_write(REG_INJ_BITS, 0);
        apb_write(REG_DBG_ADDR, 0);
        set_ctrl(5'h1F);
        apb_write(REG_CTRL, 32'hFFFF_FFFF);
        apb_check(REG_CTRL);
    endtask

    // Taking and forwarding rules for every opcode
    task automatic directed_take_forward();
        bit [39:0] line;
        int        dirn;
        int        last_stop;
        int        count;
        count = 0;
        for (int op = 0; op < 4; op++)
            for (int cast = 0; cast < 2; cast++)
                for (int here = 0; here < 2; here++) begin
                    dirn = count % 2;
                    line = bank_line(count % 4, 40 + count, count);
                    last_stop = here != 0 ? int'(stop_id) : other_stop();
                    void'(broadcast(dirn, OP_FILL, line, 1, count % 4, other_stop(), rng.line_data(), '1, 0));
                    if (cast != 0)
                        void'(broadcast(dirn, op[1:0], line, count % 2 != 0, (count + 1) % 4, last_stop,
                                        rng.line_data(), rng.word(), 0));
                    else
                        void'(unicast(dirn, op[1:0], line, last_stop, count % 2 != 0, (count + 1) % 4,
                                      rng.line_data(), rng.word()));
                    drain("take and forward", 3000);
                    check_line(line);
                    count++;
                end
    endtask

    // Bank lookups: install, replacement, hits and misses of every opcode
    task automatic directed_bank();
        bit [39:0] line_a;
        bit [39:0] line_b;
        bit [39:0] line_c;
        line_a = bank_line(2, 17, 1);
        line_b = bank_line(2, 17, 2);
        line_c = bank_line(2, 17, 3);

        void'(broadcast(EAST, OP_FILL, line_a, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("fill a", 2000);
        check_line(line_a);
        void'(broadcast(WEST, OP_FILL, line_b, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("fill b", 2000);
        check_line(line_b);
        void'(broadcast(EAST, OP_FILL, line_c, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("fill c evicts a", 2000);
        if (sb.model.bank_way_of(line_a) >= 0 || sb.model.bank_way_of(line_c) != 0)
            sb.fail("model: replacement did not take way 0");
        check_line(line_c);
        void'(broadcast(WEST, OP_UPDATE, line_a, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("update miss", 2000);
        check_line(line_a);
        void'(broadcast(EAST, OP_UPDATE, line_b, 0, 0, other_stop(), rng.line_data(), 64'h00FF_0000_F0F0_0001, 0));
        drain("update hit", 2000);
        for (int w = 0; w < 8; w++)
            check_word(line_b, 1, w);
        void'(broadcast(EAST, OP_UPDATE, line_b, 0, 0, other_stop(), rng.line_data(), 64'd0, 0));
        void'(broadcast(EAST, OP_UPDATE, line_b, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("update hit masks", 2000);
        check_line(line_b);
        void'(broadcast(WEST, OP_FILL, line_b, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("fill hit", 2000);
        check_line(line_b);
        void'(broadcast(EAST, OP_INVALIDATE, line_c, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("invalidate hit", 2000);
        check_line(line_c);
        void'(broadcast(WEST, OP_INVALIDATE, line_c, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("invalidate miss", 2000);
        void'(broadcast(EAST, OP_RESERVED, line_b, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("reserved hit", 2000);
        check_line(line_b);
        void'(broadcast(WEST, OP_RESERVED, line_b, 0, 0, other_stop(), rng.line_data(), '1, 0));
        void'(broadcast(WEST, OP_FILL, line_a, 0, 0, other_stop(), rng.line_data(), '1, 0));
        void'(unicast(EAST, OP_UPDATE, line_a, int'(stop_id), 0, 0, rng.line_data(), rng.word()));
        drain("reinstall", 2000);
        check_line(line_a);
    endtask

    // Directory actions for every opcode, local and not
    task automatic directed_directory();
        bit [39:0] line_d;
        bit [39:0] line_e;
        int        previous [4];
        line_d = bank_line(3, 99, 5);
        line_e = bank_line(1, 98, 6);

        void'(broadcast(EAST, OP_FILL, line_d, 1, 1, other_stop(), rng.line_data(), '1, 0));
        drain("local fill installs", 2000);
        void'(broadcast(WEST, OP_FILL, line_d, 1, 3, other_stop(), rng.line_data(), '1, 0));
        drain("local fill adds a sharer", 2000);
        if (sb.model.dir_sharers_of(line_d) != 4'b1010)
            sb.fail("model: sharers of d are not cores 1 and 3");
        foreach (previous[c])
            previous[c] = sb.inval_count[c];
        void'(broadcast(EAST, OP_FILL, line_d, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("remote fill hit", 2000);
        if (sb.inval_count[1] != previous[1] + 1 || sb.inval_count[3] != previous[3] + 1 || sb.inval_count[0] != previous[0])
            sb.fail("remote fill hit did not invalidate exactly cores 1 and 3");
        void'(broadcast(WEST, OP_UPDATE, line_d, 0, 2, other_stop(), rng.line_data(), rng.word(), 0));
        drain("remote update hit", 2000);
        void'(unicast(EAST, OP_UPDATE, line_d, int'(stop_id), 0, 2, rng.line_data(), rng.word()));
        drain("unicast update hit", 2000);
        void'(broadcast(EAST, OP_INVALIDATE, line_d, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("invalidate hit", 2000);
        if (sb.model.dir_way_of(line_d) >= 0)
            sb.fail("model: d still in the directory");
        void'(broadcast(WEST, OP_INVALIDATE, line_d, 0, 0, other_stop(), rng.line_data(), '1, 0));
        void'(broadcast(EAST, OP_FILL, line_d, 0, 0, other_stop(), rng.line_data(), '1, 0));
        void'(broadcast(WEST, OP_UPDATE, line_d, 1, 0, other_stop(), rng.line_data(), '1, 0));
        drain("directory misses", 2000);
        void'(unicast(WEST, OP_FILL, line_e, int'(stop_id), 1, 2, rng.line_data(), '1));
        drain("unicast local fill installs", 2000);
        void'(broadcast(EAST, OP_RESERVED, line_e, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("reserved opcode hit", 2000);
        void'(unicast(WEST, OP_FILL, line_e, other_stop(), 1, 1, rng.line_data(), '1));
        void'(broadcast(EAST, OP_INVALIDATE, line_e, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("forwarded unicast does not install", 2000);
    endtask

    // Fill one directory set, evict, and reuse a freed way without eviction
    task automatic directed_eviction();
        bit [39:0] lines [18];
        bit [30:0] tag;
        int        way;
        int        half;
        int        set;
        int        victim_before;
        half = 0;
        set = 77;
        for (int i = 0; i < 18; i++) begin
            tag = {29'(rng.next()), 2'b00} ^ {27'd0, i[3:0]} ^ {i[4:0], 26'd0};
            lines[i] = line_from_dir(half, set, tag);
        end
        for (int i = 0; i < 16; i++)
            void'(broadcast(EAST, OP_FILL, lines[i], 1, i % 4, other_stop(), rng.line_data(), '1, 0));
        drain("sixteen installs", 4000);
        for (int i = 0; i < 16; i++)
            if (sb.model.dir_way_of(lines[i]) != i)
                sb.fail($sformatf("model: install %0d not in way %0d", i, i));
        victim_before = sb.model.victims;
        void'(broadcast(EAST, OP_FILL, lines[16], 1, 2, other_stop(), rng.line_data(), '1, 0));
        drain("seventeenth install evicts", 2000);
        way = replacement_way(dir_tag_of(lines[16]));
        $display("directed: eviction took way %0d", way);
        if (sb.model.victims != victim_before + 1)
            sb.fail("model: no victim on a full set");

        // Free one way, then install without eviction
        way = (way + 5) % 16;
        void'(broadcast(WEST, OP_INVALIDATE, lines[way], 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("invalidate frees a way", 2000);
        victim_before = sb.model.victims;
        void'(broadcast(EAST, OP_FILL, lines[17], 1, 3, other_stop(), rng.line_data(), '1, 0));
        drain("install into the freed way", 2000);
        if (sb.model.victims != victim_before || sb.model.dir_way_of(lines[17]) != way)
            sb.fail("model: freed way not reused");
    endtask

    // A later snoop must not pass an earlier fill of the other direction
    task automatic directed_o1();
        bit [39:0] line_a;
        bit [39:0] line_x;
        int        base;
        int        fill_x;
        int        snoop;
        line_a = bank_line(1, 10, 21);
        line_x = bank_line(1, 20, 22);
        base = cycle + 4;
        void'(broadcast(WEST, OP_FILL, line_a, 0, 0, other_stop(), rng.line_data(), '1, base));
        void'(broadcast(WEST, OP_UPDATE, line_a, 0, 0, other_stop(), rng.line_data(), rng.word(), base + 1));
        fill_x = broadcast(WEST, OP_FILL, line_x, 1, 2, other_stop(), rng.line_data(), '1, base + 2);
        snoop = broadcast(EAST, OP_INVALIDATE, line_x, 0, 0, other_stop(), rng.line_data(), '1, base + 4);
        drain("O1", 3000);
        if (flit_id_arrival(snoop) - flit_id_arrival(fill_x) != 2)
            sb.fail($sformatf("O1: bench sent the snoop %0d cycles after the fill", flit_id_arrival(snoop) - flit_id_arrival(fill_x)));
        if (sb.model.bank_way_of(line_x) >= 0)
            sb.fail("model: O1 left x valid");
        for (int w = 0; w < 2; w++)
            check_word(line_x, w, 0);
        if (sb.model.dir_way_of(line_x) >= 0)
            sb.fail("model: O1 kept x in the directory");
        void'(broadcast(EAST, OP_UPDATE, line_x, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("O1 directory clear", 2000);
    endtask

    // The same snoop while the fill waits behind a head that its bank holds back
    task automatic directed_o1_stalled(int stall_bank, int round);
        bit [39:0] line_a;
        bit [39:0] line_x;
        int        fill_x;
        int        snoop;
        int        gap;
        line_a = bank_line(stall_bank, 12 + round, 300 + round);
        line_x = bank_line((stall_bank + 1) % 4, 24 + round, 320 + round);
        void'(broadcast(EAST, OP_FILL, line_a, 0, 0, int'(stop_id), rng.line_data(), '1, 0));
        drain("O1 stalled set-up", 2000);
        for (int i = 0; i < 7; i++)
            void'(broadcast(WEST, OP_UPDATE, line_a, 0, 0, int'(stop_id), rng.line_data(), rng.word(), 0));
        fill_x = broadcast(WEST, OP_FILL, line_x, 1, round % 4, int'(stop_id), rng.line_data(), '1, 0);
        wait_arrival(fill_x, 400);
        gap = round % 3;
        snoop = broadcast(EAST, OP_INVALIDATE, line_x, 0, 0, int'(stop_id), rng.line_data(), '1, cycle + 1 + gap);
        drain("O1 stalled", 3000);
        if (flit_id_arrival(snoop) <= flit_id_arrival(fill_x))
            sb.fail("O1 stalled: bench sent the snoop before the fill");
        if (sb.model.bank_way_of(line_x) >= 0)
            sb.fail("model: O1 stalled left x valid");
        for (int w = 0; w < 2; w++)
            check_word(line_x, w, 0);
    endtask

    // A unicast fill for this stop installs, and a remote snoop reaches its core
    task automatic directed_o4();
        bit [39:0] line;
        int        previous;
        line = bank_line(0, 33, 23);
        void'(unicast(EAST, OP_FILL, line, int'(stop_id), 1, 2, rng.line_data(), '1));
        drain("O4 unicast fill", 2000);
        previous = sb.inval_count[2];
        void'(broadcast(WEST, OP_INVALIDATE, line, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("O4 snoop", 2000);
        if (sb.inval_count[2] != previous + 1)
            sb.fail("O4: core 2 did not receive the invalidate");
    endtask

    // The ack waits for a core that holds ready low
    task automatic directed_ready_hold(bit [1:0] opcode, int round);
        bit [39:0] line;
        int        id;
        line = bank_line(2, 61 + round, 24 + round);
        share_line(line, 4'b0100);
        ready_hold[2] = 1;
        id = broadcast(EAST, opcode, line, 0, 0, other_stop(), rng.line_data(), '1, 0);
        wait_arrival(id, 200);
        wait_cycles(80);
        if (sb.ack_latency(id) >= 0)
            sb.fail("ready hold: ack left while core 2 held ready low");
        if (!core2_valid)
            sb.fail("ready hold: core 2 shows no invalidate");
        ready_hold[2] = 0;
        wait_ack(id, 400);
        if (sb.records[id].ack_cycle <= sb.records[id].last_accept)
            sb.fail("ready hold: ack not after the accept");
        drain("ready hold", 2000);
    endtask

    // An earlier victim invalidate holds back the ack of a later flit of the same half
    task automatic directed_completion_order();
        bit [39:0] lines [16];
        bit [39:0] newcomer;
        bit [30:0] tag;
        int        held;
        int        evict;
        int        later;
        held = 9;
        for (int i = 0; i < 16; i++) begin
            tag = {23'(rng.next()), 4'(i + 3), 4'(3)};
            lines[i] = line_from_dir(1, 201, tag);
            void'(broadcast(EAST, OP_FILL, lines[i], 1, i == held ? 1 : 0, other_stop(), rng.line_data(), '1, 0));
        end
        drain("completion order set-up", 4000);
        if (sb.model.dir_way_of(lines[held]) != held)
            sb.fail("model: completion order set-up took other ways");

        // The newcomer's replacement way is the held line's way
        tag = {23'(rng.next()), 4'(held ^ 5), 4'(5)};
        newcomer = line_from_dir(1, 201, tag);
        ready_hold[1] = 1;
        evict = unicast(EAST, OP_FILL, newcomer, int'(stop_id), 1, 1, rng.line_data(), '1);
        later = broadcast(EAST, OP_FILL, lines[held], 0, 0, other_stop(), rng.line_data(), '1, 0);
        wait_arrival(later, 200);
        wait_cycles(60);
        if (sb.ack_latency(later) >= 0)
            sb.fail("completion order: a later flit was acknowledged before the earlier victim invalidate was taken");
        ready_hold[1] = 0;
        wait_ack(later, 400);
        if (sb.records[later].ack_cycle <= sb.records[evict].last_accept)
            sb.fail("completion order: ack before the earlier victim invalidate was accepted");
        drain("completion order", 2000);
    endtask

    // Acks match on source and txn together
    task automatic directed_same_txn();
        bit [39:0] line_held;
        bit [39:0] line_free;
        int        txn;
        int        held;
        int        free;
        int        base;
        line_held = bank_line(1, 70, 25);
        line_free = bank_line(3, 71, 26);
        share_line(line_held, 4'b0100);
        txn = 11;
        for (int tries = 0; tries < 16 && !(stim.key_free(3 * 16 + txn) && stim.key_free(9 * 16 + txn)); tries++)
            txn = (txn + 1) % 16;
        unrelated_percent[EAST] = 100;
        ready_hold[2] = 1;
        wait_cycles(6);
        base = cycle + 2;
        held = broadcast_key(EAST, OP_INVALIDATE, line_held, 9, txn, 0, 0, base);
        free = broadcast_key(EAST, OP_FILL, line_free, 3, txn, 0, 0, base + 1);
        wait_ack(free, 400);
        if (sb.records[free].empty_slot)
            sb.fail("same txn: the free broadcast used an empty slot while every slot was busy");
        if (sb.ack_latency(held) >= 0)
            sb.fail("same txn: the held broadcast was acknowledged early");
        wait_cycles(20);
        unrelated_percent[EAST] = 0;
        ready_hold[2] = 0;
        wait_ack(held, 400);
        drain("same txn", 2000);
    endtask

    // The own slot passes before the ack is ready; the ack then takes an empty slot
    task automatic directed_late_slot();
        bit [39:0] line;
        int        id;
        int        dirn;
        int        ids [$];

        // One round a direction more than a direction's tracker entries
        for (int round = 0; round < 2 * (TRACKER_ENTRIES + 1); round++) begin
            dirn = round % 2;
            line = bank_line(round % 4, 100 + round, 27 + round);
            share_line(line, 4'b0010);
            ready_hold[1] = 1;
            id = broadcast(dirn, OP_UPDATE, line, 0, 0, other_stop(), rng.line_data(), rng.word(), 0);
            wait_arrival(id, 200);
            wait_cycles(LAUNCH_GAP + 14);
            if (sb.ack_latency(id) >= 0)
                sb.fail("late slot: ack left before core 1 accepted");
            ready_hold[1] = 0;
            wait_ack(id, 400);
            if (!sb.records[id].empty_slot)
                sb.fail("late slot: the ack did not use an empty slot");
        end

        // A leaked tracker entry would stall this burst
        for (int i = 0; i < 48; i++)
            ids.push_back(broadcast(i % 2, OP_FILL, bank_line(i % 4, 150 + i, 60 + i), 0, 0, int'(stop_id),
                                    rng.line_data(), '1, 0));
        drain("late slot burst", 4000);
    endtask

    // A local update that hits invalidates every sharer, the requester too
    task automatic directed_local_update();
        bit [39:0] line;
        int        previous [4];
        line = bank_line(0, 88, 28);
        share_line(line, 4'b0011);
        foreach (previous[c])
            previous[c] = sb.inval_count[c];
        void'(broadcast(WEST, OP_UPDATE, line, 1, 0, other_stop(), rng.line_data(), rng.word(), 0));
        drain("local update", 2000);
        if (sb.inval_count[0] != previous[0] + 1 || sb.inval_count[1] != previous[1] + 1)
            sb.fail("local update: cores 0 and 1 were not both invalidated");
    endtask

    // Busy ack slots: the block back-pressures, then every ack leaves
    task automatic directed_busy_slots();
        int acked;
        int sent_before [2];
        for (int d = 0; d < 2; d++) begin
            own_slots_on[d] = 0;
            unrelated_percent[d] = 100;
            sent_before[d] = sent_count[d];
        end
        acked = sb.ack_count[0] + sb.ack_count[1];
        for (int i = 0; i < 80; i++)
            void'(broadcast(i % 2, OP_FILL, bank_line(i % 4, 180 + i / 4, 90 + i), 0, 0, int'(stop_id),
                            rng.line_data(), '1, 0));
        wait_cycles(500);
        $display("directed: busy slots took %0d east and %0d west of 40 each, sender credits %0d %0d",
                 sent_count[0] - sent_before[0], sent_count[1] - sent_before[1],
                 sb.sender_credits[0], sb.sender_credits[1]);
        if (sb.ack_count[0] + sb.ack_count[1] != acked)
            sb.fail("busy slots: an ack left with no empty or matching slot");
        if (send_queue[0].size() == 0 && send_queue[1].size() == 0)
            $display("directed: busy slots did not back-pressure the senders");
        for (int d = 0; d < 2; d++) begin
            own_slots_on[d] = 1;
            unrelated_percent[d] = 0;
        end
        drain("busy slots", 4000);
    endtask

    // Two waiting acks and one empty slot: the ack that was ready first takes it
    task automatic directed_ack_order(int dirn);
        int first_id;
        int second_id;
        for (int d = 0; d < 2; d++) begin
            own_slots_on[d] = 0;
            unrelated_percent[d] = 100;
        end
        wait_cycles(8);
        first_id = broadcast(dirn, OP_FILL, bank_line(1, 230, 40), 0, 0, int'(stop_id), rng.line_data(), '1, 0);
        wait_cycles(12);
        second_id = broadcast(dirn, OP_INVALIDATE, bank_line(2, 231, 41), 0, 0, int'(stop_id), rng.line_data(), '1, 0);
        wait_cycles(60);
        if (sb.ack_latency(first_id) >= 0 || sb.ack_latency(second_id) >= 0)
            sb.fail("ack order: an ack left while every slot was busy");
        unrelated_percent[dirn] = 0;
        wait_cycles(1);
        unrelated_percent[dirn] = 100;
        wait_cycles(12);
        if (sb.ack_latency(first_id) < 0 || sb.ack_latency(second_id) >= 0)
            sb.fail("ack order: the single empty slot did not carry the ack that was ready first");
        for (int d = 0; d < 2; d++) begin
            own_slots_on[d] = 1;
            unrelated_percent[d] = 0;
        end
        drain("ack order", 2000);
    endtask

    // The same with the earlier broadcast held by a core, so that the later one, in a higher
    // tracker entry, is ready first
    task automatic directed_ack_order_held(int dirn);
        bit [39:0] line;
        int        first_id;
        int        second_id;
        line = bank_line(3, 232, 42);
        share_line(line, 4'b0010);
        for (int d = 0; d < 2; d++) begin
            own_slots_on[d] = 0;
            unrelated_percent[d] = 100;
        end
        ready_hold[1] = 1;
        wait_cycles(8);
        first_id = broadcast(dirn, OP_INVALIDATE, line, 0, 0, int'(stop_id), rng.line_data(), '1, 0);
        wait_cycles(4);
        second_id = broadcast(dirn, OP_FILL, line_from_dir(1 - half_of(line), 233, {27'(rng.next()), 4'd3}), 0, 0,
                              int'(stop_id), rng.line_data(), '1, 0);
        wait_cycles(40);
        ready_hold[1] = 0;
        wait_cycles(40);
        if (sb.ack_latency(first_id) >= 0 || sb.ack_latency(second_id) >= 0)
            sb.fail("ack order held: an ack left while every slot was busy");
        one_empty_slot(dirn);
        if (sb.ack_latency(second_id) < 0 || sb.ack_latency(first_id) >= 0)
            sb.fail("ack order held: the single empty slot did not carry the ack that was ready first");
        for (int d = 0; d < 2; d++) begin
            own_slots_on[d] = 1;
            unrelated_percent[d] = 0;
        end
        drain("ack order held", 2000);
    endtask

    // Let one empty slot pass while every other slot is busy, and wait until it has left
    task automatic one_empty_slot(int dirn);
        unrelated_percent[dirn] = 0;
        wait_cycles(1);
        unrelated_percent[dirn] = 100;
        wait_cycles(6);
    endtask

    // Sixteen broadcasts take tracker entries 0 to 15 of a direction. Entry held waits for core 1, the
    // others leave one per empty slot until only entry 15 is left, and then entry 15, ready first,
    // must take the next slot ahead of the held entry. The others use the other directory half,
    // which does not complete behind the held flit.
    task automatic directed_ack_order_full(int dirn, int held, bit [39:0] shared);
        int ids [16];
        int left;
        for (int d = 0; d < 2; d++) begin
            own_slots_on[d] = 0;
            unrelated_percent[d] = 100;
        end
        ready_hold[1] = 1;
        wait_cycles(8);
        for (int e = 0; e < 16; e++) begin
            if (e == held)
                ids[e] = broadcast(dirn, OP_FILL, shared, 0, 0, int'(stop_id), rng.line_data(), '1, 0);
            else
                ids[e] = broadcast(dirn, OP_FILL, line_from_dir(1 - half_of(shared), 100 + e, {27'(rng.next()), 4'(e)}),
                                   0, 0, int'(stop_id), rng.line_data(), '1, e == 15 ? cycle + 24 : 0);
        end
        wait_arrival(ids[15], 200);
        wait_cycles(20);
        for (int slot = 0; slot < 14; slot++)
            one_empty_slot(dirn);
        left = 0;
        for (int e = 0; e < 16; e++)
            if (sb.ack_latency(ids[e]) < 0)
                left++;
        if (left != 2 || sb.ack_latency(ids[15]) >= 0 || sb.ack_latency(ids[held]) >= 0)
            sb.fail($sformatf("ack order full: %0d acks waiting after 14 empty slots, not entries %0d and 15",
                              left, held));
        ready_hold[1] = 0;
        wait_cycles(20);
        one_empty_slot(dirn);
        if (sb.ack_latency(ids[15]) < 0 || sb.ack_latency(ids[held]) >= 0)
            sb.fail($sformatf("ack order full: entry 15 did not go ahead of entry %0d", held));
        for (int d = 0; d < 2; d++) begin
            own_slots_on[d] = 1;
            unrelated_percent[d] = 0;
        end
        drain("ack order full", 2000);
    endtask

    // A disabled core's invalidates are dropped as if accepted
    task automatic directed_disabled_core();
        bit [39:0] line;
        line = bank_line(1, 140, 29);
        share_line(line, 4'b0110);
        set_ctrl(5'h1D);
        void'(broadcast(EAST, OP_INVALIDATE, line, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("disabled core", 2000);
        set_ctrl(5'h1F);
    endtask

    // Same-cycle arrivals on one bank set: either order is accepted
    task automatic directed_tie();
        bit [39:0] line;
        bit        valid;
        int        base;
        header_t   fill_header;
        header_t   snoop_header;
        line = bank_line(3, 150, 30);
        base = cycle + 4;
        fill_header = ifr_ref_pkg::make_header(OP_FILL, 0, line, int'(stop_id), other_stop(), other_stop(), 0, 0);
        snoop_header = ifr_ref_pkg::make_header(OP_INVALIDATE, 0, line, int'(stop_id), other_stop(), other_stop(), 0, 0);
        void'(enqueue(EAST, make_flit(fill_header, rng.line_data(), '1), base, 1));
        void'(enqueue(WEST, make_flit(snoop_header, rng.line_data(), '1), base, 1));
        drain("tie", 2000);
        read_line_valid(line, 0, valid);
        $display("directed: tie of fill and invalidate left the line %s", valid ? "valid" : "invalid");
        void'(enqueue(EAST, make_flit(snoop_header, rng.line_data(), '1), 0, 0));
        drain("tie settles", 2000);
        check_line(line);
    endtask

    // Downstream credits held back: nothing leaves without a credit. Each round of 21 flits moves the
    // forward queue's write position by five, so that over four rounds the buffer entries land in
    // every slot of the queue while it is backed up.
    task automatic directed_receiver_hold(int dirn);
        for (int round = 0; round < 4; round++) begin
            receiver_hold[dirn] = 1;
            for (int i = 0; i < 21; i++)
                void'(unicast(dirn, i[1:0], bank_line(i % 4, 200 + i, 100 + i), other_stop(), 0, 0,
                              rng.line_data(), rng.word()));
            wait_cycles(120);
            if (sb.forward_queue[dirn].size() == 0)
                sb.fail("receiver hold: every flit left while credits were held");
            receiver_hold[dirn] = 0;
            drain("receiver hold", 2000);
        end
    endtask

    // Debug reads of both ways while other sets of the same bank take traffic, so that each
    // read waits a varying number of cycles for its bank
    task automatic directed_debug_under_traffic();
        bit [39:0] lines [2];
        for (int w = 0; w < 2; w++) begin
            lines[w] = bank_line(2, 19, 940 + w);
            void'(broadcast(w, OP_FILL, lines[w], 0, 0, int'(stop_id), rng.line_data(), '1, 0));
            drain("debug set-up", 2000);
        end
        sender_gap_percent[EAST] = 50;
        for (int i = 0; i < 1000; i++)
            void'(unicast(EAST, OP_INVALIDATE, bank_line(2, 40 + i % 128, 950 + i), int'(stop_id), 0, 0,
                          rng.line_data(), rng.word()));
        for (int i = 0; i < 10; i++)
            check_debug(2, 19, i % 2, rng.below(8), i % 3 == 0 ? REG_DBG_HI : REG_DBG_LO);
        $display("directed: debug reads done with %0d flits still queued", send_queue[0].size() + send_queue[1].size());
        release_backpressure();
        drain("debug under traffic", 4000);
    endtask

    task automatic test_directed();
        bit [39:0] line;
        wait_ready();
        $display("directed: registers");
        apb_basics();
        $display("directed: taking and forwarding");
        directed_take_forward();
        $display("directed: bank hits and misses");
        directed_bank();
        $display("directed: directory actions");
        directed_directory();
        $display("directed: directory eviction and reuse");
        directed_eviction();
        $display("directed: every way of a directory set in each half");
        sweep_directory(0, 45);
        sweep_directory(1, 210);
        $display("directed: O1 snoop behind a fill");
        directed_o1();
        $display("directed: O1 with the fill behind a held head");
        for (int round = 0; round < 4; round++)
            directed_o1_stalled(round, round);
        $display("directed: O4 unicast fill then snoop");
        directed_o4();
        $display("directed: ack waits for a held core");
        directed_ready_hold(OP_INVALIDATE, 0);
        directed_ready_hold(OP_FILL, 1);
        directed_ready_hold(OP_UPDATE, 2);
        $display("directed: completions of a half in order");
        directed_completion_order();
        $display("directed: acks match source and txn");
        directed_same_txn();
        $display("directed: ack after its own slot passed");
        directed_late_slot();
        $display("directed: local update hit");
        directed_local_update();
        $display("directed: busy ack ring");
        directed_busy_slots();
        $display("directed: order of waiting acks");
        for (int d = 0; d < 2; d++) begin
            directed_ack_order(d);
            directed_ack_order_held(d);
        end
        line = bank_line(3, 250, 60);
        share_line(line, 4'b0010);
        for (int d = 0; d < 2; d++)
            for (int held = 0; held < 15; held++)
                directed_ack_order_full(d, held, line);
        $display("directed: disabled core");
        directed_disabled_core();
        $display("directed: same-cycle tie");
        directed_tie();
        $display("directed: downstream credits held");
        directed_receiver_hold(EAST);
        directed_receiver_hold(WEST);
        $display("directed: debug reads under traffic to their bank");
        directed_debug_under_traffic();
        check_counters();
        drain("directed end", 2000);
    endtask

    // Uncontended latency of every bank, opcode and direction
    task automatic test_latency();
        bit [39:0] line;
        int        id;
        int        worst;
        int        latency;
        int        set;
        wait_ready();
        worst = 0;
        $display("latency: bank opcode direction cycles");
        for (int b = 0; b < 4; b++)
            for (int d = 0; d < 2; d++)
                for (int op = 0; op < 4; op++) begin
                    set = 16 * b + 4 * d + op;
                    line = bank_line(b, set, b * 8 + d * 4 + op);
                    if (op != int'(OP_FILL)) begin
                        void'(broadcast(d, OP_FILL, line, 1, b, other_stop(), rng.line_data(), '1, 0));
                        drain("latency set-up", 2000);
                    end
                    wait_cycles(20);
                    id = broadcast(d, op[1:0], line, op == int'(OP_FILL), (b + 1) % 4, other_stop(), rng.line_data(),
                                   op == int'(OP_UPDATE) ? 64'h0F0F_0000_0000_00F0 : '1, 0);
                    wait_ack(id, 500);
                    latency = sb.ack_latency(id);
                    $display("latency: %0d %s %s %0d", b, opcode_name(op[1:0]), direction_name(d), latency);
                    if (latency != 14)
                        sb.fail($sformatf("latency of bank %0d %s %s is %0d cycles, not 14", b,
                                          opcode_name(op[1:0]), direction_name(d), latency));
                    if (latency > worst || latency < 0)
                        worst = latency < 0 ? 9999 : latency;
                    drain("latency", 2000);
                end
        $display("FIGURE latency_cycles %0d", worst);
    endtask

    // Sustained broadcasts on both inputs
    task automatic test_workload();
        real rate;
        int  length;
        wait_ready();
        length = 2000;
        for (int d = 0; d < 2; d++) begin
            sender_delay_max[d] = 2;
            traffic_percent[d] = 100;
        end
        profile = PROFILE_WORKLOAD;
        window_start = cycle + 300;
        window_end = window_start + length;
        window_taken = 0;
        traffic_on = 1;
        while (cycle < window_end) begin
            wait_cycles(500);
            $display("workload: cycle %0d, taken %0d, acks %0d", cycle, sb.taken_count[0] + sb.taken_count[1],
                     sb.ack_count[0] + sb.ack_count[1]);
        end
        traffic_on = 0;
        drain("workload", 4000);
        rate = real'(window_taken) / real'(length);
        $display("workload: %0d flits taken in %0d cycles", window_taken, length);
        $display("FIGURE flits_per_cycle %0.2f", rate);
        if (rate < 2.0)
            sb.fail($sformatf("workload: %0.2f flits per cycle, below 2.0", rate));
    endtask

    // Random back-pressure for one phase
    task automatic random_knobs();
        int pick;
        for (int c = 0; c < 4; c++) begin
            pick = rng.below(4);
            ready_percent[c] = pick == 0 ? 100 : pick == 1 ? 80 : pick == 2 ? 40 : 10;
        end
        for (int d = 0; d < 2; d++) begin
            receiver_delay_min[d] = rng.range(1, 2);
            receiver_delay_max[d] = receiver_delay_min[d] + rng.below(6);
            pick = rng.below(4);
            unrelated_percent[d] = pick == 0 ? 0 : pick == 1 ? 20 : pick == 2 ? 60 : 95;
            sender_gap_percent[d] = rng.chance(50) ? 0 : rng.below(40);
            sender_delay_max[d] = rng.range(1, 2);
            traffic_percent[d] = rng.range(30, 100);
        end
        own_slot_late_max = rng.chance(50) ? 0 : 6;
        stim.fill_percent = rng.chance(50) ? 40 : 75;
    endtask

    task automatic random_phase(int length);
        traffic_on = 1;
        for (int t = 0; t < length; t += 25) begin
            wait_cycles(25);
            for (int c = 0; c < 4; c++)
                ready_hold[c] = rng.chance(8);
            for (int d = 0; d < 2; d++)
                receiver_hold[d] = rng.chance(8);
        end
        traffic_on = 0;
        release_backpressure();
        drain("random phase", 6000);
    endtask

    task automatic random_checks();
        for (int i = 0; i < 2; i++)
            check_line(stim.pool_line());
    endtask

    task automatic test_random();
        wait_ready();
        stim.build_pool(3, 20);
        for (int phase = 0; phase < 6; phase++) begin
            random_knobs();
            $display("random: phase %0d at cycle %0d, ready %0d %0d %0d %0d, unrelated slots %0d %0d", phase, cycle,
                     ready_percent[0], ready_percent[1], ready_percent[2], ready_percent[3],
                     unrelated_percent[0], unrelated_percent[1]);
            random_phase(2000);
            random_checks();
            if (phase == 2)
                set_ctrl({1'b1, 4'(rng.next()) | 4'b0001});
            if (phase == 4)
                set_ctrl(5'h1F);
        end
        check_counters();
        $display("random: %0d flits taken, %0d acks", sb.taken_count[0] + sb.taken_count[1],
                 sb.ack_count[0] + sb.ack_count[1]);
    endtask

    // Read a clk register around a reset: either an error with zero data or a normal reply
    task automatic clk_read_around_reset(bit [11:0] addr, string when);
        bit [31:0] data;
        bit        error;
        apb_read(addr, data, error);
        if (error && data != 0)
            sb.fail($sformatf("%s: clk register read failed with data %h", when, data));
        $display("reset_clk: %s read of %h gave %s", when, addr, error ? "an error" : "data");
    endtask

    // Cycles from rst_n falling until both ack outputs are idle, with a valid slot entering every cycle
    task automatic reset_arrival(bit mode, output int delay);
        unrelated_percent[EAST] = 100;
        unrelated_percent[WEST] = 100;
        test_mode = mode;
        wait_cycles(8);
        rst_drive = 0;
        wait_cycles(1);
        delay = 0;
        while ((ack_e_out_valid || ack_w_out_valid) && delay < 20) begin
            wait_cycles(1);
            delay++;
        end

        // Leave test mode while rst_n is still low, so that the release goes through the synchronizer
        wait_cycles(4);
        test_mode = 0;
        wait_cycles(8);
        unrelated_percent[EAST] = 0;
        unrelated_percent[WEST] = 0;
        rst_drive = 1;
        wait_ready();
    endtask

    task automatic test_reset_clk();
        int start;
        int functional_delay;
        int test_delay;
        wait_ready();
        stim.build_pool(2, 16);
        set_ctrl(5'h1B);
        apb_write(REG_INJ_BITS, 32'h0005_1F1F);
        apb_write(REG_DBG_ADDR, 32'h0000_1234);

        // Traffic, then rst_n alone in the middle of it
        random_knobs();
        traffic_on = 1;
        wait_cycles(400);
        apb_write(REG_INJ_CTRL, 32'h0000_0015);
        wait_cycles(100);
        $display("reset_clk: rst_n low at cycle %0d with %0d flits in flight", cycle, sb.outstanding());
        receiver_skew = rng.range(-4, 4);
        $display("reset_clk: downstream stops leave reset %0d cycles after this one", receiver_skew);
        fork
            clk_read_around_reset(REG_DIR_CE, "interrupted");
            begin
                wait_cycles(8);
                rst_drive = 0;
            end
        join
        wait_cycles(100);
        apb_check(REG_STATUS);
        apb_check(REG_INJ_CTRL);
        apb_check(REG_DBG_LO);
        apb_check(REG_BANK_CE0);
        ready_hold[3] = 1;
        unrelated_percent[0] = 100;
        unrelated_percent[1] = 100;

        // Release with a slot and an APB read in the first cycle
        rst_drive = 1;
        fork
            clk_read_around_reset(REG_DIR_UE, "first");
            wait_cycles(2);
        join
        check_list('{REG_STATUS, REG_BANK_CE0});
        unrelated_percent[0] = 0;
        unrelated_percent[1] = 0;
        $display("reset_clk: rst_n high at cycle %0d", cycle);
        start = cycle;
        while (!core3_valid && cycle - start < 1000)
            wait_cycles(1);
        $display("reset_clk: core 3 invalidate-all shown %0d cycles after reset", cycle - start);
        wait_cycles(200);
        if (sb.dir_ready)
            sb.fail("reset_clk: directory ready while core 3 held its invalidate-all");
        ready_hold[3] = 0;
        wait_cycles(400);
        traffic_on = 0;
        release_backpressure();
        drain("reset_clk traffic", 6000);
        apb_check(REG_CTRL);
        apb_check(REG_INJ_BITS);
        apb_check(REG_DBG_ADDR);
        apb_check(REG_INJ_CTRL);
        apb_check(REG_STATUS);
        check_counters();
        for (int i = 0; i < 4; i++)
            check_line(stim.pool_line());

        // Shortest reset, four cycles, with a new stop number and traffic from the first credit on
        set_ctrl(5'h1F);
        rst_drive = 0;
        wait_cycles(2);
        stop_id = 5'd22;
        sb.stop_id = stop_id;
        sb.model.stop_id = stop_id;
        for (int i = 0; i < 16; i++)
            void'(broadcast(i % 2, i % 3 == 0 ? OP_FILL : OP_INVALIDATE, stim.pool[i], 1, i % 4, other_stop(),
                            rng.line_data(), '1, 0));
        wait_cycles(2);
        rst_drive = 1;
        $display("reset_clk: four-cycle reset with the stop number changed to %0d", stop_id);
        wait_cycles(STATUS_SYNC);
        check_list('{REG_STATUS, REG_BANK_CE0});
        drain("reset_clk after a short reset", 4000);
        for (int c = 0; c < 4; c++)
            if (sb.inval_all_count[c] < 2)
                sb.fail($sformatf("reset_clk: core %0d saw %0d invalidate-alls", c, sb.inval_all_count[c]));
        check_counters();

        // Test mode takes the reset pin past its synchronizer, so the ack outputs stop sooner
        reset_arrival(0, functional_delay);
        reset_arrival(1, test_delay);
        $display("reset_clk: ack outputs idle %0d cycles after rst_n falls, %0d in test mode", functional_delay,
                 test_delay);
        if (test_delay >= functional_delay)
            sb.fail("reset_clk: test mode did not bypass the reset synchronizer");
    endtask

    task automatic test_reset_apb();
        bit [31:0] data;
        bit        error;
        int        waits;
        bit [39:0] line;
        wait_ready();
        stim.build_pool(2, 16);
        stim.core_limit = 3;

        // Counting disabled: an event leaves the counter alone
        set_ctrl(5'h07);
        line = bank_line(1, 44, 7);
        apb_write(REG_INJ_BITS, 32'h0002_0009);
        apb_write(REG_INJ_CTRL, 32'h0000_0003);
        wait_cycles(20);
        void'(broadcast(EAST, OP_FILL, line, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("reset_apb injection", 2000);
        void'(broadcast(WEST, OP_UPDATE, line, 0, 0, other_stop(), rng.line_data(), rng.word(), 0));
        drain("reset_apb update", 2000);
        check_counters();
        apb_write(REG_INJ_BITS, 32'h0003_0A05);
        apb_write(REG_DBG_ADDR, 32'h0000_2ABC);
        apb_write(REG_INJ_CTRL, 32'h0000_0036);

        // preset_n alone in the middle of ring traffic
        random_knobs();
        traffic_on = 1;
        wait_cycles(300);
        fork
            apb_read(REG_DBG_LO, data, error);
            begin
                repeat (2) @(posedge pclk);
                #1;
                preset_n = 0;
            end
        join
        if (!apb_last_aborted)
            $display("reset_apb: the debug read finished before preset_n");
        sb.model.reset_apb();
        sb.enable_settled = 0;
        repeat (3) @(posedge pclk);
        #1;
        apb_psel = 1;
        apb_penable = 0;
        apb_paddr = REG_ID;
        apb_pwrite = 0;
        @(posedge pclk);
        #1;
        apb_penable = 1;
        for (int i = 0; i < 6; i++) begin
            #7;
            if (apb_pready !== 1'b0)
                sb.fail("reset_apb: pready not held low during preset_n");
            @(posedge pclk);
            #1;
        end
        apb_psel = 0;
        apb_penable = 0;
        @(posedge pclk);
        #1;

        // A transfer in the first cycle after the release
        preset_n = 1;
        sb.preset_release = cycle;
        apb_psel = 1;
        apb_penable = 0;
        apb_paddr = REG_CTRL;
        apb_pwrite = 0;
        @(posedge pclk);
        #1;
        apb_penable = 1;
        waits = 0;
        #7;
        while (apb_pready !== 1'b1 && waits < 20) begin
            @(posedge pclk);
            #8;
            waits++;
        end
        data = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        #1;
        apb_psel = 0;
        apb_penable = 0;
        $display("reset_apb: transfer after release took %0d wait states", waits);
        if (waits >= 20)
            sb.fail("reset_apb: transfer after release never completed");
        else if (error || data != 32'h0000_001F)
            sb.fail($sformatf("reset_apb: CTRL read %h after release, error %b", data, error));
        wait_cycles(20);
        sb.enable_settled = 1;
        apb_check(REG_ID);
        apb_check(REG_CTRL);
        apb_check(REG_STATUS);
        apb_check(REG_INJ_CTRL);
        apb_check(REG_INJ_BITS);
        apb_check(REG_DBG_ADDR);
        wait_cycles(300);
        traffic_on = 0;
        release_backpressure();
        drain("reset_apb traffic", 6000);

        // Core 3 and counting are enabled again
        line = bank_line(2, 45, 8);
        share_line(line, 4'b1000);
        void'(broadcast(WEST, OP_INVALIDATE, line, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("reset_apb core 3", 2000);
        if (sb.inval_count[3] == 0)
            sb.fail("reset_apb: core 3 received nothing after preset_n enabled it");
        line = bank_line(1, 46, 9);
        apb_write(REG_INJ_BITS, 32'h0002_0009);
        apb_write(REG_INJ_CTRL, 32'h0000_0003);
        wait_cycles(20);
        void'(broadcast(EAST, OP_FILL, line, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("reset_apb second injection", 2000);
        void'(broadcast(WEST, OP_UPDATE, line, 0, 0, other_stop(), rng.line_data(), rng.word(), 0));
        drain("reset_apb second update", 2000);
        if (sb.model.bank_ce[1] != 1)
            sb.fail("model: bank 1 correctable count is not 1");
        check_counters();
    endtask

    // Error injection through the APB
    task automatic inject(int unit, bit kind, bit double, int first, int second, int word);
        apb_write(REG_INJ_BITS, {13'd0, word[2:0], 1'b0, second[6:0], 1'b0, first[6:0]});
        apb_write(REG_INJ_CTRL, {26'd0, double, kind, unit[2:0], 1'b1});
        apb_check(REG_STATUS);
        apb_check(REG_INJ_CTRL);
        wait_cycles(20);
    endtask

    // The arm bit clears through the clock crossing, so poll it for a while
    task automatic check_injection_done();
        bit [31:0] data;
        bit        error;
        if (sb.model.inj_ctrl[0])
            sb.fail("model: injection still armed");
        for (int i = 0; i < 8; i++) begin
            apb_read(REG_INJ_CTRL, data, error);
            if (!data[0])
                break;
        end
        apb_check(REG_INJ_CTRL);
        apb_check(REG_STATUS);
    endtask

    task automatic ecc_bank_data(int bank, int first, int second, bit double, int word);
        bit [39:0] line;
        int        way;
        line = bank_line(bank, 60 + first, first + 64 * second);
        inject(bank, 0, double, first, second, word);
        void'(broadcast(EAST, OP_FILL, line, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("ecc fill", 2000);
        check_injection_done();
        way = sb.model.bank_way_of(line);
        check_word(line, way, word);
        void'(broadcast(WEST, OP_UPDATE, line, 0, 0, other_stop(), rng.line_data(), rng.word(), 0));
        drain("ecc update", 2000);
        check_word(line, way, word);
        void'(broadcast(WEST, OP_UPDATE, line, 0, 0, other_stop(), rng.line_data(), rng.word(), 0));
        drain("ecc second update", 2000);
        check_unit_counters(bank);
    endtask

    task automatic ecc_bank_tag(int bank, int first, int second, bit double);
        bit [39:0] line;
        line = bank_line(bank, 90 + first, 3 * first + 7 * second);
        inject(bank, 1, double, first, second, 0);
        void'(broadcast(EAST, OP_FILL, line, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("ecc tag install", 2000);
        check_injection_done();
        void'(broadcast(WEST, OP_INVALIDATE, line, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("ecc tag lookup", 2000);
        check_line(line);
        void'(broadcast(EAST, OP_FILL, line, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("ecc tag refill", 2000);
        check_line(line);
        check_unit_counters(bank);
    endtask

    task automatic ecc_directory(int first, int second, bit double, bit [3:0] sharers);
        bit [39:0] line;
        bit [39:0] other;
        line = bank_line(first % 4, 110 + first, 5 * first + second);
        other = line ^ (40'd1 << 20);
        inject(4, 0, double, first, second, 0);
        for (int c = 0; c < 4; c++)
            if (sharers[c])
                void'(broadcast(c % 2, OP_FILL, line, 1, c, other_stop(), rng.line_data(), '1, 0));
        drain("ecc directory write", 2000);
        check_injection_done();

        // A double error is found by a local fill of the same line, which must not hit the cleared entry
        if (double)
            void'(broadcast(WEST, OP_FILL, line, 1, 3 - first % 2, other_stop(), rng.line_data(), '1, 0));
        else
            void'(broadcast(WEST, OP_FILL, other, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("ecc directory lookup", 2000);
        void'(broadcast(EAST, OP_INVALIDATE, line, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("ecc directory second lookup", 2000);
        apb_check(REG_DIR_CE);
        apb_check(REG_DIR_UE);
    endtask

    // Injection register rules: writes while armed, units 5 to 7, bits beyond the word
    task automatic ecc_register_rules();
        bit [39:0] line;
        inject(0, 0, 0, 12, 0, 4);
        apb_write(REG_INJ_BITS, 32'h0001_0203);
        apb_write(REG_INJ_CTRL, 32'h0000_0009);
        check_list('{REG_INJ_BITS, REG_INJ_CTRL, REG_STATUS});
        line = bank_line(0, 140, 77);
        void'(broadcast(EAST, OP_FILL, line, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("ecc armed writes", 2000);
        check_injection_done();
        check_word(line, sb.model.bank_way_of(line), 4);

        apb_write(REG_INJ_CTRL, 32'h0000_000D);
        check_injection_done();
        line = bank_line(2, 141, 78);
        void'(broadcast(WEST, OP_FILL, line, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("ecc unit 6", 2000);
        check_word(line, sb.model.bank_way_of(line), 0);

        inject(1, 0, 0, 100, 0, 2);
        line = bank_line(1, 142, 79);
        void'(broadcast(EAST, OP_FILL, line, 0, 0, other_stop(), rng.line_data(), '1, 0));
        drain("ecc bit beyond the word", 2000);
        check_injection_done();
        check_word(line, sb.model.bank_way_of(line), 2);
        check_unit_counters(1);
    endtask

    typedef struct {
        int unit;
        bit kind;
        bit double;
        int first;
        int second;
        int word;
    } injection_t;

    // Bit numbers beyond the word: each injection disarms and flips only the bits inside the word.
    // Every case has a bank set of its own from 192 up, which no earlier step of the run uses, so
    // that its directory set is its own too.
    task automatic ecc_beyond_word();
        injection_t cases [$];
        bit [39:0]  lines [$];
        int         ways [$];
        int         tag_bits [11];
        int         errors;
        int         id;
        int         bank;
        int         set;

        // Bank tags (32-bit entry), then data codewords (72 bits), then directory entries (43 bits)
        tag_bits = '{32, 33, 40, 47, 48, 60, 63, 64, 95, 96, 127};
        foreach (tag_bits[i])
            cases.push_back('{0, 1, 0, tag_bits[i], 0, 0});
        cases.push_back('{0, 1, 1, 7, 40, 0});
        cases.push_back('{0, 1, 1, 30, 64, 0});
        cases.push_back('{0, 1, 1, 96, 17, 0});
        cases.push_back('{0, 1, 1, 48, 3, 0});
        cases.push_back('{1, 1, 0, 33, 0, 0});
        cases.push_back('{1, 1, 1, 12, 60, 0});
        cases.push_back('{2, 1, 0, 64, 0, 0});
        cases.push_back('{2, 1, 1, 100, 9, 0});
        cases.push_back('{3, 1, 0, 96, 0, 0});
        cases.push_back('{3, 1, 1, 5, 48, 0});
        cases.push_back('{0, 0, 0, 72, 0, 0});
        cases.push_back('{0, 0, 1, 5, 72, 1});
        cases.push_back('{1, 0, 0, 127, 0, 7});
        cases.push_back('{1, 0, 1, 90, 20, 4});
        cases.push_back('{2, 0, 0, 80, 0, 5});
        cases.push_back('{2, 0, 1, 66, 112, 0});
        cases.push_back('{3, 0, 0, 100, 0, 3});
        cases.push_back('{3, 0, 1, 127, 70, 6});
        cases.push_back('{4, 0, 0, 43, 0, 0});
        cases.push_back('{4, 0, 0, 127, 0, 0});
        cases.push_back('{4, 0, 1, 3, 43, 0});
        cases.push_back('{4, 0, 1, 100, 40, 0});

        // Install one line for each case, with the injection armed. A flipped tag no longer names
        // its line, so the way is taken from the set's state before the fill.
        foreach (cases[i]) begin
            set = 192 + i;
            bank = cases[i].unit == 4 ? i % 4 : cases[i].unit;
            lines.push_back(bank_line(bank, set, 1200 + i));
            ways.push_back(!sb.model.bank_valid[bank][set][0] ? 0 : !sb.model.bank_valid[bank][set][1] ? 1 :
                           int'(sb.model.bank_repl[bank][set]));
            arm_injection(cases[i].unit, cases[i].kind, cases[i].double, cases[i].first, cases[i].second,
                          cases[i].word);
            id = broadcast(i % 2, OP_FILL, lines[i], cases[i].unit == 4, i % 4, other_stop(), rng.line_data(), '1,
                           0);
            wait_ack(id, 400);
            wait_disarmed();
            if (sb.model.inj_ctrl[0])
                sb.fail("model: injection beyond the word still armed");

            // Send the update of a tag case at once, since an update writes no tag. An update after a
            // data case would take the next arm, so those wait until every case is installed.
            if (cases[i].unit < 4 && cases[i].kind)
                void'(broadcast(1 - i % 2, OP_UPDATE, lines[i], 0, 0, other_stop(), rng.line_data(),
                                rng.word() | 64'hFF, 0));
            if (cases[i].unit < 4 && !cases[i].kind) begin
                errors = sb.errors;
                check_debug(cases[i].unit, set, ways[i], cases[i].word, REG_DBG_STATUS);
                beyond_word_verdict(cases[i], errors);
            end
        end
        check_list('{REG_INJ_CTRL, REG_STATUS});

        // Look every line up again
        foreach (cases[i])
            if (cases[i].unit == 4)
                void'(broadcast(i % 2, OP_INVALIDATE, lines[i], 0, 0, other_stop(), rng.line_data(), '1, 0));
            else if (!cases[i].kind)
                void'(broadcast(i % 2, OP_UPDATE, lines[i], 0, 0, other_stop(), rng.line_data(), rng.word(), 0));
        drain("beyond the word", 4000);
        foreach (cases[i])
            if (cases[i].unit < 4 && cases[i].kind) begin
                errors = sb.errors;
                check_debug(cases[i].unit, 192 + i, ways[i], 0, REG_DBG_STATUS);
                if (!cases[i].double)
                    apb_check(REG_DBG_LO);
                beyond_word_verdict(cases[i], errors);
            end
    endtask

    // Name a case whose checks failed
    function automatic void beyond_word_verdict(injection_t entry, int errors_before);
        if (sb.errors != errors_before)
            $display("ecc: injection in unit %0d kind %0d at bit %0d%s failed its checks", entry.unit, entry.kind,
                     entry.first, entry.double ? $sformatf(" and %0d", entry.second) : "");
    endfunction

    task automatic test_ecc();
        wait_ready();
        $display("ecc: injection register rules");
        ecc_register_rules();
        for (int b = 0; b < 4; b++) begin
            $display("ecc: bank %0d data and check bits", b);
            ecc_bank_data(b, b % 2 != 0 ? 66 + b : 5 + 9 * b, 0, 0, b);
            if (b % 2 != 0)
                ecc_bank_data(b, 64, 71, 1, 5);
            else
                ecc_bank_data(b, 3, 40 + b, 1, 2 * b + 1);
            $display("ecc: bank %0d tag", b);
            case (b)
                0: ecc_bank_tag(b, 7, 0, 0);
                1: ecc_bank_tag(b, 30, 0, 0);
                2: ecc_bank_tag(b, 31, 0, 0);
                default: ecc_bank_tag(b, 2, 19, 1);
            endcase
        end
        ecc_bank_tag(3, 29, 0, 0);
        $display("ecc: directory entries");
        ecc_directory(33, 0, 0, 4'b0001);
        ecc_directory(3, 0, 0, 4'b0110);
        ecc_directory(31, 0, 0, 4'b1000);
        ecc_directory(40, 0, 0, 4'b0010);
        ecc_directory(3, 20, 1, 4'b0010);
        ecc_directory(36, 42, 1, 4'b1001);

        // Counting disabled
        $display("ecc: counting disabled");
        set_ctrl(5'h0F);
        ecc_bank_data(2, 9, 0, 0, 1);
        ecc_bank_data(1, 11, 50, 1, 6);
        ecc_bank_tag(0, 12, 0, 0);
        ecc_directory(12, 0, 0, 4'b0100);
        ecc_directory(15, 25, 1, 4'b0100);
        set_ctrl(5'h1F);
        check_counters();

        $display("ecc: one arm, one write");
        for (int unit = 0; unit < 5; unit++)
            inject_once(unit);
        $display("ecc: every bit position of the bank words");
        inject_bank_sweep();
        $display("ecc: every directory entry of a set in each half");
        inject_directory_sweep(60);
        $display("ecc: bit numbers beyond the word");
        ecc_beyond_word();
        check_counters();
    endtask

    // Four fills and one update to one bank, fed from both inputs
    task automatic test_bank_rate();
        int        groups;
        int        ids [$];
        int        done [$];
        int        latest;
        real       rate;
        bit [39:0] targets [$];
        wait_ready();

        // Start from empty sets, which the sweep's sequences assume
        $display("bank_rate: every set of every bank");
        sweep_banks(32);
        $display("bank_rate: write queue of every bank");
        for (int b = 0; b < 4; b++)
            sweep_write_queue(b);

        groups = 48;
        for (int g = 0; g < groups; g++) begin
            targets.push_back(bank_line(0, 200 + g, g));
            void'(broadcast(g % 2, OP_FILL, targets[g], 0, 0, int'(stop_id), rng.line_data(), '1, 0));
        end
        drain("bank rate set-up", 4000);
        for (int g = 0; g < groups; g++) begin
            for (int i = 0; i < 4; i++)
                ids.push_back(broadcast((g + i) % 2, OP_FILL, bank_line(0, 4 * g + i, 300 + g), 0, 0, int'(stop_id),
                                        rng.line_data(), '1, 0));
            ids.push_back(broadcast((g + 1) % 2, OP_UPDATE, targets[g], 0, 0, int'(stop_id), rng.line_data(),
                                    rng.word(), 0));
        end
        drain("bank rate", 6000);
        for (int g = 0; g < groups; g++) begin
            latest = 0;
            for (int i = 0; i < 5; i++)
                if (sb.records[ids[5 * g + i]].ack_cycle > latest)
                    latest = sb.records[ids[5 * g + i]].ack_cycle;
            done.push_back(latest);
        end
        rate = real'(done[40] - done[8]) / 32.0;
        $display("bank_rate: groups 8 to 40 completed in %0d cycles, %0.2f cycles per group of five flits",
                 done[40] - done[8], rate);
        if (done[40] - done[8] > 6 * 32 + 2)
            sb.fail($sformatf("bank_rate: %0.2f cycles per group, more than 6", rate));
    endtask

    // Ack rate streams: east fills bank 0 and west bank 1, every input sending whenever it holds a credit
    localparam int STREAM_UPDATES = 0;
    localparam int STREAM_FILLS   = 1;

    bit [39:0] rate_targets [2][64];
    int        rate_sets [2][$];

    // One flit of an input's stream. In the updates stream every fifth flit is a partial update of a
    // line filled beforehand, and no two flits within 60 share a bank set or a directory set.
    function automatic int rate_flit(int dirn, int kind, int index, bit cast, int tag_base);
        bit [39:0] line;
        bit [1:0]  opcode;
        bit [63:0] mask;
        int        fill;
        opcode = OP_FILL;
        mask = '1;
        if (kind == STREAM_FILLS) begin
            line = line_from_bank(dirn, rate_sets[dirn][index], {tag_base[17:0], index[11:0]});
        end else if (index % 5 == 4) begin
            opcode = OP_UPDATE;
            mask = 64'h00FF_00FF_00FF_00FF;
            line = rate_targets[dirn][(index / 5) % 64];
        end else begin
            fill = index - index / 5;
            line = line_from_bank(dirn, 4 * (fill % 64) + dirn, {tag_base[17:0], fill[11:0]});
        end
        if (cast)
            return broadcast(dirn, opcode, line, 0, 0, int'(stop_id), rng.line_data(), mask, 0);
        return unicast(dirn, opcode, line, int'(stop_id), 0, 0, rng.line_data(), mask);
    endfunction

    // Send one stream on both inputs and measure the flits taken per cycle, first to last arrival
    task automatic rate_stream(string name, int kind, bit cast, int length, int tag_base, output real rate);
        int ids [2][$];
        int start;
        int first;
        int last;
        int own;
        int empty;
        start = cycle;
        while ((ids[EAST].size() < length || ids[WEST].size() < length) && cycle - start < 8 * length) begin
            for (int d = 0; d < 2; d++)
                while (ids[d].size() < length && send_queue[d].size() < 4)
                    ids[d].push_back(rate_flit(d, kind, ids[d].size(), cast, tag_base));
            @(step_done);
        end
        if (cycle - start >= 8 * length)
            sb.fail($sformatf("ack_rate: %s not sent in %0d cycles", name, 8 * length));
        drain(name, 4000);

        first = cycle;
        last = 0;
        own = 0;
        empty = 0;
        for (int d = 0; d < 2; d++)
            foreach (ids[d][i]) begin
                if (!sb.records.exists(ids[d][i]))
                    continue;
                if (sb.records[ids[d][i]].arrival < first)
                    first = sb.records[ids[d][i]].arrival;
                if (sb.records[ids[d][i]].arrival > last)
                    last = sb.records[ids[d][i]].arrival;
                if (cast && sb.records[ids[d][i]].ack_cycle >= 0) begin
                    if (sb.records[ids[d][i]].empty_slot)
                        empty++;
                    else
                        own++;
                end
            end
        rate = real'(2 * length) / real'(last - first + 1);
        $display("ack_rate: %s, %0d flits in %0d cycles%s", name, 2 * length, last - first + 1,
                 cast ? $sformatf(", %0d acks in their own slot and %0d in empty slots", own, empty) : "");
    endtask

    task automatic rate_compare(string what, real unicast_rate, real broadcast_rate);
        $display("ack_rate: %sunicast %0.3f broadcast %0.3f flits per cycle", what, unicast_rate, broadcast_rate);
        if (broadcast_rate < unicast_rate - 0.02)
            sb.fail($sformatf("ack_rate: %sbroadcasts run at %0.3f flits per cycle, unicasts at %0.3f", what,
                              broadcast_rate, unicast_rate));
    endtask

    // Broadcasts that wait in a back-pressured stop still take their own ack slots at full rate
    task automatic test_ack_rate();
        real unicast_rate;
        real broadcast_rate;
        wait_ready();
        $display("ack_rate: launch gap %0d cycles", LAUNCH_GAP);

        // Draw the sets of the fills-alone streams before any traffic, so that they do not depend on it
        for (int d = 0; d < 2; d++)
            for (int i = 0; i < 500; i++)
                rate_sets[d].push_back(2 * rng.below(128) + d);

        // Fill the lines that the updates hit
        for (int m = 0; m < 64; m++)
            for (int d = 0; d < 2; d++) begin
                rate_targets[d][m] = bank_line(d, 4 * m + 2 + d, 3000 + m);
                void'(unicast(d, OP_FILL, rate_targets[d][m], int'(stop_id), 0, 0, rng.line_data(), '1));
            end
        drain("ack rate set-up", 4000);

        // Send four fills and an update per bank, as unicasts and then as broadcasts
        rate_stream("updates as unicasts", STREAM_UPDATES, 0, 1500, 1, unicast_rate);
        rate_stream("updates as broadcasts", STREAM_UPDATES, 1, 1500, 2, broadcast_rate);
        for (int d = 0; d < 2; d++)
            for (int m = 0; m < 64; m++)
                if (sb.model.bank_way_of(rate_targets[d][m]) < 0)
                    sb.fail($sformatf("ack_rate: target line %h left its bank", rate_targets[d][m]));
        rate_compare("", unicast_rate, broadcast_rate);
        if (unicast_rate < 5.0 / 3.0 - 0.02)
            sb.fail($sformatf("ack_rate: %0.3f flits per cycle, below five in six cycles per bank", unicast_rate));

        // Fills alone at random sets, each input in its own directory half
        rate_stream("fills as unicasts", STREAM_FILLS, 0, 500, 3, unicast_rate);
        rate_stream("fills as broadcasts", STREAM_FILLS, 1, 500, 4, broadcast_rate);
        rate_compare("fills alone, ", unicast_rate, broadcast_rate);
    endtask

    // Two fills of one empty line in the same cycle: exactly one way holds it
    task automatic ordering_tie_fills(int round);
        bit [39:0] line;
        bit [31:0] status [2];
        bit        error;
        header_t   header;
        int        base;
        line = bank_line(round % 4, 240 + round, 400 + round);
        header = ifr_ref_pkg::make_header(OP_FILL, 0, line, int'(stop_id), other_stop(), other_stop(), 0, 0);
        base = cycle + 4;
        void'(enqueue(EAST, make_flit(header, rng.line_data(), '1), base, 1));
        void'(enqueue(WEST, make_flit(header, rng.line_data(), '1), base, 1));
        drain("tie of fills", 2000);
        for (int w = 0; w < 2; w++) begin
            apb_write(REG_DBG_ADDR, {18'd0, line[1:0], 3'd0, w[0], line[9:2]});
            apb_read(REG_DBG_STATUS, status[w], error);
        end
        if (status[0][0] + status[1][0] != 1)
            sb.fail($sformatf("tie of fills: %0d ways hold the line", status[0][0] + status[1][0]));
        void'(enqueue(EAST, make_flit(header, rng.line_data(), '1), 0, 0));
        drain("tie of fills settles", 2000);
        check_line(line);
    endtask

    // An update that reads just behind a fill's data write to its line
    task automatic ordering_update_behind_fill(int round);
        bit [39:0] line_a;
        bit [39:0] line_b;
        int        base;
        line_a = bank_line(round % 4, 60 + 2 * round, 500 + round);
        line_b = bank_line(round % 4, 61 + 2 * round, 520 + round);
        void'(broadcast(WEST, OP_FILL, line_b, 0, 0, int'(stop_id), rng.line_data(), '1, 0));
        drain("update behind fill set-up", 2000);
        base = cycle + 4;
        void'(broadcast(WEST, OP_FILL, line_a, 0, 0, int'(stop_id), rng.line_data(), '1, base));
        void'(broadcast(WEST, OP_UPDATE, line_b, 0, 0, int'(stop_id), rng.line_data(), rng.word(),
                        base + 3 + round % 4));
        void'(broadcast(EAST, OP_UPDATE, line_a, 0, 0, int'(stop_id), rng.line_data(), 64'h8000_0000_0000_00FF,
                        base + 3 + round % 4));
        drain("update behind fill", 2000);
        check_word(line_a, sb.model.bank_way_of(line_a), 0);
        check_word(line_a, sb.model.bank_way_of(line_a), 7);
        check_word(line_b, sb.model.bank_way_of(line_b), round % 8);
    endtask

    // Cross-direction order on a few shared sets
    task automatic test_ordering();
        bit [39:0] line_a;
        bit [39:0] line_x;
        int        base;
        wait_ready();
        stim.build_pool(1, 10);
        for (int round = 0; round < 4; round++) begin
            random_knobs();
            for (int d = 0; d < 2; d++) begin
                traffic_percent[d] = 100;
                unrelated_percent[d] = 0;
            end
            $display("ordering: round %0d at cycle %0d", round, cycle);
            random_phase(600);
            random_checks();
        end
        for (int round = 0; round < 12; round++) begin
            line_a = bank_line(round % 4, 10 + round, 200 + round);
            line_x = bank_line(round % 4, 30 + round, 220 + round);
            base = cycle + 4;
            void'(broadcast(round % 2, OP_FILL, line_a, 0, 0, other_stop(), rng.line_data(), '1, base));
            void'(broadcast(round % 2, OP_UPDATE, line_a, 0, 0, other_stop(), rng.line_data(), rng.word(), base + 1));
            void'(broadcast(round % 2, OP_FILL, line_x, 1, round % 4, other_stop(), rng.line_data(), '1, base + 2));
            void'(broadcast(1 - round % 2, OP_INVALIDATE, line_x, 0, 0, other_stop(), rng.line_data(), '1,
                            base + 3 + round % 3));
            drain("ordering pattern", 2000);
            check_line(line_x);
        end
        for (int round = 0; round < 8; round++)
            directed_o1_stalled(round % 4, round + 4);
        $display("ordering: same-cycle fills of one line");
        for (int round = 0; round < 4; round++)
            ordering_tie_fills(round);
        $display("ordering: updates behind a fill's write");
        for (int round = 0; round < 6; round++)
            ordering_update_behind_fill(round);
    endtask

    // Read one debug register of one word and compare it with the model
    task automatic check_debug(int bank, int set, int way, int word, bit [11:0] register);
        apb_write(REG_DBG_ADDR, {18'd0, bank[1:0], word[2:0], way[0], set[7:0]});
        apb_check(register);
    endtask

    // Set sweep of every bank. Each sequence leaves way 0 word 0 depending on every valid,
    // replacement and tag-copy update of its set. Sets one bit apart run different sequences
    // (picked by parity), so that a set that also takes its neighbour's updates ends elsewhere.
    task automatic sweep_banks(int read_step);
        bit [39:0] lines [4][256][4];
        bit [1:0]  opcode [2][10];
        int        line_index [2][10];
        int        byte_index [2][10];
        int        dirn;
        int        variant;
        int        start;
        bit [7:0]  set_bits;

        opcode = '{'{OP_FILL, OP_INVALIDATE, OP_FILL, OP_INVALIDATE, OP_FILL, OP_FILL, OP_UPDATE, OP_FILL,
                     OP_INVALIDATE, OP_FILL},
                   '{OP_FILL, OP_INVALIDATE, OP_FILL, OP_FILL, OP_FILL, OP_FILL, OP_INVALIDATE, OP_UPDATE,
                     OP_INVALIDATE, OP_FILL}};
        line_index = '{'{0, 0, 2, 0, 1, 0, 1, 2, 2, 1},
                       '{0, 0, 2, 1, 0, 2, 2, 2, 1, 1}};
        byte_index = '{'{0, 0, 0, 0, 0, 0, 2, 0, 0, 0},
                       '{0, 0, 0, 0, 0, 0, 0, 3, 0, 0}};
        for (int b = 0; b < 4; b++)
            for (int s = 0; s < 256; s++)
                for (int k = 0; k < 4; k++)
                    lines[b][s][k] = bank_line(b, s, 1 + k);

        // Stream banks 0 and 2 from the east and 1 and 3 from the west, one step of every set at a time
        start = cycle;
        for (int b = 0; b < 4; b++) begin
            dirn = b % 2;
            for (int step = 0; step < 10; step++)
                for (int s = 0; s < 256; s++) begin
                    set_bits = s[7:0];
                    variant = int'(^set_bits);
                    void'(unicast(dirn, opcode[variant][step], lines[b][s][line_index[variant][step]], int'(stop_id),
                                  0, 0, rng.line_data(), 64'd1 << byte_index[variant][step]));
                end
        end
        drain("bank sweep", 40000);
        $display("bank_rate: 10240 flits to every set of every bank in %0d cycles", cycle - start);

        // Read back every set of bank 0 and every read_step-th set of the others. A debug read costs
        // about 150 cycles of APB handshake, which the bench time cannot afford for all 1,024 sets.
        start = cycle;
        for (int b = 0; b < 4; b++)
            for (int s = 0; s < 256; s += (b == 0 ? 1 : read_step))
                check_debug(b, s, 0, 0, REG_DBG_LO);
        $display("bank_rate: read back in %0d cycles", cycle - start);

        // Refill and update every set
        for (int b = 0; b < 4; b++)
            for (int step = 0; step < 2; step++)
                for (int s = 0; s < 256; s++)
                    void'(unicast(b % 2, step == 0 ? OP_FILL : OP_UPDATE, lines[b][s][3], int'(stop_id), 0, 0,
                                  rng.line_data(), rng.word()));
        drain("bank sweep update", 20000);
        check_counters();
    endtask

    // Updates of five lines in turn keep a line read issuing in most cycles, so that writes wait
    // in the write queue while the next update of their line arrives
    task automatic sweep_write_queue(int bank);
        bit [39:0] lines [5];
        for (int i = 0; i < 5; i++) begin
            lines[i] = bank_line(bank, 3 + 37 * i, 700 + i);
            void'(unicast(bank % 2, OP_FILL, lines[i], int'(stop_id), 0, 0, rng.line_data(), '1));
        end
        drain("write queue set-up", 2000);
        for (int round = 0; round < 8; round++)
            for (int i = 0; i < 5; i++)
                void'(unicast(bank % 2, OP_UPDATE, lines[i], int'(stop_id), 0, 0, rng.line_data(), 64'd1 << round));
        drain("write queue", 2000);
        for (int i = 0; i < 5; i++) begin
            check_debug(bank, bank_set_of(lines[i]), sb.model.bank_way_of(lines[i]), 0, REG_DBG_LO);
            apb_check(REG_DBG_HI);
        end
    endtask

    // Fill all sixteen ways of one directory set with every core as sharer, hit every way, then
    // evict every way in turn
    task automatic sweep_directory(int half, int set);
        bit [39:0] lines [16];
        bit [39:0] newcomer;
        bit [30:0] tag;
        bit [3:0]  pick;
        int        victims;
        for (int w = 0; w < 16; w++) begin
            tag = {27'(rng.next()), 4'(w)};
            lines[w] = line_from_dir(half, set, tag);
            void'(unicast(half, OP_FILL, lines[w], int'(stop_id), 1, w % 4, rng.line_data(), '1));
        end
        for (int c = 1; c < 4; c++)
            for (int w = 0; w < 16; w++)
                void'(unicast(half, OP_FILL, lines[w], int'(stop_id), 1, (w + c) % 4, rng.line_data(), '1));
        drain("directory sweep installs", 4000);
        for (int w = 0; w < 16; w++)
            if (sb.model.dir_way_of(lines[w]) != w || sb.model.dir_sharers_of(lines[w]) != 4'hF)
                sb.fail($sformatf("model: directory sweep line %0d not in way %0d with every sharer", w, w));
        for (int w = 0; w < 16; w++)
            void'(unicast(half, OP_FILL, lines[w], int'(stop_id), 0, 0, rng.line_data(), '1));
        drain("directory sweep hits", 4000);

        victims = sb.model.victims;
        for (int w = 0; w < 16; w++) begin
            pick = 4'(rng.next());
            tag = {23'(rng.next()), pick, pick ^ 4'(w)};
            newcomer = line_from_dir(half, set, tag);
            void'(unicast(half, OP_FILL, newcomer, int'(stop_id), 1, w % 4, rng.line_data(), '1));
            lines[w] = newcomer;
        end
        drain("directory sweep evictions", 4000);
        if (sb.model.victims != victims + 16)
            sb.fail($sformatf("model: directory sweep evicted %0d ways, not 16", sb.model.victims - victims));
        for (int w = 0; w < 16; w++)
            void'(unicast(half, OP_INVALIDATE, lines[w], int'(stop_id), 0, 0, rng.line_data(), '1));
        drain("directory sweep invalidates", 4000);
    endtask

    // Arm an injection without the register checks of inject(); the flit that takes it follows at once
    task automatic arm_injection(int unit, bit kind, bit double, int first, int second, int word);
        apb_write(REG_INJ_BITS, {13'd0, word[2:0], 1'b0, second[6:0], 1'b0, first[6:0]});
        apb_write(REG_INJ_CTRL, {26'd0, double, kind, unit[2:0], 1'b1});
    endtask

    // Wait for the arm bit to clear through the crossing
    task automatic wait_disarmed();
        bit [31:0] data;
        bit        error;
        for (int i = 0; i < 40; i++) begin
            apb_read(REG_INJ_CTRL, data, error);
            if (!data[0])
                return;
        end
        sb.fail("injection still armed after 40 reads");
    endtask

    // One single-bit error in every bit position of the data words, spread over the banks and
    // words, each found and counted by an update
    task automatic inject_bank_sweep();
        bit [39:0] lines [$];
        int        bank;
        int        word;
        for (int position = 0; position < 72; position++) begin
            bank = position % 4;
            word = (position / 4 + position) % 8;
            lines.push_back(bank_line(bank, 160 + position / 4, 800 + position));
            arm_injection(bank, 0, 0, position, 0, word);
            void'(unicast(position % 2, OP_FILL, lines[position], int'(stop_id), 0, 0, rng.line_data(), '1));
            wait_disarmed();
        end
        foreach (lines[i])
            void'(unicast(i % 2, OP_UPDATE, lines[i], int'(stop_id), 0, 0, rng.line_data(), rng.word()));
        drain("bank injection sweep", 4000);
        check_counters();
    endtask

    // Two single-bit errors in every entry of one set in each half, which together step through every
    // bit position. After each second error a way eight apart is hit on the corrected replay of the
    // set, and the way and its macro neighbour are hit again from the repaired macro.
    task automatic inject_directory_sweep(int set);
        bit [39:0] lines [2][16];
        int        position;
        for (int half = 0; half < 2; half++)
            for (int w = 0; w < 16; w++) begin
                lines[half][w] = line_from_dir(half, set, {27'(rng.next()), 4'(w)});
                position = 16 * half + w;
                arm_injection(4, 0, 0, position, 0, 0);
                void'(unicast(half, OP_FILL, lines[half][w], int'(stop_id), 1, w % 4, rng.line_data(), '1));
                wait_disarmed();
            end
        for (int half = 0; half < 2; half++)
            for (int w = 0; w < 16; w++) begin
                position = (32 + 16 * half + w) % 43;
                arm_injection(4, 0, 0, position, 0, 0);
                void'(unicast(half, OP_FILL, lines[half][w], int'(stop_id), 1, (w + 2) % 4, rng.line_data(), '1));
                wait_disarmed();
                void'(unicast(half, OP_FILL, lines[half][(w + 8) % 16], int'(stop_id), 0, 0, rng.line_data(), '1));
                void'(unicast(half, OP_FILL, lines[half][w], int'(stop_id), 0, 0, rng.line_data(), '1));
                void'(unicast(half, OP_FILL, lines[half][w ^ 1], int'(stop_id), 0, 0, rng.line_data(), '1));
            end
        for (int half = 0; half < 2; half++)
            for (int w = 0; w < 16; w++)
                void'(unicast(half, OP_INVALIDATE, lines[half][w], int'(stop_id), 0, 0, rng.line_data(), '1));
        drain("directory injection sweep", 4000);
        apb_check(REG_DIR_CE);
        apb_check(REG_DIR_UE);
    endtask

    // One arm flips one write, even when several writes follow before the arm bit clears
    task automatic inject_once(int unit);
        bit [39:0] lines [8];
        for (int i = 0; i < 8; i++)
            if (unit == 4)
                lines[i] = line_from_dir(i % 2, 20 + i, {27'(rng.next()), 4'(i)});
            else
                lines[i] = bank_line(unit, 20 + i, 900 + i);
        arm_injection(unit, 0, 0, unit == 4 ? 33 : 5, 0, 3);
        for (int i = 0; i < 8; i++)
            void'(unicast(EAST, OP_FILL, lines[i], int'(stop_id), 1, i % 4, rng.line_data(), '1));
        wait_disarmed();
        drain("injection burst", 2000);
        for (int i = 0; i < 8; i++)
            void'(unicast(WEST, unit == 4 ? OP_INVALIDATE : OP_UPDATE, lines[i], int'(stop_id), 0, 0, rng.line_data(),
                          rng.word()));
        drain("injection burst lookups", 2000);
        if (unit == 4)
            check_list('{REG_DIR_CE, REG_DIR_UE});
        else
            check_list('{12'h040 + 12'h010 * unit[11:0], 12'h044 + 12'h010 * unit[11:0]});
    endtask

    // Start-up
    initial begin
        rst_n = 0;
        rst_drive = 0;
        preset_n = 0;
        stop_id = 5'd5;
        ring_e_in_valid = 0;
        ring_e_in_flit = 0;
        ring_w_in_valid = 0;
        ring_w_in_flit = 0;
        ring_e_out_credit = 0;
        ring_w_out_credit = 0;
        ack_e_in_valid = 0;
        ack_e_in_slot = 0;
        ack_w_in_valid = 0;
        ack_w_in_slot = 0;
        core_ready = 0;
        apb_psel = 0;
        apb_penable = 0;
        apb_pwrite = 0;
        apb_paddr = 0;
        apb_pwdata = 0;
        scan_en = 0;
        test_mode = 0;
        scan_in = 0;
        cycle = 0;
        next_id = 1;
        finished = 0;
        release_cycle = 0;
        receiver_skew = 0;
        traffic_on = 0;
        profile = PROFILE_RANDOM;
        own_slot_late_max = 0;
        window_start = 0;
        window_end = 0;
        window_taken = 0;
        for (int d = 0; d < 2; d++) begin
            sender_credits[d] = 0;
            sender_delay_max[d] = 1;
            sent_count[d] = 0;
            own_slots_on[d] = 1;
            traffic_percent[d] = 0;
        end
        for (int c = 0; c < 4; c++)
            ready_hold[c] = 0;

        if (!$value$plusargs("test=%s", test))
            test = "directed";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("max_cycles=%d", max_cycles))
            max_cycles = 160000;
        rng = new(seed);
        if (test == "random")
            stop_id = 5'(rng.below(28));
        sb = new(stop_id);
        stim = new(rng, sb);
        release_backpressure();
        $display("run %s: seed %0d, stop %0d", test, seed, stop_id);

        // Power-on reset of both domains
        repeat (2) @(posedge pclk);
        #1;
        wait_cycles(12);
        rst_drive = 1;
        @(posedge pclk);
        #1;
        preset_n = 1;
        repeat (2) @(posedge pclk);

        case (test)
            "directed":  test_directed();
            "latency":   test_latency();
            "workload":  test_workload();
            "random":    test_random();
            "reset_clk": test_reset_clk();
            "reset_apb": test_reset_apb();
            "ecc":       test_ecc();
            "bank_rate": test_bank_rate();
            "ordering":  test_ordering();
            "ack_rate":  test_ack_rate();
            default:     sb.fail($sformatf("unknown test %s", test));
        endcase
        finish_bench();
    end

endmodule
