// ============================================================================
// subst_test.cpp : substitution engine against the reference order
// ============================================================================

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "Vsubst_tb.h"
#include "verilated.h"

extern "C" {
#include "fp32.h"
}

// ============================================================================
// Random numbers
// ============================================================================

static uint64_t random_state = UINT64_C(0x2545F4914F6CDD1D);

static uint32_t next_random()
{
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (uint32_t)(random_state >> 16);
}

static int pick(int count)
{
    return (int)(next_random() % (uint32_t)count);
}

static bool chance(double rate)
{
    return (next_random() & 0xFFFFFF) < (uint32_t)(rate * 16777216.0);
}

static uint64_t random_word()
{
    return ((uint64_t)next_random() << 32) | next_random();
}

// ============================================================================
// Cases
// ============================================================================

struct Case {
    std::string name;
    int nodes;
    int base;
    std::vector<std::vector<int>> lower;
    std::vector<std::vector<int>> upper;
    double ready_rate;
    bool specials;
    long cycle_limit;
    long reset_at;
};

static std::vector<int> pick_columns(int low, int high, int count)
{
    std::vector<int> chosen;

    if (high <= low)
        return chosen;
    std::vector<char> used(high - low, 0);
    if (count > high - low)
        count = high - low;
    while ((int)chosen.size() < count) {
        int column = low + pick(high - low);
        if (!used[column - low]) {
            used[column - low] = 1;
            chosen.push_back(column);
        }
    }
    return chosen;
}

static void sort_rows(Case &c)
{
    for (auto &row : c.lower)
        std::sort(row.begin(), row.end());
    for (auto &row : c.upper)
        std::sort(row.begin(), row.end());
}

static int word_count(const Case &c)
{
    int words = c.nodes;

    for (int i = 0; i < c.nodes; i++)
        words += (int)(c.lower[i].size() + c.upper[i].size());
    return words;
}

// Drop random entries until the factors fit the LU memory, then place them
static void fit_words(Case &c)
{
    while (word_count(c) > 2048) {
        int i = pick(c.nodes);
        if (!c.lower[i].empty())
            c.lower[i].erase(c.lower[i].begin() + pick((int)c.lower[i].size()));
        if (!c.upper[i].empty())
            c.upper[i].erase(c.upper[i].begin() + pick((int)c.upper[i].size()));
    }
    c.base = pick(2048 - word_count(c) + 1);
}

// Every field set, no entries
static Case blank_case(const std::string &name, int nodes)
{
    Case c;

    c.name = name;
    c.nodes = nodes;
    c.base = 0;
    c.ready_rate = 1.0;
    c.specials = false;
    c.cycle_limit = 0;
    c.reset_at = 0;
    c.lower.assign(nodes, {});
    c.upper.assign(nodes, {});
    return c;
}

// L and U drawn apart; some rows empty, some tied to the row before
static Case random_case(const std::string &name, int nodes, int most, double empty,
                        double previous, double ready_rate)
{
    Case c = blank_case(name, nodes);

    c.ready_rate = ready_rate;
    for (int i = 0; i < nodes; i++) {
        if (!chance(empty)) {
            c.lower[i] = pick_columns(0, i, pick(most + 1));
            bool tied = false;
            for (int column : c.lower[i])
                tied |= column == i - 1;
            if (i > 0 && !tied && chance(previous))
                c.lower[i].push_back(i - 1);
        }
        if (!chance(empty)) {
            c.upper[i] = pick_columns(i + 1, nodes, pick(most + 1));
            bool tied = false;
            for (int column : c.upper[i])
                tied |= column == i + 1;
            if (i + 1 < nodes && !tied && chance(previous))
                c.upper[i].push_back(i + 1);
        }
    }
    sort_rows(c);
    fit_words(c);
    return c;
}

// The budget structure: 128 rows with 960 L and 960 U entries in 2,048 words.
// A band of columns i-2 to i-6, row i-1 for some rows, the rest scattered.
// U is the transpose of L, as for a symmetric admittance matrix.
static Case stated_case(double previous)
{
    const int nodes = 128;
    const int entries = 960;
    Case c = blank_case("stated", nodes);

    c.cycle_limit = 2476;

    std::vector<std::vector<char>> has(nodes, std::vector<char>(nodes, 0));
    int count = 0;
    for (int i = 0; i < nodes; i++) {
        for (int k = 2; k <= 6; k++) {
            if (i - k >= 0) {
                has[i][i - k] = 1;
                count++;
            }
        }
        if (i > 0 && chance(previous)) {
            has[i][i - 1] = 1;
            count++;
        }
    }
    while (count < entries) {
        int i = 8 + pick(nodes - 8);
        int j = pick(i - 6);
        if (!has[i][j]) {
            has[i][j] = 1;
            count++;
        }
    }
    for (int i = 0; i < nodes; i++) {
        for (int j = 0; j < i; j++) {
            if (has[i][j]) {
                c.lower[i].push_back(j);
                c.upper[j].push_back(i);
            }
        }
    }
    sort_rows(c);
    return c;
}

// Every row tied to the rows just before it, over a band of up to 15
// columns, as the fill of a corridor network leaves it. U is the transpose.
static Case band_case(double ready_rate)
{
    const int nodes = 128;
    Case c = blank_case("band", nodes);

    c.ready_rate = ready_rate;
    for (int i = 1; i < nodes; i++) {
        int width = pick(16);
        for (int j = i - width; j < i; j++) {
            if (j >= 0) {
                c.lower[i].push_back(j);
                c.upper[j].push_back(i);
            }
        }
    }
    sort_rows(c);
    while (word_count(c) > 2048) {
        int i = 1 + pick(nodes - 1);
        if (!c.lower[i].empty()) {
            int j = c.lower[i].front();
            c.lower[i].erase(c.lower[i].begin());
            c.upper[j].erase(std::find(c.upper[j].begin(), c.upper[j].end(), i));
        }
    }
    c.base = pick(2048 - word_count(c) + 1);
    return c;
}

// ============================================================================
// Repeat cases
// ============================================================================

static void tie(std::vector<int> &row, int column, double rate)
{
    if (std::find(row.begin(), row.end(), column) == row.end() && chance(rate))
        row.push_back(column);
}

// Short rows, then a tail of long rows; U is drawn apart or is the transpose
static Case tail_case(const std::string &name, int nodes, int tail, int low, int high,
                      double previous, bool symmetric)
{
    Case c = blank_case(name, nodes);
    int first_tail = nodes - std::min(tail, nodes);

    for (int i = 0; i < nodes; i++) {
        int count = i >= first_tail ? low + pick(high - low + 1) : pick(4);
        c.lower[i] = pick_columns(0, i, count);
        if (i > 0)
            tie(c.lower[i], i - 1, previous);
        if (!symmetric) {
            count = chance(0.5) ? pick(4) : low + pick(high - low + 1);
            c.upper[i] = pick_columns(i + 1, nodes, count);
            if (i + 1 < nodes)
                tie(c.upper[i], i + 1, previous);
        }
    }
    if (symmetric) {
        for (int i = 0; i < nodes; i++)
            for (int j : c.lower[i])
                c.upper[j].push_back(i);
    }
    sort_rows(c);
    fit_words(c);
    return c;
}

// Every row reads only its near neighbours, so rows stall on their first words
static Case window_case(const std::string &name, int nodes, int window, double fill)
{
    Case c = blank_case(name, nodes);

    for (int i = 0; i < nodes; i++) {
        for (int j = std::max(0, i - window); j < i; j++)
            if (chance(fill))
                c.lower[i].push_back(j);
        for (int j = i + 1; j < std::min(nodes, i + window + 1); j++)
            if (chance(fill))
                c.upper[i].push_back(j);
    }
    fit_words(c);
    return c;
}

// Row i becomes row nodes-1-i, so L and U trade places
static Case mirror(const Case &from)
{
    Case c = from;
    int last = from.nodes - 1;

    c.name = from.name + "mir";
    c.lower.assign(from.nodes, {});
    c.upper.assign(from.nodes, {});
    for (int i = 0; i <= last; i++) {
        for (int j : from.lower[i])
            c.upper[last - i].push_back(last - j);
        for (int j : from.upper[i])
            c.lower[last - i].push_back(last - j);
    }
    sort_rows(c);
    return c;
}

// Arguments are drawn one per statement to keep the order of draws fixed
static Case repeat_case(const std::string &family, int k)
{
    if (family == "small") {
        int nodes = 1 + k % 12;
        int shape = pick(4);
        if (shape == 0) {
            int most = pick(12);
            double empty = 0.2 * pick(3);
            return random_case("small", nodes, most, empty, 0.5, 1.0);
        }
        if (shape == 1)
            return window_case("smallwin", nodes, nodes, 1.0);
        if (shape == 2) {
            bool symmetric = pick(2);
            return tail_case("smalltail", nodes, nodes, 0, nodes, 0.8, symmetric);
        }
        return random_case("smalldiag", nodes, 0, 0.0, 0.0, 1.0);
    }

    if (family == "tail") {
        int nodes = 8 + pick(121);
        int tail = 5 + pick(12);
        int low = 5 + pick(60);
        int high = low + pick(80);
        double previous = 0.25 * pick(5);
        bool symmetric = pick(2);
        Case c = tail_case("tail", nodes, tail, low, high, previous, symmetric);
        return pick(2) ? mirror(c) : c;
    }

    int nodes = 10 + pick(119);
    int window = 1 + pick(30);
    double fill = 0.2 + 0.2 * pick(5);
    return window_case("window", nodes, window, fill);
}

// ============================================================================
// Fixed cases
// ============================================================================

// Ties of a symmetric network, filled by elimination in row order
static Case filled_case(const std::string &name, int nodes,
                        const std::vector<std::pair<int, int>> &ties)
{
    Case c = blank_case(name, nodes);
    std::vector<std::vector<char>> has(nodes, std::vector<char>(nodes, 0));

    for (const auto &link : ties) {
        has[link.first][link.second] = 1;
        has[link.second][link.first] = 1;
    }
    for (int k = 0; k < nodes; k++) {
        std::vector<int> later;
        for (int j = k + 1; j < nodes; j++)
            if (has[k][j])
                later.push_back(j);
        for (int a : later)
            for (int b : later)
                if (a != b)
                    has[a][b] = 1;
    }
    for (int i = 0; i < nodes; i++) {
        for (int j = 0; j < i; j++) {
            if (has[i][j]) {
                c.lower[i].push_back(j);
                c.upper[j].push_back(i);
            }
        }
    }
    return c;
}

// A chain, then hub nodes joined in sequence and each tied to the anchor
// bus, as the hub budget cases of the bench
static Case hub_case(const std::string &name, int hubs, int anchor)
{
    int first_hub = 128 - hubs;
    std::vector<std::pair<int, int>> ties;

    for (int node = 1; node < 128; node++) {
        if (node != first_hub)
            ties.push_back({node - 1, node});
        if (node >= first_hub)
            ties.push_back({anchor, node});
    }
    return filled_case(name, 128, ties);
}

// Grid buses numbered by recursive bisection, each half before its
// separator line, as the mesh budget cases of the bench
static void bisect(std::vector<int> &number, int &next, int columns,
                   int x0, int y0, int width, int height)
{
    if (width <= 0 || height <= 0)
        return;
    if ((width <= 2 && height <= 2) || width * height <= 3) {
        for (int y = y0; y < y0 + height; y++)
            for (int x = x0; x < x0 + width; x++)
                number[y * columns + x] = next++;
        return;
    }
    if (width >= height) {
        int middle = width / 2;
        bisect(number, next, columns, x0, y0, middle, height);
        bisect(number, next, columns, x0 + middle + 1, y0, width - middle - 1, height);
        for (int y = y0; y < y0 + height; y++)
            number[y * columns + x0 + middle] = next++;
    } else {
        int middle = height / 2;
        bisect(number, next, columns, x0, y0, width, middle);
        bisect(number, next, columns, x0, y0 + middle + 1, width, height - middle - 1);
        for (int x = x0; x < x0 + width; x++)
            number[(y0 + middle) * columns + x] = next++;
    }
}

static Case mesh_case(const std::string &name, int columns, int rows)
{
    std::vector<int> number(columns * rows);
    std::vector<std::pair<int, int>> ties;
    int next = 0;

    bisect(number, next, columns, 0, 0, columns, rows);
    for (int y = 0; y < rows; y++) {
        for (int x = 0; x < columns; x++) {
            int here = number[y * columns + x];
            if (x + 1 < columns)
                ties.push_back({here, number[y * columns + x + 1]});
            if (y + 1 < rows)
                ties.push_back({here, number[(y + 1) * columns + x]});
        }
    }
    return filled_case(name, columns * rows, ties);
}

// Recorded cycles, one "name cycles" line a case
static bool read_record(const char *path, std::map<std::string, long> &record)
{
    FILE *file = fopen(path, "r");
    char line[256];

    if (!file) {
        printf("cannot read the cycle record %s\n", path);
        return false;
    }
    while (fgets(line, sizeof line, file)) {
        char name[64];
        long cycles;
        if (line[0] == '#')
            continue;
        if (sscanf(line, "%63s %ld", name, &cycles) == 2)
            record[name] = cycles;
    }
    fclose(file);
    return true;
}

// ============================================================================
// Values
// ============================================================================

static uint32_t random_float(int low_exp, int high_exp)
{
    uint32_t sign = next_random() & 1;
    uint32_t exponent = (uint32_t)(low_exp + pick(high_exp - low_exp + 1));
    return (sign << 31) | (exponent << 23) | (next_random() & 0x7FFFFF);
}

static uint32_t special_float()
{
    static const uint32_t corner[] = {
        0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000,
        0xFF800000, 0x7FC00000, 0x7F800001, 0x00800000, 0x7F7FFFFF
    };
    return corner[pick(10)];
}

static uint32_t value(const Case &c, int low_exp, int high_exp)
{
    if (c.specials && chance(0.03))
        return special_float();
    return random_float(low_exp, high_exp);
}

struct Image {
    uint64_t lu[2048];
    uint32_t row_start[128];
    uint32_t lu_end;
    uint32_t b[128];
    uint32_t x[128];
};

static void build_image(const Case &c, Image &m)
{
    int address = c.base;
    std::vector<uint32_t> y(c.nodes), z(c.nodes);

    for (int a = 0; a < 2048; a++)
        m.lu[a] = random_word() & ((UINT64_C(1) << 39) - 1);
    for (int i = 0; i < 128; i++) {
        m.row_start[i] = next_random() & 0x7FF;
        m.b[i] = value(c, 110, 140);
    }

    for (int i = 0; i < c.nodes; i++) {
        m.row_start[i] = (uint32_t)address;
        for (int column : c.lower[i])
            m.lu[address++] = ((uint64_t)column << 32) | value(c, 118, 126);
        m.lu[address++] = ((uint64_t)i << 32) | value(c, 125, 129);
        for (int column : c.upper[i])
            m.lu[address++] = ((uint64_t)column << 32) | value(c, 118, 126);
    }
    m.lu_end = (uint32_t)address;

    // reference: specification section 4.1, phases 4 and 5
    for (int i = 0; i < c.nodes; i++) {
        uint32_t acc = m.b[i];
        uint32_t a = m.row_start[i];
        for (; (int)((m.lu[a] >> 32) & 0x7F) != i; a++)
            acc = fp32_fma((uint32_t)m.lu[a] ^ FP32_SIGN, y[(m.lu[a] >> 32) & 0x7F], acc);
        y[i] = acc;
        z[i] = fp32_mul((uint32_t)m.lu[a], y[i]);
    }
    for (int i = c.nodes - 1; i >= 0; i--) {
        uint32_t acc = z[i];
        uint32_t end = i + 1 < c.nodes ? m.row_start[i + 1] : m.lu_end;
        for (uint32_t a = end - 1; (int)((m.lu[a] >> 32) & 0x7F) != i; a--)
            acc = fp32_fma((uint32_t)m.lu[a] ^ FP32_SIGN, m.x[(m.lu[a] >> 32) & 0x7F], acc);
        m.x[i] = acc;
    }
}

// ============================================================================
// Bench
// ============================================================================

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vsubst_tb> top;
    uint64_t lu[2048];
    uint64_t node[2][128];
    long cycle;
    int errors;
    std::vector<uint64_t> vout;
    int done_pulses;
    long run_cycles;
    bool quiet;

    void error(const char *text, long detail)
    {
        if (errors < 10)
            printf("  error at cycle %ld: %s (%ld)\n", cycle, text, detail);
        errors++;
    }

    // One clock cycle. Outputs are sampled before the edge, and the memory
    // read data of the edge is applied after it.
    void tick()
    {
        top->clk = 0;
        top->eval();

        if (top->lu_we)
            error("LU write", top->lu_addr);
        bool lu_read = top->lu_ce;
        uint64_t lu_data = lu_read ? lu[top->lu_addr & 0x7FF]
                                   : random_word() & ((UINT64_C(1) << 39) - 1);

        uint64_t node_data[2];
        bool re[2] = {(bool)top->node0_re, (bool)top->node1_re};
        unsigned raddr[2] = {top->node0_raddr, top->node1_raddr};
        bool we[2] = {(bool)top->node0_we, (bool)top->node1_we};
        unsigned waddr[2] = {top->node0_waddr, top->node1_waddr};
        uint64_t wdata[2] = {top->node0_wdata, top->node1_wdata};
        uint64_t wmask[2] = {top->node0_wmask, top->node1_wmask};
        for (int k = 0; k < 2; k++) {
            node_data[k] = re[k] ? node[k][raddr[k] & 0x7F] : random_word();
            if (we[k])
                node[k][waddr[k] & 0x7F] = (node[k][waddr[k] & 0x7F] & ~wmask[k])
                                         | (wdata[k] & wmask[k]);
        }

        if (top->vout_valid && top->vout_ready)
            vout.push_back(top->vout_data);
        if (top->subst_done)
            done_pulses++;

        top->clk = 1;
        top->eval();
        top->lu_rdata = lu_data;
        top->node0_rdata = node_data[0];
        top->node1_rdata = node_data[1];
        cycle++;
    }

    void reset()
    {
        top->rst = 1;
        for (int k = 0; k < 4; k++)
            tick();
        top->rst = 0;
    }
};

// ============================================================================
// One run of a case
// ============================================================================

static bool run_case(Bench &bench, const Case &c, const Image &m)
{
    Vsubst_tb *top = bench.top.get();
    bench.errors = 0;
    bench.run_cycles = 0;

    // memories as injection leaves them: b above, stale words below
    memcpy(bench.lu, m.lu, sizeof bench.lu);
    for (int i = 0; i < 128; i++) {
        uint64_t word = ((uint64_t)m.b[i] << 32) | next_random();
        bench.node[0][i] = word;
        bench.node[1][i] = word;
    }

    // row table through the host pins
    for (int i = 0; i < 128; i++) {
        top->row_we = 1;
        top->row_addr = i;
        top->row_wdata = m.row_start[i];
        bench.tick();
    }
    top->row_we = 0;
    top->node_count = c.nodes;
    top->lu_end = m.lu_end;
    for (int i = 0; i < 128; i++) {
        top->row_raddr = i;
        top->rt_row = i;
        top->eval();
        uint32_t end = (i == 127 || i == c.nodes - 1) ? (m.lu_end & 0x7FF)
                                                      : m.row_start[i + 1];
        if (top->row_rdata != m.row_start[i])
            bench.error("row_rdata", i);
        if (top->rt_start != m.row_start[i])
            bench.error("rt_start", i);
        if (top->rt_end != end)
            bench.error("rt_end", i);
    }
    for (int k = 0; k < 3; k++) {
        bench.tick();
        if (top->active)
            bench.error("active while idle", 0);
    }

    // run
    bench.vout.clear();
    bench.done_pulses = 0;
    top->subst_start = 1;
    bench.tick();
    top->subst_start = 0;
    long start = bench.cycle - 1;
    long cycles = 0;
    long limit = 40000;
    while (bench.done_pulses == 0 && bench.cycle - start < limit) {
        top->vout_ready = chance(c.ready_rate);
        if (!top->active)
            bench.error("active low while running", 0);
        if (c.reset_at && bench.cycle - start == c.reset_at) {
            bench.reset();
            return bench.errors == 0;
        }
        top->eval();
        if (top->lu_ce && (top->lu_addr < m.row_start[0] || top->lu_addr >= m.lu_end))
            bench.error("LU address outside the factors", top->lu_addr);
        if (top->node0_we && top->node0_waddr >= c.nodes)
            bench.error("node write outside the rows", top->node0_waddr);
        if (top->node1_re && top->node1_raddr >= c.nodes)
            bench.error("node read outside the rows", top->node1_raddr);
        bench.tick();
        if (bench.done_pulses)
            cycles = bench.cycle - start;
    }
    if (bench.done_pulses == 0) {
        bench.error("no subst_done", limit);
        printf("%-10s nodes %3d  FAIL\n", c.name.c_str(), c.nodes);
        bench.reset();
        return false;
    }

    // queue drains after the phase, then the engine goes quiet
    for (int k = 0; k < 400 && (int)bench.vout.size() < c.nodes; k++) {
        top->vout_ready = chance(c.ready_rate);
        bench.tick();
    }
    top->vout_ready = 1;
    for (int k = 0; k < 8; k++) {
        bench.tick();
        if (top->lu_ce || top->node0_re || top->node1_re || top->node0_we || top->node1_we
            || top->fma_issue)
            bench.error("memory or FMA pins after subst_done", k);
    }
    if (top->active)
        bench.error("active after the queue drained", 0);
    if (bench.done_pulses != 1)
        bench.error("subst_done pulses", bench.done_pulses);

    // words in row order, and x in both node memories
    if ((int)bench.vout.size() != c.nodes)
        bench.error("voltage word count", (long)bench.vout.size());
    for (int k = 0; k < (int)bench.vout.size() && k < c.nodes; k++) {
        int i = c.nodes - 1 - k;
        uint64_t expect = ((uint64_t)i << 32) | m.x[i];
        if (bench.vout[k] != expect) {
            bench.error("voltage word", i);
            if (bench.errors < 10)
                printf("    row %d: got %016llx expected %016llx\n", i,
                       (unsigned long long)bench.vout[k], (unsigned long long)expect);
        }
    }
    for (int i = 0; i < c.nodes; i++) {
        if ((uint32_t)bench.node[0][i] != m.x[i])
            bench.error("x in node memory 0", i);
        if ((uint32_t)bench.node[1][i] != m.x[i])
            bench.error("x in node memory 1", i);
    }

    if (c.cycle_limit && cycles > c.cycle_limit)
        bench.error("cycle limit", cycles);
    bench.run_cycles = cycles;
    if (bench.quiet && bench.errors == 0)
        return true;

    int lower = 0;
    for (int i = 0; i < c.nodes; i++)
        lower += (int)c.lower[i].size();
    printf("%-10s nodes %3d  L %4d  U %4d  words %4d  ready %.2f  cycles %5ld",
           c.name.c_str(), c.nodes, lower, word_count(c) - lower - c.nodes,
           word_count(c), c.ready_rate, cycles);
    if (c.cycle_limit)
        printf("  (limit %ld)", c.cycle_limit);
    printf("  %s\n", bench.errors ? "FAIL" : "ok");
    return bench.errors == 0;
}

// ============================================================================
// Main
// ============================================================================

int main(int argc, char **argv)
{
    Bench bench;
    int passed = 0;
    int failed = 0;
    int rounds = 40;
    int repeats = 300;
    const char *record_path = nullptr;
    std::string seed_text = "0";

    for (int k = 1; k < argc; k++) {
        if (!strncmp(argv[k], "+seed=", 6)) {
            seed_text = argv[k] + 6;
            random_state ^= strtoull(argv[k] + 6, nullptr, 0) * UINT64_C(0x9E3779B97F4A7C15);
        }
        if (!strncmp(argv[k], "+rounds=", 8))
            rounds = atoi(argv[k] + 8);
        if (!strncmp(argv[k], "+repeats=", 9))
            repeats = atoi(argv[k] + 9);
        if (!strncmp(argv[k], "+cycles=", 8))
            record_path = argv[k] + 8;
    }

    bench.context.reset(new VerilatedContext);
    bench.context->commandArgs(argc, argv);
    bench.top.reset(new Vsubst_tb(bench.context.get()));
    bench.cycle = 0;
    bench.errors = 0;
    bench.quiet = false;
    bench.top->vout_ready = 1;
    bench.reset();

    std::vector<Case> cases;
    cases.push_back(stated_case(0.35));
    cases.push_back(random_case("one", 1, 0, 0.0, 0.0, 1.0));
    cases.push_back(random_case("two", 2, 1, 0.0, 1.0, 0.5));
    cases.push_back(random_case("diagonal", 128, 0, 0.0, 0.0, 1.0));
    cases.push_back(random_case("chain", 128, 0, 0.0, 1.0, 1.0));
    cases.push_back(random_case("dense", 128, 14, 0.0, 0.5, 1.0));
    cases.push_back(band_case(1.0));
    cases.push_back(band_case(0.3));
    for (int k = 0; k < rounds; k++) {
        int nodes = 1 + pick(128);
        Case c = random_case("random", nodes, pick(12), 0.25 * pick(3), 0.3 * pick(4),
                             k % 3 == 0 ? 1.0 : (k % 3 == 1 ? 0.6 : 0.15));
        c.specials = k % 5 == 4;
        cases.push_back(c);
    }

    for (auto &c : cases) {
        Image m;
        build_image(c, m);
        if (run_case(bench, c, m))
            passed++;
        else
            failed++;
    }

    // a core reset in mid-run, then the same case again
    {
        Case c = random_case("reset", 100, 8, 0.1, 0.3, 0.5);
        Image m;
        build_image(c, m);
        c.reset_at = 300 + pick(900);
        run_case(bench, c, m);
        c.reset_at = 0;
        if (run_case(bench, c, m))
            passed++;
        else
            failed++;
    }

    // cycles of the fixed cases and of the repeat families, when recorded
    std::map<std::string, long> record;
    bool have_record = record_path && read_record(record_path, record);
    if (record_path && !have_record)
        failed++;
    auto check_record = [&](const std::string &name, long cycles) {
        if (!record_path)
            return true;
        auto entry = record.find(name);
        if (entry == record.end()) {
            printf("%-10s no recorded cycles in %s  FAIL\n", name.c_str(), record_path);
            return false;
        }
        if (entry->second != cycles) {
            printf("%-10s cycles %5ld, recorded %5ld  FAIL\n", name.c_str(), cycles, entry->second);
            return false;
        }
        return true;
    };

    // each case twice in a row at full rate
    // A step's cycle count must not depend on the step before it, so both
    // runs of a case must take the same number of cycles.
    bench.quiet = true;
    for (const char *family : {"small", "tail", "window"}) {
        int count = std::string(family) == "small" ? 4 * repeats : repeats;
        int differing = 0;
        long total = 0;
        for (int k = 0; k < count; k++) {
            Case c = repeat_case(family, k);
            Image m;
            build_image(c, m);
            bool ok = run_case(bench, c, m);
            long first = bench.run_cycles;
            total += first;
            ok &= run_case(bench, c, m);
            if (bench.run_cycles != first) {
                printf("%-10s nodes %3d  words %4d  cycles %5ld, then %5ld on the same case  FAIL\n",
                       c.name.c_str(), c.nodes, word_count(c), first, bench.run_cycles);
                differing++;
                ok = false;
            }
            if (ok)
                passed++;
            else
                failed++;
        }
        printf("repeat %-6s cases %4d at full rate, %d with differing cycles, %ld cycles in all\n",
               family, count, differing, total);

        // The total depends on the draws before it, so it is recorded under
        // the seed, the rounds and the repeats that drew the cases.
        std::string key = std::string("repeat_") + family + "_seed" + seed_text + "_rounds"
                        + std::to_string(rounds) + "_repeats" + std::to_string(repeats);
        if (check_record(key, total))
            passed++;
        else
            failed++;
    }

    // fixed cases against their recorded cycles
    // These runs are at full rate, so their cycle counts are exact and any
    // change to the schedule shows. Each case draws its values from its own
    // seed to keep the counts apart from +seed.
    bench.quiet = false;
    std::vector<Case> fixed;
    fixed.push_back(hub_case("hub7", 7, 4));
    fixed.push_back(hub_case("hub13", 13, 56));
    fixed.push_back(mirror(hub_case("hub7", 7, 4)));
    fixed.push_back(mesh_case("mesh16x8", 16, 8));
    fixed.push_back(mesh_case("mesh11x11", 11, 11));
    fixed.push_back(mirror(mesh_case("mesh9x14", 9, 14)));
    for (int k = 0; k < 4; k++) {
        random_state = UINT64_C(0x2545F4914F6CDD1D) + (uint64_t)k;
        Case c = repeat_case(k < 2 ? "tail" : "window", k + 2);
        c.name = c.name + std::to_string(k);
        fixed.push_back(c);
    }
    for (int k = 0; k < (int)fixed.size(); k++) {
        Case &c = fixed[k];
        random_state = UINT64_C(0x9E3779B97F4A7C15) * (uint64_t)(k + 1);
        if (word_count(c) > 2048) {
            printf("%-10s words %4d, more than the LU memory  FAIL\n", c.name.c_str(), word_count(c));
            failed++;
            continue;
        }
        Image m;
        build_image(c, m);
        bool ok = run_case(bench, c, m);
        ok &= check_record(c.name, bench.run_cycles);
        if (ok)
            passed++;
        else
            failed++;
    }
    if (!record_path)
        printf("cycle counts not checked, no record given (+cycles)\n");

    printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
