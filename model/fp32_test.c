/* ==========================================================================
 * fp32_test.c : binary32 model against host fmaf and rules
 * ========================================================================== */

#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "fp32.h"

static uint64_t random_state = UINT64_C(0x9E3779B97F4A7C15);

static uint32_t next_random(void)
{
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (uint32_t)(random_state >> 16);
}

static float as_float(uint32_t bits)
{
    float value;
    memcpy(&value, &bits, 4);
    return value;
}

static uint32_t as_bits(float value)
{
    uint32_t bits;
    memcpy(&bits, &value, 4);
    return bits;
}

/* random normal operand with a biased exponent in [low, high] */
static uint32_t random_operand(unsigned low, unsigned high)
{
    uint32_t word     = next_random();
    uint32_t exponent = low + next_random() % (high - low + 1);
    return (word & 0x807FFFFFu) | (exponent << 23);
}

static long failures;
static int  broken;

static void expect(const char *what, uint32_t a, uint32_t b, uint32_t c,
                   uint32_t model, uint32_t wanted)
{
    if (broken && (a & 0x3FF) == 0x155)
        model ^= 1;
    if (model != wanted) {
        if (failures < 10)
            printf("FAIL %s a=%08X b=%08X c=%08X model=%08X expected=%08X\n",
                   what, a, b, c, model, wanted);
        failures++;
    }
}

/* ==========================================================================
 * Rules of the arithmetic, one case each
 * ========================================================================== */

struct rule_case {
    uint32_t a, b, c, result;
    const char *name;
};

static const struct rule_case rule_cases[] = {
    { 0x00400000, 0x3F800000, 0x80000000, 0x00000000, "subnormal input reads as +0"  },
    { 0x80400000, 0x3F800000, 0x80000000, 0x80000000, "subnormal input reads as -0"  },
    { 0x00000001, 0x3F800000, 0x40000000, 0x40000000, "zero product returns addend"  },
    { 0x7FC00001, 0x3F800000, 0x3F800000, 0x7FC00000, "NaN input gives canonical"    },
    { 0xFF800001, 0x00000000, 0x00000000, 0x7FC00000, "signalling NaN canonical"     },
    { 0x7F800000, 0x00000000, 0x3F800000, 0x7FC00000, "infinity times zero"          },
    { 0x7F800000, 0x00400000, 0x3F800000, 0x7FC00000, "infinity times subnormal"     },
    { 0x7F800000, 0x3F800000, 0xFF800000, 0x7FC00000, "infinity minus infinity"      },
    { 0x7F800000, 0xBF800000, 0x3F800000, 0xFF800000, "infinite product"             },
    { 0x3F800000, 0x3F800000, 0xFF800000, 0xFF800000, "infinite addend"              },
    { 0x7F7FFFFF, 0x40000000, 0x00000000, 0x7F800000, "overflow to infinity"         },
    { 0xFF7FFFFF, 0x40000000, 0x00000000, 0xFF800000, "overflow to minus infinity"   },
    { 0x7F7FFFFF, 0x3F800000, 0x73000000, 0x7F800000, "rounds up to 2^128"           },
    { 0x7F7FFFFF, 0x3F800000, 0x72FFFFFF, 0x7F7FFFFF, "stays below 2^128"            },
    { 0x00800000, 0x3F000000, 0x00000000, 0x00000000, "product flushes"              },
    { 0x80800000, 0x3F000000, 0x00000000, 0x80000000, "product flushes negative"     },
    { 0x3F7FFFFE, 0x00800001, 0x80000000, 0x00800000, "rounds up to 2^-126"          },
    { 0x00FFFFFF, 0x3F000000, 0x80000000, 0x00000000, "exact below 2^-126 flushes"   },
    { 0x00800001, 0x3F800000, 0x80800000, 0x00000000, "difference flushes"           },
    { 0x3F800000, 0x3F800000, 0xBF800000, 0x00000000, "exact cancellation is +0"     },
    { 0xBF800000, 0x3F800000, 0x3F800000, 0x00000000, "exact cancellation is +0 too" },
    { 0x80000000, 0x3F800000, 0x80000000, 0x80000000, "-0 plus -0"                   },
    { 0x00000000, 0xBF800000, 0x80000000, 0x80000000, "+0 times -1 plus -0"          },
    { 0x80000000, 0x3F800000, 0x00000000, 0x00000000, "-0 plus +0"                   },
    { 0x80400000, 0x3F800000, 0x80400000, 0x80000000, "two negative subnormals"      },
    { 0x3F800001, 0x3F800001, 0xBF800002, 0x28800000, "exact low product bits"       },
    { 0x4B800000, 0x3F800000, 0x3F800000, 0x4B800000, "tie to even, down"            },
    { 0x4B800001, 0x3F800000, 0x3F800000, 0x4B800002, "tie to even, up"              },
    { 0x3F800000, 0x3F800000, 0x33800000, 0x3F800000, "half ulp tie, down"           },
    { 0x3F800000, 0x3F800000, 0x33800001, 0x3F800001, "just over half ulp"           },
    { 0x3F800000, 0x3F800000, 0xB3000000, 0x3F800000, "quarter ulp below 1"          },
    { 0x3F800000, 0x3F800000, 0xB3000001, 0x3F7FFFFF, "just over quarter ulp below 1"},
};

static void check_rules(void)
{
    size_t n;

    for (n = 0; n < sizeof rule_cases / sizeof rule_cases[0]; n++) {
        const struct rule_case *rule = &rule_cases[n];
        expect(rule->name, rule->a, rule->b, rule->c,
               fp32_fma(rule->a, rule->b, rule->c), rule->result);
    }
    expect("add", 0x3F800000, 0, 0x40000000, fp32_add(0x3F800000, 0x40000000), 0x40400000);
    expect("mul", 0x80000000, 0, 0, fp32_mul(0x00000000, 0x00000000), 0x00000000);
    expect("mul sign", 0xBF800000, 0, 0, fp32_mul(0xBF800000, 0x00000000), 0x80000000);
    expect("seed 1.0", 0x3F800000, 0, 0, fp32_seed(0x3F800000), 0x3F7F0000);
    expect("seed large", 0x7E800000, 0, 0, fp32_seed(0x7E800000), 0x00000000);
    expect("seed large neg", 0xFE800000, 0, 0, fp32_seed(0xFE800000), 0x80000000);
    printf("rule cases       %lu\n", (unsigned long)(n + 5));
}

/* ==========================================================================
 * Random operands against the host
 * ========================================================================== */

static long check_host(long count)
{
    long n;

    for (n = 0; n < count; n++) {
        uint32_t a = random_operand(100, 154);
        uint32_t b = random_operand(100, 154);
        uint32_t c;

        /* Every fourth addend is near minus the product, which exercises the
         * cancellation path. */
        switch (n & 3) {
        case 0:
            c = as_bits(-(as_float(a) * as_float(b)));
            c ^= next_random() & 0xF;
            break;
        case 1:
            c = random_operand(60, 194);
            break;
        default:
            c = random_operand(((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 - 30,
                               ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + 30);
            break;
        }
        expect("fmaf", a, b, c, fp32_fma(a, b, c),
               as_bits(fmaf(as_float(a), as_float(b), as_float(c))));
    }
    return count;
}

static long check_recip(long count)
{
    long n;
    double worst = 0.0;

    for (n = 0; n < count; n++) {
        uint32_t d = random_operand(3, 250);
        double exact = 1.0 / (double)as_float(d);
        double error = fabs(((double)as_float(fp32_recip(d)) - exact) / exact);

        if (error > worst)
            worst = error;
        if (error > 2.4e-7) {
            if (failures < 10)
                printf("FAIL recip d=%08X error %.3e\n", d, error);
            failures++;
        }
    }
    printf("recip operands   %ld, worst relative error %.3e\n", count, worst);
    return count;
}

int main(int argc, char **argv)
{
    long count = 4000000;
    int n;

    for (n = 1; n < argc; n++) {
        if (strcmp(argv[n], "--break") == 0)
            broken = 1;
        else
            count = atol(argv[n]);
    }

    check_rules();
    printf("fmaf operands    %ld\n", check_host(count));
    check_recip(count / 8);

    if (failures) {
        printf("fp32 test FAILED, %ld mismatches\n", failures);
        return 1;
    }
    printf("fp32 test passed\n");
    return 0;
}
