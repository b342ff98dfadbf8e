/* ==========================================================================
 * solver.h : memory images, registers and step of emt_solver
 * ========================================================================== */

#ifndef SOLVER_H
#define SOLVER_H

#include <stdint.h>

/* ==========================================================================
 * Sizes
 * ========================================================================== */

#define MAX_NODES       128
#define MAX_BRANCHES    256
#define LU_WORDS        2048
#define ELIM_WORDS      2048
#define LINE_ENDS       16
#define LINE_SLOTS      32
#define SOLVER_ID_REV1  0x454D5401u
#define SOLVER_ID_REV2  0x454D5402u
#define SOLVER_ID_REV3  0x454D5403u

/* ==========================================================================
 * Word formats
 * ========================================================================== */

enum branch_type {
    TYPE_RESISTOR  = 0,
    TYPE_INDUCTOR  = 1,
    TYPE_CAPACITOR = 2,
    TYPE_SWITCH    = 3,
    TYPE_LINE      = 4
};

enum elim_op {
    OP_UPDATE  = 0,
    OP_PATCH   = 1,
    OP_ROW_END = 2
};

#define LU_WORD(value, column)   ((uint64_t)(value) | ((uint64_t)(column) << 32))
#define LU_VALUE(word)           ((uint32_t)(word))
#define LU_COLUMN(word)          ((unsigned)((word) >> 32) & 0x7F)

#define ELIM_NODE(word)          ((unsigned)(word) & 0x7F)
#define ELIM_NEGATE(word)        ((unsigned)((word) >> 7) & 1)
#define ELIM_BRANCH(word)        ((unsigned)((word) >> 18) & 0xFF)
#define ELIM_ADDRESS(word)       ((unsigned)((word) >> 26) & 0x7FF)
#define ELIM_OP(word)            ((unsigned)((word) >> 37) & 3)

#define LINE_CFG_BRANCH(cfg)     ((cfg) & 0xFF)
#define LINE_CFG_FAR_END(cfg)    (((cfg) >> 8) & 0xF)
#define LINE_CFG_DELAY(cfg)      (((cfg) >> 12) & 0x1F)
#define LINE_CFG_ACTIVE(cfg)     (((cfg) >> 31) & 1)

uint64_t elim_word(unsigned op, unsigned node, unsigned negate,
                   unsigned branch, unsigned address);
uint64_t line_word(uint32_t value, unsigned end, unsigned slot);
uint32_t line_cfg_word(unsigned branch, unsigned far_end, unsigned delay,
                       unsigned active);

/* coefficient word, bits 127:0 as four 32-bit parts */
struct coef_word {
    uint32_t conductance;
    uint32_t open;
    unsigned node1, ground1, node2, ground2, type, sw, line;
};

void coef_pack(const struct coef_word *coef, uint32_t part[4]);
void coef_unpack(const uint32_t part[4], struct coef_word *coef);

/* ==========================================================================
 * Solver state
 * ========================================================================== */

struct solver {
    /* registers */
    uint32_t factored_sw;
    uint32_t step_count;
    uint32_t node_count;
    uint32_t branch_count;
    uint32_t refac_row;
    uint32_t lu_end;
    uint32_t last_cycles;
    uint32_t line_cfg[LINE_ENDS];
    uint32_t row_start[MAX_NODES];

    /* revision, 1 to 3, which gives ID */
    unsigned revision;

    /* status */
    int factors_valid;
    int state_valid;
    int overrun;
    int error;
    int refactored;

    /* memories, as the macros hold them */
    uint64_t lu[LU_WORDS];
    uint64_t ybase[LU_WORDS];
    uint64_t elim[ELIM_WORDS];
    uint32_t coef[MAX_BRANCHES][4];
    uint64_t bstate[2][MAX_BRANCHES / 2];
    uint64_t line_mem[2][LINE_SLOTS * 8];
    uint64_t node_mem[MAX_NODES];

    /* register staging for multi-part words */
    uint32_t staging[3];

    /* refactorization work row and pivot reciprocals */
    uint32_t work[MAX_NODES];
    uint32_t pivot[MAX_NODES];

    /* first problem found, empty when none */
    char fault[160];
};

/* outputs of one step */
struct step_result {
    int refused;
    int refactorized;
    int vout_count;
    uint64_t vout[MAX_NODES];
    int tx_count;
    uint64_t tx[LINE_ENDS];
};

/* ==========================================================================
 * Functions
 * ========================================================================== */

void     solver_reset(struct solver *s);
void     solver_power_up(struct solver *s);
void     solver_write(struct solver *s, unsigned address, uint32_t data);
uint32_t solver_read(const struct solver *s, unsigned address);
uint32_t solver_status(const struct solver *s);

uint64_t *bstate_word(struct solver *s, unsigned branch);
uint64_t *line_slot_word(struct solver *s, unsigned end, unsigned slot);
unsigned row_end(const struct solver *s, unsigned row);

int  solver_receive(struct solver *s, uint64_t word);
int  solver_step(struct solver *s, uint32_t sw_state,
                 const uint64_t *source, int source_count,
                 struct step_result *result);
void solver_refactor(struct solver *s, uint32_t sw_state);
void solver_fault(struct solver *s, const char *format, ...);

#endif
