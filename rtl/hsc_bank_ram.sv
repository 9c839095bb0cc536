// Directory bank memory
module hsc_bank_ram (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    // Keep the macro idle during scan shift
    logic active;
    logic write_active;

    assign active = enable & ~scan_en;
    assign write_active = write_enable & ~scan_en;

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (active),
        .we_in   (write_active),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
