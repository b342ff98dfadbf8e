// ============================================================================
// recip_seed.v : pivot reciprocal seed from a table
// ============================================================================

module recip_seed (
    input  wire [31:0] pivot,
    output wire [31:0] seed
);

    // ------------------------------------------------------------------------
    // Table of floor(2^18 / (257 + 2j)), 513 to 1020
    // ------------------------------------------------------------------------

    wire [1279:0] table_bits;

    genvar entry;
    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : seed_table
            localparam [9:0] SCALE = 262144 / (257 + 2 * entry);
            assign table_bits[entry * 10 +: 10] = SCALE;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Seed word
    // ------------------------------------------------------------------------

    wire       sign     = pivot[31];
    wire [7:0] exponent = pivot[30:23];
    wire [6:0] index    = pivot[22:16];
    wire [9:0] scale    = table_bits[index * 10 +: 10];
    wire       too_big  = exponent >= 8'd253;
    wire [7:0] seed_exp = 8'd253 - exponent;

    // Every entry lies in 513 to 1020, so bit 9 is always set and the
    // fraction takes the low nine bits.
    assign seed = too_big ? {sign, 31'd0} : {sign, seed_exp, scale[8:0], 14'd0};

endmodule
