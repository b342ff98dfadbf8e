/* ==========================================================================
 * refac_ref.h : sequential trailing-block refactorization
 * ========================================================================== */

#ifndef REFAC_REF_H
#define REFAC_REF_H

#include <stdint.h>

#define REFAC_WORDS     2048
#define REFAC_BRANCHES  256
#define REFAC_NODES     128

struct refac_image {
    int      node_count;
    int      refac_row;
    uint32_t sw_sampled;
    uint16_t row_start[REFAC_NODES + 1];
    uint64_t lu[REFAC_WORDS];
    uint64_t ybase[REFAC_WORDS];
    uint64_t elim[REFAC_WORDS];
    uint32_t coef[REFAC_BRANCHES][4];
};

#ifdef __cplusplus
extern "C" {
#endif

/* Refactorizes image->lu in place. Returns the number of list words read,
 * or -1 when the list runs past the end of the elimination memory. */
int refac_reference(struct refac_image *image);

#ifdef __cplusplus
}
#endif

#endif
