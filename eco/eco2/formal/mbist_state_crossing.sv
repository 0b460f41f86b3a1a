// Free inputs are ports of the top, since read_slang turns a free net into
// a separate value at each of its readers.
module mbist_state_crossing #(
    parameter int WINDOW_EDGES = 5
) (
    input logic tck_move,
    input logic trst_n,
    input logic tms,
    input logic tdi,
    input logic source_reset,
    input logic source_start,
    input logic source_finish,
    input logic done_late,
    input logic busy_late
);

    // the global clock, given to its flops by the script
    logic step;

    // clocks
    // clk moves at every step. tck moves at free steps but holds each level
    // for at least three steps, which leaves room for a start to land after a
    // tck edge and more than a clk period before the next one.
    localparam int TCK_LEVEL_STEPS = 3;

    logic       clk = 1'b0;
    logic       tck = 1'b0;
    logic       tck_next;
    logic       tck_previous = 1'b0;
    logic       tck_rise;
    logic [1:0] tck_held = 2'(TCK_LEVEL_STEPS);

    assign tck_next = tck_move && tck_held >= 2'(TCK_LEVEL_STEPS) ? !tck : tck;
    assign tck_rise = tck && !tck_previous;

    always @(posedge step) begin
        clk <= !clk;
        tck <= tck_next;
        tck_previous <= tck;
        if (tck_next != tck) begin
            tck_held <= 2'd1;
        end else if (tck_held < 2'(TCK_LEVEL_STEPS)) begin
            tck_held <= tck_held + 2'd1;
        end
    end

    // jtag pins
    logic power_up = 1'b1;

    always @(posedge step) begin
        power_up <= 1'b0;
    end

    always_comb begin
        if (power_up) begin
            assume (!trst_n);
        end
    end

    // tap
    logic       done_arrival;
    logic       busy_arrival;
    logic       tdo;
    logic       start_toggle;
    logic [1:0] start_groups;

    tap tap (
        .tck                (tck),
        .trst_n             (trst_n),
        .tms                (tms),
        .tdi                (tdi),
        .tdo                (tdo),
        .mbist_start_toggle (start_toggle),
        .mbist_start_groups (start_groups),
        .mbist_done         (done_arrival),
        .mbist_busy         (busy_arrival),
        .mbist_cycles       (16'd0),
        .mbist_fail         (11'd0),
        .mbist_fail_addr    (88'd0)
    );

    // memory test state
    // A start comes from an Update-DR that moves the toggle with a group set.
    // It sets busy within four clk cycles of that tck edge, and so at least
    // 16 clk cycles ahead of the next one. The model lets it land at one of
    // the two steps after the tck edge, which keeps that order.
    logic done = 1'b0;
    logic busy = 1'b0;
    logic toggle_previous = 1'b0;
    logic toggle_moved;
    logic start_pending = 1'b0;
    logic start_window;

    assign toggle_moved = tck_rise && start_toggle != toggle_previous && start_groups != 2'b00;
    assign start_window = toggle_moved || start_pending;

    always @(posedge step) begin
        toggle_previous <= start_toggle;
        start_pending <= toggle_moved;
    end

    always @(posedge clk) begin
        if (source_reset) begin
            done <= 1'b0;
            busy <= 1'b0;
        end else if (source_start && !busy && start_window) begin
            done <= 1'b0;
            busy <= 1'b1;
        end else if (source_finish && busy) begin
            done <= 1'b1;
            busy <= 1'b0;
        end
    end

    // crossing
    // Each bit reaches its first synchronizer stage with its own delay, and
    // that stage can resolve either way. A bit that changed within one clk
    // period (the crossing's 1 ns bound) before a tck edge is taken old or
    // new, chosen freely per bit.
    logic done_delayed = 1'b0;
    logic done_older = 1'b0;
    logic busy_delayed = 1'b0;
    logic busy_older = 1'b0;

    always @(posedge step) begin
        done_delayed <= done;
        done_older <= done_delayed;
        busy_delayed <= busy;
        busy_older <= busy_delayed;
    end

    assign done_arrival = done_late ? done_older : done;
    assign busy_arrival = busy_late ? busy_older : busy;

    // tck edges since the source last held each state
    // A state counts as held at a tck edge when the source was in it at any
    // step since the edge before.
    logic       idle;
    logic       running;
    logic       finished;
    logic       idle_seen = 1'b1;
    logic       running_seen = 1'b0;
    logic       finished_seen = 1'b0;
    logic [2:0] idle_edges = '0;
    logic [2:0] running_edges = '1;
    logic [2:0] finished_edges = '1;
    logic [2:0] idle_age;
    logic [2:0] running_age;
    logic [2:0] finished_age;

    assign idle = !done && !busy;
    assign running = !done && busy;
    assign finished = done && !busy;

    assign idle_age = idle_seen ? 3'd0 : idle_edges + 3'(idle_edges != '1);
    assign running_age = running_seen ? 3'd0 : running_edges + 3'(running_edges != '1);
    assign finished_age = finished_seen ? 3'd0 : finished_edges + 3'(finished_edges != '1);

    always @(posedge step) begin
        if (tck_rise) begin
            idle_edges <= idle_age;
            running_edges <= running_age;
            finished_edges <= finished_age;
            idle_seen <= idle;
            running_seen <= running;
            finished_seen <= finished;
        end else begin
            idle_seen <= idle_seen || idle;
            running_seen <= running_seen || running;
            finished_seen <= finished_seen || finished;
        end
    end

    // capture of the result
    // dr_shift shows the captured value at the step of the tck edge, and the
    // tap was in Capture-DR with MBIST_RESULT selected one step before.
    localparam logic [3:0] CAPTURE_DR = 4'd3;
    localparam logic [3:0] MBIST_RESULT = 4'b1010;

    logic       armed;
    logic       armed_previous = 1'b0;
    logic       capture;
    logic       captured_done;
    logic       captured_busy;
    logic [2:0] captured_age;

    assign armed = tap.state == CAPTURE_DR && tap.instruction == MBIST_RESULT;
    assign capture = !power_up && tck_rise && armed_previous;
    assign captured_done = tap.dr_shift[0];
    assign captured_busy = tap.dr_shift[1];

    always @(posedge step) begin
        armed_previous <= armed;
    end

    always_comb begin
        case ({captured_done, captured_busy})
            2'b00:   captured_age = idle_age;
            2'b01:   captured_age = running_age;
            2'b10:   captured_age = finished_age;
            default: captured_age = '1;
        endcase
    end

    // A capture may show a state up to five tck edges after the source left
    // it: two edges in the synchronizer, two in the filter, and one more when
    // a sample taken during a change keeps the filter from updating.
    always_comb begin
        if (capture) begin
            never_both: assert (!(captured_done && captured_busy));
            recent_state: assert (captured_age <= 3'(WINDOW_EDGES));
        end
    end

    // reach checks
    // Each claims that its state is never captured and must fail with a
    // trace. The script keeps one of them per task, apart from the proof.
    always_comb begin
        if (capture) begin
            running_never_captured: assert (!(!captured_done && captured_busy));
            finished_never_captured: assert (!(captured_done && !captured_busy));
        end
    end

endmodule
