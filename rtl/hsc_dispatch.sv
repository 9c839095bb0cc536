// Dispatch queue, payload gather and output
module hsc_dispatch (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // queue claims
    input  logic         issue_claim,
    input  logic         completion_claim,
    input  logic         message_release,
    input  logic         completion_borrow,
    input  logic         borrow_pending,
    output logic         issue_claim_ok,
    output logic         completion_claim_ok,

    // items from the busy stage
    input  logic         item_valid,
    input  logic [1:0]   item_kind,
    input  logic [6:0]   item_index,
    input  logic         item_active_valid,
    input  logic [6:0]   item_active_index,
    input  logic         item_needs_result,
    input  logic         wake_valid,
    input  logic [6:0]   wake_index,
    input  logic [27:0]  wake_result,

    // directory
    input  logic         result_valid,
    input  logic [27:0]  result,
    input  logic [7:0]   error_count,

    // table
    output logic [6:0]   header_row,
    input  logic [15:0]  header,
    output logic         response_free_valid,
    output logic [6:0]   response_free_row,

    // payload store from issue
    input  logic         payload_write,
    input  logic [6:0]   payload_index,
    input  logic [127:0] payload_data,

    // payload read for a replay
    input  logic         replay_read_request,
    input  logic [6:0]   replay_read_index,
    output logic         replay_read_grant,
    output logic [39:0]  replay_read_line,

    // dispatch port
    output logic         dsp_valid,
    output logic [223:0] dsp_data,
    input  logic         dsp_ready
);

    localparam int SLOTS = 16;
    localparam int SLOT_BITS = $clog2(SLOTS);

    localparam logic [1:0] DISPATCH_WOKEN = 2'd1;
    localparam logic [1:0] DISPATCH_RESPONSE = 2'd2;
    localparam logic [1:0] DISPATCH_VICTIM = 2'd3;

    // Queue slot: kind, index, active valid, active index, directory result
    logic [SLOT_BITS-1:0] write_pointer;
    logic [SLOT_BITS-1:0] read_pointer;
    logic [SLOT_BITS:0]   count;
    logic [SLOT_BITS:0]   claimed;
    logic [SLOT_BITS-1:0] wake_slot;
    logic                 late_valid;
    logic [SLOT_BITS-1:0] late_slot;
    logic [1:0]  slot_kind          [SLOTS];
    logic [6:0]  slot_index         [SLOTS];
    logic        slot_active_valid  [SLOTS];
    logic [6:0]  slot_active_index  [SLOTS];
    logic [27:0] slot_result        [SLOTS];
    logic        pop;

    // Count a slot for every message and completion in flight
    always_ff @(posedge clk) begin
        if (reset) begin
            claimed <= '0;
        end else begin
            claimed <= claimed + (SLOT_BITS+1)'(issue_claim) + (SLOT_BITS+1)'(completion_claim)
                     + (SLOT_BITS+1)'(completion_borrow) - (SLOT_BITS+1)'(message_release) - (SLOT_BITS+1)'(pop);
        end
    end

    assign issue_claim_ok = (claimed + (SLOT_BITS+1)'(borrow_pending) <= (SLOT_BITS+1)'(SLOTS - 2));
    assign completion_claim_ok = (claimed + (SLOT_BITS+1)'(borrow_pending) <= (SLOT_BITS+1)'(SLOTS - 1));

    // Write the busy-stage message first, then the woken message, which is younger
    assign wake_slot = item_valid ? write_pointer + 1'b1 : write_pointer;

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
        logic        message_here;
        logic        wake_here;
        logic        late_here;
        logic        slot_clk;
        logic [1:0]  kind_q;
        logic [6:0]  index_q;
        logic        active_valid_q;
        logic [6:0]  active_index_q;
        logic [27:0] result_q;

        assign message_here = item_valid & (write_pointer == SLOT_BITS'(i));
        assign wake_here = wake_valid & (wake_slot == SLOT_BITS'(i));
        assign late_here = late_valid & (late_slot == SLOT_BITS'(i));

        hsc_clock_gate u_gate (
            .clk         (clk),
            .enable      (reset | message_here | wake_here | late_here),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        // The directory result of a new message or response arrives one cycle after the slot
        always_ff @(posedge slot_clk) begin
            if (message_here) begin
                kind_q <= item_kind;
                index_q <= item_index;
                active_valid_q <= item_active_valid;
                active_index_q <= item_active_index;
            end else if (wake_here) begin
                kind_q <= DISPATCH_WOKEN;
                index_q <= wake_index;
                active_valid_q <= 1'b0;
                active_index_q <= '0;
                result_q <= wake_result;
            end
            if (late_here) begin
                result_q <= result;
            end
        end

        assign slot_kind[i] = kind_q;
        assign slot_index[i] = index_q;
        assign slot_active_valid[i] = active_valid_q;
        assign slot_active_index[i] = active_index_q;
        assign slot_result[i] = result_q;
    end

    // Advance the pointers
    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            late_valid <= 1'b0;
        end else begin
            write_pointer <= write_pointer + SLOT_BITS'(item_valid) + SLOT_BITS'(wake_valid);
            read_pointer <= read_pointer + SLOT_BITS'(pop);
            count <= count + (SLOT_BITS+1)'(item_valid) + (SLOT_BITS+1)'(wake_valid) - (SLOT_BITS+1)'(pop);
            late_valid <= item_valid & item_needs_result;
        end
    end

    always_ff @(posedge clk) begin
        late_slot <= write_pointer;
    end

    // Every new message and response finds its lookup result one cycle after its slot
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!late_valid || result_valid);
            assert (claimed <= (SLOT_BITS+1)'(SLOTS));
            assert (count <= claimed);
        end
    end

    // Send the oldest slot when the gather stage is free
    logic        gather_valid;
    logic        gather_free;
    logic        skid_valid;
    logic        force_replay;
    logic [2:0]  replay_wait;
    logic [6:0]  head_index;
    logic [27:0] head_result;

    assign gather_free = ~gather_valid | ~skid_valid;
    assign pop = (count != '0) & gather_free & ~force_replay;
    assign head_index = slot_index[read_pointer];
    assign head_result = (late_valid && late_slot == read_pointer) ? result : slot_result[read_pointer];
    assign header_row = head_index;
    assign response_free_valid = pop & (slot_kind[read_pointer] == DISPATCH_RESPONSE);
    assign response_free_row = head_index;

    // Give a replay the read port in a free cycle, or take one after eight cycles of waiting
    assign force_replay = replay_read_request & (replay_wait == 3'd7);
    assign replay_read_grant = replay_read_request & ~pop & ~(gather_valid & skid_valid);

    always_ff @(posedge clk) begin
        if (reset) begin
            replay_wait <= '0;
        end else if (!replay_read_request || replay_read_grant) begin
            replay_wait <= '0;
        end else if (replay_wait != 3'd7) begin
            replay_wait <= replay_wait + 1'b1;
        end
    end

    // Payload macros
    logic [63:0] payload_low;
    logic [63:0] payload_high;
    logic [6:0]  read_address;

    assign read_address = pop ? head_index : replay_read_index;

    hsc_payload_ram u_payload_low (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (pop | replay_read_grant),
        .read_address  (read_address),
        .read_data     (payload_low),
        .write_enable  (payload_write),
        .write_address (payload_index),
        .write_data    (payload_data[63:0])
    );

    hsc_payload_ram u_payload_high (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (pop | replay_read_grant),
        .read_address  (read_address),
        .read_data     (payload_high),
        .write_enable  (payload_write),
        .write_address (payload_index),
        .write_data    (payload_data[127:64])
    );

    assign replay_read_line = payload_high[63:24];

    // Load the gather stage
    logic        gather_clk;
    logic [1:0]  gather_kind;
    logic [6:0]  gather_index;
    logic        gather_active_valid;
    logic [6:0]  gather_active_index;
    logic [27:0] gather_result;
    logic [15:0] gather_header;

    always_ff @(posedge clk) begin
        if (reset) begin
            gather_valid <= 1'b0;
        end else if (pop) begin
            gather_valid <= 1'b1;
        end else if (!skid_valid) begin
            gather_valid <= 1'b0;
        end
    end

    hsc_clock_gate u_gather_gate (
        .clk         (clk),
        .enable      (reset | pop),
        .test_enable (scan_en),
        .gated_clk   (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
        gather_kind <= slot_kind[read_pointer];
        gather_index <= head_index;
        gather_active_valid <= slot_active_valid[read_pointer];
        gather_active_index <= slot_active_index[read_pointer];
        gather_result <= head_result;
        gather_header <= header;
    end

    // Assemble the dispatch, taking a victim's entry from its payload data bits
    logic         victim;
    logic [223:0] gathered;

    assign victim = (gather_kind == DISPATCH_VICTIM);
    assign gathered = {gather_kind,
                       gather_index,
                       victim ? payload_low[27:0] : gather_result,
                       gather_active_index,
                       gather_header,
                       payload_high[63:24],
                       victim ? 24'd0 : payload_high[23:0],
                       victim ? 64'd0 : payload_low,
                       gather_active_valid,
                       error_count,
                       27'd0};

    // Hold the output in the skid register while dsp_ready is low
    logic         take;
    logic         output_free;
    logic         advance;
    logic         output_clk;
    logic         skid_clk;
    logic [223:0] skid_data;

    assign take = dsp_valid & dsp_ready;
    assign output_free = ~dsp_valid | take;
    assign advance = gather_valid & ~skid_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            dsp_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (output_free) begin
            dsp_valid <= skid_valid | advance;
            skid_valid <= 1'b0;
        end else if (advance) begin
            skid_valid <= 1'b1;
        end
    end

    hsc_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (reset | (output_free & (skid_valid | advance))),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        dsp_data <= skid_valid ? skid_data : gathered;
    end

    hsc_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (reset | (~output_free & advance)),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid_data <= gathered;
    end

endmodule
