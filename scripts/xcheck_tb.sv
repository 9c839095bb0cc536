// Four-state check of the hsc outputs
`timescale 1ns/10ps

module xcheck_tb;

    localparam real PERIOD_NS = 1.111;
    localparam int RESET_CYCLES = 8;
    localparam int START_LIMIT = 400;
    localparam int TRAFFIC_CYCLES = 600;
    localparam int DRAIN_CYCLES = 200;
    localparam int MIN_DISPATCHES = 100;
    localparam int ERROR_LIMIT = 10;

    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         req_valid = 1'b0;
    logic [143:0] req_data = 'x;
    logic         req_credit;
    logic         rsp_valid = 1'b0;
    logic [143:0] rsp_data = 'x;
    logic         rsp_credit;
    logic         dsp_valid;
    logic [223:0] dsp_data;
    logic         dsp_ready = 1'b0;
    logic         cpl_valid = 1'b0;
    logic [79:0]  cpl_data = 'x;
    logic         cpl_credit;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = 8'h00;
    logic [7:0]   scan_out;

    hsc dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .req_valid  (req_valid),
        .req_data   (req_data),
        .req_credit (req_credit),
        .rsp_valid  (rsp_valid),
        .rsp_data   (rsp_data),
        .rsp_credit (rsp_credit),
        .dsp_valid  (dsp_valid),
        .dsp_data   (dsp_data),
        .dsp_ready  (dsp_ready),
        .cpl_valid  (cpl_valid),
        .cpl_data   (cpl_data),
        .cpl_credit (cpl_credit),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // Sender and handler state
    int cycle = 0;
    bit checking = 1'b0;
    bit traffic = 1'b0;
    bit sending = 1'b0;
    int errors = 0;
    int req_credits = 0;
    int rsp_credits = 0;
    int cpl_credits = 0;
    int requests = 0;
    int responses = 0;
    int dispatches = 0;
    int completions = 0;
    logic [79:0] pending_completion [$];
    int pending_due [$];

    // Pick a line from a small pool, so that lines, sets and directory words collide
    function automatic logic [39:0] pick_line();
        logic [29:0] tag;
        logic [9:0] low;
        tag = 30'($urandom_range(0, 5)) << 4;
        low = 10'($urandom_range(0, 3)) << 2;
        low[1:0] = 2'($urandom_range(0, 1));
        return {tag, low};
    endfunction

    // Make a message; a few requests are configuration writes
    function automatic logic [143:0] make_message(bit is_request);
        logic [5:0] opcode;
        logic [87:0] payload;
        opcode = 6'($urandom_range(0, 62));
        payload = {$urandom(), $urandom(), $urandom()};
        if (is_request && $urandom_range(0, 40) == 0) begin
            opcode = 6'h3f;
            payload[87:80] = 8'($urandom_range(0, 2));
            payload[63:0] = 64'($urandom_range(0, 3));
        end
        return {opcode, 4'($urandom()), 6'($urandom()), pick_line(), payload};
    endfunction

    // Report an unknown output
    task automatic flag(string what, string value);
        errors++;
        if (errors <= ERROR_LIMIT) begin
            $display("xcheck: cycle %0d: %s is unknown (%s)", cycle, what, value);
        end
    endtask

    // Check, count and drive on the falling edge, for the next rising edge
    always @(negedge clk) begin
        bit ready;
        if (checking) begin
            if ($isunknown(dsp_valid)) flag("dsp_valid", $sformatf("%b", dsp_valid));
            if ($isunknown(req_credit)) flag("req_credit", $sformatf("%b", req_credit));
            if ($isunknown(rsp_credit)) flag("rsp_credit", $sformatf("%b", rsp_credit));
            if ($isunknown(cpl_credit)) flag("cpl_credit", $sformatf("%b", cpl_credit));
            if (dsp_valid === 1'b1 && $isunknown(dsp_data)) flag("dsp_data with dsp_valid high", $sformatf("%h", dsp_data));
            if (req_credit === 1'b1) req_credits++;
            if (rsp_credit === 1'b1) rsp_credits++;
            if (cpl_credit === 1'b1) cpl_credits++;
        end

        // Leave every data input unknown while its valid is low
        req_valid <= 1'b0;
        req_data <= 'x;
        rsp_valid <= 1'b0;
        rsp_data <= 'x;
        cpl_valid <= 1'b0;
        cpl_data <= 'x;
        if (traffic) begin
            // Take a dispatch and queue its completion
            ready = $urandom_range(0, 4) != 0;
            dsp_ready <= ready;
            if (dsp_valid === 1'b1 && ready) begin
                dispatches++;
                if (dsp_data[223:222] != 2'd2) begin
                    pending_completion.push_back({2'($urandom_range(0, 3) == 0), dsp_data[221:215], dsp_data[163:124],
                                                  2'($urandom()), 16'($urandom()), 4'($urandom()), 9'bx});
                    pending_due.push_back(cycle + $urandom_range(2, 30));
                end
            end

            // Send messages and completions within the credits
            if (sending && req_credits > 0 && $urandom_range(0, 2) != 0) begin
                req_valid <= 1'b1;
                req_data <= make_message(1'b1);
                req_credits--;
                requests++;
            end
            if (sending && rsp_credits > 0 && $urandom_range(0, 5) == 0) begin
                rsp_valid <= 1'b1;
                rsp_data <= make_message(1'b0);
                rsp_credits--;
                responses++;
            end
            if (cpl_credits > 0 && pending_due.size() > 0 && pending_due[0] <= cycle) begin
                cpl_valid <= 1'b1;
                cpl_data <= pending_completion.pop_front();
                void'(pending_due.pop_front());
                cpl_credits--;
                completions++;
            end
        end
    end

    always @(posedge clk) cycle <= cycle + 1;

    // Watchdog
    initial begin
        #(PERIOD_NS * (RESET_CYCLES + START_LIMIT + TRAFFIC_CYCLES + DRAIN_CYCLES + 100));
        $display("xcheck: watchdog expired at cycle %0d", cycle);
        $display("XCHECK FAIL: time-out");
        $finish;
    end

    initial begin
        int seed;
        int state;
        int start;
        int first;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        state = seed;
        void'($urandom(state));
        $display("xcheck: seed %0d, every register and memory starts unknown", seed);

        // Start from unknown state, then reset
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        @(posedge clk);
        @(negedge clk);
        checking = 1'b1;
        first = cycle;
        $display("xcheck: reset asserted at cycle %0d, outputs checked from cycle %0d", cycle - 1, first);
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        $display("xcheck: reset released at cycle %0d", cycle);

        // Wait for the full credits
        start = cycle;
        while (!(req_credits == 8 && rsp_credits == 8 && cpl_credits == 4)) begin
            @(negedge clk);
            if (cycle - start > START_LIMIT) begin
                $display("xcheck: credits after %0d cycles: request %0d, response %0d, completion %0d",
                         START_LIMIT, req_credits, rsp_credits, cpl_credits);
                $display("XCHECK FAIL: %0d unknown output samples, and the block did not return its credits", errors);
                $finish;
            end
        end
        $display("xcheck: full credits at cycle %0d", cycle);

        // Run traffic, then let it drain
        traffic = 1'b1;
        sending = 1'b1;
        repeat (TRAFFIC_CYCLES / 100) begin
            repeat (100) @(negedge clk);
            $display("xcheck: cycle %0d, %0d requests, %0d responses, %0d dispatches, %0d completions, %0d unknown samples",
                     cycle, requests, responses, dispatches, completions, errors);
            $fflush();
        end
        sending = 1'b0;
        repeat (DRAIN_CYCLES) @(negedge clk);
        $display("xcheck: cycle %0d, traffic drained, %0d dispatches, %0d completions", cycle, dispatches, completions);

        if (errors > 0) begin
            $display("XCHECK FAIL: %0d unknown output samples", errors);
        end else if (dispatches < MIN_DISPATCHES) begin
            $display("XCHECK FAIL: only %0d dispatches, too little traffic to judge", dispatches);
        end else begin
            $display("XCHECK PASS: no unknown control output from cycle %0d to %0d, %0d dispatches", first, cycle, dispatches);
        end
        $finish;
    end

endmodule
