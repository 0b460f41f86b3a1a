module mbist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // request from the tap, tck domain
    input  logic        start_toggle,
    input  logic [1:0]  start_groups,

    // result to the tap
    output logic        done,
    output logic        busy,
    output logic [15:0] cycles,
    output logic [10:0] fail,
    output logic [87:0] fail_addr,

    // sequencer
    output logic        mbist_hold,
    input  logic        core_idle,
    output logic        mbist_restart,
    output logic        st_mbist,

    // buffer memory collars, macro m at bit m and bits 8m+7:8m
    output logic [9:0]  bist_mode,
    output logic [9:0]  bist_req,
    output logic [9:0]  bist_we,
    output logic [79:0] bist_addr,
    output logic [9:0]  bist_pattern,
    output logic [9:0]  bist_compare,
    output logic [9:0]  bist_clear,
    input  logic [9:0]  bist_fail,
    input  logic [79:0] bist_fail_addr,

    // statistics memory collar
    output logic        stats_bist_mode,
    output logic        stats_bist_req,
    output logic        stats_bist_we,
    output logic [5:0]  stats_bist_addr,
    output logic        stats_bist_pattern,
    output logic        stats_bist_compare,
    output logic        stats_bist_clear,
    input  logic        stats_bist_fail,
    input  logic [5:0]  stats_bist_fail_addr
);

    typedef enum logic [2:0] {
        IDLE,
        WAIT_IDLE,
        SETUP,
        RUN,
        DRAIN,
        LEAVE,
        RESTART
    } state_t;

    state_t     state;
    logic       run_a;
    logic       run_b;
    logic       group_b;
    logic [2:0] element;
    logic       phase;
    logic [7:0] address;
    logic [1:0] drain_count;

    // start handshake
    // toggle_seen has no reset and always follows the synchronizer, so a core
    // reset alone cannot make an edge. Test-Logic-Reset clears the toggle
    // together with the groups, and an edge without a group is ignored, so a
    // tap reset alone cannot start a test either.
    logic toggle_synced;
    logic toggle_seen;
    logic start_request;

    sync_2ff toggle_sync (
        .clk (clk),
        .d   (start_toggle),
        .q   (toggle_synced)
    );

    always_ff @(posedge clk) begin
        toggle_seen <= toggle_synced;
    end

    assign start_request = (toggle_synced ^ toggle_seen) & (start_groups != 2'b00);

    // march c- element decode
    logic two_ops;
    logic down;
    logic last_address;
    logic last_op;
    logic op_write;
    logic op_pattern;

    assign two_ops = (element != 3'd0) & (element != 3'd5);
    assign down = (element == 3'd3) | (element == 3'd4);
    assign last_address = down ? (address == 8'd0) : (address == 8'd255);
    assign last_op = (element == 3'd5) & last_address;
    assign op_write = (element == 3'd0) | phase;

    always_comb begin
        case (element)
            3'd1,
            3'd3:    op_pattern = phase;
            3'd2,
            3'd4:    op_pattern = ~phase;
            default: op_pattern = 1'b0;
        endcase
    end

    // sequencer
    // A core reset clears done but leaves cycles alone, and the collars keep
    // their results too. The tap sees done fall up to two tck edges late, and
    // a result cleared at the same clk edge could be captured as it changes.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            run_a <= 1'b0;
            run_b <= 1'b0;
            group_b <= 1'b0;
            element <= 3'd0;
            phase <= 1'b0;
            address <= 8'd0;
            drain_count <= 2'd0;
            done <= 1'b0;
            busy <= 1'b0;
            mbist_hold <= 1'b0;
            mbist_restart <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start_request) begin
                        state <= WAIT_IDLE;
                        run_a <= start_groups[0];
                        run_b <= start_groups[1];
                        cycles <= 16'd0;
                        done <= 1'b0;
                        busy <= 1'b1;
                        mbist_hold <= 1'b1;
                    end
                end

                WAIT_IDLE: begin
                    if (core_idle) begin
                        state <= SETUP;
                    end
                end

                SETUP: begin
                    state <= RUN;
                    group_b <= ~run_a;
                    element <= 3'd0;
                    phase <= 1'b0;
                    address <= 8'd0;
                end

                RUN: begin
                    cycles <= cycles + 16'd1;
                    if (two_ops & ~phase) begin
                        phase <= 1'b1;
                    end else begin
                        phase <= 1'b0;
                        if (!last_address) begin
                            address <= down ? address - 8'd1 : address + 8'd1;
                        end else if (!last_op) begin
                            element <= element + 3'd1;
                            address <= (element == 3'd2) | (element == 3'd3) ? 8'd255 : 8'd0;
                        end else if (!group_b & run_b) begin
                            group_b <= 1'b1;
                            element <= 3'd0;
                            address <= 8'd0;
                        end else begin
                            state <= DRAIN;
                            drain_count <= 2'd0;
                        end
                    end
                end

                // four cycles until the last compare is registered in the collars
                DRAIN: begin
                    cycles <= cycles + 16'd1;
                    drain_count <= drain_count + 2'd1;
                    if (drain_count == 2'd3) begin
                        state <= LEAVE;
                        done <= 1'b1;
                        busy <= 1'b0;
                    end
                end

                LEAVE: begin
                    state <= RESTART;
                    mbist_restart <= 1'b1;
                end

                default: begin
                    state <= IDLE;
                    mbist_restart <= 1'b0;
                    mbist_hold <= 1'b0;
                end
            endcase
        end
    end

    assign st_mbist = mbist_hold;

    // collar lanes
    // Every macro gets its own copy of the port registers, each behind its own
    // clock gate so that synthesis cannot merge them. A copy can then be
    // placed part way to its macro, which keeps the runs across the block
    // registered.
    logic lane_mode;
    logic lane_run;
    logic lane_clear;
    logic group_a_req;
    logic group_b_req;
    logic stats_req;

    assign lane_mode = (state == SETUP) | (state == RUN) | (state == DRAIN);
    assign lane_run = state == RUN;
    assign lane_clear = state == SETUP;
    assign group_a_req = lane_run & ~group_b;
    assign group_b_req = lane_run & group_b;
    assign stats_req = group_b_req & (address[7:6] == 2'b00);

    genvar m;

    for (m = 0; m < 10; m++) begin : buffer_lane
        mbist_lane #(
            .ADDR_WIDTH (8)
        ) lane (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .enable       (mbist_hold),
            .mode         (lane_mode),
            .req          (m < 8 ? group_a_req : group_b_req),
            .we           (op_write),
            .addr         (address),
            .pattern      (op_pattern),
            .compare      (~op_write),
            .clear        (lane_clear),
            .bist_mode    (bist_mode[m]),
            .bist_req     (bist_req[m]),
            .bist_we      (bist_we[m]),
            .bist_addr    (bist_addr[8*m+:8]),
            .bist_pattern (bist_pattern[m]),
            .bist_compare (bist_compare[m]),
            .bist_clear   (bist_clear[m])
        );
    end

    // The 64-word macro is accessed in the first 64 steps of an ascending
    // element and the last 64 of a descending one, which is its own march.
    mbist_lane #(
        .ADDR_WIDTH (6)
    ) stats_lane (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .enable       (mbist_hold),
        .mode         (lane_mode),
        .req          (stats_req),
        .we           (op_write),
        .addr         (address[5:0]),
        .pattern      (op_pattern),
        .compare      (~op_write),
        .clear        (lane_clear),
        .bist_mode    (stats_bist_mode),
        .bist_req     (stats_bist_req),
        .bist_we      (stats_bist_we),
        .bist_addr    (stats_bist_addr),
        .bist_pattern (stats_bist_pattern),
        .bist_compare (stats_bist_compare),
        .bist_clear   (stats_bist_clear)
    );

    // result, held by the collars until the next start
    assign fail = {stats_bist_fail, bist_fail};
    assign fail_addr = {2'b00, stats_bist_fail_addr, bist_fail_addr};

endmodule
