// Lowest set bit
module hsc_first_one #(
    parameter int INDEX_BITS = 7
) (
    input  logic [(1 << INDEX_BITS)-1:0] vector,
    output logic                         found,
    output logic [INDEX_BITS-1:0]        index
);

    localparam int WIDTH = 1 << INDEX_BITS;

    logic [WIDTH-1:0]      node_found [INDEX_BITS+1];
    logic [INDEX_BITS-1:0] node_index [INDEX_BITS+1][WIDTH];

    // Merge pairs level by level, the lower half first
    always_comb begin
        for (int level = 0; level <= INDEX_BITS; level++) begin
            node_found[level] = '0;
            for (int i = 0; i < WIDTH; i++) begin
                node_index[level][i] = '0;
            end
        end
        node_found[0] = vector;
        for (int level = 1; level <= INDEX_BITS; level++) begin
            for (int i = 0; i < (WIDTH >> level); i++) begin
                node_found[level][i] = node_found[level-1][2*i] | node_found[level-1][2*i+1];
                if (node_found[level-1][2*i]) begin
                    node_index[level][i] = node_index[level-1][2*i];
                end else begin
                    node_index[level][i] = node_index[level-1][2*i+1];
                    node_index[level][i][level-1] = 1'b1;
                end
            end
        end
    end

    assign found = node_found[INDEX_BITS][0];
    assign index = node_index[INDEX_BITS][0];

endmodule
