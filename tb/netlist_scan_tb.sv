`timescale 1ps / 1ps

module netlist_scan_tb;

    localparam int CHAINS = 16;
    localparam int SHIFT_PS = 10000;
    localparam int DRIVE_PS = SHIFT_PS / 5;
    localparam int SAMPLE_PS = SHIFT_PS * 4 / 5;
    localparam int ALTERNATING_BITS = 16;
    localparam int EXTRA_BITS = 64;

    logic        clk = 1'b0;
    logic        scan_en = 1'b1;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    // functional and reset pins, moved by the tester model below
    logic [127:0] rx_tdata = '0;
    logic [7:0]   rx_tuser = '0;
    logic         rx_tlast = 1'b0;
    logic         rx_tvalid = 1'b0;
    logic [63:0]  soft_tdata = '0;
    logic [6:0]   soft_tuser = '0;
    logic         soft_tlast = 1'b0;
    logic         soft_tvalid = 1'b0;
    logic         eq_tready = 1'b1;
    logic [11:0]  axil_awaddr = '0;
    logic         axil_awvalid = 1'b0;
    logic [31:0]  axil_wdata = '0;
    logic [3:0]   axil_wstrb = '0;
    logic         axil_wvalid = 1'b0;
    logic         axil_bready = 1'b1;
    logic [11:0]  axil_araddr = '0;
    logic         axil_arvalid = 1'b0;
    logic         axil_rready = 1'b1;
    logic         tms = 1'b1;
    logic         tdi = 1'b0;
    logic         rst_n = 1'b1;
    logic         rst_axil_n = 1'b1;
    logic         trst_n = 1'b1;
    logic        rx_tready;
    logic        soft_tready;
    logic [63:0] eq_tdata;
    logic [6:0]  eq_tuser;
    logic        eq_tlast;
    logic        eq_tvalid;
    logic        axil_awready;
    logic        axil_wready;
    logic [1:0]  axil_bresp;
    logic        axil_bvalid;
    logic        axil_arready;
    logic [31:0] axil_rdata;
    logic [1:0]  axil_rresp;
    logic        axil_rvalid;
    logic        axil_irq;
    logic        tdo;

    // test mode: the test muxes put clk on every tree, so clk_axil and tck
    // are held low, and the resets are taken from the pins
    gypsum_pnt dut (
        .clk          (clk),
        .clk_axil     (1'b0),
        .tck          (1'b0),
        .rst_n        (rst_n),
        .rst_axil_n   (rst_axil_n),
        .trst_n       (trst_n),
        .rx_tdata     (rx_tdata),
        .rx_tuser     (rx_tuser),
        .rx_tlast     (rx_tlast),
        .rx_tvalid    (rx_tvalid),
        .rx_tready    (rx_tready),
        .soft_tdata   (soft_tdata),
        .soft_tuser   (soft_tuser),
        .soft_tlast   (soft_tlast),
        .soft_tvalid  (soft_tvalid),
        .soft_tready  (soft_tready),
        .eq_tdata     (eq_tdata),
        .eq_tuser     (eq_tuser),
        .eq_tlast     (eq_tlast),
        .eq_tvalid    (eq_tvalid),
        .eq_tready    (eq_tready),
        .axil_awaddr  (axil_awaddr),
        .axil_awvalid (axil_awvalid),
        .axil_awready (axil_awready),
        .axil_wdata   (axil_wdata),
        .axil_wstrb   (axil_wstrb),
        .axil_wvalid  (axil_wvalid),
        .axil_wready  (axil_wready),
        .axil_bresp   (axil_bresp),
        .axil_bvalid  (axil_bvalid),
        .axil_bready  (axil_bready),
        .axil_araddr  (axil_araddr),
        .axil_arvalid (axil_arvalid),
        .axil_arready (axil_arready),
        .axil_rdata   (axil_rdata),
        .axil_rresp   (axil_rresp),
        .axil_rvalid  (axil_rvalid),
        .axil_rready  (axil_rready),
        .axil_irq     (axil_irq),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .test_mode    (1'b1),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // shift clock, stopped for the capture pulses
    bit shift_clock = 1'b1;

    always begin
        #(SHIFT_PS / 2);
        if (shift_clock) begin
            clk = ~clk;
        end
    end

    // tester model
    // In shift the tester may move every functional input and reset pin, even
    // at the clk edge: no chain element takes them with scan_en high, which is
    // why they have no hold check in shift. They move at every edge and once
    // more within the cycle, and every chain must still shift as listed.
    // The TAP state and the reset synchronizer stages do take them, but they
    // are on no chain and no chain element reads them in shift.
    bit move_pins = 1'b1;

    task automatic move_functional_pins();
        rx_tdata = {$urandom, $urandom, $urandom, $urandom};
        rx_tuser = 8'($urandom);
        rx_tlast = 1'($urandom);
        rx_tvalid = 1'($urandom);
        soft_tdata = {$urandom, $urandom};
        soft_tuser = 7'($urandom);
        soft_tlast = 1'($urandom);
        soft_tvalid = 1'($urandom);
        eq_tready = 1'($urandom);
        axil_awaddr = 12'($urandom);
        axil_awvalid = 1'($urandom);
        axil_wdata = $urandom;
        axil_wstrb = 4'($urandom);
        axil_wvalid = 1'($urandom);
        axil_bready = 1'($urandom);
        axil_araddr = 12'($urandom);
        axil_arvalid = 1'($urandom);
        axil_rready = 1'($urandom);
        tms = 1'($urandom);
        tdi = 1'($urandom);
        rst_n = 1'($urandom);
        rst_axil_n = 1'($urandom);
        trst_n = 1'($urandom);
    endtask

    initial begin
        forever begin
            @(posedge clk);
            if (move_pins) begin
                move_functional_pins();
                #($urandom_range(SHIFT_PS / 20, SHIFT_PS - SHIFT_PS / 20));
                if (move_pins) begin
                    move_functional_pins();
                end
            end
        end
    end

    // In capture the tester holds the AXI4-Lite, JTAG, scan and reset pins
    // from at least one shift period before the launch pulse until scan_en
    // rises again, and strobes the outputs no earlier than one shift period
    // after the capture pulse. Their bound of one shift period and their
    // missing hold check rest on this, so the model checks it of itself.
    // +capture_move=1 moves axil_wdata between the pulses, to see the check fire.
    localparam int CAPTURE_PS = 1000;

    logic [70:0] capture_paced;
    real         capture_paced_moved = 0.0;
    real         last_capture_pulse = -1.0e9;
    int          capture_pulses = 0;
    int          protocol_errors = 0;

    assign capture_paced = {axil_awaddr, axil_awvalid, axil_wdata, axil_wstrb, axil_wvalid, axil_bready,
                            axil_araddr, axil_arvalid, axil_rready, tms, tdi, rst_n, rst_axil_n, trst_n};

    always @(capture_paced or scan_in) begin
        capture_paced_moved = $realtime;
        if (!scan_en) begin
            protocol_errors++;
            $display("capture: a paced input moved at %0t ps with scan_en low", $time);
        end
    end

    always @(posedge clk) begin
        if (!scan_en) begin
            capture_pulses++;
            last_capture_pulse = $realtime;
            if ($realtime - capture_paced_moved < SHIFT_PS) begin
                protocol_errors++;
                $display("capture: pulse at %0t ps, %0.0f ps after a paced input moved", $time,
                         $realtime - capture_paced_moved);
            end
        end
    end

    task automatic strobe_outputs();
        if ($realtime - last_capture_pulse < SHIFT_PS) begin
            protocol_errors++;
            $display("capture: outputs strobed at %0t ps, %0.0f ps after the capture pulse", $time,
                     $realtime - last_capture_pulse);
        end
    endtask

    // chain file
    string chain_file;
    string line;
    int    line_number = 0;
    int    current = -1;

    bit    seen [CHAINS];
    int    in_bit [CHAINS];
    int    out_bit [CHAINS];
    int    declared [CHAINS];
    int    flops [CHAINS];
    int    falling_flops [CHAINS];
    int    lockups [CHAINS];
    int    arrival [CHAINS];
    int    delay [CHAINS];
    bit    parity [CHAINS];

    task automatic unreadable(input string why);
        $display("SCAN FAIL");
        $fatal(1, "%s line %0d: %s: %s", chain_file, line_number, why, line);
    endtask

    function automatic void split(input string text, ref string words[$]);
        string word;

        words.delete();
        word = "";
        for (int index = 0; index < text.len(); index++) begin
            if (text[index] inside {" ", "\t", "\n", "\r"}) begin
                if (word.len() > 0) begin
                    words.push_back(word);
                end
                word = "";
            end else begin
                word = {word, text.substr(index, index)};
            end
        end
        if (word.len() > 0) begin
            words.push_back(word);
        end
    endfunction

    // a decimal number, or -1
    function automatic int number(input string word);
        if (word.len() == 0 || word.len() > 9) begin
            return -1;
        end
        for (int index = 0; index < word.len(); index++) begin
            if (!(word[index] inside {["0":"9"]})) begin
                return -1;
            end
        end
        return word.atoi();
    endfunction

    // the index of base[index], or -1
    function automatic int port_bit(input string port, input string base);
        if (port.len() < base.len() + 3 || port.substr(0, base.len()) != {base, "["}
                || port[port.len() - 1] != "]") begin
            return -1;
        end
        return number(port.substr(base.len() + 1, port.len() - 2));
    endfunction

    // Data reaches each element at a known time within the shift cycle. A
    // rising or falling edge flop passes it at its next edge. A latch passes
    // it at once while it is open, or else when it opens. The delay in shift
    // cycles then follows from the arrival at scan_out and the sample time,
    // and equals the flop count when every flop takes the rising edge.
    function automatic int next_edge(input int time_ps, input int edge_ps);
        int edge_time;

        edge_time = edge_ps;
        while (edge_time <= time_ps) begin
            edge_time += SHIFT_PS;
        end
        return edge_time;
    endfunction

    function automatic bit clock_high(input int time_ps);
        return time_ps % SHIFT_PS < SHIFT_PS / 2;
    endfunction

    task automatic read_chains();
        int    file;
        string words[$];

        for (int chain = 0; chain < CHAINS; chain++) begin
            seen[chain] = 1'b0;
        end

        file = $fopen(chain_file, "r");
        if (file == 0) begin
            $display("SCAN FAIL");
            $fatal(1, "cannot open chain file %s", chain_file);
        end

        while ($fgets(line, file) != 0) begin
            line_number++;
            split(line, words);
            if (words.size() == 0 || words[0][0] == "#") begin
                continue;
            end

            if (words[0] == "chain") begin
                if (current >= 0) begin
                    unreadable("chain before the end of the last one");
                end
                if (words.size() != 5 || number(words[1]) < 0 || number(words[4]) < 1) begin
                    unreadable("a chain line has a number, two ports and a length");
                end
                current = number(words[1]);
                if (current >= CHAINS || seen[current]) begin
                    unreadable("chain number out of range or repeated");
                end
                seen[current] = 1'b1;
                in_bit[current] = port_bit(words[2], "scan_in");
                out_bit[current] = port_bit(words[3], "scan_out");
                if (in_bit[current] != current || out_bit[current] != current) begin
                    unreadable("chain i must run from scan_in[i] to scan_out[i]");
                end
                declared[current] = number(words[4]);
                flops[current] = 0;
                falling_flops[current] = 0;
                lockups[current] = 0;
                arrival[current] = DRIVE_PS;
                parity[current] = 1'b0;
            end else if (words[0] == "flop" || words[0] == "lockup") begin
                if (current < 0) begin
                    unreadable("element outside a chain");
                end
                if (words.size() != 4) begin
                    unreadable("an element line has a name, a master and a clock root");
                end
                if (words[0] == "flop" && words[2].substr(0, 3) == "SDFH") begin
                    arrival[current] = next_edge(arrival[current], 0);
                    flops[current]++;
                    parity[current] = ~parity[current];
                end else if (words[0] == "flop" && words[2].substr(0, 3) == "SDFL") begin
                    arrival[current] = next_edge(arrival[current], SHIFT_PS / 2);
                    flops[current]++;
                    falling_flops[current]++;
                    parity[current] = ~parity[current];
                end else if (words[0] == "lockup" && words[2].substr(0, 2) == "DLL") begin
                    if (clock_high(arrival[current])) begin
                        arrival[current] = next_edge(arrival[current], SHIFT_PS / 2);
                    end
                    lockups[current]++;
                end else if (words[0] == "lockup" && words[2].substr(0, 2) == "DHL") begin
                    if (!clock_high(arrival[current])) begin
                        arrival[current] = next_edge(arrival[current], 0);
                    end
                    lockups[current]++;
                end else begin
                    unreadable("no scan flop or lockup latch of the kit");
                end
            end else if (words[0] == "end") begin
                if (current < 0 || words.size() != 1) begin
                    unreadable("end outside a chain");
                end
                if (flops[current] != declared[current]) begin
                    unreadable($sformatf("chain %0d lists %0d flops, its header %0d", current,
                                         flops[current], declared[current]));
                end
                delay[current] = (arrival[current] - SAMPLE_PS + SHIFT_PS - 1) / SHIFT_PS;
                current = -1;
            end else begin
                unreadable("unknown line");
            end
        end
        $fclose(file);

        if (current >= 0) begin
            unreadable("the file ends inside a chain");
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!seen[chain]) begin
                $display("SCAN FAIL");
                $fatal(1, "%s has no chain %0d", chain_file, chain);
            end
        end
    endtask

    // patterns
    // Each chain gets its own pattern, so that crossed chains are seen: 16
    // alternating bits, then a 31-bit LFSR seeded by the chain number.
    int shift_cycles;
    bit pattern [CHAINS][];
    bit observed [CHAINS][];

    task automatic make_patterns();
        int longest;

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (delay[chain] > longest) begin
                longest = delay[chain];
            end
        end
        shift_cycles = 2 * longest + EXTRA_BITS;

        for (int chain = 0; chain < CHAINS; chain++) begin
            logic [30:0] lfsr;

            lfsr = 31'h2A5F_0000 | 31'(chain + 1);
            pattern[chain] = new[shift_cycles];
            observed[chain] = new[shift_cycles];
            for (int cycle = 0; cycle < shift_cycles; cycle++) begin
                if (cycle < ALTERNATING_BITS) begin
                    pattern[chain][cycle] = 1'(cycle + chain);
                end else begin
                    pattern[chain][cycle] = lfsr[30];
                    lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
                end
            end
        end
    endtask

    // the delay and inversion at which scan_out repeats scan_in, over at least
    // 32 bits, or -1
    function automatic int measured_delay(input int chain, output bit inverted);
        for (int candidate = 0; candidate + 32 <= shift_cycles; candidate++) begin
            for (int flip = 0; flip < 2; flip++) begin
                bit agrees;

                agrees = 1'b1;
                for (int cycle = candidate; cycle < shift_cycles && agrees; cycle++) begin
                    agrees = observed[chain][cycle] == (pattern[chain][cycle - candidate] ^ 1'(flip));
                end
                if (agrees) begin
                    inverted = 1'(flip);
                    return candidate;
                end
            end
        end
        inverted = 1'b0;
        return -1;
    endfunction

    int failed_chains = 0;

    initial begin
        if (!$value$plusargs("chains=%s", chain_file)) begin
            $display("SCAN FAIL");
            $fatal(1, "no +chains= given");
        end
        read_chains();
        make_patterns();

        for (int cycle = 0; cycle < shift_cycles; cycle++) begin
            @(posedge clk);
            #(DRIVE_PS);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[in_bit[chain]] = pattern[chain][cycle];
            end
            #(SAMPLE_PS - DRIVE_PS);
            strobe_outputs();
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][cycle] = scan_out[out_bit[chain]];
            end
        end
        move_pins = 1'b0;

        for (int chain = 0; chain < CHAINS; chain++) begin
            int compared;
            int mismatches;
            int measured;
            bit inverted;

            compared = 0;
            mismatches = 0;
            for (int cycle = delay[chain]; cycle < shift_cycles; cycle++) begin
                compared++;
                if (observed[chain][cycle] != (pattern[chain][cycle - delay[chain]] ^ parity[chain])) begin
                    mismatches++;
                end
            end
            measured = measured_delay(chain, inverted);
            if (mismatches != 0 || compared <= declared[chain]) begin
                failed_chains++;
            end
            $display("chain %2d scan_in[%0d] to scan_out[%0d]: %0d flops (%0d falling edge), %0d lockup latches, delay %0d inversion %0d expected, %0d inversion %0d measured, %0d bits compared, %0d mismatches, %s",
                     chain, in_bit[chain], out_bit[chain], flops[chain], falling_flops[chain], lockups[chain],
                     delay[chain], parity[chain], measured, inverted, compared, mismatches,
                     mismatches == 0 && compared > declared[chain] ? "pass" : "FAIL");
        end

        // capture
        // scan_en falls a shift period after the last move, the launch and
        // capture pulses follow at the core period, and the shift clock
        // resumes after scan_en rises. What the chains then hold is not
        // compared, since the project has no capture patterns.
        @(negedge clk);
        shift_clock = 1'b0;
        #(SHIFT_PS / 2);
        scan_en = 1'b0;
        #(SHIFT_PS / 2);
        clk = 1'b1;
        #(CAPTURE_PS / 2);
        clk = 1'b0;
        if ($test$plusargs("capture_move")) begin
            axil_wdata = ~axil_wdata;
        end
        #(CAPTURE_PS / 2);
        clk = 1'b1;
        #(CAPTURE_PS / 2);
        clk = 1'b0;
        #(SHIFT_PS / 2);
        scan_en = 1'b1;
        #(SHIFT_PS / 2 - CAPTURE_PS);
        shift_clock = 1'b1;
        for (int cycle = 0; cycle < 4; cycle++) begin
            @(posedge clk);
            #(SAMPLE_PS);
            strobe_outputs();
        end
        $display("capture: %0d pulses with scan_en low, %0d protocol errors", capture_pulses, protocol_errors);
        if (capture_pulses != 2) begin
            protocol_errors++;
        end

        if (failed_chains != 0 || protocol_errors != 0) begin
            $display("SCAN FAIL");
            $fatal(1, "%0d of %0d chains differ from %s, %0d tester protocol errors", failed_chains, CHAINS,
                   chain_file, protocol_errors);
        end
        $display("SCAN PASS");
        $finish;
    end

endmodule
