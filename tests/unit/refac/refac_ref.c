/* ==========================================================================
 * refac_ref.c : sequential trailing-block refactorization
 * ========================================================================== */

#include "refac_ref.h"
#include "fp32.h"

#define COLUMN(word)    ((int)(((word) >> 32) & 0x7F))
#define VALUE(word)     ((uint32_t)(word))
#define LU_WORD(c, v)   (((uint64_t)(c) << 32) | (uint64_t)(v))

static uint32_t switch_conductance(const struct refac_image *image, int branch)
{
    const uint32_t *coef   = image->coef[branch];
    int             number = (int)((coef[2] >> 19) & 0x1F);

    if ((image->sw_sampled >> number) & 1)
        return coef[0];
    return coef[1];
}

int refac_reference(struct refac_image *image)
{
    uint32_t w[REFAC_NODES] = {0};
    uint32_t r[REFAC_NODES] = {0};
    int      first = image->refac_row;
    int      list  = 0;
    int      row, a;

    for (row = first; row < image->node_count; row++) {
        int start = image->row_start[row];
        int end   = image->row_start[row + 1];

        /* copy */
        for (a = start; a < end; a++) {
            int column = COLUMN(image->ybase[a]);

            if (column >= first)
                w[column] = VALUE(image->ybase[a]);
        }

        /* list */
        for (;;) {
            uint64_t word;
            int      op;

            if (list >= REFAC_WORDS)
                return -1;
            word = image->elim[list++];
            op   = (int)((word >> 37) & 3);
            if (op >= 2)
                break;
            if (op == 1) {
                int      column = (int)(word & 0x7F);
                uint32_t g      = switch_conductance(image, (int)((word >> 18) & 0xFF));

                if ((word >> 7) & 1)
                    g ^= FP32_SIGN;
                w[column] = fp32_add(w[column], g);
            } else {
                int      pivot  = (int)(word & 0x7F);
                uint64_t scaled = image->lu[(word >> 26) & 0x7FF];
                int      column = COLUMN(scaled);

                w[column] = fp32_fma(w[pivot] ^ FP32_SIGN, VALUE(scaled), w[column]);
            }
        }

        /* pivot */
        r[row] = fp32_recip(w[row]);

        /* store */
        for (a = start; a < end; a++) {
            int column = COLUMN(image->ybase[a]);

            if (column < first)
                continue;
            if (column < row)
                image->lu[a] = LU_WORD(column, fp32_mul(w[column], r[column]));
            else if (column == row)
                image->lu[a] = LU_WORD(row, r[row]);
            else
                image->lu[a] = LU_WORD(column, fp32_mul(w[column], r[row]));
        }
    }
    return list;
}
