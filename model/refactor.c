/* ==========================================================================
 * refactor.c : refactorization of the trailing block
 * ========================================================================== */

#include "coverage.h"
#include "fp32.h"
#include "solver.h"

static uint32_t switch_conductance(const struct solver *s, unsigned branch,
                                   uint32_t sw_state)
{
    struct coef_word coef;

    coef_unpack(s->coef[branch], &coef);
    return ((sw_state >> coef.sw) & 1) ? coef.conductance : coef.open;
}

void solver_refactor(struct solver *s, uint32_t sw_state)
{
    unsigned first = s->refac_row;
    unsigned list  = 0;
    unsigned row, address;
    uint8_t written[MAX_NODES];

    for (row = first; row < s->node_count; row++) {
        unsigned start = s->row_start[row];
        unsigned end   = row_end(s, row);
        unsigned column;

        /* copy */
        for (column = 0; column < MAX_NODES; column++)
            written[column] = 0;
        for (address = start; address < end; address++) {
            column = LU_COLUMN(s->ybase[address]);
            if (column != LU_COLUMN(s->lu[address]))
                solver_fault(s, "base and factor words at %u hold different columns", address);
            if (column >= first) {
                s->work[column] = LU_VALUE(s->ybase[address]);
                written[column] = 1;
            }
        }

        /* list */
        for (;;) {
            uint64_t word;
            unsigned op;

            if (list >= ELIM_WORDS) {
                solver_fault(s, "elimination list runs past its memory at row %u", row);
                return;
            }
            word = s->elim[list++];
            op   = ELIM_OP(word);
            if (op >= OP_ROW_END)
                break;

            if (op == OP_PATCH) {
                unsigned j = ELIM_NODE(word);
                uint32_t g = switch_conductance(s, ELIM_BRANCH(word), sw_state);

                if (ELIM_NEGATE(word))
                    g ^= FP32_SIGN;
                if (!written[j])
                    solver_fault(s, "patch of row %u column %u outside the row", row, j);
                s->work[j] = unit_fma(UNIT_REFACTOR, s->work[j], FP32_ONE, g);
            } else {
                unsigned k = ELIM_NODE(word);
                uint64_t u = s->lu[ELIM_ADDRESS(word)];
                unsigned j = LU_COLUMN(u);

                if (!written[j] || !written[k])
                    solver_fault(s, "update of row %u from row %u column %u outside the row",
                                 row, k, j);
                s->work[j] = unit_fma(UNIT_REFACTOR, s->work[k] ^ FP32_SIGN, LU_VALUE(u), s->work[j]);
            }
        }

        /* pivot */
        s->pivot[row] = unit_recip(UNIT_REFACTOR, s->work[row]);

        /* store */
        for (address = start; address < end; address++) {
            column = LU_COLUMN(s->ybase[address]);
            if (column < first)
                continue;
            if (column < row)
                s->lu[address] = LU_WORD(unit_fma(UNIT_REFACTOR, s->work[column], s->pivot[column], FP32_NEG_ZERO), column);
            else if (column == row)
                s->lu[address] = LU_WORD(s->pivot[row], row);
            else
                s->lu[address] = LU_WORD(unit_fma(UNIT_REFACTOR, s->work[column], s->pivot[row], FP32_NEG_ZERO), column);
        }
    }

    s->factored_sw   = sw_state;
    s->factors_valid = 1;
}
