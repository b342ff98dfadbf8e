// ============================================================================
// fp_fma.v : fused multiply-add with six-cycle dependent issue
// ============================================================================

module fp_fma (
    input  wire        clk,
    input  wire        rst,
    input  wire        issue,
    input  wire [31:0] a,
    input  wire [31:0] b,
    input  wire [31:0] c,
    input  wire        bypass_a,
    input  wire        bypass_b,
    input  wire        bypass_c,
    input  wire        negate_a,
    input  wire        negate_c,
    input  wire [15:0] tag,
    output wire [31:0] result,
    output wire        result_valid,
    output wire [15:0] result_tag
);

    // ========================================================================
    // Input register
    // ========================================================================

    reg        in_valid;
    reg [15:0] in_tag;
    reg [31:0] in_a;
    reg [31:0] in_b;
    reg [31:0] in_c;

    wire [31:0] pick_a = bypass_a ? result : a;
    wire [31:0] pick_b = bypass_b ? result : b;
    wire [31:0] pick_c = bypass_c ? result : c;

    always @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= issue;
    end

    always @(posedge clk) begin
        in_tag <= tag;
        in_a   <= {pick_a[31] ^ negate_a, pick_a[30:0]};
        in_b   <= pick_b;
        in_c   <= {pick_c[31] ^ negate_c, pick_c[30:0]};
    end

    // ========================================================================
    // Operand stage
    // ========================================================================

    // unpack
    wire [7:0]  a_exp  = in_a[30:23];
    wire [7:0]  b_exp  = in_b[30:23];
    wire [7:0]  c_exp  = in_c[30:23];
    wire        a_zero = ~|a_exp;
    wire        b_zero = ~|b_exp;
    wire        c_zero = ~|c_exp;
    wire        a_nan  = (&a_exp) & (|in_a[22:0]);
    wire        b_nan  = (&b_exp) & (|in_b[22:0]);
    wire        c_nan  = (&c_exp) & (|in_c[22:0]);
    wire        a_inf  = (&a_exp) & ~(|in_a[22:0]);
    wire        b_inf  = (&b_exp) & ~(|in_b[22:0]);
    wire        c_inf  = (&c_exp) & ~(|in_c[22:0]);
    wire [23:0] a_man  = {~a_zero, in_a[22:0] & {23{~a_zero}}};
    wire [23:0] b_man  = {~b_zero, in_b[22:0] & {23{~b_zero}}};
    wire [23:0] c_man  = {~c_zero, in_c[22:0] & {23{~c_zero}}};

    wire        product_sign  = in_a[31] ^ in_b[31];
    wire        product_zero  = a_zero | b_zero;
    wire        effective_sub = product_sign ^ in_c[31];

    // special cases
    wire        product_inf   = a_inf | b_inf;
    wire        invalid       = a_nan | b_nan | c_nan
                              | (a_inf & b_zero) | (b_inf & a_zero)
                              | (product_inf & c_inf & effective_sub);
    wire        special       = invalid | product_inf | c_inf;
    wire        special_sign  = product_inf ? product_sign : in_c[31];

    // Booth digits
    wire [26:0] multiplier = {2'b00, b_man, 1'b0};
    wire [12:0] booth_one;
    wire [12:0] booth_two;
    wire [12:0] booth_neg;

    genvar i;
    generate
        for (i = 0; i < 13; i = i + 1) begin : g_booth
            assign booth_one[i] = multiplier[2*i+1] ^ multiplier[2*i];
            assign booth_two[i] = (multiplier[2*i+2] & ~multiplier[2*i+1] & ~multiplier[2*i])
                                | (~multiplier[2*i+2] & multiplier[2*i+1] & multiplier[2*i]);
            assign booth_neg[i] = multiplier[2*i+2];
        end
    endgenerate

    // Addend alignment. The addend starts on bits 97:74 of a 98-bit field
    // whose bits 97:24 become bits 73:0 of the sum, with the product on bits
    // 47:0, and is shifted right by ea + eb - ec - 100. A negative shift is
    // held at zero because the addend then lies two or more bits above the
    // product, which can only round it. A zero product also keeps the shift
    // at zero, so that the addend passes exactly. A shift of 74 leaves the
    // whole addend in the sticky bits.
    wire [9:0]  shift_raw   = {2'b00, a_exp} + {2'b00, b_exp} - {2'b00, c_exp} - 10'd100;
    wire        shift_low   = shift_raw[9];
    wire        shift_high  = ~shift_raw[9] & (shift_raw[8:0] > 9'd74);
    wire        addend_base = product_zero | (~c_zero & shift_low);
    wire [6:0]  shift       = addend_base                ? 7'd0
                            : (c_zero | shift_high)      ? 7'd74
                            :                              shift_raw[6:0];

    // biased exponent of bit 74 of the sum
    wire [9:0]  exp_base    = addend_base ? {2'b00, c_exp} + 10'd1
                                          : {2'b00, a_exp} + {2'b00, b_exp} - 10'd99;

    reg        op_valid;
    reg [15:0] op_tag;
    reg [23:0] op_a_man;
    reg [12:0] op_booth_one;
    reg [12:0] op_booth_two;
    reg [12:0] op_booth_neg;
    reg [23:0] op_c_man;
    reg [6:0]  op_shift;
    reg [9:0]  op_exp_base;
    reg        op_sign;
    reg        op_sub;
    reg        op_special;
    reg        op_invalid;
    reg        op_special_sign;

    always @(posedge clk) begin
        if (rst)
            op_valid <= 1'b0;
        else
            op_valid <= in_valid;
    end

    always @(posedge clk) begin
        op_tag          <= in_tag;
        op_a_man        <= a_man;
        op_booth_one    <= booth_one;
        op_booth_two    <= booth_two;
        op_booth_neg    <= booth_neg;
        op_c_man        <= c_man;
        op_shift        <= shift;
        op_exp_base     <= exp_base;
        op_sign         <= product_sign;
        op_sub          <= effective_sub;
        op_special      <= special;
        op_invalid      <= invalid;
        op_special_sign <= special_sign;
    end

    // ========================================================================
    // Multiply stage
    // ========================================================================

    wire [47:0] product_sum;
    wire [47:0] product_carry;

    fp_mul_tree u_mul_tree (
        .multiplicand (op_a_man),
        .booth_one    (op_booth_one),
        .booth_two    (op_booth_two),
        .booth_neg    (op_booth_neg),
        .sum          (product_sum),
        .carry        (product_carry)
    );

    reg        mul_valid;
    reg [15:0] mul_tag;
    reg [47:0] mul_sum;
    reg [47:0] mul_carry;
    reg [23:0] mul_c_man;
    reg [6:0]  mul_shift;
    reg [9:0]  mul_exp_base;
    reg        mul_sign;
    reg        mul_sub;
    reg        mul_special;
    reg        mul_invalid;
    reg        mul_special_sign;

    always @(posedge clk) begin
        if (rst)
            mul_valid <= 1'b0;
        else
            mul_valid <= op_valid;
    end

    always @(posedge clk) begin
        mul_tag          <= op_tag;
        mul_sum          <= product_sum;
        mul_carry        <= product_carry;
        mul_c_man        <= op_c_man;
        mul_shift        <= op_shift;
        mul_exp_base     <= op_exp_base;
        mul_sign         <= op_sign;
        mul_sub          <= op_sub;
        mul_special      <= op_special;
        mul_invalid      <= op_invalid;
        mul_special_sign <= op_special_sign;
    end

    // ========================================================================
    // Product add and alignment stage
    // ========================================================================

    wire [47:0] product = mul_sum + mul_carry;
    wire [97:0] aligned = {mul_c_man, 74'b0} >> mul_shift;

    reg        aln_valid;
    reg [15:0] aln_tag;
    reg [47:0] aln_product;
    reg [73:0] aln_addend;
    reg        aln_sticky;
    reg [9:0]  aln_exp_base;
    reg        aln_sign;
    reg        aln_sub;
    reg        aln_special;
    reg        aln_invalid;
    reg        aln_special_sign;

    always @(posedge clk) begin
        if (rst)
            aln_valid <= 1'b0;
        else
            aln_valid <= mul_valid;
    end

    always @(posedge clk) begin
        aln_tag          <= mul_tag;
        aln_product      <= product;
        aln_addend       <= aligned[97:24];
        aln_sticky       <= |aligned[23:0];
        aln_exp_base     <= mul_exp_base;
        aln_sign         <= mul_sign;
        aln_sub          <= mul_sub;
        aln_special      <= mul_special;
        aln_invalid      <= mul_invalid;
        aln_special_sign <= mul_special_sign;
    end

    // ========================================================================
    // Add stage
    // ========================================================================

    // An effective subtraction with addend bits below the field takes one
    // more unit off the product and keeps the sticky bit, which is exact
    // because the product is then far larger than the addend. A negative
    // difference has no such bits and is negated exactly.
    wire [74:0] product_field = {27'b0, aln_product};
    wire [74:0] addend_field  = {1'b0, aln_addend};
    wire [74:0] total         = product_field + addend_field;
    wire [75:0] forward       = {1'b0, product_field} - {1'b0, addend_field} - {75'b0, aln_sticky};
    wire [74:0] backward      = addend_field - product_field;
    wire        negative      = aln_sub & forward[75];
    wire [74:0] magnitude     = ~aln_sub   ? total
                              : negative   ? backward
                              :              forward[74:0];

    // Leading-one anticipation. Each string marks a position at or one above
    // the leading one of its result, for product minus addend, addend minus
    // product and the sum.
    wire [74:0] differ         = product_field ^ addend_field;
    wire [74:0] lead_forward   = differ & ({product_field[73:0], 1'b1} | ~{addend_field[73:0], 1'b0});
    wire [74:0] lead_backward  = differ & ({addend_field[73:0], 1'b1} | ~{product_field[73:0], 1'b0});
    wire [74:0] lead_sum       = {product_field[73:0] | addend_field[73:0], 1'b0};
    wire [6:0]  count_forward;
    wire [6:0]  count_backward;

    fp_lzc #(.LEVELS(7)) u_lzc_forward (
        .value ({(aln_sub ? lead_forward : lead_sum), 1'b1, 52'b0}),
        .count (count_forward)
    );

    fp_lzc #(.LEVELS(7)) u_lzc_backward (
        .value ({lead_backward, 1'b1, 52'b0}),
        .count (count_backward)
    );

    reg        add_valid;
    reg [15:0] add_tag;
    reg [74:0] add_magnitude;
    reg [6:0]  add_count;
    reg        add_sticky;
    reg [9:0]  add_exp_base;
    reg        add_sign;
    reg        add_zero_sign;
    reg        add_special;
    reg        add_invalid;
    reg        add_special_sign;

    always @(posedge clk) begin
        if (rst)
            add_valid <= 1'b0;
        else
            add_valid <= aln_valid;
    end

    always @(posedge clk) begin
        add_tag          <= aln_tag;
        add_magnitude    <= magnitude;
        add_count        <= negative ? count_backward : count_forward;
        add_sticky       <= aln_sticky;
        add_exp_base     <= aln_exp_base;
        add_sign         <= aln_sign ^ negative;
        add_zero_sign    <= aln_sign & ~aln_sub;
        add_special      <= aln_special;
        add_invalid      <= aln_invalid;
        add_special_sign <= aln_special_sign;
    end

    // ========================================================================
    // Normalize and round stage
    // ========================================================================

    // After the anticipated shift the leading one is on bit 74 or bit 73.
    wire [74:0] normal     = add_magnitude << add_count;
    wire        top        = normal[74];
    wire [22:0] fraction   = top ? normal[73:51] : normal[72:50];
    wire        guard      = top ? normal[50]    : normal[49];
    wire        rest       = (top ? |normal[49:0] : |normal[48:0]) | add_sticky;
    wire        exact_zero = ~normal[74] & ~normal[73];
    wire        round_up   = guard & (rest | fraction[0]);
    wire [23:0] rounded    = {1'b0, fraction} + {23'b0, round_up};
    wire [9:0]  exponent   = add_exp_base - {3'b000, add_count} - {9'b0, ~top} + {9'b0, rounded[23]};
    wire        overflow   = ~exponent[9] & (exponent[8:0] >= 9'd255);
    wire        underflow  = exponent[9] | (exponent == 10'd0);

    wire [31:0] outcome    = add_special ? (add_invalid ? 32'h7FC00000 : {add_special_sign, 8'hFF, 23'b0})
                           : exact_zero  ? {add_zero_sign, 31'b0}
                           : overflow    ? {add_sign, 8'hFF, 23'b0}
                           : underflow   ? {add_sign, 31'b0}
                           :               {add_sign, exponent[7:0], rounded[22:0]};

    reg        rnd_valid;
    reg [15:0] rnd_tag;
    reg [31:0] rnd_result;

    always @(posedge clk) begin
        if (rst)
            rnd_valid <= 1'b0;
        else
            rnd_valid <= add_valid;
    end

    always @(posedge clk) begin
        rnd_tag    <= add_tag;
        rnd_result <= outcome;
    end

    assign result       = rnd_result;
    assign result_valid = rnd_valid;
    assign result_tag   = rnd_tag;

endmodule
