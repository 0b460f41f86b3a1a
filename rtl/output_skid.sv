module output_skid (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        write,
    input  logic [63:0] write_data,
    input  logic        write_last,
    output logic        empty,
    output logic        filling,

    output logic [63:0] tdata,
    output logic        tlast,
    output logic        tvalid,
    input  logic        tready
);

    // entry 0 drives the port, later entries move down as beats leave
    logic [2:0][64:0] entry;
    logic [1:0]  count;
    logic        read;
    logic [1:0]  kept;

    assign read = tvalid & tready;
    assign kept = count - {1'b0, read};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= kept + {1'b0, write};
        end
    end

    always_ff @(posedge clk) begin
        if (write && kept == 2'd0) begin
            entry[0] <= {write_last, write_data};
        end else if (read) begin
            entry[0] <= entry[1];
        end

        if (write && kept == 2'd1) begin
            entry[1] <= {write_last, write_data};
        end else if (read) begin
            entry[1] <= entry[2];
        end

        if (write && kept == 2'd2) begin
            entry[2] <= {write_last, write_data};
        end
    end

    assign empty = count == 2'd0;
    assign filling = count[1];
    assign tvalid = ~empty;
    assign tdata = entry[0][63:0];
    // tlast is qualified so that the port never shows an unknown before the first beat
    assign tlast = entry[0][64] & tvalid;

endmodule
