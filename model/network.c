/* ==========================================================================
 * network.c : test networks of the verification cases
 * ========================================================================== */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "fp32.h"
#include "network.h"

/* ==========================================================================
 * Companion values
 * ========================================================================== */

#define TIME_STEP       50e-6
#define SWITCH_CLOSED   1e3
#define SWITCH_OPEN     1e-6
#define PI              3.14159265358979323846
#define OMEGA_STEP      (2.0 * PI * 50.0 * TIME_STEP)

static uint64_t random_state;

static void seed(uint64_t value)
{
    random_state = value * UINT64_C(0x9E3779B97F4A7C15) + 1;
}

static uint32_t next_random(void)
{
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (uint32_t)(random_state >> 16);
}

int pick(int count)
{
    return (int)(next_random() % (uint32_t)count);
}

/* uniform in [low, high) */
double between(double low, double high)
{
    return low + (high - low) * (double)(next_random() & 0xFFFFFF) / 16777216.0;
}

void start_network(struct network *net, const char *name, const char *purpose,
                   int nodes, uint64_t seed_value)
{
    memset(net, 0, sizeof *net);
    net->name          = name;
    net->purpose       = purpose;
    net->nodes         = nodes;
    net->source_stride = 1;
    net->neighbor      = "mirror, each end receives the history that it has just sent,\n"
                         "  with the same delay";
    seed(seed_value);
}

int add_branch(struct network *net, int type, int node1, int node2, double conductance)
{
    struct net_branch *b = &net->branch[net->branches];

    b->type        = type;
    b->node1       = node1;
    b->node2       = node2;
    b->conductance = conductance;
    return net->branches++;
}

int resistor(struct network *net, int node1, int node2, double ohms)
{
    int k = add_branch(net, TYPE_RESISTOR, node1, node2, 1.0 / ohms);
    net->branch[k].voltage = between(-2e4, 2e4);
    return k;
}

int inductor(struct network *net, int node1, int node2, double henry)
{
    int k = add_branch(net, TYPE_INDUCTOR, node1, node2, TIME_STEP / (2.0 * henry));
    net->branch[k].voltage = between(-2e4, 2e4);
    net->branch[k].history = between(-100.0, 100.0);
    return k;
}

int capacitor(struct network *net, int node1, int node2, double farad)
{
    int k = add_branch(net, TYPE_CAPACITOR, node1, node2, 2.0 * farad / TIME_STEP);
    net->branch[k].voltage = between(-1.5e5, 1.5e5);
    net->branch[k].history = between(-20.0, 20.0);
    return k;
}

int switch_branch(struct network *net, int node1, int node2, int number)
{
    int k = add_branch(net, TYPE_SWITCH, node1, node2, SWITCH_CLOSED);
    net->branch[k].open = SWITCH_OPEN;
    net->branch[k].sw   = number;
    return k;
}

int line_end(struct network *net, int node, double surge_ohms, int delay)
{
    int k = add_branch(net, TYPE_LINE, node, GROUND, 1.0 / surge_ohms);
    int e = net->lines++, slot;

    net->branch[k].line    = e;
    net->branch[k].voltage = between(-1.5e5, 1.5e5);
    net->branch[k].history = between(-400.0, 400.0);
    net->line[e].branch  = k;
    net->line[e].far_end = (e * 5 + 3) & 15;
    net->line[e].delay   = delay;
    for (slot = 0; slot < LINE_SLOTS; slot++)
        net->line[e].preload[slot] = between(-400.0, 400.0);
    return k;
}

void generator(struct network *net, int node, double amps)
{
    net->amplitude[node] = amps;
    net->phase[node]     = between(-PI, PI);
}

/* ==========================================================================
 * Source words
 * ========================================================================== */

/* Sine from a Taylor series in basic operations only, so that the case files
 * do not depend on the host's math library. */
static double sine(double x)
{
    double term, sum, square;
    int n;

    while (x > PI)
        x -= 2.0 * PI;
    while (x < -PI)
        x += 2.0 * PI;
    term = x;
    sum = x;
    square = x * x;
    for (n = 1; n < 12; n++) {
        term = -term * square / (double)((2 * n) * (2 * n + 1));
        sum += term;
    }
    return sum;
}

static uint32_t float_bits(double value)
{
    float narrow = (float)value;
    uint32_t bits;

    memcpy(&bits, &narrow, 4);
    if (((bits >> 23) & 0xFF) == 0)
        bits &= FP32_SIGN;
    return bits;
}

void source_words(const struct network *net, const struct image *image, int step,
                  uint64_t *words)
{
    int n;

    for (n = 0; n < net->nodes; n++) {
        int node = (n * net->source_stride) % net->nodes;
        uint32_t value;

        if (net->raw_sources)
            value = net->raw_source[step][node];
        else if (net->amplitude[node] != 0.0)
            value = float_bits(net->amplitude[node]
                               * sine(OMEGA_STEP * (double)step + net->phase[node]));
        else
            value = 0;
        words[n] = (uint64_t)value | ((uint64_t)image->row_of[node] << 32);
    }
}

/* ==========================================================================
 * Structure counts for tuning
 * ========================================================================== */

/* Stored words of the factors in the order the host uses, from bit rows. */
static int count_words(const struct network *net, int *block_list)
{
    uint64_t row_bits[MAX_NODES][2];
    int row_of[MAX_NODES], rows = 0, n = net->nodes, k, i, j, words = 0;
    int first_block, u_count[MAX_NODES];

    for (k = 0; k < n; k++)
        if (!net->trailing[k])
            row_of[k] = rows++;
    first_block = rows;
    for (k = 0; k < n; k++)
        if (net->trailing[k])
            row_of[k] = rows++;

    memset(row_bits, 0, sizeof row_bits);
    for (i = 0; i < n; i++)
        row_bits[i][i >> 6] |= UINT64_C(1) << (i & 63);
    for (k = 0; k < net->branches; k++) {
        const struct net_branch *b = &net->branch[k];
        int r1, r2;
        if (b->node1 == GROUND || b->node2 == GROUND)
            continue;
        r1 = row_of[b->node1];
        r2 = row_of[b->node2];
        row_bits[r1][r2 >> 6] |= UINT64_C(1) << (r2 & 63);
        row_bits[r2][r1 >> 6] |= UINT64_C(1) << (r1 & 63);
    }
    for (k = 0; k < n; k++)
        for (i = k + 1; i < n; i++)
            if (row_bits[i][k >> 6] >> (k & 63) & 1)
                for (j = 0; j < 2; j++) {
                    uint64_t above = row_bits[k][j];
                    if (j == (k + 1) >> 6)
                        above &= ~UINT64_C(0) << ((k + 1) & 63);
                    else if (j < (k + 1) >> 6)
                        above = 0;
                    row_bits[i][j] |= above;
                    if (above)
                        for (int c = 0; c < 64; c++)
                            if (above >> c & 1)
                                row_bits[64 * j + c][i >> 6] |= UINT64_C(1) << (i & 63);
                }

    for (i = 0; i < n; i++) {
        u_count[i] = 0;
        for (j = 0; j < n; j++)
            if (row_bits[i][j >> 6] >> (j & 63) & 1) {
                words++;
                if (j > i)
                    u_count[i]++;
            }
    }

    if (block_list) {
        *block_list = 0;
        for (i = first_block; i < n; i++) {
            for (k = first_block; k < i; k++)
                if (row_bits[i][k >> 6] >> (k & 63) & 1)
                    *block_list += u_count[k];
            (*block_list)++;
        }
    }
    return words;
}

int network_words(const struct network *net, int *block_list)
{
    return count_words(net, block_list);
}

/* ==========================================================================
 * small : a dozen nodes for directed runs
 * ========================================================================== */

void network_small(struct network *net)
{
    start_network(net, "small", "short directed runs: reset, back-pressure, register access", 12, 11);

    generator(net, 0, 800.0);
    resistor(net, 0, GROUND, 60.0);
    inductor(net, 0, 1, 0.05);
    capacitor(net, 1, GROUND, 1e-6);
    resistor(net, 1, 2, 5.0);
    inductor(net, 2, 3, 0.1);
    resistor(net, 2, GROUND, 1000.0);
    capacitor(net, 3, GROUND, 0.5e-6);
    inductor(net, 3, 9, 0.02);
    capacitor(net, 4, GROUND, 1e-6);
    resistor(net, 4, 10, 2.0);
    resistor(net, 5, GROUND, 400.0);
    inductor(net, 5, 11, 0.03);
    resistor(net, 6, 2, 10.0);
    capacitor(net, 6, GROUND, 0.2e-6);
    line_end(net, 7, 350.0, 1);
    inductor(net, 7, 4, 0.04);
    line_end(net, 8, 300.0, 3);
    capacitor(net, 8, GROUND, 0.3e-6);
    resistor(net, 8, 5, 8.0);
    capacitor(net, 9, GROUND, 0.1e-6);
    capacitor(net, 10, GROUND, 0.1e-6);
    resistor(net, 11, GROUND, 500.0);
    switch_branch(net, 9, 10, 0);
    switch_branch(net, 10, 11, 1);
    switch_branch(net, 9, GROUND, 2);
    switch_branch(net, 11, GROUND, 3);

    net->trailing[9] = net->trailing[10] = net->trailing[11] = 1;

    net->refused_first = 1;
    net->steps = 5;
    net->sw_state[0] = 0x3;
    net->sw_state[1] = 0x3;
    net->sw_state[2] = 0x7;
    net->sw_state[3] = 0x7;
    net->control[3]  = 0x4;
    net->sw_state[4] = 0x2;
}

/* ==========================================================================
 * stated : the budget network
 * ========================================================================== */

/* Leading nodes 0 to 109 run along a corridor. The block holds six capacitor
 * bank nodes (110 to 115) and four substations of three bus sections each
 * (116 to 127). */
#define STATED_LEADING   110
#define STATED_BANKS     6
#define STATED_BUSES     12

static void stated_corridor(struct network *net, int span, int extra)
{
    int i, e;

    for (i = 1; i < STATED_LEADING; i++) {
        int j = i - 1 - pick(span);
        if (j < 0)
            j = 0;
        if (i & 1)
            inductor(net, j, i, between(0.02, 0.2));
        else
            resistor(net, j, i, between(1.0, 20.0));
    }
    for (e = 0; e < extra; e++) {
        int i = 8 + pick(STATED_LEADING - 8);
        inductor(net, i - 2 - pick(span), i, between(0.05, 0.3));
    }
}

void network_stated(struct network *net)
{
    int bus, bank, s, e, k, words, list, first_extra, extra = 24, tries;

    start_network(net, "stated", "the budget network of the specification", 128, 1000);

    first_extra = STATED_LEADING - 1;
    stated_corridor(net, 9, extra);

    /* switchyard */
    for (bus = 0; bus < STATED_BUSES; bus++) {
        int node = STATED_LEADING + STATED_BANKS + bus;
        inductor(net, 100 + pick(10), node, between(0.01, 0.05));
        net->trailing[node] = 1;
    }
    for (s = 0; s < 4; s++) {
        int b0 = STATED_LEADING + STATED_BANKS + 3 * s;
        switch_branch(net, b0,     b0 + 1, 3 * s);
        switch_branch(net, b0 + 1, b0 + 2, 3 * s + 1);
        switch_branch(net, b0,     b0 + 2, 3 * s + 2);
    }
    for (bank = 0; bank < STATED_BANKS; bank++) {
        int node = STATED_LEADING + bank;
        switch_branch(net, STATED_LEADING + STATED_BANKS + 2 * bank, node, 12 + bank);
        capacitor(net, node, GROUND, between(1e-6, 4e-6));
        net->trailing[node] = 1;
    }
    for (k = 0; k < 14; k++) {
        int node = k < 12 ? STATED_LEADING + STATED_BANKS + k : STATED_LEADING + k - 12;
        switch_branch(net, node, GROUND, 18 + k);
    }

    /* lines, generators and shunts */
    for (e = 0; e < 16; e++)
        line_end(net, 7 * e + 3, between(280.0, 420.0), e == 15 ? 32 : 1 + e % 6);
    for (k = 0; k < 10; k++) {
        int node = 11 * k + 5;
        generator(net, node, between(500.0, 2000.0));
        resistor(net, node, GROUND, between(40.0, 120.0));
    }
    while (net->branches < MAX_BRANCHES) {
        int node = pick(128);
        if (pick(3) == 0)
            resistor(net, node, GROUND, between(200.0, 2000.0));
        else
            capacitor(net, node, GROUND, between(0.05e-6, 1e-6));
    }

    /* Move the extra corridor ties until the factors take exactly 2,048
     * words. A move is kept when it does not take the count further away. */
    words = network_words(net, &list);
    for (tries = 0; words != LU_WORDS && tries < 200000; tries++) {
        struct net_branch *b = &net->branch[first_extra + pick(extra)];
        int old1 = b->node1, old2 = b->node2, span = 2 + pick(14), moved;
        int i = span + pick(STATED_LEADING - span);

        b->node1 = i - span;
        b->node2 = i;
        moved = network_words(net, &list);
        if (abs(moved - LU_WORDS) <= abs(words - LU_WORDS))
            words = moved;
        else {
            b->node1 = old1;
            b->node2 = old2;
        }
    }

    net->first_step_count = 29;
    net->steps = 6;
    net->sw_state[0] = 0x00030FFF;
    net->sw_state[1] = 0x00030FFF;
    net->sw_state[2] = 0x00030FFF;
    net->sw_state[3] = 0x00070FFB;
    net->sw_state[4] = 0x00470FFB;
    net->sw_state[5] = 0x00470FFB;
}

/* ==========================================================================
 * pairs : 32 switches on separate node pairs
 * ========================================================================== */

/* Segment j has leading nodes a = 2j and b = 2j + 1 and block nodes
 * p = 64 + 2j and q = 65 + 2j, chained as p - switch - q - a - b - next p.
 * The block nodes cut the chain, so the block's Schur complement only
 * couples q of one segment with p of the next, and stays tridiagonal. */
void network_pairs(struct network *net)
{
    int j;

    start_network(net, "pairs", "32 switches on separate node pairs, to bound the refactorization", 128, 2000);

    for (j = 0; j < 32; j++) {
        int a = 2 * j, b = 2 * j + 1, p = 64 + 2 * j, q = 65 + 2 * j;

        switch_branch(net, p, q, j);
        inductor(net, q, a, between(0.02, 0.1));
        resistor(net, a, b, between(1.0, 10.0));
        if (j < 31)
            inductor(net, b, p + 2, between(0.02, 0.1));
        else
            line_end(net, b, 350.0, 2);
        capacitor(net, a, GROUND, between(0.2e-6, 1e-6));
        capacitor(net, b, GROUND, between(0.2e-6, 1e-6));
        resistor(net, p, GROUND, between(100.0, 600.0));
        resistor(net, q, GROUND, between(100.0, 600.0));
        net->trailing[p] = net->trailing[q] = 1;
        if (j % 4 == 0)
            generator(net, a, between(300.0, 1200.0));
    }

    net->steps = 4;
    net->sw_state[0] = 0xFFFFFFFF;
    net->sw_state[1] = 0xFFFFFFFF;
    net->sw_state[2] = 0xFFFF7FFF;
    net->sw_state[3] = 0x7FFF7FFE;
}

/* ==========================================================================
 * fulllist : an elimination list of exactly 2,048 words
 * ========================================================================== */

/* A block of 20 bus nodes (40 to 59) with radial feeders of two leading
 * nodes each, so that the block's structure is set by its own ties. The ties
 * are moved until updates and row ends take 1,968 to 1,984 words. Sixteen
 * node-pair switches add 64 patch words and ground switches the rest. */
#define FULL_BLOCK      20
#define FULL_FIRST      40
#define FULL_TIES       60

void network_fulllist(struct network *net)
{
    int k, first_tie, list, tries, low = ELIM_WORDS - 80, high = ELIM_WORDS - 64;

    start_network(net, "fulllist", "an elimination list that fills all 2,048 words", 60, 3000);

    for (k = 0; k < FULL_BLOCK; k++) {
        int bus = FULL_FIRST + k, near = 2 * k, far = 2 * k + 1;

        inductor(net, bus, near, between(0.02, 0.1));
        resistor(net, near, far, between(2.0, 10.0));
        capacitor(net, near, GROUND, between(0.2e-6, 1e-6));
        resistor(net, far, GROUND, between(200.0, 800.0));
        capacitor(net, bus, GROUND, between(0.5e-6, 2e-6));
        net->trailing[bus] = 1;
    }
    for (k = 0; k < 4; k++)
        generator(net, 8 * k + 1, between(300.0, 1000.0));
    for (k = 0; k < 16; k++)
        switch_branch(net, FULL_FIRST + k, FULL_FIRST + (k + 1 + k / 5) % FULL_BLOCK, k);

    first_tie = net->branches;
    for (k = 0; k < FULL_TIES; k++) {
        int a = pick(FULL_BLOCK), b = (a + 1 + pick(FULL_BLOCK - 1)) % FULL_BLOCK;
        inductor(net, FULL_FIRST + a, FULL_FIRST + b, between(0.01, 0.1));
    }

    network_words(net, &list);
    for (tries = 0; (list < low || list > high) && tries < 200000; tries++) {
        struct net_branch *b = &net->branch[first_tie + pick(FULL_TIES)];
        int old1 = b->node1, old2 = b->node2, moved;
        int a = pick(FULL_BLOCK), c = (a + 1 + pick(FULL_BLOCK - 1)) % FULL_BLOCK;

        b->node1 = FULL_FIRST + a;
        b->node2 = FULL_FIRST + c;
        network_words(net, &moved);
        if (abs(moved - high) <= abs(list - high))
            list = moved;
        else {
            b->node1 = old1;
            b->node2 = old2;
        }
    }
    for (k = 0; k < high - list; k++)
        switch_branch(net, FULL_FIRST + 4 + k, GROUND, 16 + k);
    if (net->branches & 1)
        resistor(net, FULL_FIRST, GROUND, 2000.0);

    net->steps = 3;
    net->sw_state[0] = 0x0000FFFF;
    net->sw_state[1] = 0x0000FFFF;
    net->sw_state[2] = 0x0001FFEF;
}

/* ==========================================================================
 * lines : delays of 1 and 32 steps
 * ========================================================================== */

void network_lines(struct network *net)
{
    int k;

    start_network(net, "lines", "line ends with delays of 1 and 32 steps and preloaded slots", 10, 4000);

    for (k = 0; k < 8; k++) {
        capacitor(net, k, GROUND, between(0.2e-6, 1e-6));
        if (k)
            inductor(net, k - 1, k, between(0.02, 0.1));
    }
    generator(net, 2, 900.0);
    resistor(net, 2, GROUND, 80.0);
    resistor(net, 5, GROUND, 500.0);
    inductor(net, 7, 8, 0.03);
    resistor(net, 8, GROUND, 400.0);
    switch_branch(net, 8, 9, 0);
    resistor(net, 9, GROUND, 300.0);
    capacitor(net, 9, GROUND, 0.1e-6);
    net->trailing[8] = net->trailing[9] = 1;

    /* ends 0, 7, 8 and 15, so that both line memories are used */
    line_end(net, 0, 320.0, 1);
    line_end(net, 3, 380.0, 32);
    line_end(net, 4, 300.0, 32);
    line_end(net, 7, 410.0, 1);
    for (k = 0; k < 4; k++)
        net->line[k].far_end = 15 - k;
    net->lines = 16;
    net->line[15] = net->line[3];
    net->line[8]  = net->line[2];
    net->line[7]  = net->line[1];
    for (k = 0; k < 4; k++) {
        static const int end_of[4] = { 0, 7, 8, 15 };
        net->branch[net->line[end_of[k]].branch].line = end_of[k];
    }
    for (k = 1; k < 15; k++)
        if (k != 7 && k != 8)
            net->line[k].delay = 0;

    net->first_step_count = 5;
    net->steps = 34;
    for (k = 0; k < net->steps; k++)
        net->sw_state[k] = k < 20 ? 1 : 0;
}

/* ==========================================================================
 * corners : special values through every arithmetic unit
 * ========================================================================== */

static int raw_branch(struct network *net, int type, int node1, int node2, double conductance,
                      uint32_t raw_conductance, uint32_t raw_history)
{
    int k = add_branch(net, type, node1, node2, conductance);
    struct net_branch *b = &net->branch[k];

    b->raw             = 1;
    b->raw_conductance = raw_conductance;
    b->raw_open        = 0;
    b->raw_voltage     = 0;
    b->raw_history     = raw_history;
    return k;
}

static int raw_switch(struct network *net, int node, int number, uint32_t closed, uint32_t open)
{
    int k = raw_branch(net, TYPE_SWITCH, node, GROUND, 0.0, closed, 0);

    net->branch[k].raw_open = open;
    net->branch[k].sw       = number;
    return k;
}

/* The nodes form islands that share no factor entry, so that an infinity or
 * a NaN stays in its own island. The host factors use the double values,
 * while the coefficient words carry the raw bits. */
void network_corners(struct network *net)
{
    static const uint32_t source[22] = {
        0x43FA0000,     /*  0  500.0, reference island          */
        0x00000000,     /*  1  +0.0                              */
        0x80000000,     /*  2  -0.0                              */
        0x00000000,     /*  3  +0.0                              */
        0x42C80000,     /*  4  100.0, cancelled by a history     */
        0x02081CEA,     /*  5  1e-37, solution flushes           */
        0x3F000000,     /*  6  0.5                               */
        0x00A35893,     /*  7  1.5e-38                           */
        0x00987BA7,     /*  8  1.4e-38, difference flushes       */
        0x3F800000,     /*  9  1.0, overflowing histories        */
        0x447A0000,     /* 10  1000.0                            */
        0x501502F9,     /* 11  1e10 over 1e-30 S                 */
        0x3F800000,     /* 12  infinite histories of both signs  */
        0x3F800000,     /* 13  NaN history                       */
        0x7F800000,     /* 14  +infinity                         */
        0x00000000,     /* 15  zero pivot                        */
        0x447A0000,     /* 16  normal block node                 */
        0x447A0000,     /* 17  huge pivot, seed zero             */
        0x80000000,     /* 18  -0.0                              */
        0x447A0000,     /* 19  pivot cancels to zero             */
        0x40000000,     /* 20  2.0                               */
        0xBF800000      /* 21  -1.0, forward row cancels         */
    };
    int step, node;

    start_network(net, "corners",
                  "zeros, subnormals, flushes, cancellation, overflow, infinity and NaN", 22, 5000);
    net->neighbor = "none, the case has no line ends";

    /* reference island */
    resistor(net, 0, GROUND, 100.0);
    inductor(net, 0, 1, 0.05);
    capacitor(net, 1, GROUND, 1e-6);
    resistor(net, 1, GROUND, 800.0);
    raw_branch(net, TYPE_RESISTOR, 0, 0, 1.0, 0x3F800000, 0);

    /* zeros of both signs, subnormal operands */
    raw_branch(net, TYPE_RESISTOR,  2, 3,      1.0, 0x3F800000, 0x00000005);
    raw_branch(net, TYPE_CAPACITOR, 2, GROUND, 0.5, 0x3F000000, 0x00000000);
    raw_branch(net, TYPE_INDUCTOR,  3, GROUND, 0.5, 0x3F000000, 0x80000007);
    raw_branch(net, TYPE_INDUCTOR,  3, GROUND, 0.0, 0x00000003, 0x3F800000);

    /* exact cancellation, and a branch with both ends on one node */
    raw_branch(net, TYPE_INDUCTOR,  4, GROUND, 2.0, 0x40000000, 0x42C80000);
    raw_branch(net, TYPE_CAPACITOR, 4, 4,      1.0, 0x3F800000, 0x41200000);

    /* results that flush */
    raw_branch(net, TYPE_RESISTOR,  5, GROUND, 1e3, 0x447A0000, 0);
    raw_branch(net, TYPE_RESISTOR,  6, GROUND, 1.0, 0x3F800000, 0);
    raw_branch(net, TYPE_INDUCTOR,  6, GROUND, 0.0, 0x00D9C4D6, 0);
    raw_branch(net, TYPE_RESISTOR,  7, GROUND, 1.0, 0x3F800000, 0x00987BA7);
    raw_branch(net, TYPE_RESISTOR,  8, GROUND, 1.0, 0x3F800000, 0);
    raw_branch(net, TYPE_INDUCTOR,  7, 8,      0.0, 0x0DA24260, 0);
    raw_branch(net, TYPE_RESISTOR, 20, GROUND, 0.5, 0x3F000000, 0);
    raw_branch(net, TYPE_RESISTOR, 20, 21,     0.5, 0x3F000000, 0);
    raw_branch(net, TYPE_RESISTOR, 21, GROUND, 1.0, 0x3F800000, 0);
    net->raw_words = 2;
    net->raw_word[0].node1 = 8;
    net->raw_word[0].node2 = 7;
    net->raw_word[0].value = 0x00000001;
    net->raw_word[1].node1 = 18;
    net->raw_word[1].node2 = 17;
    net->raw_word[1].base  = 1;
    net->raw_word[1].value = 0x80000001;

    /* overflow to infinity */
    raw_branch(net, TYPE_INDUCTOR,  9, GROUND, 1e-3, 0x3A83126F, 0x7F400000);
    raw_branch(net, TYPE_CAPACITOR, 9, GROUND, 1e-3, 0x3A83126F, 0x7F400000);
    raw_branch(net, TYPE_RESISTOR,  9, GROUND, 1e-3, 0x3A83126F, 0);
    raw_branch(net, TYPE_RESISTOR, 10, GROUND, 1.0,  0x3F800000, 0);
    raw_branch(net, TYPE_INDUCTOR, 10, GROUND, 0.0,  0x7E61B1E6, 0);
    raw_branch(net, TYPE_RESISTOR, 11, GROUND, 1e-30, 0x0DA24260, 0);

    /* infinities and NaN */
    raw_branch(net, TYPE_INDUCTOR,  12, GROUND, 1.0, 0x3F800000, 0x7F800000);
    raw_branch(net, TYPE_CAPACITOR, 12, GROUND, 1.0, 0x3F800000, 0xFF800000);
    raw_branch(net, TYPE_INDUCTOR,  13, GROUND, 1.0, 0x3F800000, 0x7FC12345);
    raw_branch(net, TYPE_RESISTOR,  14, GROUND, 1.0, 0x3F800000, 0);

    /* Block: a zero pivot (NaN once its switch opens), a normal one, one of 4.25e37 whose reciprocal
     * flushes the scaled entries, one at 1.7e38 whose seed is zero, and one
     * that cancels to zero while its switch is closed. */
    raw_switch(net, 15, 0, 0x00000000, 0x7FC00001);
    raw_switch(net, 16, 1, 0x447A0000, 0x358637BD);
    capacitor(net, 16, GROUND, 1e-6);
    raw_switch(net, 17, 2, 0x7E000000, 0x7F000000);
    capacitor(net, 17, GROUND, 1e-6);
    raw_branch(net, TYPE_SWITCH, 17, 18, 0.0, 0x447A0000, 0);
    net->branch[net->branches - 1].raw_open = 0x358637BD;
    net->branch[net->branches - 1].sw = 3;
    raw_branch(net, TYPE_SWITCH, 17, 19, 0.0, 0x3DCCCCCD, 0);
    net->branch[net->branches - 1].raw_open = 0x358637BD;
    net->branch[net->branches - 1].sw = 5;
    capacitor(net, 18, GROUND, 1e-6);
    raw_branch(net, TYPE_RESISTOR, 19, GROUND, -1e3, 0xC47A0000, 0);
    raw_switch(net, 19, 4, 0x447A0000, 0x358637BD);
    for (node = 15; node <= 19; node++)
        net->trailing[node] = 1;

    net->raw_sources = 1;
    net->steps = 3;
    for (step = 0; step < net->steps; step++)
        for (node = 0; node < 22; node++)
            net->raw_source[step][node] = source[node];
    net->sw_state[0] = 0x3F;
    net->sw_state[1] = 0x3F;
    net->sw_state[2] = 0x24;
}

/* ==========================================================================
 * scatter : many branches on one node
 * ========================================================================== */

/* Branch order is kept as written. Node 0 is updated one, two, three, four
 * and five slots apart, counting two slots per branch. */
void network_scatter(struct network *net)
{
    int k;

    start_network(net, "scatter", "many branches on one node, to force forwarding and stalls", 16, 6000);
    net->keep_branch_order = 1;

    for (k = 0; k < 8; k++)
        resistor(net, 0, GROUND, between(500.0, 2000.0));
    for (k = 1; k <= 8; k++)
        inductor(net, 0, k, between(0.02, 0.2));
    for (k = 1; k <= 6; k++) {
        capacitor(net, k, 0, between(0.1e-6, 1e-6));
        resistor(net, k, GROUND, between(200.0, 800.0));
    }
    for (k = 1; k <= 6; k++) {
        capacitor(net, 0, GROUND, between(0.1e-6, 1e-6));
        capacitor(net, k + 8, GROUND, between(0.1e-6, 1e-6));
        resistor(net, k + 8, k + 1, between(5.0, 20.0));
    }
    for (k = 9; k <= 13; k++)
        inductor(net, 0, k, between(0.02, 0.2));
    generator(net, 3, 700.0);
    generator(net, 11, 400.0);
    line_end(net, 0, 350.0, 1);
    inductor(net, 13, 14, 0.05);
    switch_branch(net, 14, 15, 0);
    switch_branch(net, 15, GROUND, 1);
    capacitor(net, 15, GROUND, 0.5e-6);
    net->trailing[14] = net->trailing[15] = 1;

    net->steps = 3;
    net->sw_state[0] = 0x1;
    net->sw_state[1] = 0x1;
    net->sw_state[2] = 0x3;
}
