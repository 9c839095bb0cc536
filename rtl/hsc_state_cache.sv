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
    input  logic         completion_valid,
    input  logic         free_valid,
    input  logic         wake_valid,
    input  logic [5:0]   target_set,
    input  logic [1:0]   target_way,
    input  logic [6:0]   wake_index,

    // table writes
    output logic         link_valid,
    output logic [6:0]   link_row,
    output logic [6:0]   link_value,
    output logic         place_valid,
    output logic [1:0]   place_way,
    output logic         drop_valid,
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
    input  logic         victim_cancelled,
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

    // Way word: valid [50], tag [47:14], head [13:7], tail [6:0]. Completions write only flops,
    // so that the macro's port stays with the busy stage: the valid bit is a flop, and the head
    // comes from the macro as the take wrote it until a wake sets the way's woken flop.
    localparam int WORD_BITS = 51;
    localparam int VALID_BIT = 50;
    localparam int TAG_LOW = 14;
    localparam int HEAD_LOW = 7;
    localparam int TAIL_LOW = 0;

    // Field groups of a masked write
    localparam int FIELD_TAIL = 0;
    localparam int FIELD_HEAD = 1;
    localparam int FIELD_TAG = 2;
    localparam int FIELD_VALID = 3;
    localparam logic [3:0] FIELDS_ALL = 4'b1111;
    localparam logic [3:0] FIELDS_TAIL = 4'b0001;
    localparam logic [3:0] FIELDS_MACRO = 4'b0111;

    // Expand field groups to bits
    function automatic logic [WORD_BITS-1:0] field_mask(input logic [3:0] fields);
        field_mask = {fields[FIELD_VALID], 2'b00, {34{fields[FIELD_TAG]}},
                      {7{fields[FIELD_HEAD]}}, {7{fields[FIELD_TAIL]}}};
    endfunction

    // Apply a masked write to a word
    function automatic logic [WORD_BITS-1:0] apply_write(input logic [WORD_BITS-1:0] word,
                                                         input logic [WORD_BITS-1:0] data,
                                                         input logic [3:0]           fields);
        logic [WORD_BITS-1:0] mask;
        mask = field_mask(fields);
        apply_write = (word & ~mask) | (data & mask);
    endfunction

    logic                 sweeping;
    logic [5:0]           sweep_set;
    logic [63:0]          read_data     [4];
    logic [3:0]           write_enable;
    logic [5:0]           write_address [4];
    logic [WORD_BITS-1:0] write_word    [4];
    logic [3:0]           write_fields  [4];
    logic [3:0]           last_valid;
    logic [5:0]           last_set      [4];
    logic [WORD_BITS-1:0] last_word     [4];
    logic [3:0]           last_fields   [4];
    logic [WORD_BITS-1:0] read_word     [4];

    // Valid bits and woken heads of every way and set
    logic [63:0]          line_valid    [4];
    logic [63:0]          line_woken    [4];
    logic [6:0]           line_head     [4][64];
    logic [WORD_BITS-1:0] stored_word   [4];
    logic                 done_valid;
    logic                 done_wake;
    logic [5:0]           done_set;
    logic [1:0]           done_way;
    logic [6:0]           done_head;

    // Busy stage
    logic                 busy_message;
    logic [5:0]           busy_set;
    logic [33:0]          busy_tag;
    logic [WORD_BITS-1:0] bypass_word   [4];
    logic [3:0]           done_match;
    logic [3:0]           way_valid;
    logic [3:0]           way_hit;
    logic [6:0]           way_head      [4];
    logic [6:0]           way_tail      [4];
    logic                 any_hit;
    logic [1:0]           hit_way;
    logic [6:0]           hit_head;
    logic [6:0]           hit_tail;
    logic                 free_any;
    logic [1:0]           first_free_way;
    logic [3:0]           busy_write;
    logic [WORD_BITS-1:0] busy_word;
    logic [3:0]           busy_fields;
    logic                 is_request;
    logic                 is_response;
    logic                 is_victim;
    logic                 cancelled;
    logic                 blocked;
    logic                 halt;
    logic                 park_front;
    logic                 append;
    logic                 take;
    logic                 drop;
    logic                 park;
    logic                 remove;

    // Parking lists, one for each set
    logic [6:0]           list_head     [64];
    logic [6:0]           list_tail     [64];
    logic [63:0]          list_nonempty;
    logic [63:0]          list_armed;
    logic                 busy_list_nonempty;
    logic [6:0]           head_read;
    logic                 victim_stage;
    logic [5:0]           head_read_set;
    logic [6:0]           busy_list_tail;
    logic [6:0]           head_value;

    // Replay
    logic [2:0]           replay_state;
    logic [6:0]           replay_entry;
    logic [39:0]          replay_address;
    logic                 pick;
    logic [5:0]           replay_set;
    logic                 replay_aborted;
    logic                 abort;
    logic                 pick_found;
    logic [5:0]           pick_set;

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
        logic                 last_clk;
        logic                 read_clk;
        logic [5:0]           last_set_q;
        logic [WORD_BITS-1:0] last_word_q;
        logic [3:0]           last_fields_q;
        logic [WORD_BITS-1:0] read_word_q;
        logic [3:0]           merge_fields;

        hsc_way_ram u_ram (
            .clk           (clk),
            .scan_en       (scan_en),
            .read_enable   (read_valid),
            .read_address  (read_set),
            .read_data     (read_data[w]),
            .write_enable  (write_enable[w]),
            .write_address (write_address[w]),
            .write_data    ({13'd0, write_word[w]}),
            .write_mask    ({13'd0, field_mask(write_fields[w] & FIELDS_MACRO)})
        );

        // Sweep first, then the busy stage
        assign write_enable[w] = sweeping | busy_write[w];

        always_comb begin
            if (sweeping) begin
                write_address[w] = sweep_set;
                write_word[w] = '0;
                write_fields[w] = FIELDS_ALL;
            end else begin
                write_address[w] = busy_set;
                write_word[w] = busy_word;
                write_fields[w] = busy_fields;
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
            last_fields_q <= write_fields[w];
        end

        assign last_set[w] = last_set_q;
        assign last_word[w] = last_word_q;
        assign last_fields[w] = last_fields_q;

        // Load the read register, merging the write of the edge that sampled the read
        hsc_clock_gate u_read_gate (
            .clk         (clk),
            .enable      (reset | merge_valid),
            .test_enable (scan_en),
            .gated_clk   (read_clk)
        );

        assign merge_fields = (last_valid[w] && last_set_q == merge_set) ? last_fields_q : 4'd0;

        always_comb begin
            stored_word[w] = read_data[w][WORD_BITS-1:0];
            stored_word[w][VALID_BIT] = line_valid[w][merge_set];
            if (line_woken[w][merge_set]) begin
                stored_word[w][HEAD_LOW +: 7] = line_head[w][merge_set];
            end
        end

        always_ff @(posedge read_clk) begin
            read_word_q <= apply_write(stored_word[w], last_word_q, merge_fields);
        end

        assign read_word[w] = read_word_q;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            last_valid <= '0;
        end else begin
            last_valid <= write_enable;
        end
    end

    // Overlay the last busy-stage write and the last completion on the read registers
    assign busy_message = busy_valid & (busy_kind != 2'd3);
    assign busy_set = busy_line[5:0];
    assign busy_tag = busy_line[39:6];

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            if (last_valid[w] && last_set[w] == busy_set) begin
                bypass_word[w] = apply_write(read_word[w], last_word[w], last_fields[w]);
            end else begin
                bypass_word[w] = read_word[w];
            end
            done_match[w] = done_valid & (done_way == 2'(w)) & (done_set == busy_set);
            way_valid[w] = bypass_word[w][VALID_BIT] & ~(done_match[w] & ~done_wake);
            way_hit[w] = way_valid[w] & (bypass_word[w][TAG_LOW +: 34] == busy_tag);
            way_tail[w] = bypass_word[w][TAIL_LOW +: 7];
            way_head[w] = (done_match[w] & done_wake) ? done_head : bypass_word[w][HEAD_LOW +: 7];
        end
    end

    assign any_hit = |way_hit;
    assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};
    assign hit_head = way_head[hit_way];
    assign hit_tail = way_tail[hit_way];
    assign free_any = ~&way_valid;

    // Take the lowest free way
    always_comb begin
        first_free_way = 2'd3;
        for (int w = 2; w >= 0; w--) begin
            if (!way_valid[w]) begin
                first_free_way = 2'(w);
            end
        end
    end

    // Append, take a way, park, or drop a victim
    assign busy_list_nonempty = list_nonempty[busy_set];

    // A victim in the busy stage borrows the read of the list heads from the replay pick
    assign victim_stage = busy_message & (busy_kind == KIND_VICTIM);
    assign head_read_set = victim_stage ? busy_set : pick_set;
    assign head_read = list_head[head_read_set];
    assign busy_list_tail = list_tail[busy_set];

    assign is_request = (busy_kind == KIND_REQUEST);
    assign is_response = (busy_kind == KIND_RESPONSE);
    assign is_victim = (busy_kind == KIND_VICTIM);

    // The directory record of a replayed victim retired when it parked
    assign cancelled = victim_cancelled & ~busy_replay;

    // A request behind parked requests of its set parks too, even on a busy line, so that
    // it never passes an older request to its line that still waits on the list. A victim
    // passes them: it takes a free way at once, or parks at the head of the list, so that
    // requests to its line, older ones included, chain behind it.
    assign blocked = ~busy_replay & busy_list_nonempty & ~is_victim;

    // A replay whose list a victim entered at the head after the pick does nothing
    assign halt = busy_replay & replay_aborted;

    assign append = busy_message & ~halt & is_request & any_hit & ~blocked;
    assign take = busy_message & ~halt & (is_request | (is_victim & ~cancelled)) & ~any_hit & free_any & ~blocked;
    assign drop = busy_message & ~halt & is_victim & (any_hit | cancelled);
    assign park = busy_message & ~busy_replay & (is_request | is_victim) & ~append & ~take & ~drop;
    assign park_front = park & is_victim;
    assign remove = busy_message & busy_replay & (append | take | drop);

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            busy_write[w] = (append & way_hit[w]) | (take & (first_free_way == 2'(w)));
        end
    end

    always_comb begin
        busy_word = '0;
        busy_word[VALID_BIT] = 1'b1;
        busy_word[TAG_LOW +: 34] = busy_tag;
        busy_word[HEAD_LOW +: 7] = busy_index;
        busy_word[TAIL_LOW +: 7] = busy_index;
    end

    assign busy_fields = take ? FIELDS_ALL : FIELDS_TAIL;

    // Drive the table and completion writes
    assign append_valid = append;
    assign append_tail = hit_tail;
    assign append_index = busy_index;

    always_comb begin
        link_valid = append | (park & busy_list_nonempty);
        if (append) begin
            link_row = hit_tail;
            link_value = busy_index;
        end else if (park_front) begin
            link_row = busy_index;
            link_value = head_read;
        end else begin
            link_row = busy_list_tail;
            link_value = busy_index;
        end
    end
    assign place_valid = append | take;
    assign place_way = append ? hit_way : first_free_way;
    assign drop_valid = drop;

    // A cancelled record means a newer update of the line is already on its way, so nothing is flagged
    assign flag_valid = drop & any_hit & ~cancelled;
    assign flag_row = hit_head;

    // Hand the message to the dispatch queue
    assign item_valid = take | (busy_message & is_response);
    assign item_index = busy_index;
    assign item_needs_result = ~is_victim;
    assign item_active_valid = is_response & any_hit;
    assign item_active_index = (is_response & any_hit) ? hit_head : '0;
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

    // Set and clear the valid and woken flops, and keep the head of each wake
    for (genvar w = 0; w < 4; w++) begin : g_line
        for (genvar s = 0; s < 64; s++) begin : g_set
            logic       take_here;
            logic       done_here;
            logic       head_clk;
            logic [6:0] head_q;

            assign take_here = take & (first_free_way == 2'(w)) & (busy_set == 6'(s));
            assign done_here = (target_way == 2'(w)) & (target_set == 6'(s));

            always_ff @(posedge clk) begin
                if (reset) begin
                    line_valid[w][s] <= 1'b0;
                    line_woken[w][s] <= 1'b0;
                end else if (take_here) begin
                    line_valid[w][s] <= 1'b1;
                    line_woken[w][s] <= 1'b0;
                end else if (done_here) begin
                    if (free_valid) begin
                        line_valid[w][s] <= 1'b0;
                    end
                    if (wake_valid) begin
                        line_woken[w][s] <= 1'b1;
                    end
                end
            end

            // Clock the head on every completion to the line, woken or not. The
            // wake itself waits on this cycle's append, which leaves the gate's
            // enable too late (run f5), and a head is read only once woken.
            hsc_clock_gate u_head_gate (
                .clk         (clk),
                .enable      (reset | (completion_valid & done_here)),
                .test_enable (scan_en),
                .gated_clk   (head_clk)
            );

            always_ff @(posedge head_clk) begin
                head_q <= wake_index;
            end

            assign line_head[w][s] = head_q;
        end
    end

    // Keep the last completion for the busy bypass
    always_ff @(posedge clk) begin
        if (reset) begin
            done_valid <= 1'b0;
        end else begin
            done_valid <= wake_valid | free_valid;
        end
    end

    always_ff @(posedge clk) begin
        done_wake <= wake_valid;
        done_set <= target_set;
        done_way <= target_way;
        done_head <= wake_index;
    end

    // A take only finds a free way and a completion only writes a busy one
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(take && (wake_valid || free_valid) && target_way == first_free_way && target_set == busy_set));
        end
    end

    // Update the parking lists
    assign head_value = remove ? replay_next : busy_index;

    for (genvar s = 0; s < 64; s++) begin : g_list
        logic       here;
        logic       head_write;
        logic       tail_write;
        logic       head_clk;
        logic       tail_clk;
        logic [6:0] head_q;
        logic [6:0] tail_q;
        logic       completion_arm;
        logic       abort_arm;
        logic       disarm;
        logic [2:0] arms;
        logic [3:0] arms_next;

        assign here = (busy_set == 6'(s));
        assign head_write = here & ((park & (~list_nonempty[s] | is_victim)) | remove);
        assign tail_write = here & park & (~list_nonempty[s] | ~is_victim);

        hsc_clock_gate u_head_gate (
            .clk         (clk),
            .enable      (reset | head_write),
            .test_enable (scan_en),
            .gated_clk   (head_clk)
        );

        hsc_clock_gate u_tail_gate (
            .clk         (clk),
            .enable      (reset | tail_write),
            .test_enable (scan_en),
            .gated_clk   (tail_clk)
        );

        always_ff @(posedge head_clk) begin
            head_q <= head_value;
        end

        always_ff @(posedge tail_clk) begin
            tail_q <= busy_index;
        end

        assign list_head[s] = head_q;
        assign list_tail[s] = tail_q;

        // Count one replay for every completion in the set and one for an abandoned replay, and
        // take one when a replay starts. Both can come on one edge once a victim parks beside a
        // completion. A park into an empty list drops the older counts, whose completions it has
        // already seen.
        assign completion_arm = (free_valid | wake_valid) & (target_set == 6'(s));
        assign abort_arm = abort & here;
        assign disarm = pick & (pick_set == 6'(s));
        assign arms_next = 4'(arms) + 4'(completion_arm) + 4'(abort_arm) - 4'(disarm);

        always_ff @(posedge clk) begin
            if (reset) begin
                list_nonempty[s] <= 1'b0;
                arms <= '0;
            end else begin
                if (park && here) begin
                    list_nonempty[s] <= 1'b1;
                end else if (remove && here && busy_list_tail == busy_index) begin
                    list_nonempty[s] <= 1'b0;
                end
                if (park && here && !list_nonempty[s]) begin
                    arms <= 3'(completion_arm);
                end else if (arms_next > 4'd7) begin
                    arms <= 3'd7;
                end else begin
                    arms <= 3'(arms_next);
                end
            end
        end

        assign list_armed[s] = (arms != 3'd0);
    end

    // Replay the oldest parked request of a set in which a transaction has ended
    hsc_first_one #(
        .INDEX_BITS (6)
    ) u_pick (
        .vector (list_nonempty & list_armed),
        .found  (pick_found),
        .index  (pick_set)
    );

    assign pick = (replay_state == REPLAY_IDLE) & pick_found & ~victim_stage;

    // Abort the replay of a set whose list a victim enters at the head, and arm the set again
    assign abort = park_front & (replay_state != REPLAY_IDLE) & (replay_set == busy_set);

    always_ff @(posedge clk) begin
        if (reset) begin
            replay_aborted <= 1'b0;
        end else if (abort) begin
            replay_aborted <= 1'b1;
        end else if (pick) begin
            replay_aborted <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            replay_state <= REPLAY_IDLE;
        end else begin
            case (replay_state)
                REPLAY_IDLE: begin
                    if (pick) begin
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
                    if (replay_aborted) begin
                        replay_state <= REPLAY_IDLE;
                    end else if (replay_taken) begin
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
        if (pick) begin
            replay_entry <= head_read;
            replay_set <= pick_set;
        end
        if (replay_state == REPLAY_DATA) begin
            replay_address <= replay_read_line;
        end
    end

    assign replay_read_request = (replay_state == REPLAY_READ);
    assign replay_read_index = replay_entry;
    assign replay_valid = (replay_state == REPLAY_READY) & ~replay_aborted;
    assign replay_index = replay_entry;
    assign replay_line = replay_address;

endmodule
