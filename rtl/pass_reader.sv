module pass_reader #(
    parameter int SLOT = 3,
    parameter int SKEW = 1
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         begin_pass,
    output logic         boundary,

    output logic         grid_request,
    output logic [8:0]   grid_beat,
    output logic         grid_load,
    output logic         window_ready,

    output logic         ce_request,
    output logic [8:0]   ce_beat,
    input  logic [127:0] ce_rdata,

    output logic         soft_request,
    output logic [7:0]   soft_beat,
    input  logic [63:0]  soft_rdata,

    input  logic         reference_step,
    output logic [63:0]  channel,
    output logic [15:0]  soft_symbol
);

    // a period is two subcarriers; every read is issued in its first cycle
    // and loaded three edges later, so none is in flight at the period
    // boundary, where the datapath clock may stop
    localparam int PERIOD = 2 * SLOT;

    // grid beats 395, 0 to 395 and 0 go in periods 0 to 397, channel
    // estimate beat b in period b + LEAD and soft beat c in period 2c + LEAD.
    // period y loads at edge 4 + PERIOD y after start and the reference of
    // subcarrier 2b is captured at edge 12 + PERIOD b + SLOT (4 - SKEW), so
    // LEAD lands each beat in the two slots before its first use
    localparam int LEAD = (7 + SLOT * (4 - SKEW)) / PERIOD;
    localparam int GRID_PERIODS = 398;

    logic       running;
    logic [2:0] phase;
    logic [8:0] period;
    logic       period_end;
    logic [8:0] next_period;
    logic [8:0] next_lag;
    logic       next_ce;

    assign period_end = begin_pass | (running && phase == 3'(PERIOD - 1));
    assign next_period = begin_pass ? 9'd0 : period + {8'd0, period != 9'd511};
    assign next_lag = next_period - 9'(LEAD);
    assign next_ce = next_period >= 9'(LEAD) && next_lag < 9'd396;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            phase <= '0;
            period <= '0;
            grid_request <= 1'b0;
            grid_beat <= '0;
            ce_request <= 1'b0;
            soft_request <= 1'b0;
            soft_beat <= '0;
        end else begin
            if (begin_pass) begin
                running <= 1'b1;
            end

            if (period_end) begin
                phase <= '0;
                period <= next_period;
            end else if (running) begin
                phase <= phase + 3'd1;
            end

            grid_request <= period_end && next_period < 9'(GRID_PERIODS);
            ce_request <= period_end && next_ce;
            soft_request <= period_end && next_ce && !next_lag[0];

            if (begin_pass) begin
                grid_beat <= 9'd395;
            end else if (period_end) begin
                grid_beat <= grid_beat == 9'd395 ? 9'd0 : grid_beat + 9'd1;
            end

            if (period_end) begin
                soft_beat <= next_lag[8:1];
            end
        end
    end

    // a soft beat spans two channel estimate beats, and the lag's low bit
    // follows the period's, since the two differ by the constant LEAD
    assign ce_beat = {soft_beat, period[0] ^ LEAD[0]};

    assign boundary = running && phase == 3'd0;

    // read data loads
    logic ce_load;
    logic soft_load;
    logic [8:0] lag;

    assign lag = period - 9'(LEAD);
    assign grid_load = phase == 3'd3 && period < 9'(GRID_PERIODS);
    assign window_ready = grid_load && period != 9'd0;
    assign ce_load = phase == 3'd3 && period >= 9'(LEAD) && lag < 9'd396;
    assign soft_load = ce_load && !lag[0];

    // beat registers and the odd subcarriers held for later steps
    logic [127:0] ce_data;
    logic [63:0]  ce_odd;
    logic [63:0]  soft_data;
    logic [47:0]  soft_rest;
    logic [1:0]   subcarrier;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            subcarrier <= '0;
        end else if (begin_pass) begin
            subcarrier <= '0;
        end else if (reference_step) begin
            subcarrier <= subcarrier + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (ce_load) begin
            ce_data <= ce_rdata;
        end
        if (soft_load) begin
            soft_data <= soft_rdata;
        end

        if (reference_step && !begin_pass) begin
            if (!subcarrier[0]) begin
                ce_odd <= ce_data[127:64];
            end
            if (subcarrier == 2'd0) begin
                soft_rest <= soft_data[63:16];
            end else begin
                soft_rest <= {16'd0, soft_rest[47:16]};
            end
        end
    end

    assign channel = subcarrier[0] ? ce_odd : ce_data[63:0];
    assign soft_symbol = subcarrier == 2'd0 ? soft_data[15:0] : soft_rest[15:0];

endmodule
