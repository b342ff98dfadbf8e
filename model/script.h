/* ==========================================================================
 * script.h : testbench scripts and case files
 * ========================================================================== */

#ifndef SCRIPT_H
#define SCRIPT_H

#include <stdint.h>
#include <stdio.h>

#include "network.h"
#include "solver.h"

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

/* commands */
void command(struct script *script, unsigned op, uint32_t arg, uint64_t data);
void reg_write(struct script *script, unsigned address, uint32_t data);
void reg_read(struct script *script, unsigned address);
void write_pair(struct script *script, unsigned base, uint64_t word);
void read_pair(struct script *script, unsigned base);

/* load, steps and read-back */
void load_registers(struct script *script, const struct image *image, uint32_t first_step_count);
void load_memories(struct script *script, const struct image *image);
int  script_step(struct script *script, uint32_t sw_state, const uint64_t *source, int count,
                 struct step_result *result);
void read_branch_states(struct script *script, const struct image *image);
void read_status(struct script *script);

/* case files */
FILE *open_case_file(const char *folder, const char *name, const char *file_name);
void  describe_title(FILE *file, const struct network *net, const struct image *image,
                     const char *generated_by);

#endif
