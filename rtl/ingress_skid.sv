module ingress_skid #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,

    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,
    output logic             in_ready,

    output logic             out_valid,
    output logic [WIDTH-1:0] out_data,
    input  logic             out_take
);

    logic             main_valid;
    logic [WIDTH-1:0] main_data;
    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             main_open;

    // ready is a register output, so the port does not wait on the stall logic
    assign in_ready = !skid_valid;
    assign out_valid = main_valid;
    assign out_data = main_data;
    assign main_open = out_take || !main_valid;

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (main_open) begin
            main_valid <= skid_valid || in_valid;
            skid_valid <= skid_valid && in_valid;
        end else if (in_valid) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            main_data <= '0;
        end else if (main_open && skid_valid) begin
            main_data <= skid_data;
        end else if (main_open && in_valid) begin
            main_data <= in_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_data <= '0;
        end else if (in_valid && (skid_valid || !main_open)) begin
            skid_data <= in_data;
        end
    end

endmodule
