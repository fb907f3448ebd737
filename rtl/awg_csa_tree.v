// ---------------------------------------------------------------
// awg_csa_tree.v  3:2 carry-save reduction of rows to two
// ---------------------------------------------------------------
module awg_csa_tree #(
    parameter ROWS  = 9,
    parameter WIDTH = 36
) (
    input  wire [ROWS*WIDTH-1:0] rows,
    output wire [WIDTH-1:0]      sum,
    output wire [WIDTH-1:1]      carry
);

    // Rows left after a number of levels
    function integer rows_after;
        input integer count;
        input integer levels;
        integer level;
        begin
            rows_after = count;
            for (level = 0; level < levels; level = level + 1) begin
                if (rows_after > 2) begin
                    rows_after = rows_after - rows_after / 3;
                end
            end
        end
    endfunction

    // Levels needed to reach two rows
    function integer level_count;
        input integer count;
        integer remaining;
        begin
            level_count = 0;
            remaining   = count;
            while (remaining > 2) begin
                remaining   = remaining - remaining / 3;
                level_count = level_count + 1;
            end
        end
    endfunction

    localparam LEVELS = level_count(ROWS);

    genvar level;
    genvar group;
    generate
        for (level = 0; level < LEVELS - 1; level = level + 1) begin : g_level
            localparam IN     = rows_after(ROWS, level);
            localparam GROUPS = IN / 3;
            localparam OUT    = IN - GROUPS;
            localparam REST   = IN - 3 * GROUPS;

            wire [IN*WIDTH-1:0]  source;
            wire [OUT*WIDTH-1:0] result;

            if (level == 0) begin : g_first
                assign source = rows;
            end else begin : g_next
                assign source = g_level[level-1].result;
            end

            // Full adders, three rows into two
            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                wire [WIDTH-1:0] a;
                wire [WIDTH-1:0] b;
                wire [WIDTH-1:0] c;

                assign a = source[(3*group)*WIDTH +: WIDTH];
                assign b = source[(3*group+1)*WIDTH +: WIDTH];
                assign c = source[(3*group+2)*WIDTH +: WIDTH];

                assign result[(2*group)*WIDTH +: WIDTH]   = a ^ b ^ c;
                assign result[(2*group+1)*WIDTH +: WIDTH] =
                    {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                     | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
            end

            // The last rows wait for the next level, so callers put
            // their earliest rows at the end.
            if (REST > 0) begin : g_rest
                assign result[OUT*WIDTH-1:2*GROUPS*WIDTH] = source[IN*WIDTH-1:3*GROUPS*WIDTH];
            end
        end
    endgenerate

    // Last level, always three rows. Its carry row leaves out the
    // constant zero at bit 0.
    wire [3*WIDTH-1:0] last;
    wire [WIDTH-1:0]   last_a;
    wire [WIDTH-1:0]   last_b;
    wire [WIDTH-1:0]   last_c;

    generate
        if (LEVELS == 1) begin : g_single
            assign last = rows;
        end else begin : g_multiple
            assign last = g_level[LEVELS-2].result;
        end
    endgenerate

    assign last_a = last[0 +: WIDTH];
    assign last_b = last[WIDTH +: WIDTH];
    assign last_c = last[2*WIDTH +: WIDTH];

    assign sum   = last_a ^ last_b ^ last_c;
    assign carry = (last_a[WIDTH-2:0] & last_b[WIDTH-2:0]) | (last_a[WIDTH-2:0] & last_c[WIDTH-2:0])
                   | (last_b[WIDTH-2:0] & last_c[WIDTH-2:0]);

endmodule
