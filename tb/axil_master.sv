module axil_master (
    input  logic        clk_axil,
    output logic [11:0] awaddr,
    output logic        awvalid,
    input  logic        awready,
    output logic [31:0] wdata,
    output logic [3:0]  wstrb,
    output logic        wvalid,
    input  logic        wready,
    input  logic [1:0]  bresp,
    input  logic        bvalid,
    output logic        bready,
    output logic [11:0] araddr,
    output logic        arvalid,
    input  logic        arready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rvalid,
    output logic        rready
);
    import bench_pkg::*;

    localparam int TIMEOUT_CYCLES = 300;

    bit stop_request;
    bit read_open;
    bit write_open;
    real read_cancelled_ns = -1.0;
    real write_cancelled_ns = -1.0;

    int          read_count;
    logic [31:0] read_data;
    logic [1:0]  read_resp;
    int          write_count;
    logic [1:0]  write_resp;

    // handshake times, for the reset sweeps
    real read_accepted_ns;
    real read_answered_ns;
    real write_accepted_ns;

    initial begin
        awaddr = '0;
        awvalid = 1'b0;
        wdata = '0;
        wstrb = '0;
        wvalid = 1'b0;
        bready = 1'b1;
        araddr = '0;
        arvalid = 1'b0;
        rready = 1'b1;
    end

    function automatic real sample_ns();
        return 1.6 * period_ns;
    endfunction

    // responses, counted where they transfer
    initial begin
        forever begin
            @(posedge clk_axil);
            #(drive_ns() + sample_ns());
            if (rvalid && rready) begin
                if (!read_open) begin
                    if (read_cancelled_ns < 0.0 || $realtime > read_cancelled_ns + 3.0 * 2.0 * period_ns) begin
                        fail($sformatf("read response (rresp %0d, rdata %h) with no read outstanding", rresp, rdata));
                    end
                end
                read_open = 1'b0;
                read_answered_ns = $realtime + 0.2 * period_ns;
                read_count++;
                read_data = rdata;
                read_resp = rresp;
            end
            if (bvalid && bready) begin
                if (!write_open) begin
                    if (write_cancelled_ns < 0.0 || $realtime > write_cancelled_ns + 3.0 * 2.0 * period_ns) begin
                        fail($sformatf("write response (bresp %0d) with no write outstanding", bresp));
                    end
                end
                write_open = 1'b0;
                write_count++;
                write_resp = bresp;
            end
        end
    end

    task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                         output logic [1:0] response, output bit done);
        int  start = write_count;
        int  cycles = 0;
        bit  address_fire;
        bit  data_fire;
        done = 1'b0;
        response = 2'bxx;
        @(posedge clk_axil);
        #(drive_ns());
        awaddr = address;
        wdata = data;
        wstrb = strobe;
        awvalid = 1'b1;
        wvalid = 1'b1;
        write_open = 1'b1;
        while (!stop_request) begin
            #(sample_ns());
            address_fire = awvalid && awready;
            data_fire = wvalid && wready;
            @(posedge clk_axil);
            #(drive_ns());
            if (address_fire) begin
                awvalid = 1'b0;
                write_accepted_ns = $realtime - drive_ns();
            end
            if (data_fire) begin
                wvalid = 1'b0;
            end
            if (write_count != start) begin
                response = write_resp;
                done = 1'b1;
                break;
            end
            cycles++;
            if (cycles > TIMEOUT_CYCLES) begin
                fail($sformatf("write to %h got no response", address));
                break;
            end
        end
        awvalid = 1'b0;
        wvalid = 1'b0;
        if (!done) begin
            write_open = 1'b0;
        end
    endtask

    task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                        output bit done);
        int start = read_count;
        int cycles = 0;
        bit address_fire;
        done = 1'b0;
        data = 'x;
        response = 2'bxx;
        @(posedge clk_axil);
        #(drive_ns());
        araddr = address;
        arvalid = 1'b1;
        read_open = 1'b1;
        while (!stop_request) begin
            #(sample_ns());
            address_fire = arvalid && arready;
            @(posedge clk_axil);
            #(drive_ns());
            if (address_fire) begin
                arvalid = 1'b0;
                read_accepted_ns = $realtime - drive_ns();
            end
            if (read_count != start) begin
                data = read_data;
                response = read_resp;
                done = 1'b1;
                break;
            end
            cycles++;
            if (cycles > TIMEOUT_CYCLES) begin
                fail($sformatf("read of %h got no response", address));
                break;
            end
        end
        arvalid = 1'b0;
        if (!done) begin
            read_open = 1'b0;
        end
    endtask

    // a request still offered leaves at the next drive point, so that a
    // reset between edges meets a live handshake
    task automatic stop();
        stop_request = 1'b1;
        if (read_open) begin
            read_cancelled_ns = $realtime;
        end
        if (write_open) begin
            write_cancelled_ns = $realtime;
        end
        read_open = 1'b0;
        write_open = 1'b0;
    endtask

    function automatic void resume();
        stop_request = 1'b0;
    endfunction

endmodule
