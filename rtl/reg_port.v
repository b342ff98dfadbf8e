// ============================================================================
// reg_port.v : register port front end and clock crossing
// ============================================================================

module reg_port (
    input  wire        cfg_clk,
    input  wire        cfg_rst,
    input  wire        clk,

    // register port
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output reg  [31:0] reg_rdata,

    // core side, on clk
    output wire        core_req,
    output wire        core_we,
    output wire [15:0] core_addr,
    output wire [31:0] core_wdata,
    input  wire        core_ack,
    input  wire [31:0] core_rdata,
    input  wire [6:0]  status
);

    localparam ID_VALUE = 32'h454D5401;

    localparam F_IDLE = 2'd0;
    localparam F_PASS = 2'd1;
    localparam F_ACK  = 2'd2;

    reg  [1:0]  front_state;
    reg         ack_r;
    reg         cross_req;
    reg         cross_we;
    reg  [15:0] cross_addr;
    reg  [31:0] cross_wdata;
    reg  [2:0]  quiet_count;

    wire        ack_seen;
    wire [6:0]  status_seen;
    wire        req_seen;
    wire        cfg_reset_seen;

    // ========================================================================
    // Synchronizers
    // ========================================================================

    sync_bit u_sync_ack (
        .clk (cfg_clk),
        .d   (core_ack),
        .q   (ack_seen)
    );

    sync_bit #(
        .WIDTH (7)
    ) u_sync_status (
        .clk (cfg_clk),
        .d   (status),
        .q   (status_seen)
    );

    sync_bit u_sync_req (
        .clk (clk),
        .d   (cross_req),
        .q   (req_seen)
    );

    sync_bit u_sync_cfg_reset (
        .clk (clk),
        .d   (cfg_rst),
        .q   (cfg_reset_seen)
    );

    // ========================================================================
    // Front end
    // ========================================================================

    wire local_hit = reg_addr[15:1] == 15'd0;
    wire quiet     = quiet_count == 3'd7;
    wire take      = (front_state == F_IDLE) & reg_req & ~local_hit & quiet & ~ack_seen & ~cfg_rst;

    // After a request is abandoned by a fall of reg_req, and after a
    // configuration reset, the next request waits until the core acknowledge
    // has been low for seven cfg_clk cycles. A late acknowledge for the old
    // request is then over, so it cannot be taken for the new one.
    always @(posedge cfg_clk) begin
        if (cfg_rst) begin
            front_state <= F_IDLE;
            ack_r       <= 1'b0;
            cross_req   <= 1'b0;
            quiet_count <= 3'd0;
        end else begin
            if (~quiet & ack_seen)
                quiet_count <= 3'd0;
            else if (~quiet)
                quiet_count <= quiet_count + 3'd1;

            case (front_state)
                F_IDLE: begin
                    if (reg_req & local_hit) begin
                        ack_r       <= 1'b1;
                        front_state <= F_ACK;
                    end else if (take) begin
                        cross_req   <= 1'b1;
                        front_state <= F_PASS;
                    end
                end
                F_PASS: begin
                    if (~reg_req) begin
                        cross_req   <= 1'b0;
                        quiet_count <= 3'd0;
                        front_state <= F_IDLE;
                    end else if (ack_seen) begin
                        cross_req   <= 1'b0;
                        ack_r       <= 1'b1;
                        front_state <= F_ACK;
                    end
                end
                default: begin
                    if (~reg_req) begin
                        ack_r       <= 1'b0;
                        front_state <= F_IDLE;
                    end
                end
            endcase
        end
    end

    // crossing registers, held from the request until the acknowledge falls
    always @(posedge cfg_clk) begin
        if (take) begin
            cross_we    <= reg_we;
            cross_addr  <= reg_addr;
            cross_wdata <= reg_wdata;
        end
    end

    always @(posedge cfg_clk) begin
        if ((front_state == F_IDLE) & reg_req & local_hit)
            reg_rdata <= reg_addr[0] ? {25'd0, status_seen} : ID_VALUE;
        else if ((front_state == F_PASS) & ack_seen)
            reg_rdata <= core_rdata;
    end

    assign reg_ack = ack_r & ~cfg_rst;

    // ========================================================================
    // Core side
    // ========================================================================

    assign core_req   = req_seen & ~cfg_reset_seen;
    assign core_we    = cross_we;
    assign core_addr  = cross_addr;
    assign core_wdata = cross_wdata;

endmodule
