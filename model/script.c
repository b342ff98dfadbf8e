/* ==========================================================================
 * script.c : testbench scripts and case files
 * ========================================================================== */

#include <errno.h>
#include <stdio.h>
#include <sys/stat.h>

#include "script.h"

/* ==========================================================================
 * Commands
 * ========================================================================== */

void command(struct script *script, unsigned op, uint32_t arg, uint64_t data)
{
    fprintf(script->file, "%02X%06X%016llX\n", op & 0xFF, arg & 0xFFFFFF,
            (unsigned long long)data);
    script->commands++;
}

void reg_write(struct script *script, unsigned address, uint32_t data)
{
    command(script, CMD_WRITE, address, data);
    solver_write(script->model, address, data);
    script->writes++;
}

void reg_read(struct script *script, unsigned address)
{
    command(script, CMD_READ, address, solver_read(script->model, address));
}

void write_pair(struct script *script, unsigned base, uint64_t word)
{
    reg_write(script, base, (uint32_t)word);
    reg_write(script, base + 1, (uint32_t)(word >> 32));
}

void read_pair(struct script *script, unsigned base)
{
    reg_read(script, base);
    reg_read(script, base + 1);
}

/* words first to end - 1 of a memory, one pair each */
static void write_pairs(struct script *script, unsigned base, const uint64_t *words,
                        unsigned first, unsigned end)
{
    unsigned address;

    for (address = first; address < end; address++)
        write_pair(script, base + 2 * address, words[address]);
}

/* ==========================================================================
 * Load
 * ========================================================================== */

void load_registers(struct script *script, const struct image *image, uint32_t first_step_count)
{
    reg_read(script, 0x0000);

    reg_write(script, 0x0005, (uint32_t)image->nodes);
    reg_write(script, 0x0006, (uint32_t)image->branches);
    reg_write(script, 0x0007, (uint32_t)image->refac_row);
    reg_write(script, 0x0008, (uint32_t)image->lu_end);
    reg_write(script, 0x0004, first_step_count);
}

/* line configuration, row starts, factors, base admittance, elimination
 * list and branches */
void load_memories(struct script *script, const struct image *image)
{
    int k, e;
    unsigned part;

    for (e = 0; e < LINE_ENDS; e++)
        reg_write(script, 0x0010 + (unsigned)e, image->line_cfg[e]);
    for (k = 0; k < image->nodes; k++)
        reg_write(script, 0x0100 + (unsigned)k, image->row_start[k]);

    write_pairs(script, 0x1000, image->lu, 0, (unsigned)image->lu_end);
    write_pairs(script, 0x2000, image->ybase, image->row_start[image->refac_row],
                (unsigned)image->lu_end);
    write_pairs(script, 0x3000, image->elim, 0, (unsigned)image->elim_count);

    for (k = 0; k < image->branches; k++)
        for (part = 0; part < 4; part++)
            reg_write(script, 0x4000 + 4 * (unsigned)k + part, image->coef[k][part]);
    write_pairs(script, 0x4400, image->bstate, 0, (unsigned)image->branches);
}

/* ==========================================================================
 * Steps and read-back
 * ========================================================================== */

/* The model steps first, so that the script carries its outputs. The mirror
 * neighbor sends each end the history its own end has just computed, with
 * the same delay. */
int script_step(struct script *script, uint32_t sw_state, const uint64_t *source, int count,
                struct step_result *result)
{
    struct solver *model = script->model;
    uint64_t received[LINE_ENDS];
    uint32_t step_count = model->step_count;
    int received_count = 0, k, e;

    if (solver_step(model, sw_state, source, count, result) != 0)
        return -1;

    for (e = 0; e < LINE_ENDS; e++) {
        uint32_t cfg = model->line_cfg[e];
        unsigned delay;
        if (!LINE_CFG_ACTIVE(cfg))
            continue;
        delay = LINE_CFG_DELAY(cfg) ? LINE_CFG_DELAY(cfg) : 32;
        received[received_count++] =
            line_word((uint32_t)(*bstate_word(model, LINE_CFG_BRANCH(cfg)) >> 32),
                      (unsigned)e, (step_count + delay) & 31);
    }

    for (k = 0; k < count; k++)
        command(script, CMD_SRC, 0, source[k]);
    for (k = 0; k < received_count; k++)
        command(script, CMD_RX, 0, received[k]);
    command(script, CMD_STEP, (uint32_t)result->refactorized, sw_state);
    for (k = 0; k < result->vout_count; k++)
        command(script, CMD_VOUT, 0, result->vout[k]);
    for (k = 0; k < result->tx_count; k++)
        command(script, CMD_TX, 0, result->tx[k]);
    command(script, CMD_DONE, 0, 0);

    for (k = 0; k < received_count; k++)
        if (solver_receive(model, received[k]) != 0)
            return -1;
    return 0;
}

void read_branch_states(struct script *script, const struct image *image)
{
    int k;

    for (k = 0; k < image->branches; k++)
        read_pair(script, 0x4400 + 2 * (unsigned)k);
}

void read_status(struct script *script)
{
    reg_read(script, 0x0004);
    reg_read(script, 0x0003);
    reg_read(script, 0x0001);
    command(script, CMD_END, 0, 0);
}

/* ==========================================================================
 * Case files
 * ========================================================================== */

/* FOLDER/NAME/FILE_NAME, with the case folder made as needed */
FILE *open_case_file(const char *folder, const char *name, const char *file_name)
{
    char path[512];
    FILE *file;

    snprintf(path, sizeof path, "%s/%s", folder, name);
    if (mkdir(path, 0755) != 0 && errno != EEXIST) {
        fprintf(stderr, "%s: cannot make %s\n", name, path);
        return NULL;
    }
    snprintf(path, sizeof path, "%s/%s/%s", folder, name, file_name);
    file = fopen(path, "w");
    if (!file)
        fprintf(stderr, "%s: cannot write %s\n", name, path);
    return file;
}

void describe_title(FILE *file, const struct network *net, const struct image *image,
                    const char *generated_by)
{
    fprintf(file, "Generated by the reference model (%s), do not edit.\n\n", generated_by);
    fprintf(file, "case             %s\n", net->name);
    fprintf(file, "purpose          %s\n\n", net->purpose);

    fprintf(file, "Network\n");
    fprintf(file, "  nodes          %d\n", image->nodes);
    fprintf(file, "  branches       %d\n", image->branches);
}
