// MQ decode core of the pair loop
//
// Every cycle the core decides both pixels of the pair in the bank output
// registers. The first decision uses the state that the previous pair's
// pixels select, and the second is worked out in parallel for each of the
// first decision's three outcomes (MPS kept, MPS renormalized, LPS) and then
// chosen by it. The code register is CHIGH with a window of code bits behind
// it, and carries into a preceding 0xFF are added through incremented copies
// of that code vector which are prepared at the start of the cycle.
module grd_mq_core
    import grd_pkg::*;
(
    input  logic        clock,
    input  logic        reset_n,

    input  logic        band_start,
    input  logic        band_end,
    input  logic [1:0]  band_template,
    input  logic        row_start,
    input  logic        initdec_start,
    output logic        initdec_done,

    input  logic [31:0] unit_data,
    input  logic [3:0]  unit_seven,
    input  logic [3:0]  unit_carry,
    input  logic [2:0]  unit_count,
    output logic [2:0]  unit_take,

    input  logic        issue_hold,
    input  logic        bank_room,
    output logic        loop_advance,

    input  logic [12:0] s1_context_first,
    input  logic [12:0] s1_context_second,
    input  logic        s1_typical,
    input  logic        s2_valid,
    input  logic        s2_typical,
    input  logic        s2_second,
    input  logic [12:0] s2_context_first,
    input  logic [12:0] s2_context_second,
    input  logic [31:0] bank_a_word,
    input  logic [63:0] bank_b_word,
    output logic [31:0] forward_a_word,
    output logic [63:0] forward_b_word,

    output logic [1:0]  update_valid,
    output logic [12:0] update_context_first,
    output logic [12:0] update_context_second,
    output logic [6:0]  update_state_first,
    output logic [6:0]  update_state_second,

    output logic        pair_valid,
    output logic [1:0]  pair_pixels,
    input  logic        pair_ready,
    output logic        typical_done,
    output logic        typical_pixel
);

    // Decoder registers
    logic [15:0] interval;
    logic [15:0] code_high;
    logic [47:0] code_window;
    logic [47:0] carry_mark;
    logic [5:0]  window_fill;
    logic        band_active;
    logic        initdec_pending;
    logic        previous_first;
    logic        previous_second;
    logic [1:0]  lane_bits;
    logic        forward_a_first;
    logic        forward_a_second;
    logic        forward_b_first;
    logic        forward_b_second;

    // Loop control
    logic decide;
    logic initdec_now;
    logic both_decisions;

    assign loop_advance = !issue_hold && !(s2_valid && (window_fill < 6'd30 || !bank_room || (!s2_typical && !pair_ready)));
    assign decide = loop_advance && s2_valid;
    assign initdec_now = initdec_pending && window_fill >= 6'd15;
    assign both_decisions = s2_second;

    // Code units into the window
    logic [2:0]  unit_room;
    logic [31:0] unit_packed;
    logic [31:0] unit_marks;
    logic [5:0]  unit_bits;
    logic [47:0] window_extended;
    logic [47:0] mark_extended;

    always_comb begin
        unit_room = 3'((6'd48 - window_fill) >> 3);
        if (!band_active || band_start) begin
            unit_take = 3'd0;
        end else if (unit_count < unit_room) begin
            unit_take = unit_count;
        end else begin
            unit_take = unit_room;
        end
    end

    always_comb begin
        logic [5:0] offset;
        logic [7:0] aligned;
        unit_packed = 32'd0;
        unit_marks = 32'd0;
        offset = 6'd0;
        aligned = 8'd0;
        for (int unit = 0; unit < 4; unit++) begin
            if (3'(unit) < unit_take) begin
                aligned = unit_seven[unit] ? {unit_data[8*unit +: 7], 1'b0} : unit_data[8*unit +: 8];
                unit_packed = unit_packed | ({aligned, 24'd0} >> offset);
                unit_marks = unit_marks | ({unit_carry[unit], 31'd0} >> offset);
                offset = offset + (unit_seven[unit] ? 6'd7 : 6'd8);
            end
        end
        unit_bits = offset;
    end

    assign window_extended = code_window | ({unit_packed, 16'd0} >> window_fill);
    assign mark_extended = carry_mark | ({unit_marks, 16'd0} >> window_fill);

    // Forwarding of the previous pair's updates
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            if (forward_a_second && update_valid[1] && update_context_second[1:0] == 2'(lane)) begin
                forward_a_word[8*lane +: 8] = {1'b0, update_state_second};
            end else if (forward_a_first && update_valid[0] && update_context_first[1:0] == 2'(lane)) begin
                forward_a_word[8*lane +: 8] = {1'b0, update_state_first};
            end else begin
                forward_a_word[8*lane +: 8] = bank_a_word[8*lane +: 8];
            end
        end
        for (int lane = 0; lane < 8; lane++) begin
            if (forward_b_second && update_valid[1] && update_context_second[2:0] == 3'(lane)) begin
                forward_b_word[8*lane +: 8] = {1'b0, update_state_second};
            end else if (forward_b_first && update_valid[0] && update_context_first[2:0] == 3'(lane)) begin
                forward_b_word[8*lane +: 8] = {1'b0, update_state_first};
            end else begin
                forward_b_word[8*lane +: 8] = bank_b_word[8*lane +: 8];
            end
        end
    end

    // Full contexts of the pair, all but the first pixel
    logic [12:0] context_first;
    logic [12:1] context_second_high;
    logic [1:0]  lane_first;
    logic [2:1]  lane_second;
    logic        contexts_equal;

    // The typical prediction context arrives with its lane bits, a pair's are 0
    always_comb begin
        context_first = s2_context_first | {11'd0, lane_bits};
        if (band_template == 2'd2) begin
            context_second_high = s2_context_second[12:1] | {11'd0, lane_bits[0]};
        end else begin
            context_second_high = s2_context_second[12:1] | {10'd0, lane_bits};
        end
    end

    assign lane_first = lane_bits;
    assign lane_second = context_second_high[2:1];
    assign contexts_equal = context_second_high == context_first[12:1];

    // Table rows of the copy A lanes and of the last pair's updates, all looked up at once
    qe_row_t     lane_row [4];
    qe_row_t     update_row [2];
    logic        take_update_second;
    logic        take_update_first;
    logic [3:0]  take_lane;
    logic [6:0]  state_first;
    qe_row_t     row_first;
    qe_entry_t   entry_first;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        assign lane_row[lane] = QE_TABLE[bank_a_word[8*lane +: 6]];
        assign take_lane[lane] = !take_update_second && !take_update_first && lane_first == 2'(lane);
    end

    assign update_row[0] = QE_TABLE[update_state_first[5:0]];
    assign update_row[1] = QE_TABLE[update_state_second[5:0]];
    assign take_update_second = forward_a_second && update_valid[1] && update_context_second[1:0] == lane_first;
    assign take_update_first = !take_update_second && forward_a_first && update_valid[0] && update_context_first[1:0] == lane_first;

    // First decision's conditions for every source, chosen with the state
    logic [5:0]  source_lps;
    logic [5:0]  source_exchange;
    logic [5:0]  source_keep;
    logic [5:0]  source_double;
    logic [5:0]  source_take;
    qe_row_t     source_row [6];

    // Each flag is a compare of a register with a table constant, made for
    // every index at once and picked by the source's index
    logic [63:0] index_lps;
    logic [63:0] index_exchange;
    logic [63:0] index_keep;
    logic [63:0] index_double;
    logic [5:0]  source_index [6];

    for (genvar index = 0; index < 64; index++) begin : g_index
        assign index_lps[index] = code_high < QE_TABLE[index].entry.qe;
        assign index_exchange[index] = {1'b0, interval} < QE_TABLE[index].exchange_bound;
        assign index_keep[index] = {1'b0, interval} >= QE_TABLE[index].keep_bound;
        assign index_double[index] = {1'b0, interval} < QE_TABLE[index].double_bound;
    end

    assign source_index[0] = bank_a_word[5:0];
    assign source_index[1] = bank_a_word[13:8];
    assign source_index[2] = bank_a_word[21:16];
    assign source_index[3] = bank_a_word[29:24];
    assign source_index[4] = update_state_first[5:0];
    assign source_index[5] = update_state_second[5:0];

    assign source_row[0] = lane_row[0];
    assign source_row[1] = lane_row[1];
    assign source_row[2] = lane_row[2];
    assign source_row[3] = lane_row[3];
    assign source_row[4] = update_row[0];
    assign source_row[5] = update_row[1];
    assign source_take = {take_update_second, take_update_first, take_lane};

    for (genvar source = 0; source < 6; source++) begin : g_source
        assign source_lps[source] = index_lps[source_index[source]];
        assign source_exchange[source] = index_exchange[source_index[source]];
        assign source_keep[source] = index_keep[source_index[source]];
        assign source_double[source] = index_double[source_index[source]];
    end

    always_comb begin
        row_first = '0;
        state_first = 7'd0;
        if (take_update_second) begin
            row_first = row_first | update_row[1];
            state_first = state_first | update_state_second;
        end
        if (take_update_first) begin
            row_first = row_first | update_row[0];
            state_first = state_first | update_state_first;
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (take_lane[lane]) begin
                row_first = row_first | lane_row[lane];
                state_first = state_first | bank_a_word[8*lane +: 7];
            end
        end
    end

    assign entry_first = row_first.entry;

    // Candidates of the second pixel, one for each value of the first
    logic [7:0]  candidate_second [2];
    qe_row_t     row_candidate [2];
    qe_row_t     row_first_mps;
    qe_row_t     row_first_lps;
    logic        mps_first;

    assign candidate_second[0] = forward_b_word[8*{lane_second, 1'b0} +: 8];
    assign candidate_second[1] = forward_b_word[8*{lane_second, 1'b1} +: 8];
    assign row_candidate[0] = QE_TABLE[candidate_second[0][5:0]];
    assign row_candidate[1] = QE_TABLE[candidate_second[1][5:0]];
    assign row_first_mps = QE_TABLE[entry_first.next_mps];
    assign row_first_lps = QE_TABLE[entry_first.next_lps];
    assign mps_first = state_first[6];

    // Code vector and its copies with the pending carries added. Carry marks
    // are at least 15 bits apart, so each half of the 30 reachable bits holds
    // one at most: copy 1 adds the mark in bits 0 to 14, copy 2 the one in
    // bits 15 to 29, copy 3 both.
    logic [45:0] code_vector [4];
    logic [29:0] marks;
    logic        near_mark;

    assign marks = carry_mark[47:18];
    assign near_mark = |marks[29:15];
    assign code_vector[0] = {code_high, code_window[47:18]};
    assign code_vector[1] = code_vector[0] + {15'd0, marks[29:15], 15'd0, 1'b0};
    assign code_vector[2] = code_vector[0] + {30'd0, marks[14:0], 1'b0};
    assign code_vector[3] = code_vector[0] + {15'd0, marks, 1'b0};

    // First decision, every condition a compare of registers with table bounds
    logic [15:0] interval_less;
    logic        lps_first;
    logic        exchange_first;
    logic        keep_first;
    logic        double_first;
    logic [4:0]  mps_shift_first;
    logic [15:0] subtracted_first [4];
    logic [45:0] upper_vector [4];

    assign interval_less = interval - entry_first.qe;
    assign lps_first = |(source_lps & source_take);
    assign exchange_first = |(source_exchange & source_take);
    assign keep_first = |(source_keep & source_take);
    assign double_first = |(source_double & source_take);
    assign mps_shift_first = double_first ? 5'd2 : 5'd1;

    for (genvar variant = 0; variant < 4; variant++) begin : g_upper
        assign subtracted_first[variant] = code_vector[variant][45:30] - entry_first.qe;
        assign upper_vector[variant] = {subtracted_first[variant], code_vector[variant][29:0]};
    end

    // Outcomes of the first decision: 0 MPS kept, 1 MPS renormalized, 2 LPS
    logic [15:0] outcome_interval [3];
    logic [30:0] outcome_current [3];
    logic [30:0] outcome_next [3];
    logic [14:0] outcome_marks [3];
    logic [47:0] outcome_window [3];
    logic [47:0] outcome_mark_window [3];
    logic [5:0]  outcome_fill [3];
    logic        outcome_pixel [3];
    logic [6:0]  outcome_state [3];
    qe_row_t     outcome_row [3];
    logic        carry_mps_first;
    logic        carry_lps_first;
    logic [14:0] lps_span_first;
    logic [45:0] mps_current;
    logic [45:0] mps_next;
    logic [45:0] lps_current;
    logic [45:0] lps_next;
    logic [5:0]  fill_base;

    assign carry_mps_first = marks[29] || (double_first && marks[28]);
    assign lps_span_first = ~(15'h7FFF >> entry_first.shift);
    assign carry_lps_first = |(marks[29:15] & lps_span_first);
    // The next carry is the near mark if it is still pending, else the far one
    logic [45:0] upper_pending;
    logic [45:0] code_pending;

    assign upper_pending = near_mark ? upper_vector[1] : upper_vector[2];
    assign code_pending = near_mark ? code_vector[1] : code_vector[2];
    assign mps_current = (carry_mps_first ? upper_vector[1] : upper_vector[0]) << mps_shift_first;
    assign mps_next = (carry_mps_first ? upper_vector[3] : upper_pending) << mps_shift_first;
    assign lps_current = (carry_lps_first ? code_vector[1] : code_vector[0]) << entry_first.shift;
    assign lps_next = (carry_lps_first ? code_vector[3] : code_pending) << entry_first.shift;
    assign fill_base = window_fill + unit_bits;

    always_comb begin
        logic [29:0] shifted_marks;

        outcome_interval[0] = interval_less;
        outcome_current[0] = upper_vector[0][45:15];
        outcome_next[0] = upper_pending[45:15];
        outcome_marks[0] = marks[29:15];
        outcome_window[0] = window_extended;
        outcome_mark_window[0] = mark_extended;
        outcome_fill[0] = fill_base;
        outcome_pixel[0] = mps_first;
        outcome_state[0] = state_first;
        outcome_row[0] = row_first;

        outcome_interval[1] = interval_less << mps_shift_first;
        outcome_current[1] = mps_current[45:15];
        outcome_next[1] = mps_next[45:15];
        shifted_marks = marks << mps_shift_first;
        outcome_marks[1] = shifted_marks[29:15];
        outcome_window[1] = window_extended << mps_shift_first;
        outcome_mark_window[1] = mark_extended << mps_shift_first;
        outcome_fill[1] = fill_base - {1'b0, mps_shift_first};
        outcome_pixel[1] = mps_first ^ exchange_first;
        if (exchange_first) begin
            outcome_state[1] = {mps_first ^ entry_first.switch_mps, entry_first.next_lps};
            outcome_row[1] = row_first_lps;
        end else begin
            outcome_state[1] = {mps_first, entry_first.next_mps};
            outcome_row[1] = row_first_mps;
        end

        outcome_interval[2] = entry_first.qe_normalized;
        outcome_current[2] = lps_current[45:15];
        outcome_next[2] = lps_next[45:15];
        shifted_marks = marks << entry_first.shift;
        outcome_marks[2] = shifted_marks[29:15];
        outcome_window[2] = window_extended << entry_first.shift;
        outcome_mark_window[2] = mark_extended << entry_first.shift;
        outcome_fill[2] = fill_base - {2'b00, entry_first.shift};
        outcome_pixel[2] = mps_first ^ !exchange_first;
        if (exchange_first) begin
            outcome_state[2] = {mps_first, entry_first.next_mps};
            outcome_row[2] = row_first_mps;
        end else begin
            outcome_state[2] = {mps_first ^ entry_first.switch_mps, entry_first.next_lps};
            outcome_row[2] = row_first_lps;
        end
    end

    // Bounds of the second decision against A after the first, as one sum each
    function automatic logic below_difference(input logic [19:0] minuend, input logic [19:0] subtrahend, input logic [19:0] bound);
        logic [19:0] difference;
        difference = minuend - subtrahend - bound;
        return difference[19];
    endfunction

    // Second decision, once for each outcome of the first
    logic [15:0] final_code_high [3];
    logic [15:0] final_interval [3];
    logic [47:0] final_window [3];
    logic [47:0] final_mark_window [3];
    logic [5:0]  final_fill [3];
    logic        final_pixel [3];
    logic        final_update [3];
    logic [6:0]  final_state [3];

    for (genvar outcome = 0; outcome < 3; outcome++) begin : g_second
        logic        same_state;
        logic [6:0]  state;
        qe_row_t     row;
        qe_entry_t   entry;
        logic [15:0] code_current;
        logic [15:0] interval_second;
        logic        lps;
        logic        exchange;
        logic        keep;
        logic        double;
        logic [4:0]  mps_shift;
        logic [15:0] subtracted_current;
        logic [15:0] subtracted_next;
        logic        carry_mps;
        logic        carry_lps;
        logic [14:0] lps_span;
        logic [30:0] mps_vector;
        logic [30:0] lps_vector;
        logic [30:0] mps_shifted;
        logic [30:0] lps_shifted;

        // The first pixel's own context, updated or not, when both contexts are equal
        assign same_state = contexts_equal && outcome_pixel[outcome] == context_first[0];
        assign state = same_state ? outcome_state[outcome] : candidate_second[outcome_pixel[outcome]][6:0];
        assign row = same_state ? outcome_row[outcome] : row_candidate[outcome_pixel[outcome]];
        assign entry = row.entry;

        assign code_current = outcome_current[outcome][30:15];
        assign interval_second = outcome_interval[outcome] - entry.qe;

        if (outcome == 0) begin : g_kept
            assign lps = below_difference({4'd0, code_high}, {4'd0, entry_first.qe}, {4'd0, entry.qe});
            assign exchange = below_difference({4'd0, interval}, {4'd0, entry_first.qe}, {3'd0, row.exchange_bound});
            assign keep = !below_difference({4'd0, interval}, {4'd0, entry_first.qe}, {3'd0, row.keep_bound});
            assign double = below_difference({4'd0, interval}, {4'd0, entry_first.qe}, {3'd0, row.double_bound});
        end else if (outcome == 1) begin : g_renormalized
            logic [1:0] exchange_by_shift;
            logic [1:0] keep_by_shift;
            logic [1:0] double_by_shift;
            assign exchange_by_shift[0] = below_difference({3'd0, interval, 1'b0}, {3'd0, entry_first.qe, 1'b0}, {3'd0, row.exchange_bound});
            assign exchange_by_shift[1] = below_difference({2'd0, interval, 2'b0}, {2'd0, entry_first.qe, 2'b0}, {3'd0, row.exchange_bound});
            assign keep_by_shift[0] = !below_difference({3'd0, interval, 1'b0}, {3'd0, entry_first.qe, 1'b0}, {3'd0, row.keep_bound});
            assign keep_by_shift[1] = !below_difference({2'd0, interval, 2'b0}, {2'd0, entry_first.qe, 2'b0}, {3'd0, row.keep_bound});
            assign double_by_shift[0] = below_difference({3'd0, interval, 1'b0}, {3'd0, entry_first.qe, 1'b0}, {3'd0, row.double_bound});
            assign double_by_shift[1] = below_difference({2'd0, interval, 2'b0}, {2'd0, entry_first.qe, 2'b0}, {3'd0, row.double_bound});
            assign lps = code_current < entry.qe;
            assign exchange = exchange_by_shift[double_first];
            assign keep = keep_by_shift[double_first];
            assign double = double_by_shift[double_first];
        end else begin : g_lps
            assign lps = code_current < entry.qe;
            assign exchange = {1'b0, entry_first.qe_normalized} < row.exchange_bound;
            assign keep = {1'b0, entry_first.qe_normalized} >= row.keep_bound;
            assign double = {1'b0, entry_first.qe_normalized} < row.double_bound;
        end

        assign mps_shift = double ? 5'd2 : 5'd1;
        assign subtracted_current = outcome_current[outcome][30:15] - entry.qe;
        assign subtracted_next = outcome_next[outcome][30:15] - entry.qe;

        assign carry_mps = outcome_marks[outcome][14] || (double && outcome_marks[outcome][13]);
        assign lps_span = ~(15'h7FFF >> entry.shift);
        assign carry_lps = |(outcome_marks[outcome] & lps_span);
        assign mps_vector = carry_mps ? {subtracted_next, outcome_next[outcome][14:0]} : {subtracted_current, outcome_current[outcome][14:0]};
        assign lps_vector = carry_lps ? outcome_next[outcome] : outcome_current[outcome];
        assign mps_shifted = mps_vector << mps_shift;
        assign lps_shifted = lps_vector << entry.shift;

        always_comb begin
            if (lps) begin
                final_code_high[outcome] = lps_shifted[30:15];
                final_interval[outcome] = entry.qe_normalized;
                final_window[outcome] = outcome_window[outcome] << entry.shift;
                final_mark_window[outcome] = outcome_mark_window[outcome] << entry.shift;
                final_fill[outcome] = outcome_fill[outcome] - {2'b00, entry.shift};
                final_pixel[outcome] = state[6] ^ !exchange;
                final_update[outcome] = 1'b1;
                final_state[outcome] = exchange ? {state[6], entry.next_mps} : {state[6] ^ entry.switch_mps, entry.next_lps};
            end else if (keep) begin
                final_code_high[outcome] = subtracted_current;
                final_interval[outcome] = interval_second;
                final_window[outcome] = outcome_window[outcome];
                final_mark_window[outcome] = outcome_mark_window[outcome];
                final_fill[outcome] = outcome_fill[outcome];
                final_pixel[outcome] = state[6];
                final_update[outcome] = 1'b0;
                final_state[outcome] = state;
            end else begin
                final_code_high[outcome] = mps_shifted[30:15];
                final_interval[outcome] = interval_second << mps_shift;
                final_window[outcome] = outcome_window[outcome] << mps_shift;
                final_mark_window[outcome] = outcome_mark_window[outcome] << mps_shift;
                final_fill[outcome] = outcome_fill[outcome] - {1'b0, mps_shift};
                final_pixel[outcome] = state[6] ^ exchange;
                final_update[outcome] = 1'b1;
                final_state[outcome] = exchange ? {state[6] ^ entry.switch_mps, entry.next_lps} : {state[6], entry.next_mps};
            end
        end
    end

    // Choice by the first decision
    logic [1:0]  chosen;
    logic [15:0] next_code_high;
    logic [15:0] next_interval;
    logic [47:0] next_window;
    logic [47:0] next_mark_window;
    logic [5:0]  next_fill;
    logic        pixel_first;
    logic        pixel_second;

    always_comb begin
        if (lps_first) begin
            chosen = 2'd2;
        end else if (keep_first) begin
            chosen = 2'd0;
        end else begin
            chosen = 2'd1;
        end
        pixel_first = outcome_pixel[chosen];
        if (both_decisions) begin
            next_code_high = final_code_high[chosen];
            next_interval = final_interval[chosen];
            next_window = final_window[chosen];
            next_mark_window = final_mark_window[chosen];
            next_fill = final_fill[chosen];
            pixel_second = final_pixel[chosen];
        end else begin
            next_code_high = outcome_current[chosen][30:15];
            next_interval = outcome_interval[chosen];
            next_window = outcome_window[chosen];
            next_mark_window = outcome_mark_window[chosen];
            next_fill = outcome_fill[chosen];
            pixel_second = 1'b0;
        end
    end

    assign pair_valid = decide && !s2_typical;
    assign pair_pixels = {pixel_second, pixel_first};
    assign typical_done = decide && s2_typical;
    assign typical_pixel = pixel_first;

    // INITDEC, CHIGH from the first 15 code bits with a carry into a leading 0xFF
    logic [15:0] initial_code_high;

    assign initial_code_high = {1'b0, code_window[47:33]} + {carry_mark[47:33], 1'b0};

    // Decoder state
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            interval <= 16'd0;
            code_high <= 16'd0;
            code_window <= 48'd0;
            carry_mark <= 48'd0;
            window_fill <= 6'd0;
            band_active <= 1'b0;
            initdec_pending <= 1'b0;
            initdec_done <= 1'b0;
        end else begin
            initdec_done <= initdec_now;
            if (band_start) begin
                code_window <= 48'd0;
                carry_mark <= 48'd0;
                window_fill <= 6'd0;
                band_active <= 1'b1;
                initdec_pending <= initdec_start;
            end else begin
                if (initdec_now) begin
                    code_window <= window_extended << 15;
                    carry_mark <= mark_extended << 15;
                    window_fill <= fill_base - 6'd15;
                end else if (decide) begin
                    code_window <= next_window;
                    carry_mark <= next_mark_window;
                    window_fill <= next_fill;
                end else begin
                    code_window <= window_extended;
                    carry_mark <= mark_extended;
                    window_fill <= fill_base;
                end
                if (band_end) begin
                    band_active <= 1'b0;
                end
                if (initdec_start) begin
                    initdec_pending <= 1'b1;
                end else if (initdec_now) begin
                    initdec_pending <= 1'b0;
                end
            end
            if (initdec_now) begin
                interval <= 16'h8000;
                code_high <= initial_code_high;
            end else if (decide) begin
                interval <= next_interval;
                code_high <= next_code_high;
            end
        end
    end

    // Pixels of the last pair of the row, and the lane bits of the pair entering S2
    logic [1:0] row_pixels_next;

    always_comb begin
        if (decide && !s2_typical) begin
            row_pixels_next = {pixel_first, pixel_second};
        end else begin
            row_pixels_next = {previous_first, previous_second};
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            previous_first <= 1'b0;
            previous_second <= 1'b0;
            lane_bits <= 2'b00;
        end else if (band_start || row_start) begin
            previous_first <= 1'b0;
            previous_second <= 1'b0;
            lane_bits <= 2'b00;
        end else begin
            previous_first <= row_pixels_next[1];
            previous_second <= row_pixels_next[0];
            if (loop_advance) begin
                lane_bits <= s1_typical ? s1_context_first[1:0] : row_pixels_next;
            end
        end
    end

    // Updates of this pair and their word matches with the next pair
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            update_valid <= 2'b00;
            update_context_first <= 13'd0;
            update_context_second <= 13'd0;
            update_state_first <= 7'd0;
            update_state_second <= 7'd0;
            forward_a_first <= 1'b0;
            forward_a_second <= 1'b0;
            forward_b_first <= 1'b0;
            forward_b_second <= 1'b0;
        end else if (decide) begin
            update_valid[0] <= chosen != 2'd0;
            update_valid[1] <= both_decisions && final_update[chosen];
            update_context_first <= context_first;
            update_context_second <= {context_second_high, pixel_first};
            update_state_first <= outcome_state[chosen];
            update_state_second <= final_state[chosen];
            forward_a_first <= s1_context_first[12:2] == context_first[12:2];
            forward_a_second <= s1_context_first[12:2] == context_second_high[12:2];
            forward_b_first <= s1_context_second[12:3] == context_first[12:3];
            forward_b_second <= s1_context_second[12:3] == context_second_high[12:3];
        end else begin
            update_valid <= 2'b00;
        end
    end

endmodule
