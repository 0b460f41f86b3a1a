package memory_faults;

    // one stuck read bit per macro, in the macro numbering of MBIST_RESULT
    bit   stuck [11];
    int   stuck_address [11];
    int   stuck_bit [11];
    logic stuck_value [11];

    function automatic int find(string text, string part);
        for (int index = 0; index + part.len() <= text.len(); index++) begin
            if (text.substr(index, index + part.len() - 1) == part) begin
                return index;
            end
        end
        return -1;
    endfunction

    // The macro number follows from the instance path, which keeps the
    // generate names in the RTL and in the netlists alike.
    function automatic int macro_number(string path);
        int place;
        string digit;
        place = find(path, "wide_macro[");
        if (place >= 0) begin
            digit = path.substr(place + 11, place + 11);
            return digit.atoi();
        end
        place = find(path, "soft_macro[");
        if (place >= 0) begin
            digit = path.substr(place + 11, place + 11);
            return 8 + digit.atoi();
        end
        if (find(path, "stats_memory") >= 0) begin
            return 10;
        end
        return -1;
    endfunction

    task automatic stick(input int macro, input int address, input int bit_index, input logic value);
        stuck[macro] = 1'b1;
        stuck_address[macro] = address;
        stuck_bit[macro] = bit_index;
        stuck_value[macro] = value;
    endtask

    task automatic clear();
        foreach (stuck[macro]) begin
            stuck[macro] = 1'b0;
        end
    endtask

endpackage
