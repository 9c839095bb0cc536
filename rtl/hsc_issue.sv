// Issue stage
module hsc_issue (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         ready,

    // queue heads
    input  logic         request_valid,
    input  logic [143:0] request,
    output logic         request_pop,
    input  logic         response_valid,
    input  logic [143:0] response,
    output logic         response_pop,

    // directory victims
    input  logic         victim_valid,
    input  logic [39:0]  victim_line,
    input  logic [27:0]  victim_entry,
    output logic         victim_taken,

    // parked request replay
    input  logic         replay_valid,
    input  logic [6:0]   replay_index,
    input  logic [39:0]  replay_line,
    input  logic         replay_victim,
    output logic         replay_taken,

    // stalls
    input  logic         alloc_valid,
    input  logic [6:0]   alloc_index,
    input  logic [7:0]   free_count,
    input  logic [3:0]   bank_reserved,
    input  logic         claim_ok,
    output logic         claim,

    // issue cycle outputs
    output logic         lookup_valid,
    output logic [39:0]  lookup_line,
    output logic         read_valid,
    output logic [5:0]   read_set,
    output logic         alloc_write,
    output logic [15:0]  alloc_header,
    output logic         alloc_victim,
    output logic         payload_write,
    output logic [6:0]   payload_index,
    output logic [127:0] payload_data,

    // read stage
    output logic         read_stage_valid,
    output logic [5:0]   read_stage_set,

    // busy stage
    output logic         busy_valid,
    output logic [1:0]   busy_kind,
    output logic [6:0]   busy_index,
    output logic [39:0]  busy_line,
    output logic         busy_replay,

    // configuration, in the busy cycle
    output logic         inject_write,
    output logic [1:0]   inject_value,
    output logic         error_clear
);

    localparam logic [1:0] KIND_REQUEST = 2'd0;
    localparam logic [1:0] KIND_RESPONSE = 2'd1;
    localparam logic [1:0] KIND_VICTIM = 2'd2;
    localparam logic [1:0] KIND_CONFIG = 2'd3;

    logic        go;
    logic        request_config;
    logic        replay_go;
    logic        victim_go;
    logic        response_go;
    logic        request_go;
    logic        issue;
    logic [1:0]  kind;
    logic [6:0]  index;
    logic        config_inject;
    logic        config_clear;

    // Pick the source: replay, victim, response, request
    assign go = ready & claim_ok;
    assign request_config = (request[143:138] == 6'h3F);

    assign replay_go = go & replay_valid & (replay_victim | ~bank_reserved[replay_line[1:0]]);

    // Leave the last four entries to responses
    assign victim_go = go & ~replay_go & victim_valid & alloc_valid & (free_count > 8'd4);

    assign response_go = go & ~replay_go & ~victim_go & response_valid & alloc_valid
                       & ~bank_reserved[response[89:88]];
    assign request_go = go & ~replay_go & ~victim_go & ~response_go & request_valid
                      & (request_config
                         | (alloc_valid & (free_count > 8'd8) & ~bank_reserved[request[89:88]]));

    assign issue = replay_go | victim_go | response_go | request_go;
    assign request_pop = request_go;
    assign response_pop = response_go;
    assign victim_taken = victim_go;
    assign replay_taken = replay_go;
    assign claim = issue;

    always_comb begin
        if (replay_go) begin
            kind = replay_victim ? KIND_VICTIM : KIND_REQUEST;
            lookup_line = replay_line;
        end else if (victim_go) begin
            kind = KIND_VICTIM;
            lookup_line = victim_line;
        end else if (response_go) begin
            kind = KIND_RESPONSE;
            lookup_line = response[127:88];
        end else begin
            kind = request_config ? KIND_CONFIG : KIND_REQUEST;
            lookup_line = request[127:88];
        end
    end

    assign index = replay_go ? replay_index : alloc_index;

    // Look up the directory and read the four ways
    assign lookup_valid = issue & (kind != KIND_VICTIM) & (kind != KIND_CONFIG);
    assign read_valid = issue & (kind != KIND_CONFIG);
    assign read_set = lookup_line[5:0];

    // Take a table entry and store the message, or a victim's line and evicted entry
    assign alloc_write = issue & ~replay_go & (kind != KIND_CONFIG);
    assign alloc_victim = victim_go;
    assign payload_write = alloc_write;
    assign payload_index = alloc_index;

    always_comb begin
        if (victim_go) begin
            alloc_header = '0;
            payload_data = {victim_line, 60'd0, victim_entry};
        end else if (response_go) begin
            alloc_header = response[143:128];
            payload_data = response[127:0];
        end else begin
            alloc_header = request[143:128];
            payload_data = request[127:0];
        end
    end

    assign config_inject = (request[87:80] == 8'h00);
    assign config_clear = (request[87:80] == 8'h01);

    // Read and busy stage registers
    logic [1:0]  read_stage_kind;
    logic [6:0]  read_stage_index;
    logic [39:0] read_stage_line;
    logic        read_stage_replay;
    logic        read_stage_inject;
    logic        read_stage_clear;
    logic [1:0]  read_stage_value;
    logic        busy_inject;
    logic        busy_clear;
    logic [1:0]  busy_value;
    logic        read_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_stage_valid <= 1'b0;
            busy_valid <= 1'b0;
        end else begin
            read_stage_valid <= issue;
            busy_valid <= read_stage_valid;
        end
    end

    hsc_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (reset | issue),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_stage_kind <= kind;
        read_stage_index <= index;
        read_stage_line <= lookup_line;
        read_stage_replay <= replay_go;
        read_stage_inject <= config_inject;
        read_stage_clear <= config_clear;
        read_stage_value <= request[1:0];
    end

    // Load the busy stage in every cycle: the read stage changes only at issue, so this copies
    // what a gated register would hold, and the busy decision starts from the free clock, which
    // arrives well before the end of a gated branch.
    always_ff @(posedge clk) begin
        busy_kind <= read_stage_kind;
        busy_index <= read_stage_index;
        busy_line <= read_stage_line;
        busy_replay <= read_stage_replay;
        busy_inject <= read_stage_inject;
        busy_clear <= read_stage_clear;
        busy_value <= read_stage_value;
    end

    assign read_stage_set = read_stage_line[5:0];

    // Configuration writes take effect in the busy cycle
    assign inject_write = busy_valid & (busy_kind == KIND_CONFIG) & busy_inject;
    assign inject_value = busy_value;
    assign error_clear = busy_valid & (busy_kind == KIND_CONFIG) & busy_clear;

endmodule
