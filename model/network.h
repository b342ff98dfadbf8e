/* ==========================================================================
 * network.h : test networks and the host images built from them
 * ========================================================================== */

#ifndef NETWORK_H
#define NETWORK_H

#include <stdint.h>

#include "solver.h"

#define GROUND          (-1)
#define MAX_STEPS       48

/* ==========================================================================
 * Network as the host describes it
 * ========================================================================== */

struct net_branch {
    int      type;
    int      node1, node2;          /* GROUND for the reference node */
    double   conductance;           /* companion G, closed switch */
    double   open;                  /* open switch */
    int      sw;                    /* switch number */
    int      line;                  /* line end number */
    double   voltage, history;      /* initial state */
    int      raw;                   /* 1 when the bits below replace the values */
    uint32_t raw_conductance, raw_open, raw_voltage, raw_history;
};

struct net_line {
    int      branch;
    int      far_end;
    int      delay;                 /* 1 to 32 */
    double   preload[LINE_SLOTS];   /* far-end history of the first steps */
};

struct network {
    const char *name;
    const char *purpose;
    int      nodes;
    int      branches;
    struct net_branch branch[MAX_BRANCHES];
    int      lines;
    struct net_line line[LINE_ENDS];
    int      trailing[MAX_NODES];   /* node must lie in the trailing block */

    /* sources: amplitude and phase per node, or raw words per step */
    double   amplitude[MAX_NODES];
    double   phase[MAX_NODES];
    int      raw_sources;
    uint32_t raw_source[MAX_STEPS][MAX_NODES];
    int      source_stride;         /* arrival order: node (n * stride) mod count */

    /* steps */
    int      steps;
    uint32_t sw_state[MAX_STEPS];
    uint32_t control[MAX_STEPS];    /* CONTROL written before the step, 0 for none */
    uint32_t first_step_count;
    int      refused_first;         /* start with a step refused for state_valid */
    int      keep_branch_order;     /* skip the host's scatter-distance ordering */
    int      raw_words;             /* factor or base words replaced by raw bits */
    struct { int node1, node2, base; uint32_t value; } raw_word[4];
    const char *neighbor;           /* how the received line words are made */
};

/* ==========================================================================
 * Host images, in row numbers
 * ========================================================================== */

struct image {
    int      nodes, branches, refac_row, lu_end, elim_count;
    int      row_of[MAX_NODES];
    int      node_of[MAX_NODES];
    uint64_t lu[LU_WORDS];
    uint64_t ybase[LU_WORDS];
    uint64_t elim[ELIM_WORDS];
    uint32_t row_start[MAX_NODES];
    uint32_t coef[MAX_BRANCHES][4];
    uint64_t bstate[MAX_BRANCHES];          /* {history, voltage} per branch */
    uint32_t line_cfg[LINE_ENDS];
    int      preload_count[LINE_ENDS];
    uint32_t preload[LINE_ENDS][LINE_SLOTS];
    int      branch_of[MAX_BRANCHES];       /* network branch of each solver branch */

    /* sizes */
    int      lower, upper;                  /* stored L and U entries */
    int      block_words;                   /* words in the rows of the block */
    int      patches, updates;
    double   ybase_scale;                   /* largest base magnitude */
};

int  build_image(const struct network *net, struct image *image, char *message);
void source_words(const struct network *net, const struct image *image, int step,
                  uint64_t *words);

/* building networks */
int    pick(int count);
double between(double low, double high);
void   start_network(struct network *net, const char *name, const char *purpose,
                     int nodes, uint64_t seed_value);
int    add_branch(struct network *net, int type, int node1, int node2, double conductance);
int    resistor(struct network *net, int node1, int node2, double ohms);
int    inductor(struct network *net, int node1, int node2, double henry);
int    capacitor(struct network *net, int node1, int node2, double farad);
int    switch_branch(struct network *net, int node1, int node2, int number);
int    line_end(struct network *net, int node, double surge_ohms, int delay);
void   generator(struct network *net, int node, double amps);

/* case networks */
int  network_words(const struct network *net, int *block_list);
void network_small(struct network *net);
void network_stated(struct network *net);
void network_pairs(struct network *net);
void network_fulllist(struct network *net);
void network_lines(struct network *net);
void network_corners(struct network *net);
void network_scatter(struct network *net);

#endif
