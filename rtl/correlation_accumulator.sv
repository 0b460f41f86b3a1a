module correlation_accumulator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        enable,
    input  logic [22:0] addend,
    output logic [31:0] total
);

    // The addend is sign-extended above bit 22, so the upper nine bits of the
    // total only stay, count up or count down by one. Both neighbours are
    // formed from the register alone, and the carry out of the low 23 bits
    // picks one, which keeps a ripple through the sign extension off the
    // one-cycle loop.
    logic        negative;
    logic [23:0] low_sum;
    logic        carry;
    logic [8:0]  high;
    logic [8:0]  high_up;
    logic [8:0]  high_down;
    logic [8:0]  high_next;
    logic        overflow;

    assign negative = addend[22];
    assign low_sum = {1'b0, total[22:0]} + {1'b0, addend};
    assign carry = low_sum[23];
    assign high = total[31:23];
    assign high_up = high + 9'd1;
    assign high_down = high - 9'd1;

    always_comb begin
        case ({negative, carry})
            2'b01: high_next = high_up;
            2'b10: high_next = high_down;
            default: high_next = high;
        endcase
    end

    assign overflow = (!negative && carry && high == 9'h0ff) || (negative && !carry && high == 9'h100);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            total <= '0;
        end else if (clear) begin
            total <= '0;
        end else if (enable) begin
            if (overflow) begin
                total <= negative ? 32'h8000_0000 : 32'h7fff_ffff;
            end else begin
                total <= {high_next, low_sum[22:0]};
            end
        end
    end

endmodule
