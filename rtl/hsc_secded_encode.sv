// SEC-DED encoder, 57 data bits
module hsc_secded_encode (
    input  logic [56:0] data,
    output logic [63:0] codeword
);

    // Number the data bits across the Hamming positions that are not powers of two
    function automatic logic [56:0][5:0] data_positions();
        logic [56:0][5:0] positions;
        int index;
        positions = '0;
        index = 0;
        for (int position = 3; position < 64; position++) begin
            if ((position & (position - 1)) != 0) begin
                positions[index] = 6'(position);
                index++;
            end
        end
        return positions;
    endfunction

    localparam logic [56:0][5:0] POSITION = data_positions();

    function automatic logic [5:0][56:0] check_masks();
        logic [5:0][56:0] masks;
        for (int check = 0; check < 6; check++) begin
            for (int index = 0; index < 57; index++) begin
                masks[check][index] = POSITION[index][check];
            end
        end
        return masks;
    endfunction

    localparam logic [5:0][56:0] CHECK_MASK = check_masks();

    logic [5:0] check_bits;

    // Form the Hamming checks
    always_comb begin
        for (int check = 0; check < 6; check++) begin
            check_bits[check] = ^(data & CHECK_MASK[check]);
        end
    end

    // Append overall parity so that double errors are detected
    assign codeword[56:0] = data;
    assign codeword[62:57] = check_bits;
    assign codeword[63] = ^{check_bits, data};

endmodule
