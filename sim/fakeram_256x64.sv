module fakeram_256x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [7:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    logic [63:0] memory [256];

    // fault injection, set through the hierarchy by the netlist memory test
    int         stuck_address = -1;
    logic [5:0] stuck_bit = 6'd0;
    logic       stuck_value = 1'b0;

    // The top-level testbench may not name anything inside dut, so it sets
    // its faults in the memory_faults package, and each model finds its own
    // macro number from its instance path.
    int macro_number = -1;

    initial begin
        macro_number = memory_faults::macro_number($sformatf("%m"));
    end

    logic [63:0] word;

    always_comb begin
        word = memory[addr_in];
        if (int'(addr_in) == stuck_address) begin
            word[stuck_bit] = stuck_value;
        end
        if (macro_number >= 0 && memory_faults::stuck[macro_number]
                && int'(addr_in) == memory_faults::stuck_address[macro_number]) begin
            word[memory_faults::stuck_bit[macro_number]] = memory_faults::stuck_value[macro_number];
        end
    end

    // a write replaces the word, unlike the kit model, which ORs it in
    always @(posedge clk) begin
        if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
            rd_out <= word;
        end else begin
            rd_out <= 'x;
        end

        if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            memory[addr_in] <= wd_in;
        end else if (ce_in !== 1'b0 && ^{ce_in, we_in, addr_in} === 1'bx) begin
            for (int i = 0; i < 256; i++) begin
                memory[i] <= 'x;
            end
        end
    end

endmodule
