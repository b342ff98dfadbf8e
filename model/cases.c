/* ==========================================================================
 * cases.c : writes the verification cases from the model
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
#include "solver.h"

#define GENERATOR_COMMAND   "make cases"

enum command_op {
    CMD_END   = 0x00,
    CMD_WRITE = 0x01,
    CMD_READ  = 0x02,
    CMD_SRC   = 0x03,
    CMD_RX    = 0x04,
    CMD_STEP  = 0x05,
    CMD_VOUT  = 0x06,
    CMD_TX    = 0x07,
    CMD_DONE  = 0x08
};

struct script {
    FILE          *file;
    struct solver *model;
    long           commands;
    long           writes;
};

struct step_record {
    uint32_t sw_state;
    uint32_t step_count;
    int      refactorized;
    int      refused;
};

/* ==========================================================================
 * Commands
 * ========================================================================== */

static void command(struct script *script, unsigned op, uint32_t arg, uint64_t data)
{
    fprintf(script->file, "%02X%06X%016llX\n", op & 0xFF, arg & 0xFFFFFF,
            (unsigned long long)data);
    script->commands++;
}

static void reg_write(struct script *script, unsigned address, uint32_t data)
{
    command(script, CMD_WRITE, address, data);
    solver_write(script->model, address, data);
    script->writes++;
}

static void reg_read(struct script *script, unsigned address)
{
    command(script, CMD_READ, address, solver_read(script->model, address));
}

static void write_word(struct script *script, unsigned base, unsigned parts, const uint32_t *part)
{
    unsigned p;

    for (p = 0; p < parts; p++)
        reg_write(script, base + p, part[p]);
}

static void write_pair(struct script *script, unsigned base, uint64_t word)
{
    uint32_t part[2];

    part[0] = (uint32_t)word;
    part[1] = (uint32_t)(word >> 32);
    write_word(script, base, 2, part);
}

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
    int k, e, t;
    unsigned address;

    reg_read(script, 0x0000);

    /* registers */
    reg_write(script, 0x0005, (uint32_t)image->nodes);
    reg_write(script, 0x0006, (uint32_t)image->branches);
    reg_write(script, 0x0007, (uint32_t)image->refac_row);
    reg_write(script, 0x0008, (uint32_t)image->lu_end);
    reg_write(script, 0x0004, net->first_step_count);
    reg_write(script, 0x0003, 0);
    for (e = 0; e < LINE_ENDS; e++)
        reg_write(script, 0x0010 + (unsigned)e, image->line_cfg[e]);
    for (k = 0; k < image->nodes; k++)
        reg_write(script, 0x0100 + (unsigned)k, image->row_start[k]);

    /* factors, base admittance and elimination list */
    for (address = 0; address < (unsigned)image->lu_end; address++)
        write_pair(script, 0x1000 + 2 * address, image->lu[address]);
    for (address = image->row_start[image->refac_row]; address < (unsigned)image->lu_end; address++)
        write_pair(script, 0x2000 + 2 * address, image->ybase[address]);
    for (address = 0; address < (unsigned)image->elim_count; address++)
        write_pair(script, 0x3000 + 2 * address, image->elim[address]);

    /* branches */
    for (k = 0; k < image->branches; k++)
        write_word(script, 0x4000 + 4 * (unsigned)k, 4, image->coef[k]);
    for (k = 0; k < image->branches; k++)
        write_pair(script, 0x4400 + 2 * (unsigned)k, image->bstate[k]);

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
    int n, k, e;

    if (net->refused_first) {
        command(script, CMD_STEP, 0, net->sw_state[0]);
        solver_step(model, net->sw_state[0], NULL, 0, &result);
        command(script, CMD_DONE, 1, 0);
        reg_write(script, 0x0002, 0x8);
    }
    reg_write(script, 0x0002, 0x1);

    for (n = 0; n < net->steps; n++) {
        uint64_t received[LINE_ENDS];
        int received_count = 0;

        if (net->control[n])
            reg_write(script, 0x0002, net->control[n]);

        source_words(net, image, n, source);
        record[n].sw_state   = net->sw_state[n];
        record[n].step_count = model->step_count;
        if (solver_step(model, net->sw_state[n], source, image->nodes, &result) != 0)
            return -1;
        record[n].refactorized = result.refactorized;
        record[n].refused      = result.refused;

        /* The mirror neighbor sends each end the history its own end has
         * just computed, with the same delay. */
        for (e = 0; e < LINE_ENDS; e++) {
            uint32_t cfg = model->line_cfg[e];
            unsigned delay;
            if (!LINE_CFG_ACTIVE(cfg))
                continue;
            delay = LINE_CFG_DELAY(cfg) ? LINE_CFG_DELAY(cfg) : 32;
            received[received_count++] =
                line_word((uint32_t)(*bstate_word(model, LINE_CFG_BRANCH(cfg)) >> 32),
                          (unsigned)e, (record[n].step_count + delay) & 31);
        }

        for (k = 0; k < image->nodes; k++)
            command(script, CMD_SRC, 0, source[k]);
        for (k = 0; k < received_count; k++)
            command(script, CMD_RX, 0, received[k]);
        command(script, CMD_STEP, (uint32_t)result.refactorized, net->sw_state[n]);
        for (k = 0; k < result.vout_count; k++)
            command(script, CMD_VOUT, 0, result.vout[k]);
        for (k = 0; k < result.tx_count; k++)
            command(script, CMD_TX, 0, result.tx[k]);
        command(script, CMD_DONE, 0, 0);

        for (k = 0; k < received_count; k++)
            if (solver_receive(model, received[k]) != 0)
                return -1;
    }
    return 0;
}

static void read_back(struct script *script, const struct network *net, const struct image *image)
{
    int k, e, t;

    for (k = 0; k < image->branches; k++) {
        reg_read(script, 0x4400 + 2 * (unsigned)k);
        reg_read(script, 0x4400 + 2 * (unsigned)k + 1);
    }
    if (net->lines && net->steps > 8)
        for (e = 0; e < LINE_ENDS; e++)
            if (LINE_CFG_ACTIVE(image->line_cfg[e]))
                for (t = 0; t < LINE_SLOTS; t++) {
                    reg_read(script, 0x4800 + 2 * (16 * (unsigned)t + (unsigned)e));
                    reg_read(script, 0x4800 + 2 * (16 * (unsigned)t + (unsigned)e) + 1);
                }
    reg_read(script, 0x0004);
    reg_read(script, 0x0003);
    reg_read(script, 0x0001);
    command(script, CMD_END, 0, 0);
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

    fprintf(file, "Generated by the reference model (%s), do not edit.\n\n", GENERATOR_COMMAND);
    fprintf(file, "case             %s\n", net->name);
    fprintf(file, "purpose          %s\n\n", net->purpose);

    fprintf(file, "Network\n");
    fprintf(file, "  nodes          %d\n", image->nodes);
    fprintf(file, "  branches       %d\n", image->branches);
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

    fprintf(file, "\nPredicted cycles\n");
    fprintf(file, "  line copy            %6d\n", cycles->line_copy);
    fprintf(file, "  injection            %6d\n", cycles->injection);
    fprintf(file, "  injection stalls     %6d\n", cycles->injection_stalls);
    fprintf(file, "  forward substitution %6d\n", cycles->forward);
    fprintf(file, "  back substitution    %6d\n", cycles->back);
    fprintf(file, "  substitution stalls  %6d\n", cycles->subst_stalls);
    fprintf(file, "  branch update        %6d\n", cycles->branch);
    fprintf(file, "  control              %6d\n", cycles->control);
    fprintf(file, "  plain step           %6d  limit %d%s\n", cycles->total, STEP_LIMIT,
            cycles->total > STEP_LIMIT ? "  EXCEEDED" : "");
    fprintf(file, "  refactorization      %6d  (issue %d, dependent path %d)\n",
            cycles->refactor, cycles->refactor_issue, cycles->refactor_path);
    fprintf(file, "  refactorizing step   %6d  limit %d%s\n", cycles->refactor_total,
            REFACTOR_LIMIT, cycles->refactor_total > REFACTOR_LIMIT ? "  EXCEEDED" : "");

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
    fprintf(file, "\nArithmetic events over the steps\n");
    fprintf(file, "  %-17s", "");
    for (k = 0; k < UNITS; k++)
        fprintf(file, " %17s", unit_name[k]);
    fprintf(file, "\n");
    for (n = 0; n < EVENTS; n++) {
        fprintf(file, "  %-17s", event_name[n]);
        for (k = 0; k < UNITS; k++)
            fprintf(file, " %17ld", coverage[k][n]);
        fprintf(file, "\n");
    }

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
    char path[512], message[256];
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

    snprintf(path, sizeof path, "%s/%s", folder, net.name);
    if (mkdir(path, 0755) != 0 && errno != EEXIST) {
        fprintf(stderr, "%s: cannot make %s\n", net.name, path);
        return -1;
    }

    snprintf(path, sizeof path, "%s/%s/script.hex", folder, net.name);
    file = fopen(path, "w");
    if (!file) {
        fprintf(stderr, "%s: cannot write %s\n", net.name, path);
        return -1;
    }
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

    snprintf(path, sizeof path, "%s/%s/case.txt", folder, net.name);
    file = fopen(path, "w");
    if (!file) {
        fprintf(stderr, "%s: cannot write %s\n", net.name, path);
        return -1;
    }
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
