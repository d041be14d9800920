// ============================================================================
// ctx_crc32.sv : one-word step of the Ethernet CRC-32
// ============================================================================

// The word's bytes enter least significant first. Callers start the
// remainder at 32'hFFFFFFFF and send or compare its inverse, which then
// equals zlib.crc32 over the same bytes.
module ctx_crc32 (
    input  logic [31:0] crc_in,
    input  logic [31:0] data,
    output logic [31:0] crc_out
);

    localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

    logic [31:0] remainder;

    always_comb begin
        remainder = crc_in ^ data;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            remainder = {1'b0, remainder[31:1]} ^ (remainder[0] ? POLYNOMIAL : 32'h0);
        end
    end

    assign crc_out = remainder;

endmodule
