/* ==========================================================================
 * cycles.h : predicted cycles of each step phase
 * ========================================================================== */

#ifndef CYCLES_H
#define CYCLES_H

#include <stdio.h>

#include "network.h"

#define LANES               2
#define STEP_LIMIT          4500
#define REFACTOR_LIMIT      9000

struct cycles {
    int line_copy;
    int injection;
    int injection_stalls;
    int forward;
    int back;
    int subst_stalls;
    int branch;
    int control;
    int total;
    int refactor;
    int refactor_issue;
    int refactor_path;
    int refactor_total;
};

void predict_cycles(const struct network *net, const struct image *image,
                    struct cycles *cycles);
void describe_cycles(FILE *file, const struct cycles *cycles);

#endif
