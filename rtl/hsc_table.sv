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
    input  logic         alloc_victim,

    // busy stage
    input  logic         link_valid,
    input  logic [6:0]   link_row,
    input  logic [6:0]   link_value,
    input  logic [6:0]   busy_row,
    input  logic         place_valid,
    input  logic [1:0]   place_way,
    input  logic         drop_valid,
    input  logic         flag_valid,
    input  logic [6:0]   flag_row,

    // completion busy stage
    input  logic         release_valid,
    input  logic [6:0]   release_row,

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
    output logic         replay_victim
);

    // One-hot row select, from two predecoded halves of the index
    function automatic logic [127:0] row_select(input logic valid, input logic [6:0] index);
        logic [7:0]  low;
        logic [15:0] high;
        low = 8'd1 << index[2:0];
        high = {15'd0, valid} << index[6:3];
        for (int r = 0; r < 128; r++) begin
            row_select[r] = low[r % 8] & high[r / 8];
        end
    endfunction

    logic [127:0] allocate_select;
    logic [127:0] link_select;
    logic [127:0] busy_select;
    logic [127:0] release_select;
    logic [127:0] flag_select;
    logic [127:0] respond_select;

    assign allocate_select = row_select(alloc_write, alloc_index);
    assign link_select = row_select(link_valid, link_row);
    assign busy_select = row_select(place_valid | drop_valid, busy_row);
    assign release_select = row_select(release_valid, release_row);
    assign flag_select = row_select(flag_valid, flag_row);
    assign respond_select = row_select(response_free_valid, response_free_row);

    logic [15:0]  header_array     [128];
    logic [1:0]   way_array        [128];
    logic [6:0]   next_array       [128];
    logic [127:0] next_valid_array;
    logic [127:0] victim_array;
    logic [127:0] flag_array;
    logic [127:0] free_array;

    // Table rows. Each field group has its own clock gate, so a row's fields load straight
    // from the shared write buses and need no hold multiplexer.
    for (genvar r = 0; r < 128; r++) begin : g_row
        if (r < ENTRIES) begin : g_used
            logic        allocate_here;
            logic        link_here;
            logic        place_here;
            logic        drop_here;
            logic        release_here;
            logic        flag_here;
            logic        respond_here;
            logic        allocate_clk;
            logic        link_clk;
            logic        place_clk;
            logic [15:0] header_q;
            logic        victim_q;
            logic [6:0]  next_q;
            logic [1:0]  way_q;
            logic        next_valid_q;
            logic        flag_q;
            logic        free_q;

            assign allocate_here = allocate_select[r];
            assign link_here = link_select[r];
            assign place_here = busy_select[r] & place_valid;
            assign drop_here = busy_select[r] & drop_valid;
            assign release_here = release_select[r];
            assign flag_here = flag_select[r];
            assign respond_here = respond_select[r];

            // Message fields
            hsc_clock_gate u_allocate_gate (
                .clk         (clk),
                .enable      (reset | allocate_here),
                .test_enable (scan_en),
                .gated_clk   (allocate_clk)
            );

            always_ff @(posedge allocate_clk) begin
                header_q <= alloc_header;
                victim_q <= alloc_victim;
            end

            hsc_clock_gate u_link_gate (
                .clk         (clk),
                .enable      (reset | link_here),
                .test_enable (scan_en),
                .gated_clk   (link_clk)
            );

            always_ff @(posedge link_clk) begin
                next_q <= link_value;
            end

            hsc_clock_gate u_place_gate (
                .clk         (clk),
                .enable      (reset | place_here),
                .test_enable (scan_en),
                .gated_clk   (place_clk)
            );

            always_ff @(posedge place_clk) begin
                way_q <= place_way;
            end

            // Entry state
            always_ff @(posedge clk) begin
                if (reset) begin
                    free_q <= 1'b1;
                    next_valid_q <= 1'b0;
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
                    if (flag_here) begin
                        flag_q <= 1'b1;
                    end else if (allocate_here) begin
                        flag_q <= 1'b0;
                    end
                end
            end

            assign header_array[r] = header_q;
            assign way_array[r] = way_q;
            assign next_array[r] = next_q;
            assign next_valid_array[r] = next_valid_q;
            assign victim_array[r] = victim_q;
            assign flag_array[r] = flag_q;
            assign free_array[r] = free_q;
        end else begin : g_absent
            assign header_array[r] = '0;
            assign way_array[r] = '0;
            assign next_array[r] = '0;
            assign next_valid_array[r] = 1'b0;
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
        .vector (free_array & ~allocate_select),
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

endmodule
