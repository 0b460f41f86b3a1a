module reequalizer #(
    parameter int SKEW = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        begin_pass,

    input  logic        reference_step,
    input  logic        subcarrier_start,
    input  logic [63:0] channel,
    input  logic [63:0] z,
    input  logic [15:0] sigma2,

    output logic        beat_valid,
    output logic [63:0] beat_data,
    output logic        beat_last,
    output logic        done
);

    // channel estimate of the subcarrier that starts, which with a skew of
    // two is the one the estimator took a slot earlier
    logic [63:0] h;

    if (SKEW == 2) begin : skewed
        logic [63:0] h_previous;

        always_ff @(posedge clk) begin
            if (reference_step) begin
                h_previous <= channel;
            end
        end

        assign h = h_previous;
    end else begin : aligned
        // every step is also a subcarrier start, so the step itself is unused
        logic unused_step;

        assign unused_step = reference_step;
        assign h = channel;
    end

    logic [15:0] noise;

    assign noise = sigma2 == 16'd0 ? 16'd1 : sigma2;

    // stream 0 in the cycle of the start, stream 1 in the next
    logic [7:1]  front;
    logic [31:0] h_operand;
    logic [31:0] z_operand;
    logic [31:0] h_stream_1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            front <= '0;
        end else begin
            front <= {front[6:1], subcarrier_start};
        end
    end

    always_ff @(posedge clk) begin
        if (subcarrier_start) begin
            h_operand <= h[31:0];
            z_operand <= z[31:0];
            h_stream_1 <= h[63:32];
        end else if (front[1]) begin
            h_operand <= h_stream_1;
            z_operand <= z[63:32];
        end
    end

    // |H0|^2 + |H1|^2 and conj(H0) Z0 + conj(H1) Z1: the stream 0 product
    // carries the rounding and stream 1 accumulates onto it, so the low
    // bits matter only as carries
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0] power;
    logic [33:0] numerator_re;
    logic [33:0] numerator_im;
    /* verilator lint_on UNUSEDSIGNAL */

    /* verilator lint_off PINCONNECTEMPTY */
    complex_multiplier power_multiplier (
        .clk        (clk),
        .a          (h_operand),
        .b          (h_operand),
        .conjugate  (1'b1),
        .accumulate (front[4]),
        .rounding   (front[3] ? 34'h4000 : 34'd0),
        .sum_re     (),
        .sum_im     (),
        .product_re (power),
        .product_im ()
    );

    complex_multiplier numerator_multiplier (
        .clk        (clk),
        .a          (z_operand),
        .b          (h_operand),
        .conjugate  (1'b1),
        .accumulate (front[4]),
        .rounding   (front[3] ? 34'h200 : 34'd0),
        .sum_re     (),
        .sum_im     (),
        .product_re (numerator_re),
        .product_im (numerator_im)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // denominator and its normalization
    logic [17:0] denominator;
    logic [47:0] numerator;
    logic [4:0]  exponent;
    logic [16:0] normalized;
    logic [47:0] numerator_held;

    always_ff @(posedge clk) begin
        if (front[5]) begin
            denominator <= power[32:15] + {2'd0, noise};
            numerator <= {numerator_im[33:10], numerator_re[33:10]};
        end
        if (front[6]) begin
            exponent <= leading_one(denominator);
            normalized <= 17'(denominator << (5'd17 - leading_one(denominator)));
            numerator_held <= numerator;
        end
    end

    logic        quotient_valid;
    logic [17:0] quotient;
    logic [17:0] divisor;
    logic [52:0] carried;

    reciprocal_pipeline #(
        .PAYLOAD (53)
    ) reciprocal (
        .clk         (clk),
        .rst_n       (rst_n),
        .valid_in    (front[7]),
        .divisor_in  (normalized),
        .payload_in  ({exponent, numerator_held}),
        .valid_out   (quotient_valid),
        .quotient    (quotient),
        .divisor_out (divisor),
        .payload_out (carried)
    );

    // scaling: the equalized symbol first, the gain a cycle later from the
    // denominator recovered out of its normalized form
    logic [17:0] later_denominator;
    logic [4:0]  later_exponent;
    logic [17:0] later_quotient;
    logic        later_valid;
    logic [17:0] gain_in;

    assign gain_in = later_denominator - {2'd0, noise};

    logic [23:0] scale_re;
    logic [23:0] scale_im;
    logic [17:0] scale_by;
    logic [2:0][4:0] shift;
    logic        scaling [4];
    logic        gain [4];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            later_valid <= 1'b0;
            scaling[0] <= 1'b0;
            gain[0] <= 1'b0;
        end else begin
            later_valid <= quotient_valid;
            scaling[0] <= quotient_valid | later_valid;
            gain[0] <= later_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (quotient_valid) begin
            later_denominator <= divisor >> (5'd17 - carried[52:48]);
            later_exponent <= carried[52:48];
            later_quotient <= quotient;
        end

        if (quotient_valid) begin
            scale_re <= carried[23:0];
            scale_im <= carried[47:24];
            scale_by <= quotient;
            shift[0] <= carried[52:48] + 5'd6;
        end else if (later_valid) begin
            scale_re <= {6'd0, gain_in};
            scale_im <= '0;
            scale_by <= later_quotient;
            shift[0] <= later_exponent + 5'd1;
        end
    end

    logic [41:0] scaled_re;
    logic [41:0] scaled_im;

    scale_multiplier scale (
        .clk        (clk),
        .a_re       (scale_re),
        .a_im       (scale_im),
        .b          (scale_by),
        .product_re (scaled_re),
        .product_im (scaled_im)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int k = 1; k < 4; k++) begin
                scaling[k] <= 1'b0;
                gain[k] <= 1'b0;
            end
        end else begin
            for (int k = 1; k < 4; k++) begin
                scaling[k] <= scaling[k-1];
                gain[k] <= gain[k-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        shift[1] <= shift[0];
        shift[2] <= shift[1];
    end

    // rnd(v, s) is taken as ((v >> (s - 1)) + 1) >> 1, which puts the
    // variable shift and the increment in separate stages. The nibble flags
    // of each shifted value are registered with it, so that the increment
    // and the saturation test see no wide AND.
    logic [35:0] next_re;
    logic [35:0] next_im;
    logic [13:0] next_flags_re;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0] next_flags_im;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [35:0] shifted_re;
    logic [35:0] shifted_im;
    logic [13:0] flags_re;
    logic [11:0] flags_im;

    assign next_re = 36'($signed(scaled_re) >>> shift[2]);
    assign next_im = 36'($signed(scaled_im) >>> shift[2]);
    assign next_flags_re = round_flags(next_re);
    assign next_flags_im = round_flags(next_im);

    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] carries_re;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        gain_high;

    assign carries_re = round_carries(shifted_re, flags_re[5:0]);

    // the rounded gain needs more than 16 bits
    always_comb begin
        if (&flags_re[3:0] & shifted_re[16]) begin
            gain_high = !(&flags_re[8:6] & flags_re[12] & &shifted_re[19:17]);
        end else begin
            gain_high = !(&flags_re[11:9] & flags_re[13] & ~|shifted_re[19:17]);
        end
    end

    logic [23:0] symbol_re;
    logic [23:0] symbol_im;
    logic [15:0] gain_out;
    logic [9:0]  beat_count;

    always_ff @(posedge clk) begin
        if (scaling[2]) begin
            shifted_re <= next_re;
            shifted_im <= next_im;
            flags_re <= next_flags_re;
            flags_im <= next_flags_im[11:0];
        end

        if (scaling[3] && !gain[3]) begin
            symbol_re <= round_saturate(shifted_re, flags_re[11:0]);
            symbol_im <= round_saturate(shifted_im, flags_im);
        end
        if (scaling[3] && gain[3]) begin
            gain_out <= gain_high ? 16'hffff : shifted_re[16:1] ^ carries_re[15:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_count <= '0;
            done <= 1'b0;
        end else begin
            beat_valid <= scaling[3] && gain[3];

            if (begin_pass) begin
                beat_count <= '0;
                done <= 1'b0;
            end else if (beat_valid) begin
                beat_count <= beat_count + 10'd1;
                if (beat_last) begin
                    done <= 1'b1;
                end
            end
        end
    end

    assign beat_data = {gain_out, symbol_im, symbol_re};
    assign beat_last = beat_count == 10'd791;

    function automatic logic [4:0] leading_one(input logic [17:0] value);
        leading_one = '0;
        for (int i = 0; i < 18; i++) begin
            if (value[i]) begin
                leading_one = 5'(i);
            end
        end
    endfunction

    // Bit j of 5:0 is the AND of nibble j of bits 23:0. Bits 8:6 and 11:9
    // are the AND and the NOR of each nibble of bits 35:24, and bits 12 and
    // 13 those of bits 23:20, which only the gain reads.
    function automatic logic [13:0] round_flags(input logic [35:0] value);
        logic [13:0] flags;

        for (int j = 0; j < 6; j++) begin
            flags[j] = &value[4 * j +: 4];
        end
        for (int k = 0; k < 3; k++) begin
            flags[6 + k] = &value[24 + 4 * k +: 4];
            flags[9 + k] = ~|value[24 + 4 * k +: 4];
        end
        flags[12] = &value[23:20];
        flags[13] = ~|value[23:20];
        return flags;
    endfunction

    // carries[i] is the carry into bit i + 1 of value + 1, the AND of
    // value[i:0]
    function automatic logic [23:0] round_carries(input logic [35:0] value, input logic [5:0] low_ones);
        logic [23:0] carries;
        logic        prefix;
        logic        run;

        prefix = 1'b1;
        for (int j = 0; j < 6; j++) begin
            run = prefix;
            for (int r = 0; r < 4; r++) begin
                run = run & value[4 * j + r];
                carries[4 * j + r] = run;
            end
            prefix = prefix & low_ones[j];
        end
        return carries;
    endfunction

    // The rounded value (value + 1) >> 1 wraps at 35 bits and saturates to
    // 24. Its bits 34:23 are value[35:24] plus the carry out of value[23:0],
    // so the range test and the sign are taken for each value of that carry.
    function automatic logic [23:0] round_saturate(input logic [35:0] value, input logic [11:0] flags);
        logic [2:0] top_ones;
        logic [2:0] top_zeros;
        logic       in_range;
        logic       negative;

        top_ones = flags[8:6];
        top_zeros = flags[11:9];
        if (&flags[5:0]) begin
            in_range = &top_ones[2:1] & &value[27:25];
            negative = value[35] ^ (&top_ones[1:0] & &value[34:32]);
        end else begin
            in_range = &top_ones | &top_zeros;
            negative = value[35];
        end

        if (!in_range) begin
            return {negative, {23{!negative}}};
        end
        return value[24:1] ^ round_carries(value, flags[5:0]);
    endfunction

endmodule
