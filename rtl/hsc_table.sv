// Pending-transaction table
module hsc_table #(
    parameter int ENTRIES = 128
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // allocation at issue
    output logic         alloc_valid,
    output logic [6:0]   alloc_index,
    output logic [7:0]   free_count,
    input  logic         alloc_write,
    input  logic [15:0]  alloc_header,
    input  logic [5:0]   alloc_set,
    input  logic         alloc_victim,

    // busy stage
    input  logic         link_valid,
    input  logic [6:0]   link_row,
    input  logic [6:0]   link_value,
    input  logic         place_valid,
    input  logic [6:0]   place_row,
    input  logic [1:0]   place_way,
    input  logic         place_active,
    input  logic         drop_valid,
    input  logic [6:0]   drop_row,
    input  logic         flag_valid,
    input  logic [6:0]   flag_row,

    // completion busy stage
    input  logic         release_valid,
    input  logic [6:0]   release_row,
    input  logic         wake_valid,
    input  logic [6:0]   wake_row,

    // response leaving the dispatch stage
    input  logic         response_free_valid,
    input  logic [6:0]   response_free_row,

    // completion read
    input  logic [6:0]   completion_row,
    output logic [6:0]   completion_next,
    output logic         completion_next_valid,
    output logic [1:0]   completion_way,
    output logic         completion_flag,

    // header read at the dispatch stage
    input  logic [6:0]   header_row,
    output logic [15:0]  header,

    // replay read
    input  logic [6:0]   replay_row,
    output logic [6:0]   replay_next,
    output logic         replay_victim,

    // active entries of one set, for each way
    input  logic [5:0]   search_set,
    output logic [27:0]  search_index
);

    logic [15:0]  header_array     [128];
    logic [5:0]   set_array        [128];
    logic [1:0]   way_array        [128];
    logic [6:0]   next_array       [128];
    logic [127:0] next_valid_array;
    logic [127:0] active_array;
    logic [127:0] victim_array;
    logic [127:0] flag_array;
    logic [127:0] free_array;

    // Table rows
    for (genvar r = 0; r < 128; r++) begin : g_row
        if (r < ENTRIES) begin : g_used
            logic        allocate_here;
            logic        link_here;
            logic        place_here;
            logic        wake_here;
            logic        release_here;
            logic        drop_here;
            logic        flag_here;
            logic        respond_here;
            logic        row_clk;
            logic [15:0] header_q;
            logic [5:0]  set_q;
            logic [1:0]  way_q;
            logic [6:0]  next_q;
            logic        next_valid_q;
            logic        active_q;
            logic        victim_q;
            logic        flag_q;
            logic        free_q;

            assign allocate_here = alloc_write & (alloc_index == 7'(r));
            assign link_here = link_valid & (link_row == 7'(r));
            assign place_here = place_valid & (place_row == 7'(r));
            assign wake_here = wake_valid & (wake_row == 7'(r));
            assign release_here = release_valid & (release_row == 7'(r));
            assign drop_here = drop_valid & (drop_row == 7'(r));
            assign flag_here = flag_valid & (flag_row == 7'(r));
            assign respond_here = response_free_valid & (response_free_row == 7'(r));

            hsc_clock_gate u_gate (
                .clk         (clk),
                .enable      (reset | allocate_here | link_here | place_here | wake_here | release_here
                              | drop_here | flag_here | respond_here),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            // Message fields
            always_ff @(posedge row_clk) begin
                if (allocate_here) begin
                    header_q <= alloc_header;
                    set_q <= alloc_set;
                    victim_q <= alloc_victim;
                end
                if (link_here) begin
                    next_q <= link_value;
                end
                if (place_here) begin
                    way_q <= place_way;
                end
            end

            // Entry state
            always_ff @(posedge row_clk) begin
                if (reset) begin
                    free_q <= 1'b1;
                    next_valid_q <= 1'b0;
                    active_q <= 1'b0;
                    flag_q <= 1'b0;
                end else begin
                    if (allocate_here) begin
                        free_q <= 1'b0;
                    end else if (release_here | drop_here | respond_here) begin
                        free_q <= 1'b1;
                    end
                    if (link_here) begin
                        next_valid_q <= 1'b1;
                    end else if (allocate_here | place_here) begin
                        next_valid_q <= 1'b0;
                    end
                    // A message woken in the cycle of its own append becomes active at once
                    if (wake_here) begin
                        active_q <= 1'b1;
                    end else if (place_here) begin
                        active_q <= place_active;
                    end else if (allocate_here | release_here) begin
                        active_q <= 1'b0;
                    end
                    if (flag_here) begin
                        flag_q <= 1'b1;
                    end else if (allocate_here) begin
                        flag_q <= 1'b0;
                    end
                end
            end

            assign header_array[r] = header_q;
            assign set_array[r] = set_q;
            assign way_array[r] = way_q;
            assign next_array[r] = next_q;
            assign next_valid_array[r] = next_valid_q;
            assign active_array[r] = active_q;
            assign victim_array[r] = victim_q;
            assign flag_array[r] = flag_q;
            assign free_array[r] = free_q;
        end else begin : g_absent
            assign header_array[r] = '0;
            assign set_array[r] = '0;
            assign way_array[r] = '0;
            assign next_array[r] = '0;
            assign next_valid_array[r] = 1'b0;
            assign active_array[r] = 1'b0;
            assign victim_array[r] = 1'b0;
            assign flag_array[r] = 1'b0;
            assign free_array[r] = 1'b0;
        end
    end

    // Find the next free entry, excluding the one taken this cycle
    logic         first_found;
    logic [6:0]   first_index;
    logic         second_found;
    logic [6:0]   second_index;

    hsc_first_one #(
        .INDEX_BITS (7)
    ) u_first_free (
        .vector (free_array),
        .found  (first_found),
        .index  (first_index)
    );

    hsc_first_one #(
        .INDEX_BITS (7)
    ) u_second_free (
        .vector (free_array & ~(128'd1 << alloc_index)),
        .found  (second_found),
        .index  (second_index)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            alloc_valid <= 1'b1;
            alloc_index <= '0;
            free_count <= 8'(ENTRIES);
        end else begin
            alloc_valid <= alloc_write ? second_found : first_found;
            alloc_index <= alloc_write ? second_index : first_index;
            free_count <= free_count - 8'(alloc_write) + 8'(release_valid) + 8'(drop_valid)
                        + 8'(response_free_valid);
        end
    end

    // Read ports
    assign completion_next = next_array[completion_row];
    assign completion_next_valid = next_valid_array[completion_row];
    assign completion_way = way_array[completion_row];
    assign completion_flag = flag_array[completion_row];
    assign header = header_array[header_row];
    assign replay_next = next_array[replay_row];
    assign replay_victim = victim_array[replay_row];

    // Search the active entries of one set
    logic [127:0] set_match;
    logic [3:0]   way_match [128];

    always_comb begin
        search_index = '0;
        for (int r = 0; r < 128; r++) begin
            set_match[r] = active_array[r] & (set_array[r] == search_set);
            for (int w = 0; w < 4; w++) begin
                way_match[r][w] = set_match[r] & (way_array[r] == 2'(w));
                search_index[7*w +: 7] = search_index[7*w +: 7] | ({7{way_match[r][w]}} & 7'(r));
            end
        end
    end

endmodule
