// ============================================================================
// fp_add.v : floating-point adder with four-cycle latency
// ============================================================================

module fp_add (
    input  wire        clk,
    input  wire        rst,
    input  wire        issue,
    input  wire [31:0] a,
    input  wire [31:0] b,
    input  wire        negate_b,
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

    always @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= issue;
    end

    always @(posedge clk) begin
        in_tag <= tag;
        in_a   <= a;
        in_b   <= {b[31] ^ negate_b, b[30:0]};
    end

    // ========================================================================
    // Align stage
    // ========================================================================

    // unpack
    wire [7:0]  a_exp  = in_a[30:23];
    wire [7:0]  b_exp  = in_b[30:23];
    wire        a_zero = ~|a_exp;
    wire        b_zero = ~|b_exp;
    wire        a_inf  = (&a_exp) & ~(|in_a[22:0]);
    wire        b_inf  = (&b_exp) & ~(|in_b[22:0]);
    wire        a_nan  = (&a_exp) & (|in_a[22:0]);
    wire        b_nan  = (&b_exp) & (|in_b[22:0]);
    wire [23:0] a_man  = {~a_zero, in_a[22:0] & {23{~a_zero}}};
    wire [23:0] b_man  = {~b_zero, in_b[22:0] & {23{~b_zero}}};

    // special cases
    wire        effective_sub = in_a[31] ^ in_b[31];
    wire        invalid       = a_nan | b_nan | (a_inf & b_inf & effective_sub);
    wire        special       = invalid | a_inf | b_inf;
    wire        special_sign  = a_inf ? in_a[31] : in_b[31];

    // Order by magnitude, so that the difference is never negative.
    wire        swap      = in_b[30:0] > in_a[30:0];
    wire [7:0]  a_minus_b = a_exp - b_exp;
    wire [7:0]  b_minus_a = b_exp - a_exp;
    wire [7:0]  distance  = swap ? b_minus_a : a_minus_b;
    wire [4:0]  shift     = (distance > 8'd27) ? 5'd27 : distance[4:0];
    wire [23:0] large_man = swap ? b_man : a_man;
    wire [23:0] small_man = swap ? a_man : b_man;
    wire [7:0]  large_exp = swap ? b_exp : a_exp;
    wire        sign      = swap ? in_b[31] : in_a[31];

    // The smaller operand starts level with the larger one, three bits
    // above the bottom of the field.
    wire [50:0] aligned   = {small_man, 27'b0} >> shift;

    reg        aln_valid;
    reg [15:0] aln_tag;
    reg [23:0] aln_large;
    reg [26:0] aln_small;
    reg        aln_sticky;
    reg [7:0]  aln_exp;
    reg        aln_sign;
    reg        aln_sub;
    reg        aln_special;
    reg        aln_invalid;
    reg        aln_special_sign;

    always @(posedge clk) begin
        if (rst)
            aln_valid <= 1'b0;
        else
            aln_valid <= in_valid;
    end

    always @(posedge clk) begin
        aln_tag          <= in_tag;
        aln_large        <= large_man;
        aln_small        <= aligned[50:24];
        aln_sticky       <= |aligned[23:0];
        aln_exp          <= large_exp;
        aln_sign         <= sign;
        aln_sub          <= effective_sub;
        aln_special      <= special;
        aln_invalid      <= invalid;
        aln_special_sign <= special_sign;
    end

    // ========================================================================
    // Add stage
    // ========================================================================

    // Addend bits below the field take one more unit off a difference and
    // stay as the sticky bit.
    wire [27:0] large_field = {1'b0, aln_large, 3'b000};
    wire [27:0] small_field = {1'b0, aln_small};
    wire [27:0] magnitude   = aln_sub ? large_field - small_field - {27'b0, aln_sticky}
                                      : large_field + small_field;

    // leading-one anticipation, at or one above the leading one
    wire [27:0] differ      = large_field ^ small_field;
    wire [27:0] lead_diff   = differ & ({large_field[26:0], 1'b1} | ~{small_field[26:0], 1'b0});
    wire [27:0] lead_sum    = {large_field[26:0] | small_field[26:0], 1'b0};
    wire [4:0]  count;

    fp_lzc #(.LEVELS(5)) u_lzc (
        .value ({(aln_sub ? lead_diff : lead_sum), 1'b1, 3'b000}),
        .count (count)
    );

    reg        add_valid;
    reg [15:0] add_tag;
    reg [27:0] add_magnitude;
    reg [4:0]  add_count;
    reg        add_sticky;
    reg [8:0]  add_exp_base;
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
        add_count        <= count;
        add_sticky       <= aln_sticky;
        add_exp_base     <= {1'b0, aln_exp} + 9'd1;
        add_sign         <= aln_sign;
        add_zero_sign    <= aln_sign & ~aln_sub;
        add_special      <= aln_special;
        add_invalid      <= aln_invalid;
        add_special_sign <= aln_special_sign;
    end

    // ========================================================================
    // Normalize and round stage
    // ========================================================================

    wire [27:0] normal     = add_magnitude << add_count;
    wire        top        = normal[27];
    wire [22:0] fraction   = top ? normal[26:4] : normal[25:3];
    wire        guard      = top ? normal[3]    : normal[2];
    wire        rest       = (top ? |normal[2:0] : |normal[1:0]) | add_sticky;
    wire        exact_zero = ~normal[27] & ~normal[26];
    wire        round_up   = guard & (rest | fraction[0]);
    wire [23:0] rounded    = {1'b0, fraction} + {23'b0, round_up};
    wire [9:0]  exponent   = {1'b0, add_exp_base} - {5'b00000, add_count} - {9'b0, ~top} + {9'b0, rounded[23]};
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
