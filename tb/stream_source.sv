module stream_source #(
    parameter int DATA_WIDTH = 128,
    parameter int USER_WIDTH = 8,
    parameter int DEPTH = 8192
) (
    input  logic                  clk,
    output logic [DATA_WIDTH-1:0] tdata,
    output logic [USER_WIDTH-1:0] tuser,
    output logic                  tlast,
    output logic                  tvalid,
    input  logic                  tready
);
    import bench_pkg::*;

    localparam int BEAT_WIDTH = 1 + USER_WIDTH + DATA_WIDTH;

    logic [BEAT_WIDTH-1:0] beats [DEPTH];
    int loaded;

    int  gap_percent;
    bit  stop_request;
    bit  busy;
    int  transfers;
    bit  started;
    real first_ns;
    real last_ns;

    // header forced onto the beats of one send, for malformed packets
    bit                    user_forced;
    logic [USER_WIDTH-1:0] user_value;

    // every beat of a send is the first one, as a packet of one beat
    bit single;

    initial begin
        tdata = '0;
        tuser = '0;
        tlast = 1'b0;
        tvalid = 1'b0;
    end

    task automatic load(string file, int count, int offset = 0);
        $readmemh(file, beats, offset, offset + count - 1);
        if (offset + count > loaded) begin
            loaded = offset + count;
        end
    endtask

    // beats made by the bench, placed after those loaded from files
    function automatic void append(logic [BEAT_WIDTH-1:0] beat);
        beats[loaded] = beat;
        loaded++;
    endfunction

    function automatic int packet_first(int packet);
        int found = 0;
        if (packet == 0) begin
            return 0;
        end
        for (int index = 0; index < loaded; index++) begin
            if (beats[index][BEAT_WIDTH-1]) begin
                found++;
                if (found == packet) begin
                    return index + 1;
                end
            end
        end
        return loaded;
    endfunction

    function automatic logic [USER_WIDTH-1:0] user_of(int index);
        return beats[index][DATA_WIDTH +: USER_WIDTH];
    endfunction

    // beats first to first+count-1, the last with tlast forced when cut is set
    task automatic send(int first, int count, bit cut = 1'b0);
        int index = first;
        bit fire;
        busy = 1'b1;
        @(posedge clk);
        #(drive_ns());
        while (index < first + count && !stop_request) begin
            if (!tvalid && !(gap_percent > 0 && chance(gap_percent))) begin
                {tlast, tuser, tdata} = beats[single ? first : index];
                if (single || (cut && index == first + count - 1)) begin
                    tlast = 1'b1;
                end
                if (user_forced) begin
                    tuser = user_value;
                end
                tvalid = 1'b1;
            end

            #(0.6 * period_ns);
            fire = tvalid && tready;

            @(posedge clk);
            #(drive_ns());
            if (fire) begin
                if (!started) begin
                    started = 1'b1;
                    first_ns = $realtime - drive_ns();
                end
                last_ns = $realtime - drive_ns();
                transfers++;
                index++;
                tvalid = 1'b0;
            end
        end
        tvalid = 1'b0;
        busy = 1'b0;
    endtask

    task automatic send_packets(int first_packet, int count);
        int first = packet_first(first_packet);
        send(first, packet_first(first_packet + count) - first);
    endtask

    task automatic stop();
        stop_request = 1'b1;
        wait (!busy);
        #(0.0);
        stop_request = 1'b0;
    endtask

    function automatic void clear_counts();
        started = 1'b0;
        transfers = 0;
    endfunction

endmodule
