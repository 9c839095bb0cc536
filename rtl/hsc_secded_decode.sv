// SEC-DED decoder, 57 data bits
module hsc_secded_decode (
    input  logic [63:0] codeword,
    output logic [56:0] data,
    output logic        corrected,
    output logic        uncorrectable
);

    // Use the bit numbering of the encoder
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

    logic [5:0] syndrome;
    logic       parity_error;

    // Recompute the checks of the received data
    always_comb begin
        for (int check = 0; check < 6; check++) begin
            syndrome[check] = codeword[57 + check] ^ (^(codeword[56:0] & CHECK_MASK[check]));
        end
    end

    assign parity_error = ^codeword;

    // Flip the data bit that the syndrome names, only on odd parity
    always_comb begin
        for (int index = 0; index < 57; index++) begin
            data[index] = codeword[index] ^ (parity_error & (syndrome == POSITION[index]));
        end
    end

    // Odd parity is one error, even parity with a syndrome is two
    assign corrected = parity_error;
    assign uncorrectable = ~parity_error & (syndrome != 6'd0);

endmodule
