// ============================================================================
// fp_mul_tree.v : radix-4 Booth partial products and carry-save tree
// ============================================================================

module fp_mul_tree (
    input  wire [23:0] multiplicand,
    input  wire [12:0] booth_one,
    input  wire [12:0] booth_two,
    input  wire [12:0] booth_neg,
    output wire [47:0] sum,
    output wire [47:0] carry
);

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Each row is {~sign, digit * multiplicand} in one's complement, and the
    // negation bit of row i sits at bit 2i of row i+1. Row 0 also carries the
    // constant that cancels the sign-extension terms of rows 0 to 11, modulo
    // 2^48. Digit 12 is 0 or +1 for an unsigned multiplier.

    wire [24:0] select   [0:12];
    wire [24:0] product  [0:12];
    wire [47:0] row      [0:12];

    genvar i;
    generate
        for (i = 0; i < 13; i = i + 1) begin : g_digit
            assign select[i]  = ({25{booth_one[i]}} & {1'b0, multiplicand})
                              | ({25{booth_two[i]}} & {multiplicand, 1'b0});
            assign product[i] = select[i] ^ {25{booth_neg[i]}};
        end
    endgenerate

    assign row[0] = {(booth_neg[0] ? 23'h2AAAAB : 23'h2AAAAC), product[0]};

    generate
        for (i = 1; i < 12; i = i + 1) begin : g_row
            assign row[i] = ({22'b0, ~booth_neg[i], product[i]} << (2 * i))
                          | ({47'b0, booth_neg[i-1]} << (2 * i - 2));
        end
    endgenerate

    assign row[12] = {product[12][23:0], 1'b0, booth_neg[11], 22'b0};

    // ------------------------------------------------------------------------
    // Carry-save reduction, 13 rows to 2
    // ------------------------------------------------------------------------

    wire [47:0] level1 [0:8];
    wire [47:0] level2 [0:5];
    wire [47:0] level3 [0:3];
    wire [47:0] level4 [0:2];

    fp_csa #(.WIDTH(48)) u_csa1a (.x(row[0]),    .y(row[1]),    .z(row[2]),    .sum(level1[0]), .carry(level1[1]));
    fp_csa #(.WIDTH(48)) u_csa1b (.x(row[3]),    .y(row[4]),    .z(row[5]),    .sum(level1[2]), .carry(level1[3]));
    fp_csa #(.WIDTH(48)) u_csa1c (.x(row[6]),    .y(row[7]),    .z(row[8]),    .sum(level1[4]), .carry(level1[5]));
    fp_csa #(.WIDTH(48)) u_csa1d (.x(row[9]),    .y(row[10]),   .z(row[11]),   .sum(level1[6]), .carry(level1[7]));
    assign level1[8] = row[12];

    fp_csa #(.WIDTH(48)) u_csa2a (.x(level1[0]), .y(level1[1]), .z(level1[2]), .sum(level2[0]), .carry(level2[1]));
    fp_csa #(.WIDTH(48)) u_csa2b (.x(level1[3]), .y(level1[4]), .z(level1[5]), .sum(level2[2]), .carry(level2[3]));
    fp_csa #(.WIDTH(48)) u_csa2c (.x(level1[6]), .y(level1[7]), .z(level1[8]), .sum(level2[4]), .carry(level2[5]));

    fp_csa #(.WIDTH(48)) u_csa3a (.x(level2[0]), .y(level2[1]), .z(level2[2]), .sum(level3[0]), .carry(level3[1]));
    fp_csa #(.WIDTH(48)) u_csa3b (.x(level2[3]), .y(level2[4]), .z(level2[5]), .sum(level3[2]), .carry(level3[3]));

    fp_csa #(.WIDTH(48)) u_csa4a (.x(level3[0]), .y(level3[1]), .z(level3[2]), .sum(level4[0]), .carry(level4[1]));
    assign level4[2] = level3[3];

    fp_csa #(.WIDTH(48)) u_csa5a (.x(level4[0]), .y(level4[1]), .z(level4[2]), .sum(sum),       .carry(carry));

endmodule
