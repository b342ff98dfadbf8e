// ============================================================================
// lanes_bench.cpp : branch update lanes against the reference arithmetic
// ============================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <vector>

#include "Vbranch_unit.h"
#include "verilated.h"

extern "C" {
#include "fp32.h"
}

#ifndef LANES
#error "LANES must be given"
#endif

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

static bool chance(uint32_t percent)
{
    return random_below(100) < percent;
}

// Mostly ordinary values, with zeros, flushed subnormals, infinities, NaNs
// and values near the ends of the range mixed in.
static uint32_t random_value(uint32_t corner_percent)
{
    uint32_t sign = (uint32_t)(random_next() & 1) << 31;
    uint32_t fraction = (uint32_t)random_next() & 0x7FFFFF;

    if (chance(corner_percent)) {
        switch (random_below(7)) {
        case 0:  return sign;
        case 1:  return sign | fraction;
        case 2:  return sign | FP32_INF;
        case 3:  return sign | FP32_INF | (fraction | 1);
        case 4:  return sign | ((250 + random_below(5)) << 23) | fraction;
        case 5:  return sign | ((1 + random_below(4)) << 23) | fraction;
        default: return sign | (127u << 23);
        }
    }
    return sign | ((112 + random_below(32)) << 23) | fraction;
}

// ============================================================================
// Network
// ============================================================================

struct Network {
    unsigned branch_count;
    uint32_t coef[256][4];
    uint64_t state[256];
    uint64_t node[2][128];
    uint32_t sw_sampled;
    uint32_t step_count;
    uint32_t line_cfg[16];
};

enum { RESISTOR, INDUCTOR, CAPACITOR, SWITCH, LINE_END };

static void set_coef(Network &net, unsigned k, uint32_t g, uint32_t open, unsigned node1,
                     bool ground1, unsigned node2, bool ground2, unsigned type,
                     unsigned sw, unsigned line)
{
    net.coef[k][0] = g;
    net.coef[k][1] = open;
    net.coef[k][2] = (node1 & 0x7F) | (ground1 ? 1u << 7 : 0) | ((node2 & 0x7F) << 8)
                   | (ground2 ? 1u << 15 : 0) | ((type & 7) << 16) | ((sw & 31) << 19)
                   | ((line & 15) << 24);
    net.coef[k][3] = (uint32_t)random_next() & 0xF0000000u;
}

struct Expected {
    uint64_t state[256];
    std::vector<uint64_t> tx;
};

static void reference(const Network &net, Expected &out)
{
    memcpy(out.state, net.state, sizeof out.state);
    out.tx.clear();
    for (unsigned k = 0; k < net.branch_count; k++) {
        uint32_t word2 = net.coef[k][2];
        unsigned node1 = word2 & 0x7F, node2 = (word2 >> 8) & 0x7F;
        bool ground1 = word2 >> 7 & 1, ground2 = word2 >> 15 & 1;
        unsigned type = word2 >> 16 & 7, sw = word2 >> 19 & 31, line = word2 >> 24 & 15;
        uint32_t v1 = ground1 ? 0 : (uint32_t)net.node[0][node1];
        uint32_t v2 = ground2 ? 0 : (uint32_t)net.node[1][node2];
        uint32_t g = net.coef[k][0];
        uint32_t history = (uint32_t)(net.state[k] >> 32);
        uint32_t v, i, h;

        if (type == SWITCH && !(net.sw_sampled >> sw & 1))
            g = net.coef[k][1];
        v = fp32_fma(v1, FP32_ONE, v2 ^ FP32_SIGN);
        i = fp32_fma(g, v, history);
        if (type == INDUCTOR)
            h = fp32_fma(g, v, i);
        else if (type == CAPACITOR || type == LINE_END)
            h = fp32_fma(g ^ FP32_SIGN, v, i ^ FP32_SIGN);
        else
            h = fp32_fma(0, v, 0);
        out.state[k] = (uint64_t)v | (uint64_t)h << 32;

        uint32_t cfg = net.line_cfg[line];
        if (type == LINE_END && (cfg >> 31 & 1)) {
            unsigned delay = cfg >> 12 & 31;
            unsigned slot = (net.step_count + (delay ? delay : 32)) & 31;
            unsigned far_end = cfg >> 8 & 15;
            out.tx.push_back((uint64_t)h | (uint64_t)far_end << 32 | (uint64_t)slot << 36);
        }
    }
}

// ============================================================================
// Bench
// ============================================================================

struct Bench {
    Vbranch_unit *dut;
    uint64_t cycle = 0;
    unsigned failures = 0;

    uint32_t coef[256][4];
    uint64_t bstate[2][128];
    uint64_t node[2][128];

    bool coef_read = false;
    unsigned coef_addr = 0;
    bool bstate_read[2] = {false, false};
    uint64_t bstate_data[2] = {0, 0};
    bool node_read[2] = {false, false};
    uint64_t node_data[2] = {0, 0};

    unsigned tx_count = 0;
    uint32_t tx_take_percent = 100;
    std::vector<uint64_t> tx_words;
    unsigned writes[256];

    void fail(const char *what)
    {
        if (failures < 20)
            printf("FAIL cycle %llu: %s\n", (unsigned long long)cycle, what);
        failures++;
    }

    void drive_inputs()
    {
        for (int w = 0; w < 4; w++)
            dut->coef_rdata[w] = coef_read ? coef[coef_addr][w] : (uint32_t)random_next();
        dut->bstate0_rdata = bstate_read[0] ? bstate_data[0] : random_next();
        dut->bstate1_rdata = bstate_read[1] ? bstate_data[1] : random_next();
        dut->node0_rdata = node_read[0] ? node_data[0] : random_next();
        dut->node1_rdata = node_read[1] ? node_data[1] : random_next();
        dut->tx_full = tx_count >= 4;
    }

    void step(bool start)
    {
        dut->branch_start = start;
        drive_inputs();
        dut->clk = 0;
        dut->eval();

        // coefficient memory
        if (dut->coef_ce && dut->coef_we)
            fail("coefficient write");
        coef_read = dut->coef_ce;
        coef_addr = dut->coef_addr;

        // state memories: a read beside a write to the same word gets the old word
        bool re[2] = {(bool)dut->bstate0_re, (bool)dut->bstate1_re};
        unsigned raddr[2] = {dut->bstate0_raddr, dut->bstate1_raddr};
        bool we[2] = {(bool)dut->bstate0_we, (bool)dut->bstate1_we};
        unsigned waddr[2] = {dut->bstate0_waddr, dut->bstate1_waddr};
        uint64_t wdata[2] = {dut->bstate0_wdata, dut->bstate1_wdata};
        for (int m = 0; m < 2; m++) {
            bstate_read[m] = re[m];
            if (re[m])
                bstate_data[m] = bstate[m][raddr[m] & 127];
            if (we[m]) {
                bstate[m][waddr[m] & 127] = wdata[m];
                writes[(waddr[m] & 127) * 2 + m]++;
            }
        }

        // node memories
        if (dut->node0_we || dut->node1_we)
            fail("node memory write");
        node_read[0] = dut->node0_re;
        node_read[1] = dut->node1_re;
        if (dut->node0_re)
            node_data[0] = node[0][dut->node0_raddr & 127];
        if (dut->node1_re)
            node_data[1] = node[1][dut->node1_raddr & 127];

        // transmit queue of the injection unit
        bool push = dut->tx_push;
        if (push) {
            if (tx_count >= 4)
                fail("push while the queue is full");
            tx_words.push_back(dut->tx_word);
        }
        bool take = tx_count > 0 && chance(tx_take_percent);
        tx_count = tx_count + (push ? 1 : 0) - (take ? 1 : 0);

        dut->clk = 1;
        dut->eval();
        cycle++;
    }

    bool idle_outputs()
    {
        return !dut->coef_ce && !dut->bstate0_re && !dut->bstate1_re && !dut->bstate0_we
            && !dut->bstate1_we && !dut->node0_re && !dut->node1_re && !dut->tx_push;
    }

    // Runs one branch phase and returns its span from start to done, both
    // included, or 0 when it never finished.
    unsigned run(const Network &net)
    {
        memcpy(coef, net.coef, sizeof coef);
        memcpy(node, net.node, sizeof node);
        for (unsigned k = 0; k < 256; k++)
            bstate[k & 1][k >> 1] = net.state[k];
        memset(writes, 0, sizeof writes);
        tx_words.clear();

        dut->branch_count = net.branch_count;
        dut->sw_sampled = net.sw_sampled;
        dut->step_count = net.step_count;
        for (int w = 0; w < 9; w++)
            dut->line_cfg[w] = 0;
        for (int e = 0; e < 16; e++)
            for (int b = 0; b < 18; b++)
                if (net.line_cfg[e] >> (b < 12 ? b : b == 17 ? 31 : b) & 1) {
                    unsigned bit = e * 18 + b;
                    dut->line_cfg[bit / 32] |= 1u << (bit % 32);
                }

        for (int i = 0; i < 3; i++) {
            step(false);
            if (dut->branch_done || !idle_outputs())
                fail("activity before the start");
        }

        unsigned span = 0;
        step(true);
        for (unsigned n = 1; n < 20000; n++) {
            if (!dut->active)
                fail("active low during the phase");
            bool done = dut->branch_done;
            step(false);
            if (done) {
                span = n + 1;
                break;
            }
        }
        if (!span)
            fail("no branch_done");

        for (int i = 0; i < 4; i++) {
            if (dut->branch_done)
                fail("branch_done longer than one cycle");
            if (!idle_outputs())
                fail("memory or queue access after done");
            step(false);
        }
        if (dut->active)
            fail("active high after done");
        return span;
    }

    void check(const Network &net, const char *name)
    {
        Expected want;
        reference(net, want);
        unsigned before = failures;
        for (unsigned k = 0; k < 256; k++) {
            uint64_t got = bstate[k & 1][k >> 1];
            unsigned count = writes[k];
            if (k < net.branch_count ? count != 1 : count != 0) {
                char text[120];
                snprintf(text, sizeof text, "%s: branch %u written %u times", name, k, count);
                fail(text);
            }
            if (got != want.state[k]) {
                char text[160];
                snprintf(text, sizeof text, "%s: branch %u state %016llx, expected %016llx",
                         name, k, (unsigned long long)got, (unsigned long long)want.state[k]);
                fail(text);
            }
        }
        if (tx_words.size() != want.tx.size()) {
            char text[120];
            snprintf(text, sizeof text, "%s: %zu line words, expected %zu", name,
                     tx_words.size(), want.tx.size());
            fail(text);
        }
        for (size_t n = 0; n < tx_words.size() && n < want.tx.size(); n++)
            if (tx_words[n] != want.tx[n]) {
                char text[160];
                snprintf(text, sizeof text, "%s: line word %zu is %016llx, expected %016llx",
                         name, n, (unsigned long long)tx_words[n],
                         (unsigned long long)want.tx[n]);
                fail(text);
            }
        if (failures != before)
            printf("%s: failed\n", name);
    }
};

// ============================================================================
// Networks
// ============================================================================

struct Shape {
    unsigned branch_count;
    uint32_t corner_percent;
    uint32_t ground_percent;
    unsigned line_ends;
    bool lines_together;
};

static void make_network(Network &net, const Shape &shape)
{
    net.branch_count = shape.branch_count;
    net.sw_sampled = (uint32_t)random_next();
    net.step_count = (uint32_t)random_next();
    for (unsigned e = 0; e < 16; e++) {
        net.line_cfg[e] = (uint32_t)(random_next() & 0x0001FFFF);
        if (chance(80))
            net.line_cfg[e] |= 1u << 31;
    }
    for (unsigned n = 0; n < 128; n++) {
        net.node[0][n] = random_next() & 0xFFFFFFFF00000000ull;
        net.node[0][n] |= random_value(shape.corner_percent);
        net.node[1][n] = random_next() & 0xFFFFFFFF00000000ull;
        net.node[1][n] |= chance(80) ? (uint32_t)net.node[0][n] : random_value(shape.corner_percent);
    }

    // line ends spread out, or packed together from a random branch
    std::vector<bool> line(256, false);
    unsigned first = random_below(shape.branch_count);
    for (unsigned n = 0; n < shape.line_ends && n < shape.branch_count; n++) {
        unsigned k = shape.lines_together ? (first + n) % shape.branch_count
                                          : (n * shape.branch_count) / shape.line_ends;
        line[k] = true;
    }

    for (unsigned k = 0; k < 256; k++) {
        unsigned type = line[k] ? LINE_END : random_below(8);
        if (type == LINE_END && !line[k])
            type = CAPACITOR;
        set_coef(net, k, random_value(shape.corner_percent), random_value(shape.corner_percent),
                 random_below(128), chance(shape.ground_percent), random_below(128),
                 chance(shape.ground_percent), type, random_below(32), random_below(16));
        net.state[k] = (uint64_t)random_value(shape.corner_percent) << 32 | (uint32_t)random_next();
    }
}

// ============================================================================
// Main
// ============================================================================

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    const char *seed = Verilated::commandArgsPlusMatch("seed=");
    if (seed && seed[0])
        random_state = strtoull(seed + 6, nullptr, 0);

    printf("branch unit with %d lane%s\n", LANES, LANES == 1 ? "" : "s");
    Bench bench;
    bench.dut = new Vbranch_unit;
    bench.dut->rst = 1;
    for (int i = 0; i < 4; i++)
        bench.step(false);
    bench.dut->rst = 0;

    unsigned passed = 0, failed = 0;
    unsigned issue = 768 / LANES;
    Network net;

    struct Case {
        const char *name;
        Shape shape;
        uint32_t take_percent;
        unsigned span_limit;
    } cases[] = {
        {"stated size, no line ends",       {256, 0, 5, 0, false},   100, issue + 24},
        {"stated size, spread line ends",   {256, 2, 5, 16, false},  100, issue + 24},
        {"packed line ends",                {256, 2, 5, 16, true},   100, issue + 30},
        {"packed line ends, back-pressure", {256, 2, 5, 16, true},   15,  0},
        {"every branch a line end",         {64, 2, 5, 64, true},    40,  0},
        {"corner values",                   {256, 60, 20, 16, false}, 70, 0},
        {"two branches",                    {2, 10, 10, 1, true},    50,  0},
        {"odd sizes",                       {38, 10, 10, 5, false},  100, 0},
    };

    for (const Case &c : cases) {
        for (int repeat = 0; repeat < 3; repeat++) {
            make_network(net, c.shape);
            bench.tx_take_percent = c.take_percent;
            unsigned before = bench.failures;
            unsigned span = bench.run(net);
            bench.check(net, c.name);
            if (c.span_limit && span > c.span_limit) {
                char text[120];
                snprintf(text, sizeof text, "%s: span %u cycles, limit %u", c.name, span,
                         c.span_limit);
                bench.fail(text);
            }
            if (repeat == 0)
                printf("%-34s %4u branches  %4u cycles\n", c.name, c.shape.branch_count, span);
            if (bench.failures == before)
                passed++;
            else
                failed++;
        }
    }

    // random sizes
    for (int repeat = 0; repeat < 200; repeat++) {
        Shape shape = {2 * (1 + random_below(128)), 10, 10, random_below(20), chance(50)};
        make_network(net, shape);
        bench.tx_take_percent = 10 + random_below(91);
        unsigned before = bench.failures;
        bench.run(net);
        bench.check(net, "random size");
        if (bench.failures == before)
            passed++;
        else
            failed++;
    }

    delete bench.dut;
    printf("lanes: %u passed, %u failed\n", passed, failed);
    return failed ? 1 : 0;
}
