// ============================================================================
// fp_bench.cpp : random checks of the multiply-add and the adder
// ============================================================================

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>

#include "Vfp_bench.h"
#include "verilated.h"

extern "C" {
#include "fp32.h"
}

// ============================================================================
// Random numbers
// ============================================================================

static uint64_t random_state = 1;

static uint64_t random_next()
{
    uint64_t z = (random_state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

static uint32_t random_below(uint32_t limit)
{
    return (uint32_t)(random_next() % limit);
}

static uint32_t random_range(int low, int high)
{
    return (uint32_t)(low + (int)random_below((uint32_t)(high - low + 1)));
}

static bool chance(uint32_t percent)
{
    return random_below(100) < percent;
}

// ============================================================================
// Bit patterns
// ============================================================================

static float to_float(uint32_t bits)
{
    float value;
    memcpy(&value, &bits, 4);
    return value;
}

static uint32_t to_bits(float value)
{
    uint32_t bits;
    memcpy(&bits, &value, 4);
    return bits;
}

static uint32_t pack(uint32_t sign, uint32_t exponent, uint32_t fraction)
{
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF);
}

// Fractions with long runs of ones or zeros reach the rounding carries.
static uint32_t random_fraction()
{
    switch (random_below(8)) {
    case 0:  return 0;
    case 1:  return 0x7FFFFF;
    case 2:  return 0x7FFFFF ^ (1u << random_below(23));
    case 3:  return 1u << random_below(23);
    case 4:  return (0x7FFFFFu >> random_below(23)) << random_below(4);
    case 5:  return (uint32_t)random_next() & 0x7FFFFF & ~((1u << random_below(23)) - 1);
    default: return (uint32_t)random_next() & 0x7FFFFF;
    }
}

static uint32_t random_operand()
{
    uint32_t sign = random_below(2);
    uint32_t pick = random_below(100);

    if (pick < 35) return pack(sign, random_range(100, 154), random_fraction());
    if (pick < 50) return (uint32_t)random_next();
    if (pick < 60) return pack(sign, random_range(1, 254), random_fraction());
    if (pick < 68) return pack(sign, random_range(230, 254), random_fraction());
    if (pick < 76) return pack(sign, random_range(1, 24), random_fraction());
    if (pick < 82) return pack(sign, 0, (uint32_t)random_next());
    if (pick < 88) return pack(sign, 0, 0);
    if (pick < 92) return pack(sign, 255, 0);
    if (pick < 95) return pack(random_below(2), 255, 1 + random_below(0x7FFFFF));
    return pack(sign, 127, random_below(4));
}

// Nudge a value by a few units in the last place, or change its exponent.
static uint32_t perturb(uint32_t value)
{
    uint32_t shape = random_below(6);

    if (shape == 0) return value;
    if (shape == 1) return value + random_below(4);
    if (shape == 2) return value - random_below(4);
    if (shape == 3) return value ^ (1u << random_below(23));
    if (shape == 4) return value + (random_below(3) << 23) - (1u << 23);
    return (value & ~0xFFFu) | (random_below(0x1000));
}

// Exponent field of the exact product, where it is in range.
static int product_field(uint32_t a, uint32_t b)
{
    return (int)((a >> 23) & 0xFF) + (int)((b >> 23) & 0xFF) - 127;
}

struct Triple {
    uint32_t a;
    uint32_t b;
    uint32_t c;
};

static Triple random_triple()
{
    Triple t;
    uint32_t pick = random_below(100);

    t.a = random_operand();
    t.b = random_operand();
    t.c = random_operand();

    if (pick < 25) {
        // cancellation against the rounded product
        t.a = pack(random_below(2), random_range(60, 190), random_fraction());
        t.b = pack(random_below(2), random_range(60, 190), random_fraction());
        t.c = perturb(to_bits(-(float)((double)to_float(t.a) * (double)to_float(t.b))));
    } else if (pick < 40) {
        // addend exponent near the product's
        t.a = pack(random_below(2), random_range(40, 210), random_fraction());
        t.b = pack(random_below(2), random_range(40, 210), random_fraction());
        int field = product_field(t.a, t.b) + (int)random_range(-26, 26);
        if (field >= 1 && field <= 254)
            t.c = pack(random_below(2), (uint32_t)field, random_fraction());
    } else if (pick < 50) {
        // product near overflow
        t.a = pack(random_below(2), random_range(127, 254), random_fraction());
        int field = 254 + (int)random_range(-2, 1) - (int)((t.a >> 23) & 0xFF) + 127;
        if (field >= 1 && field <= 254)
            t.b = pack(random_below(2), (uint32_t)field, random_fraction());
        if (chance(50))
            t.c = pack(random_below(2), random_range(250, 254), random_fraction());
    } else if (pick < 62) {
        // product near 2^-126
        t.a = pack(random_below(2), random_range(1, 127), random_fraction());
        int field = 1 + (int)random_range(-3, 2) - (int)((t.a >> 23) & 0xFF) + 127;
        if (field >= 1 && field <= 254)
            t.b = pack(random_below(2), (uint32_t)field, random_fraction());
        if (chance(60))
            t.c = pack(random_below(2), random_range(0, 3), random_fraction());
        if (chance(30))
            t.c = perturb(to_bits(-(float)((double)to_float(t.a) * (double)to_float(t.b))));
    } else if (pick < 67) {
        // multiply by one, as the adder does
        t.b = pack(random_below(2), 127, 0);
    }
    return t;
}

// ============================================================================
// Host reference
// ============================================================================

// The host's fmaf keeps subnormals. Flushing its inputs gives rule 1, and
// flushing its subnormal results gives rule 6, except for a result of exactly
// 2^-126. The exact value then lies within half a subnormal step of 2^-126,
// and rounding with an unbounded exponent may give 2^-126 or zero, so such a
// result is left to the reference model.
static uint32_t flush_input(uint32_t x)
{
    return ((x >> 23) & 0xFF) == 0 ? (x & 0x80000000u) : x;
}

static bool host_fma(uint32_t a, uint32_t b, uint32_t c, uint32_t &out)
{
    float r = fmaf(to_float(flush_input(a)), to_float(flush_input(b)), to_float(flush_input(c)));
    uint32_t bits = to_bits(r);

    if (std::isnan(r)) {
        out = 0x7FC00000u;
        return true;
    }
    if ((bits & 0x7FFFFFFFu) == 0x00800000u)
        return false;
    if (((bits >> 23) & 0xFF) == 0)
        bits &= 0x80000000u;
    out = bits;
    return true;
}

// ============================================================================
// Directed cases
// ============================================================================

// Expected values worked out by hand from the arithmetic rules. They are
// issued first and also hold the reference model to the rules.
struct Directed {
    uint32_t a;
    uint32_t b;
    uint32_t c;
    uint32_t expect;
};

static const Directed fma_directed[] = {
    {0x3F800000u, 0x40000000u, 0x3F800000u, 0x40400000u},   // 1 * 2 + 1
    {0x00000001u, 0x3F800000u, 0x3F800000u, 0x3F800000u},   // subnormal read as zero
    {0x80400000u, 0x3F800000u, 0x80000000u, 0x80000000u},   // -0 * 1 - 0
    {0x7FC00001u, 0x3F800000u, 0x3F800000u, 0x7FC00000u},   // NaN operands
    {0x3F800000u, 0xFF800001u, 0x3F800000u, 0x7FC00000u},
    {0x3F800000u, 0x3F800000u, 0x7F812345u, 0x7FC00000u},
    {0x7F800000u, 0x00000000u, 0x3F800000u, 0x7FC00000u},   // infinity times zero
    {0x00000010u, 0xFF800000u, 0x3F800000u, 0x7FC00000u},
    {0x7F800000u, 0x3F800000u, 0xFF800000u, 0x7FC00000u},   // infinity minus infinity
    {0x7F800000u, 0x3F800000u, 0x7FC00000u, 0x7FC00000u},
    {0x7F800000u, 0xBF800000u, 0x3F800000u, 0xFF800000u},   // infinite product
    {0x3F800000u, 0x3F800000u, 0xFF800000u, 0xFF800000u},   // infinite addend
    {0x7F800000u, 0x7F800000u, 0x7F800000u, 0x7F800000u},
    {0x7F7FFFFFu, 0x3F800000u, 0x73000000u, 0x7F800000u},   // tie above the largest
    {0x7F7FFFFFu, 0x3F800000u, 0x72800000u, 0x7F7FFFFFu},
    {0x5F800000u, 0x5F800000u, 0x00000000u, 0x7F800000u},   // 2^128
    {0xDF800000u, 0x5F800000u, 0x00000000u, 0xFF800000u},
    {0x00800000u, 0x3F000000u, 0x00000000u, 0x00000000u},   // 2^-127 flushed
    {0x80800000u, 0x3F000000u, 0x00000000u, 0x80000000u},
    {0x00800001u, 0x3F7FFFFEu, 0x00000000u, 0x00800000u},   // rounds up to 2^-126
    {0x00800000u, 0x3F7FFFFFu, 0x00000000u, 0x00000000u},   // 24 ones at 2^-127
    {0x3F800000u, 0x3F800000u, 0xBF800000u, 0x00000000u},   // exact cancellation
    {0xBF800000u, 0x3F800000u, 0x3F800000u, 0x00000000u},
    {0x00000000u, 0x3F800000u, 0x80000000u, 0x00000000u},   // zero signs
    {0x80000000u, 0x3F800000u, 0x80000000u, 0x80000000u},
    {0xBF800000u, 0x00000000u, 0x80000000u, 0x80000000u},
    {0x00000000u, 0x40A00000u, 0x12345678u, 0x12345678u},   // zero product
    {0x80000000u, 0x40A00000u, 0x00800000u, 0x00800000u},
    {0x3F800001u, 0x3F800001u, 0xBF800002u, 0x28800000u},   // 2^-46 left
    {0x3F800000u, 0x33800000u, 0x4B000000u, 0x4B000000u},
    {0x3F800001u, 0x3F800000u, 0x33800000u, 0x3F800002u},   // tie to even
    {0xBF800000u, 0x3F800000u, 0x3F800001u, 0x34000000u},
    {0x3F800000u, 0xB3800000u, 0x4B000000u, 0x4B000000u},
    {0x3F800000u, 0x3F800000u, 0xB3000000u, 0x3F800000u},
    {0x3F800000u, 0x3F800000u, 0xB3000001u, 0x3F7FFFFFu},
};

static const Directed add_directed[] = {
    {0x3F800000u, 0x3F800000u, 0x3F800000u, 0x40000000u},
    {0x3F800000u, 0x3F800000u, 0xBF800000u, 0x00000000u},
    {0x80000000u, 0x3F800000u, 0x80000000u, 0x80000000u},
    {0x80000000u, 0x3F800000u, 0x00000000u, 0x00000000u},
    {0x7F800000u, 0x3F800000u, 0xFF800000u, 0x7FC00000u},
    {0x7F7FFFFFu, 0x3F800000u, 0x7F7FFFFFu, 0x7F800000u},
    {0x00800000u, 0x3F800000u, 0x80800001u, 0x80000000u},
    {0x00C00000u, 0x3F800000u, 0x80800000u, 0x00000000u},
    {0x00000001u, 0x3F800000u, 0x3F800000u, 0x3F800000u},
    {0x4B000000u, 0x3F800000u, 0x3F000000u, 0x4B000000u},
    {0x4B000001u, 0x3F800000u, 0x3F000000u, 0x4B000002u},
    {0xFF800000u, 0x3F800000u, 0x7FC00000u, 0x7FC00000u},
};

static const size_t FMA_DIRECTED = sizeof fma_directed / sizeof fma_directed[0];
static const size_t ADD_DIRECTED = sizeof add_directed / sizeof add_directed[0];

static bool model_matches_table()
{
    bool good = true;

    for (size_t i = 0; i < FMA_DIRECTED; i++) {
        const Directed &d = fma_directed[i];
        uint32_t model = fp32_fma(d.a, d.b, d.c);
        if (model != d.expect) {
            printf("model differs from the table: fma(%08x, %08x, %08x) = %08x, expected %08x\n",
                   d.a, d.b, d.c, model, d.expect);
            good = false;
        }
    }
    for (size_t i = 0; i < ADD_DIRECTED; i++) {
        const Directed &d = add_directed[i];
        uint32_t model = fp32_add(d.a, d.c);
        if (model != d.expect) {
            printf("model differs from the table: add(%08x, %08x) = %08x, expected %08x\n",
                   d.a, d.c, model, d.expect);
            good = false;
        }
    }
    return good;
}

// ============================================================================
// Checks
// ============================================================================

struct Totals {
    uint64_t checked     = 0;
    uint64_t host_checked = 0;
    uint64_t host_skipped = 0;
    uint64_t failures    = 0;
    uint64_t model_host  = 0;
    uint64_t control     = 0;
    uint64_t nan         = 0;
    uint64_t infinite    = 0;
    uint64_t zero        = 0;
    uint64_t lowest      = 0;
    uint64_t highest     = 0;
    uint64_t bypassed    = 0;
};

static Totals fma_totals;
static Totals add_totals;
static int    reports = 0;

static void classify(Totals &totals, uint32_t expect)
{
    uint32_t field = (expect >> 23) & 0xFF;

    if (field == 255 && (expect & 0x7FFFFF)) totals.nan++;
    else if (field == 255)                   totals.infinite++;
    else if (field == 0)                     totals.zero++;
    else if (field == 1)                     totals.lowest++;
    else if (field == 254)                   totals.highest++;
}

// Reference result of fma(a, b, c): the model, cross-checked with the host.
static uint32_t reference(Totals &totals, const char *unit, uint32_t a, uint32_t b, uint32_t c)
{
    uint32_t model = fp32_fma(a, b, c);
    uint32_t host;

    if (host_fma(a, b, c, host)) {
        totals.host_checked++;
        if (host != model) {
            totals.model_host++;
            if (reports++ < 20)
                printf("model and host differ (%s): a=%08x b=%08x c=%08x model=%08x host=%08x\n",
                       unit, a, b, c, model, host);
        }
    } else {
        totals.host_skipped++;
    }
    classify(totals, model);
    return model;
}

// ============================================================================
// Pipelines in flight
// ============================================================================

static const int FMA_LATENCY = 6;
static const int ADD_LATENCY = 4;

struct Flight {
    bool     valid;
    uint16_t tag;
    uint32_t a;
    uint32_t b;
    uint32_t c;
    uint32_t expect;
    uint32_t controls;
};

static Flight fma_flight[8];
static Flight add_flight[8];

static void check(Totals &totals, const char *unit, const Flight &f, bool valid,
                  uint32_t result, uint16_t tag, uint64_t cycle)
{
    if (valid != f.valid) {
        totals.control++;
        totals.failures++;
        if (reports++ < 20)
            printf("%s cycle %llu: result_valid %d, expected %d\n", unit,
                   (unsigned long long)cycle, valid, f.valid);
        return;
    }
    if (!valid)
        return;
    totals.checked++;
    if (tag != f.tag) {
        totals.control++;
        totals.failures++;
        if (reports++ < 20)
            printf("%s cycle %llu: tag %04x, expected %04x\n", unit,
                   (unsigned long long)cycle, tag, f.tag);
    }
    if (result != f.expect) {
        totals.failures++;
        if (reports++ < 20)
            printf("%s cycle %llu: a=%08x b=%08x c=%08x controls=%03x result %08x, expected %08x\n",
                   unit, (unsigned long long)cycle, f.a, f.b, f.c, f.controls, result, f.expect);
    }
}

// ============================================================================
// Main loop
// ============================================================================

enum Mode { MODE_RANDOM, MODE_CHAIN, MODE_ROTATE, MODE_COUNT };

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);

    uint64_t cycles = 4000000;
    const char *arg;

    if ((arg = Verilated::commandArgsPlusMatch("cycles=")) && *arg)
        cycles = strtoull(strchr(arg, '=') + 1, nullptr, 0);
    if ((arg = Verilated::commandArgsPlusMatch("seed=")) && *arg)
        random_state = strtoull(strchr(arg, '=') + 1, nullptr, 0);
    printf("fp bench: %llu cycles, seed %llu\n", (unsigned long long)cycles,
           (unsigned long long)random_state);

    if (!model_matches_table()) {
        printf("FAIL\n");
        return 1;
    }

    Vfp_bench *top = new Vfp_bench;
    Mode mode = MODE_RANDOM;
    uint32_t reset_left = 4;

    memset(fma_flight, 0, sizeof fma_flight);
    memset(add_flight, 0, sizeof add_flight);

    top->clk = 0;
    top->rst = 1;
    top->eval();

    for (uint64_t cycle = 0; cycle < cycles; cycle++) {
        Flight &fma_due = fma_flight[(cycle - FMA_LATENCY) & 7];
        Flight &add_due = add_flight[(cycle - ADD_LATENCY) & 7];

        // results of this cycle, from the first reset on
        if (cycle > 0) {
            check(fma_totals, "fma", fma_due, top->fma_result_valid, top->fma_result,
                  top->fma_result_tag, cycle);
            check(add_totals, "add", add_due, top->add_result_valid, top->add_result,
                  top->add_result_tag, cycle);
        }

        if (cycle % 20000 == 0)
            mode = (Mode)random_below(MODE_COUNT);

        bool reset = reset_left > 0;
        if (reset)
            reset_left--;
        else if (cycle > 100 && random_below(50000) == 0)
            reset_left = 1 + random_below(3);
        top->rst = reset;

        // multiply-add operands
        Flight &fma_next = fma_flight[cycle & 7];

        // Chains only pass on finite results, so that they do not settle
        // on a NaN or an infinity.
        bool finite = ((fma_due.expect >> 23) & 0xFF) != 0xFF;
        bool ready  = cycle >= FMA_LATENCY && fma_due.valid && !reset
                   && (mode == MODE_RANDOM || finite);
        bool issue = false;
        uint32_t bypass = 0;

        if (mode == MODE_RANDOM) {
            issue = chance(85);
            if (ready)
                bypass = (uint32_t)random_below(8) & (uint32_t)random_below(8);
        } else if (mode == MODE_CHAIN) {
            issue = cycle % FMA_LATENCY == 0;
            if (ready)
                bypass = 4 | (chance(20) ? 1 : 0) | (chance(20) ? 2 : 0);
        } else {
            issue = true;
            if (ready)
                bypass = 4 | (chance(10) ? 1 : 0);
        }

        Triple t = random_triple();
        if (mode != MODE_RANDOM) {
            t.a = pack(random_below(2), random_range(110, 135), random_fraction());
            t.b = pack(random_below(2), random_range(110, 135), random_fraction());
        }
        uint32_t negate_a = random_below(2);
        uint32_t negate_c = random_below(2);
        size_t   fma_step = cycle - 4;

        if (cycle >= 4 && fma_step < FMA_DIRECTED) {
            t.a      = fma_directed[fma_step].a;
            t.b      = fma_directed[fma_step].b;
            t.c      = fma_directed[fma_step].c;
            issue    = true;
            bypass   = 0;
            negate_a = 0;
            negate_c = 0;
        }
        uint32_t previous = fma_due.expect;
        uint32_t op_a = ((bypass & 1) ? previous : t.a) ^ (negate_a << 31);
        uint32_t op_b = (bypass & 2) ? previous : t.b;
        uint32_t op_c = ((bypass & 4) ? previous : t.c) ^ (negate_c << 31);

        top->fma_issue    = issue;
        top->fma_a        = t.a;
        top->fma_b        = t.b;
        top->fma_c        = t.c;
        top->fma_bypass_a = bypass & 1;
        top->fma_bypass_b = (bypass >> 1) & 1;
        top->fma_bypass_c = (bypass >> 2) & 1;
        top->fma_negate_a = negate_a;
        top->fma_negate_c = negate_c;
        top->fma_tag      = (uint16_t)random_next();

        fma_next.valid    = issue && !reset;
        fma_next.tag      = top->fma_tag;
        fma_next.a        = op_a;
        fma_next.b        = op_b;
        fma_next.c        = op_c;
        fma_next.controls = bypass | (negate_a << 4) | (negate_c << 8);
        fma_next.expect   = fma_next.valid ? reference(fma_totals, "fma", op_a, op_b, op_c) : 0;
        if (fma_next.valid && bypass)
            fma_totals.bypassed++;

        // adder operands
        Flight &add_next = add_flight[cycle & 7];
        Triple s = random_triple();
        uint32_t negate_b = random_below(2);
        uint32_t pick = random_below(100);

        if (pick < 30) {
            s.c = pack(random_below(2), (s.a >> 23) & 0xFF, random_fraction());
        } else if (pick < 50) {
            s.c = perturb(s.a ^ 0x80000000u);
        } else if (pick < 60) {
            s.a = pack(random_below(2), random_range(1, 3), random_fraction());
            s.c = pack(random_below(2), random_range(0, 3), random_fraction());
        } else if (pick < 70) {
            s.a = pack(random_below(2), random_range(252, 254), random_fraction());
            s.c = pack(random_below(2), random_range(240, 254), random_fraction());
        }

        size_t add_step = cycle - 4;
        bool   add_issue = chance(85);

        if (cycle >= 4 && add_step < ADD_DIRECTED) {
            s.a       = add_directed[add_step].a;
            s.c       = add_directed[add_step].c;
            negate_b  = 0;
            add_issue = true;
        }

        top->add_issue    = add_issue;
        top->add_a        = s.a;
        top->add_b        = s.c;
        top->add_negate_b = negate_b;
        top->add_tag      = (uint16_t)random_next();

        add_next.valid    = top->add_issue && !reset;
        add_next.tag      = top->add_tag;
        add_next.a        = s.a;
        add_next.b        = 0x3F800000u;
        add_next.c        = s.c ^ (negate_b << 31);
        add_next.controls = negate_b << 8;
        add_next.expect   = add_next.valid ? reference(add_totals, "add", s.a, 0x3F800000u, add_next.c) : 0;

        // A reset drops every operation in flight.
        if (reset) {
            for (int back = 1; back < FMA_LATENCY; back++)
                fma_flight[(cycle - back) & 7].valid = false;
            for (int back = 1; back < ADD_LATENCY; back++)
                add_flight[(cycle - back) & 7].valid = false;
        }

        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
    }

    top->final();
    delete top;

    const Totals *all[2] = {&fma_totals, &add_totals};
    const char *names[2] = {"fma", "add"};
    bool pass = true;

    for (int unit = 0; unit < 2; unit++) {
        const Totals &t = *all[unit];
        printf("%s: %llu checked, %llu failed (%llu control), host %llu checked %llu skipped, "
               "model/host %llu, bypassed %llu\n",
               names[unit], (unsigned long long)t.checked, (unsigned long long)t.failures,
               (unsigned long long)t.control, (unsigned long long)t.host_checked,
               (unsigned long long)t.host_skipped, (unsigned long long)t.model_host,
               (unsigned long long)t.bypassed);
        printf("%s results: %llu NaN, %llu infinite, %llu zero, %llu at 2^-126, %llu at 2^127\n",
               names[unit], (unsigned long long)t.nan, (unsigned long long)t.infinite,
               (unsigned long long)t.zero, (unsigned long long)t.lowest,
               (unsigned long long)t.highest);
        if (t.failures || t.model_host || t.checked < cycles / 8)
            pass = false;
    }
    printf("%s\n", pass ? "PASS" : "FAIL");
    return pass ? 0 : 1;
}
