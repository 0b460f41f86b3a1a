module pass_control (
    input  logic clk,
    input  logic rst_n,

    input  logic start,
    input  logic last,
    input  logic boundary,
    input  logic skid_empty,
    input  logic skid_filling,
    input  logic estimator_done,
    input  logic reeq_done,

    output logic begin_pass,
    output logic run_enable,
    output logic done,
    output logic busy
);

    logic active;
    logic finished;

    assign busy = active | ~skid_empty;
    assign begin_pass = start & ~busy;
    assign finished = estimator_done & (reeq_done | ~last);

    // the datapath may only stop at a read boundary, where no memory read is
    // in flight, and between two boundaries it can write two beats, so it
    // stops there once the skid buffer holds two
    assign run_enable = active & ~(boundary & skid_filling);

    // active stays up through the done cycle, so the gated clock that the
    // top derives from busy still sees the edge that clears done
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= active & finished & ~done;
            if (begin_pass) begin
                active <= 1'b1;
            end else if (done) begin
                active <= 1'b0;
            end
        end
    end

endmodule
