module stream_sink #(
    parameter int DATA_WIDTH = 64,
    parameter int USER_WIDTH = 7,
    parameter int DEPTH = 32768
) (
    input  logic                  clk,
    input  logic                  core_reset_pin_n,
    input  logic [DATA_WIDTH-1:0] tdata,
    input  logic [USER_WIDTH-1:0] tuser,
    input  logic                  tlast,
    input  logic                  tvalid,
    output logic                  tready
);
    import bench_pkg::*;

    localparam int BEAT_WIDTH = 1 + USER_WIDTH + DATA_WIDTH;

    logic [BEAT_WIDTH-1:0] expected [DEPTH];
    bit data_checked [DEPTH];
    int expected_count;
    int received;
    int mismatches;
    int unexpected;
    real first_ns;
    real last_ns;

    // ready pattern
    int ready_percent = 100;
    int stall_percent;
    int stall_max;
    int stall_left;
    bit hold_low;

    logic [BEAT_WIDTH-1:0] waiting_beat;
    bit waiting;
    bit reset_seen;

    initial begin
        tready = 1'b0;
    end

    task automatic expect_file(string file, int count, bit check_data = 1'b1);
        $readmemh(file, expected, expected_count, expected_count + count - 1);
        for (int index = expected_count; index < expected_count + count; index++) begin
            data_checked[index] = check_data;
        end
        expected_count += count;
    endtask

    function automatic void expect_beat(logic [BEAT_WIDTH-1:0] beat);
        expected[expected_count] = beat;
        data_checked[expected_count] = 1'b1;
        expected_count++;
    endfunction

    // expect only packets first to first+count-1 of a file of beats
    logic [BEAT_WIDTH-1:0] scratch [DEPTH];

    task automatic expect_packets(string file, int lines, int first, int count);
        $readmemh(file, scratch, 0, lines - 1);
        for (int index = first * EQ_BEATS; index < (first + count) * EQ_BEATS; index++) begin
            expected[expected_count] = scratch[index];
            data_checked[expected_count] = 1'b1;
            expected_count++;
        end
    endtask

    // forget what is still expected, after a reset or a memory test
    function automatic void restart();
        expected_count = received;
    endfunction

    function automatic int whole_packets();
        return received / EQ_BEATS;
    endfunction

    function automatic bit finished();
        return received == expected_count;
    endfunction

    function automatic void compare(logic [BEAT_WIDTH-1:0] beat);
        logic [BEAT_WIDTH-1:0] want;
        logic [BEAT_WIDTH-1:0] mask;
        if (received >= expected_count) begin
            unexpected++;
            fail($sformatf("eq beat %0d not expected: tuser %h tlast %b tdata %h",
                           received, beat[DATA_WIDTH +: USER_WIDTH], beat[BEAT_WIDTH-1], beat[DATA_WIDTH-1:0]));
            return;
        end
        want = expected[received];
        mask = data_checked[received] ? '1 : {1'b1, {USER_WIDTH{1'b1}}, {DATA_WIDTH{1'b0}}};
        if ((beat & mask) !== (want & mask)) begin
            mismatches++;
            fail($sformatf("eq beat %0d (packet %0d, subcarrier %0d): tlast %b tuser %h tdata %h, expected tlast %b tuser %h tdata %h",
                           received, received / EQ_BEATS, received % EQ_BEATS,
                           beat[BEAT_WIDTH-1], beat[DATA_WIDTH +: USER_WIDTH], beat[DATA_WIDTH-1:0],
                           want[BEAT_WIDTH-1], want[DATA_WIDTH +: USER_WIDTH], want[DATA_WIDTH-1:0]));
        end
    endfunction

    always @(negedge core_reset_pin_n) begin
        reset_seen = 1'b1;
    end

    initial begin
        logic [BEAT_WIDTH-1:0] beat;
        forever begin
            @(posedge clk);
            #(drive_ns());

            if (hold_low) begin
                tready = 1'b0;
            end else if (stall_left > 0) begin
                stall_left--;
                tready = 1'b0;
            end else if (stall_percent > 0 && chance(stall_percent)) begin
                stall_left = 1 + random_below(stall_max);
                tready = 1'b0;
            end else begin
                tready = ready_percent >= 100 || chance(ready_percent);
            end

            #(0.6 * period_ns);
            beat = {tlast, tuser, tdata};

            // a valid beat must stay, unchanged, until it transfers
            if (waiting && !reset_seen) begin
                if (!tvalid) begin
                    fail("eq_tvalid fell before its beat transferred");
                end else if (beat !== waiting_beat) begin
                    fail($sformatf("eq beat changed under backpressure: %h, then %h", waiting_beat, beat));
                end
            end
            reset_seen = !core_reset_pin_n;

            if (tvalid && tready) begin
                compare(beat);
                if (received == 0) begin
                    first_ns = $realtime + 0.2 * period_ns;
                end
                received++;
                last_ns = $realtime + 0.2 * period_ns;
            end
            waiting = tvalid && !tready;
            waiting_beat = beat;
        end
    end

endmodule
