// ============================================================================
// step_seq.v : configuration registers, step phases and host access
// ============================================================================

module step_seq (
    input  wire         clk,
    input  wire         rst,

    // step port
    input  wire         step_start,
    input  wire [31:0]  sw_state,
    output reg          step_busy,
    output reg          step_done,
    output reg          step_error,

    // status levels
    output reg          factors_valid,
    output reg          state_valid,
    output reg          overrun,
    output reg          error,
    output reg          refactored,

    // configuration
    output reg  [7:0]   node_count,
    output reg  [8:0]   branch_count,
    output reg  [6:0]   refac_row,
    output reg  [11:0]  lu_end,
    output reg  [31:0]  step_count,
    output reg  [31:0]  sw_sampled,
    output wire [287:0] line_cfg,

    // phases
    output reg          copy_start,
    output reg          refac_start,
    output reg          inject_start,
    output reg          subst_start,
    output reg          branch_start,
    input  wire         copy_done,
    input  wire         refac_done,
    input  wire         inject_done,
    input  wire         subst_done,
    input  wire         branch_done,
    output reg          phase_host,
    output reg          phase_copy,
    output reg          phase_refac,
    output reg          phase_inject,
    output reg          phase_subst,
    output reg          phase_branch,

    // host requests from the register port
    input  wire         core_req,
    input  wire         core_we,
    input  wire [15:0]  core_addr,
    input  wire [31:0]  core_wdata,
    output reg          core_ack,
    output reg  [31:0]  core_rdata,

    // row table
    output reg          row_we,
    output wire [6:0]   row_addr,
    output wire [10:0]  row_wdata,
    output wire [6:0]   row_raddr,
    input  wire [10:0]  row_rdata,

    // host memory access
    output reg  [9:0]   host_select,
    output reg          host_write,
    output reg          line_blocked,
    output wire [10:0]  host_lu_addr,
    output wire [7:0]   host_coef_addr,
    output wire [6:0]   host_bstate_addr,
    output wire [7:0]   host_line_addr,
    output wire [6:0]   host_node_addr,
    output wire [63:0]  host_wdata,
    output wire [127:0] host_coef_wdata,
    input  wire [38:0]  lu_rdata,
    input  wire [38:0]  ybase_rdata,
    input  wire [38:0]  elim_rdata,
    input  wire [127:0] coef_rdata,
    input  wire [63:0]  bstate0_rdata,
    input  wire [63:0]  bstate1_rdata,
    input  wire [63:0]  line0_rdata,
    input  wire [63:0]  line1_rdata,
    input  wire [63:0]  node0_rdata
);

    // host_select bits
    localparam SEL_LU      = 0;
    localparam SEL_YBASE   = 1;
    localparam SEL_ELIM    = 2;
    localparam SEL_COEF    = 3;
    localparam SEL_BSTATE0 = 4;
    localparam SEL_BSTATE1 = 5;
    localparam SEL_LINE0   = 6;
    localparam SEL_LINE1   = 7;
    localparam SEL_NODE0   = 8;
    localparam SEL_NODE1   = 9;

    // step states
    localparam S_IDLE   = 3'd0;
    localparam S_HOLD   = 3'd1;
    localparam S_COPY   = 3'd2;
    localparam S_REFAC  = 3'd3;
    localparam S_INJECT = 3'd4;
    localparam S_SUBST  = 3'd5;
    localparam S_BRANCH = 3'd6;
    localparam S_DONE   = 3'd7;

    // host access states
    localparam H_IDLE   = 3'd0;
    localparam H_DECODE = 3'd1;
    localparam H_ACCESS = 3'd2;
    localparam H_READ   = 3'd3;
    localparam H_ACKED  = 3'd4;

    reg  [2:0]  step_state;
    reg  [2:0]  host_state;
    reg  [31:0] cycle_count;
    reg  [31:0] last_cycles;
    reg  [31:0] factored_sw;
    reg         need_refac;

    // ========================================================================
    // Host request capture
    // ========================================================================

    reg  [15:0] addr_r;
    reg         we_r;
    reg  [31:0] data_r;
    reg  [95:0] staging;

    // The crossing registers hold still while core_req is high, so they are
    // copied in every idle cycle and used once the request is taken.
    always @(posedge clk) begin
        if (host_state == H_IDLE) begin
            addr_r <= core_addr;
            we_r   <= core_we;
            data_r <= core_wdata;
        end
    end

    wire hit_reg    = addr_r[15:8]  == 8'h00;
    wire hit_row    = addr_r[15:7]  == 9'h002;
    wire hit_lu     = addr_r[15:12] == 4'h1;
    wire hit_ybase  = addr_r[15:12] == 4'h2;
    wire hit_elim   = addr_r[15:12] == 4'h3;
    wire hit_coef   = addr_r[15:10] == 6'h10;
    wire hit_bstate = addr_r[15:9]  == 7'h22;
    wire hit_line   = addr_r[15:10] == 6'h12;
    wire hit_node   = addr_r[15:8]  == 8'h4C;

    wire hit_memory = hit_lu | hit_ybase | hit_elim | hit_coef | hit_bstate | hit_line | hit_node;
    wire last_part  = hit_coef ? (addr_r[1:0] == 2'd3) : addr_r[0];
    wire touch      = ~we_r | last_part;
    wire staged     = we_r & hit_memory & ~last_part;

    // part, memory and word of each region
    wire [1:0]  coef_part   = addr_r[1:0];
    wire        word_part   = addr_r[0];
    wire        bstate_odd  = addr_r[1];
    wire        line_high   = addr_r[4];

    assign host_lu_addr     = addr_r[11:1];
    assign host_coef_addr   = addr_r[9:2];
    assign host_bstate_addr = addr_r[8:2];
    assign host_line_addr   = {addr_r[9:5], addr_r[3:1]};
    assign host_node_addr   = addr_r[7:1];

    assign host_wdata       = {data_r, staging[31:0]};
    assign host_coef_wdata  = {data_r, staging};

    assign row_addr         = addr_r[6:0];
    assign row_wdata        = data_r[10:0];
    assign row_raddr        = addr_r[6:0];

    // ========================================================================
    // Host access sequence
    // ========================================================================

    wire step_idle  = step_state == S_IDLE;
    wire host_begin = (host_state == H_IDLE) & core_req & step_idle & ~step_start;
    wire host_busy  = (host_state == H_DECODE) | (host_state == H_ACCESS) | (host_state == H_READ);
    wire reg_write  = we_r & hit_reg;

    // register writes, one cycle after the decode
    reg  write_factored_sw;
    reg  write_step_count;
    reg  write_node_count;
    reg  write_branch_count;
    reg  write_refac_row;
    reg  write_lu_end;
    reg  write_line_cfg;
    reg  write_control;
    reg  write_staging;

    always @(posedge clk) begin
        if (rst) begin
            host_state         <= H_IDLE;
            host_select        <= 10'd0;
            line_blocked       <= 1'b0;
            row_we             <= 1'b0;
            core_ack           <= 1'b0;
            write_factored_sw  <= 1'b0;
            write_step_count   <= 1'b0;
            write_node_count   <= 1'b0;
            write_branch_count <= 1'b0;
            write_refac_row    <= 1'b0;
            write_lu_end       <= 1'b0;
            write_line_cfg     <= 1'b0;
            write_control      <= 1'b0;
            write_staging      <= 1'b0;
        end else begin
            host_select        <= 10'd0;
            line_blocked       <= 1'b0;
            row_we             <= 1'b0;
            write_factored_sw  <= 1'b0;
            write_step_count   <= 1'b0;
            write_node_count   <= 1'b0;
            write_branch_count <= 1'b0;
            write_refac_row    <= 1'b0;
            write_lu_end       <= 1'b0;
            write_line_cfg     <= 1'b0;
            write_control      <= 1'b0;
            write_staging      <= 1'b0;
            case (host_state)
                H_IDLE: begin
                    if (host_begin)
                        host_state <= H_DECODE;
                end
                H_DECODE: begin
                    host_select[SEL_LU]      <= touch & hit_lu;
                    host_select[SEL_YBASE]   <= touch & hit_ybase;
                    host_select[SEL_ELIM]    <= touch & hit_elim;
                    host_select[SEL_COEF]    <= touch & hit_coef;
                    host_select[SEL_BSTATE0] <= touch & hit_bstate & ~bstate_odd;
                    host_select[SEL_BSTATE1] <= touch & hit_bstate & bstate_odd;
                    host_select[SEL_LINE0]   <= touch & hit_line & ~line_high;
                    host_select[SEL_LINE1]   <= touch & hit_line & line_high;
                    host_select[SEL_NODE0]   <= touch & hit_node;
                    host_select[SEL_NODE1]   <= we_r & last_part & hit_node;
                    line_blocked             <= touch & hit_line;
                    row_we                   <= we_r & hit_row;
                    write_factored_sw        <= reg_write & (addr_r[7:0] == 8'h03);
                    write_step_count         <= reg_write & (addr_r[7:0] == 8'h04);
                    write_node_count         <= reg_write & (addr_r[7:0] == 8'h05);
                    write_branch_count       <= reg_write & (addr_r[7:0] == 8'h06);
                    write_refac_row          <= reg_write & (addr_r[7:0] == 8'h07);
                    write_lu_end             <= reg_write & (addr_r[7:0] == 8'h08);
                    write_line_cfg           <= reg_write & (addr_r[7:4] == 4'h1);
                    write_control            <= reg_write & (addr_r[7:0] == 8'h02);
                    write_staging            <= staged;
                    host_state               <= H_ACCESS;
                end
                H_ACCESS: begin
                    host_state <= H_READ;
                end
                H_READ: begin
                    // A request that fell while it was served is dropped
                    // here; a write it made stays made.
                    if (core_req) begin
                        core_ack   <= 1'b1;
                        host_state <= H_ACKED;
                    end else begin
                        host_state <= H_IDLE;
                    end
                end
                H_ACKED: begin
                    if (~core_req) begin
                        core_ack   <= 1'b0;
                        host_state <= H_IDLE;
                    end
                end
                default: begin
                    host_state <= H_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        host_write <= we_r;
    end

    // staging register for the lower parts of a memory word
    always @(posedge clk) begin
        if (write_staging) begin
            case (hit_coef ? coef_part : 2'd0)
                2'd0:    staging[31:0]  <= data_r;
                2'd1:    staging[63:32] <= data_r;
                default: staging[95:64] <= data_r;
            endcase
        end
    end

    // ========================================================================
    // Configuration registers
    // ========================================================================

    reg [17:0] line_cfg_r [0:15];

    wire refac_finish = (step_state == S_REFAC) & refac_done;
    wire step_finish  = (step_state == S_BRANCH) & branch_done;

    always @(posedge clk) begin
        if (refac_finish)
            factored_sw <= sw_sampled;
        else if (write_factored_sw)
            factored_sw <= data_r;
    end

    always @(posedge clk) begin
        if (step_finish)
            step_count <= step_count + 32'd1;
        else if (write_step_count)
            step_count <= data_r;
    end

    always @(posedge clk) begin
        if (write_node_count)
            node_count <= data_r[7:0];
        if (write_branch_count)
            branch_count <= data_r[8:0];
        if (write_refac_row)
            refac_row <= data_r[6:0];
        if (write_lu_end)
            lu_end <= data_r[11:0];
    end

    always @(posedge clk) begin
        if (write_line_cfg)
            line_cfg_r[addr_r[3:0]] <= {data_r[31], data_r[16:0]};
    end

    genvar end_index;
    generate
        for (end_index = 0; end_index < 16; end_index = end_index + 1) begin : g_line_cfg
            assign line_cfg[18*end_index +: 18] = line_cfg_r[end_index];
        end
    endgenerate

    // ========================================================================
    // Read data
    // ========================================================================

    reg  [31:0] register_value;
    wire [17:0] line_cfg_read = line_cfg_r[addr_r[3:0]];

    always @(*) begin
        if (addr_r[7:4] == 4'h1) begin
            register_value = {line_cfg_read[17], 14'd0, line_cfg_read[16:0]};
        end else begin
            case (addr_r[7:0])
                8'h03:   register_value = factored_sw;
                8'h04:   register_value = step_count;
                8'h05:   register_value = {24'd0, node_count};
                8'h06:   register_value = {23'd0, branch_count};
                8'h07:   register_value = {25'd0, refac_row};
                8'h08:   register_value = {20'd0, lu_end};
                8'h09:   register_value = last_cycles;
                default: register_value = 32'd0;
            endcase
        end
    end

    wire [63:0] lu_word     = {25'd0, lu_rdata};
    wire [63:0] ybase_word  = {25'd0, ybase_rdata};
    wire [63:0] elim_word   = {25'd0, elim_rdata};
    wire [63:0] bstate_word = bstate_odd ? bstate1_rdata : bstate0_rdata;
    wire [63:0] line_word   = line_high ? line1_rdata : line0_rdata;
    wire [31:0] coef_value  = coef_rdata[32*coef_part +: 32];

    wire [63:0] word_value  = ({64{hit_lu}}     & lu_word)
                            | ({64{hit_ybase}}  & ybase_word)
                            | ({64{hit_elim}}   & elim_word)
                            | ({64{hit_bstate}} & bstate_word)
                            | ({64{hit_line}}   & line_word)
                            | ({64{hit_node}}   & node0_rdata);

    wire [31:0] part_value  = word_part ? word_value[63:32] : word_value[31:0];

    wire [31:0] read_value  = ({32{hit_reg}}  & register_value)
                            | ({32{hit_row}}  & {21'd0, row_rdata})
                            | ({32{hit_coef}} & coef_value)
                            | part_value;

    always @(posedge clk) begin
        if (host_state == H_READ)
            core_rdata <= read_value;
    end

    // ========================================================================
    // Step phases
    // ========================================================================

    always @(posedge clk) begin
        if (step_idle & step_start)
            sw_sampled <= sw_state;
    end

    always @(posedge clk) begin
        need_refac <= ~factors_valid | (sw_sampled != factored_sw);
    end

    // LAST_CYCLES counts the accepting cycle and the done cycle.
    always @(posedge clk) begin
        if (step_idle)
            cycle_count <= 32'd1;
        else
            cycle_count <= cycle_count + 32'd1;
    end

    always @(posedge clk) begin
        if (rst) begin
            step_state   <= S_IDLE;
            step_busy    <= 1'b0;
            step_done    <= 1'b0;
            step_error   <= 1'b0;
            copy_start   <= 1'b0;
            refac_start  <= 1'b0;
            inject_start <= 1'b0;
            subst_start  <= 1'b0;
            branch_start <= 1'b0;
            phase_host   <= 1'b1;
            phase_copy   <= 1'b0;
            phase_refac  <= 1'b0;
            phase_inject <= 1'b0;
            phase_subst  <= 1'b0;
            phase_branch <= 1'b0;
            refactored   <= 1'b0;
            last_cycles  <= 32'd0;
        end else begin
            step_done    <= 1'b0;
            step_error   <= 1'b0;
            copy_start   <= 1'b0;
            refac_start  <= 1'b0;
            inject_start <= 1'b0;
            subst_start  <= 1'b0;
            branch_start <= 1'b0;
            case (step_state)
                S_IDLE: begin
                    if (step_start) begin
                        step_busy  <= 1'b1;
                        refactored <= 1'b0;
                        if (state_valid) begin
                            step_state <= S_HOLD;
                        end else begin
                            step_done  <= 1'b1;
                            step_error <= 1'b1;
                            step_state <= S_DONE;
                        end
                    end
                end
                S_HOLD: begin
                    // an access already begun finishes before line copy
                    if (~host_busy) begin
                        phase_host <= 1'b0;
                        phase_copy <= 1'b1;
                        copy_start <= 1'b1;
                        step_state <= S_COPY;
                    end
                end
                S_COPY: begin
                    if (copy_done) begin
                        phase_copy <= 1'b0;
                        if (need_refac) begin
                            phase_refac <= 1'b1;
                            refac_start <= 1'b1;
                            refactored  <= 1'b1;
                            step_state  <= S_REFAC;
                        end else begin
                            phase_inject <= 1'b1;
                            inject_start <= 1'b1;
                            step_state   <= S_INJECT;
                        end
                    end
                end
                S_REFAC: begin
                    if (refac_done) begin
                        phase_refac  <= 1'b0;
                        phase_inject <= 1'b1;
                        inject_start <= 1'b1;
                        step_state   <= S_INJECT;
                    end
                end
                S_INJECT: begin
                    if (inject_done) begin
                        phase_inject <= 1'b0;
                        phase_subst  <= 1'b1;
                        subst_start  <= 1'b1;
                        step_state   <= S_SUBST;
                    end
                end
                S_SUBST: begin
                    if (subst_done) begin
                        phase_subst  <= 1'b0;
                        phase_branch <= 1'b1;
                        branch_start <= 1'b1;
                        step_state   <= S_BRANCH;
                    end
                end
                S_BRANCH: begin
                    if (branch_done) begin
                        phase_branch <= 1'b0;
                        phase_host   <= 1'b1;
                        step_done    <= 1'b1;
                        step_state   <= S_DONE;
                    end
                end
                default: begin
                    step_busy   <= 1'b0;
                    last_cycles <= cycle_count + 32'd1;
                    step_state  <= S_IDLE;
                end
            endcase
        end
    end

    // ========================================================================
    // Status flags
    // ========================================================================

    // An event in the same cycle as a CONTROL clear wins, and a clear of
    // factors_valid wins over a set written with it.
    always @(posedge clk) begin
        if (rst) begin
            factors_valid <= 1'b0;
            state_valid   <= 1'b0;
            overrun       <= 1'b0;
            error         <= 1'b0;
        end else begin
            if (write_control & data_r[0])
                state_valid <= 1'b1;

            if (refac_finish)
                factors_valid <= 1'b1;
            else if (write_control & data_r[2])
                factors_valid <= 1'b0;
            else if (write_control & data_r[1])
                factors_valid <= 1'b1;

            if (step_start & step_busy)
                overrun <= 1'b1;
            else if (write_control & data_r[3])
                overrun <= 1'b0;

            if (step_idle & step_start & ~state_valid)
                error <= 1'b1;
            else if (write_control & data_r[3])
                error <= 1'b0;
        end
    end

endmodule
