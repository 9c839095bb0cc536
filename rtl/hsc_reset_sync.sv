// Reset synchronizer
module hsc_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic reset
);

    logic first_stage;
    logic second_stage;

    // Assert at once, release two edges after the pin
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    assign reset = ~second_stage;

endmodule
