/* ==========================================================================
 * registers.c : register map and host access to the memories
 * ========================================================================== */

#include <stdarg.h>
#include <stdio.h>
#include <string.h>

#include "solver.h"

/* ==========================================================================
 * Reset and power-up
 * ========================================================================== */

/* Memories and configuration registers are unknown after power-up. The model
 * fills them with a signalling pattern, so a case that relies on a word it
 * never loaded shows NaN results. */
void solver_power_up(struct solver *s)
{
    unsigned n;

    memset(s, 0, sizeof *s);
    s->revision = 1;
    for (n = 0; n < LU_WORDS; n++) {
        s->lu[n]    = LU_WORD(0x7FA5A5A5u, 0x7F);
        s->ybase[n] = LU_WORD(0x7FA5A5A5u, 0x7F);
        s->elim[n]  = elim_word(OP_ROW_END, 0x7F, 0, 0xFF, 0x7FF);
    }
    for (n = 0; n < MAX_BRANCHES; n++) {
        s->coef[n][0] = s->coef[n][1] = 0x7FA5A5A5u;
        s->coef[n][2] = s->coef[n][3] = 0;
    }
    for (n = 0; n < MAX_BRANCHES / 2; n++)
        s->bstate[0][n] = s->bstate[1][n] = UINT64_C(0x7FA5A5A57FA5A5A5);
    for (n = 0; n < MAX_NODES; n++)
        s->node_mem[n] = UINT64_C(0x7FA5A5A57FA5A5A5);
    solver_reset(s);
}

void solver_reset(struct solver *s)
{
    s->factors_valid = 0;
    s->state_valid   = 0;
    s->overrun       = 0;
    s->error         = 0;
    s->refactored    = 0;
}

void solver_fault(struct solver *s, const char *format, ...)
{
    va_list args;

    if (s->fault[0])
        return;
    va_start(args, format);
    vsnprintf(s->fault, sizeof s->fault, format, args);
    va_end(args);
}

/* A step runs whole in the model, so the waits of revision 2 (bits 7 and 8)
 * are never seen and read 0. For the same reason LAST_WAITS of revision 3
 * (0x000A) reads 0 after every step, and a write to it is ignored. */
uint32_t solver_status(const struct solver *s)
{
    return ((uint32_t)s->factors_valid << 2)
         | ((uint32_t)s->state_valid   << 3)
         | ((uint32_t)s->overrun       << 4)
         | ((uint32_t)s->error         << 5)
         | ((uint32_t)s->refactored    << 6);
}

/* ==========================================================================
 * Memory addressing
 * ========================================================================== */

uint64_t *bstate_word(struct solver *s, unsigned branch)
{
    return &s->bstate[branch & 1][branch >> 1];
}

uint64_t *line_slot_word(struct solver *s, unsigned end, unsigned slot)
{
    return &s->line_mem[end >> 3][(slot & 31) * 8 + (end & 7)];
}

unsigned row_end(const struct solver *s, unsigned row)
{
    if (row + 1 >= s->node_count)
        return s->lu_end;
    return s->row_start[row + 1];
}

/* ==========================================================================
 * Register writes
 * ========================================================================== */

static uint64_t staged(const struct solver *s, uint32_t data)
{
    return (uint64_t)s->staging[0] | ((uint64_t)data << 32);
}

void solver_write(struct solver *s, unsigned address, uint32_t data)
{
    unsigned part = address & 1;
    unsigned word = (address & 0xFFF) >> 1;

    address &= 0xFFFF;

    switch (address) {
    case 0x0002:
        if (data & 1) s->state_valid   = 1;
        if (data & 2) s->factors_valid = 1;
        if (data & 4) s->factors_valid = 0;
        if (data & 8) s->overrun = s->error = 0;
        return;
    case 0x0003: s->factored_sw  = data;          return;
    case 0x0004: s->step_count   = data;          return;
    case 0x0005: s->node_count   = data & 0xFF;   return;
    case 0x0006: s->branch_count = data & 0x1FF;  return;
    case 0x0007: s->refac_row    = data & 0x7F;   return;
    case 0x0008: s->lu_end       = data & 0xFFF;  return;
    default:     break;
    }

    if (address >= 0x0010 && address <= 0x001F) {
        s->line_cfg[address & 0xF] = data & 0x8001FFFFu;
        return;
    }
    if (address >= 0x0100 && address <= 0x017F) {
        s->row_start[address & 0x7F] = data & 0x7FF;
        return;
    }

    /* two-part memories */
    if (address >= 0x1000 && address <= 0x3FFF) {
        uint64_t *memory = address < 0x2000 ? s->lu
                         : address < 0x3000 ? s->ybase : s->elim;
        if (part == 0)
            s->staging[0] = data;
        else
            memory[word] = staged(s, data & 0x7F);
        return;
    }
    if (address >= 0x4000 && address <= 0x43FF) {
        unsigned branch = (address - 0x4000) >> 2;
        part = address & 3;
        if (part < 3) {
            s->staging[part] = data;
        } else {
            s->coef[branch][0] = s->staging[0];
            s->coef[branch][1] = s->staging[1];
            s->coef[branch][2] = s->staging[2];
            s->coef[branch][3] = data;
        }
        return;
    }
    if (address >= 0x4400 && address <= 0x45FF) {
        if (part == 0)
            s->staging[0] = data;
        else
            *bstate_word(s, (address - 0x4400) >> 1) = staged(s, data);
        return;
    }
    if (address >= 0x4800 && address <= 0x4BFF) {
        unsigned index = (address - 0x4800) >> 1;
        if (part == 0)
            s->staging[0] = data;
        else
            *line_slot_word(s, index & 15, index >> 4) = staged(s, data & 1);
        return;
    }
    if (address >= 0x4C00 && address <= 0x4CFF) {
        if (part == 0)
            s->staging[0] = data;
        else
            s->node_mem[(address - 0x4C00) >> 1] = staged(s, data);
        return;
    }
}

/* ==========================================================================
 * Register reads
 * ========================================================================== */

static uint32_t word_part(uint64_t word, unsigned part)
{
    return (uint32_t)(word >> (32 * part));
}

uint32_t solver_read(const struct solver *s, unsigned address)
{
    unsigned part = address & 1;
    unsigned word = (address & 0xFFF) >> 1;

    address &= 0xFFFF;

    switch (address) {
    case 0x0000: return s->revision >= 3 ? SOLVER_ID_REV3
                        : s->revision == 2 ? SOLVER_ID_REV2 : SOLVER_ID_REV1;
    case 0x0001: return solver_status(s);
    case 0x0003: return s->factored_sw;
    case 0x0004: return s->step_count;
    case 0x0005: return s->node_count;
    case 0x0006: return s->branch_count;
    case 0x0007: return s->refac_row;
    case 0x0008: return s->lu_end;
    case 0x0009: return s->last_cycles;
    case 0x000A: return 0;
    default:     break;
    }

    if (address >= 0x0010 && address <= 0x001F)
        return s->line_cfg[address & 0xF];
    if (address >= 0x0100 && address <= 0x017F)
        return s->row_start[address & 0x7F];
    if (address >= 0x1000 && address <= 0x1FFF)
        return word_part(s->lu[word], part);
    if (address >= 0x2000 && address <= 0x2FFF)
        return word_part(s->ybase[word], part);
    if (address >= 0x3000 && address <= 0x3FFF)
        return word_part(s->elim[word], part);
    if (address >= 0x4000 && address <= 0x43FF)
        return s->coef[(address - 0x4000) >> 2][address & 3];
    if (address >= 0x4400 && address <= 0x45FF) {
        unsigned branch = (address - 0x4400) >> 1;
        return word_part(s->bstate[branch & 1][branch >> 1], part);
    }
    if (address >= 0x4800 && address <= 0x4BFF) {
        unsigned index = (address - 0x4800) >> 1;
        unsigned end = index & 15, slot = index >> 4;
        return word_part(s->line_mem[end >> 3][slot * 8 + (end & 7)], part);
    }
    if (address >= 0x4C00 && address <= 0x4CFF)
        return word_part(s->node_mem[(address - 0x4C00) >> 1], part);
    return 0;
}
