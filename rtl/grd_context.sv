// Context former of the pair loop
//
// We keep pixel windows on rows y-1 and y-2 that move two pixels with every
// pair issued, and the decided pixels of row y from five pixels back. The
// pixels of the pair before are open and left to the byte lanes of the state
// words. The pixels of the pair two back are decided in the cycle the
// contexts are formed, so we hand over their bit masks and the state bank
// puts them in last, next to the macros.
module grd_context
    import grd_pkg::*;
(
    input  logic        clock,
    input  logic        reset_n,

    input  logic        band_start,
    input  logic [1:0]  band_template,
    input  logic [7:0]  band_at_x,
    input  logic [7:0]  band_at_y,
    input  logic [14:0] band_width,
    input  logic        row_start,
    input  logic        row_copy,
    input  logic        typical_issue,
    output logic        row_issued,

    input  logic [31:0] above_one,
    input  logic [31:0] above_two,
    input  logic        above_valid,
    output logic        above_take,

    input  logic        loop_advance,
    input  logic [1:0]  pair_pixels,
    output logic        issue_hold,

    output logic        s0_valid,
    output logic        s0_typical,
    output logic        s0_second,
    output logic [12:0] s0_early_first,
    output logic [12:0] s0_early_second,
    output logic [12:0] s0_late_a_first,
    output logic [12:0] s0_late_b_first,
    output logic [12:0] s0_late_a_second,
    output logic [12:0] s0_late_b_second
);

    // Local copy of the template, one cycle behind band_start and long
    // before the first pair, so that the context mux has a near select
    logic [1:0] template;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            template <= 2'd1;
        end else begin
            template <= band_template;
        end
    end

    // Row sizes
    logic [13:0] pair_count;
    logic [9:0]  word_count;

    assign pair_count = 14'((16'(band_width) + 16'd1) >> 1);
    assign word_count = 10'((16'(band_width) + 16'd31) >> 5);

    // Row and pair state
    logic        row_loading;
    logic        row_running;
    logic        typical_pending;
    logic [12:0] pair_index;
    logic [9:0]  words_left;
    logic [4:0]  stage_count;
    logic [47:0] one_window;
    logic [47:0] two_window;
    logic [31:0] one_stage;
    logic [31:0] two_stage;
    logic [11:0] history;

    // Stage refill, straight into the window when the stage runs empty on an issue
    logic        need_word;
    logic        window_ready;
    logic [31:0] one_source;
    logic [31:0] two_source;
    logic [4:0]  count_source;
    logic        issue;
    logic        issue_pair;
    logic        last_pair;

    assign need_word = stage_count == 5'd0 && words_left != 10'd0;
    assign window_ready = !need_word || above_valid;
    assign issue_hold = row_running && !window_ready;
    assign s0_valid = row_running || (typical_pending && !row_loading);
    assign s0_typical = !row_running;
    assign issue = loop_advance && s0_valid;
    assign issue_pair = issue && row_running;
    assign last_pair = {1'b0, pair_index} == pair_count - 14'd1;
    assign above_take = (row_loading || (row_running && need_word)) && above_valid;

    always_comb begin
        if (stage_count != 5'd0) begin
            one_source = one_stage;
            two_source = two_stage;
            count_source = stage_count;
        end else if (words_left != 10'd0) begin
            one_source = above_one;
            two_source = above_two;
            count_source = 5'd16;
        end else begin
            one_source = 32'd0;
            two_source = 32'd0;
            count_source = 5'd16;
        end
    end

    // Late pixels of the pair two back
    logic late_started;
    logic late_first;
    logic late_second;

    assign late_started = pair_index >= 13'd2;
    assign late_first = late_started && pair_pixels[0];
    assign late_second = late_started && pair_pixels[1];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            row_loading <= 1'b0;
            row_running <= 1'b0;
            typical_pending <= 1'b0;
            row_issued <= 1'b0;
            pair_index <= 13'd0;
            words_left <= 10'd0;
            stage_count <= 5'd0;
            one_window <= 48'd0;
            two_window <= 48'd0;
            one_stage <= 32'd0;
            two_stage <= 32'd0;
            history <= 12'd0;
        end else begin
            row_issued <= 1'b0;
            if (band_start) begin
                row_loading <= 1'b0;
                row_running <= 1'b0;
                typical_pending <= 1'b0;
            end else if (row_start && !row_copy) begin
                row_loading <= 1'b1;
                pair_index <= 13'd0;
                words_left <= word_count;
                stage_count <= 5'd0;
                history <= 12'd0;
            end else if (row_loading) begin
                if (above_valid) begin
                    one_window <= {above_one, 16'd0};
                    two_window <= {above_two, 16'd0};
                    words_left <= words_left - 10'd1;
                    row_loading <= 1'b0;
                    row_running <= 1'b1;
                end
            end else if (row_running) begin
                if (issue_pair) begin
                    one_window <= {one_source[1:0], one_window[47:2]};
                    two_window <= {two_source[1:0], two_window[47:2]};
                    one_stage <= one_source >> 2;
                    two_stage <= two_source >> 2;
                    stage_count <= count_source - 5'd1;
                    if (need_word) begin
                        words_left <= words_left - 10'd1;
                    end
                    history <= {history[9:0], late_first, late_second};
                    pair_index <= pair_index + 13'd1;
                    if (last_pair) begin
                        row_running <= 1'b0;
                        row_issued <= 1'b1;
                    end
                end else if (need_word && above_valid) begin
                    one_stage <= above_one;
                    two_stage <= above_two;
                    stage_count <= 5'd16;
                    words_left <= words_left - 10'd1;
                end
            end
            if (typical_issue) begin
                typical_pending <= 1'b1;
            end else if (issue && !row_running) begin
                typical_pending <= 1'b0;
            end
        end
    end

    // Pixels around the pair: one(k) is pixel 2n+k of row y-1, two(k) of row y-2
    logic [32:0] one;
    logic [32:0] two;

    assign one = one_window[32:0];
    assign two = two_window[32:0];

    // Adaptive pixel settings, decoded into one-hot masks of the windows and
    // the row y history. They change only at a start, and a mask needs no
    // select of high fanout in front of the write buffer's read compare.
    // The second pixel's adaptive pixel lies one place to the right of the
    // first's, so its masks are the first's shifted by one; only the bits
    // without a counterpart in the first's masks are registers of their own.
    // Separate registers for the shared bits would hold the same values, and
    // synthesis merges them.
    logic signed [7:0] at_x;
    logic              at_row_one;
    logic              at_row_two;
    logic              at_row_y;
    logic [32:0]       one_mask_first;
    logic [32:0]       one_mask_second;
    logic [32:0]       two_mask_first;
    logic [32:0]       two_mask_second;
    logic [11:0]       history_mask_first;
    logic [11:0]       history_mask_second;
    logic              one_mask_second_low;
    logic              two_mask_second_low;
    logic              history_mask_second_high;
    logic              at_late_first_a;
    logic              at_late_second_a;
    logic              at_late_second_b;

    assign at_x = signed'(band_at_x);
    assign at_row_one = band_at_y == 8'hFF;
    assign at_row_two = band_at_y == 8'hFE;
    assign at_row_y = !at_row_one && !at_row_two;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            one_mask_first <= 33'd0;
            two_mask_first <= 33'd0;
            history_mask_first <= 12'd0;
            one_mask_second_low <= 1'b0;
            two_mask_second_low <= 1'b0;
            history_mask_second_high <= 1'b0;
            at_late_first_a <= 1'b0;
            at_late_second_a <= 1'b0;
        end else begin
            one_mask_first <= at_row_one ? 33'd1 << 6'(at_x + 8'sd16) : 33'd0;
            two_mask_first <= at_row_two ? 33'd1 << 6'(at_x + 8'sd16) : 33'd0;
            history_mask_first <= (at_row_y && at_x <= -8'sd5) ? 12'd1 << 4'(-at_x - 8'sd5) : 12'd0;
            one_mask_second_low <= at_row_one && 6'(at_x + 8'sd17) == 6'd0;
            two_mask_second_low <= at_row_two && 6'(at_x + 8'sd17) == 6'd0;
            history_mask_second_high <= at_row_y && at_x <= -8'sd6 && 4'(-at_x - 8'sd6) == 4'd11;
            at_late_first_a <= at_row_y && at_x == -8'sd4;
            at_late_second_a <= at_row_y && at_x == -8'sd5;
        end
    end

    // Pixel 2n+k+1 for the second is pixel 2n+k for the first in the windows,
    // and history bit j for the second is bit j+1 for the first
    assign one_mask_second = {one_mask_first[31:0], one_mask_second_low};
    assign two_mask_second = {two_mask_first[31:0], two_mask_second_low};
    assign history_mask_second = {history_mask_second_high, history_mask_first[11:1]};
    assign at_late_second_b = at_late_first_a;

    // Adaptive pixel, from the windows or the decided pixels of row y
    logic at_first;
    logic at_second;

    assign at_first = |(one & one_mask_first) || |(two & two_mask_first) || |(history & history_mask_first);
    assign at_second = |(one & one_mask_second) || |(two & two_mask_second) || |(history & history_mask_second);

    // Contexts with the open and late pixels at 0; late_a marks pixel 2n-4, late_b pixel 2n-3
    logic [12:0] early_first;
    logic [12:0] early_second;
    logic [12:0] late_a_first;
    logic [12:0] late_b_first;
    logic [12:0] late_a_second;
    logic [12:0] late_b_second;

    always_comb begin
        early_first = 13'd0;
        early_second = 13'd0;
        late_a_first = 13'd0;
        late_b_first = 13'd0;
        late_a_second = 13'd0;
        late_b_second = 13'd0;
        case (template)
            2'd1: begin
                early_first = {two[15], two[16], two[17], two[18], one[14], one[15], one[16], one[17], one[18], at_first, 3'b000};
                early_second = {two[16], two[17], two[18], two[19], one[15], one[16], one[17], one[18], one[19], at_second, 3'b000};
                late_b_first[2] = 1'b1;
                late_a_first[3] = at_late_first_a;
                late_a_second[3] = at_late_second_a;
                late_b_second[3] = at_late_second_b;
            end
            2'd2: begin
                early_first = {3'b000, two[15], two[16], two[17], one[14], one[15], one[16], one[17], at_first, 2'b00};
                early_second = {3'b000, two[16], two[17], two[18], one[15], one[16], one[17], one[18], at_second, 2'b00};
                late_a_first[2] = at_late_first_a;
                late_a_second[2] = at_late_second_a;
                late_b_second[2] = at_late_second_b;
            end
            default: begin
                early_first = {3'b000, one[13], one[14], one[15], one[16], one[17], at_first, 4'b0000};
                early_second = {3'b000, one[14], one[15], one[16], one[17], one[18], at_second, 4'b0000};
                late_b_first[2] = 1'b1;
                late_a_first[3] = 1'b1;
                late_b_second[3] = 1'b1;
                late_a_first[4] = at_late_first_a;
                late_a_second[4] = at_late_second_a;
                late_b_second[4] = at_late_second_b;
            end
        endcase
    end

    // Pair or typical prediction slot into S0
    always_comb begin
        if (row_running) begin
            s0_early_first = early_first;
            s0_early_second = early_second;
            s0_late_a_first = late_started ? late_a_first : 13'd0;
            s0_late_b_first = late_started ? late_b_first : 13'd0;
            s0_late_a_second = late_started ? late_a_second : 13'd0;
            s0_late_b_second = late_started ? late_b_second : 13'd0;
            s0_second = {2'b00, pair_index, 1'b1} < {1'b0, band_width};
        end else begin
            s0_early_first = typical_context(template);
            s0_early_second = 13'd0;
            s0_late_a_first = 13'd0;
            s0_late_b_first = 13'd0;
            s0_late_a_second = 13'd0;
            s0_late_b_second = 13'd0;
            s0_second = 1'b0;
        end
    end

endmodule
