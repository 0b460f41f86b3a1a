    typedef struct {
        longint re;
        longint im;
    } complex_t;

    function automatic longint round_shift(longint value, int shift);
        if (shift == 0) begin
            return value;
        end
        return (value + (longint'(1) << (shift - 1))) >>> shift;
    endfunction

    function automatic longint saturate_to(longint value, int bits);
        longint high = (longint'(1) << (bits - 1)) - 1;
        if (value > high) begin
            return high;
        end
        if (value < -high - 1) begin
            return -high - 1;
        end
        return value;
    endfunction

    function automatic int top_bit(longint value);
        for (int i = 62; i >= 0; i--) begin
            if (value[i]) begin
                return i;
            end
        end
        return -1;
    endfunction

    function automatic complex_t make_complex(longint re, longint im);
        complex_t value;
        value.re = re;
        value.im = im;
        return value;
    endfunction

    function automatic complex_t product(complex_t a, complex_t b);
        return make_complex(a.re * b.re - a.im * b.im, a.re * b.im + a.im * b.re);
    endfunction

    function automatic complex_t product_conj(complex_t a, complex_t b);
        return make_complex(a.re * b.re + a.im * b.im, a.im * b.re - a.re * b.im);
    endfunction

    function automatic complex_t conjugate(complex_t a);
        return make_complex(a.re, -a.im);
    endfunction

    function automatic complex_t add(complex_t a, complex_t b);
        return make_complex(a.re + b.re, a.im + b.im);
    endfunction

    function automatic complex_t scale(complex_t a, longint real_value);
        return make_complex(a.re * real_value, a.im * real_value);
    endfunction

    // solver primitives
    localparam longint WORD_MAX = (longint'(1) << 23) - 1;

    function automatic longint reciprocal(longint divisor);
        if (divisor <= 0) begin
            return WORD_MAX;
        end
        return ((longint'(1) << 32) / divisor) > WORD_MAX ? WORD_MAX : (longint'(1) << 32) / divisor;
    endfunction

    function automatic longint mac(longint c, longint sum);
        return saturate_to(round_shift(c * 65536 + sum, 16), 24);
    endfunction

    function automatic complex_t cmac(complex_t c, complex_t sum);
        return make_complex(mac(c.re, sum.re), mac(c.im, sum.im));
    endfunction

    function automatic complex_t negate(complex_t a);
        return make_complex(-a.re, -a.im);
    endfunction

    function automatic longint normalize(longint value, int shift);
        if (shift > 0) begin
            return saturate_to(round_shift(value, shift), 24);
        end
        return saturate_to(value <<< -shift, 24);
    endfunction

    function automatic complex_t normalize_complex(complex_t value, int shift);
        return make_complex(normalize(value.re, shift), normalize(value.im, shift));
    endfunction

    // statistics as the estimator lanes hold them
    typedef struct {
        longint   r0;
        complex_t r1;
        complex_t r2;
        complex_t pm;
        complex_t p0;
        complex_t pp;
    } statistics_t;

    function automatic bit same_complex(complex_t a, complex_t b);
        return a.re == b.re && a.im == b.im;
    endfunction

    function automatic bit same_statistics(statistics_t a, statistics_t b);
        return a.r0 == b.r0 && same_complex(a.r1, b.r1) && same_complex(a.r2, b.r2) && same_complex(a.pm, b.pm)
            && same_complex(a.p0, b.p0) && same_complex(a.pp, b.pp);
    endfunction

    // one solve, C(i) from C(i-1) at taps -1, 0, +1
    task automatic solve_statistics(input statistics_t stats, input complex_t coef_in [3], input longint thresh,
                         output complex_t coef_out [3], output bit held);
        longint   r0_loaded;
        int       shift;
        longint   a0;
        complex_t a1;
        complex_t a2;
        complex_t b1;
        complex_t b2;
        complex_t b3;
        longint   i1;
        longint   i2;
        longint   i3;
        longint   d2;
        longint   d3;
        complex_t l21;
        complex_t l31;
        complex_t l32;
        complex_t t;
        complex_t y2;
        complex_t y3;
        complex_t z1;
        complex_t z2;
        complex_t z3;
        complex_t x1;
        complex_t x2;
        complex_t x3;
        complex_t w [3];
        complex_t e [3];
        longint   cross_sum;

        cross_sum = (stats.p0.re < 0 ? -stats.p0.re : stats.p0.re) + (stats.p0.im < 0 ? -stats.p0.im : stats.p0.im);
        held = stats.r0 < thresh || cross_sum < thresh;
        if (held) begin
            coef_out = coef_in;
            return;
        end

        // loading and normalization
        r0_loaded = stats.r0 + ((stats.r0 >>> 6) > 1024 ? (stats.r0 >>> 6) : 1024);
        shift = top_bit(r0_loaded) - 16;
        a0 = normalize(r0_loaded, shift);
        a1 = normalize_complex(stats.r1, shift);
        a2 = normalize_complex(stats.r2, shift);
        b1 = normalize_complex(stats.pm, shift);
        b2 = normalize_complex(stats.p0, shift);
        b3 = normalize_complex(stats.pp, shift);

        // decomposition
        i1 = reciprocal(a0);
        l21 = cmac(make_complex(0, 0), scale(a1, i1));
        l31 = cmac(make_complex(0, 0), scale(a2, i1));
        d2 = mac(a0, -product_conj(l21, a1).re);
        t = cmac(a1, negate(product_conj(l31, a1)));
        i2 = reciprocal(d2);
        l32 = cmac(make_complex(0, 0), scale(t, i2));
        d3 = mac(a0, -product_conj(l31, a2).re - product_conj(l32, t).re);
        i3 = reciprocal(d3);

        // forward substitution
        y2 = cmac(b2, negate(product(l21, b1)));
        y3 = cmac(b3, negate(add(product(l31, b1), product(l32, y2))));
        z1 = cmac(make_complex(0, 0), scale(b1, i1));
        z2 = cmac(make_complex(0, 0), scale(y2, i2));
        z3 = cmac(make_complex(0, 0), scale(y3, i3));

        // back substitution
        x3 = z3;
        x2 = cmac(z2, negate(product(conjugate(l32), x3)));
        x1 = cmac(z1, negate(add(product(conjugate(l21), x2), product(conjugate(l31), x3))));

        // centre taps of D convolved with C(i-1)
        for (int m = 0; m < 3; m++) begin
            w[m] = scale(coef_in[m], 4);
        end
        e[0] = cmac(make_complex(0, 0), add(product(x1, w[1]), product(x2, w[0])));
        e[1] = cmac(make_complex(0, 0), add(add(product(x1, w[2]), product(x2, w[1])), product(x3, w[0])));
        e[2] = cmac(make_complex(0, 0), add(product(x2, w[2]), product(x3, w[1])));
        for (int m = 0; m < 3; m++) begin
            coef_out[m] = make_complex(saturate_to(round_shift(e[m].re, 2), 16), saturate_to(round_shift(e[m].im, 2), 16));
        end
    endtask

    // tone stimulus, one symbol a slot
    complex_t tone_grid [2][792];
    complex_t tone_channel [2][792];
    complex_t tone_reference [2][792];

    localparam longint SOFT_I = 127;
    localparam real    PI = 3.141592653589793;

    function automatic longint nearest(real value);
        return longint'($floor(value + 0.5));
    endfunction

    // subcarrier k turns by 15 degrees times turn on both streams, and the
    // channel estimate leads the grid by 15 degrees times lead
    function automatic void make_tone(int turn, int amplitude, int lead);
        real angle;
        real channel_angle;
        for (int k = 0; k < 792; k++) begin
            angle = 2.0 * PI * real'((k * turn) % 24) / 24.0;
            channel_angle = 2.0 * PI * real'((k * turn + lead) % 24) / 24.0;
            for (int p = 0; p < 2; p++) begin
                tone_grid[p][k] = make_complex(nearest(amplitude * $cos(angle)), nearest(amplitude * $sin(angle)));
                tone_channel[p][k] = make_complex(nearest(32000.0 * $cos(channel_angle)),
                                                  nearest(32000.0 * $sin(channel_angle)));
                tone_reference[p][k] = make_complex(saturate_to(round_shift(tone_channel[p][k].re * SOFT_I * 256, 15), 16),
                                                    saturate_to(round_shift(tone_channel[p][k].im * SOFT_I * 256, 15), 16));
            end
        end
    endfunction

    // with the identity for C(0), Z is the grid itself
    function automatic longint product_term(longint value);
        return (value + 1024) >>> 11;
    endfunction

    function automatic statistics_t tone_statistics();
        statistics_t stats;
        complex_t zero = make_complex(0, 0);
        complex_t centre;
        complex_t next;
        complex_t lag_two;
        complex_t previous;
        complex_t s;
        stats.r0 = 0;
        stats.r1 = zero;
        stats.r2 = zero;
        stats.pm = zero;
        stats.p0 = zero;
        stats.pp = zero;
        for (int p = 0; p < 2; p++) begin
            for (int k = 0; k < 792; k++) begin
                centre = tone_grid[p][k];
                next = tone_grid[p][(k + 1) % 792];
                lag_two = tone_grid[p][(k + 2) % 792];
                previous = tone_grid[p][(k + 791) % 792];
                s = tone_reference[p][k];
                stats.r0 += product_term(centre.re * centre.re + centre.im * centre.im);
                stats.r1 = add(stats.r1, make_complex(product_term(product_conj(next, centre).re),
                                                      product_term(product_conj(next, centre).im)));
                stats.r2 = add(stats.r2, make_complex(product_term(product_conj(lag_two, centre).re),
                                                      product_term(product_conj(lag_two, centre).im)));
                stats.pm = add(stats.pm, make_complex(product_term(product_conj(s, next).re),
                                                      product_term(product_conj(s, next).im)));
                stats.p0 = add(stats.p0, make_complex(product_term(product_conj(s, centre).re),
                                                      product_term(product_conj(s, centre).im)));
                stats.pp = add(stats.pp, make_complex(product_term(product_conj(s, previous).re),
                                                      product_term(product_conj(s, previous).im)));
            end
        end
        return stats;
    endfunction

    // re-equalized output beat of subcarrier k, with Z equal to the grid
    function automatic logic [63:0] tone_output(int k, longint sigma2);
        longint   gain_sum;
        longint   gain;
        longint   divisor;
        int       exponent;
        longint   inverse;
        complex_t combined;
        longint   symbol_re;
        longint   symbol_im;
        longint   gain_out;
        gain_sum = 0;
        combined = make_complex(0, 0);
        for (int p = 0; p < 2; p++) begin
            gain_sum += tone_channel[p][k].re * tone_channel[p][k].re + tone_channel[p][k].im * tone_channel[p][k].im;
            combined = add(combined, product_conj(tone_grid[p][k], tone_channel[p][k]));
        end
        gain = round_shift(gain_sum, 15);
        divisor = gain + (sigma2 > 1 ? sigma2 : 1);
        exponent = top_bit(divisor);
        inverse = (longint'(1) << 35) / (divisor <<< (17 - exponent));
        if (inverse > (longint'(1) << 18) - 1) begin
            inverse = (longint'(1) << 18) - 1;
        end
        symbol_re = saturate_to(round_shift(round_shift(combined.re, 10) * inverse, 7 + exponent), 24);
        symbol_im = saturate_to(round_shift(round_shift(combined.im, 10) * inverse, 7 + exponent), 24);
        gain_out = round_shift(gain * inverse, 2 + exponent);
        if (gain_out > 65535) begin
            gain_out = 65535;
        end
        return {16'(gain_out), 24'(symbol_im), 24'(symbol_re)};
    endfunction

    function automatic logic [15:0] low_half(longint value);
        return 16'(value);
    endfunction

    // a statistics lane read back as a signed 32-bit value
    function automatic longint lane_value(logic [31:0] data);
        return longint'($signed(data));
    endfunction

    task automatic read_lane(input int word, input int lane, output logic [31:0] data);
        read_register(STATS + 12'(32 * word + 4 * lane), data);
    endtask

    // one slot of channel estimate, grid and soft symbol 0, one iteration from the identity
    task automatic tone_slot(input int turn, input int amplitude, input int lead, input logic [1:0] slot,
                             input int symbols_before, input longint sigma2, input longint thresh);
        logic [127:0] data;
        logic [63:0]  soft_data;
        int           rx_first;
        int           soft_first;
        statistics_t  expected;
        statistics_t  read_back;
        complex_t     identity [3];
        complex_t     coef [3];
        bit           held;
        logic [31:0]  lanes [2][8];
        logic [31:0]  info;
        string        what;

        what = $sformatf("tone slot %0d (turn %0d, amplitude %0d)", slot, turn, amplitude);
        make_tone(turn, amplitude, lead);

        // packets
        rx_first = rx_source.loaded;
        for (int packet = 0; packet < 2; packet++) begin
            for (int b = 0; b < RX_BEATS; b++) begin
                for (int half = 0; half < 2; half++) begin
                    for (int p = 0; p < 2; p++) begin
                        complex_t sample = packet == 0 ? tone_channel[p][2 * b + half] : tone_grid[p][2 * b + half];
                        data[64 * half + 32 * p +: 32] = {16'(sample.im), 16'(sample.re)};
                    end
                end
                rx_source.append({b == RX_BEATS - 1, slot, 4'd0, packet == 0, packet == 0, data});
            end
        end
        soft_first = soft_source.loaded;
        soft_data = {4{8'd0, 8'(SOFT_I)}};
        for (int b = 0; b < SOFT_BEATS; b++) begin
            soft_source.append({b == SOFT_BEATS - 1, slot, 4'd0, 1'b1, soft_data});
        end
        for (int k = 0; k < EQ_BEATS; k++) begin
            eq_sink.expect_beat({k == EQ_BEATS - 1, slot, 4'd0, 1'b1, tone_output(k, sigma2)});
        end

        write_register(CTRL, case_ctrl | 32'h100);
        fork
            rx_source.send(rx_first, 2 * RX_BEATS);
            soft_source.send(soft_first, SOFT_BEATS);
        join_none
        wait_output(20000, what);
        wait_symbols(symbols_before + 1, what);

        // statistics of the only solve, in both pairs of words
        expected = tone_statistics();
        for (int pair = 0; pair < 2; pair++) begin
            for (int lane = 0; lane < 8; lane++) begin
                read_lane(2 * pair, lane, lanes[0][lane]);
                read_lane(2 * pair + 1, lane, lanes[1][lane]);
            end
            read_back.r0 = longint'(lanes[0][0]);
            read_back.r1 = make_complex(lane_value(lanes[0][1]), lane_value(lanes[0][2]));
            read_back.r2 = make_complex(lane_value(lanes[0][3]), lane_value(lanes[0][4]));
            read_back.p0 = make_complex(lane_value(lanes[0][5]), lane_value(lanes[0][6]));
            read_back.pm = make_complex(lane_value(lanes[1][0]), lane_value(lanes[1][1]));
            read_back.pp = make_complex(lane_value(lanes[1][2]), lane_value(lanes[1][3]));
            if (!same_statistics(read_back, expected)) begin
                fail($sformatf("%s: word %0d statistics R0 %0d R1 (%0d, %0d) P0 (%0d, %0d), expected R0 %0d R1 (%0d, %0d) P0 (%0d, %0d)",
                               what, 2 * pair, read_back.r0, read_back.r1.re, read_back.r1.im, read_back.p0.re,
                               read_back.p0.im, expected.r0, expected.r1.re, expected.r1.im, expected.p0.re,
                               expected.p0.im));
            end

            // the solve is checked from the statistics that the design read back
            identity[0] = make_complex(0, 0);
            identity[1] = make_complex(16384, 0);
            identity[2] = make_complex(0, 0);
            solve_statistics(read_back, identity, thresh, coef, held);
            for (int m = 0; m < 3; m++) begin
                if (lanes[1][4 + m] !== {low_half(coef[m].im), low_half(coef[m].re)}) begin
                    fail($sformatf("%s: word %0d tap %0d reads %h, expected %h", what, 2 * pair + 1, m - 1,
                                   lanes[1][4 + m], {low_half(coef[m].im), low_half(coef[m].re)}));
                end
            end
            info = {23'd0, slot, 4'd0, 2'd1, held};
            if (lanes[0][7] !== info || lanes[1][7] !== info) begin
                fail($sformatf("%s: info lanes %h and %h, expected %h", what, lanes[0][7], lanes[1][7], info));
            end
        end
    endtask

    // every sample of a tone has the same magnitude, and the rounded
    // correlation products leave the loaded matrix nearly singular, so a
    // small pivot's reciprocal multiplies a saturated word in the solver
    // (products above 2^41, which no case of tests/cases reaches)
    task automatic test_tones(int symbols_before);
        tone_slot(3, 240, 0, 2'd0, symbols_before, longint'(case_sigma2), longint'(case_thresh));
        tone_slot(4, 190, 6, 2'd1, symbols_before + 1, longint'(case_sigma2), longint'(case_thresh));
        tone_slot(1, 200, 0, 2'd2, symbols_before + 2, longint'(case_sigma2), longint'(case_thresh));
        tone_slot(10, 180, 0, 2'd3, symbols_before + 3, longint'(case_sigma2), longint'(case_thresh));
        check_counters(0, 0, 0, 0, symbols_before + 4, "tone slots");
    endtask
