/* ==========================================================================
 * cases_extra.c : writes the host-node and infinity verification cases
 * ========================================================================== */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "cycles.h"
#include "fp32.h"
#include "network.h"
#include "script.h"
#include "solver.h"

#define GENERATOR_COMMAND   "make cases"
#define CASE_NAME           "hostnode"
#define HOST_STEPS          5
#define INFINITY_NAME       "infinity"
#define INFINITY_STEPS      3
#define INFINITY_FIRST      8

/* ==========================================================================
 * Script
 * ========================================================================== */

static struct solver model;
static struct script script = { NULL, &model, 0, 0 };
static unsigned      revision = 1;

static uint32_t float_bits(float value)
{
    uint32_t bits;

    memcpy(&bits, &value, 4);
    return bits;
}

/* ==========================================================================
 * Network
 * ========================================================================== */

/* Nodes 0 to 7 are solved, with 6 and 7 in the trailing block. Branches 18
 * and 19 have a zero conductance, a grounded first end and a second end on
 * nodes 126 and 127, outside NODE_COUNT, whose voltages the host writes into
 * the node memories. Their branch update multiplies zero by a voltage near
 * 1e20 and adds a history near the smallest normal, which must come back
 * exactly. Branch 1 has a grounded first end and normal values. */
#define OUTER_FIRST     126
#define OUTER_BRANCH    18

static int branch(struct network *net, int type, int node1, int node2, double conductance)
{
    struct net_branch *b = &net->branch[net->branches];

    b->type        = type;
    b->node1       = node1;
    b->node2       = node2;
    b->conductance = conductance;
    b->voltage     = 100.0 * (double)(net->branches % 7) - 250.0;
    b->history     = type == TYPE_INDUCTOR  ? 3.0 + net->branches
                   : type == TYPE_CAPACITOR ? -1.5 * net->branches : 0.0;
    return net->branches++;
}

static void network_hostnode(struct network *net)
{
    static const uint32_t tiny_history[2] = { 0x00800001u, 0x00C00005u };
    int k;

    memset(net, 0, sizeof *net);
    net->name     = CASE_NAME;
    net->purpose  = "host-written node words, repeated source words, factors set valid";
    net->nodes    = 8;
    net->neighbor = "none, the case has no line ends";
    net->keep_branch_order = 1;

    branch(net, TYPE_RESISTOR,  0,      GROUND, 1.0 / 50.0);
    branch(net, TYPE_INDUCTOR,  GROUND, 1,      50e-6 / 0.1);
    branch(net, TYPE_INDUCTOR,  0,      1,      50e-6 / 0.1);
    branch(net, TYPE_CAPACITOR, 1,      GROUND, 2.0 * 1e-6 / 50e-6);
    branch(net, TYPE_RESISTOR,  1,      2,      1.0 / 5.0);
    branch(net, TYPE_RESISTOR,  2,      GROUND, 1.0 / 1000.0);
    branch(net, TYPE_INDUCTOR,  2,      3,      50e-6 / 0.2);
    branch(net, TYPE_CAPACITOR, 3,      GROUND, 2.0 * 0.5e-6 / 50e-6);
    branch(net, TYPE_RESISTOR,  3,      4,      1.0 / 8.0);
    branch(net, TYPE_CAPACITOR, 4,      GROUND, 2.0 * 1e-6 / 50e-6);
    branch(net, TYPE_INDUCTOR,  4,      5,      50e-6 / 0.06);
    branch(net, TYPE_RESISTOR,  5,      GROUND, 1.0 / 400.0);
    branch(net, TYPE_CAPACITOR, 5,      GROUND, 2.0 * 0.3e-6 / 50e-6);
    branch(net, TYPE_RESISTOR,  5,      6,      1.0 / 10.0);
    branch(net, TYPE_SWITCH,    6,      7,      1e3);
    branch(net, TYPE_SWITCH,    7,      GROUND, 1e3);
    branch(net, TYPE_RESISTOR,  6,      GROUND, 1.0 / 300.0);
    branch(net, TYPE_RESISTOR,  7,      GROUND, 1.0 / 500.0);
    net->branch[14].open = 1e-6;
    net->branch[14].sw   = 0;
    net->branch[15].open = 1e-6;
    net->branch[15].sw   = 1;

    for (k = 0; k < 2; k++) {
        int b = branch(net, TYPE_INDUCTOR, GROUND, GROUND, 0.0);
        net->branch[b].raw         = 1;
        net->branch[b].raw_history = tiny_history[k];
    }
    net->trailing[6] = net->trailing[7] = 1;
}

/* The outer branches take their second end outside the network. */
static void attach_outer_nodes(struct image *image)
{
    int k;

    for (k = 0; k < 2; k++) {
        struct coef_word coef;
        coef_unpack(image->coef[OUTER_BRANCH + k], &coef);
        coef.ground2 = 0;
        coef.node2   = OUTER_FIRST + (unsigned)k;
        coef_pack(&coef, image->coef[OUTER_BRANCH + k]);
    }
}

/* ==========================================================================
 * Load
 * ========================================================================== */

/* Neither case has line ends, so every LINE_CFG word loads as zero. */
static void load(const struct image *image)
{
    load_registers(&script, image, 0);
    reg_write(&script, 0x0003, 0);
    load_memories(&script, image);
}

/* node word {rhs, voltage} through both parts, then read back */
static void node_word(unsigned node, float voltage, float rhs)
{
    write_pair(&script, 0x4C00 + 2 * node,
               (uint64_t)float_bits(voltage) | ((uint64_t)float_bits(rhs) << 32));
    read_pair(&script, 0x4C00 + 2 * node);
}

/* ==========================================================================
 * Steps
 * ========================================================================== */

static int record_step(uint32_t sw_state, const uint64_t *source, int count, int *refactorized)
{
    struct step_result result;

    if (script_step(&script, sw_state, source, count, &result) != 0)
        return -1;
    *refactorized = result.refactorized;
    return 0;
}

/* ==========================================================================
 * Shared description
 * ========================================================================== */

/* Everything up to the step list. The case's own line under Network is
 * given ready formatted. */
static void describe_head(FILE *file, const struct network *net, const struct image *image,
                          const struct cycles *cycles, const char *own_line)
{
    describe_title(file, net, image, GENERATOR_COMMAND);
    fprintf(file, "%s\n", own_line);
    fprintf(file, "  LU words       %d\n", image->lu_end);
    fprintf(file, "  REFAC_ROW      %d\n", image->refac_row);
    fprintf(file, "  list words     %d\n", image->elim_count);

    fprintf(file, "\nPredicted cycles\n");
    fprintf(file, "  plain step           %6d  limit %d\n", cycles->total, STEP_LIMIT);
    fprintf(file, "  refactorizing step   %6d  limit %d\n", cycles->refactor_total, REFACTOR_LIMIT);

    fprintf(file, "\nSteps\n");
}

static void describe_tail(FILE *file)
{
    fprintf(file, "\nScript\n");
    fprintf(file, "  commands       %ld\n", script.commands);
}

/* ==========================================================================
 * Host-node steps
 * ========================================================================== */

/* Source order of each step, by row. A row given twice takes the later
 * word, and a row left out keeps the right-hand side the host wrote. */
static const struct {
    uint32_t sw_state;
    int      repeated;          /* row sent twice, -1 for none */
    int      skipped;           /* row left out, with repeated */
    int      first;             /* the repeated row's first word leads */
} plan[HOST_STEPS] = {
    { 0x3, -1, -1, 0 },
    { 0x3,  2,  4, 0 },
    { 0x3,  7,  0, 1 },
    { 0x3,  0,  7, 1 },
    { 0x3,  5,  6, 0 },
};

/* The stored factors are declared valid for the switch state of every step,
 * so that no step refactorizes. A refactorization uses the node memories
 * for its work row, which would leave a skipped row's right-hand side and
 * the outer voltages unspecified. */
static int run_hostnode_steps(const struct image *image, int *refactorized)
{
    uint64_t source[MAX_NODES];
    int n, k, count;

    node_word(OUTER_FIRST, 1.0e20f, -4.0f);
    node_word(OUTER_FIRST + 1, 2.5e20f, 8.0f);
    reg_write(&script, 0x0002, 0x1);
    reg_write(&script, 0x0003, plan[0].sw_state);
    reg_write(&script, 0x0002, 0x2);
    for (n = 0; n < HOST_STEPS; n++) {
        int repeated = plan[n].repeated, skipped = plan[n].skipped;

        /* CONTROL: clear factors_valid, then set it again, so that the
         * step keeps the stored factors */
        if (n == 2) {
            reg_write(&script, 0x0002, 0x4);
            reg_write(&script, 0x0002, 0x2);
        }
        if (n == 3)
            node_word(OUTER_FIRST + 1, -3.5e19f, 2.0f);
        if (skipped >= 0)
            node_word((unsigned)skipped, 0.0f, 125.0f * (float)(n + 1));

        count = 0;
        if (repeated >= 0 && plan[n].first)
            source[count++] = (uint64_t)float_bits(-7777.0f) | ((uint64_t)repeated << 32);
        for (k = 0; k < image->nodes; k++) {
            float value = 40.0f * (float)(k + 1) * (float)(n % 2 ? -1 : 1) + 3.0f * (float)n;
            if (k == skipped)
                continue;
            if (k == repeated && !plan[n].first) {
                source[count++] = (uint64_t)float_bits(9999.0f) | ((uint64_t)k << 32);
                continue;
            }
            source[count++] = (uint64_t)float_bits(value) | ((uint64_t)k << 32);
        }
        if (repeated >= 0 && !plan[n].first)
            source[count++] = (uint64_t)float_bits(-61.25f) | ((uint64_t)repeated << 32);

        if (record_step(plan[n].sw_state, source, count, &refactorized[n]) != 0)
            return -1;
    }
    return 0;
}

static void read_back_hostnode(const struct image *image)
{
    read_branch_states(&script, image);
    reg_read(&script, 0x4C00 + 2 * OUTER_FIRST);
    reg_read(&script, 0x4C00 + 2 * (OUTER_FIRST + 1));
    reg_read(&script, 0x4C00);
    read_status(&script);
}

/* ==========================================================================
 * Case description
 * ========================================================================== */

static void describe_hostnode(FILE *file, const struct network *net, const struct image *image,
                     const struct cycles *cycles, const int *refactorized)
{
    char own_line[128];
    int n;

    snprintf(own_line, sizeof own_line, "  outer nodes    %d and %d, voltages written by the host",
             OUTER_FIRST, OUTER_FIRST + 1);
    describe_head(file, net, image, cycles, own_line);
    for (n = 0; n < HOST_STEPS; n++) {
        fprintf(file, "  step %-7d sw_state %08X%s", n, plan[n].sw_state,
                refactorized[n] ? "  refactorizes" : "");
        if (plan[n].repeated >= 0)
            fprintf(file, "  row %d twice", plan[n].repeated);
        if (plan[n].skipped >= 0)
            fprintf(file, "  row %d from the node memory", plan[n].skipped);
        fprintf(file, "%s\n", n == 2 ? "  (CONTROL clears and sets factors_valid before)" : "");
    }
    describe_tail(file);
}

/* ==========================================================================
 * Infinity case
 * ========================================================================== */

/* Nodes 0 to 3 are solved, with 2 and 3 in the trailing block. Branches 8
 * to 17 have both ends on ground, so their voltage is +0.0 and each update
 * adds a zero product to an infinite history. Every type and sign of
 * history comes as an even and odd pair, one branch in each lane. */
static void network_infinity(struct network *net)
{
    static const struct {
        int      type;
        uint32_t conductance;
        uint32_t history;
    } special[5] = {
        { TYPE_INDUCTOR,  0x3F800000u, 0x7F800000u },
        { TYPE_CAPACITOR, 0x40000000u, 0x7F800000u },
        { TYPE_INDUCTOR,  0x3F000000u, 0xFF800000u },
        { TYPE_CAPACITOR, 0x3E800000u, 0xFF800000u },
        { TYPE_RESISTOR,  0x3F800000u, 0x7F800000u }
    };
    int k, lane;

    memset(net, 0, sizeof *net);
    net->name     = INFINITY_NAME;
    net->purpose  = "infinite histories on grounded branches of both lanes";
    net->nodes    = 4;
    net->neighbor = "none, the case has no line ends";
    net->keep_branch_order = 1;

    branch(net, TYPE_RESISTOR,  0, GROUND, 1.0 / 50.0);
    branch(net, TYPE_INDUCTOR,  0, 1,      50e-6 / 0.1);
    branch(net, TYPE_CAPACITOR, 1, GROUND, 2.0 * 1e-6 / 50e-6);
    branch(net, TYPE_RESISTOR,  1, 2,      1.0 / 5.0);
    branch(net, TYPE_RESISTOR,  2, GROUND, 1.0 / 1000.0);
    branch(net, TYPE_SWITCH,    2, 3,      1e3);
    branch(net, TYPE_RESISTOR,  3, GROUND, 1.0 / 300.0);
    branch(net, TYPE_CAPACITOR, 3, GROUND, 2.0 * 0.5e-6 / 50e-6);
    net->branch[5].open = 1e-6;
    net->branch[5].sw   = 0;

    for (k = 0; k < 5; k++) {
        for (lane = 0; lane < 2; lane++) {
            int b = branch(net, special[k].type, GROUND, GROUND, 1.0);
            net->branch[b].raw             = 1;
            net->branch[b].raw_conductance = special[k].conductance;
            net->branch[b].raw_history     = special[k].history;
        }
    }
    net->trailing[2] = net->trailing[3] = 1;
}

/* Step 0 refactorizes after power-up, step 1 keeps the factors and step 2
 * opens the switch. */
static int run_infinity_steps(const struct image *image, int *refactorized)
{
    static const uint32_t sw_state[INFINITY_STEPS] = { 0x1, 0x1, 0x0 };
    uint64_t source[MAX_NODES];
    int n, k;

    reg_write(&script, 0x0002, 0x1);
    for (n = 0; n < INFINITY_STEPS; n++) {
        for (k = 0; k < image->nodes; k++) {
            float value = 25.0f * (float)(k + 1) * (float)(n % 2 ? -1 : 1) + (float)n;
            source[k] = (uint64_t)float_bits(value) | ((uint64_t)k << 32);
        }
        if (record_step(sw_state[n], source, image->nodes, &refactorized[n]) != 0)
            return -1;
    }
    return 0;
}

static void read_back_infinity(const struct image *image)
{
    read_branch_states(&script, image);
    read_status(&script);
}

static void describe_infinity(FILE *file, const struct network *net, const struct image *image,
                              const struct cycles *cycles, const int *refactorized)
{
    char own_line[128];
    int n;

    snprintf(own_line, sizeof own_line, "  grounded       %d to %d, infinite histories",
             INFINITY_FIRST, image->branches - 1);
    describe_head(file, net, image, cycles, own_line);
    for (n = 0; n < INFINITY_STEPS; n++)
        fprintf(file, "  step %-7d%s\n", n, refactorized[n] ? "refactorizes" : "keeps the factors");
    describe_tail(file);
}

/* ==========================================================================
 * Case files
 * ========================================================================== */

struct case_kind {
    void (*network)(struct network *net);
    void (*attach)(struct image *image);
    int  (*run)(const struct image *image, int *refactorized);
    void (*read_back)(const struct image *image);
    void (*describe)(FILE *file, const struct network *net, const struct image *image,
                     const struct cycles *cycles, const int *refactorized);
};

static const struct case_kind case_list[] = {
    { network_hostnode, attach_outer_nodes, run_hostnode_steps, read_back_hostnode, describe_hostnode },
    { network_infinity, NULL,               run_infinity_steps, read_back_infinity, describe_infinity },
};

static int write_case(const char *folder, const struct case_kind *kind)
{
    static struct network net;
    static struct image image;
    struct cycles cycles;
    int refactorized[HOST_STEPS > INFINITY_STEPS ? HOST_STEPS : INFINITY_STEPS];
    char message[256];
    FILE *file;

    /* each case starts from a cleared image, as a case of its own would */
    memset(&image, 0, sizeof image);
    kind->network(&net);
    if (build_image(&net, &image, message) != 0) {
        fprintf(stderr, "%s: %s\n", net.name, message);
        return 1;
    }
    if (kind->attach)
        kind->attach(&image);
    predict_cycles(&net, &image, &cycles);

    script.file = open_case_file(folder, net.name, "script.hex");
    if (!script.file)
        return 1;
    script.commands = 0;
    script.writes   = 0;
    solver_power_up(&model);
    model.revision = revision;
    load(&image);
    if (kind->run(&image, refactorized) != 0 || model.fault[0]) {
        fprintf(stderr, "%s: %s\n", net.name, model.fault);
        fclose(script.file);
        return 1;
    }
    kind->read_back(&image);
    fclose(script.file);

    file = open_case_file(folder, net.name, "case.txt");
    if (!file)
        return 1;
    kind->describe(file, &net, &image, &cycles, refactorized);
    fclose(file);

    printf("%-9s nodes %3d  branches %3d  LU %4d  plain %5d  with refactor %5d\n",
           net.name, image.nodes, image.branches, image.lu_end, cycles.total,
           cycles.refactor_total);
    return 0;
}

/* ==========================================================================
 * Main
 * ========================================================================== */

int main(int argc, char **argv)
{
    int k;

    if (argc > 2 && strcmp(argv[1], "--revision") == 0) {
        revision = (unsigned)atoi(argv[2]);
        argc -= 2;
        argv += 2;
    }
    if (argc < 2 || revision < 1 || revision > 3) {
        fprintf(stderr, "usage: cases_extra [--revision 1|2|3] folder\n");
        return 2;
    }
    for (k = 0; k < (int)(sizeof case_list / sizeof case_list[0]); k++)
        if (write_case(argv[1], &case_list[k]) != 0)
            return 1;
    return 0;
}
