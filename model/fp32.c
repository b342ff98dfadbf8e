/* ==========================================================================
 * fp32.c : binary32 arithmetic with flush to zero
 * ========================================================================== */

#include "fp32.h"

/* ==========================================================================
 * Rounding and packing
 * ========================================================================== */

static int top_bit(uint64_t value)
{
    int position = -1;

    while (value) {
        value >>= 1;
        position++;
    }
    return position;
}

/* Round sign * mant * 2^exp (mant nonzero) to 24 bits, then overflow to
 * infinity or flush to zero (rules 4 to 6). */
static uint32_t round_pack(uint32_t sign, uint64_t mant, int exp)
{
    int top   = top_bit(mant);
    int shift = top - 23;
    uint64_t keep;
    int biased;

    if (shift > 0) {
        uint64_t rest = mant & ((UINT64_C(1) << shift) - 1);
        uint64_t half = UINT64_C(1) << (shift - 1);

        keep = mant >> shift;
        if (rest > half || (rest == half && (keep & 1)))
            keep++;
        if (keep >> 24) {
            keep >>= 1;
            shift++;
        }
    } else {
        keep = mant << -shift;
    }

    biased = exp + shift + 150;
    if (biased >= 255)
        return (sign << 31) | FP32_INF;
    if (biased <= 0)
        return sign << 31;
    return (sign << 31) | ((uint32_t)biased << 23) | ((uint32_t)keep & 0x7FFFFF);
}

/* ==========================================================================
 * Fused multiply-add
 * ========================================================================== */

uint32_t fp32_fma(uint32_t a, uint32_t b, uint32_t c)
{
    uint32_t sign_a = a >> 31, sign_b = b >> 31, sign_c = c >> 31;
    uint32_t exp_a  = (a >> 23) & 0xFF;
    uint32_t exp_b  = (b >> 23) & 0xFF;
    uint32_t exp_c  = (c >> 23) & 0xFF;
    uint32_t frac_a = a & 0x7FFFFF, frac_b = b & 0x7FFFFF, frac_c = c & 0x7FFFFF;
    uint32_t sign_p = sign_a ^ sign_b;

    int zero_a = exp_a == 0, zero_b = exp_b == 0, zero_c = exp_c == 0;
    int inf_a  = exp_a == 255 && frac_a == 0;
    int inf_b  = exp_b == 255 && frac_b == 0;
    int inf_c  = exp_c == 255 && frac_c == 0;
    int nan_a  = exp_a == 255 && frac_a != 0;
    int nan_b  = exp_b == 255 && frac_b != 0;
    int nan_c  = exp_c == 255 && frac_c != 0;
    int inf_p  = inf_a || inf_b;
    int zero_p = zero_a || zero_b;

    uint64_t mant_p, mant_c, big, small, sum;
    int exp_p, exp_cv, top_p, top_c, exp_big, exp_small, top_big, distance;
    uint32_t sign_big, sign_small, sign_sum;

    /* special operands */
    if (nan_a || nan_b || nan_c)
        return FP32_NAN;
    if (inf_p && zero_p)
        return FP32_NAN;
    if (inf_p && inf_c && sign_p != sign_c)
        return FP32_NAN;
    if (inf_p)
        return (sign_p << 31) | FP32_INF;
    if (inf_c)
        return (sign_c << 31) | FP32_INF;

    /* zeros */
    if (zero_p && zero_c)
        return (sign_p && sign_c) ? FP32_NEG_ZERO : 0;
    if (zero_p)
        return c;

    mant_p = (uint64_t)(frac_a | 0x800000) * (frac_b | 0x800000);
    exp_p  = (int)exp_a + (int)exp_b - 300;
    if (zero_c)
        return round_pack(sign_p, mant_p, exp_p);

    mant_c = frac_c | 0x800000;
    exp_cv = (int)exp_c - 150;

    /* align on the larger leading bit */
    top_p = top_bit(mant_p) + exp_p;
    top_c = 23 + exp_cv;
    if (top_p >= top_c) {
        big = mant_p;  exp_big = exp_p;  sign_big = sign_p;
        small = mant_c; exp_small = exp_cv; sign_small = sign_c;
    } else {
        big = mant_c;  exp_big = exp_cv; sign_big = sign_c;
        small = mant_p; exp_small = exp_p; sign_small = sign_p;
    }

    top_big  = top_bit(big);
    exp_big -= 62 - top_big;
    big    <<= 62 - top_big;

    /* The smaller operand is jammed into a sticky bit when it falls below the
     * window. It then sits at least 37 bits under the rounding position. */
    distance = exp_small - exp_big;
    if (distance >= 0) {
        small <<= distance;
    } else if (distance <= -64) {
        small = 1;
    } else {
        uint64_t lost = small & ((UINT64_C(1) << -distance) - 1);
        small = (small >> -distance) | (lost != 0);
    }

    /* add or cancel */
    if (sign_big == sign_small) {
        sum = big + small;
        sign_sum = sign_big;
    } else if (big >= small) {
        sum = big - small;
        sign_sum = sign_big;
    } else {
        sum = small - big;
        sign_sum = sign_small;
    }
    if (sum == 0)
        return 0;

    return round_pack(sign_sum, sum, exp_big);
}

uint32_t fp32_add(uint32_t a, uint32_t b)
{
    return fp32_fma(a, FP32_ONE, b);
}

uint32_t fp32_mul(uint32_t a, uint32_t b)
{
    return fp32_fma(a, b, FP32_NEG_ZERO);
}

/* ==========================================================================
 * Pivot reciprocal
 * ========================================================================== */

uint32_t fp32_seed(uint32_t d)
{
    uint32_t sign  = d & FP32_SIGN;
    uint32_t field = (d >> 23) & 0xFF;
    uint32_t index = (d >> 16) & 0x7F;
    uint32_t table = (UINT32_C(1) << 18) / (257 + 2 * index);

    if (field >= 253)
        return sign;
    return sign | ((253 - field) << 23) | ((table - 512) << 14);
}

uint32_t fp32_recip(uint32_t d)
{
    uint32_t minus_d = d ^ FP32_SIGN;
    uint32_t x0 = fp32_seed(d);
    uint32_t e0 = fp32_fma(minus_d, x0, FP32_ONE);
    uint32_t x1 = fp32_fma(x0, e0, x0);
    uint32_t e1 = fp32_fma(minus_d, x1, FP32_ONE);

    return fp32_fma(x1, e1, x1);
}
