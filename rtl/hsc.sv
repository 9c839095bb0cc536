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

endmodule
