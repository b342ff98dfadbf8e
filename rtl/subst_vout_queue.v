// ============================================================================
// subst_vout_queue.v : four-word voltage output queue
// ============================================================================

module subst_vout_queue (
    input  wire        clk,
    input  wire        rst,
    input  wire        push,
    input  wire [38:0] push_word,
    output wire        room_two,
    output wire        room_one,
    output wire        vout_valid,
    input  wire        vout_ready,
    output wire [63:0] vout_data
);

    // A circular buffer keeps vout_ready out of the word registers, because
    // the port leaves little of the cycle to the pop logic.
    reg [38:0] word [0:3];
    reg [1:0]  head;
    reg [1:0]  tail;
    reg [2:0]  count;
    reg        filled;

    wire pop = filled & vout_ready;

    wire [2:0] count_next = count + {2'd0, push} - {2'd0, pop};

    always @(posedge clk) begin
        if (rst) begin
            head   <= 2'd0;
            tail   <= 2'd0;
            count  <= 3'd0;
            filled <= 1'b0;
        end else begin
            head   <= head + {1'b0, pop};
            tail   <= tail + {1'b0, push};
            count  <= count_next;
            filled <= count_next != 3'd0;
        end
    end

    always @(posedge clk) begin
        if (push)
            word[tail] <= push_word;
    end

    // ========================================================================
    // Port
    // ========================================================================

    assign room_two   = count <= 3'd2;
    assign room_one   = count <= 3'd3;
    assign vout_valid = filled;
    assign vout_data  = {25'd0, word[head]};

endmodule
