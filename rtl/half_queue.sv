module half_queue #(
    parameter int TAG_WIDTH = 6
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   clear,

    output logic                   free_any,
    output logic                   free_half,
    input  logic                   alloc,
    input  logic [TAG_WIDTH-1:0]   alloc_tag,

    output logic                   fill_half,
    input  logic                   fill_end,
    input  logic                   fill_good,

    output logic                   head_valid,
    output logic                   head_half,
    output logic [TAG_WIDTH-1:0]   head_tag,
    input  logic                   discard,
    input  logic                   take,
    input  logic                   release_taken,

    output logic [1:0]             mark_in_use
);

    typedef enum logic [1:0] {
        FREE,
        FILL,
        FULL,
        TAKEN
    } half_state_t;

    half_state_t [1:0]          state;
    half_state_t [1:0]          state_next;
    logic [1:0][TAG_WIDTH-1:0]  tag;
    logic                 older;
    logic                 older_next;

    // oldest complete packet that is not yet taken
    assign head_valid = state[older] == FULL || state[!older] == FULL;
    assign head_half = state[older] == FULL ? older : !older;
    assign head_tag = tag[head_half];

    assign free_any = state[0] == FREE || state[1] == FREE;
    assign free_half = state[0] != FREE;
    assign fill_half = state[1] == FILL;

    // the top tag bit marks the buffer that a half depends on
    assign mark_in_use[0] = (state[0] != FREE && !tag[0][TAG_WIDTH-1])
                         || (state[1] != FREE && !tag[1][TAG_WIDTH-1]);
    assign mark_in_use[1] = (state[0] != FREE && tag[0][TAG_WIDTH-1])
                         || (state[1] != FREE && tag[1][TAG_WIDTH-1]);

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            state_next[h] = state[h];
            if (alloc && free_half == 1'(h)) begin
                state_next[h] = FILL;
            end
            if (fill_end && state[h] == FILL && fill_good) begin
                state_next[h] = FULL;
            end
            if (fill_end && state[h] == FILL && !fill_good) begin
                state_next[h] = FREE;
            end
            if (head_valid && head_half == 1'(h)) begin
                if (discard) begin
                    state_next[h] = FREE;
                end else if (take) begin
                    state_next[h] = TAKEN;
                end
            end
            if (release_taken && state[h] == TAKEN) begin
                state_next[h] = FREE;
            end
        end
    end

    // a half allocated while the other stays in use is the younger one
    always_comb begin
        older_next = older;
        if (state_next[0] != FREE && state_next[1] != FREE) begin
            if (alloc) begin
                older_next = !free_half;
            end
        end else if (state_next[0] != FREE) begin
            older_next = 1'b0;
        end else if (state_next[1] != FREE) begin
            older_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            state[0] <= FREE;
            state[1] <= FREE;
            older <= 1'b0;
        end else begin
            state[0] <= state_next[0];
            state[1] <= state_next[1];
            older <= older_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag[0] <= '0;
            tag[1] <= '0;
        end else if (alloc) begin
            tag[free_half] <= alloc_tag;
        end
    end

endmodule
