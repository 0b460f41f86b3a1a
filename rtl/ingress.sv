module ingress (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         mbist_hold,
    input  logic         mbist_restart,

    input  logic [127:0] rx_tdata,
    input  logic [7:0]   rx_tuser,
    input  logic         rx_tlast,
    input  logic         rx_tvalid,
    input  logic         rx_tready,
    output logic         rx_ready,

    input  logic [63:0]  soft_tdata,
    input  logic [6:0]   soft_tuser,
    input  logic         soft_tlast,
    input  logic         soft_tvalid,
    input  logic         soft_tready,
    output logic         soft_ready,

    output logic         grid_wr,
    output logic         grid_wr_half,
    output logic         ce_wr,
    output logic         ce_wr_slot,
    output logic [8:0]   rx_wr_beat,
    output logic [127:0] rx_wr_data,
    output logic         soft_wr,
    output logic         soft_wr_half,
    output logic [7:0]   soft_wr_beat,
    output logic [63:0]  soft_wr_data,

    output logic         pair_valid,
    output logic         pair_grid_half,
    output logic         pair_soft_half,
    output logic         pair_ce_slot,
    output logic [1:0]   pair_slot,
    output logic [3:0]   pair_sym,
    input  logic         pair_take,
    input  logic         pair_done,

    output logic         rx_sync,
    output logic         soft_sync,
    output logic         rx_drop,
    output logic         soft_drop,
    output logic         grid_discard,
    output logic         soft_discard
);

    localparam int RX_BEATS = 396;
    localparam int SOFT_BEATS = 198;
    localparam logic [3:0] LAST_SYM = 4'd13;

    typedef enum logic [1:0] {
        SKIP,
        CE,
        GRID
    } rx_mode_t;

    // port buffers
    logic         rx_head_valid;
    logic [127:0] rx_head_data;
    logic [7:0]   rx_head_user;
    logic         rx_head_last;
    logic         rx_take;
    logic         soft_head_valid;
    logic [63:0]  soft_head_data;
    logic [6:0]   soft_head_user;
    logic         soft_head_last;
    logic         soft_take;

    ingress_skid #(
        .WIDTH (137)
    ) rx_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (mbist_restart),
        .in_valid  (rx_tvalid && rx_tready),
        .in_data   ({rx_tlast, rx_tuser, rx_tdata}),
        .in_ready  (rx_ready),
        .out_valid (rx_head_valid),
        .out_data  ({rx_head_last, rx_head_user, rx_head_data}),
        .out_take  (rx_take)
    );

    ingress_skid #(
        .WIDTH (72)
    ) soft_skid (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (mbist_restart),
        .in_valid  (soft_tvalid && soft_tready),
        .in_data   ({soft_tlast, soft_tuser, soft_tdata}),
        .in_ready  (soft_ready),
        .out_valid (soft_head_valid),
        .out_data  ({soft_head_last, soft_head_user, soft_head_data}),
        .out_take  (soft_take)
    );

    // buffer bookkeeping
    logic        grid_free_any;
    logic        grid_free_half;
    logic        grid_alloc;
    logic        grid_fill_half;
    logic        grid_fill_end;
    logic        grid_fill_good;
    logic        grid_oldest_valid;
    logic        grid_oldest_half;
    logic [6:0]  grid_oldest_tag;
    logic [1:0]  ce_in_use;
    logic        soft_free_any;
    logic        soft_free_half;
    logic        soft_alloc;
    logic        soft_fill_half;
    logic        soft_fill_end;
    logic        soft_fill_good;
    logic        soft_oldest_valid;
    logic        soft_oldest_half;
    logic [5:0]  soft_oldest_tag;
    logic        grid_discard_now;
    logic        soft_discard_now;
    // soft halves depend on no other buffer
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0]  soft_mark_in_use;
    /* verilator lint_on UNUSEDSIGNAL */

    // rx stream state
    logic        rx_in_packet;
    rx_mode_t    rx_mode;
    logic [8:0]  rx_beat;
    logic        rx_in_sync;
    logic [1:0]  rx_slot;
    logic [3:0]  rx_next_sym;
    logic        rx_ce_slot;
    logic        rx_ce_fill;
    logic [3:0]  rx_fill_sym;
    logic [1:0]  rx_fill_slot;

    // rx packet header
    logic        rx_user_sos;
    logic        rx_user_ce;
    logic [3:0]  rx_user_sym;
    logic [1:0]  rx_user_slot;
    logic        rx_well_formed;
    logic        rx_is_start;
    logic        rx_is_expected;
    logic        rx_first;
    logic        ce_alloc_ok;
    logic        ce_alloc_slot;
    logic        rx_stall;
    logic        rx_length_ok;
    logic        rx_drop_now;
    logic        grid_write;
    logic        grid_write_half;
    logic        ce_write;
    logic        ce_write_slot;
    logic [8:0]  rx_write_beat;

    assign rx_user_sos = rx_head_user[0];
    assign rx_user_ce = rx_head_user[1];
    assign rx_user_sym = rx_head_user[5:2];
    assign rx_user_slot = rx_head_user[7:6];

    assign rx_well_formed = rx_user_sos == rx_user_ce
                         && rx_user_sym <= LAST_SYM
                         && !(rx_user_ce && rx_user_sym != 4'd0);
    assign rx_is_start = rx_well_formed && rx_user_ce;
    assign rx_is_expected = rx_well_formed
                         && !rx_user_ce
                         && rx_in_sync
                         && rx_user_slot == rx_slot
                         && rx_user_sym == rx_next_sym;
    assign rx_first = !rx_in_packet;

    // A channel-estimate buffer is busy while a grid packet of its slot is held.
    // A slot-start packet leaves the current slot, so that slot's buffer can be
    // taken again when none of its grid packets is left.
    assign ce_alloc_ok = !ce_in_use[0] || !ce_in_use[1];
    assign ce_alloc_slot = !ce_in_use[!rx_ce_slot] ? !rx_ce_slot : rx_ce_slot;

    // wait at the first beat until the packet has somewhere to go
    assign rx_stall = rx_first
                   && !rx_head_last
                   && ((rx_is_start && !ce_alloc_ok) || (rx_is_expected && !grid_free_any));
    assign rx_take = rx_head_valid && !rx_stall && !mbist_hold;

    assign rx_length_ok = rx_beat == 9'(RX_BEATS - 1);

    always_comb begin
        grid_alloc = 1'b0;
        grid_fill_end = 1'b0;
        grid_fill_good = 1'b0;
        grid_write = 1'b0;
        grid_write_half = grid_fill_half;
        ce_write = 1'b0;
        ce_write_slot = rx_ce_fill;
        rx_write_beat = rx_beat;
        rx_drop_now = 1'b0;
        if (rx_take && rx_first) begin
            rx_write_beat = 9'd0;
            if (rx_is_start) begin
                ce_write = !rx_head_last;
                ce_write_slot = ce_alloc_slot;
                rx_drop_now = rx_head_last;
            end else if (rx_is_expected) begin
                grid_alloc = !rx_head_last;
                grid_write = !rx_head_last;
                grid_write_half = grid_free_half;
                rx_drop_now = rx_head_last;
            end else begin
                rx_drop_now = rx_in_sync;
            end
        end else if (rx_take && rx_mode != SKIP) begin
            grid_write = rx_mode == GRID && rx_beat < 9'(RX_BEATS);
            ce_write = rx_mode == CE && rx_beat < 9'(RX_BEATS);
            if (rx_head_last) begin
                grid_fill_end = rx_mode == GRID;
                grid_fill_good = rx_length_ok;
                rx_drop_now = !rx_length_ok;
            end
        end
    end

    // the write is registered once more on its way to the macros
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grid_wr <= 1'b0;
            ce_wr <= 1'b0;
        end else begin
            grid_wr <= grid_write;
            ce_wr <= ce_write;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grid_wr_half <= 1'b0;
            ce_wr_slot <= 1'b0;
            rx_wr_beat <= 9'd0;
            rx_wr_data <= '0;
        end else if (grid_write || ce_write) begin
            grid_wr_half <= grid_write_half;
            ce_wr_slot <= ce_write_slot;
            rx_wr_beat <= rx_write_beat;
            rx_wr_data <= rx_head_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || mbist_restart) begin
            rx_in_packet <= 1'b0;
            rx_mode <= SKIP;
            rx_beat <= 9'd0;
            rx_ce_fill <= 1'b0;
            rx_fill_sym <= 4'd0;
            rx_fill_slot <= 2'd0;
        end else if (rx_take) begin
            rx_in_packet <= !rx_head_last;
            if (rx_first) begin
                rx_beat <= 9'd1;
                rx_fill_sym <= rx_user_sym;
                rx_fill_slot <= rx_user_slot;
                if (rx_is_start) begin
                    rx_mode <= CE;
                    rx_ce_fill <= ce_alloc_slot;
                end else if (rx_is_expected) begin
                    rx_mode <= GRID;
                end else begin
                    rx_mode <= SKIP;
                end
            end else if (rx_beat != 9'(RX_BEATS)) begin
                rx_beat <= rx_beat + 9'd1;
            end
        end
    end

    // sync state follows each packet once its length is known
    always_ff @(posedge clk) begin
        if (!rst_n || mbist_restart) begin
            rx_in_sync <= 1'b0;
            rx_slot <= 2'd0;
            rx_next_sym <= 4'd0;
            rx_ce_slot <= 1'b0;
        end else if (rx_drop_now) begin
            rx_in_sync <= 1'b0;
        end else if (rx_take && !rx_first && rx_head_last) begin
            if (rx_mode == CE) begin
                rx_in_sync <= 1'b1;
                rx_slot <= rx_fill_slot;
                rx_next_sym <= 4'd0;
                rx_ce_slot <= rx_ce_fill;
            end else if (rx_mode == GRID) begin
                rx_next_sym <= rx_fill_sym + 4'd1;
            end
        end
    end

    half_queue #(
        .TAG_WIDTH (7)
    ) grid_queue (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (mbist_restart),
        .free_any      (grid_free_any),
        .free_half     (grid_free_half),
        .alloc         (grid_alloc),
        .alloc_tag     ({rx_ce_slot, rx_user_slot, rx_user_sym}),
        .fill_half     (grid_fill_half),
        .fill_end      (grid_fill_end),
        .fill_good     (grid_fill_good),
        .head_valid    (grid_oldest_valid),
        .head_half     (grid_oldest_half),
        .head_tag      (grid_oldest_tag),
        .discard       (grid_discard_now),
        .take          (pair_take),
        .release_taken (pair_done),
        .mark_in_use   (ce_in_use)
    );

    // soft stream state
    logic        soft_in_packet;
    logic        soft_skip;
    logic [7:0]  soft_beat;
    logic        soft_in_sync;
    logic [1:0]  soft_slot;
    logic [3:0]  soft_next_sym;
    logic [3:0]  soft_fill_sym;
    logic [1:0]  soft_fill_slot;

    // soft packet header
    logic        soft_user_sos;
    logic [3:0]  soft_user_sym;
    logic [1:0]  soft_user_slot;
    logic        soft_well_formed;
    logic        soft_is_start;
    logic        soft_is_expected;
    logic        soft_accept;
    logic        soft_first;
    logic        soft_stall;
    logic        soft_length_ok;
    logic        soft_drop_now;
    logic        soft_write;
    logic        soft_write_half;
    logic [7:0]  soft_write_beat;

    assign soft_user_sos = soft_head_user[0];
    assign soft_user_sym = soft_head_user[4:1];
    assign soft_user_slot = soft_head_user[6:5];

    assign soft_well_formed = soft_user_sos == (soft_user_sym == 4'd0)
                           && soft_user_sym <= LAST_SYM;
    assign soft_is_start = soft_well_formed && soft_user_sos;
    assign soft_is_expected = soft_well_formed
                           && soft_in_sync
                           && soft_user_slot == soft_slot
                           && soft_user_sym == soft_next_sym;
    assign soft_accept = soft_is_start || soft_is_expected;
    assign soft_first = !soft_in_packet;

    assign soft_stall = soft_first && !soft_head_last && soft_accept && !soft_free_any;
    assign soft_take = soft_head_valid && !soft_stall && !mbist_hold;

    assign soft_length_ok = soft_beat == 8'(SOFT_BEATS - 1);

    always_comb begin
        soft_alloc = 1'b0;
        soft_fill_end = 1'b0;
        soft_fill_good = 1'b0;
        soft_write = 1'b0;
        soft_write_half = soft_fill_half;
        soft_write_beat = soft_beat;
        soft_drop_now = 1'b0;
        if (soft_take && soft_first) begin
            soft_write_beat = 8'd0;
            if (soft_accept) begin
                soft_alloc = !soft_head_last;
                soft_write = !soft_head_last;
                soft_write_half = soft_free_half;
                soft_drop_now = soft_head_last;
            end else begin
                soft_drop_now = soft_in_sync;
            end
        end else if (soft_take && !soft_skip) begin
            soft_write = soft_beat < 8'(SOFT_BEATS);
            if (soft_head_last) begin
                soft_fill_end = 1'b1;
                soft_fill_good = soft_length_ok;
                soft_drop_now = !soft_length_ok;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            soft_wr <= 1'b0;
        end else begin
            soft_wr <= soft_write;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            soft_wr_half <= 1'b0;
            soft_wr_beat <= 8'd0;
            soft_wr_data <= '0;
        end else if (soft_write) begin
            soft_wr_half <= soft_write_half;
            soft_wr_beat <= soft_write_beat;
            soft_wr_data <= soft_head_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || mbist_restart) begin
            soft_in_packet <= 1'b0;
            soft_skip <= 1'b1;
            soft_beat <= 8'd0;
            soft_fill_sym <= 4'd0;
            soft_fill_slot <= 2'd0;
        end else if (soft_take) begin
            soft_in_packet <= !soft_head_last;
            if (soft_first) begin
                soft_skip <= !soft_accept;
                soft_beat <= 8'd1;
                soft_fill_sym <= soft_user_sym;
                soft_fill_slot <= soft_user_slot;
            end else if (soft_beat != 8'(SOFT_BEATS)) begin
                soft_beat <= soft_beat + 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || mbist_restart) begin
            soft_in_sync <= 1'b0;
            soft_slot <= 2'd0;
            soft_next_sym <= 4'd0;
        end else if (soft_drop_now) begin
            soft_in_sync <= 1'b0;
        end else if (soft_fill_end) begin
            soft_in_sync <= 1'b1;
            soft_slot <= soft_fill_slot;
            soft_next_sym <= soft_fill_sym + 4'd1;
        end
    end

    half_queue #(
        .TAG_WIDTH (6)
    ) soft_queue (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (mbist_restart),
        .free_any      (soft_free_any),
        .free_half     (soft_free_half),
        .alloc         (soft_alloc),
        .alloc_tag     ({soft_user_slot, soft_user_sym}),
        .fill_half     (soft_fill_half),
        .fill_end      (soft_fill_end),
        .fill_good     (soft_fill_good),
        .head_valid    (soft_oldest_valid),
        .head_half     (soft_oldest_half),
        .head_tag      (soft_oldest_tag),
        .discard       (soft_discard_now),
        .take          (pair_take),
        .release_taken (pair_done),
        .mark_in_use   (soft_mark_in_use)
    );

    // pairing of the oldest grid and soft packets
    logic [1:0] oldest_grid_slot;
    logic [3:0] oldest_grid_sym;
    logic [1:0] oldest_soft_slot;
    logic [3:0] oldest_soft_sym;
    logic [1:0] slot_ahead;
    logic       both_ready;
    logic       tags_match;
    logic       grid_is_older;

    assign oldest_grid_slot = grid_oldest_tag[5:4];
    assign oldest_grid_sym = grid_oldest_tag[3:0];
    assign oldest_soft_slot = soft_oldest_tag[5:4];
    assign oldest_soft_sym = soft_oldest_tag[3:0];

    // slots compare modulo 4, so a soft slot one or two ahead makes the grid older
    assign slot_ahead = oldest_soft_slot - oldest_grid_slot;
    assign both_ready = grid_oldest_valid && soft_oldest_valid;
    assign tags_match = slot_ahead == 2'd0 && oldest_grid_sym == oldest_soft_sym;
    assign grid_is_older = slot_ahead == 2'd0 ? oldest_grid_sym < oldest_soft_sym : slot_ahead != 2'd3;

    assign pair_valid = both_ready && tags_match;
    assign pair_grid_half = grid_oldest_half;
    assign pair_soft_half = soft_oldest_half;
    assign pair_ce_slot = grid_oldest_tag[6];
    assign pair_slot = oldest_grid_slot;
    assign pair_sym = oldest_grid_sym;

    assign grid_discard_now = both_ready && !tags_match && grid_is_older;
    assign soft_discard_now = both_ready && !tags_match && !grid_is_older;

    // event pulses for the counters
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rx_drop <= 1'b0;
            soft_drop <= 1'b0;
            grid_discard <= 1'b0;
            soft_discard <= 1'b0;
        end else begin
            rx_drop <= rx_drop_now;
            soft_drop <= soft_drop_now;
            grid_discard <= grid_discard_now;
            soft_discard <= soft_discard_now;
        end
    end

    assign rx_sync = rx_in_sync;
    assign soft_sync = soft_in_sync;

endmodule
