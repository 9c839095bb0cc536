// Handler state cache
module hsc_state_cache (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    output logic         sweep_done,

    // issue stage
    input  logic         read_valid,
    input  logic [5:0]   read_set,

    // read stage
    input  logic         merge_valid,
    input  logic [5:0]   merge_set,
    input  logic [27:0]  search_index,

    // busy stage message
    input  logic         busy_valid,
    input  logic [1:0]   busy_kind,
    input  logic [6:0]   busy_index,
    input  logic [39:0]  busy_line,
    input  logic         busy_replay,

    // completion in the busy stage
    output logic         append_valid,
    output logic [6:0]   append_tail,
    output logic [6:0]   append_index,
    input  logic         free_valid,
    input  logic [5:0]   free_set,
    input  logic [1:0]   free_way,
    input  logic         wake_valid,
    input  logic [5:0]   wake_set,
    input  logic [1:0]   wake_way,
    input  logic [6:0]   wake_index,
    output logic [7:0]   pending_count,
    output logic         drain_bubble,

    // table writes
    output logic         link_valid,
    output logic [6:0]   link_row,
    output logic [6:0]   link_value,
    output logic         place_valid,
    output logic [6:0]   place_row,
    output logic [1:0]   place_way,
    output logic         place_active,
    output logic         drop_valid,
    output logic [6:0]   drop_row,
    output logic         flag_valid,
    output logic [6:0]   flag_row,

    // dispatch item
    output logic         item_valid,
    output logic [1:0]   item_kind,
    output logic [6:0]   item_index,
    output logic         item_active_valid,
    output logic [6:0]   item_active_index,
    output logic         item_needs_result,
    output logic         message_release,

    // directory victims
    output logic         victim_done,

    // parked request replay
    output logic         replay_read_request,
    output logic [6:0]   replay_read_index,
    input  logic         replay_read_grant,
    input  logic [39:0]  replay_read_line,
    output logic         replay_valid,
    output logic [6:0]   replay_index,
    output logic [39:0]  replay_line,
    input  logic         replay_taken,
    input  logic [6:0]   replay_next
);

    localparam logic [1:0] KIND_REQUEST = 2'd0;
    localparam logic [1:0] KIND_RESPONSE = 2'd1;
    localparam logic [1:0] KIND_VICTIM = 2'd2;

    localparam logic [1:0] DISPATCH_NEW = 2'd0;
    localparam logic [1:0] DISPATCH_RESPONSE = 2'd2;
    localparam logic [1:0] DISPATCH_VICTIM = 2'd3;

    localparam logic [2:0] REPLAY_IDLE = 3'd0;
    localparam logic [2:0] REPLAY_READ = 3'd1;
    localparam logic [2:0] REPLAY_DATA = 3'd2;
    localparam logic [2:0] REPLAY_READY = 3'd3;
    localparam logic [2:0] REPLAY_FLIGHT = 3'd4;

    // Way word: valid [41], tag [40:7], tail [6:0]
    logic        sweeping;
    logic [5:0]  sweep_set;
    logic [63:0] read_data     [4];
    logic [3:0]  write_enable;
    logic [5:0]  write_address [4];
    logic [41:0] write_word    [4];
    logic [3:0]  last_valid;
    logic [5:0]  last_set      [4];
    logic [41:0] last_word     [4];
    logic [41:0] read_word     [4];
    logic [6:0]  found_index   [4];

    // Busy stage
    logic        busy_message;
    logic [5:0]  busy_set;
    logic [33:0] busy_tag;
    logic [3:0]  bypass;
    logic [3:0]  pending_free;
    logic [3:0]  way_valid;
    logic [3:0]  way_hit;
    logic [6:0]  way_tail      [4];
    logic        any_hit;
    logic [1:0]  hit_way;
    logic [6:0]  hit_tail;
    logic        free_any;
    logic [1:0]  first_free_way;
    logic [1:0]  take_start;
    logic [3:0]  busy_write;
    logic [41:0] busy_word;
    logic        is_request;
    logic        is_response;
    logic        is_victim;
    logic        blocked;
    logic        append;
    logic        take;
    logic        drop;
    logic        park;
    logic        stay;
    logic        remove;
    logic [6:0]  active_index;

    // Active entry changes of the last cycle
    logic        take_record_valid;
    logic [5:0]  take_record_set;
    logic [1:0]  take_record_way;
    logic [6:0]  take_record_index;
    logic        wake_record_valid;
    logic [5:0]  wake_record_set;
    logic [1:0]  wake_record_way;
    logic [6:0]  wake_record_index;

    // Pending completion writes, two for each way
    logic [1:0]  pending_valid [4];
    logic [5:0]  pending_set   [4][2];
    logic [2:0]  pending_age   [4][2];
    logic [3:0]  drain;
    logic [3:0]  drain_slot;
    logic [5:0]  drain_set     [4];

    // Parking lists, one for each set
    logic [6:0]  list_head     [64];
    logic [6:0]  list_tail     [64];
    logic [63:0] list_nonempty;
    logic [63:0] list_wake;
    logic        busy_list_nonempty;
    logic [6:0]  busy_list_tail;

    // Replay
    logic [2:0]  replay_state;
    logic [6:0]  replay_entry;
    logic [39:0] replay_address;
    logic        pick_found;
    logic [5:0]  pick_set;

    // Clear every set after reset
    always_ff @(posedge clk) begin
        if (reset) begin
            sweeping <= 1'b1;
            sweep_set <= '0;
        end else if (sweeping) begin
            sweep_set <= sweep_set + 1'b1;
            sweeping <= (sweep_set != 6'd63);
        end
    end

    assign sweep_done = ~sweeping;

    // Way macros and their write registers
    for (genvar w = 0; w < 4; w++) begin : g_way
        logic        last_clk;
        logic        read_clk;
        logic [5:0]  last_set_q;
        logic [41:0] last_word_q;
        logic [41:0] read_word_q;
        logic [6:0]  found_index_q;

        hsc_way_ram u_ram (
            .clk           (clk),
            .scan_en       (scan_en),
            .read_enable   (read_valid),
            .read_address  (read_set),
            .read_data     (read_data[w]),
            .write_enable  (write_enable[w]),
            .write_address (write_address[w]),
            .write_data    ({22'd0, write_word[w]})
        );

        assign write_enable[w] = sweeping | busy_write[w] | drain[w];
        assign write_word[w] = busy_write[w] ? busy_word : '0;

        always_comb begin
            if (sweeping) begin
                write_address[w] = sweep_set;
            end else if (busy_write[w]) begin
                write_address[w] = busy_set;
            end else begin
                write_address[w] = drain_set[w];
            end
        end

        hsc_clock_gate u_last_gate (
            .clk         (clk),
            .enable      (reset | write_enable[w]),
            .test_enable (scan_en),
            .gated_clk   (last_clk)
        );

        always_ff @(posedge last_clk) begin
            last_set_q <= write_address[w];
            last_word_q <= write_word[w];
        end

        assign last_set[w] = last_set_q;
        assign last_word[w] = last_word_q;

        // Load the read register, merging the write of the edge that sampled the read
        hsc_clock_gate u_read_gate (
            .clk         (clk),
            .enable      (reset | merge_valid),
            .test_enable (scan_en),
            .gated_clk   (read_clk)
        );

        always_ff @(posedge read_clk) begin
            if (last_valid[w] && last_set_q == merge_set) begin
                read_word_q <= last_word_q;
            end else begin
                read_word_q <= read_data[w][41:0];
            end
            found_index_q <= search_index[7*w +: 7];
        end

        assign read_word[w] = read_word_q;
        assign found_index[w] = found_index_q;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            last_valid <= '0;
        end else begin
            last_valid <= write_enable;
        end
    end

    // Overlay the last write and the pending frees on the read registers
    assign busy_message = busy_valid & (busy_kind != 2'd3);
    assign busy_set = busy_line[5:0];
    assign busy_tag = busy_line[39:6];

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            bypass[w] = last_valid[w] & (last_set[w] == busy_set);
            pending_free[w] = (pending_valid[w][0] & (pending_set[w][0] == busy_set))
                            | (pending_valid[w][1] & (pending_set[w][1] == busy_set));
            if (bypass[w]) begin
                way_valid[w] = last_word[w][41] & ~pending_free[w];
                way_hit[w] = last_word[w][41] & ~pending_free[w] & (last_word[w][40:7] == busy_tag);
                way_tail[w] = last_word[w][6:0];
            end else begin
                way_valid[w] = read_word[w][41] & ~pending_free[w];
                way_hit[w] = read_word[w][41] & ~pending_free[w] & (read_word[w][40:7] == busy_tag);
                way_tail[w] = read_word[w][6:0];
            end
        end
    end

    assign any_hit = |way_hit;
    assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};
    assign hit_tail = way_tail[hit_way];
    assign free_any = ~&way_valid;

    // Take free ways in turn, so that the four write ports share the takes and pending frees drain
    always_comb begin
        first_free_way = take_start;
        for (int step = 3; step >= 0; step--) begin
            if (!way_valid[take_start + 2'(step)]) begin
                first_free_way = take_start + 2'(step);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            take_start <= '0;
        end else if (take) begin
            take_start <= first_free_way + 2'd1;
        end
    end

    // Append, take a way, park, or drop a busy line's victim
    assign busy_list_nonempty = list_nonempty[busy_set];
    assign busy_list_tail = list_tail[busy_set];

    assign is_request = (busy_kind == KIND_REQUEST);
    assign is_response = (busy_kind == KIND_RESPONSE);
    assign is_victim = (busy_kind == KIND_VICTIM);

    // A request behind parked requests of its set parks too, even on a busy line, so that
    // it never passes an older request to its line that still waits on the list.
    assign blocked = ~busy_replay & busy_list_nonempty;

    assign append = busy_message & is_request & any_hit & ~blocked;
    assign take = busy_message & (is_request | is_victim) & ~any_hit & free_any & ~blocked;
    assign drop = busy_message & is_victim & any_hit;
    assign park = busy_message & ~busy_replay & (is_request | is_victim) & ~append & ~take & ~drop;
    assign stay = busy_message & busy_replay & ~append & ~take & ~drop;
    assign remove = busy_message & busy_replay & (append | take | drop);

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            busy_write[w] = (append & way_hit[w]) | (take & (first_free_way == 2'(w)));
        end
    end

    assign busy_word = {1'b1, busy_tag, busy_index};

    // Active entry of the hit line, corrected by the changes of the last edge
    always_comb begin
        if (take_record_valid && take_record_set == busy_set && take_record_way == hit_way) begin
            active_index = take_record_index;
        end else if (wake_record_valid && wake_record_set == busy_set && wake_record_way == hit_way) begin
            active_index = wake_record_index;
        end else begin
            active_index = found_index[hit_way];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            take_record_valid <= 1'b0;
            wake_record_valid <= 1'b0;
        end else begin
            take_record_valid <= take;
            wake_record_valid <= wake_valid;
        end
    end

    always_ff @(posedge clk) begin
        take_record_set <= busy_set;
        take_record_way <= first_free_way;
        take_record_index <= busy_index;
        wake_record_set <= wake_set;
        wake_record_way <= wake_way;
        wake_record_index <= wake_index;
    end

    // Drive the table and completion writes
    assign append_valid = append;
    assign append_tail = hit_tail;
    assign append_index = busy_index;

    assign link_valid = append | (park & busy_list_nonempty);
    assign link_row = append ? hit_tail : busy_list_tail;
    assign link_value = busy_index;
    assign place_valid = append | take;
    assign place_row = busy_index;
    assign place_way = append ? hit_way : first_free_way;
    assign place_active = take;
    assign drop_valid = drop;
    assign drop_row = busy_index;
    assign flag_valid = drop;
    assign flag_row = active_index;

    // Hand the message to the dispatch queue
    assign item_valid = take | (busy_message & is_response);
    assign item_index = busy_index;
    assign item_needs_result = ~is_victim;
    assign item_active_valid = is_response & any_hit;
    assign item_active_index = (is_response & any_hit) ? active_index : '0;
    assign message_release = busy_valid & ~item_valid;
    assign victim_done = busy_message & is_victim & ~busy_replay;

    always_comb begin
        if (is_response) begin
            item_kind = DISPATCH_RESPONSE;
        end else if (is_victim) begin
            item_kind = DISPATCH_VICTIM;
        end else begin
            item_kind = DISPATCH_NEW;
        end
    end

    // Insert, drain and drop pending frees
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            drain_slot[w] = pending_valid[w][1] & (~pending_valid[w][0] | (pending_age[w][1] > pending_age[w][0]));
            drain[w] = ~sweeping & ~busy_write[w] & (|pending_valid[w]);
            drain_set[w] = pending_set[w][drain_slot[w]];
            pending_count[2*w +: 2] = {1'b0, pending_valid[w][0]} + {1'b0, pending_valid[w][1]};
        end
    end

    always_ff @(posedge clk) begin
        for (int w = 0; w < 4; w++) begin
            for (int k = 0; k < 2; k++) begin
                if (reset) begin
                    pending_valid[w][k] <= 1'b0;
                end else if (free_valid && free_way == 2'(w) && pending_valid[w][0] == (k == 1)) begin
                    pending_valid[w][k] <= 1'b1;
                    pending_set[w][k] <= free_set;
                    pending_age[w][k] <= '0;
                end else if ((drain[w] && drain_slot[w] == (k == 1))
                             || (busy_write[w] && pending_set[w][k] == busy_set)) begin
                    // A busy-stage write of the same set saw the free and supersedes it
                    pending_valid[w][k] <= 1'b0;
                end else if (pending_valid[w][k] && pending_age[w][k] != 3'd7) begin
                    pending_age[w][k] <= pending_age[w][k] + 1'b1;
                end
            end
        end
    end

    // Leave one issue cycle empty for a write that has waited four cycles
    always_comb begin
        drain_bubble = 1'b0;
        for (int w = 0; w < 4; w++) begin
            for (int k = 0; k < 2; k++) begin
                drain_bubble = drain_bubble | (pending_valid[w][k] & (pending_age[w][k] == 3'd4));
            end
        end
    end

    // Update the parking lists
    always_ff @(posedge clk) begin
        for (int s = 0; s < 64; s++) begin
            if (park && busy_set == 6'(s)) begin
                if (!list_nonempty[s]) begin
                    list_head[s] <= busy_index;
                end
                list_tail[s] <= busy_index;
            end
            if (remove && busy_set == 6'(s)) begin
                list_head[s] <= replay_next;
            end
            if (reset) begin
                list_nonempty[s] <= 1'b0;
                list_wake[s] <= 1'b0;
            end else begin
                if (park && busy_set == 6'(s)) begin
                    list_nonempty[s] <= 1'b1;
                end else if (remove && busy_set == 6'(s) && busy_list_tail == busy_index) begin
                    list_nonempty[s] <= 1'b0;
                end
                // A free of the same edge wins over a failed replay
                if (free_valid && free_set == 6'(s)) begin
                    list_wake[s] <= 1'b1;
                end else if ((stay || (park && !list_nonempty[s])) && busy_set == 6'(s)) begin
                    list_wake[s] <= 1'b0;
                end
            end
        end
    end

    // Replay the oldest parked request of a set that lost a busy line
    hsc_first_one #(
        .INDEX_BITS (6)
    ) u_pick (
        .vector (list_nonempty & list_wake),
        .found  (pick_found),
        .index  (pick_set)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            replay_state <= REPLAY_IDLE;
        end else begin
            case (replay_state)
                REPLAY_IDLE: begin
                    if (pick_found) begin
                        replay_state <= REPLAY_READ;
                    end
                end
                REPLAY_READ: begin
                    if (replay_read_grant) begin
                        replay_state <= REPLAY_DATA;
                    end
                end
                REPLAY_DATA: begin
                    replay_state <= REPLAY_READY;
                end
                REPLAY_READY: begin
                    if (replay_taken) begin
                        replay_state <= REPLAY_FLIGHT;
                    end
                end
                default: begin
                    if (busy_valid && busy_replay) begin
                        replay_state <= REPLAY_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (replay_state == REPLAY_IDLE) begin
            replay_entry <= list_head[pick_set];
        end
        if (replay_state == REPLAY_DATA) begin
            replay_address <= replay_read_line;
        end
    end

    assign replay_read_request = (replay_state == REPLAY_READ);
    assign replay_read_index = replay_entry;
    assign replay_valid = (replay_state == REPLAY_READY);
    assign replay_index = replay_entry;
    assign replay_line = replay_address;

endmodule
