module solver_normalize (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        take,
    input  logic        busy,
    input  logic [6:0]  step,
    input  logic [31:0] r0,
    input  logic [63:0] p0,
    input  logic [31:0] thresh,
    input  logic [63:0] lane,
    output logic        held,
    output logic [47:0] word
);

    logic [31:0] thresh_reg;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            thresh_reg <= '0;
        end else if (take) begin
            thresh_reg <= thresh;
        end
    end

    // step 0: loading and threshold sums
    logic        first_step;
    logic [32:0] r0_loaded;
    logic        low_energy;
    logic [32:0] cross_sum;
    logic        re_negative;
    logic        im_negative;

    assign first_step = busy && step == 7'd0;
    assign re_negative = p0[31];
    assign im_negative = p0[63];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r0_loaded <= '0;
            low_energy <= 1'b0;
            cross_sum <= '0;
        end else if (first_step) begin
            if (r0[31:16] != 16'd0) begin
                r0_loaded <= {1'b0, r0} + {7'd0, r0[31:6]};
            end else begin
                r0_loaded <= {1'b0, r0} + 33'd1024;
            end
            low_energy <= r0 < thresh_reg;
            cross_sum <= {1'b0, p0[31:0] ^ {32{re_negative}}}
                       + {1'b0, p0[63:32] ^ {32{im_negative}}}
                       + {31'd0, re_negative}
                       + {31'd0, im_negative};
        end
    end

    // step 1: shift and hold decision
    logic [4:0] top_bit;
    logic [4:0] shift;
    logic       round_up;

    always_comb begin
        top_bit = '0;
        for (int i = 10; i <= 32; i++) begin
            if (r0_loaded[i]) begin
                top_bit = 5'(i - 10);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            shift <= '0;
            round_up <= 1'b0;
            held <= 1'b0;
        end else if (busy && step == 7'd1) begin
            shift <= top_bit;
            round_up <= top_bit > 5'd6;
            held <= low_energy || (cross_sum < {1'b0, thresh_reg});
        end
    end

    // steps 2 to 7: shift both parts of one value
    // The value is widened by 7 bits and shifted right by msb - 10, which
    // leaves one bit below the result for the rounding in the next step.
    logic signed [33:0] lane_re;
    logic signed [33:0] lane_im;
    logic signed [40:0] shifted_re;
    logic signed [38:0] shifted_im;

    always_comb begin
        if (step == 7'd2) begin
            lane_re = {1'b0, r0_loaded};
            lane_im = '0;
        end else begin
            lane_re = 34'($signed(lane[31:0]));
            lane_im = 34'($signed(lane[63:32]));
        end
    end

    // lane_im has two sign bits above its 32, so the top three bits of its
    // shifted value are equal and the register keeps one of them
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            shifted_re <= '0;
            shifted_im <= '0;
        end else begin
            shifted_re <= $signed({lane_re, 7'd0}) >>> shift;
            shifted_im <= 39'($signed({lane_im, 7'd0}) >>> shift);
        end
    end

    // steps 3 to 8: round and saturate
    function automatic logic [23:0] round_word(input logic signed [40:0] value, input logic up);
        logic signed [40:0] half;
        half = 41'((42'(value) + $signed(42'(up))) >>> 1);
        if (half > 41'sd8388607) begin
            return 24'h7fffff;
        end
        if (half < -41'sd8388608) begin
            return 24'h800000;
        end
        return half[23:0];
    endfunction

    assign word = {round_word(41'(shifted_im), round_up), round_word(shifted_re, round_up)};

endmodule
