/* ==========================================================================
 * words.c : packing of memory and register words
 * ========================================================================== */

#include "solver.h"

uint64_t elim_word(unsigned op, unsigned node, unsigned negate,
                   unsigned branch, unsigned address)
{
    return  (uint64_t)(node & 0x7F)
         | ((uint64_t)(negate & 1)       << 7)
         | ((uint64_t)(branch & 0xFF)    << 18)
         | ((uint64_t)(address & 0x7FF)  << 26)
         | ((uint64_t)(op & 3)           << 37);
}

uint64_t line_word(uint32_t value, unsigned end, unsigned slot)
{
    return (uint64_t)value | ((uint64_t)(end & 0xF) << 32) | ((uint64_t)(slot & 0x1F) << 36);
}

uint32_t line_cfg_word(unsigned branch, unsigned far_end, unsigned delay,
                       unsigned active)
{
    return  (branch & 0xFF)
         | ((far_end & 0xF)  << 8)
         | ((delay & 0x1F)   << 12)
         | ((uint32_t)(active & 1) << 31);
}

void coef_pack(const struct coef_word *coef, uint32_t part[4])
{
    part[0] = coef->conductance;
    part[1] = coef->open;
    part[2] =  (coef->node1 & 0x7F)
            | ((coef->ground1 & 1)  << 7)
            | ((coef->node2 & 0x7F) << 8)
            | ((coef->ground2 & 1)  << 15)
            | ((coef->type & 7)     << 16)
            | ((coef->sw & 0x1F)    << 19)
            | ((coef->line & 0xF)   << 24);
    part[3] = 0;
}

void coef_unpack(const uint32_t part[4], struct coef_word *coef)
{
    coef->conductance = part[0];
    coef->open        = part[1];
    coef->node1       =  part[2]        & 0x7F;
    coef->ground1     = (part[2] >> 7)  & 1;
    coef->node2       = (part[2] >> 8)  & 0x7F;
    coef->ground2     = (part[2] >> 15) & 1;
    coef->type        = (part[2] >> 16) & 7;
    coef->sw          = (part[2] >> 19) & 0x1F;
    coef->line        = (part[2] >> 24) & 0xF;
}
