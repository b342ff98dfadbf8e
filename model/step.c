/* ==========================================================================
 * step.c : one solver step, phase by phase
 * ========================================================================== */

#include "coverage.h"
#include "fp32.h"
#include "solver.h"

#define X_FIELD(word)   ((uint32_t)(word))
#define B_FIELD(word)   ((uint32_t)((word) >> 32))

static void set_b(struct solver *s, unsigned node, uint32_t value)
{
    s->node_mem[node] = (s->node_mem[node] & 0xFFFFFFFFu) | ((uint64_t)value << 32);
}

static void set_x(struct solver *s, unsigned node, uint32_t value)
{
    s->node_mem[node] = (s->node_mem[node] & ~UINT64_C(0xFFFFFFFF)) | value;
}

/* ==========================================================================
 * Received line words
 * ========================================================================== */

int solver_receive(struct solver *s, uint64_t word)
{
    unsigned end  = (unsigned)(word >> 32) & 0xF;
    unsigned slot = (unsigned)(word >> 36) & 0x1F;
    uint64_t *stored = line_slot_word(s, end, slot);

    if (*stored >> 32 & 1) {
        solver_fault(s, "line word for end %u slot %u arrives while the slot is full",
                     end, slot);
        return -1;
    }
    *stored = (uint64_t)(uint32_t)word | (UINT64_C(1) << 32);
    return 0;
}

/* ==========================================================================
 * Phases
 * ========================================================================== */

static int line_copy(struct solver *s)
{
    unsigned end, slot = s->step_count & 31;

    for (end = 0; end < LINE_ENDS; end++) {
        uint32_t cfg = s->line_cfg[end];
        uint64_t *stored;
        unsigned branch;

        if (!LINE_CFG_ACTIVE(cfg))
            continue;
        stored = line_slot_word(s, end, slot);
        if (!(*stored >> 32 & 1)) {
            solver_fault(s, "step %u waits forever for line end %u slot %u",
                         s->step_count, end, slot);
            return -1;
        }
        branch = LINE_CFG_BRANCH(cfg);
        *bstate_word(s, branch) = (*bstate_word(s, branch) & 0xFFFFFFFFu)
                                | ((*stored & 0xFFFFFFFFu) << 32);
        *stored &= 0xFFFFFFFFu;
    }
    return 0;
}

static void injection(struct solver *s, const uint64_t *source, int source_count)
{
    unsigned k;
    int n;

    for (n = 0; n < source_count; n++)
        set_b(s, (unsigned)(source[n] >> 32) & 0x7F, (uint32_t)source[n]);

    for (k = 0; k < s->branch_count; k++) {
        struct coef_word coef;
        uint32_t history = (uint32_t)(*bstate_word(s, k) >> 32);

        coef_unpack(s->coef[k], &coef);
        if (!coef.ground1)
            set_b(s, coef.node1, unit_fma(UNIT_ADDER, B_FIELD(s->node_mem[coef.node1]), FP32_ONE, history ^ FP32_SIGN));
        if (!coef.ground2)
            set_b(s, coef.node2, unit_fma(UNIT_ADDER, B_FIELD(s->node_mem[coef.node2]), FP32_ONE, history));
    }
}

static void forward(struct solver *s)
{
    unsigned row, address;

    for (row = 0; row < s->node_count; row++) {
        uint32_t acc = B_FIELD(s->node_mem[row]);
        uint32_t reciprocal = 0;
        unsigned end = row_end(s, row);

        for (address = s->row_start[row]; address < end; address++) {
            unsigned column = LU_COLUMN(s->lu[address]);
            if (column > row)
                break;
            if (column == row) {
                reciprocal = LU_VALUE(s->lu[address]);
                break;
            }
            acc = unit_fma(UNIT_SUBST, LU_VALUE(s->lu[address]) ^ FP32_SIGN,
                           X_FIELD(s->node_mem[column]), acc);
        }
        if (address >= end || LU_COLUMN(s->lu[address]) != row)
            solver_fault(s, "row %u has no diagonal word", row);
        set_x(s, row, acc);
        set_b(s, row, unit_fma(UNIT_SUBST, reciprocal, acc, FP32_NEG_ZERO));
    }
}

static void back(struct solver *s, struct step_result *result)
{
    int row;

    for (row = (int)s->node_count - 1; row >= 0; row--) {
        uint32_t acc = B_FIELD(s->node_mem[row]);
        unsigned start = s->row_start[row];
        unsigned address = row_end(s, (unsigned)row);

        while (address > start) {
            uint64_t word = s->lu[--address];
            unsigned column = LU_COLUMN(word);
            if (column <= (unsigned)row)
                break;
            acc = unit_fma(UNIT_SUBST, LU_VALUE(word) ^ FP32_SIGN, X_FIELD(s->node_mem[column]), acc);
        }
        set_x(s, (unsigned)row, acc);
        result->vout[result->vout_count++] = (uint64_t)acc | ((uint64_t)row << 32);
    }
}

static void branch_update(struct solver *s, uint32_t sw_state, struct step_result *result)
{
    unsigned k;

    for (k = 0; k < s->branch_count; k++) {
        struct coef_word coef;
        uint64_t *state = bstate_word(s, k);
        uint32_t history = (uint32_t)(*state >> 32);
        uint32_t v1, v2, g, v, i, h;

        coef_unpack(s->coef[k], &coef);
        v1 = coef.ground1 ? 0 : X_FIELD(s->node_mem[coef.node1]);
        v2 = coef.ground2 ? 0 : X_FIELD(s->node_mem[coef.node2]);
        g  = coef.conductance;
        if (coef.type == TYPE_SWITCH && !((sw_state >> coef.sw) & 1))
            g = coef.open;

        v = unit_fma(UNIT_BRANCH, v1, FP32_ONE, v2 ^ FP32_SIGN);
        i = unit_fma(UNIT_BRANCH, g, v, history);
        if (coef.type == TYPE_INDUCTOR)
            h = unit_fma(UNIT_BRANCH, g, v, i);
        else if (coef.type == TYPE_CAPACITOR || coef.type == TYPE_LINE)
            h = unit_fma(UNIT_BRANCH, g ^ FP32_SIGN, v, i ^ FP32_SIGN);
        else
            h = unit_fma(UNIT_BRANCH, 0, v, 0);

        *state = (uint64_t)v | ((uint64_t)h << 32);

        if (coef.type == TYPE_LINE && LINE_CFG_ACTIVE(s->line_cfg[coef.line])) {
            uint32_t cfg   = s->line_cfg[coef.line];
            unsigned delay = LINE_CFG_DELAY(cfg) ? LINE_CFG_DELAY(cfg) : 32;
            result->tx[result->tx_count++] =
                line_word(h, LINE_CFG_FAR_END(cfg), (s->step_count + delay) & 31);
        }
    }
}

/* ==========================================================================
 * Step
 * ========================================================================== */

int solver_step(struct solver *s, uint32_t sw_state,
                const uint64_t *source, int source_count,
                struct step_result *result)
{
    result->refused      = 0;
    result->refactorized = 0;
    result->vout_count   = 0;
    result->tx_count     = 0;

    if (!s->state_valid) {
        result->refused = 1;
        s->error = 1;
        s->refactored = 0;
        return 0;
    }
    if (source_count != (int)s->node_count)
        solver_fault(s, "step takes %u source words, %d given", s->node_count, source_count);

    if (line_copy(s))
        return -1;

    s->refactored = 0;
    if (!s->factors_valid || sw_state != s->factored_sw) {
        solver_refactor(s, sw_state);
        s->refactored = 1;
        result->refactorized = 1;
    }

    injection(s, source, source_count);
    forward(s);
    back(s, result);
    branch_update(s, sw_state, result);

    s->step_count++;
    return s->fault[0] ? -1 : 0;
}
