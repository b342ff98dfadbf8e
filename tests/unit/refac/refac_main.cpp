// ============================================================================
// refac_main.cpp : random trailing blocks against the sequential reference
// ============================================================================

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "Vrefac_tb.h"
#include "verilated.h"

#include "fp32.h"
#include "refac_ref.h"

// ============================================================================
// Random numbers
// ============================================================================

static uint64_t random_state = 0x2545F4914F6CDD1DULL;

static uint32_t next_random()
{
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (uint32_t)(random_state >> 16);
}

// Idle read data and stale node words come from a stream of their own, so
// the generated cases do not change with the device's timing.
static uint64_t noise_state = 0x9E3779B97F4A7C15ULL;

static uint32_t next_noise()
{
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 7;
    noise_state ^= noise_state << 17;
    return (uint32_t)(noise_state >> 16);
}

static int below(int limit)
{
    return (int)(next_random() % (uint32_t)limit);
}

static uint32_t float_bits(float value)
{
    uint32_t bits;
    std::memcpy(&bits, &value, 4);
    return bits;
}

static float uniform(float low, float high)
{
    return low + (high - low) * (float)(next_random() & 0xFFFFFF) / 16777216.0f;
}

// ============================================================================
// Block generator
// ============================================================================

enum Shape { DENSE, SPARSE, PAIRS, BANDED, LOWER };

struct Options {
    const char *name;
    Shape       shape;
    int         node_count;
    int         block_rows;
    int         switches;
    int         leading_words;   // L words of each trailing row in leading columns
    bool        wild_values;     // raw bit patterns, specials included
    bool        stray_patches;   // patches between the updates of a row
    int         zero_runs;       // percent of L words that are zero, their updates left out
};

struct Switch {
    int first;                   // block node, or -1 for ground
    int second;
};

static uint64_t lu_word(int column, uint32_t value)
{
    return ((uint64_t)column << 32) | value;
}

static uint64_t elim_update(int pivot, int address)
{
    return ((uint64_t)address << 26) | (uint64_t)pivot;
}

static uint64_t elim_patch(int column, int branch, bool negate)
{
    return (1ULL << 37) | ((uint64_t)branch << 18) | ((uint64_t)negate << 7) | (uint64_t)column;
}

static uint32_t random_value(bool wild)
{
    if (wild) {
        switch (below(8)) {
        case 0:  return next_random() & 0x807FFFFF;         // zero exponent
        case 1:  return (next_random() & 0x80000000) | 0x7F800000;
        default: return next_random();
        }
    }
    return float_bits(uniform(-1.0f, 1.0f));
}

// Builds one case. Returns false when it does not fit the memories.
static bool build_case(const Options &options, refac_image &image)
{
    int node_count = options.node_count;
    int block_rows = options.block_rows;
    int first      = node_count - block_rows;

    std::memset(&image, 0, sizeof image);
    image.node_count = node_count;
    image.refac_row  = first;
    image.sw_sampled = next_random();

    // Block pattern before fill
    std::vector<std::vector<bool>> pattern(block_rows, std::vector<bool>(block_rows, false));
    for (int i = 0; i < block_rows; i++)
        pattern[i][i] = true;
    for (int i = 0; i < block_rows; i++) {
        for (int j = i + 1; j < block_rows; j++) {
            bool edge = false;
            switch (options.shape) {
            case DENSE:  edge = true; break;
            case SPARSE: edge = below(100) < 4; break;
            case PAIRS:  edge = (i % 2 == 0) && j == i + 1; break;
            case BANDED: edge = j - i <= 2; break;
            case LOWER:  edge = false; break;
            }
            pattern[i][j] = pattern[j][i] = edge;
        }
    }

    // Lower coupling only: row i+1 has an L word in column i, and row i has
    // no U word in column i+1, so no update joins the two rows
    if (options.shape == LOWER)
        for (int i = 0; i + 1 < block_rows; i += 2)
            pattern[i + 1][i] = true;

    // Switches on block edges, or to ground
    std::vector<Switch> switches;
    for (int s = 0; s < options.switches; s++) {
        Switch sw;
        if (options.shape == LOWER) {
            sw.first  = below(block_rows);
            sw.second = -1;
        } else if (options.shape == PAIRS) {
            sw.first  = (2 * s) % block_rows;
            sw.second = sw.first + 1 < block_rows ? sw.first + 1 : -1;
        } else {
            sw.first  = below(block_rows);
            sw.second = -1;
            if (below(4) != 0) {
                for (int tries = 0; tries < 8 && sw.second < 0; tries++) {
                    int other = below(block_rows);
                    if (other != sw.first && pattern[sw.first][other])
                        sw.second = other;
                }
            }
        }
        switches.push_back(sw);
    }

    // Symbolic fill
    std::vector<std::vector<bool>> filled = pattern;
    for (int k = 0; k < block_rows; k++)
        for (int i = k + 1; i < block_rows; i++)
            if (filled[i][k])
                for (int j = k + 1; j < block_rows; j++)
                    if (filled[k][j])
                        filled[i][j] = filled[j][i] = true;

    // Row layout: leading rows get a few words, trailing rows their leading
    // L words, then the block columns in order
    std::vector<std::vector<int>> columns(node_count);
    for (int row = 0; row < first; row++) {
        std::vector<bool> used(node_count, false);
        used[row] = true;
        for (int n = below(3); n > 0; n--)
            used[below(node_count)] = true;
        for (int c = 0; c < node_count; c++)
            if (used[c])
                columns[row].push_back(c);
    }
    for (int i = 0; i < block_rows; i++) {
        int row = first + i;
        std::vector<bool> used(first, false);
        for (int n = options.leading_words; n > 0 && first > 0; n--)
            used[below(first)] = true;
        for (int c = 0; c < first; c++)
            if (used[c])
                columns[row].push_back(c);
        for (int j = 0; j < block_rows; j++)
            if (filled[i][j])
                columns[row].push_back(first + j);
    }

    int address = 0;
    std::vector<std::vector<int>> where(node_count, std::vector<int>(node_count, -1));
    for (int row = 0; row < node_count; row++) {
        image.row_start[row] = (uint16_t)address;
        for (int c : columns[row]) {
            if (address >= REFAC_WORDS)
                return false;
            where[row][c] = address++;
        }
    }
    image.row_start[node_count] = (uint16_t)address;

    // Memory contents: stale factors everywhere, the base admittance of the
    // block with dominant diagonals
    for (int a = 0; a < REFAC_WORDS; a++) {
        image.lu[a]    = lu_word(below(128), next_random());
        image.ybase[a] = lu_word(below(128), next_random());
        image.elim[a]  = ((uint64_t)(next_random() & 0x7F) << 32) | next_random();
    }
    for (int row = 0; row < node_count; row++) {
        for (int c : columns[row]) {
            int a = where[row][c];
            image.lu[a]    = lu_word(c, next_random());
            image.ybase[a] = lu_word(c, next_random());
        }
    }
    for (int i = 0; i < block_rows; i++) {
        int   row = first + i;
        float sum = 0.0f;
        for (int j = 0; j < block_rows; j++) {
            if (j == i || !filled[i][j])
                continue;
            uint32_t value = 0;
            if (pattern[i][j]) {
                float entry = -uniform(0.1f, 1.0f);
                sum  -= entry;
                value = float_bits(entry);
            }
            if (options.wild_values)
                value = random_value(true);
            image.ybase[where[row][first + j]] = lu_word(first + j, value);
        }
        uint32_t diagonal = float_bits(sum + uniform(1.0f, 2.0f));
        if (options.wild_values)
            diagonal = random_value(true);
        image.ybase[where[row][row]] = lu_word(row, diagonal);
    }

    // Coefficients: switches first, the rest random words
    for (int b = 0; b < REFAC_BRANCHES; b++)
        for (int p = 0; p < 4; p++)
            image.coef[b][p] = next_random();
    for (size_t s = 0; s < switches.size(); s++) {
        uint32_t *coef = image.coef[s];
        coef[0] = options.wild_values ? random_value(true) : float_bits(uniform(10.0f, 1000.0f));
        coef[1] = options.wild_values ? random_value(true) : float_bits(uniform(1e-7f, 1e-5f));
        coef[2] = (coef[2] & ~(0x1Fu << 19) & ~(0x7u << 16)) | (3u << 16) | ((uint32_t)(s & 31) << 19);
    }

    // Elimination list
    int list = 0;
    for (int i = 0; i < block_rows; i++) {
        int row = first + i;
        std::vector<uint64_t> words;

        for (size_t s = 0; s < switches.size(); s++) {
            const Switch &sw = switches[s];
            if (sw.first == i) {
                words.push_back(elim_patch(row, (int)s, false));
                if (sw.second >= 0)
                    words.push_back(elim_patch(first + sw.second, (int)s, true));
            }
            if (sw.second == i) {
                words.push_back(elim_patch(first + sw.first, (int)s, true));
                words.push_back(elim_patch(row, (int)s, false));
            }
        }
        for (int k = 0; k < i; k++) {
            if (!filled[i][k] || below(100) < options.zero_runs)
                continue;
            for (int j = k + 1; j < block_rows; j++)
                if (filled[k][j])
                    words.push_back(elim_update(first + k, where[first + k][first + j]));
        }
        if (options.stray_patches && !switches.empty()) {
            for (int n = below(4); n > 0; n--) {
                std::vector<int> own;
                for (int j = 0; j < block_rows; j++)
                    if (filled[i][j])
                        own.push_back(first + j);
                uint64_t patch = elim_patch(own[below((int)own.size())],
                                            below((int)switches.size()), below(2) != 0);
                words.insert(words.begin() + below((int)words.size() + 1), patch);
            }
        }
        words.push_back((uint64_t)(2 + below(2)) << 37);
        for (uint64_t word : words) {
            if (list >= REFAC_WORDS)
                return false;
            image.elim[list++] = word;
        }
    }
    return true;
}

// ============================================================================
// Case scripts of the reference model
// ============================================================================

// Takes the register and memory writes of a case script into the image and
// lists the switch states of the steps that refactorize.
static bool load_script(const std::string &path, refac_image &image, std::vector<uint32_t> &states)
{
    FILE *file = std::fopen(path.c_str(), "r");
    if (!file)
        return false;

    std::memset(&image, 0, sizeof image);
    char line[64];
    int  lu_end = -1;
    while (std::fgets(line, sizeof line, file)) {
        if (std::strlen(line) < 24)
            continue;
        char field[17];
        std::memcpy(field, line, 2);
        field[2] = 0;
        int op = (int)std::strtoul(field, nullptr, 16);
        std::memcpy(field, line + 2, 6);
        field[6] = 0;
        uint32_t arg = (uint32_t)std::strtoul(field, nullptr, 16);
        std::memcpy(field, line + 16, 8);
        field[8] = 0;
        uint32_t data = (uint32_t)std::strtoul(field, nullptr, 16);

        if (op == 0x05 && (arg & 1))
            states.push_back(data);
        if (op != 0x01)
            continue;
        uint32_t address = arg & 0xFFFF;
        int      part    = (int)(address & 1);
        int      word    = (int)((address >> 1) & 0x7FF);
        uint64_t low     = part ? 0 : data;
        uint64_t high    = part ? ((uint64_t)(data & 0x7F) << 32) : 0;
        if (address == 0x0005)
            image.node_count = (int)(data & 0xFF);
        else if (address == 0x0007)
            image.refac_row = (int)(data & 0x7F);
        else if (address == 0x0008)
            lu_end = (int)(data & 0xFFF);
        else if (address >= 0x0100 && address < 0x0180)
            image.row_start[address - 0x100] = (uint16_t)(data & 0x7FF);
        else if (address >= 0x1000 && address < 0x2000)
            image.lu[word] = part ? ((image.lu[word] & 0xFFFFFFFFULL) | high) : ((image.lu[word] & ~0xFFFFFFFFULL) | low);
        else if (address >= 0x2000 && address < 0x3000)
            image.ybase[word] = part ? ((image.ybase[word] & 0xFFFFFFFFULL) | high) : ((image.ybase[word] & ~0xFFFFFFFFULL) | low);
        else if (address >= 0x3000 && address < 0x4000)
            image.elim[word] = part ? ((image.elim[word] & 0xFFFFFFFFULL) | high) : ((image.elim[word] & ~0xFFFFFFFFULL) | low);
        else if (address >= 0x4000 && address < 0x4400)
            image.coef[(address - 0x4000) >> 2][address & 3] = data;
    }
    std::fclose(file);
    if (lu_end < 0 || image.node_count == 0)
        return false;
    image.row_start[image.node_count] = (uint16_t)lu_end;
    return !states.empty();
}

// ============================================================================
// Memories and row table around the device
// ============================================================================

struct Bench {
    Vrefac_tb   *top;
    refac_image  image;
    uint64_t     node[2][REFAC_NODES];
    bool         table_registered;
    long         fma_issues;
    long         fma_bypasses;
    std::string  fault;
};

static const uint64_t WORD_MASK = (1ULL << 39) - 1;

static void set_coef(Bench &bench, int address)
{
    for (int p = 0; p < 4; p++)
        bench.top->coef_rdata[p] = bench.image.coef[address][p];
}

// One clock cycle: memory requests are taken from the outputs before the
// edge, and read data is presented after it.
static void clock_cycle(Bench &bench)
{
    Vrefac_tb   *top   = bench.top;
    refac_image &image = bench.image;

    top->clk = 0;
    top->eval();

    bool     lu_read = top->lu_ce && !top->lu_we;
    uint64_t lu_data = lu_read ? image.lu[top->lu_addr] : 0;
    bool     yb_read = top->ybase_ce;
    uint64_t yb_data = yb_read ? image.ybase[top->ybase_addr] : 0;
    bool     el_read = top->elim_ce;
    uint64_t el_data = el_read ? image.elim[top->elim_addr] : 0;
    bool     cf_read = top->coef_ce;
    int      cf_addr = top->coef_addr;
    uint64_t nd_data[2];
    bool     nd_read[2] = {top->node0_re != 0, top->node1_re != 0};
    nd_data[0] = bench.node[0][top->node0_raddr];
    nd_data[1] = bench.node[1][top->node1_raddr];
    int      table_row = top->rt_row;

    if ((top->ybase_ce && top->ybase_we) || (top->elim_ce && top->elim_we) ||
        (top->coef_ce && top->coef_we))
        bench.fault = "write to a read-only memory";
    if (top->lu_ce && top->lu_we)
        image.lu[top->lu_addr] = top->lu_wdata & WORD_MASK;
    if (top->node0_we)
        bench.node[0][top->node0_waddr] = (bench.node[0][top->node0_waddr] & ~top->node0_wmask) |
                                          (top->node0_wdata & top->node0_wmask);
    if (top->node1_we)
        bench.node[1][top->node1_waddr] = (bench.node[1][top->node1_waddr] & ~top->node1_wmask) |
                                          (top->node1_wdata & top->node1_wmask);
    bench.fma_issues   += top->fma_issue;
    bench.fma_bypasses += top->fma_bypass;

    top->clk = 1;
    top->eval();

    // A memory without a read in the last cycle shows garbage
    top->lu_rdata    = lu_read ? lu_data : (next_noise() & WORD_MASK);
    top->ybase_rdata = yb_read ? yb_data : (next_noise() & WORD_MASK);
    top->elim_rdata  = el_read ? el_data : (next_noise() & WORD_MASK);
    if (cf_read)
        set_coef(bench, cf_addr);
    else
        set_coef(bench, (int)(next_noise() % REFAC_BRANCHES));
    top->node0_rdata = nd_read[0] ? nd_data[0] : ((uint64_t)next_noise() << 32 | next_noise());
    top->node1_rdata = nd_read[1] ? nd_data[1] : ((uint64_t)next_noise() << 32 | next_noise());

    if (!bench.table_registered)
        table_row = top->rt_row;
    // The table pins are 11 bits wide, so an end of 2048 arrives as 0
    int table_end = table_row + 1 < image.node_count ? image.row_start[table_row + 1]
                                                     : image.row_start[image.node_count];
    top->rt_start = image.row_start[table_row] & 0x7FF;
    top->rt_end   = table_end & 0x7FF;
    top->eval();
}

// Runs one refactorization. Returns the cycles from start to done, or -1.
static long run_case(Bench &bench)
{
    Vrefac_tb *top = bench.top;

    for (int b = 0; b < 2; b++)
        for (int n = 0; n < REFAC_NODES; n++)
            bench.node[b][n] = ((uint64_t)next_noise() << 32) | next_noise();
    bench.fault.clear();

    top->rst         = 1;
    top->refac_start = 0;
    for (int n = 0; n < 3; n++)
        clock_cycle(bench);
    top->rst        = 0;
    top->node_count = bench.image.node_count;
    top->refac_row  = bench.image.refac_row;
    top->sw_sampled = bench.image.sw_sampled;
    clock_cycle(bench);

    top->refac_start = 1;
    clock_cycle(bench);
    top->refac_start = 0;

    long cycles = 1;
    int  dones  = 0;
    while (cycles < 200000) {
        top->clk = 0;
        top->eval();
        if (top->refac_done) {
            dones++;
            break;
        }
        clock_cycle(bench);
        cycles++;
    }
    if (dones == 0) {
        bench.fault = "no refac_done";
        return -1;
    }
    for (int n = 0; n < 20; n++) {
        clock_cycle(bench);
        top->clk = 0;
        top->eval();
        if (top->refac_done)
            bench.fault = "second refac_done";
    }
    if (top->active)
        bench.fault = "active after done";
    if (top->chain_fault)
        bench.fault = "chain step not six cycles after the one before";
    return cycles;
}

// ============================================================================
// Checks
// ============================================================================

struct Tally {
    int passed;
    int failed;
};

// Runs the image through the device and the reference and compares every
// word of u_lu_mem. The device's result stays in the image.
static void check(Bench &bench, const char *name, int rows, bool table_registered,
                  bool report, Tally &tally)
{
    refac_image expected = bench.image;
    int         words    = refac_reference(&expected);

    bench.table_registered = table_registered;
    bench.fma_issues       = 0;
    bench.fma_bypasses     = 0;
    long cycles = run_case(bench);

    int mismatches = 0;
    for (int a = 0; a < REFAC_WORDS; a++) {
        if (bench.image.lu[a] != expected.lu[a]) {
            if (mismatches < 4)
                std::printf("  %s: lu[%d] = %010llx, expected %010llx\n", name, a,
                            (unsigned long long)bench.image.lu[a],
                            (unsigned long long)expected.lu[a]);
            mismatches++;
        }
    }
    bool ok = words > 0 && cycles > 0 && mismatches == 0 && bench.fault.empty();
    if (report || !ok)
        std::printf("%s %-9s rows %3d  list words %4d  cycles %5ld  fma %5ld  bypass %4ld%s%s\n",
                    ok ? "PASS" : "FAIL", name, rows, words, cycles, bench.fma_issues,
                    bench.fma_bypasses, bench.fault.empty() ? "" : "  ", bench.fault.c_str());
    if (ok)
        tally.passed++;
    else
        tally.failed++;
}

// ============================================================================
// Cases
// ============================================================================

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);

    int         random_cases = 200;
    std::string cases_dir    = "tests/cases";
    for (int n = 1; n < argc; n++) {
        if (std::strncmp(argv[n], "+cases=", 7) == 0)
            random_cases = std::atoi(argv[n] + 7);
        if (std::strncmp(argv[n], "+seed=", 6) == 0)
            random_state ^= std::strtoull(argv[n] + 6, nullptr, 0) * 0x9E3779B97F4A7C15ULL;
        if (std::strncmp(argv[n], "+cases_dir=", 11) == 0)
            cases_dir = argv[n] + 11;
    }

    Bench *bench = new Bench();
    bench->top   = new Vrefac_tb;
    Tally tally  = {0, 0};

    // Cases of the reference model, each refactorizing step in turn
    const char *scripts[] = {"stated", "pairs", "fulllist"};
    for (const char *name : scripts) {
        std::vector<uint32_t> states;
        std::string path = cases_dir + "/" + name + "/script.hex";
        if (!load_script(path, bench->image, states)) {
            std::printf("FAIL %s: cannot read %s\n", name, path.c_str());
            tally.failed++;
            continue;
        }
        for (size_t n = 0; n < states.size(); n++) {
            bench->image.sw_sampled = states[n];
            std::string label = std::string(name) + "/" + std::to_string(n);
            check(*bench, label.c_str(), bench->image.node_count - bench->image.refac_row,
                  (n & 1) != 0, true, tally);
        }
    }

    // Generated blocks
    std::vector<Options> cases = {
        {"dense18",  DENSE,  128, 18, 32, 6, false, false, 0},
        {"pairs64",  PAIRS,  128, 64, 32, 3, false, false, 0},
        {"dense",    DENSE,   40, 12,  8, 2, false, true,  0},
        {"banded",   BANDED,  90, 40, 16, 2, false, true,  0},
        {"sparse",   SPARSE, 100, 50, 20, 2, false, true,  0},
        {"wild",     DENSE,   24, 10,  6, 1, true,  true,  0},
        {"single",   DENSE,   10,  1,  2, 3, false, false, 0},
        {"whole",    SPARSE,  30, 30,  6, 0, false, true,  0},
        {"zeros",    BANDED,  60, 40, 16, 1, false, false, 70},
        {"lower",    LOWER,   80, 40, 16, 1, false, false, 0},
    };
    const size_t named = cases.size();
    const Shape shapes[] = {DENSE, SPARSE, PAIRS, BANDED, LOWER};
    for (int n = 0; n < random_cases; n++) {
        Options options;
        options.name          = "random";
        options.shape         = shapes[below(5)];
        options.node_count    = 1 + below(128);
        options.block_rows    = 1 + below(options.node_count < 48 ? options.node_count : 48);
        options.switches      = below(33);
        options.leading_words = below(4);
        options.wild_values   = below(4) == 0;
        options.stray_patches = below(2) != 0;
        options.zero_runs     = below(4) == 0 ? 30 : 0;
        cases.push_back(options);
    }

    for (size_t n = 0; n < cases.size(); n++) {
        Options &options = cases[n];
        while (!build_case(options, bench->image)) {
            if (options.block_rows == 1) {
                std::printf("FAIL %s: does not fit the memories\n", options.name);
                return 1;
            }
            options.block_rows = (options.block_rows + 1) / 2;
        }
        check(*bench, options.name, options.block_rows, (n & 1) != 0, n < named, tally);
    }

    // Every mechanism that only some timings reach must have been reached
    static const char *const points[15] = {
        "list bypass", "forward from result", "forward from write-back",
        "forward from old write-back", "multiplier follows a result", "multiplier read ahead",
        "pivot with first step", "pivot alone", "L word waits for r",
        "copy yields to r", "list word dropped and fetched again", "update takes a store write",
        "list read skipped for a store write", "store with bypass", "store from registers"};
    for (int n = 0; n < 15; n++) {
        bool hit = (bench->top->covered >> n) & 1;
        if (!hit || random_cases > 0)
            std::printf("%s cover %-36s\n", hit ? "PASS" : "FAIL", points[n]);
        if (hit)
            tally.passed++;
        else
            tally.failed++;
    }

    std::printf("refac: %d passed, %d failed\n", tally.passed, tally.failed);
    delete bench->top;
    delete bench;
    return tally.failed == 0 ? 0 : 1;
}
