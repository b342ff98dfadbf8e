/* ==========================================================================
 * coverage.h : arithmetic events seen by each unit
 * ========================================================================== */

#ifndef COVERAGE_H
#define COVERAGE_H

#include <stdint.h>
#include <stdio.h>

enum unit {
    UNIT_ADDER,             /* injection adder */
    UNIT_SUBST,             /* substitution FMA, solving */
    UNIT_REFACTOR,          /* substitution FMA, refactorizing */
    UNIT_BRANCH,            /* branch lanes */
    UNITS
};

enum event {
    EVENT_OPERATIONS,
    EVENT_SUBNORMAL_INPUT,
    EVENT_PLUS_ZERO,
    EVENT_MINUS_ZERO,
    EVENT_FLUSH,
    EVENT_CANCEL,
    EVENT_OVERFLOW,
    EVENT_INFINITY,
    EVENT_NAN,
    EVENTS
};

extern long coverage[UNITS][EVENTS];
extern const char *const unit_name[UNITS];
extern const char *const event_name[EVENTS];

uint32_t unit_fma(int unit, uint32_t a, uint32_t b, uint32_t c);
uint32_t unit_recip(int unit, uint32_t d);
void     describe_coverage(FILE *file);

#endif
