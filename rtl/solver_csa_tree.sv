module solver_csa_tree #(
    parameter int ROWS = 26,
    parameter int WIDTH = 50
) (
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

    // rows left after each level of 3:2 compressors
    function automatic int rows_after(input int level);
        int count;
        count = ROWS;
        for (int i = 0; i < level; i++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int depth();
        int level;
        level = 0;
        while (rows_after(level) > 2) begin
            level++;
        end
        return level;
    endfunction

    localparam int LEVELS = depth();

    logic [WIDTH-1:0] stage [LEVELS+1][ROWS] /* verilator split_var */;

    for (genvar row = 0; row < ROWS; row++) begin : first
        assign stage[0][row] = rows[row];
    end

    for (genvar level = 0; level < LEVELS; level++) begin : reduce
        localparam int COUNT = rows_after(level);
        localparam int GROUPS = COUNT / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : compress
            logic [WIDTH-1:0] a;
            logic [WIDTH-1:0] b;
            logic [WIDTH-1:0] c;

            assign a = stage[level][3*group];
            assign b = stage[level][3*group+1];
            assign c = stage[level][3*group+2];
            assign stage[level+1][2*group] = a ^ b ^ c;
            assign stage[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : pass
            assign stage[level+1][rest-GROUPS] = stage[level][rest];
        end

        for (genvar unused = 2 * GROUPS + COUNT - 3 * GROUPS; unused < ROWS; unused++) begin : clear
            assign stage[level+1][unused] = '0;
        end
    end

    assign sum = stage[LEVELS][0];
    assign carry = stage[LEVELS][1];

endmodule
