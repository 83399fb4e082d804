// --------------------------------------------------------------------
// mau_crc32.sv
// CRC-32 of the 48-bit lookup key
// --------------------------------------------------------------------

module mau_crc32 #(
    parameter logic [31:0] POLY = 32'h04C11DB7
) (
    input  logic [47:0] key,
    output logic [31:0] crc
);

    // serial reference, MSB first, init all ones, no reflection
    function automatic logic [31:0] serial_crc(input logic [47:0] data);
        logic [31:0] state;
        logic        feedback;
        state = 32'hFFFF_FFFF;
        for (int i = 47; i >= 0; i--) begin
            feedback = state[31] ^ data[i];
            state    = state << 1;
            if (feedback) begin
                state = state ^ POLY;
            end
        end
        return state;
    endfunction

    // key bits feeding each CRC bit
    function automatic logic [32*48-1:0] key_masks();
        logic [32*48-1:0] masks;
        logic [31:0]      column;
        for (int i = 0; i < 48; i++) begin
            column = serial_crc(48'(1) << i) ^ serial_crc(48'(0));
            for (int j = 0; j < 32; j++) begin
                masks[48*j+i] = column[j];
            end
        end
        return masks;
    endfunction

    localparam logic [31:0]      BASE  = serial_crc(48'(0));
    localparam logic [32*48-1:0] MASKS = key_masks();

    // one balanced XOR tree per bit
    for (genvar j = 0; j < 32; j++) begin : g_bit
        assign crc[j] = BASE[j] ^ (^(key & MASKS[48*j +: 48]));
    end

endmodule
