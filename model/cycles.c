/* ==========================================================================
 * cycles.c : cost model of the step phases
 * ========================================================================== */

#include <stdio.h>
#include <string.h>

#include "cycles.h"

#define FMA_LATENCY     6
#define ADD_LATENCY     4
#define SLOTS           6
#define PIVOT_CHAIN     25
#define LINE_OVERHEAD   4
#define INJECT_OVERHEAD 20
#define CONTROL_CYCLES  50
#define REFACTOR_START  20

/* ==========================================================================
 * Injection
 * ========================================================================== */

/* Every branch takes two read-modify-write slots. A slot whose node was
 * written fewer than four slots before waits until the adder result can be
 * forwarded. */
static int injection_stalls(const struct image *image)
{
    int last[MAX_NODES], k, end, now = 0, stalls = 0;
    struct coef_word coef;

    for (k = 0; k < MAX_NODES; k++)
        last[k] = -1000;
    for (k = 0; k < image->branches; k++) {
        coef_unpack(image->coef[k], &coef);
        for (end = 0; end < 2; end++) {
            int ground = end ? coef.ground2 : coef.ground1;
            int node   = (int)(end ? coef.node2 : coef.node1);
            if (!ground) {
                if (now - last[node] < ADD_LATENCY) {
                    stalls += ADD_LATENCY - (now - last[node]);
                    now = last[node] + ADD_LATENCY;
                }
                last[node] = now;
            }
            now++;
        }
    }
    return stalls;
}

/* ==========================================================================
 * Substitution
 * ========================================================================== */

struct pass {
    int row;        /* row in the slot, -1 when free */
    int next;       /* next word of the row */
    int last;       /* word after the row's last */
    int step;       /* +1 forward, -1 back */
};

/* Rotate six row slots, one LU word per cycle. A word waits in its slot for
 * the solution value of its column, which is ready one cycle after the
 * result of that row's last operation. */
static int substitution(const struct image *image, int backward, int *words)
{
    struct pass slot[SLOTS];
    int ready[MAX_NODES], last_issue[SLOTS];
    int n = image->nodes, next_row = backward ? n - 1 : 0, done = 0;
    int cycle, s;

    *words = 0;
    for (s = 0; s < SLOTS; s++) {
        slot[s].row = -1;
        last_issue[s] = -FMA_LATENCY;
    }
    for (s = 0; s < n; s++)
        ready[s] = 1 << 30;

    for (cycle = 0; done < n; cycle++) {
        struct pass *p = &slot[cycle % SLOTS];
        unsigned start, end;

        if (p->row < 0) {
            if (next_row < 0 || next_row >= n)
                continue;
            p->row = next_row;
            next_row += backward ? -1 : 1;
            start = image->row_start[p->row];
            end = p->row + 1 < n ? image->row_start[p->row + 1] : (unsigned)image->lu_end;
            if (!backward) {
                p->next = (int)start;
                p->last = (int)end;
                p->step = 1;
            } else {
                p->next = (int)end - 1;
                p->last = (int)start - 1;
                p->step = -1;
            }
        }

        {
            uint64_t word = image->lu[p->next];
            int column = (int)LU_COLUMN(word);
            int finished = 0;

            if (!backward && column == p->row) {
                /* diagonal: y is the accumulator, z = r * y */
                if (cycle < last_issue[cycle % SLOTS] + FMA_LATENCY)
                    continue;
                ready[p->row] = cycle + 1;
                finished = 1;
            } else if (backward && column <= p->row) {
                ready[p->row] = last_issue[cycle % SLOTS] + FMA_LATENCY + 1;
                if (ready[p->row] < cycle + 1)
                    ready[p->row] = cycle + 1;
                finished = 1;
            } else {
                if (ready[column] > cycle)
                    continue;
                last_issue[cycle % SLOTS] = cycle;
            }
            (*words)++;
            if (finished) {
                p->row = -1;
                done++;
            } else {
                p->next += p->step;
            }
        }
    }
    return cycle;
}

/* ==========================================================================
 * Refactorization
 * ========================================================================== */

/* Each row copies its words, replays its list after every row it depends on
 * is stored, runs its pivot chain after the last update lands, and stores
 * its words. The sequencer starts the next row while a chain runs. */
static void refactor(const struct image *image, struct cycles *cycles)
{
    int stored[MAX_NODES] = { 0 }, t = image->refac_row, n = image->nodes;
    int now = 0, finish = 0, list = 0, row, issue = 0;

    for (row = t; row < n; row++) {
        unsigned start = image->row_start[row];
        unsigned end = row + 1 < n ? image->row_start[row + 1] : (unsigned)image->lu_end;
        int words = (int)(end - start), depend = 0, count = 0, reciprocal;

        for (;;) {
            uint64_t word = image->elim[list++];
            if (ELIM_OP(word) >= OP_ROW_END)
                break;
            if (ELIM_OP(word) == OP_UPDATE && stored[ELIM_NODE(word)] > depend)
                depend = stored[ELIM_NODE(word)];
            count++;
        }

        now += words;
        if (depend > now)
            now = depend;
        now += count + 1;
        reciprocal = now + FMA_LATENCY + PIVOT_CHAIN;
        stored[row] = reciprocal + words + FMA_LATENCY;
        if (stored[row] > finish)
            finish = stored[row];
        issue += 2 * words + count + 1;
    }

    cycles->refactor_issue = issue;
    cycles->refactor_path  = finish;
    cycles->refactor       = (finish > issue ? finish : issue) + REFACTOR_START;
}

/* ==========================================================================
 * Step
 * ========================================================================== */

void predict_cycles(const struct network *net, const struct image *image,
                    struct cycles *cycles)
{
    int forward_words, back_words, forward_cycles, back_cycles, end, active = 0;

    (void)net;
    for (end = 0; end < LINE_ENDS; end++)
        active += (int)LINE_CFG_ACTIVE(image->line_cfg[end]);

    memset(cycles, 0, sizeof *cycles);
    cycles->line_copy        = LINE_OVERHEAD + active;
    cycles->injection        = image->nodes + 2 * image->branches + INJECT_OVERHEAD;
    cycles->injection_stalls = injection_stalls(image);

    forward_cycles = substitution(image, 0, &forward_words);
    back_cycles    = substitution(image, 1, &back_words);
    cycles->forward      = forward_words;
    cycles->back         = back_words;
    cycles->subst_stalls = forward_cycles + back_cycles - forward_words - back_words;

    cycles->branch  = 3 * ((image->branches + LANES - 1) / LANES) + 2 * FMA_LATENCY;
    cycles->control = CONTROL_CYCLES;
    cycles->total   = cycles->line_copy + cycles->injection + cycles->injection_stalls
                    + cycles->forward + cycles->back + cycles->subst_stalls
                    + cycles->branch + cycles->control;

    refactor(image, cycles);
    cycles->refactor_total = cycles->total + cycles->refactor;
}

/* ==========================================================================
 * Case description
 * ========================================================================== */

void describe_cycles(FILE *file, const struct cycles *cycles)
{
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
}
