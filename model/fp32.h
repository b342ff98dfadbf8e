/* ==========================================================================
 * fp32.h : binary32 arithmetic with flush to zero
 * ========================================================================== */

#ifndef FP32_H
#define FP32_H

#include <stdint.h>

#define FP32_ONE        0x3F800000u
#define FP32_NEG_ZERO   0x80000000u
#define FP32_NAN        0x7FC00000u
#define FP32_INF        0x7F800000u
#define FP32_SIGN       0x80000000u

uint32_t fp32_fma(uint32_t a, uint32_t b, uint32_t c);
uint32_t fp32_add(uint32_t a, uint32_t b);
uint32_t fp32_mul(uint32_t a, uint32_t b);
uint32_t fp32_seed(uint32_t d);
uint32_t fp32_recip(uint32_t d);

#endif
