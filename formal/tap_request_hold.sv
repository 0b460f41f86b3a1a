module tap_request_hold;

    (* gclk *) logic step;
    logic tck = 1'b0;

    always @(posedge step) begin
        tck <= !tck;
    end

    (* anyseq *) logic        trst_n;
    (* anyseq *) logic        tms;
    (* anyseq *) logic        tdi;
    (* anyseq *) logic        mbist_done;
    (* anyseq *) logic        mbist_busy;
    (* anyseq *) logic [15:0] mbist_cycles;
    (* anyseq *) logic [10:0] mbist_fail;
    (* anyseq *) logic [87:0] mbist_fail_addr;

    logic       tdo;
    logic       start_toggle;
    logic [1:0] start_groups;

    tap dut (
        .tck                (tck),
        .trst_n             (trst_n),
        .tms                (tms),
        .tdi                (tdi),
        .tdo                (tdo),
        .mbist_start_toggle (start_toggle),
        .mbist_start_groups (start_groups),
        .mbist_done         (mbist_done),
        .mbist_busy         (mbist_busy),
        .mbist_cycles       (mbist_cycles),
        .mbist_fail         (mbist_fail),
        .mbist_fail_addr    (mbist_fail_addr)
    );

    // The core samples the groups without a synchronizer, two clk edges
    // after its synchronizer sees the toggle move. A change of the groups
    // must therefore come with a move of the toggle, or clear them, since
    // cleared groups start nothing.
    logic       past_valid = 1'b0;
    logic       toggle_previous;
    logic [1:0] groups_previous;

    always @(posedge tck) begin
        past_valid <= 1'b1;
        toggle_previous <= start_toggle;
        groups_previous <= start_groups;
    end

    always_comb begin
        if (past_valid && start_groups != groups_previous) begin
            assert (start_toggle != toggle_previous || start_groups == 2'b00);
        end
    end

    // after a tap reset, a second request moves the toggle with new groups
    logic reset_seen = 1'b0;

    always @(posedge tck) begin
        if (!trst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always_comb begin
        cover (reset_seen && start_toggle != toggle_previous && start_groups == 2'b10 && groups_previous == 2'b01);
    end

endmodule
