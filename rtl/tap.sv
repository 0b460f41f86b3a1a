module tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,

    // mbist request, held in the tck domain
    output logic        mbist_start_toggle,
    output logic [1:0]  mbist_start_groups,

    // mbist result from the core domain
    input  logic        mbist_done,
    input  logic        mbist_busy,
    input  logic [15:0] mbist_cycles,
    input  logic [10:0] mbist_fail,
    input  logic [87:0] mbist_fail_addr
);

    localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
    localparam logic [3:0] SELECT_DR        = 4'd2;
    localparam logic [3:0] CAPTURE_DR       = 4'd3;
    localparam logic [3:0] SHIFT_DR         = 4'd4;
    localparam logic [3:0] EXIT1_DR         = 4'd5;
    localparam logic [3:0] PAUSE_DR         = 4'd6;
    localparam logic [3:0] EXIT2_DR         = 4'd7;
    localparam logic [3:0] UPDATE_DR        = 4'd8;
    localparam logic [3:0] SELECT_IR        = 4'd9;
    localparam logic [3:0] CAPTURE_IR       = 4'd10;
    localparam logic [3:0] SHIFT_IR         = 4'd11;
    localparam logic [3:0] EXIT1_IR         = 4'd12;
    localparam logic [3:0] PAUSE_IR         = 4'd13;
    localparam logic [3:0] EXIT2_IR         = 4'd14;
    localparam logic [3:0] UPDATE_IR        = 4'd15;

    localparam logic [3:0]  IDCODE = 4'b0001;
    localparam logic [3:0]  MBIST_CTRL = 4'b1000;
    localparam logic [3:0]  MBIST_RESULT = 4'b1010;
    localparam logic [31:0] IDCODE_VALUE = 32'h1A570001;

    logic [3:0] state;
    logic [3:0] next_state;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    // trst_n acts at once, so tms is honoured on the first edge after release
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // instruction register
    logic [3:0] instruction;
    logic [3:0] ir_shift;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= ir_shift;
        end
    end

    // The shift registers are loaded in every capture state before they are
    // shifted, so they carry no reset.
    always_ff @(posedge tck) begin
        if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    // result crossing
    logic done_synced;
    logic busy_synced;

    sync_2ff done_sync (
        .clk (tck),
        .d   (mbist_done),
        .q   (done_synced)
    );

    sync_2ff busy_sync (
        .clk (tck),
        .d   (mbist_busy),
        .q   (busy_synced)
    );

    // mbist_cycles, mbist_fail and mbist_fail_addr are held while done is
    // high, so they are sampled without a synchronizer
    logic [116:0] result;

    always_comb begin
        result = '0;
        result[1] = busy_synced;
        if (done_synced) begin
            result[0] = 1'b1;
            result[17:2] = mbist_cycles;
            for (int m = 0; m < 11; m++) begin
                result[18 + 9 * m] = mbist_fail[m];
                result[19 + 9 * m +: 8] = mbist_fail_addr[8 * m +: 8];
            end
        end
    end

    // data registers, one shift register for all of them
    logic         select_idcode;
    logic         select_control;
    logic         select_result;
    logic         select_bypass;
    logic [116:0] dr_shift;
    logic [116:0] dr_capture;
    logic [116:0] dr_shifted;

    assign select_idcode = instruction == IDCODE;
    assign select_control = instruction == MBIST_CTRL;
    assign select_result = instruction == MBIST_RESULT;
    assign select_bypass = ~select_idcode & ~select_control & ~select_result;

    always_comb begin
        dr_capture = '0;
        if (select_idcode) begin
            dr_capture[31:0] = IDCODE_VALUE;
        end else if (select_control) begin
            dr_capture[2:0] = {mbist_start_groups, 1'b0};
        end else if (select_result) begin
            dr_capture = result;
        end
    end

    always_comb begin
        dr_shifted = {tdi, dr_shift[116:1]};
        if (select_idcode) begin
            dr_shifted[31] = tdi;
        end
        if (select_control) begin
            dr_shifted[2] = tdi;
        end
        if (select_bypass) begin
            dr_shifted[0] = tdi;
        end
    end

    always_ff @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            dr_shift <= dr_capture;
        end else if (state == SHIFT_DR) begin
            dr_shift <= dr_shifted;
        end
    end

    // mbist request, cleared in Test-Logic-Reset
    always_ff @(posedge tck) begin
        if (state == TEST_LOGIC_RESET) begin
            mbist_start_toggle <= 1'b0;
            mbist_start_groups <= 2'b00;
        end else if (state == UPDATE_DR && select_control && dr_shift[0]) begin
            mbist_start_toggle <= ~mbist_start_toggle;
            mbist_start_groups <= dr_shift[2:1];
        end
    end

    // tdo changes on the falling edge of tck, as IEEE 1149.1 requires
    always_ff @(negedge tck) begin
        if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= dr_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
