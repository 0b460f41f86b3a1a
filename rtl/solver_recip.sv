module solver_recip (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic [23:0] divisor,
    output logic [23:0] quotient
);

    // Radix-4 restoring division of 2^32, two quotient bits a cycle.
    // Divisors up to 512 saturate, so only divisors of 513 and more are
    // divided, and 2^32 / 2^24 = 256 is then a valid first remainder.
    // The cycle after the load forms three times the divisor, and the
    // twelve digits follow.
    localparam logic [22:0] FIRST_REMAINDER = 23'd256;
    localparam logic [3:0] CYCLES = 4'd13;

    logic signed [23:0] divisor_reg;
    logic [24:0]        triple;
    logic [22:0]        remainder;
    logic [23:0]        quotient_bits;
    logic [3:0]         cycles_left;

    // digit selection
    logic signed [25:0] partial;
    logic signed [25:0] single;
    // A difference that is kept is below the divisor, so its bits 24:23
    // are zero and only the sign and the low 23 bits are read.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [25:0] minus_one;
    logic signed [25:0] minus_two;
    logic signed [25:0] minus_three;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]         digit;
    logic [22:0]        next_remainder;

    assign partial = {1'b0, remainder, 2'b00};
    assign single = {3'b000, divisor_reg[22:0]};
    assign minus_one = partial - single;
    assign minus_two = partial - (single <<< 1);
    assign minus_three = partial - {1'b0, triple};

    always_comb begin
        if (!minus_three[25]) begin
            digit = 2'd3;
            next_remainder = minus_three[22:0];
        end else if (!minus_two[25]) begin
            digit = 2'd2;
            next_remainder = minus_two[22:0];
        end else if (!minus_one[25]) begin
            digit = 2'd1;
            next_remainder = minus_one[22:0];
        end else begin
            digit = 2'd0;
            next_remainder = partial[22:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            divisor_reg <= '0;
            triple <= '0;
            remainder <= '0;
            quotient_bits <= '0;
            cycles_left <= '0;
        end else if (load) begin
            divisor_reg <= divisor;
            remainder <= FIRST_REMAINDER;
            quotient_bits <= '0;
            cycles_left <= CYCLES;
        end else if (cycles_left == CYCLES) begin
            triple <= {2'b00, divisor_reg[22:0]} + {1'b0, divisor_reg[22:0], 1'b0};
            cycles_left <= cycles_left - 4'd1;
        end else if (cycles_left != 4'd0) begin
            remainder <= next_remainder;
            quotient_bits <= {quotient_bits[21:0], digit};
            cycles_left <= cycles_left - 4'd1;
        end
    end

    assign quotient = (divisor_reg <= 24'sd512) ? 24'h7fffff : quotient_bits;

endmodule
