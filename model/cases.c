/* ==========================================================================
 * cases.c : writes the verification cases from the model
 * ========================================================================== */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "coverage.h"
#include "cycles.h"
#include "fp32.h"
#include "network.h"
#include "script.h"
#include "solver.h"

#define GENERATOR_COMMAND   "make cases"

struct step_record {
    uint32_t sw_state;
    uint32_t step_count;
    int      refactorized;
    int      refused;
};

/* ==========================================================================
 * Loading the network
 * ========================================================================== */

static int slot_used(const struct network *net, const struct image *image, int end, int slot)
{
    int n, delay = LINE_CFG_DELAY(image->line_cfg[end]) ? (int)LINE_CFG_DELAY(image->line_cfg[end]) : 32;

    for (n = 0; n < net->steps; n++)
        if ((int)((net->first_step_count + (uint32_t)n + (uint32_t)delay) & 31) == slot)
            return 1;
    return 0;
}

static void load(struct script *script, const struct network *net, const struct image *image)
{
    int e, t;

    load_registers(script, image, net->first_step_count);
    reg_write(script, 0x0003, 0);
    load_memories(script, image);

    /* Preloaded line words, and a cleared full flag in every other slot
     * that this run's received words will fill. */
    for (e = 0; e < LINE_ENDS; e++) {
        if (!LINE_CFG_ACTIVE(image->line_cfg[e]))
            continue;
        for (t = 0; t < LINE_SLOTS; t++) {
            int slot = (int)((net->first_step_count + (uint32_t)t) & 31);
            unsigned base = 0x4800 + 2 * (16 * (unsigned)slot + (unsigned)e);
            if (t < image->preload_count[e])
                write_pair(script, base, (uint64_t)image->preload[e][t] | (UINT64_C(1) << 32));
            else if (slot_used(net, image, e, slot))
                write_pair(script, base, 0);
        }
    }
}

/* ==========================================================================
 * Steps
 * ========================================================================== */

static int run_steps(struct script *script, const struct network *net, const struct image *image,
                     struct step_record *record)
{
    static uint64_t source[MAX_NODES];
    struct solver *model = script->model;
    struct step_result result;
    int n;

    if (net->refused_first) {
        command(script, CMD_STEP, 0, net->sw_state[0]);
        solver_step(model, net->sw_state[0], NULL, 0, &result);
        command(script, CMD_DONE, 1, 0);
        reg_write(script, 0x0002, 0x8);
    }
    reg_write(script, 0x0002, 0x1);

    for (n = 0; n < net->steps; n++) {
        if (net->control[n])
            reg_write(script, 0x0002, net->control[n]);

        source_words(net, image, n, source);
        record[n].sw_state   = net->sw_state[n];
        record[n].step_count = model->step_count;
        if (script_step(script, net->sw_state[n], source, image->nodes, &result) != 0)
            return -1;
        record[n].refactorized = result.refactorized;
        record[n].refused      = result.refused;
    }
    return 0;
}

static void read_back(struct script *script, const struct network *net, const struct image *image)
{
    int e, t;

    read_branch_states(script, image);
    if (net->lines && net->steps > 8)
        for (e = 0; e < LINE_ENDS; e++)
            if (LINE_CFG_ACTIVE(image->line_cfg[e]))
                for (t = 0; t < LINE_SLOTS; t++)
                    read_pair(script, 0x4800 + 2 * (16 * (unsigned)t + (unsigned)e));
    read_status(script);
}

/* ==========================================================================
 * Case description
 * ========================================================================== */

static const char *type_name[] = { "resistor", "inductor", "capacitor", "switch", "line end" };

static void describe(FILE *file, const struct network *net, const struct image *image,
                     const struct cycles *cycles, const struct step_record *record,
                     const struct script *script)
{
    int count[5] = { 0 }, k, n, blocks = image->nodes - image->refac_row;

    for (k = 0; k < net->branches; k++)
        count[net->branch[k].type]++;

    describe_title(file, net, image, GENERATOR_COMMAND);
    for (k = 0; k < 5; k++)
        fprintf(file, "    %-12s %d\n", type_name[k], count[k]);
    for (k = 0, n = 0; k < LINE_ENDS; k++)
        n += (int)LINE_CFG_ACTIVE(image->line_cfg[k]);
    fprintf(file, "  line ends      %d\n", n);
    for (k = 0; k < net->lines; k++)
        if (LINE_CFG_ACTIVE(image->line_cfg[k]))
            fprintf(file, "    end %-2d       branch %3u  far end %2u  delay %2d\n", k,
                LINE_CFG_BRANCH(image->line_cfg[k]), LINE_CFG_FAR_END(image->line_cfg[k]),
                net->line[k].delay);
    fprintf(file, "\nFactors\n");
    fprintf(file, "  LU words       %d (L %d, diagonal %d, U %d)\n", image->lu_end,
            image->lower, image->nodes, image->upper);
    fprintf(file, "  REFAC_ROW      %d\n", image->refac_row);
    fprintf(file, "  trailing block %d rows, %d words\n", blocks, image->block_words);
    fprintf(file, "  list words     %d (patch %d, update %d, row end %d)\n", image->elim_count,
            image->patches, image->updates, blocks);

    describe_cycles(file, cycles);

    fprintf(file, "\n  Cost model: line copy is 4 cycles plus one per active end. Injection is\n"
                  "  one cycle per source word and two read-modify-write slots per branch plus\n"
                  "  20, and a slot whose node was written fewer than 4 slots before stalls\n"
                  "  until it is. Substitution rotates six row slots, one LU word per cycle,\n"
                  "  and a word waits for its column's solution, ready one cycle after the\n"
                  "  FMA result (6 cycles). The branch update is 3 cycles per branch pair\n"
                  "  plus a 12-cycle tail, and control is 50. A refactorization costs the\n"
                  "  larger of 2W + Q + m issue cycles and its dependent path, plus 20. On\n"
                  "  that path a row's list waits until every pivot row it names is stored,\n"
                  "  its pivot chain of 25 cycles starts 6 cycles after the list, and its\n"
                  "  store of W words follows.\n");

    fprintf(file, "\nSteps\n");
    fprintf(file, "  first STEP_COUNT %u, neighbor model: %s\n", net->first_step_count,
            net->neighbor);
    if (net->refused_first)
        fprintf(file, "  refused      sw_state %08X  (state_valid clear, step_error expected)\n",
                net->sw_state[0]);
    for (n = 0; n < net->steps; n++)
        fprintf(file, "  step %-7u sw_state %08X%s%s\n", record[n].step_count, record[n].sw_state,
                record[n].refactorized ? "  refactorizes" : "",
                net->control[n] ? "  (CONTROL written before)" : "");
    describe_coverage(file);

    fprintf(file, "\nScript\n");
    fprintf(file, "  commands       %ld\n", script->commands);
    fprintf(file, "  register writes %ld\n", script->writes);
}

/* ==========================================================================
 * One case
 * ========================================================================== */

static unsigned revision = 1;

static int make_case(const char *folder, void (*build)(struct network *))
{
    static struct network net;
    static struct image image;
    static struct solver model;
    struct step_record record[MAX_STEPS];
    struct script script;
    struct cycles cycles;
    char message[256];
    FILE *file;

    build(&net);
    if (build_image(&net, &image, message) != 0) {
        fprintf(stderr, "%s: %s\n", net.name, message);
        return -1;
    }
    predict_cycles(&net, &image, &cycles);
    if ((strcmp(net.name, "stated") == 0 &&
         (image.lu_end != LU_WORDS || image.nodes != MAX_NODES || image.branches != MAX_BRANCHES)) ||
        (strcmp(net.name, "fulllist") == 0 && image.elim_count != ELIM_WORDS)) {
        fprintf(stderr, "%s: sizes missed, LU %d, list %d\n", net.name, image.lu_end,
                image.elim_count);
        return -1;
    }

    file = open_case_file(folder, net.name, "script.hex");
    if (!file)
        return -1;
    solver_power_up(&model);
    model.revision = revision;
    memset(&script, 0, sizeof script);
    script.file  = file;
    script.model = &model;
    load(&script, &net, &image);
    memset(coverage, 0, sizeof coverage);
    if (run_steps(&script, &net, &image, record) != 0 || model.fault[0]) {
        fprintf(stderr, "%s: %s\n", net.name, model.fault);
        fclose(file);
        return -1;
    }
    read_back(&script, &net, &image);
    fclose(file);

    file = open_case_file(folder, net.name, "case.txt");
    if (!file)
        return -1;
    describe(file, &net, &image, &cycles, record, &script);
    fclose(file);

    printf("%-9s nodes %3d  branches %3d  LU %4d  block %2d  list %4d  "
           "plain %5d%s  refactor %5d  with refactor %5d%s\n",
           net.name, image.nodes, image.branches, image.lu_end,
           image.nodes - image.refac_row, image.elim_count,
           cycles.total, cycles.total > STEP_LIMIT ? " OVER" : "",
           cycles.refactor, cycles.refactor_total,
           cycles.refactor_total > REFACTOR_LIMIT ? " OVER" : "");
    return 0;
}

/* ==========================================================================
 * Main
 * ========================================================================== */

static const struct {
    const char *name;
    void (*build)(struct network *);
} case_list[] = {
    { "small",    network_small    },
    { "stated",   network_stated   },
    { "pairs",    network_pairs    },
    { "fulllist", network_fulllist },
    { "lines",    network_lines    },
    { "corners",  network_corners  },
    { "scatter",  network_scatter  },
};

int main(int argc, char **argv)
{
    int failed = 0, n, k;

    if (argc > 2 && strcmp(argv[1], "--revision") == 0) {
        revision = (unsigned)atoi(argv[2]);
        argc -= 2;
        argv += 2;
    }
    if (argc < 2 || revision < 1 || revision > 3) {
        fprintf(stderr, "usage: cases [--revision 1|2|3] folder [case ...]\n");
        return 2;
    }
    for (k = 0; k < (int)(sizeof case_list / sizeof case_list[0]); k++) {
        int wanted = argc == 2;
        for (n = 2; n < argc; n++)
            if (strcmp(argv[n], case_list[k].name) == 0)
                wanted = 1;
        if (wanted && make_case(argv[1], case_list[k].build) != 0)
            failed = 1;
    }
    return failed;
}
