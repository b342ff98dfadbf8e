// ============================================================================
// fp_lzc.v : leading-zero counter as a binary tree
// ============================================================================

module fp_lzc #(
    parameter LEVELS = 7
) (
    input  wire [(1 << LEVELS) - 1:0] value,
    output wire [LEVELS-1:0]          count
);

    localparam WIDTH = 1 << LEVELS;

    // The value must hold a one, so callers append a one below their field.
    // Node n of a level covers bits [2n+1 : 2n] of the level below, with bit 0
    // of the input as the least significant node. A node's count is that of
    // its upper half when the upper half holds a one, else half the node
    // width plus the count of its lower half. Nodes are rewritten in place.

    reg [WIDTH-1:0]          found;
    reg [WIDTH*LEVELS-1:0]   zeros;
    integer                  level;
    integer                  node;

    always @(*) begin
        found = value;
        zeros = {(WIDTH * LEVELS){1'b0}};
        for (level = 1; level <= LEVELS; level = level + 1) begin
            for (node = 0; node < (WIDTH >> level); node = node + 1) begin
                if (found[2 * node + 1])
                    zeros[node * LEVELS +: LEVELS] = zeros[(2 * node + 1) * LEVELS +: LEVELS];
                else
                    zeros[node * LEVELS +: LEVELS] = zeros[(2 * node) * LEVELS +: LEVELS] | (1 << (level - 1));
                found[node] = found[2 * node + 1] | found[2 * node];
            end
        end
    end

    assign count = zeros[LEVELS-1:0];

endmodule
