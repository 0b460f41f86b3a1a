module pass_settings (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        last,
    input  logic [95:0] coef,
    input  logic        grid_half,
    input  logic        ce_slot,
    input  logic        soft_half,
    input  logic [15:0] sigma2,
    input  logic [6:0]  eq_header,

    output logic        last_q,
    output logic [95:0] coef_q,
    output logic        grid_half_q,
    output logic        ce_slot_q,
    output logic        soft_half_q,
    output logic [15:0] sigma2_q,
    output logic [6:0]  eq_header_q
);

    // the clock runs only at the start edge and in reset
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_q <= 1'b0;
            grid_half_q <= 1'b0;
            ce_slot_q <= 1'b0;
            soft_half_q <= 1'b0;
        end else begin
            last_q <= last;
            grid_half_q <= grid_half;
            ce_slot_q <= ce_slot;
            soft_half_q <= soft_half;
        end
    end

    // used only while a pass runs or under eq_tvalid
    always_ff @(posedge clk) begin
        coef_q <= coef;
        sigma2_q <= sigma2;
        eq_header_q <= eq_header;
    end

endmodule
