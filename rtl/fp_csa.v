// ============================================================================
// fp_csa.v : carry-save adder row of full adders
// ============================================================================

module fp_csa #(
    parameter WIDTH = 48
) (
    input  wire [WIDTH-1:0] x,
    input  wire [WIDTH-1:0] y,
    input  wire [WIDTH-1:0] z,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    wire [WIDTH-2:0] low_x = x[WIDTH-2:0];
    wire [WIDTH-2:0] low_y = y[WIDTH-2:0];
    wire [WIDTH-2:0] low_z = z[WIDTH-2:0];

    assign sum   = x ^ y ^ z;
    assign carry = {(low_x & low_y) | (low_x & low_z) | (low_y & low_z), 1'b0};

endmodule
