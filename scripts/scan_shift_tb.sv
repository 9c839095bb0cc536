// Scan shift through every chain of hsc
`timescale 1ns/10ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam real PERIOD_NS = 10.0;
    localparam int MAX_CYCLES = 16384;

    logic         clk = 1'b0;
    logic [7:0]   scan_in = 8'h00;
    logic [7:0]   scan_out;
    logic         req_credit;
    logic         rsp_credit;
    logic         dsp_valid;
    logic [223:0] dsp_data;
    logic         cpl_credit;

    // Functional inputs rest, reset stays released and scan enable high
    hsc dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .req_valid  (1'b0),
        .req_data   (144'd0),
        .req_credit (req_credit),
        .rsp_valid  (1'b0),
        .rsp_data   (144'd0),
        .rsp_credit (rsp_credit),
        .dsp_valid  (dsp_valid),
        .dsp_data   (dsp_data),
        .dsp_ready  (1'b0),
        .cpl_valid  (1'b0),
        .cpl_data   (80'd0),
        .cpl_credit (cpl_credit),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    int cycles;
    int edges = 0;
    bit pattern [CHAINS][MAX_CYCLES];
    int length [CHAINS];
    int checked [CHAINS];
    int mismatches [CHAINS];

    always @(posedge clk) edges <= edges + 1;

    // Every flop starts unknown, so a chain's first known output marks its
    // length. From then on it must repeat the pattern, once inverted for
    // each SDFH on the way.
    always @(negedge clk) begin
        bit expected;
        bit next;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ($isunknown(scan_out[chain])) begin
                if (length[chain] >= 0) begin
                    mismatches[chain]++;
                end
            end else begin
                if (length[chain] < 0) begin
                    length[chain] = edges;
                end
                expected = pattern[chain][edges - length[chain]] ^ 1'(length[chain] & 1);
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    mismatches[chain]++;
                    if (mismatches[chain] <= 3) begin
                        $display("scan_shift: chain %0d: edge %0d gives %b for %b", chain, edges, scan_out[chain], expected);
                    end
                end
            end
            next = 1'($urandom());
            pattern[chain][edges] = next;
            scan_in[chain] <= next;
        end
    end

    initial begin
        int seed;
        int state;
        int shifted;
        if (!$value$plusargs("cycles=%d", cycles)) begin
            $display("SCAN_SHIFT FAIL: no +cycles given");
            $finish;
        end
        if (cycles >= MAX_CYCLES) begin
            $display("SCAN_SHIFT FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        state = seed;
        void'($urandom(state));
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = -1;
            checked[chain] = 0;
            mismatches[chain] = 0;
        end
        $display("scan_shift: %0d shift cycles at %0.1f ns, seed %0d", cycles, PERIOD_NS, seed);
        shifted = 0;

        // Shift, reporting now and then
        repeat (cycles / 500) begin
            repeat (500) @(posedge clk);
            shifted += 500;
            $display("scan_shift: %0d of %0d cycles shifted", shifted, cycles);
            $fflush();
        end
        repeat (cycles % 500) @(posedge clk);
        @(negedge clk);
        #1;

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("CHAIN %0d LENGTH %0d CHECKED %0d MISMATCHES %0d", chain, length[chain], checked[chain], mismatches[chain]);
        end
        $display("SCAN_SHIFT DONE");
        $finish;
    end

endmodule
