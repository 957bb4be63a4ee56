// SEC-DED unit testbench

`timescale 1ns/1ps

module tb_ifr_bank_ecc;

    logic [63:0] data;
    logic [7:0]  check;
    logic [63:0] received_data;
    logic [7:0]  received_check;
    logic [7:0]  recomputed;
    logic [63:0] corrected;
    logic        single;
    logic        multiple;

    int errors = 0;
    int cases = 0;

    ifr_bank_ecc_encode u_encode (
        .data  (data),
        .check (check)
    );

    ifr_bank_ecc_encode u_recompute (
        .data  (received_data),
        .check (recomputed)
    );

    ifr_bank_ecc_correct u_correct (
        .data      (received_data),
        .syndrome  (recomputed ^ received_check),
        .corrected (corrected),
        .single    (single),
        .multiple  (multiple)
    );

    // Apply a codeword error pattern and compare the decoder's verdict
    task automatic try_pattern(input logic [71:0] pattern, input int weight);
        received_data = data ^ pattern[63:0];
        received_check = check ^ pattern[71:64];
        #1;
        cases++;
        if (weight == 0 && (single || multiple || corrected !== data)) begin
            errors++;
            $display("FAIL clean word %h flagged single=%0b multiple=%0b", data, single, multiple);
        end
        if (weight == 1 && (!single || multiple || corrected !== data)) begin
            errors++;
            $display("FAIL single error %h in word %h not corrected", pattern, data);
        end
        if (weight == 2 && (single || !multiple)) begin
            errors++;
            $display("FAIL double error %h in word %h not detected", pattern, data);
        end
    endtask

    initial begin
        logic [71:0] pattern;
        int word_count;
        int weight;

        // Walk every single and double error over a few data words
        for (word_count = 0; word_count < 6; word_count++) begin
            case (word_count)
                0: data = 64'd0;
                1: data = {64{1'b1}};
                2: data = 64'h0123_4567_89ab_cdef;
                default: data = {$urandom, $urandom};
            endcase
            #1;
            $display("ecc: word %h check %h", data, check);
            try_pattern(72'd0, 0);
            for (int first = 0; first < 72; first++) begin
                pattern = 72'd1 << first;
                try_pattern(pattern, 1);
                for (int second = first + 1; second < 72; second++) begin
                    pattern = (72'd1 << first) | (72'd1 << second);
                    try_pattern(pattern, 2);
                end
            end
        end

        // Check the row weights of the code
        for (int row = 0; row < 8; row++) begin
            weight = 0;
            for (int bit_index = 0; bit_index < 64; bit_index++) begin
                data = 64'd1 << bit_index;
                #1;
                weight += check[row];
            end
            if (weight != 26) begin
                errors++;
                $display("FAIL row %0d covers %0d data bits, not 26", row, weight);
            end
        end

        $display("ecc: %0d patterns, %0d errors", cases, errors);
        if (errors == 0)
            $display("ECC PASS");
        else
            $display("ECC FAIL");
        $finish;
    end

endmodule
