module estimator_schedule #(
    parameter int CMUL_UNITS = 6,
    parameter int SLOT = 3,
    parameter int UNIT = 0
) (
    input  logic        clk,
    input  logic [1:0]  phase,

    input  logic [63:0] z_next,
    input  logic [63:0] z_centre,
    input  logic [63:0] z_previous,
    input  logic [63:0] reference,
    input  logic [63:0] channel,
    input  logic [15:0] soft_symbol,

    output logic [31:0] a,
    output logic [31:0] b
);

    // product i of a subcarrier runs on unit i mod CMUL_UNITS in phase
    // i / CMUL_UNITS; the references come first and the cross-correlations
    // last, so a reference is ready before the next subcarrier needs it
    localparam logic [3:0] NONE = 4'd0;
    localparam logic [3:0] REFERENCE_0 = 4'd1;
    localparam logic [3:0] REFERENCE_1 = 4'd2;
    localparam logic [3:0] LAG0_0 = 4'd3;
    localparam logic [3:0] LAG0_1 = 4'd4;
    localparam logic [3:0] LAG1_0 = 4'd5;
    localparam logic [3:0] LAG1_1 = 4'd6;
    localparam logic [3:0] LAG2_0 = 4'd7;
    localparam logic [3:0] LAG2_1 = 4'd8;
    localparam logic [3:0] CROSS_MINUS_0 = 4'd9;
    localparam logic [3:0] CROSS_MINUS_1 = 4'd10;
    localparam logic [3:0] CROSS_ZERO_0 = 4'd11;
    localparam logic [3:0] CROSS_ZERO_1 = 4'd12;
    localparam logic [3:0] CROSS_PLUS_0 = 4'd13;
    localparam logic [3:0] CROSS_PLUS_1 = 4'd14;

    function automatic logic [3:0] kind_in_phase(input int slot_phase);
        int position;
        position = slot_phase * CMUL_UNITS + UNIT;
        if (position >= 14) begin
            return NONE;
        end
        return 4'(position + 1);
    endfunction

    logic [31:0] soft_scaled;

    // x16 is the soft symbol times 256
    assign soft_scaled = {soft_symbol[15:8], 8'd0, soft_symbol[7:0], 8'd0};

    logic [31:0] a_next;
    logic [31:0] b_next;

    always_comb begin
        a_next = '0;
        b_next = '0;
        for (int slot_phase = 0; slot_phase < SLOT; slot_phase++) begin
            if (phase == 2'(slot_phase)) begin
                case (kind_in_phase(slot_phase))
                    REFERENCE_0: begin
                        a_next = channel[31:0];
                        b_next = soft_scaled;
                    end
                    REFERENCE_1: begin
                        a_next = channel[63:32];
                        b_next = soft_scaled;
                    end
                    LAG0_0: begin
                        a_next = z_centre[31:0];
                        b_next = z_centre[31:0];
                    end
                    LAG0_1: begin
                        a_next = z_centre[63:32];
                        b_next = z_centre[63:32];
                    end
                    LAG1_0: begin
                        a_next = z_next[31:0];
                        b_next = z_centre[31:0];
                    end
                    LAG1_1: begin
                        a_next = z_next[63:32];
                        b_next = z_centre[63:32];
                    end
                    LAG2_0: begin
                        a_next = z_next[31:0];
                        b_next = z_previous[31:0];
                    end
                    LAG2_1: begin
                        a_next = z_next[63:32];
                        b_next = z_previous[63:32];
                    end
                    CROSS_MINUS_0: begin
                        a_next = reference[31:0];
                        b_next = z_next[31:0];
                    end
                    CROSS_MINUS_1: begin
                        a_next = reference[63:32];
                        b_next = z_next[63:32];
                    end
                    CROSS_ZERO_0: begin
                        a_next = reference[31:0];
                        b_next = z_centre[31:0];
                    end
                    CROSS_ZERO_1: begin
                        a_next = reference[63:32];
                        b_next = z_centre[63:32];
                    end
                    CROSS_PLUS_0: begin
                        a_next = reference[31:0];
                        b_next = z_previous[31:0];
                    end
                    CROSS_PLUS_1: begin
                        a_next = reference[63:32];
                        b_next = z_previous[63:32];
                    end
                    default: begin
                        a_next = '0;
                        b_next = '0;
                    end
                endcase
            end
        end
    end

    always_ff @(posedge clk) begin
        a <= a_next;
        b <= b_next;
    end

endmodule
