module reciprocal_pipeline #(
    parameter int PAYLOAD = 53
) (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               valid_in,
    input  logic [16:0]        divisor_in,
    input  logic [PAYLOAD-1:0] payload_in,

    output logic               valid_out,
    output logic [17:0]        quotient,
    output logic [17:0]        divisor_out,
    output logic [PAYLOAD-1:0] payload_out
);

    // restoring division of 2^35 by a divisor in [2^17, 2^18), whose bit 17
    // is implied, one quotient bit per cycle in nine stages of two cycles.
    // a starting remainder of 2^17 yields quotient bit 17 as 1, and a
    // divisor of exactly 2^17 gives all ones, which is the clamp to 2^18 - 1
    localparam int STAGES = 9;

    logic [17:0]        remainder [STAGES];
    logic [16:0]        divisor [STAGES];
    logic [STAGES-1:0][PAYLOAD-1:0] payload;
    logic               first [STAGES];
    logic               second [STAGES];

    for (genvar s = 0; s < STAGES; s++) begin : stage
        logic               arrive;
        logic [17:0]        remainder_source;
        logic [16:0]        divisor_source;
        logic [PAYLOAD-1:0] payload_source;
        logic [2*s:0]       arriving_bits;
        logic [2*s+1:0]     bits;
        logic [17:0]        remainder_in;
        logic [16:0]        divisor_used;
        logic [18:0]        difference;
        logic               bit_value;
        logic [17:0]        remainder_next;

        if (s == 0) begin : entry
            assign arrive = valid_in;
            assign remainder_source = 18'h20000;
            assign divisor_source = divisor_in;
            assign payload_source = payload_in;
            assign arriving_bits = bit_value;
        end else begin : link
            assign arrive = second[s-1];
            assign remainder_source = remainder[s-1];
            assign divisor_source = divisor[s-1];
            assign payload_source = payload[s-1];
            assign arriving_bits = {stage[s-1].bits, bit_value};
        end

        // one iteration, on arrival from the stage before and again a cycle later
        assign remainder_in = first[s] ? remainder[s] : remainder_source;
        assign divisor_used = first[s] ? divisor[s] : divisor_source;
        assign difference = {remainder_in, 1'b0} - {2'b01, divisor_used};
        assign bit_value = ~difference[18];
        assign remainder_next = bit_value ? difference[17:0] : {remainder_in[16:0], 1'b0};

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                first[s] <= 1'b0;
                second[s] <= 1'b0;
            end else begin
                first[s] <= arrive;
                second[s] <= first[s];
            end
        end

        always_ff @(posedge clk) begin
            if (arrive) begin
                remainder[s] <= remainder_next;
                divisor[s] <= divisor_source;
                payload[s] <= payload_source;
                bits[2*s+1:1] <= arriving_bits;
            end else if (first[s]) begin
                remainder[s] <= remainder_next;
                bits[0] <= bit_value;
            end
        end
    end

    assign valid_out = second[STAGES-1];
    assign quotient = stage[STAGES-1].bits;
    assign divisor_out = {1'b1, divisor[STAGES-1]};
    assign payload_out = payload[STAGES-1];

endmodule
