/* ==========================================================================
 * model_test.c : solved step against a double-precision solve
 * ========================================================================== */

#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "fp32.h"
#include "network.h"
#include "solver.h"

/* Closed switches of 1e3 S beside inductor companions near 1e-4 S give
 * condition numbers of 1e7 and more, so the forward error of a binary32
 * solve is checked loosely and the componentwise backward error tightly. */
#define FORWARD_TOLERANCE   5e-2
#define BACKWARD_TOLERANCE  1e-5

static double as_double(uint32_t bits)
{
    float value;
    memcpy(&value, &bits, 4);
    return (double)value;
}

/* ==========================================================================
 * Model loaded straight from the host image
 * ========================================================================== */

static void load_model(struct solver *s, const struct network *net, const struct image *image)
{
    int k, e, t;

    solver_power_up(s);
    s->node_count   = (uint32_t)image->nodes;
    s->branch_count = (uint32_t)image->branches;
    s->refac_row    = (uint32_t)image->refac_row;
    s->lu_end       = (uint32_t)image->lu_end;
    s->step_count   = net->first_step_count;
    memcpy(s->row_start, image->row_start, sizeof s->row_start);
    memcpy(s->line_cfg, image->line_cfg, sizeof s->line_cfg);
    memcpy(s->lu, image->lu, sizeof s->lu);
    memcpy(s->ybase, image->ybase, sizeof s->ybase);
    memcpy(s->elim, image->elim, sizeof s->elim);
    memcpy(s->coef, image->coef, sizeof s->coef);
    for (k = 0; k < image->branches; k++)
        *bstate_word(s, (unsigned)k) = image->bstate[k];
    for (e = 0; e < LINE_ENDS; e++)
        for (t = 0; t < image->preload_count[e]; t++)
            *line_slot_word(s, (unsigned)e, net->first_step_count + (unsigned)t) =
                (uint64_t)image->preload[e][t] | (UINT64_C(1) << 32);
    s->state_valid = 1;
}

/* ==========================================================================
 * Double-precision reference of the first step
 * ========================================================================== */

static double matrix[MAX_NODES][MAX_NODES + 1];
static double admittance[MAX_NODES][MAX_NODES + 1];

static void solve_double(const struct network *net, const struct image *image, double *x)
{
    double history[MAX_BRANCHES];
    uint64_t source[MAX_NODES];
    int n = image->nodes, k, i, j, e;

    memset(matrix, 0, sizeof matrix);
    for (k = 0; k < image->branches; k++)
        history[k] = as_double((uint32_t)(image->bstate[k] >> 32));
    for (e = 0; e < LINE_ENDS; e++)
        if (LINE_CFG_ACTIVE(image->line_cfg[e]))
            history[LINE_CFG_BRANCH(image->line_cfg[e])] = as_double(image->preload[e][0]);

    source_words(net, image, 0, source);
    for (k = 0; k < n; k++)
        matrix[(source[k] >> 32) & 0x7F][n] = as_double((uint32_t)source[k]);

    for (k = 0; k < image->branches; k++) {
        struct coef_word coef;
        double g;

        coef_unpack(image->coef[k], &coef);
        g = as_double(coef.conductance);
        if (coef.type == TYPE_SWITCH && !((net->sw_state[0] >> coef.sw) & 1))
            g = as_double(coef.open);
        if (!coef.ground1) {
            matrix[coef.node1][coef.node1] += g;
            matrix[coef.node1][n] -= history[k];
        }
        if (!coef.ground2) {
            matrix[coef.node2][coef.node2] += g;
            matrix[coef.node2][n] += history[k];
        }
        if (!coef.ground1 && !coef.ground2) {
            matrix[coef.node1][coef.node2] -= g;
            matrix[coef.node2][coef.node1] -= g;
        }
    }

    memcpy(admittance, matrix, sizeof admittance);

    /* elimination with partial pivoting */
    for (k = 0; k < n; k++) {
        int best = k;
        for (i = k + 1; i < n; i++)
            if (fabs(matrix[i][k]) > fabs(matrix[best][k]))
                best = i;
        for (j = 0; j <= n; j++) {
            double swap = matrix[k][j];
            matrix[k][j] = matrix[best][j];
            matrix[best][j] = swap;
        }
        for (i = k + 1; i < n; i++) {
            double factor = matrix[i][k] / matrix[k][k];
            for (j = k; j <= n; j++)
                matrix[i][j] -= factor * matrix[k][j];
        }
    }
    for (i = n - 1; i >= 0; i--) {
        double sum = matrix[i][n];
        for (j = i + 1; j < n; j++)
            sum -= matrix[i][j] * x[j];
        x[i] = sum / matrix[i][i];
    }
}

/* ==========================================================================
 * One network
 * ========================================================================== */

static int check(void (*build)(struct network *), int broken)
{
    static struct network net;
    static struct image image;
    static struct solver model;
    static uint64_t source[MAX_NODES];
    struct step_result result;
    double x[MAX_NODES], solved[MAX_NODES], largest = 0.0, error = 0.0;
    double residual, backward;
    int i, j;
    char message[256];
    int k;

    build(&net);
    if (build_image(&net, &image, message) != 0) {
        printf("FAIL %s: %s\n", net.name, message);
        return 1;
    }
    load_model(&model, &net, &image);
    if (broken)
        model.lu[image.row_start[image.nodes / 2]] ^= 0x00400000;

    source_words(&net, &image, 0, source);
    if (solver_step(&model, net.sw_state[0], source, image.nodes, &result) != 0) {
        printf("FAIL %s: %s\n", net.name, model.fault);
        return 1;
    }
    if (result.vout_count != image.nodes) {
        printf("FAIL %s: %d voltages for %d nodes\n", net.name, result.vout_count, image.nodes);
        return 1;
    }

    solve_double(&net, &image, x);
    for (k = 0; k < result.vout_count; k++) {
        int row = (int)(result.vout[k] >> 32) & 0x7F;
        double difference = fabs(as_double((uint32_t)result.vout[k]) - x[row]);
        if (fabs(x[row]) > largest)
            largest = fabs(x[row]);
        solved[row] = as_double((uint32_t)result.vout[k]);
        if (difference > error || difference != difference)
            error = difference;
    }
    error = largest > 0.0 ? error / largest : error;

    /* componentwise backward error of the binary32 solution */
    backward = 0.0;
    for (i = 0; i < image.nodes; i++) {
        double sum = admittance[i][image.nodes], scale = fabs(admittance[i][image.nodes]);
        for (j = 0; j < image.nodes; j++) {
            sum -= admittance[i][j] * solved[j];
            scale += fabs(admittance[i][j] * solved[j]);
        }
        residual = scale > 0.0 ? fabs(sum) / scale : fabs(sum);
        if (residual > backward || residual != residual)
            backward = residual;
    }

    printf("%-9s %3d nodes  largest |x| %.4g  forward error %.3g  backward error %.3g%s\n",
           net.name, image.nodes, largest, error, backward,
           error <= FORWARD_TOLERANCE && backward <= BACKWARD_TOLERANCE ? "" : "  FAIL");
    return !(error <= FORWARD_TOLERANCE && backward <= BACKWARD_TOLERANCE);
}

int main(int argc, char **argv)
{
    int broken = argc > 1 && strcmp(argv[1], "--break") == 0;
    int failed = 0;

    failed |= check(network_small, broken);
    failed |= check(network_stated, broken);
    failed |= check(network_pairs, broken);
    failed |= check(network_fulllist, broken);
    failed |= check(network_lines, broken);
    failed |= check(network_scatter, broken);

    printf("model test %s\n", failed ? "FAILED" : "passed");
    return failed;
}
