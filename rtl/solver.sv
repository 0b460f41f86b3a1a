module solver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [31:0] r0,
    input  logic [63:0] r1,
    input  logic [63:0] r2,
    input  logic [63:0] pm,
    input  logic [63:0] p0,
    input  logic [63:0] pp,
    input  logic [95:0] coef_in,
    input  logic [31:0] thresh,
    output logic        done,
    output logic        busy,
    output logic [95:0] coef_out,
    output logic        held
);

    // done rises at the edge that ends this step, 94 edges after start
    localparam logic [6:0] LAST_STEP = 7'd93;

    // Word storage. The five wide slots take r1, r2, pm, p0 and pp at
    // start and are then reused, as the schedule allows, for later words.
    // A word in a wide slot keeps each part sign-extended to 32 bits.
    //   wide 0: r1, a1, y2, x2
    //   wide 1: r2, a2, l32
    //   wide 2: pm, b1, x3
    //   wide 3: p0, b2, t, z2
    //   wide 4: pp, b3, y3, x1
    //   word 0: l21
    //   word 1: l31, e[0]
    //   word 2: z1, e[+1]
    // The pivot slot takes r0 and then a0.
    localparam logic [3:0] S_WIDE0 = 4'd0;
    localparam logic [3:0] S_WIDE1 = 4'd1;
    localparam logic [3:0] S_WIDE2 = 4'd2;
    localparam logic [3:0] S_WIDE3 = 4'd3;
    localparam logic [3:0] S_WIDE4 = 4'd4;
    localparam logic [3:0] S_WORD0 = 4'd5;
    localparam logic [3:0] S_WORD1 = 4'd6;
    localparam logic [3:0] S_WORD2 = 4'd7;

    // x operands
    localparam logic [3:0] X_A0 = 4'd8;
    localparam logic [3:0] X_A1 = S_WIDE0;
    localparam logic [3:0] X_A2 = S_WIDE1;
    localparam logic [3:0] X_B1 = S_WIDE2;
    localparam logic [3:0] X_B2 = S_WIDE3;
    localparam logic [3:0] X_B3 = S_WIDE4;
    localparam logic [3:0] X_L21 = S_WORD0;
    localparam logic [3:0] X_L31 = S_WORD1;
    localparam logic [3:0] X_Z1 = S_WORD2;
    localparam logic [3:0] X_T = S_WIDE3;
    localparam logic [3:0] X_Y2 = S_WIDE0;
    localparam logic [3:0] X_L32 = S_WIDE1;
    localparam logic [3:0] X_Z2 = S_WIDE3;
    localparam logic [3:0] X_Y3 = S_WIDE4;
    localparam logic [3:0] X_X3 = S_WIDE2;
    localparam logic [3:0] X_X2 = S_WIDE0;
    localparam logic [3:0] X_X1 = S_WIDE4;

    // y operands, RECIP is the live reciprocal output
    localparam logic [3:0] Y_A1 = S_WIDE0;
    localparam logic [3:0] Y_A2 = S_WIDE1;
    localparam logic [3:0] Y_B1 = S_WIDE2;
    localparam logic [3:0] Y_T = S_WIDE3;
    localparam logic [3:0] Y_Y2 = S_WIDE0;
    localparam logic [3:0] Y_X3 = S_WIDE2;
    localparam logic [3:0] Y_X2 = S_WIDE0;
    localparam logic [3:0] Y_RECIP = 4'd8;
    localparam logic [3:0] Y_ONE = 4'd9;
    localparam logic [3:0] Y_W_MINUS = 4'd10;
    localparam logic [3:0] Y_W_CENTRE = 4'd11;
    localparam logic [3:0] Y_W_PLUS = 4'd12;

    // destinations
    localparam logic [3:0] D_NONE = 4'd15;
    localparam logic [3:0] D_L21 = S_WORD0;
    localparam logic [3:0] D_L31 = S_WORD1;
    localparam logic [3:0] D_Z1 = S_WORD2;
    localparam logic [3:0] D_T = S_WIDE3;
    localparam logic [3:0] D_Y2 = S_WIDE0;
    localparam logic [3:0] D_L32 = S_WIDE1;
    localparam logic [3:0] D_Z2 = S_WIDE3;
    localparam logic [3:0] D_Y3 = S_WIDE4;
    localparam logic [3:0] D_X3 = S_WIDE2;
    localparam logic [3:0] D_X2 = S_WIDE0;
    localparam logic [3:0] D_X1 = S_WIDE4;
    localparam logic [3:0] D_E_PLUS = S_WORD2;
    localparam logic [3:0] D_E_CENTRE = S_WORD1;
    localparam logic [3:0] D_RECIP = 4'd8;
    localparam logic [3:0] D_COEF = 4'd9;

    // multiply-accumulate modes and flags
    localparam logic [1:0] REAL_Y = 2'd0;
    localparam logic [1:0] RE = 2'd1;
    localparam logic [1:0] IM = 2'd2;
    localparam logic [4:0] CONJ_X = 5'b10000;
    localparam logic [4:0] CONJ_Y = 5'b01000;
    localparam logic [4:0] NEGATE = 5'b00100;
    localparam logic [4:0] FIRST = 5'b00010;
    localparam logic [4:0] LAST = 5'b00001;
    localparam logic [4:0] SINGLE = FIRST | LAST;

    typedef struct packed {
        logic       issue;
        logic [1:0] mode;
        logic [3:0] x_source;
        logic [3:0] y_source;
        logic [4:0] flags;
        logic [3:0] dest;
    } instruction_t;

    localparam instruction_t NOP = {1'b0, REAL_Y, 4'd0, 4'd0, 5'd0, D_NONE};

    // sequencing
    logic       take;
    logic [6:0] step;

    assign take = start && (!busy || done);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            step <= '0;
        end else if (take) begin
            busy <= 1'b1;
            done <= 1'b0;
            step <= '0;
        end else if (busy) begin
            step <= step + 7'd1;
            done <= step == LAST_STEP;
            if (done) begin
                busy <= 1'b0;
            end
        end
    end

    // microcode
    // An entry is indexed by the step in which its operands are selected.
    // A result is written at the end of the fourth step after its last
    // issue. A reciprocal loaded at the end of step k is valid from step
    // k + 14 until the next load.
    function automatic instruction_t op(
        input logic [1:0] mode,
        input logic [3:0] x_source,
        input logic [3:0] y_source,
        input logic [4:0] flags,
        input logic [3:0] dest
    );
        return {1'b1, mode, x_source, y_source, flags, dest};
    endfunction

    function automatic instruction_t program_entry(input logic [6:0] index);
        case (index)
            // i1 from step 17
            7'd17: return op(REAL_Y, X_A1, Y_RECIP, SINGLE, D_L21);
            7'd18: return op(REAL_Y, X_A2, Y_RECIP, SINGLE, D_L31);
            7'd19: return op(REAL_Y, X_B1, Y_RECIP, SINGLE, D_Z1);
            7'd21: return op(REAL_Y, X_A0, Y_ONE, FIRST, D_NONE);
            7'd22: return op(RE, X_L21, Y_A1, CONJ_Y | NEGATE | LAST, D_RECIP);
            7'd23: return op(REAL_Y, X_A1, Y_ONE, FIRST, D_NONE);
            7'd24: return op(RE, X_L31, Y_A1, CONJ_Y | NEGATE, D_NONE);
            7'd25: return op(IM, X_L31, Y_A1, CONJ_Y | NEGATE | LAST, D_T);
            7'd26: return op(REAL_Y, X_B2, Y_ONE, FIRST, D_NONE);
            7'd27: return op(RE, X_L21, Y_B1, NEGATE, D_NONE);
            7'd28: return op(IM, X_L21, Y_B1, NEGATE | LAST, D_Y2);

            // i2 from step 40
            7'd40: return op(REAL_Y, X_T, Y_RECIP, SINGLE, D_L32);
            7'd41: return op(REAL_Y, X_Y2, Y_RECIP, SINGLE, D_Z2);
            7'd43: return op(REAL_Y, X_A0, Y_ONE, FIRST, D_NONE);
            7'd44: return op(RE, X_L31, Y_A2, CONJ_Y | NEGATE, D_NONE);
            7'd45: return op(RE, X_L32, Y_T, CONJ_Y | NEGATE | LAST, D_RECIP);
            7'd46: return op(REAL_Y, X_B3, Y_ONE, FIRST, D_NONE);
            7'd47: return op(RE, X_L31, Y_B1, NEGATE, D_NONE);
            7'd48: return op(IM, X_L31, Y_B1, NEGATE, D_NONE);
            7'd49: return op(RE, X_L32, Y_Y2, NEGATE, D_NONE);
            7'd50: return op(IM, X_L32, Y_Y2, NEGATE | LAST, D_Y3);

            // i3 from step 63, back substitution
            7'd63: return op(REAL_Y, X_Y3, Y_RECIP, SINGLE, D_X3);
            7'd67: return op(REAL_Y, X_Z2, Y_ONE, FIRST, D_NONE);
            7'd68: return op(RE, X_L32, Y_X3, CONJ_X | NEGATE, D_NONE);
            7'd69: return op(IM, X_L32, Y_X3, CONJ_X | NEGATE | LAST, D_X2);
            7'd70: return op(REAL_Y, X_Z1, Y_ONE, FIRST, D_NONE);
            7'd71: return op(RE, X_L31, Y_X3, CONJ_X | NEGATE, D_NONE);
            7'd72: return op(IM, X_L31, Y_X3, CONJ_X | NEGATE, D_NONE);
            7'd74: return op(RE, X_L21, Y_X2, CONJ_X | NEGATE, D_NONE);
            7'd75: return op(IM, X_L21, Y_X2, CONJ_X | NEGATE | LAST, D_X1);

            // coefficient update, e[+1], e[0], then e[-1]
            7'd76: return op(RE, X_X3, Y_W_CENTRE, FIRST, D_NONE);
            7'd77: return op(IM, X_X3, Y_W_CENTRE, 5'd0, D_NONE);
            7'd78: return op(RE, X_X2, Y_W_PLUS, 5'd0, D_NONE);
            7'd79: return op(IM, X_X2, Y_W_PLUS, LAST, D_E_PLUS);
            7'd80: return op(RE, X_X3, Y_W_MINUS, FIRST, D_NONE);
            7'd81: return op(IM, X_X3, Y_W_MINUS, 5'd0, D_NONE);
            7'd82: return op(RE, X_X2, Y_W_CENTRE, 5'd0, D_NONE);
            7'd83: return op(IM, X_X2, Y_W_CENTRE, 5'd0, D_NONE);
            7'd84: return op(RE, X_X1, Y_W_PLUS, 5'd0, D_NONE);
            7'd85: return op(IM, X_X1, Y_W_PLUS, LAST, D_E_CENTRE);
            7'd86: return op(RE, X_X2, Y_W_MINUS, FIRST, D_NONE);
            7'd87: return op(IM, X_X2, Y_W_MINUS, 5'd0, D_NONE);
            7'd88: return op(RE, X_X1, Y_W_CENTRE, 5'd0, D_NONE);
            7'd89: return op(IM, X_X1, Y_W_CENTRE, LAST, D_COEF);
            default: return NOP;
        endcase
    endfunction

    instruction_t instruction;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            instruction <= NOP;
        end else if (take) begin
            instruction <= program_entry(7'd0);
        end else if (busy) begin
            instruction <= program_entry(step + 7'd1);
        end else begin
            instruction <= NOP;
        end
    end

    // threshold, loading and normalization
    logic [31:0] pivot_slot;
    logic [4:0][63:0] wide_slot;
    logic [2:0][47:0] word_slot;
    logic [63:0] lane;
    logic [47:0] normalized;

    always_comb begin
        case (step)
            7'd3: lane = wide_slot[0];
            7'd4: lane = wide_slot[1];
            7'd5: lane = wide_slot[2];
            7'd6: lane = wide_slot[3];
            7'd7: lane = wide_slot[4];
            default: lane = '0;
        endcase
    end

    solver_normalize normalize (
        .clk    (clk),
        .rst_n  (rst_n),
        .take   (take),
        .busy   (busy),
        .step   (step),
        .r0     (pivot_slot),
        .p0     (wide_slot[3]),
        .thresh (thresh),
        .lane   (lane),
        .held   (held),
        .word   (normalized)
    );

    // operand selection
    function automatic logic [63:0] wide_word(input logic [47:0] word);
        return {{8{word[47]}}, word[47:24], {8{word[23]}}, word[23:0]};
    endfunction

    function automatic logic [47:0] widen_tap(input logic [31:0] tap);
        return {{6{tap[31]}}, tap[31:16], 2'b00, {6{tap[15]}}, tap[15:0], 2'b00};
    endfunction

    logic [47:0] wide_view [5];

    for (genvar i = 0; i < 5; i++) begin : view
        assign wide_view[i] = {wide_slot[i][55:32], wide_slot[i][23:0]};
    end

    logic [23:0] reciprocal;
    logic [47:0] x_operand;
    logic [47:0] y_operand;

    always_comb begin
        case (instruction.x_source)
            S_WIDE0: x_operand = wide_view[0];
            S_WIDE1: x_operand = wide_view[1];
            S_WIDE2: x_operand = wide_view[2];
            S_WIDE3: x_operand = wide_view[3];
            S_WIDE4: x_operand = wide_view[4];
            S_WORD0: x_operand = word_slot[0];
            S_WORD1: x_operand = word_slot[1];
            S_WORD2: x_operand = word_slot[2];
            X_A0: x_operand = {24'd0, pivot_slot[23:0]};
            default: x_operand = '0;
        endcase
    end

    always_comb begin
        case (instruction.y_source)
            S_WIDE0: y_operand = wide_view[0];
            S_WIDE1: y_operand = wide_view[1];
            S_WIDE2: y_operand = wide_view[2];
            S_WIDE3: y_operand = wide_view[3];
            Y_RECIP: y_operand = {24'd0, reciprocal};
            Y_ONE: y_operand = {24'd0, 24'd65536};
            Y_W_MINUS: y_operand = widen_tap(coef_out[31:0]);
            Y_W_CENTRE: y_operand = widen_tap(coef_out[63:32]);
            Y_W_PLUS: y_operand = widen_tap(coef_out[95:64]);
            default: y_operand = '0;
        endcase
    end

    // complex multiply-accumulate
    logic        result_valid;
    logic [3:0]  result_tag;
    logic [47:0] result;

    solver_cmac #(
        .TAG_WIDTH (4)
    ) cmac (
        .clk          (clk),
        .rst_n        (rst_n),
        .issue        (instruction.issue),
        .mode         (instruction.mode),
        .conj_x       (instruction.flags[4]),
        .conj_y       (instruction.flags[3]),
        .negate       (instruction.flags[2]),
        .first        (instruction.flags[1]),
        .last         (instruction.flags[0]),
        .tag          (instruction.dest),
        .x            (x_operand),
        .y            (y_operand),
        .result_valid (result_valid),
        .result_tag   (result_tag),
        .result       (result)
    );

    // reciprocal, loaded with a0 in step 3 or with a pivot result
    logic        divider_load;
    logic [23:0] divisor;

    assign divider_load = (busy && step == 7'd3) || (result_valid && result_tag == D_RECIP);
    assign divisor = result_valid ? result[23:0] : normalized[23:0];

    solver_recip recip (
        .clk      (clk),
        .rst_n    (rst_n),
        .load     (divider_load),
        .divisor  (divisor),
        .quotient (reciprocal)
    );

    // slot writes: statistics at start, normalized words in steps 3 to 8,
    // multiply-accumulate results afterwards
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pivot_slot <= '0;
            for (int i = 0; i < 5; i++) begin
                wide_slot[i] <= '0;
            end
            for (int i = 0; i < 3; i++) begin
                word_slot[i] <= '0;
            end
        end else if (take) begin
            pivot_slot <= r0;
            wide_slot[0] <= r1;
            wide_slot[1] <= r2;
            wide_slot[2] <= pm;
            wide_slot[3] <= p0;
            wide_slot[4] <= pp;
        end else if (busy) begin
            case (step)
                7'd3: pivot_slot <= {8'd0, normalized[23:0]};
                7'd4: wide_slot[0] <= wide_word(normalized);
                7'd5: wide_slot[1] <= wide_word(normalized);
                7'd6: wide_slot[2] <= wide_word(normalized);
                7'd7: wide_slot[3] <= wide_word(normalized);
                7'd8: wide_slot[4] <= wide_word(normalized);
                default: ;
            endcase
            if (result_valid) begin
                case (result_tag)
                    S_WIDE0: wide_slot[0] <= wide_word(result);
                    S_WIDE1: wide_slot[1] <= wide_word(result);
                    S_WIDE2: wide_slot[2] <= wide_word(result);
                    S_WIDE3: wide_slot[3] <= wide_word(result);
                    S_WIDE4: wide_slot[4] <= wide_word(result);
                    S_WORD0: word_slot[0] <= result;
                    S_WORD1: word_slot[1] <= result;
                    S_WORD2: word_slot[2] <= result;
                    default: ;
                endcase
            end
        end
    end

    // coefficients
    // coef_out holds C(i-1) from start, which the update reads as w, and
    // takes all three new taps at once when e[-1] is written, after the
    // last read of w.
    function automatic logic [15:0] coefficient_part(input logic [23:0] word);
        logic signed [22:0] rounded;
        rounded = 23'(($signed({word[23], word}) + 25'sd2) >>> 2);
        if (rounded > 23'sd32767) begin
            return 16'h7fff;
        end
        if (rounded < -23'sd32768) begin
            return 16'h8000;
        end
        return rounded[15:0];
    endfunction

    function automatic logic [31:0] coefficient(input logic [47:0] word);
        return {coefficient_part(word[47:24]), coefficient_part(word[23:0])};
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            coef_out <= '0;
        end else if (take) begin
            coef_out <= coef_in;
        end else if (result_valid && result_tag == D_COEF && !held) begin
            coef_out <= {coefficient(word_slot[2]), coefficient(word_slot[1]), coefficient(result)};
        end
    end

endmodule
