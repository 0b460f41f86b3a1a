module tracker_seq #(
    parameter int CMUL_UNITS = 6
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         pair_valid,
    input  logic         pair_grid_half,
    input  logic         pair_soft_half,
    input  logic         pair_ce_slot,
    input  logic [1:0]   pair_slot,
    input  logic [3:0]   pair_sym,
    output logic         pair_take,
    output logic         pair_done,

    input  logic         rx_sync,
    input  logic         soft_sync,
    input  logic         rx_drop,
    input  logic         soft_drop,
    input  logic         grid_discard,
    input  logic         soft_discard,

    output logic [95:0]  coef,
    output logic         pass_start,
    output logic         pass_last,
    output logic         pass_grid_half,
    output logic         pass_ce_slot,
    output logic         pass_soft_half,
    output logic [15:0]  pass_sigma2,
    output logic [6:0]   pass_eq_header,
    input  logic         pass_done,
    input  logic         pass_busy,
    input  logic [31:0]  r0,
    input  logic [63:0]  r1,
    input  logic [63:0]  r2,
    input  logic [63:0]  pm,
    input  logic [63:0]  p0,
    input  logic [63:0]  pp,

    output logic         solve_start,
    output logic [31:0]  solve_thresh,
    input  logic         solve_done,
    input  logic [95:0]  solve_coef,
    input  logic         solve_held,

    input  logic [1:0]   cfg_iter,
    input  logic [15:0]  cfg_sigma2,
    input  logic [31:0]  cfg_thresh,
    input  logic         cfg_coef_reset,
    output logic         coef_reset_ack,

    output logic         ev_symbol_done,
    output logic         ev_flagged,
    output logic         ev_drop,
    output logic         ev_slot_done,
    output logic         st_busy,
    output logic         st_rx_sync,
    output logic         st_soft_sync,
    output logic [1:0]   st_iter,
    output logic [15:0]  cnt_rx_drop,
    output logic [15:0]  cnt_soft_drop,
    output logic [15:0]  cnt_grid_discard,
    output logic [15:0]  cnt_soft_discard,
    output logic [31:0]  cnt_symbols,
    output logic [9:0]   last_info,

    output logic         stats_wr,
    output logic [5:0]   stats_wr_word,
    output logic [255:0] stats_wr_data,

    input  logic         mbist_hold,
    input  logic         mbist_restart,
    output logic         core_idle
);

    localparam logic [1:0] DEFAULT_ITER = CMUL_UNITS >= 5 ? 2'd3 : 2'd2;
    localparam logic [95:0] IDENTITY = {32'd0, 32'd16384, 32'd0};
    localparam logic [3:0] LAST_SYM = 4'd13;

    typedef enum logic [2:0] {
        IDLE,
        PASS_START,
        PASS_WAIT,
        SOLVE_WAIT,
        WRITE,
        FINISH
    } state_t;

    state_t     state;
    logic [1:0] iterations;
    logic [1:0] iteration;
    logic [1:0] slot;
    logic [3:0] sym;
    logic       have_previous;
    logic [1:0] previous_slot;
    logic       flagged;
    logic       held;
    logic [1:0] word;
    logic       slot_start;
    logic [1:0] slot_iterations;
    logic       final_iteration;
    logic       first_iteration;
    logic       last_word;

    assign pair_take = state == IDLE && pair_valid && !mbist_hold;
    assign slot_start = !have_previous || pair_slot != previous_slot;
    assign slot_iterations = cfg_iter != 2'd0 && cfg_iter < DEFAULT_ITER ? cfg_iter : DEFAULT_ITER;
    assign final_iteration = iteration == iterations;
    assign first_iteration = iteration == 2'd1;

    // final words 4 sym and 4 sym + 1, first-solve words 4 sym + 2 and 4 sym + 3
    assign last_word = first_iteration ? word == 2'd3 : word == 2'd1;

    // symbol sequence
    always_ff @(posedge clk) begin
        if (!rst_n || mbist_restart) begin
            state <= IDLE;
            iteration <= 2'd0;
            word <= 2'd0;
            flagged <= 1'b0;
            held <= 1'b0;
            pass_start <= 1'b0;
            solve_start <= 1'b0;
            pair_done <= 1'b0;
        end else begin
            pass_start <= 1'b0;
            solve_start <= 1'b0;
            pair_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (pair_take) begin
                        state <= PASS_START;
                        iteration <= 2'd1;
                        flagged <= 1'b0;
                    end
                end

                PASS_START: begin
                    if (!pass_busy) begin
                        pass_start <= 1'b1;
                        state <= PASS_WAIT;
                    end
                end

                PASS_WAIT: begin
                    if (pass_done) begin
                        pair_done <= final_iteration;
                        solve_start <= 1'b1;
                        state <= SOLVE_WAIT;
                    end
                end

                SOLVE_WAIT: begin
                    if (solve_done) begin
                        held <= solve_held;
                        flagged <= flagged || solve_held;
                        word <= final_iteration ? 2'd0 : 2'd2;
                        if (first_iteration || final_iteration) begin
                            state <= WRITE;
                        end else begin
                            iteration <= iteration + 2'd1;
                            state <= PASS_START;
                        end
                    end
                end

                WRITE: begin
                    word <= word + 2'd1;
                    if (last_word && final_iteration) begin
                        state <= FINISH;
                    end else if (last_word) begin
                        iteration <= iteration + 2'd1;
                        state <= PASS_START;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // pair and slot-start settings
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pass_grid_half <= 1'b0;
            pass_ce_slot <= 1'b0;
            pass_soft_half <= 1'b0;
            slot <= 2'd0;
            sym <= 4'd0;
            iterations <= 2'd0;
            pass_sigma2 <= 16'd0;
            solve_thresh <= 32'd0;
        end else if (pair_take) begin
            pass_grid_half <= pair_grid_half;
            pass_ce_slot <= pair_ce_slot;
            pass_soft_half <= pair_soft_half;
            slot <= pair_slot;
            sym <= pair_sym;
            if (slot_start) begin
                iterations <= slot_iterations;
                pass_sigma2 <= cfg_sigma2;
                solve_thresh <= cfg_thresh;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || mbist_restart) begin
            have_previous <= 1'b0;
            previous_slot <= 2'd0;
        end else if (pair_take) begin
            have_previous <= 1'b1;
            previous_slot <= pair_slot;
        end
    end

    assign pass_last = final_iteration;
    assign pass_eq_header = {slot, sym, sym == 4'd0};

    // coefficient carry
    logic coef_reset_taken;

    assign coef_reset_taken = pair_take && slot_start && cfg_coef_reset;

    always_ff @(posedge clk) begin
        if (!rst_n || mbist_restart) begin
            coef <= IDENTITY;
        end else if (coef_reset_taken) begin
            coef <= IDENTITY;
        end else if (state == SOLVE_WAIT && solve_done) begin
            coef <= solve_coef;
        end else if (state == FINISH && flagged) begin
            coef <= IDENTITY;
        end
    end

    // statistics words
    // The word address already holds sym, so the info field reads it from
    // stats_wr_word instead of a second register. The top 23 bits are zero.
    logic [223:0] even_body;
    logic [223:0] odd_body;
    logic [1:0]   stats_wr_slot;
    logic [1:0]   stats_wr_iteration;
    logic         stats_wr_held;
    logic [223:0] stats_wr_body;

    assign even_body = {p0, r2, r1, r0};
    assign odd_body = {coef, pp, pm};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stats_wr <= 1'b0;
            stats_wr_word <= 6'd0;
            stats_wr_slot <= 2'd0;
            stats_wr_iteration <= 2'd0;
            stats_wr_held <= 1'b0;
            stats_wr_body <= '0;
        end else begin
            stats_wr <= state == WRITE;
            if (state == WRITE) begin
                stats_wr_word <= {sym, word};
                stats_wr_slot <= slot;
                stats_wr_iteration <= iteration;
                stats_wr_held <= held;
                stats_wr_body <= word[0] ? odd_body : even_body;
            end
        end
    end

    assign stats_wr_data = {23'd0, stats_wr_slot, stats_wr_word[5:2], stats_wr_iteration, stats_wr_held, stats_wr_body};

    // symbol results
    logic symbol_done;

    assign symbol_done = state == FINISH;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cnt_symbols <= 32'd0;
            last_info <= 10'd0;
        end else if (symbol_done) begin
            cnt_symbols <= cnt_symbols + 32'd1;
            last_info <= {iterations, 1'b0, slot, sym, flagged};
        end
    end

    // drop and discard counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cnt_rx_drop <= 16'd0;
            cnt_soft_drop <= 16'd0;
            cnt_grid_discard <= 16'd0;
            cnt_soft_discard <= 16'd0;
        end else begin
            if (rx_drop && cnt_rx_drop != 16'hFFFF) begin
                cnt_rx_drop <= cnt_rx_drop + 16'd1;
            end
            if (soft_drop && cnt_soft_drop != 16'hFFFF) begin
                cnt_soft_drop <= cnt_soft_drop + 16'd1;
            end
            if (grid_discard && cnt_grid_discard != 16'hFFFF) begin
                cnt_grid_discard <= cnt_grid_discard + 16'd1;
            end
            if (soft_discard && cnt_soft_discard != 16'hFFFF) begin
                cnt_soft_discard <= cnt_soft_discard + 16'd1;
            end
        end
    end

    // events are held two cycles so that exactly one clk_axil edge samples them
    logic [4:0] event_now;
    logic [4:0] event_previous;
    logic [4:0] event_held;

    assign event_now = {
        coef_reset_taken,
        symbol_done && sym == LAST_SYM,
        rx_drop || soft_drop || grid_discard || soft_discard,
        symbol_done && flagged,
        symbol_done
    };

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_previous <= 5'd0;
            event_held <= 5'd0;
        end else begin
            event_previous <= event_now;
            event_held <= event_now | event_previous;
        end
    end

    assign ev_symbol_done = event_held[0];
    assign ev_flagged = event_held[1];
    assign ev_drop = event_held[2];
    assign ev_slot_done = event_held[3];
    assign coef_reset_ack = event_held[4];

    // status
    assign st_busy = state != IDLE || pass_busy;
    assign st_rx_sync = rx_sync;
    assign st_soft_sync = soft_sync;
    assign st_iter = iterations;

    // a symbol in flight, its output included, finishes before the memory test
    assign core_idle = state == IDLE && !pass_busy;

endmodule
