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

    // The flags of each shifted value are registered with it, so that the
    // rounding below sees no wide AND. Bit j of 5:0 is the AND of nibble j
    // of bits 23:0, and bits 9:6 and 13:10 are the AND and the NOR of each
    // nibble of bits 40:25.
    function automatic logic [13:0] round_flags(input logic [40:0] value);
        logic [13:0] flags;

        for (int j = 0; j < 6; j++) begin
            flags[j] = &value[4 * j +: 4];
        end
        for (int k = 0; k < 4; k++) begin
            flags[6 + k] = &value[25 + 4 * k +: 4];
            flags[10 + k] = ~|value[25 + 4 * k +: 4];
        end
        return flags;
    endfunction

    logic signed [40:0] next_re;
    logic signed [38:0] next_im;
    logic [13:0]        flags_re;
    logic [13:0]        flags_im;

    // lane_im has two sign bits above its 32, so the top three bits of its
    // shifted value are equal and the register keeps one of them
    assign next_re = $signed({lane_re, 7'd0}) >>> shift;
    assign next_im = 39'($signed({lane_im, 7'd0}) >>> shift);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            shifted_re <= '0;
            shifted_im <= '0;
            flags_re <= round_flags('0);
            flags_im <= round_flags('0);
        end else begin
            shifted_re <= next_re;
            shifted_im <= next_im;
            flags_re <= round_flags(next_re);
            flags_im <= round_flags(41'(next_im));
        end
    end

    // steps 3 to 8: round and saturate
    // Halving with the round bit adds at most one at bit 0 of value >>> 1,
    // so carries[i] is up AND value[i:0]. The range test of the top bits is
    // made for both values of the carry into bit 23.
    function automatic logic [23:0] round_word(input logic [40:0] value, input logic [13:0] flags, input logic up);
        logic [23:0] carries;
        logic        prefix;
        logic        run;
        logic        in_range;

        prefix = up;
        for (int j = 0; j < 6; j++) begin
            run = prefix;
            for (int r = 0; r < 4; r++) begin
                run = run & value[4 * j + r];
                carries[4 * j + r] = run;
            end
            prefix = prefix & flags[j];
        end

        if (prefix) begin
            in_range = &flags[9:6];
        end else begin
            in_range = (&flags[9:6] & value[24]) | (&flags[13:10] & !value[24]);
        end

        if (!in_range) begin
            return {value[40], {23{!value[40]}}};
        end
        return value[24:1] ^ carries;
    endfunction

    assign word = {round_word(41'(shifted_im), flags_im, round_up), round_word(shifted_re, flags_re, round_up)};

endmodule
