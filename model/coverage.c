/* ==========================================================================
 * coverage.c : arithmetic through each unit, with event counts
 * ========================================================================== */

#include <stdio.h>
#include <string.h>

#include "coverage.h"
#include "fp32.h"

long coverage[UNITS][EVENTS];

const char *const unit_name[UNITS] = {
    "injection adder", "substitution FMA", "refactor FMA", "branch lanes"
};

const char *const event_name[EVENTS] = {
    "operations", "subnormal input", "+0 result", "-0 result", "flush",
    "cancellation", "overflow", "infinity", "NaN"
};

static int exponent(uint32_t x)
{
    return (int)((x >> 23) & 0xFF);
}

static int subnormal(uint32_t x)
{
    return exponent(x) == 0 && (x & 0x7FFFFF) != 0;
}

static double value(uint32_t x)
{
    float narrow;

    if (exponent(x) == 0)
        x &= FP32_SIGN;
    memcpy(&narrow, &x, 4);
    return (double)narrow;
}

/* The event checks use host doubles. They only count, and never change the
 * result, which comes from the integer model. */
uint32_t unit_fma(int unit, uint32_t a, uint32_t b, uint32_t c)
{
    uint32_t result = fp32_fma(a, b, c);
    long *count = coverage[unit];
    int finite = exponent(a) != 255 && exponent(b) != 255 && exponent(c) != 255;
    double product = value(a) * value(b), exact = product + value(c);

    count[EVENT_OPERATIONS]++;
    if (subnormal(a) || subnormal(b) || subnormal(c))
        count[EVENT_SUBNORMAL_INPUT]++;
    if (result == 0)
        count[EVENT_PLUS_ZERO]++;
    if (result == FP32_NEG_ZERO)
        count[EVENT_MINUS_ZERO]++;
    if (finite && (result & ~FP32_SIGN) == 0 && exact != 0.0)
        count[EVENT_FLUSH]++;
    if (finite && exact == 0.0 && product != 0.0 && value(c) != 0.0)
        count[EVENT_CANCEL]++;
    if (finite && (result & ~FP32_SIGN) == FP32_INF)
        count[EVENT_OVERFLOW]++;
    if ((result & ~FP32_SIGN) == FP32_INF)
        count[EVENT_INFINITY]++;
    if (result == FP32_NAN)
        count[EVENT_NAN]++;
    return result;
}

uint32_t unit_recip(int unit, uint32_t d)
{
    uint32_t minus_d = d ^ FP32_SIGN;
    uint32_t x0 = fp32_seed(d);
    uint32_t e0 = unit_fma(unit, minus_d, x0, FP32_ONE);
    uint32_t x1 = unit_fma(unit, x0, e0, x0);
    uint32_t e1 = unit_fma(unit, minus_d, x1, FP32_ONE);

    return unit_fma(unit, x1, e1, x1);
}

/* ==========================================================================
 * Case description
 * ========================================================================== */

void describe_coverage(FILE *file)
{
    int unit, event;

    fprintf(file, "\nArithmetic events over the steps\n");
    fprintf(file, "  %-17s", "");
    for (unit = 0; unit < UNITS; unit++)
        fprintf(file, " %17s", unit_name[unit]);
    fprintf(file, "\n");
    for (event = 0; event < EVENTS; event++) {
        fprintf(file, "  %-17s", event_name[event]);
        for (unit = 0; unit < UNITS; unit++)
            fprintf(file, " %17ld", coverage[unit][event]);
        fprintf(file, "\n");
    }
}
