// Handler state cache, top level
module hsc #(
    parameter int ENTRIES = 128
) (
    input  logic         clk,
    input  logic         rst_n,

    // request ingress
    input  logic         req_valid,
    input  logic [143:0] req_data,
    output logic         req_credit,

    // response ingress
    input  logic         rsp_valid,
    input  logic [143:0] rsp_data,
    output logic         rsp_credit,

    // dispatch to the handler engines
    output logic         dsp_valid,
    output logic [223:0] dsp_data,
    input  logic         dsp_ready,

    // completions from the handler engines
    input  logic         cpl_valid,
    input  logic [79:0]  cpl_data,
    output logic         cpl_credit,

    // scan
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Chains are stitched in the netlist
    assign scan_out = '0;

    // Reset and start-up
    logic reset;
    logic sweep_done;
    logic init_done;
    logic ready;

    hsc_reset_sync u_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .reset (reset)
    );

    assign ready = sweep_done & init_done;

    // Queue heads
    logic         request_valid;
    logic [143:0] request;
    logic         request_pop;
    logic         response_valid;
    logic [143:0] response;
    logic         response_pop;

    // Issue stage
    logic         victim_valid;
    logic [39:0]  victim_line;
    logic [27:0]  victim_entry;
    logic         victim_cancelled;
    logic         victim_taken;
    logic         victim_done;
    logic         replay_valid;
    logic [6:0]   replay_index;
    logic [39:0]  replay_line;
    logic         replay_victim;
    logic         replay_taken;
    logic [6:0]   replay_next;
    logic         alloc_valid;
    logic [6:0]   alloc_index;
    logic [7:0]   free_count;
    logic [3:0]   bank_reserved;
    logic         issue_claim;
    logic         issue_claim_ok;
    logic         lookup_valid;
    logic [39:0]  lookup_line;
    logic         read_valid;
    logic [5:0]   read_set;
    logic         alloc_write;
    logic [15:0]  alloc_header;
    logic         alloc_victim;
    logic         payload_write;
    logic [6:0]   payload_index;
    logic [127:0] payload_data;

    // Read and busy stages
    logic         read_stage_valid;
    logic [5:0]   read_stage_set;
    logic         busy_valid;
    logic [1:0]   busy_kind;
    logic [6:0]   busy_index;
    logic [39:0]  busy_line;
    logic         busy_replay;
    logic         append_valid;
    logic [6:0]   append_tail;
    logic [6:0]   append_index;
    logic         link_valid;
    logic [6:0]   link_row;
    logic [6:0]   link_value;
    logic         place_valid;
    logic [1:0]   place_way;
    logic         drop_valid;
    logic         flag_valid;
    logic [6:0]   flag_row;
    logic         item_valid;
    logic [1:0]   item_kind;
    logic [6:0]   item_index;
    logic         item_active_valid;
    logic [6:0]   item_active_index;
    logic         item_needs_result;
    logic         message_release;
    logic         replay_read_request;
    logic [6:0]   replay_read_index;
    logic         replay_read_grant;
    logic [39:0]  replay_read_line;

    // Completion path
    logic         completion_claim;
    logic         completion_claim_ok;
    logic [6:0]   completion_row;
    logic [6:0]   completion_next;
    logic         completion_next_valid;
    logic [1:0]   completion_way;
    logic         completion_flag;
    logic         update_valid;
    logic         update_release;
    logic [39:0]  update_line;
    logic [21:0]  update_entry;
    logic [3:0]   update_ready;
    logic         release_valid;
    logic [6:0]   release_row;
    logic         wake_valid;
    logic [6:0]   wake_index;
    logic [27:0]  wake_result;
    logic         free_valid;
    logic [5:0]   target_set;
    logic [1:0]   target_way;
    logic         completion_borrow;
    logic         borrow_pending;

    // Directory and dispatch
    logic         result_valid;
    logic [27:0]  result;
    logic         inject_write;
    logic [1:0]   inject_value;
    logic         error_clear;
    logic [7:0]   error_count;
    logic [6:0]   header_row;
    logic [15:0]  header;
    logic         response_free_valid;
    logic [6:0]   response_free_row;

    hsc_ingress u_ingress (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .ready          (ready),
        .req_valid      (req_valid),
        .req_data       (req_data),
        .req_credit     (req_credit),
        .rsp_valid      (rsp_valid),
        .rsp_data       (rsp_data),
        .rsp_credit     (rsp_credit),
        .request_valid  (request_valid),
        .request        (request),
        .request_pop    (request_pop),
        .response_valid (response_valid),
        .response       (response),
        .response_pop   (response_pop)
    );

    hsc_issue u_issue (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .ready            (ready),
        .request_valid    (request_valid),
        .request          (request),
        .request_pop      (request_pop),
        .response_valid   (response_valid),
        .response         (response),
        .response_pop     (response_pop),
        .victim_valid     (victim_valid),
        .victim_line      (victim_line),
        .victim_entry     (victim_entry),
        .victim_taken     (victim_taken),
        .replay_valid     (replay_valid),
        .replay_index     (replay_index),
        .replay_line      (replay_line),
        .replay_victim    (replay_victim),
        .replay_taken     (replay_taken),
        .alloc_valid      (alloc_valid),
        .alloc_index      (alloc_index),
        .free_count       (free_count),
        .bank_reserved    (bank_reserved),
        .claim_ok         (issue_claim_ok),
        .claim            (issue_claim),
        .lookup_valid     (lookup_valid),
        .lookup_line      (lookup_line),
        .read_valid       (read_valid),
        .read_set         (read_set),
        .alloc_write      (alloc_write),
        .alloc_header     (alloc_header),
        .alloc_victim     (alloc_victim),
        .payload_write    (payload_write),
        .payload_index    (payload_index),
        .payload_data     (payload_data),
        .read_stage_valid (read_stage_valid),
        .read_stage_set   (read_stage_set),
        .busy_valid       (busy_valid),
        .busy_kind        (busy_kind),
        .busy_index       (busy_index),
        .busy_line        (busy_line),
        .busy_replay      (busy_replay),
        .inject_write     (inject_write),
        .inject_value     (inject_value),
        .error_clear      (error_clear)
    );

    hsc_table #(
        .ENTRIES (ENTRIES)
    ) u_table (
        .clk                   (clk),
        .reset                 (reset),
        .scan_en               (scan_en),
        .alloc_valid           (alloc_valid),
        .alloc_index           (alloc_index),
        .free_count            (free_count),
        .alloc_write           (alloc_write),
        .alloc_header          (alloc_header),
        .alloc_victim          (alloc_victim),
        .link_valid            (link_valid),
        .link_row              (link_row),
        .link_value            (link_value),
        .busy_row              (busy_index),
        .place_valid           (place_valid),
        .place_way             (place_way),
        .drop_valid            (drop_valid),
        .flag_valid            (flag_valid),
        .flag_row              (flag_row),
        .release_valid         (release_valid),
        .release_row           (release_row),
        .response_free_valid   (response_free_valid),
        .response_free_row     (response_free_row),
        .completion_row        (completion_row),
        .completion_next       (completion_next),
        .completion_next_valid (completion_next_valid),
        .completion_way        (completion_way),
        .completion_flag       (completion_flag),
        .header_row            (header_row),
        .header                (header),
        .replay_row            (replay_index),
        .replay_next           (replay_next),
        .replay_victim         (replay_victim)
    );

    hsc_state_cache u_state_cache (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .sweep_done          (sweep_done),
        .read_valid          (read_valid),
        .read_set            (read_set),
        .merge_valid         (read_stage_valid),
        .merge_set           (read_stage_set),
        .busy_valid          (busy_valid),
        .busy_kind           (busy_kind),
        .busy_index          (busy_index),
        .busy_line           (busy_line),
        .busy_replay         (busy_replay),
        .append_valid        (append_valid),
        .append_tail         (append_tail),
        .append_index        (append_index),
        .completion_valid    (release_valid),
        .free_valid          (free_valid),
        .wake_valid          (wake_valid),
        .target_set          (target_set),
        .target_way          (target_way),
        .wake_index          (wake_index),
        .link_valid          (link_valid),
        .link_row            (link_row),
        .link_value          (link_value),
        .place_valid         (place_valid),
        .place_way           (place_way),
        .drop_valid          (drop_valid),
        .flag_valid          (flag_valid),
        .flag_row            (flag_row),
        .item_valid          (item_valid),
        .item_kind           (item_kind),
        .item_index          (item_index),
        .item_active_valid   (item_active_valid),
        .item_active_index   (item_active_index),
        .item_needs_result   (item_needs_result),
        .message_release     (message_release),
        .victim_cancelled    (victim_cancelled),
        .victim_done         (victim_done),
        .replay_read_request (replay_read_request),
        .replay_read_index   (replay_read_index),
        .replay_read_grant   (replay_read_grant),
        .replay_read_line    (replay_read_line),
        .replay_valid        (replay_valid),
        .replay_index        (replay_index),
        .replay_line         (replay_line),
        .replay_taken        (replay_taken),
        .replay_next         (replay_next)
    );

    hsc_completion u_completion (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .ready              (ready),
        .cpl_valid          (cpl_valid),
        .cpl_data           (cpl_data),
        .cpl_credit         (cpl_credit),
        .claim_ok           (completion_claim_ok),
        .claim              (completion_claim),
        .table_row          (completion_row),
        .table_next         (completion_next),
        .table_next_valid   (completion_next_valid),
        .table_way          (completion_way),
        .table_flag         (completion_flag),
        .link_valid         (link_valid),
        .link_row           (link_row),
        .link_value         (link_value),
        .update_valid       (update_valid),
        .update_release     (update_release),
        .update_line        (update_line),
        .update_entry       (update_entry),
        .update_ready       (update_ready),
        .append_valid       (append_valid),
        .append_tail        (append_tail),
        .append_index       (append_index),
        .release_valid      (release_valid),
        .release_row        (release_row),
        .wake_valid         (wake_valid),
        .wake_index         (wake_index),
        .wake_result        (wake_result),
        .free_valid         (free_valid),
        .target_set         (target_set),
        .target_way         (target_way),
        .completion_borrow  (completion_borrow),
        .borrow_pending     (borrow_pending)
    );

    hsc_directory u_directory (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .init_done        (init_done),
        .lookup_valid     (lookup_valid),
        .lookup_line      (lookup_line),
        .bank_reserved    (bank_reserved),
        .result_valid     (result_valid),
        .result           (result),
        .update_valid     (update_valid),
        .update_release   (update_release),
        .update_line      (update_line),
        .update_entry     (update_entry),
        .update_ready     (update_ready),
        .victim_valid     (victim_valid),
        .victim_line      (victim_line),
        .victim_entry     (victim_entry),
        .victim_cancelled (victim_cancelled),
        .victim_taken     (victim_taken),
        .victim_done      (victim_done),
        .inject_write     (inject_write),
        .inject_value     (inject_value),
        .error_clear      (error_clear),
        .error_count      (error_count)
    );

    hsc_dispatch u_dispatch (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .issue_claim         (issue_claim),
        .completion_claim    (completion_claim),
        .message_release     (message_release),
        .completion_borrow   (completion_borrow),
        .borrow_pending      (borrow_pending),
        .issue_claim_ok      (issue_claim_ok),
        .completion_claim_ok (completion_claim_ok),
        .item_valid          (item_valid),
        .item_kind           (item_kind),
        .item_index          (item_index),
        .item_active_valid   (item_active_valid),
        .item_active_index   (item_active_index),
        .item_needs_result   (item_needs_result),
        .wake_valid          (wake_valid),
        .wake_index          (wake_index),
        .wake_result         (wake_result),
        .result_valid        (result_valid),
        .result              (result),
        .error_count         (error_count),
        .header_row          (header_row),
        .header              (header),
        .response_free_valid (response_free_valid),
        .response_free_row   (response_free_row),
        .payload_write       (payload_write),
        .payload_index       (payload_index),
        .payload_data        (payload_data),
        .replay_read_request (replay_read_request),
        .replay_read_index   (replay_read_index),
        .replay_read_grant   (replay_read_grant),
        .replay_read_line    (replay_read_line),
        .dsp_valid           (dsp_valid),
        .dsp_data            (dsp_data),
        .dsp_ready           (dsp_ready)
    );

endmodule
