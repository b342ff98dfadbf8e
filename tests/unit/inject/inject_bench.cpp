// ============================================================================
// inject_bench.cpp : injection, line copy and line ports against the reference
// ============================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <vector>

#include "Vinject_unit.h"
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

static bool chance(uint32_t percent)
{
    return random_below(100) < percent;
}

static uint32_t random_value(uint32_t corner_percent)
{
    uint32_t sign = (uint32_t)(random_next() & 1) << 31;
    uint32_t fraction = (uint32_t)random_next() & 0x7FFFFF;

    if (chance(corner_percent)) {
        switch (random_below(6)) {
        case 0:  return sign;
        case 1:  return sign | fraction;
        case 2:  return sign | FP32_INF;
        case 3:  return sign | FP32_INF | (fraction | 1);
        case 4:  return sign | ((252 + random_below(3)) << 23) | fraction;
        default: return sign | ((1 + random_below(3)) << 23) | fraction;
        }
    }
    return sign | ((120 + random_below(16)) << 23) | fraction;
}

// ============================================================================
// Bench
// ============================================================================

static const uint64_t FULL = 1ull << 32;

struct Bench {
    Vinject_unit *dut;
    uint64_t cycle = 0;
    unsigned failures = 0;

    // memories
    uint32_t coef[256][4];
    uint64_t bstate[2][128];
    uint64_t node[2][128];
    uint64_t line[2][256];

    bool coef_read = false;
    uint32_t coef_data[4];
    bool bstate_read[2] = {false, false};
    uint64_t bstate_data[2];
    bool node_read[2] = {false, false};
    uint64_t node_data[2];
    bool line_read[2] = {false, false};
    uint64_t line_data[2];

    // ports
    uint32_t line_cfg[16];
    uint32_t step_count = 0;
    unsigned node_count = 0;
    unsigned branch_count = 0;
    uint32_t blocked_percent = 0;
    uint32_t src_percent = 100;
    uint32_t rx_percent = 100;
    uint32_t tx_ready_percent = 100;

    std::deque<uint64_t> src_queue;
    bool src_holding = false;
    std::deque<uint64_t> rx_queue;
    bool rx_holding = false;
    std::vector<uint64_t> tx_sent;
    std::vector<uint64_t> tx_seen;
    std::deque<uint64_t> tx_to_push;

    bool copy_start = false;
    bool inject_start = false;
    bool copy_done_seen = false;
    bool inject_done_seen = false;
    unsigned node_reads_recent[4] = {999, 999, 999, 999};

    void fail(const char *what)
    {
        if (failures < 20)
            printf("FAIL cycle %llu: %s\n", (unsigned long long)cycle, what);
        failures++;
    }

    void set_line_cfg()
    {
        for (int w = 0; w < 9; w++)
            dut->line_cfg[w] = 0;
        for (int e = 0; e < 16; e++)
            for (int b = 0; b < 18; b++)
                if (line_cfg[e] >> (b < 17 ? b : 31) & 1) {
                    unsigned bit = e * 18 + b;
                    dut->line_cfg[bit / 32] |= 1u << (bit % 32);
                }
    }

    void drive_inputs()
    {
        for (int w = 0; w < 4; w++)
            dut->coef_rdata[w] = coef_read ? coef_data[w] : (uint32_t)random_next();
        dut->bstate0_rdata = bstate_read[0] ? bstate_data[0] : random_next();
        dut->bstate1_rdata = bstate_read[1] ? bstate_data[1] : random_next();
        dut->node0_rdata = node_read[0] ? node_data[0] : random_next();
        dut->node1_rdata = node_read[1] ? node_data[1] : random_next();
        dut->line0_rdata = line_read[0] ? line_data[0] : random_next();
        dut->line1_rdata = line_read[1] ? line_data[1] : random_next();

        dut->copy_start = copy_start;
        dut->inject_start = inject_start;
        dut->node_count = node_count;
        dut->branch_count = branch_count;
        dut->step_count = step_count;
        dut->line_blocked = chance(blocked_percent);

        // streams: a raised valid stays up with its word until it moves
        if (!src_holding && !src_queue.empty() && chance(src_percent))
            src_holding = true;
        dut->src_valid = src_holding;
        dut->src_data = src_holding ? src_queue.front() : random_next() & 0xFFFFFFFFFFFFull;
        if (!rx_holding && !rx_queue.empty() && chance(rx_percent))
            rx_holding = true;
        dut->lx_rx_valid = rx_holding;
        dut->lx_rx_data = rx_holding ? rx_queue.front() : random_next();
        dut->lx_tx_ready = chance(tx_ready_percent);

        // the branch unit pushes only while the queue has room
        bool push = !tx_to_push.empty() && !dut->tx_full && chance(70);
        dut->tx_push = push;
        dut->tx_word = push ? tx_to_push.front() : random_next();
    }

    bool any_request()
    {
        return dut->coef_ce || dut->bstate0_re || dut->bstate1_re || dut->bstate0_we
            || dut->bstate1_we || dut->node0_re || dut->node1_re || dut->node0_we
            || dut->node1_we || dut->line0_ce || dut->line1_ce;
    }

    void memories()
    {
        // coefficients
        if (dut->coef_ce && dut->coef_we)
            fail("coefficient write");
        coef_read = dut->coef_ce;
        if (coef_read)
            memcpy(coef_data, coef[dut->coef_addr], sizeof coef_data);

        // branch state
        bool re[2] = {(bool)dut->bstate0_re, (bool)dut->bstate1_re};
        unsigned raddr[2] = {dut->bstate0_raddr, dut->bstate1_raddr};
        bool we[2] = {(bool)dut->bstate0_we, (bool)dut->bstate1_we};
        unsigned waddr[2] = {dut->bstate0_waddr, dut->bstate1_waddr};
        uint64_t wdata[2] = {dut->bstate0_wdata, dut->bstate1_wdata};
        for (int m = 0; m < 2; m++) {
            bstate_read[m] = re[m];
            if (re[m])
                bstate_data[m] = bstate[m][raddr[m]];
            if (we[m])
                bstate[m][waddr[m]] = wdata[m];
        }

        // node memories, with the write mask
        bool nre[2] = {(bool)dut->node0_re, (bool)dut->node1_re};
        unsigned nraddr[2] = {dut->node0_raddr, dut->node1_raddr};
        bool nwe[2] = {(bool)dut->node0_we, (bool)dut->node1_we};
        unsigned nwaddr[2] = {dut->node0_waddr, dut->node1_waddr};
        uint64_t nwdata[2] = {dut->node0_wdata, dut->node1_wdata};
        uint64_t nwmask[2] = {dut->node0_wmask, dut->node1_wmask};
        for (int m = 0; m < 2; m++) {
            node_read[m] = nre[m];
            if (nre[m])
                node_data[m] = node[m][nraddr[m]];
            if (nwe[m])
                node[m][nwaddr[m]] = (node[m][nwaddr[m]] & ~nwmask[m]) | (nwdata[m] & nwmask[m]);
        }

        // Read-after-write spacing of the scatter-add: a read of a node
        // within three cycles of another read of it would use a stale sum.
        if (dut->node0_re) {
            for (int d = 0; d < 3; d++)
                if (node_reads_recent[d] == dut->node0_raddr)
                    fail("node read within three cycles of the last one");
        }
        for (int d = 3; d > 0; d--)
            node_reads_recent[d] = node_reads_recent[d - 1];
        node_reads_recent[0] = dut->node0_re ? dut->node0_raddr : 999;

        // line memories: a blocked cycle ignores the requests
        bool ce[2] = {(bool)dut->line0_ce, (bool)dut->line1_ce};
        bool lwe[2] = {(bool)dut->line0_we, (bool)dut->line1_we};
        unsigned laddr[2] = {dut->line0_addr, dut->line1_addr};
        uint64_t lwdata[2] = {dut->line0_wdata, dut->line1_wdata};
        for (int m = 0; m < 2; m++) {
            line_read[m] = ce[m] && !lwe[m] && !dut->line_blocked;
            if (line_read[m])
                line_data[m] = line[m][laddr[m]];
            if (ce[m] && lwe[m] && !dut->line_blocked)
                line[m][laddr[m]] = lwdata[m];
        }
    }

    void step()
    {
        drive_inputs();
        dut->clk = 0;
        dut->eval();

        bool enable = dut->active || copy_start || inject_start;
        if (!enable && any_request())
            fail("memory request while the clock is stopped");

        memories();

        if (dut->src_valid && dut->src_ready) {
            src_queue.pop_front();
            src_holding = false;
        }
        if (dut->lx_rx_valid && dut->lx_rx_ready) {
            rx_queue.pop_front();
            rx_holding = false;
        }
        if (dut->lx_tx_valid && dut->lx_tx_ready)
            tx_seen.push_back(dut->lx_tx_data);
        if (dut->tx_push) {
            tx_sent.push_back(dut->tx_word);
            tx_to_push.pop_front();
        }
        if (dut->copy_done)
            copy_done_seen = true;
        if (dut->inject_done)
            inject_done_seen = true;

        if (enable) {
            dut->clk = 1;
            dut->eval();
        }
        copy_start = false;
        inject_start = false;
        cycle++;
    }

    void reset()
    {
        dut->rst = 1;
        for (int i = 0; i < 3; i++) {
            drive_inputs();
            dut->clk = 0;
            dut->eval();
            if (dut->lx_rx_ready || dut->lx_tx_valid || dut->src_ready)
                fail("port handshake high in reset");
            dut->clk = 1;
            dut->eval();
            cycle++;
        }
        dut->rst = 0;
        src_holding = rx_holding = false;
        src_queue.clear();
        rx_queue.clear();
    }

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------

    unsigned run_copy(unsigned limit = 5000)
    {
        copy_done_seen = false;
        copy_start = true;
        uint64_t begin = cycle;
        while (!copy_done_seen && cycle - begin < limit)
            step();
        if (!copy_done_seen) {
            fail("no copy_done");
            return 0;
        }
        unsigned span = (unsigned)(cycle - begin);
        step();
        if (copy_done_seen && dut->copy_done)
            fail("copy_done longer than one cycle");
        return span;
    }

    unsigned run_inject(unsigned limit = 20000)
    {
        inject_done_seen = false;
        inject_start = true;
        uint64_t begin = cycle;
        while (!inject_done_seen && cycle - begin < limit)
            step();
        if (!inject_done_seen) {
            fail("no inject_done");
            return 0;
        }
        unsigned span = (unsigned)(cycle - begin);
        step();
        if (dut->inject_done)
            fail("inject_done longer than one cycle");
        return span;
    }

    void idle(unsigned cycles)
    {
        for (unsigned n = 0; n < cycles; n++)
            step();
    }
};

// ============================================================================
// Line copy
// ============================================================================

static unsigned line_address(unsigned end, unsigned slot)
{
    return slot * 8 + (end & 7);
}

static void fill_lines(Bench &bench)
{
    for (int m = 0; m < 2; m++)
        for (int a = 0; a < 256; a++)
            bench.line[m][a] = (uint32_t)random_next() | (chance(50) ? FULL : 0);
    for (int m = 0; m < 2; m++)
        for (int a = 0; a < 128; a++)
            bench.bstate[m][a] = random_next();
}

// Active ends with distinct branches; returns the active mask.
static unsigned random_line_cfg(Bench &bench, unsigned active_percent)
{
    std::vector<unsigned> branches;
    for (unsigned k = 0; k < 256; k++)
        branches.push_back(k);
    for (unsigned k = 255; k > 0; k--)
        std::swap(branches[k], branches[random_below(k + 1)]);
    unsigned mask = 0;
    for (unsigned e = 0; e < 16; e++) {
        bool active = chance(active_percent);
        bench.line_cfg[e] = branches[e] | random_below(16) << 8 | random_below(32) << 12
                          | (active ? 1u << 31 : 0);
        if (active)
            mask |= 1u << e;
    }
    bench.set_line_cfg();
    return mask;
}

struct CopyWant {
    uint64_t line[2][256];
    uint64_t bstate[2][128];
};

static void copy_reference(const Bench &bench, CopyWant &want)
{
    memcpy(want.line, bench.line, sizeof want.line);
    memcpy(want.bstate, bench.bstate, sizeof want.bstate);
    unsigned slot = bench.step_count & 31;
    for (unsigned e = 0; e < 16; e++) {
        uint32_t cfg = bench.line_cfg[e];
        if (!(cfg >> 31 & 1))
            continue;
        uint64_t &stored = want.line[e >> 3][line_address(e, slot)];
        unsigned branch = cfg & 0xFF;
        uint64_t &state = want.bstate[branch & 1][branch >> 1];
        state = (state & 0xFFFFFFFFull) | (stored & 0xFFFFFFFFull) << 32;
        stored &= 0xFFFFFFFFull;
    }
}

static void compare_copy(Bench &bench, const CopyWant &want, const char *name)
{
    char text[160];
    for (int m = 0; m < 2; m++)
        for (int a = 0; a < 256; a++)
            if (bench.line[m][a] != want.line[m][a]) {
                snprintf(text, sizeof text, "%s: line memory %d word %d is %016llx, expected %016llx",
                         name, m, a, (unsigned long long)bench.line[m][a],
                         (unsigned long long)want.line[m][a]);
                bench.fail(text);
            }
    for (int m = 0; m < 2; m++)
        for (int a = 0; a < 128; a++)
            if (bench.bstate[m][a] != want.bstate[m][a]) {
                snprintf(text, sizeof text, "%s: branch %d state %016llx, expected %016llx",
                         name, a * 2 + m, (unsigned long long)bench.bstate[m][a],
                         (unsigned long long)want.bstate[m][a]);
                bench.fail(text);
            }
}

// Every active end of the current slot is full; returns the copy span.
static unsigned test_copy(Bench &bench, unsigned active_percent, uint32_t blocked_percent,
                          const char *name)
{
    fill_lines(bench);
    bench.step_count = (uint32_t)random_next();
    unsigned mask = random_line_cfg(bench, active_percent);
    for (unsigned e = 0; e < 16; e++)
        if (mask >> e & 1)
            bench.line[e >> 3][line_address(e, bench.step_count & 31)] |= FULL;
    CopyWant want;
    copy_reference(bench, want);
    bench.blocked_percent = blocked_percent;
    unsigned span = bench.run_copy();
    bench.blocked_percent = 0;
    compare_copy(bench, want, name);
    return span;
}

// Some active ends wait for their words, which arrive on the receive port
// while the copy runs.
static void test_copy_wait(Bench &bench, uint32_t blocked_percent)
{
    fill_lines(bench);
    bench.step_count = (uint32_t)random_next();
    unsigned slot = bench.step_count & 31;
    unsigned mask = random_line_cfg(bench, 70) | 1u << random_below(16);
    for (unsigned e = 0; e < 16; e++)
        if (mask >> e & 1)
            bench.line_cfg[e] |= 1u << 31;
    bench.set_line_cfg();

    std::vector<unsigned> missing;
    for (unsigned e = 0; e < 16; e++) {
        if (!(mask >> e & 1))
            continue;
        uint64_t &word = bench.line[e >> 3][line_address(e, slot)];
        if (chance(40) || missing.empty()) {
            word &= ~FULL;
            missing.push_back(e);
        } else {
            word |= FULL;
        }
    }

    // the words that will arrive, as if already stored
    CopyWant want;
    uint64_t saved[2][256];
    memcpy(saved, bench.line, sizeof saved);
    std::vector<uint64_t> words;
    for (unsigned e : missing) {
        uint32_t value = (uint32_t)random_next();
        words.push_back((uint64_t)value | (uint64_t)e << 32 | (uint64_t)slot << 36);
        bench.line[e >> 3][line_address(e, slot)] = value | FULL;
    }
    copy_reference(bench, want);
    memcpy(bench.line, saved, sizeof saved);

    bench.blocked_percent = blocked_percent;
    bench.copy_done_seen = false;
    bench.copy_start = true;
    bench.idle(30 + random_below(30));
    if (bench.copy_done_seen)
        bench.fail("line copy ended without its words");
    for (uint64_t w : words)
        bench.rx_queue.push_back(w);
    uint64_t begin = bench.cycle;
    while (!bench.copy_done_seen && bench.cycle - begin < 5000)
        bench.step();
    if (!bench.copy_done_seen)
        bench.fail("line copy never ended");
    bench.idle(4);
    bench.blocked_percent = 0;
    compare_copy(bench, want, "copy waiting for words");
}

// A word for a slot that is still full waits in the receive register, with
// lx_rx_ready low, until the copy empties the slot.
static void test_full_slot(Bench &bench)
{
    fill_lines(bench);
    bench.step_count = (uint32_t)random_next();
    unsigned slot = bench.step_count & 31;
    random_line_cfg(bench, 100);
    for (unsigned e = 0; e < 16; e++)
        bench.line[e >> 3][line_address(e, slot)] |= FULL;

    unsigned end = random_below(16);
    uint32_t value = (uint32_t)random_next();
    CopyWant want;
    copy_reference(bench, want);
    want.line[end >> 3][line_address(end, slot)] = value | FULL;

    bench.rx_queue.push_back((uint64_t)value | (uint64_t)end << 32 | (uint64_t)slot << 36);
    bench.idle(40);
    if (!bench.rx_queue.empty() || bench.dut->lx_rx_ready)
        bench.fail("a word for a full slot was not held");
    bench.run_copy();
    bench.idle(6);
    if (!bench.dut->lx_rx_ready)
        bench.fail("the receive register did not empty after the copy");
    compare_copy(bench, want, "word for a full slot");
}

// Words for free slots are stored with their flags set.
static void test_receive(Bench &bench, uint32_t blocked_percent)
{
    fill_lines(bench);
    bench.step_count = (uint32_t)random_next();
    random_line_cfg(bench, 50);
    uint64_t want[2][256];
    memcpy(want, bench.line, sizeof want);
    for (int n = 0; n < 40; n++) {
        unsigned end = random_below(16), slot = random_below(32);
        uint64_t &word = want[end >> 3][line_address(end, slot)];
        if (word & FULL)
            continue;
        uint32_t value = (uint32_t)random_next();
        word = value | FULL;
        bench.rx_queue.push_back((uint64_t)value | (uint64_t)end << 32 | (uint64_t)slot << 36
                                 | (random_next() & 0xFFFFFE0000000000ull));
    }
    bench.blocked_percent = blocked_percent;
    bench.rx_percent = 60;
    uint64_t begin = bench.cycle;
    while ((!bench.rx_queue.empty() || !bench.dut->lx_rx_ready) && bench.cycle - begin < 5000)
        bench.step();
    bench.idle(2);
    bench.blocked_percent = 0;
    bench.rx_percent = 100;
    if (!bench.rx_queue.empty())
        bench.fail("received words were not taken");
    for (int m = 0; m < 2; m++)
        for (int a = 0; a < 256; a++)
            if (bench.line[m][a] != want[m][a]) {
                char text[120];
                snprintf(text, sizeof text, "receive: line memory %d word %d is %016llx, expected %016llx",
                         m, a, (unsigned long long)bench.line[m][a], (unsigned long long)want[m][a]);
                bench.fail(text);
            }
}

// ============================================================================
// Transmit queue
// ============================================================================

static void test_transmit(Bench &bench, uint32_t ready_percent)
{
    bench.tx_sent.clear();
    bench.tx_seen.clear();
    for (int n = 0; n < 200; n++)
        bench.tx_to_push.push_back(random_next() & 0x1FFFFFFFFFFull);
    bench.tx_ready_percent = ready_percent;
    bool was_full = false;
    uint64_t begin = bench.cycle;
    while ((!bench.tx_to_push.empty() || bench.dut->lx_tx_valid) && bench.cycle - begin < 20000) {
        bench.step();
        was_full |= bench.dut->tx_full;
    }
    bench.tx_ready_percent = 100;
    if (bench.tx_seen != bench.tx_sent || bench.tx_seen.size() != 200)
        bench.fail("transmitted words differ from the pushed ones");
    if (ready_percent < 50 && !was_full)
        bench.fail("tx_full never rose under back-pressure");
}

// ============================================================================
// Injection
// ============================================================================

struct Update {
    unsigned node;
    bool negate;
    uint32_t history;
    bool ground;
};

static void set_coef_nodes(Bench &bench, unsigned k, unsigned node1, bool ground1,
                           unsigned node2, bool ground2)
{
    for (int w = 0; w < 4; w++)
        bench.coef[k][w] = (uint32_t)random_next();
    bench.coef[k][2] = (bench.coef[k][2] & 0xFFFF0000u) | node1 | (ground1 ? 0x80 : 0)
                     | node2 << 8 | (ground2 ? 0x8000 : 0);
}

// Every branch takes two issue slots, a ground end leaving its slot empty,
// and an update waits until four slots have passed since the last update
// of its node.
static unsigned predicted_stalls(const std::vector<Update> &slots)
{
    long last[128];
    for (int n = 0; n < 128; n++)
        last[n] = -100;
    long now = 0;
    unsigned stalls = 0;
    for (const Update &u : slots) {
        if (!u.ground) {
            if (now - last[u.node] < 4) {
                stalls += (unsigned)(4 - (now - last[u.node]));
                now = last[u.node] + 4;
            }
            last[u.node] = now;
        }
        now++;
    }
    return stalls;
}

struct InjectCase {
    const char *name;
    unsigned node_count;
    unsigned branch_count;
    uint32_t ground_percent;
    uint32_t src_percent;
    uint32_t corner_percent;
    int distance;
};

// Builds the branches so that every update lands on a node other than the
// last three, or, with a distance d, so that node 0 gets every d-th update.
static void make_branches(Bench &bench, const InjectCase &c)
{
    std::vector<unsigned> nodes;
    unsigned updates = 2 * c.branch_count;
    unsigned recent[3] = {999, 999, 999};
    for (unsigned u = 0; u < updates; u++) {
        unsigned n;
        if (c.distance > 0 && u % (unsigned)c.distance == 0) {
            n = 0;
        } else {
            do
                n = (c.distance > 0 ? 1 : 0) + random_below(c.node_count - (c.distance > 0 ? 1 : 0));
            while (c.distance >= 0 && (n == recent[0] || n == recent[1] || n == recent[2]));
        }
        recent[2] = recent[1];
        recent[1] = recent[0];
        recent[0] = n;
        nodes.push_back(n);
    }
    for (unsigned k = 0; k < 256; k++) {
        bool ground1 = k < c.branch_count && chance(c.ground_percent);
        bool ground2 = k < c.branch_count && chance(c.ground_percent);
        unsigned node1 = k < c.branch_count ? nodes[2 * k] : random_below(128);
        unsigned node2 = k < c.branch_count ? nodes[2 * k + 1] : random_below(128);
        set_coef_nodes(bench, k, node1, ground1, node2, ground2);
        bench.bstate[k & 1][k >> 1] = (uint64_t)random_value(c.corner_percent) << 32
                                    | (uint32_t)random_next();
    }
}

static void test_inject(Bench &bench, const InjectCase &c, bool print)
{
    bench.node_count = c.node_count;
    bench.branch_count = c.branch_count;
    make_branches(bench, c);
    for (int m = 0; m < 2; m++)
        for (int n = 0; n < 128; n++)
            bench.node[m][n] = random_next();

    // source words, with repeats of one node now and then
    std::vector<uint64_t> sources;
    for (unsigned n = 0; n < c.node_count; n++) {
        unsigned node = c.distance == -1 ? random_below(c.node_count) : n;
        sources.push_back((uint64_t)random_value(c.corner_percent) | (uint64_t)node << 32
                          | (random_next() & 0xFF8000000000ull));
    }

    // sequential reference
    uint32_t b[128];
    uint32_t x[2][128];
    for (int n = 0; n < 128; n++) {
        b[n] = (uint32_t)(bench.node[0][n] >> 32);
        x[0][n] = (uint32_t)bench.node[0][n];
        x[1][n] = (uint32_t)bench.node[1][n];
    }
    uint32_t b_before[2][128];
    for (int m = 0; m < 2; m++)
        for (int n = 0; n < 128; n++)
            b_before[m][n] = (uint32_t)(bench.node[m][n] >> 32);
    bool written[128] = {false};
    for (uint64_t s : sources) {
        unsigned node = (unsigned)(s >> 32) & 0x7F;
        b[node] = (uint32_t)s;
        written[node] = true;
    }
    std::vector<Update> slots;
    unsigned updates = 0;
    for (unsigned k = 0; k < c.branch_count; k++) {
        uint32_t word2 = bench.coef[k][2];
        uint32_t history = (uint32_t)(bench.bstate[k & 1][k >> 1] >> 32);
        slots.push_back({word2 & 0x7F, true, history, (word2 >> 7 & 1) != 0});
        slots.push_back({word2 >> 8 & 0x7F, false, history, (word2 >> 15 & 1) != 0});
    }
    for (const Update &u : slots) {
        if (u.ground)
            continue;
        b[u.node] = fp32_add(b[u.node], u.negate ? u.history ^ FP32_SIGN : u.history);
        written[u.node] = true;
        updates++;
    }

    for (uint64_t s : sources)
        bench.src_queue.push_back(s);
    bench.src_percent = c.src_percent;
    unsigned span = bench.run_inject();
    bench.src_percent = 100;
    unsigned stalls = bench.dut->inject_stalls;

    char text[160];
    unsigned before = bench.failures;
    for (int n = 0; n < 128; n++) {
        uint32_t want0 = written[n] ? b[n] : b_before[0][n];
        uint32_t want1 = written[n] ? b[n] : b_before[1][n];
        if ((uint32_t)bench.node[0][n] != x[0][n] || (uint32_t)bench.node[1][n] != x[1][n]) {
            snprintf(text, sizeof text, "%s: node %d solution field changed", c.name, n);
            bench.fail(text);
        }
        if ((uint32_t)(bench.node[0][n] >> 32) != want0
            || (uint32_t)(bench.node[1][n] >> 32) != want1) {
            snprintf(text, sizeof text, "%s: node %d right-hand side %08x %08x, expected %08x %08x",
                     c.name, n, (uint32_t)(bench.node[0][n] >> 32),
                     (uint32_t)(bench.node[1][n] >> 32), want0, want1);
            bench.fail(text);
        }
    }
    if (!bench.src_queue.empty())
        bench.fail("source words left over");

    unsigned predicted = predicted_stalls(slots);
    if (stalls != predicted) {
        snprintf(text, sizeof text, "%s: %u stall cycles, expected %u", c.name, stalls, predicted);
        bench.fail(text);
    }
    if (print || bench.failures != before)
        printf("%-34s %3u nodes %4u updates  %4u cycles  %3u stalls\n", c.name, c.node_count,
               updates, span, stalls);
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

    Bench bench;
    bench.dut = new Vinject_unit;
    memset(bench.line_cfg, 0, sizeof bench.line_cfg);
    bench.set_line_cfg();
    bench.reset();
    bench.idle(3);

    unsigned passed = 0, failed = 0;
    auto score = [&](unsigned before) {
        if (bench.failures == before)
            passed++;
        else
            failed++;
    };
    unsigned before;

    // line copy
    before = bench.failures;
    unsigned span = test_copy(bench, 100, 0, "copy of 16 words");
    printf("%-34s %4u cycles\n", "copy of 16 words", span);
    score(before);
    for (int n = 0; n < 100; n++) {
        before = bench.failures;
        test_copy(bench, 60, n < 50 ? 0 : 30, "copy with random ends");
        score(before);
    }
    for (int n = 0; n < 40; n++) {
        before = bench.failures;
        test_copy_wait(bench, n < 20 ? 0 : 25);
        score(before);
    }
    for (int n = 0; n < 5; n++) {
        before = bench.failures;
        test_full_slot(bench);
        score(before);
    }
    for (int n = 0; n < 6; n++) {
        before = bench.failures;
        test_receive(bench, n < 3 ? 0 : 30);
        score(before);
    }

    // transmit queue
    for (uint32_t ready : {100u, 50u, 10u}) {
        before = bench.failures;
        test_transmit(bench, ready);
        score(before);
    }

    // injection
    InjectCase cases[] = {
        {"stated size",                  128, 256, 0,  100, 0,  0},
        {"scatter at distance 1",        128, 64,  0,  100, 0,  1},
        {"scatter at distance 2",        128, 64,  0,  100, 0,  2},
        {"scatter at distance 3",        128, 64,  0,  100, 0,  3},
        {"scatter at distance 4",        128, 64,  0,  100, 0,  4},
        {"scatter at distance 5",        128, 64,  0,  100, 0,  5},
        {"scatter at distance 6",        128, 64,  0,  100, 0,  6},
        {"grounds and slow sources",     100, 200, 15, 40,  5,  0},
        {"few nodes, many hazards",      5,   256, 10, 100, 5,  -2},
        {"repeated source words",        64,  128, 10, 70,  20, -1},
        {"corner values",                128, 256, 5,  100, 60, 0},
        {"one node",                     1,   12,  20, 100, 5,  -2},
    };
    for (const InjectCase &c : cases) {
        before = bench.failures;
        test_inject(bench, c, true);
        score(before);
    }
    for (int n = 0; n < 200; n++) {
        InjectCase c = {"random injection", 1 + random_below(128), 2 * (1 + random_below(128)),
                        random_below(30), 30 + random_below(71), 10, -2};
        before = bench.failures;
        test_inject(bench, c, false);
        score(before);
    }

    // reset in the middle of a word
    before = bench.failures;
    bench.rx_queue.push_back(random_next());
    bench.tx_to_push.push_back(random_next());
    bench.idle(2);
    bench.reset();
    bench.tx_to_push.clear();
    bench.idle(5);
    if (bench.dut->lx_tx_valid || !bench.dut->lx_rx_ready)
        bench.fail("reset left a word behind");
    score(before);

    delete bench.dut;
    printf("inject: %u passed, %u failed\n", passed, failed);
    return failed ? 1 : 0;
}
