// Credit-based input queue
module hsc_credit_queue #(
    parameter int DEPTH = 8,
    parameter int WIDTH = 144
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             ready,
    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             credit,
    output logic             head_valid,
    output logic [WIDTH-1:0] head_data,
    input  logic             pop
);

    localparam int POINTER_BITS = $clog2(DEPTH);

    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS:0]   count;
    logic [POINTER_BITS:0]   owed;
    logic                    granted;
    logic [WIDTH-1:0]        entry [DEPTH];

    // Capture each message straight from the pins. The entry at the write
    // pointer is free unless the queue is full, so its gate opens whether or
    // not a message comes. With in_valid in the enable, the input reached
    // the early clock of the gate 6.2 ps late at the ECO's 580 ps (run f5).
    logic full;

    assign full = (count == (POINTER_BITS+1)'(DEPTH));

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] data;

        hsc_clock_gate u_gate (
            .clk         (clk),
            .enable      (reset | (~full & (write_pointer == POINTER_BITS'(i)))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= in_data;
        end

        assign entry[i] = data;
    end

    // Advance the pointers
    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
        end else begin
            if (in_valid) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            count <= count + (POINTER_BITS+1)'(in_valid) - (POINTER_BITS+1)'(pop);
        end
    end

    assign head_valid = (count != '0);
    assign head_data = entry[read_pointer];

    // Return the whole count once ready, then one credit for each entry that leaves
    always_ff @(posedge clk) begin
        if (reset) begin
            owed <= '0;
            granted <= 1'b0;
            credit <= 1'b0;
        end else begin
            credit <= (owed != '0) | (ready & ~granted);
            granted <= granted | ready;
            owed <= owed - (POINTER_BITS+1)'(owed != '0) + (POINTER_BITS+1)'(pop)
                  + ((ready & ~granted) ? (POINTER_BITS+1)'(DEPTH - 1) : '0);
        end
    end

endmodule
