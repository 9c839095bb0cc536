// Completion queue and wake
module hsc_completion (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         ready,

    // completion port
    input  logic         cpl_valid,
    input  logic [79:0]  cpl_data,
    output logic         cpl_credit,

    // conditions to leave the queue
    input  logic         claim_ok,
    output logic         claim,

    // table read in the queue cycle
    output logic [6:0]   table_row,
    input  logic [6:0]   table_next,
    input  logic         table_next_valid,
    input  logic [1:0]   table_way,
    input  logic         table_flag,
    input  logic         link_valid,
    input  logic [6:0]   link_row,
    input  logic [6:0]   link_value,

    // directory update
    output logic         update_valid,
    output logic         update_release,
    output logic [39:0]  update_line,
    output logic [21:0]  update_entry,
    input  logic [3:0]   update_ready,

    // busy stage
    input  logic         append_valid,
    input  logic [6:0]   append_tail,
    input  logic [6:0]   append_index,
    output logic         release_valid,
    output logic [6:0]   release_row,
    output logic         wake_valid,
    output logic [6:0]   wake_index,
    output logic [27:0]  wake_result,
    output logic         free_valid,
    output logic [5:0]   target_set,
    output logic [1:0]   target_way,
    output logic         completion_borrow,
    output logic         borrow_pending
);

    // Queue entry: release, table index, line address, directory entry
    logic        head_valid;
    logic [69:0] head;
    logic        head_release;
    logic [6:0]  head_index;
    logic        pop;

    hsc_credit_queue #(
        .DEPTH (4),
        .WIDTH (70)
    ) u_queue (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .ready      (ready),
        .in_valid   (cpl_valid),
        .in_data    (cpl_data[78:9]),
        .credit     (cpl_credit),
        .head_valid (head_valid),
        .head_data  (head),
        .pop        (pop)
    );

    assign head_release = head[69];
    assign head_index = head[68:62];

    // Busy stage registers
    logic        stage_valid;
    logic [6:0]  stage_index;
    logic [6:0]  stage_next;
    logic        stage_next_valid;
    logic        stage_claimed;
    logic [5:0]  stage_set;
    logic [1:0]  stage_way;
    logic [21:0] stage_entry;

    // Leave the queue when the line's bank has room. Only an entry that already has a waiter
    // claims a dispatch slot, so a completion that frees its way does not wait for dsp_ready.
    assign table_row = head_index;
    assign pop = head_valid & update_ready[head[23:22]] & (claim_ok | ~table_next_valid);
    assign claim = pop & table_next_valid;

    // Send every completion; a release of a line whose entry the directory dropped becomes an update
    assign update_valid = pop;
    assign update_release = head_release & ~table_flag;
    assign update_line = head[61:22];
    assign update_entry = head[21:0];

    // Take the next pointer, with the append written in this cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= pop;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            stage_index <= head_index;
            stage_claimed <= table_next_valid;
            if (link_valid && link_row == head_index) begin
                stage_next <= link_value;
                stage_next_valid <= 1'b1;
            end else begin
                stage_next <= table_next;
                stage_next_valid <= table_next_valid;
            end
            stage_set <= head[27:22];
            stage_way <= table_way;
            stage_entry <= head[21:0];
        end
    end

    // Wake the next waiter, merging an append of this cycle, or free the way
    logic merged;

    assign merged = append_valid & (append_tail == stage_index);
    assign release_valid = stage_valid;
    assign release_row = stage_index;
    assign wake_valid = stage_valid & (merged | stage_next_valid);
    assign wake_index = merged ? append_index : stage_next;
    assign free_valid = stage_valid & ~merged & ~stage_next_valid;
    assign target_set = stage_set;
    assign target_way = stage_way;

    // A waiter that joined in the last two cycles is woken on its own message's claim. A merged
    // append hands the claim over on the same edge. An append written through a cycle earlier has
    // returned it already, so the claim checks count it as pending until the wake takes it back.
    assign completion_borrow = stage_valid & ~stage_claimed & wake_valid;
    assign borrow_pending = stage_valid & ~stage_claimed & stage_next_valid;

    // An entry that had a waiter when it left the queue always wakes it
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(stage_valid && stage_claimed && free_valid));
        end
    end

    // Give a woken message the completion's entry as its directory result
    logic hit;

    assign hit = (stage_entry[21:20] != 2'd0);
    assign wake_result = {hit, 1'b0, stage_entry[21:20], {20{hit}} & stage_entry[19:0], 4'd0};

endmodule
