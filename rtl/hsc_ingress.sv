// Request and response ingress
module hsc_ingress (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         ready,

    input  logic         req_valid,
    input  logic [143:0] req_data,
    output logic         req_credit,
    input  logic         rsp_valid,
    input  logic [143:0] rsp_data,
    output logic         rsp_credit,

    output logic         request_valid,
    output logic [143:0] request,
    input  logic         request_pop,
    output logic         response_valid,
    output logic [143:0] response,
    input  logic         response_pop
);

    // Request queue
    hsc_credit_queue #(
        .DEPTH (8),
        .WIDTH (144)
    ) u_request_queue (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .ready      (ready),
        .in_valid   (req_valid),
        .in_data    (req_data),
        .credit     (req_credit),
        .head_valid (request_valid),
        .head_data  (request),
        .pop        (request_pop)
    );

    // Response queue
    hsc_credit_queue #(
        .DEPTH (8),
        .WIDTH (144)
    ) u_response_queue (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .ready      (ready),
        .in_valid   (rsp_valid),
        .in_data    (rsp_data),
        .credit     (rsp_credit),
        .head_valid (response_valid),
        .head_data  (response),
        .pop        (response_pop)
    );

endmodule
