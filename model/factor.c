/* ==========================================================================
 * factor.c : host ordering, leading factors and elimination list
 * ========================================================================== */

#include <math.h>
#include <stdio.h>
#include <string.h>

#include "fp32.h"
#include "network.h"

static uint32_t float_bits(double value)
{
    float narrow = (float)value;
    uint32_t bits;

    memcpy(&bits, &narrow, 4);
    if (((bits >> 23) & 0xFF) == 0)
        bits &= FP32_SIGN;
    return bits;
}

static uint32_t conductance_bits(const struct net_branch *b)
{
    return b->raw ? b->raw_conductance : float_bits(b->conductance);
}

static uint32_t open_bits(const struct net_branch *b)
{
    if (b->type != TYPE_SWITCH)
        return 0;
    return b->raw ? b->raw_open : float_bits(b->open);
}

/* ==========================================================================
 * Branch order
 * ========================================================================== */

/* Reorder branches so that no node is updated twice within four injection
 * slots, as far as the network allows. Each end that is not ground takes one
 * slot. */
static int clashes(const int *slot, int used, int node1, int node2)
{
    int ends[2], count = 0, e, back;

    if (node1 != GROUND) ends[count++] = node1;
    if (node2 != GROUND) ends[count++] = node2;
    for (e = 0; e < count; e++)
        for (back = 1; back <= 3; back++) {
            int position = used + e - back;
            int node = position >= used ? ends[position - used]
                     : position >= 0   ? slot[position] : -2;
            if (node == ends[e])
                return 1;
        }
    return 0;
}

static void order_branches(const struct network *net, int *branch_of)
{
    static int slot[2 * MAX_BRANCHES];
    int taken[MAX_BRANCHES] = { 0 };
    int used = 0, count, k;

    for (count = 0; count < net->branches; count++) {
        const struct net_branch *b;
        int chosen = -1;

        for (k = 0; k < net->branches && chosen < 0; k++)
            if (!taken[k] && !clashes(slot, used, net->branch[k].node1, net->branch[k].node2))
                chosen = k;
        for (k = 0; chosen < 0; k++)
            if (!taken[k])
                chosen = k;

        taken[chosen] = 1;
        branch_of[count] = chosen;
        b = &net->branch[chosen];
        if (b->node1 != GROUND) slot[used++] = b->node1;
        if (b->node2 != GROUND) slot[used++] = b->node2;
    }
}

/* ==========================================================================
 * Image
 * ========================================================================== */

static double a_work[MAX_NODES][MAX_NODES];
static double l_factor[MAX_NODES][MAX_NODES];
static unsigned char pattern[MAX_NODES][MAX_NODES];

int build_image(const struct network *net, struct image *image, char *message)
{
    int n = net->nodes, t = 0, k, i, j, address = 0;
    int row;

    memset(image, 0, sizeof *image);
    if (net->branches < 2 || net->branches > MAX_BRANCHES || (net->branches & 1)) {
        sprintf(message, "branch count %d is not even from 2 to %d", net->branches, MAX_BRANCHES);
        return -1;
    }
    memset(a_work, 0, sizeof a_work);
    memset(l_factor, 0, sizeof l_factor);
    memset(pattern, 0, sizeof pattern);
    image->nodes    = n;
    image->branches = net->branches;

    /* node order: leading nodes, then the trailing block */
    for (k = 0; k < n; k++)
        if (!net->trailing[k])
            image->row_of[k] = t++;
    image->refac_row = t;
    for (k = 0, row = t; k < n; k++)
        if (net->trailing[k])
            image->row_of[k] = row++;
    for (k = 0; k < n; k++)
        image->node_of[image->row_of[k]] = k;

    /* structure and base admittance */
    for (i = 0; i < n; i++)
        pattern[i][i] = 1;
    for (k = 0; k < net->branches; k++) {
        const struct net_branch *b = &net->branch[k];
        int r1 = b->node1 == GROUND ? -1 : image->row_of[b->node1];
        int r2 = b->node2 == GROUND ? -1 : image->row_of[b->node2];
        double g = b->type == TYPE_SWITCH ? 0.0 : b->conductance;

        if (b->type == TYPE_SWITCH && ((r1 >= 0 && r1 < t) || (r2 >= 0 && r2 < t))) {
            sprintf(message, "switch branch %d touches a leading node", k);
            return -1;
        }
        if (r1 >= 0) a_work[r1][r1] += g;
        if (r2 >= 0) a_work[r2][r2] += g;
        if (r1 >= 0 && r2 >= 0) {
            a_work[r1][r2] -= g;
            a_work[r2][r1] -= g;
            pattern[r1][r2] = pattern[r2][r1] = 1;
        }
    }

    /* symbolic fill */
    for (k = 0; k < n; k++)
        for (i = k + 1; i < n; i++)
            if (pattern[i][k])
                for (j = k + 1; j < n; j++)
                    if (pattern[k][j])
                        pattern[i][j] = pattern[j][i] = 1;

    /* leading rows in double, leaving the block's Schur complement */
    for (k = 0; k < t; k++) {
        double pivot = a_work[k][k];
        if (pivot <= 0.0) {
            sprintf(message, "leading pivot %d is %g", k, pivot);
            return -1;
        }
        for (i = k + 1; i < n; i++) {
            double factor;
            if (!pattern[i][k])
                continue;
            factor = a_work[i][k] / pivot;
            l_factor[i][k] = factor;
            for (j = k + 1; j < n; j++)
                if (pattern[k][j])
                    a_work[i][j] -= factor * a_work[k][j];
        }
    }

    /* LU and base words, row by row */
    for (i = 0; i < n; i++) {
        image->row_start[i] = (uint32_t)address;
        for (j = 0; j < n; j++) {
            uint32_t value = 0;

            if (!pattern[i][j])
                continue;
            if (address >= LU_WORDS) {
                sprintf(message, "factors need more than %d words", LU_WORDS);
                return -1;
            }
            if (j < i && j < t)
                value = float_bits(l_factor[i][j]);
            else if (j == i && i < t)
                value = float_bits(1.0 / a_work[i][i]);
            else if (j > i && i < t)
                value = float_bits(a_work[i][j] / a_work[i][i]);

            /* Words of the block are placeholders with their columns, which
             * the first step's refactorization overwrites. */
            image->lu[address] = LU_WORD(value, j);
            if (i >= t && j >= t) {
                image->ybase[address] = LU_WORD(float_bits(a_work[i][j]), j);
                if (fabs(a_work[i][j]) > image->ybase_scale)
                    image->ybase_scale = fabs(a_work[i][j]);
                image->block_words++;
            } else if (i >= t) {
                image->ybase[address] = LU_WORD(0, j);
                image->block_words++;
            }
            if (j < i) image->lower++;
            if (j > i) image->upper++;
            address++;
        }
    }
    image->lu_end = address;

    /* raw words of special-value cases */
    for (k = 0; k < net->raw_words; k++) {
        int r1 = image->row_of[net->raw_word[k].node1];
        int r2 = image->row_of[net->raw_word[k].node2];
        for (address = (int)image->row_start[r1];
             address < (r1 + 1 < n ? (int)image->row_start[r1 + 1] : image->lu_end); address++)
            if ((int)LU_COLUMN(image->lu[address]) == r2) {
                uint64_t *word = net->raw_word[k].base ? &image->ybase[address] : &image->lu[address];
                *word = LU_WORD(net->raw_word[k].value, r2);
            }
    }

    /* branch order and coefficient words */
    if (net->keep_branch_order) {
        for (k = 0; k < net->branches; k++)
            image->branch_of[k] = k;
    } else {
        order_branches(net, image->branch_of);
    }

    for (k = 0; k < net->branches; k++) {
        const struct net_branch *b = &net->branch[image->branch_of[k]];
        struct coef_word coef;

        memset(&coef, 0, sizeof coef);
        coef.conductance = conductance_bits(b);
        coef.open        = open_bits(b);
        coef.ground1     = b->node1 == GROUND;
        coef.ground2     = b->node2 == GROUND;
        coef.node1       = coef.ground1 ? 0 : (unsigned)image->row_of[b->node1];
        coef.node2       = coef.ground2 ? 0 : (unsigned)image->row_of[b->node2];
        coef.type        = (unsigned)b->type;
        coef.sw          = b->type == TYPE_SWITCH ? (unsigned)b->sw : 0;
        coef.line        = b->type == TYPE_LINE ? (unsigned)b->line : 0;
        coef_pack(&coef, image->coef[k]);

        if (b->raw)
            image->bstate[k] = (uint64_t)b->raw_voltage | ((uint64_t)b->raw_history << 32);
        else
            image->bstate[k] = (uint64_t)float_bits(b->voltage)
                             | ((uint64_t)float_bits(b->history) << 32);
    }

    /* line configuration, addressed by solver branch */
    for (k = 0; k < net->lines; k++) {
        const struct net_line *line = &net->line[k];
        int solver_branch = 0;

        if (line->delay == 0)
            continue;
        for (i = 0; i < net->branches; i++)
            if (image->branch_of[i] == line->branch)
                solver_branch = i;
        image->line_cfg[k] = line_cfg_word((unsigned)solver_branch, (unsigned)line->far_end,
                                           (unsigned)(line->delay & 31), 1);
        image->preload_count[k] = line->delay;
        for (i = 0; i < line->delay; i++)
            image->preload[k][i] = float_bits(line->preload[i]);
    }

    /* elimination list: patches by column, then updates by pivot row and column */
    for (i = t; i < n; i++) {
        for (j = t; j < n; j++) {
            for (k = 0; k < net->branches; k++) {
                const struct net_branch *b = &net->branch[image->branch_of[k]];
                int r1, r2;

                if (b->type != TYPE_SWITCH)
                    continue;
                r1 = b->node1 == GROUND ? -1 : image->row_of[b->node1];
                r2 = b->node2 == GROUND ? -1 : image->row_of[b->node2];
                if ((r1 == i && j == i) || (r2 == i && j == i) ||
                    (r1 == i && r2 == j) || (r2 == i && r1 == j)) {
                    if (image->elim_count >= ELIM_WORDS)
                        goto list_full;
                    image->elim[image->elim_count++] =
                        elim_word(OP_PATCH, (unsigned)j, j != i, (unsigned)k, 0);
                    image->patches++;
                }
            }
        }
        for (k = t; k < i; k++) {
            if (!pattern[i][k])
                continue;
            for (address = (int)image->row_start[k];
                 address < (k + 1 < n ? (int)image->row_start[k + 1] : image->lu_end);
                 address++) {
                if ((int)LU_COLUMN(image->lu[address]) <= k)
                    continue;
                if (image->elim_count >= ELIM_WORDS)
                    goto list_full;
                image->elim[image->elim_count++] =
                    elim_word(OP_UPDATE, (unsigned)k, 0, 0, (unsigned)address);
                image->updates++;
            }
        }
        if (image->elim_count >= ELIM_WORDS)
            goto list_full;
        image->elim[image->elim_count++] = elim_word(OP_ROW_END, (unsigned)i, 0, 0, 0);
    }
    return 0;

list_full:
    sprintf(message, "elimination list needs more than %d words", ELIM_WORDS);
    return -1;
}
