module jtag_master (
    input  logic tck,
    output logic tms,
    output logic tdi,
    input  logic tdo
);
    import bench_pkg::*;

    // set while trst_n cuts a scan short, so that the scan ends without clocking
    bit stop_request;

    initial begin
        tms = 1'b1;
        tdi = 1'b0;
    end

    task automatic set_pins(input bit mode, input bit data);
        tms = mode;
        tdi = data;
    endtask

    // the TAP samples tms and tdi on the rising edge and moves tdo on the falling one
    task automatic step(input bit mode, input bit data, output bit captured);
        captured = 1'b0;
        if (stop_request) begin
            return;
        end
        @(negedge tck);
        tms = mode;
        tdi = data;
        @(posedge tck);
        captured = tdo;
    endtask

    task automatic move(input bit mode);
        bit ignored;
        step(mode, 1'b0, ignored);
    endtask

    task automatic to_idle();
        repeat (5) begin
            move(1'b1);
        end
        move(1'b0);
    endtask

    // from Run-Test/Idle through Shift, and back to Run-Test/Idle
    task automatic shift(input bit instruction, input int length, input logic [127:0] value,
                         output logic [127:0] captured);
        bit bit_out;
        captured = '0;
        move(1'b1);
        if (instruction) begin
            move(1'b1);
        end
        move(1'b0);
        move(1'b0);
        for (int index = 0; index < length; index++) begin
            step(index == length - 1, value[index], bit_out);
            captured[index] = bit_out;
        end
        move(1'b1);
        move(1'b0);
    endtask

    task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
        logic [127:0] bits;
        shift(1'b1, 4, {124'b0, instruction}, bits);
        captured = bits[3:0];
    endtask

    task automatic scan_dr(input int length, input logic [127:0] value, output logic [127:0] captured);
        shift(1'b0, length, value, captured);
    endtask

endmodule
