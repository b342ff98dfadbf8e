/* ==========================================================================
 * cases_budget.c : writes the hub and mesh step-budget cases
 * ========================================================================== */

#include <errno.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>

#include "coverage.h"
#include "cycles.h"
#include "fp32.h"
#include "network.h"
#include "script.h"
#include "solver.h"

#define BUDGET_STEPS        16
#define FIRST_STEP_COUNT    3
#define SWITCH_STATE        0x0u

/* ==========================================================================
 * Element values
 * ========================================================================== */

/* series element between two buses, or a series capacitor bank */
static void series(struct network *net, int node1, int node2)
{
    switch (pick(3)) {
    case 0:  resistor(net, node1, node2, between(1.0, 20.0));     break;
    case 1:  inductor(net, node1, node2, between(0.02, 0.2));     break;
    default: capacitor(net, node1, node2, between(5e-6, 50e-6));  break;
    }
}

/* line end of 280 to 420 ohms, with delays of 1 to 6 steps in turn */
static void budget_line_end(struct network *net, int node)
{
    line_end(net, node, between(280.0, 420.0), 1 + net->lines % 6);
}

/* generator behind its own source resistance */
static void budget_generator(struct network *net, int node)
{
    generator(net, node, between(500.0, 2000.0));
    resistor(net, node, GROUND, between(40.0, 120.0));
}

/* Grounding switch on the last node, which forms the trailing block alone,
 * then shunts to ground up to the full branch count. */
static void finish_network(struct network *net)
{
    int last = net->nodes - 1, k;

    switch_branch(net, last, GROUND, 0);
    net->trailing[last] = 1;

    while (net->branches < MAX_BRANCHES) {
        int node = pick(net->nodes);
        if (pick(3) == 0)
            resistor(net, node, GROUND, between(200.0, 2000.0));
        else
            capacitor(net, node, GROUND, between(0.05e-6, 1e-6));
    }

    net->first_step_count = FIRST_STEP_COUNT;
    net->steps = BUDGET_STEPS;
    for (k = 0; k < BUDGET_STEPS; k++)
        net->sw_state[k] = SWITCH_STATE;
}

/* ==========================================================================
 * Networks
 * ========================================================================== */

/* A chain of buses 0 to 127 - hubs, with hub nodes after it that are joined
 * in sequence and each tied to the anchor bus. Eliminating the chain in
 * order fills every chain row from the anchor on with all hub columns. */
struct hub_shape {
    const char *name;
    int         hubs;
    int         anchor;
    int         tie;            /* bus tied to bus 0, 0 for none */
    uint64_t    seed;
};

static const struct hub_shape hub_shapes[] = {
    { "hubs",    7,  4, 0, 7000 },
    { "hubs13", 13, 56, 2, 7100 },
};

#define HUB_SHAPES  (int)(sizeof hub_shapes / sizeof hub_shapes[0])

static void network_hubs(struct network *net, const struct hub_shape *shape)
{
    int first_hub = MAX_NODES - shape->hubs, node, e;

    start_network(net, shape->name, "hub nodes tied to a chain, to bound the plain step",
                  MAX_NODES, shape->seed);

    for (node = 1; node < first_hub; node++)
        series(net, node - 1, node);
    for (node = first_hub; node < MAX_NODES; node++) {
        if (node > first_hub)
            series(net, node - 1, node);
        inductor(net, shape->anchor, node, between(0.01, 0.05));
    }
    if (shape->tie)
        series(net, 0, shape->tie);

    for (e = 0; e < LINE_ENDS; e++)
        budget_line_end(net, 7 * e + 3);
    for (e = 0; e < 8; e++)
        budget_generator(net, 15 * e + 6);
    finish_network(net);
}

/* Grid buses numbered by recursive bisection of the longer side, each half
 * before its separator line. Regions of up to 2 x 2 are numbered row by
 * row. */
static int grid_number[MAX_NODES];
static int grid_next;

static void bisect(int columns, int x0, int y0, int width, int height)
{
    int x, y, middle;

    if (width <= 0 || height <= 0)
        return;
    if ((width <= 2 && height <= 2) || width * height <= 3) {
        for (y = y0; y < y0 + height; y++)
            for (x = x0; x < x0 + width; x++)
                grid_number[y * columns + x] = grid_next++;
        return;
    }
    if (width >= height) {
        middle = width / 2;
        bisect(columns, x0, y0, middle, height);
        bisect(columns, x0 + middle + 1, y0, width - middle - 1, height);
        for (y = y0; y < y0 + height; y++)
            grid_number[y * columns + x0 + middle] = grid_next++;
    } else {
        middle = height / 2;
        bisect(columns, x0, y0, width, middle);
        bisect(columns, x0, y0 + middle + 1, width, height - middle - 1);
        for (x = x0; x < x0 + width; x++)
            grid_number[(y0 + middle) * columns + x] = grid_next++;
    }
}

struct mesh_shape {
    const char *name;
    int         columns, rows;
    uint64_t    seed;
};

static const struct mesh_shape mesh_shapes[] = {
    { "mesh16x8",  16,  8, 7200 },
    { "mesh8x16",   8, 16, 7300 },
    { "mesh14x9",  14,  9, 7400 },
    { "mesh9x14",   9, 14, 7500 },
    { "mesh12x10", 12, 10, 7600 },
    { "mesh11x11", 11, 11, 7700 },
};

#define MESH_SHAPES (int)(sizeof mesh_shapes / sizeof mesh_shapes[0])

static void network_mesh(struct network *net, const struct mesh_shape *shape)
{
    int nodes = shape->columns * shape->rows, x, y, e;

    start_network(net, shape->name, "a grid in nested-dissection order, to bound the plain step",
                  nodes, shape->seed);
    grid_next = 0;
    bisect(shape->columns, 0, 0, shape->columns, shape->rows);

    for (y = 0; y < shape->rows; y++)
        for (x = 0; x < shape->columns; x++) {
            int here = grid_number[y * shape->columns + x];
            if (x + 1 < shape->columns)
                series(net, here, grid_number[y * shape->columns + x + 1]);
            if (y + 1 < shape->rows)
                series(net, here, grid_number[(y + 1) * shape->columns + x]);
        }

    for (e = 0; e < LINE_ENDS; e++)
        budget_line_end(net, grid_number[(e * nodes) / LINE_ENDS + 1]);
    for (e = 0; e < 8 && net->branches < MAX_BRANCHES - 1; e++)
        budget_generator(net, grid_number[(e * nodes) / 8 + 5]);
    finish_network(net);
}

/* ==========================================================================
 * Factors
 * ========================================================================== */

static unsigned word_row_end(const struct image *image, int row)
{
    return row + 1 < image->nodes ? image->row_start[row + 1] : (unsigned)image->lu_end;
}

static int has_entry(const struct image *image, int row, int column)
{
    unsigned address;

    for (address = image->row_start[row]; address < word_row_end(image, row); address++)
        if ((int)LU_COLUMN(image->lu[address]) == column)
            return 1;
    return 0;
}

/* The host writes the block's factors for the first switch state, so that
 * factors_valid can be set before the first step. The model's own
 * refactorization gives their bits. */
static int factor_block(struct image *image, uint32_t sw_state, char *message)
{
    static struct solver scratch;
    unsigned address;

    solver_power_up(&scratch);
    scratch.node_count   = (uint32_t)image->nodes;
    scratch.branch_count = (uint32_t)image->branches;
    scratch.refac_row    = (uint32_t)image->refac_row;
    scratch.lu_end       = (uint32_t)image->lu_end;
    memcpy(scratch.row_start, image->row_start, sizeof scratch.row_start);
    memcpy(scratch.lu, image->lu, sizeof scratch.lu);
    memcpy(scratch.ybase, image->ybase, sizeof scratch.ybase);
    memcpy(scratch.elim, image->elim, sizeof scratch.elim);
    memcpy(scratch.coef, image->coef, sizeof scratch.coef);
    solver_refactor(&scratch, sw_state);
    if (scratch.fault[0]) {
        snprintf(message, 256, "block factors: %s", scratch.fault);
        return -1;
    }
    for (address = image->row_start[image->refac_row]; address < (unsigned)image->lu_end; address++)
        image->lu[address] = scratch.lu[address];
    return 0;
}

/* U must be the transpose of L in pattern. */
static int check_transpose(const struct image *image, char *message)
{
    int row;
    unsigned address;

    if (image->lower != image->upper) {
        snprintf(message, 256, "L holds %d entries and U %d", image->lower, image->upper);
        return -1;
    }
    for (row = 0; row < image->nodes; row++)
        for (address = image->row_start[row]; address < word_row_end(image, row); address++) {
            int column = (int)LU_COLUMN(image->lu[address]);
            if (column > row && !has_entry(image, column, row)) {
                snprintf(message, 256, "U entry (%d, %d) has no L entry (%d, %d)",
                         row, column, column, row);
                return -1;
            }
        }
    return 0;
}

/* Rows of the chain from the anchor on carry one U entry in every hub
 * column, and each hub row its L entries in those chain columns and in the
 * hub columns before it. */
static int check_hubs(const struct image *image, const struct hub_shape *shape, char *message)
{
    int first_hub = MAX_NODES - shape->hubs, row, column;

    if (image->nodes != MAX_NODES || image->branches != MAX_BRANCHES || image->lu_end != LU_WORDS) {
        snprintf(message, 256, "%d nodes, %d branches and %d LU words, expected %d, %d and %d",
                 image->nodes, image->branches, image->lu_end, MAX_NODES, MAX_BRANCHES, LU_WORDS);
        return -1;
    }
    if (image->refac_row != MAX_NODES - 1) {
        snprintf(message, 256, "REFAC_ROW %d, expected %d", image->refac_row, MAX_NODES - 1);
        return -1;
    }
    for (row = 0; row < first_hub; row++)
        for (column = first_hub; column < MAX_NODES; column++)
            if (has_entry(image, row, column) != (row >= shape->anchor)) {
                snprintf(message, 256, "row %d %s an entry in hub column %d", row,
                         row >= shape->anchor ? "lacks" : "has", column);
                return -1;
            }
    for (row = first_hub; row < MAX_NODES; row++) {
        int lower = 0;
        unsigned address;
        for (address = image->row_start[row]; address < word_row_end(image, row); address++)
            if ((int)LU_COLUMN(image->lu[address]) < row)
                lower++;
        if (lower != first_hub - shape->anchor + row - first_hub) {
            snprintf(message, 256, "hub row %d holds %d L entries, expected %d", row, lower,
                     first_hub - shape->anchor + row - first_hub);
            return -1;
        }
    }
    return 0;
}

/* ==========================================================================
 * Script
 * ========================================================================== */

static struct solver model;
static struct script script = { NULL, &model, 0, 0 };
static unsigned      revision = 3;

/* Every line end takes its preloaded words, and each slot that a received
 * word will fill starts empty. */
static void load(const struct network *net, const struct image *image)
{
    int e, t;

    load_registers(&script, image, net->first_step_count);
    load_memories(&script, image);

    for (e = 0; e < LINE_ENDS; e++) {
        if (!LINE_CFG_ACTIVE(image->line_cfg[e]))
            continue;
        for (t = 0; t < LINE_SLOTS && t < net->steps + image->preload_count[e]; t++) {
            unsigned slot = (net->first_step_count + (unsigned)t) & 31;
            unsigned base = 0x4800 + 2 * (16 * slot + (unsigned)e);
            if (t < image->preload_count[e])
                write_pair(&script, base, (uint64_t)image->preload[e][t] | (UINT64_C(1) << 32));
            else
                write_pair(&script, base, 0);
        }
    }

    /* factors valid for the steps' switch state */
    reg_write(&script, 0x0002, 0x1);
    reg_write(&script, 0x0003, SWITCH_STATE);
    reg_write(&script, 0x0002, 0x2);
}

static int run_steps(const struct network *net, const struct image *image, int *refactorized)
{
    static uint64_t source[MAX_NODES];
    struct step_result result;
    int n;

    for (n = 0; n < net->steps; n++) {
        source_words(net, image, n, source);
        if (script_step(&script, net->sw_state[n], source, image->nodes, &result) != 0)
            return -1;
        refactorized[n] = result.refactorized;
    }
    return 0;
}

/* ==========================================================================
 * Case description
 * ========================================================================== */

static const char *type_name[] = { "resistor", "inductor", "capacitor", "switch", "line end" };

static void describe(FILE *file, const struct network *net, const struct image *image,
                     const struct cycles *cycles, const int *refactorized, const char *shape_line,
                     const char *generated_by)
{
    int count[5] = { 0 }, k, n;

    for (k = 0; k < net->branches; k++)
        count[net->branch[k].type]++;

    describe_title(file, net, image, generated_by);
    for (k = 0; k < 5; k++)
        fprintf(file, "    %-12s %d\n", type_name[k], count[k]);
    fprintf(file, "%s\n", shape_line);
    fprintf(file, "  line ends      %d\n", net->lines);
    for (k = 0; k < net->lines; k++)
        fprintf(file, "    end %-2d       branch %3u  far end %2u  delay %2d\n", k,
                LINE_CFG_BRANCH(image->line_cfg[k]), LINE_CFG_FAR_END(image->line_cfg[k]),
                net->line[k].delay);

    fprintf(file, "\nFactors\n");
    fprintf(file, "  LU words       %d (L %d, diagonal %d, U %d)\n", image->lu_end,
            image->lower, image->nodes, image->upper);
    fprintf(file, "  REFAC_ROW      %d\n", image->refac_row);
    fprintf(file, "  trailing block %d rows, %d words, written by the host\n",
            image->nodes - image->refac_row, image->block_words);
    fprintf(file, "  list words     %d (patch %d, update %d, row end %d)\n", image->elim_count,
            image->patches, image->updates, image->nodes - image->refac_row);

    describe_cycles(file, cycles);

    fprintf(file, "\nSteps\n");
    fprintf(file, "  first STEP_COUNT %u, neighbor model: %s\n", net->first_step_count,
            net->neighbor);
    fprintf(file, "  factors_valid set with FACTORED_SW %08X before the first step\n", SWITCH_STATE);
    for (n = 0; n < net->steps; n++)
        fprintf(file, "  step %-7u sw_state %08X%s\n", net->first_step_count + (unsigned)n,
                net->sw_state[n], refactorized[n] ? "  refactorizes" : "");

    describe_coverage(file);

    fprintf(file, "\nScript\n");
    fprintf(file, "  commands       %ld\n", script.commands);
    fprintf(file, "  register writes %ld\n", script.writes);
}

/* ==========================================================================
 * One case
 * ========================================================================== */

static int write_case(const char *folder, struct network *net, const char *shape_line,
                      const struct hub_shape *hubs, const char *generated_by)
{
    static struct image image;
    struct cycles cycles;
    int refactorized[BUDGET_STEPS], n;
    char message[256];
    FILE *file;

    memset(&image, 0, sizeof image);
    if (build_image(net, &image, message) != 0 ||
        check_transpose(&image, message) != 0 ||
        (hubs && check_hubs(&image, hubs, message) != 0) ||
        factor_block(&image, SWITCH_STATE, message) != 0) {
        fprintf(stderr, "%s: %s\n", net->name, message);
        return -1;
    }
    predict_cycles(net, &image, &cycles);
    if (cycles.injection_stalls != 0) {
        fprintf(stderr, "%s: branch order leaves %d injection stalls\n", net->name,
                cycles.injection_stalls);
        return -1;
    }

    script.file = open_case_file(folder, net->name, "script.hex");
    if (!script.file)
        return -1;
    script.commands = 0;
    script.writes   = 0;
    solver_power_up(&model);
    model.revision = revision;
    load(net, &image);
    memset(coverage, 0, sizeof coverage);
    if (run_steps(net, &image, refactorized) != 0 || model.fault[0]) {
        fprintf(stderr, "%s: %s\n", net->name, model.fault);
        fclose(script.file);
        return -1;
    }
    read_branch_states(&script, &image);
    read_status(&script);
    fclose(script.file);

    for (n = 0; n < net->steps; n++)
        if (refactorized[n]) {
            fprintf(stderr, "%s: step %d refactorizes\n", net->name, n);
            return -1;
        }

    file = open_case_file(folder, net->name, "case.txt");
    if (!file)
        return -1;
    describe(file, net, &image, &cycles, refactorized, shape_line, generated_by);
    fclose(file);

    printf("%-9s nodes %3d  branches %3d  LU %4d  plain %5d%s\n",
           net->name, image.nodes, image.branches, image.lu_end,
           cycles.total, cycles.total > STEP_LIMIT ? " OVER" : "");
    return 0;
}

/* ==========================================================================
 * Main
 * ========================================================================== */

/* make cases keeps these under tests/cases/rev3, and the others are only
 * written on demand, so their description names this program. */
static const char *const kept_cases[] = { "hubs" };

static int write_named(const char *folder, const char *name)
{
    static struct network net;
    char shape_line[160], on_demand[64];
    const char *generated_by = on_demand;
    int k;

    snprintf(on_demand, sizeof on_demand, "cases_budget %s", name);
    for (k = 0; k < (int)(sizeof kept_cases / sizeof kept_cases[0]); k++)
        if (strcmp(kept_cases[k], name) == 0)
            generated_by = "make cases";

    for (k = 0; k < HUB_SHAPES; k++) {
        const struct hub_shape *shape = &hub_shapes[k];
        if (strcmp(shape->name, name) != 0)
            continue;
        network_hubs(&net, shape);
        snprintf(shape_line, sizeof shape_line,
                 "  chain          0 to %d, hubs %d to 127 tied to bus %d",
                 MAX_NODES - shape->hubs - 1, MAX_NODES - shape->hubs, shape->anchor);
        if (shape->tie)
            snprintf(shape_line + strlen(shape_line), sizeof shape_line - strlen(shape_line),
                     ", bus 0 tied to bus %d", shape->tie);
        return write_case(folder, &net, shape_line, shape, generated_by);
    }
    for (k = 0; k < MESH_SHAPES; k++) {
        const struct mesh_shape *shape = &mesh_shapes[k];
        if (strcmp(shape->name, name) != 0)
            continue;
        network_mesh(&net, shape);
        snprintf(shape_line, sizeof shape_line, "  grid           %d x %d, nested dissection",
                 shape->columns, shape->rows);
        return write_case(folder, &net, shape_line, NULL, generated_by);
    }
    fprintf(stderr, "unknown case %s\n", name);
    return -1;
}

/* Budget scripts exist for revision 3 alone, the first whose testbench
 * runs them. With no case named, every case is written. */
int main(int argc, char **argv)
{
    int failed = 0, n, k;

    if (argc > 2 && strcmp(argv[1], "--revision") == 0) {
        revision = (unsigned)atoi(argv[2]);
        argc -= 2;
        argv += 2;
    }
    if (argc < 2 || revision != 3) {
        fprintf(stderr, "usage: cases_budget [--revision 3] folder [case ...]\ncases:");
        for (k = 0; k < HUB_SHAPES; k++)
            fprintf(stderr, " %s", hub_shapes[k].name);
        for (k = 0; k < MESH_SHAPES; k++)
            fprintf(stderr, " %s", mesh_shapes[k].name);
        fprintf(stderr, "\n");
        return 2;
    }
    if (mkdir(argv[1], 0755) != 0 && errno != EEXIST) {
        fprintf(stderr, "cannot make %s\n", argv[1]);
        return 1;
    }

    if (argc == 2) {
        for (k = 0; k < HUB_SHAPES; k++)
            if (write_named(argv[1], hub_shapes[k].name) != 0)
                failed = 1;
        for (k = 0; k < MESH_SHAPES; k++)
            if (write_named(argv[1], mesh_shapes[k].name) != 0)
                failed = 1;
    }
    for (n = 2; n < argc; n++)
        if (write_named(argv[1], argv[n]) != 0)
            failed = 1;
    return failed;
}
