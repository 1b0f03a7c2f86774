// MQ decode core of the pair loop
//
// Every cycle the core decides both pixels of the pair in the bank output
// registers. The first decision uses the state that the previous pair's
// pixels select, with the selects worked out at the end of the cycle before,
// and the second is worked out for each outcome of the first and each value
// of the first pixel, then chosen by the first decision. The code register is
// CHIGH with a window of code bits behind it, and carries into a preceding
// 0xFF are added through incremented copies of that code vector.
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

    // Second copies of selects and states of high fanout, stored inverted so
    // that synthesis does not merge them with the first. The copies of the
    // update states stay in the loop, and the outputs go to the state bank.
    logic [2:1]  candidate_lane_inverted;
    logic [5:0]  shift_fill_inverted;
    logic [6:0]  loop_state_first_inverted;
    logic [6:0]  loop_state_second_inverted;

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

    assign window_extended = code_window | ({unit_packed, 16'd0} >> ~shift_fill_inverted);
    assign mark_extended = carry_mark | ({unit_marks, 16'd0} >> ~shift_fill_inverted);

    // Forwarding of the previous pair's updates, which are of the current band
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            if (forward_a_second && update_valid[1] && update_context_second[1:0] == 2'(lane)) begin
                forward_a_word[8*lane +: 8] = {1'b1, update_state_second};
            end else if (forward_a_first && update_valid[0] && update_context_first[1:0] == 2'(lane)) begin
                forward_a_word[8*lane +: 8] = {1'b1, update_state_first};
            end else begin
                forward_a_word[8*lane +: 8] = bank_a_word[8*lane +: 8];
            end
        end
        for (int lane = 0; lane < 8; lane++) begin
            if (forward_b_second && update_valid[1] && update_context_second[2:0] == 3'(lane)) begin
                forward_b_word[8*lane +: 8] = {1'b1, update_state_second};
            end else if (forward_b_first && update_valid[0] && update_context_first[2:0] == 3'(lane)) begin
                forward_b_word[8*lane +: 8] = {1'b1, update_state_first};
            end else begin
                forward_b_word[8*lane +: 8] = bank_b_word[8*lane +: 8];
            end
        end
    end

    // Local template flag, one cycle behind band_start, so that the lane
    // bits are placed without a wire from the band controller
    logic template_two;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            template_two <= 1'b0;
        end else begin
            template_two <= band_template[1] && !band_template[0];
        end
    end

    // Full contexts of the pair, all but the first pixel
    logic [12:0] context_first;
    logic [12:1] context_second_high;
    logic        contexts_high_equal;
    logic        contexts_equal;

    // The typical prediction context arrives with its lane bits, a pair's are 0
    always_comb begin
        context_first = s2_context_first | {11'd0, lane_bits};
        if (template_two) begin
            context_second_high = s2_context_second[12:1] | {11'd0, lane_bits[0]};
        end else begin
            context_second_high = s2_context_second[12:1] | {10'd0, lane_bits};
        end
    end

    assign contexts_equal = contexts_high_equal && context_second_high[2:1] == context_first[2:1];

    // First pixel's state: a forwarded update, a copy A lane of the bank
    // output register, or index 0 for a byte of an earlier band. Every
    // select comes from registers, the lane one-hot, and the tables are
    // read once, after it.
    logic        take_update_second;
    logic        take_update_first;
    logic [3:0]  lane_take;
    logic [3:0]  take_lane;
    logic [3:0]  lane_current;
    logic [6:0]  loop_state_first;
    logic [6:0]  loop_state_second;
    logic [6:0]  state_first;
    logic [5:0]  index_first;
    logic        mps_first;

    assign loop_state_first = ~loop_state_first_inverted;
    assign loop_state_second = ~loop_state_second_inverted;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        assign lane_current[lane] = bank_a_word[8*lane + 7];
        assign take_lane[lane] = lane_take[lane] && lane_current[lane];
    end

    always_comb begin
        state_first = 7'd0;
        if (take_update_second) begin
            state_first = state_first | loop_state_second;
        end
        if (take_update_first) begin
            state_first = state_first | loop_state_first;
        end
        for (int lane = 0; lane < 4; lane++) begin
            if (take_lane[lane]) begin
                state_first = state_first | bank_a_word[8*lane +: 7];
            end
        end
    end

    assign index_first = state_first[5:0];
    assign mps_first = state_first[6];

    // Table rows of the state, of its MPS successor and of its LPS successor.
    // The state's own row takes Qe and the LPS shift from the selects below,
    // and its bounds follow from Qe without an adder, since Qe is below 0x8000.
    qe_row_t     lookup_first;
    qe_row_t     row_first;
    qe_row_t     row_first_mps;
    qe_row_t     row_first_lps;
    qe_entry_t   entry_first;

    always_comb begin
        row_first = lookup_first;
        row_first.entry.qe = entry_first.qe;
        row_first.entry.shift = entry_first.shift;
        row_first.exchange_bound = {entry_first.qe, 1'b0};
        row_first.keep_bound = {2'b01, entry_first.qe[14:0]};
        row_first.double_bound = {1'b0, entry_first.qe[14], !entry_first.qe[14], entry_first.qe[13:0]};
    end

    assign lookup_first = QE_TABLE[index_first];
    assign row_first_mps = QE_AFTER_MPS[index_first];
    assign row_first_lps = QE_AFTER_LPS[index_first];

    // Qe and the LPS shift start the longest paths, so they are looked up
    // for every source and selected after the lookup
    logic       take_stale;
    logic [5:0] source_index [7];
    logic [6:0] source_take;

    assign take_stale = |(lane_take & ~lane_current);
    assign source_index[0] = bank_a_word[5:0];
    assign source_index[1] = bank_a_word[13:8];
    assign source_index[2] = bank_a_word[21:16];
    assign source_index[3] = bank_a_word[29:24];
    assign source_index[4] = loop_state_first[5:0];
    assign source_index[5] = loop_state_second[5:0];
    assign source_index[6] = 6'd0;
    assign source_take = {take_stale, take_update_second, take_update_first, take_lane};

    always_comb begin
        entry_first = lookup_first.entry;
        entry_first.qe = 16'd0;
        entry_first.shift = 4'd0;
        for (int source = 0; source < 7; source++) begin
            if (source_take[source]) begin
                entry_first.qe = entry_first.qe | QE_TABLE[source_index[source]].entry.qe;
                entry_first.shift = entry_first.shift | QE_TABLE[source_index[source]].entry.shift;
            end
        end
    end

    // First decision's conditions for every source, each a compare of a
    // register with that source's table row, picked with the source last
    logic [6:0] source_lps;
    logic [6:0] source_exchange;
    logic [6:0] source_keep;
    logic [6:0] source_double;

    for (genvar source = 0; source < 7; source++) begin : g_source
        qe_row_t source_row;

        assign source_row = QE_TABLE[source_index[source]];
        assign source_lps[source] = code_high < source_row.entry.qe;
        assign source_exchange[source] = {1'b0, interval} < source_row.exchange_bound;
        assign source_keep[source] = {1'b0, interval} >= source_row.keep_bound;
        assign source_double[source] = {1'b0, interval} < source_row.double_bound;
    end

    // Candidates of the second pixel, one for each value of the first. The
    // update selects and the lane come from registers, and a byte of an
    // earlier band picks the row of index 0 after the lookup.
    logic [1:0]  take_candidate_second;
    logic [1:0]  take_candidate_first;
    logic [2:1]  candidate_lane;
    logic [7:0]  candidate_byte [2];
    logic [6:0]  candidate_state [2];
    logic [1:0]  candidate_current;
    logic [7:0]  candidate_second [2];
    qe_row_t     row_candidate [2];

    for (genvar value = 0; value < 2; value++) begin : g_candidate
        logic [2:1] lane;

        // Each candidate has its own copy of the lane select
        if (value == 0) begin : g_lane_plain
            assign lane = candidate_lane;
        end else begin : g_lane_copy
            assign lane = ~candidate_lane_inverted;
        end

        assign candidate_byte[value] = bank_b_word[8*{lane, 1'(value)} +: 8];
        always_comb begin
            if (take_candidate_second[value]) begin
                candidate_state[value] = loop_state_second;
            end else if (take_candidate_first[value]) begin
                candidate_state[value] = loop_state_first;
            end else begin
                candidate_state[value] = candidate_byte[value][6:0];
            end
        end
        assign candidate_current[value] = take_candidate_second[value] || take_candidate_first[value] || candidate_byte[value][7];
        assign candidate_second[value] = candidate_current[value] ? {1'b0, candidate_state[value]} : 8'd0;
        assign row_candidate[value] = candidate_current[value] ? QE_TABLE[candidate_state[value][5:0]] : QE_TABLE[0];
    end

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
    logic        outcome_pixel [3];
    logic [6:0]  outcome_state [3];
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
    // Both carry choices are shifted, so that the carry check runs beside
    // the shifters instead of before them
    logic [45:0] lps_plain;
    logic [45:0] lps_carried;
    logic [45:0] lps_pending;
    logic [45:0] lps_both;

    assign lps_plain = code_vector[0] << entry_first.shift;
    assign lps_carried = code_vector[1] << entry_first.shift;
    assign lps_pending = code_pending << entry_first.shift;
    assign lps_both = code_vector[3] << entry_first.shift;
    assign lps_current = carry_lps_first ? lps_carried : lps_plain;
    assign lps_next = carry_lps_first ? lps_both : lps_pending;
    assign fill_base = window_fill + unit_bits;

    always_comb begin
        logic [29:0] shifted_marks;

        outcome_interval[0] = interval_less;
        outcome_current[0] = upper_vector[0][45:15];
        outcome_next[0] = upper_pending[45:15];
        outcome_marks[0] = marks[29:15];
        outcome_pixel[0] = mps_first;
        outcome_state[0] = state_first;

        outcome_interval[1] = interval_less << mps_shift_first;
        outcome_current[1] = mps_current[45:15];
        outcome_next[1] = mps_next[45:15];
        shifted_marks = marks << mps_shift_first;
        outcome_marks[1] = shifted_marks[29:15];
        outcome_pixel[1] = mps_first ^ exchange_first;
        if (exchange_first) begin
            outcome_state[1] = {mps_first ^ entry_first.switch_mps, entry_first.next_lps};
        end else begin
            outcome_state[1] = {mps_first, entry_first.next_mps};
        end

        outcome_interval[2] = entry_first.qe_normalized;
        outcome_current[2] = lps_current[45:15];
        outcome_next[2] = lps_next[45:15];
        shifted_marks = marks << entry_first.shift;
        outcome_marks[2] = shifted_marks[29:15];
        outcome_pixel[2] = mps_first ^ !exchange_first;
        if (exchange_first) begin
            outcome_state[2] = {mps_first, entry_first.next_mps};
        end else begin
            outcome_state[2] = {mps_first ^ entry_first.switch_mps, entry_first.next_lps};
        end
    end

    // Sign of a - b - c. The three operands are first reduced to two with
    // full adders, so that the sign comes out of a single subtraction and
    // no partial difference is shared with other logic.
    function automatic logic below_difference(input logic [19:0] minuend, input logic [19:0] subtrahend, input logic [19:0] bound);
        logic [19:0] sum;
        logic [19:0] carry;
        logic [19:0] difference;
        sum = minuend ^ ~subtrahend ^ ~bound;
        carry = {(minuend[18:0] & ~subtrahend[18:0]) | (minuend[18:0] & ~bound[18:0]) | (~subtrahend[18:0] & ~bound[18:0]), 1'b1};
        difference = sum - ~carry;
        return difference[19];
    endfunction

    // CHIGH after a renormalized MPS is V - (Qe << shift) modulo 2^16, with V
    // the code bits that the shift brings under it. It is below the second
    // Qe when V - (Qe << shift) - Qe2 is negative, or below -2^16 when the
    // first subtraction wraps, so the test needs no shifted register.
    function automatic logic below_wrapped(input logic [15:0] value, input logic [15:0] subtrahend, input logic [15:0] bound);
        logic [17:0] sum;
        logic [17:0] carry;
        logic [17:0] difference;
        logic [17:0] value_wide;
        logic [17:0] subtrahend_wide;
        logic [17:0] bound_wide;
        value_wide = {2'b00, value};
        subtrahend_wide = {2'b00, subtrahend};
        bound_wide = {2'b00, bound};
        sum = value_wide ^ ~subtrahend_wide ^ ~bound_wide;
        carry = {(value_wide[16:0] & ~subtrahend_wide[16:0]) | (value_wide[16:0] & ~bound_wide[16:0]) | (~subtrahend_wide[16:0] & ~bound_wide[16:0]), 1'b1};
        difference = sum - ~carry;
        return difference[17] && !(value < subtrahend && difference[16]);
    endfunction

    // States for the second pixel. Its x-1 is the first pixel, which is the
    // MPS of the first state after an MPS kept or a renormalization that
    // stays, and its other value otherwise. When both contexts are equal
    // the second decision uses the first state, updated or not.
    logic       same_stay;
    logic       same_flip;
    logic [6:0] kept_state;
    logic [6:0] stay_state;
    logic [6:0] flip_state;
    qe_row_t    kept_row;
    qe_row_t    stay_row;
    qe_row_t    flip_row;

    assign same_stay = contexts_equal && mps_first == context_first[0];
    assign same_flip = contexts_equal && mps_first != context_first[0];
    assign kept_state = same_stay ? state_first : candidate_second[mps_first][6:0];
    assign kept_row = same_stay ? row_first : row_candidate[mps_first];
    assign stay_state = same_stay ? {mps_first, entry_first.next_mps} : candidate_second[mps_first][6:0];
    assign stay_row = same_stay ? row_first_mps : row_candidate[mps_first];
    assign flip_state = same_flip ? {mps_first ^ entry_first.switch_mps, entry_first.next_lps} : candidate_second[!mps_first][6:0];
    assign flip_row = same_flip ? row_first_lps : row_candidate[!mps_first];

    // Conditions of the second decision for every outcome of the first and
    // both values of the first pixel, so that none waits for the exchange
    // test of the first decision: 0 kept, 1 and 2 renormalized MPS staying
    // and flipping, 3 and 4 LPS staying and flipping
    localparam int CASES = 5;

    logic        case_lps [CASES];
    logic        case_exchange [CASES];
    logic        case_keep [CASES];
    logic        case_double [CASES];
    logic [15:0] case_current [CASES];
    logic [15:0] case_next [CASES];
    logic [15:0] case_interval [CASES];

    for (genvar index = 0; index < CASES; index++) begin : g_case
        localparam int OUTCOME = (index + 1) / 2;
        qe_row_t row;

        if (index == 0) begin : g_kept_row
            assign row = kept_row;
        end else if (index == 1 || index == 3) begin : g_stay_row
            assign row = stay_row;
        end else begin : g_flip_row
            assign row = flip_row;
        end

        // Subtractions of the second Qe, made before the case is known
        assign case_current[index] = outcome_current[OUTCOME][30:15] - row.entry.qe;
        assign case_next[index] = outcome_next[OUTCOME][30:15] - row.entry.qe;
        assign case_interval[index] = outcome_interval[OUTCOME] - row.entry.qe;

        if (index == 0) begin : g_kept
            assign case_lps[index] = below_difference({4'd0, code_high}, {4'd0, entry_first.qe}, {4'd0, row.entry.qe});
            assign case_exchange[index] = below_difference({4'd0, interval}, {4'd0, entry_first.qe}, {3'd0, row.exchange_bound});
            assign case_keep[index] = !below_difference({4'd0, interval}, {4'd0, entry_first.qe}, {3'd0, row.keep_bound});
            assign case_double[index] = below_difference({4'd0, interval}, {4'd0, entry_first.qe}, {3'd0, row.double_bound});
        end else if (index <= 2) begin : g_renormalized
            logic [1:0] exchange_by_shift;
            logic [1:0] keep_by_shift;
            logic [1:0] double_by_shift;
            logic [1:0] lps_by_shift [2];

            assign exchange_by_shift[0] = below_difference({3'd0, interval, 1'b0}, {3'd0, entry_first.qe, 1'b0}, {3'd0, row.exchange_bound});
            assign exchange_by_shift[1] = below_difference({2'd0, interval, 2'b0}, {2'd0, entry_first.qe, 2'b0}, {3'd0, row.exchange_bound});
            assign keep_by_shift[0] = !below_difference({3'd0, interval, 1'b0}, {3'd0, entry_first.qe, 1'b0}, {3'd0, row.keep_bound});
            assign keep_by_shift[1] = !below_difference({2'd0, interval, 2'b0}, {2'd0, entry_first.qe, 2'b0}, {3'd0, row.keep_bound});
            assign double_by_shift[0] = below_difference({3'd0, interval, 1'b0}, {3'd0, entry_first.qe, 1'b0}, {3'd0, row.double_bound});
            assign double_by_shift[1] = below_difference({2'd0, interval, 2'b0}, {2'd0, entry_first.qe, 2'b0}, {3'd0, row.double_bound});
            for (genvar variant = 0; variant < 2; variant++) begin : g_variant
                assign lps_by_shift[variant][0] = below_wrapped(code_vector[variant][44:29], {entry_first.qe[14:0], 1'b0}, row.entry.qe);
                assign lps_by_shift[variant][1] = below_wrapped(code_vector[variant][43:28], {entry_first.qe[13:0], 2'b00}, row.entry.qe);
            end
            assign case_lps[index] = lps_by_shift[carry_mps_first][double_first];
            assign case_exchange[index] = exchange_by_shift[double_first];
            assign case_keep[index] = keep_by_shift[double_first];
            assign case_double[index] = double_by_shift[double_first];
        end else begin : g_lps
            logic lps_plain_below;
            logic lps_carried_below;

            assign lps_plain_below = lps_plain[45:30] < row.entry.qe;
            assign lps_carried_below = lps_carried[45:30] < row.entry.qe;
            assign case_lps[index] = carry_lps_first ? lps_carried_below : lps_plain_below;
            assign case_exchange[index] = {1'b0, entry_first.qe_normalized} < row.exchange_bound;
            assign case_keep[index] = {1'b0, entry_first.qe_normalized} >= row.keep_bound;
            assign case_double[index] = {1'b0, entry_first.qe_normalized} < row.double_bound;
        end
    end

    // Second decision, once for each outcome of the first. The decoder
    // registers get a value for each way the second decision can go, and the
    // decision selects among them last.
    logic        second_lps [3];
    logic        second_keep [3];
    logic        second_double [3];
    logic [3:0]  shift_lps [3];
    logic        final_pixel [3];
    logic        final_update [3];
    logic [6:0]  final_state [3];
    logic        flip [3];
    logic [15:0] final_code_high [3];
    logic [15:0] final_interval [3];

    // A renormalized MPS flips the first pixel after an exchange, an LPS
    // without one
    assign flip[0] = 1'b0;
    assign flip[1] = exchange_first;
    assign flip[2] = !exchange_first;

    for (genvar outcome = 0; outcome < 3; outcome++) begin : g_second
        logic [6:0]  state;
        qe_row_t     row;
        qe_entry_t   entry;
        logic [15:0] interval_second;
        logic        lps;
        logic        exchange;
        logic        keep;
        logic        double;
        logic [15:0] subtracted_current;
        logic [15:0] subtracted_next;
        logic [30:0] mps_one;
        logic [30:0] mps_two;

        if (outcome == 0) begin : g_kept_case
            assign state = kept_state;
            assign row = kept_row;
            assign lps = case_lps[0];
            assign exchange = case_exchange[0];
            assign keep = case_keep[0];
            assign double = case_double[0];
            assign subtracted_current = case_current[0];
            assign subtracted_next = case_next[0];
            assign interval_second = case_interval[0];
        end else begin : g_chosen_case
            assign state = flip[outcome] ? flip_state : stay_state;
            assign row = flip[outcome] ? flip_row : stay_row;
            assign lps = flip[outcome] ? case_lps[2 * outcome] : case_lps[2 * outcome - 1];
            assign exchange = flip[outcome] ? case_exchange[2 * outcome] : case_exchange[2 * outcome - 1];
            assign keep = flip[outcome] ? case_keep[2 * outcome] : case_keep[2 * outcome - 1];
            assign double = flip[outcome] ? case_double[2 * outcome] : case_double[2 * outcome - 1];
            assign subtracted_current = flip[outcome] ? case_current[2 * outcome] : case_current[2 * outcome - 1];
            assign subtracted_next = flip[outcome] ? case_next[2 * outcome] : case_next[2 * outcome - 1];
            assign interval_second = flip[outcome] ? case_interval[2 * outcome] : case_interval[2 * outcome - 1];
        end

        assign entry = row.entry;


        // An MPS shift of one meets the carry mark at the top, a shift of two
        // also the one below it
        assign mps_one = outcome_marks[outcome][14] ? {subtracted_next, outcome_next[outcome][14:0]} : {subtracted_current, outcome_current[outcome][14:0]};
        assign mps_two = (outcome_marks[outcome][14] || outcome_marks[outcome][13]) ? {subtracted_next, outcome_next[outcome][14:0]} : {subtracted_current, outcome_current[outcome][14:0]};

        assign second_lps[outcome] = lps;
        assign second_keep[outcome] = keep;
        assign second_double[outcome] = double;
        assign shift_lps[outcome] = entry.shift;

        always_comb begin
            if (lps) begin
                final_pixel[outcome] = state[6] ^ !exchange;
                final_update[outcome] = 1'b1;
                final_state[outcome] = exchange ? {state[6], entry.next_mps} : {state[6] ^ entry.switch_mps, entry.next_lps};
            end else if (keep) begin
                final_pixel[outcome] = state[6];
                final_update[outcome] = 1'b0;
                final_state[outcome] = state;
            end else begin
                final_pixel[outcome] = state[6] ^ exchange;
                final_update[outcome] = 1'b1;
                final_state[outcome] = exchange ? {state[6] ^ entry.switch_mps, entry.next_lps} : {state[6], entry.next_mps};
            end
        end

        // CHIGH and A after both decisions, so that the first decision
        // only picks among finished values
        logic [14:0] lps_span;
        logic [30:0] lps_vector;
        logic [30:0] lps_shifted;

        assign lps_span = ~(15'h7FFF >> entry.shift);
        assign lps_vector = |(outcome_marks[outcome] & lps_span) ? outcome_next[outcome] : outcome_current[outcome];
        assign lps_shifted = lps_vector << entry.shift;

        always_comb begin
            if (!both_decisions) begin
                final_code_high[outcome] = outcome_current[outcome][30:15];
                final_interval[outcome] = outcome_interval[outcome];
            end else if (lps) begin
                final_code_high[outcome] = lps_shifted[30:15];
                final_interval[outcome] = entry.qe_normalized;
            end else if (keep) begin
                final_code_high[outcome] = subtracted_current;
                final_interval[outcome] = interval_second;
            end else if (double) begin
                final_code_high[outcome] = mps_two[28:13];
                final_interval[outcome] = interval_second << 2;
            end else begin
                final_code_high[outcome] = mps_one[29:14];
                final_interval[outcome] = interval_second << 1;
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

    assign chosen = lps_first ? 2'd2 : (keep_first ? 2'd0 : 2'd1);
    assign pixel_first = outcome_pixel[chosen];
    assign pixel_second = both_decisions && final_pixel[chosen];

    // Values of the chosen outcome for each way of the second decision
    logic        chosen_lps;
    logic        chosen_keep;
    logic        chosen_double;
    logic [4:0]  chosen_shift;
    logic [3:0]  chosen_shift_lps;
    logic [47:0] chosen_window;
    logic [47:0] chosen_window_lps;
    logic [47:0] chosen_mark_window;
    logic [47:0] chosen_mark_window_lps;
    logic [5:0]  chosen_fill;
    logic [5:0]  chosen_fill_lps;

    assign chosen_lps = second_lps[chosen];
    assign chosen_keep = second_keep[chosen];
    assign chosen_double = second_double[chosen];
    assign next_code_high = final_code_high[chosen];
    assign next_interval = final_interval[chosen];

    // The code window and its carry marks are shifted once by the chosen
    // first decision, early, and then by each way of the second
    assign chosen_shift = lps_first ? {1'b0, entry_first.shift} : (keep_first ? 5'd0 : mps_shift_first);
    assign chosen_shift_lps = shift_lps[chosen];
    assign chosen_window = window_extended << chosen_shift;
    assign chosen_mark_window = mark_extended << chosen_shift;
    assign chosen_fill = fill_base - {1'b0, chosen_shift};
    assign chosen_window_lps = chosen_window << chosen_shift_lps;
    assign chosen_mark_window_lps = chosen_mark_window << chosen_shift_lps;
    assign chosen_fill_lps = chosen_fill - {2'b00, chosen_shift_lps};

    always_comb begin
        if (!both_decisions) begin
            next_window = chosen_window;
            next_mark_window = chosen_mark_window;
            next_fill = chosen_fill;
        end else if (chosen_lps) begin
            next_window = chosen_window_lps;
            next_mark_window = chosen_mark_window_lps;
            next_fill = chosen_fill_lps;
        end else if (chosen_keep) begin
            next_window = chosen_window;
            next_mark_window = chosen_mark_window;
            next_fill = chosen_fill;
        end else if (chosen_double) begin
            next_window = chosen_window << 2;
            next_mark_window = chosen_mark_window << 2;
            next_fill = chosen_fill - 6'd2;
        end else begin
            next_window = chosen_window << 1;
            next_mark_window = chosen_mark_window << 1;
            next_fill = chosen_fill - 6'd1;
        end
    end

    assign pair_valid = decide && !s2_typical;
    assign pair_pixels = {pixel_second, pixel_first};
    assign typical_done = decide && s2_typical;
    assign typical_pixel = pixel_first;

    // INITDEC, CHIGH from the first 15 code bits with a carry into a leading 0xFF
    logic [15:0] initial_code_high;

    assign initial_code_high = {1'b0, code_window[47:33]} + {carry_mark[47:33], 1'b0};

    // Fill level of the window. A second copy drives the window shifters,
    // stored inverted so that synthesis does not merge the two.
    logic [5:0] fill_next;

    always_comb begin
        if (band_start) begin
            fill_next = 6'd0;
        end else if (initdec_now) begin
            fill_next = fill_base - 6'd15;
        end else if (decide) begin
            fill_next = next_fill;
        end else begin
            fill_next = fill_base;
        end
    end

    // Decoder state
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            interval <= 16'd0;
            code_high <= 16'd0;
            code_window <= 48'd0;
            carry_mark <= 48'd0;
            window_fill <= 6'd0;
            shift_fill_inverted <= 6'h3F;
            band_active <= 1'b0;
            initdec_pending <= 1'b0;
            initdec_done <= 1'b0;
        end else begin
            initdec_done <= initdec_now;
            window_fill <= fill_next;
            shift_fill_inverted <= ~fill_next;
            if (band_start) begin
                code_window <= 48'd0;
                carry_mark <= 48'd0;
                band_active <= 1'b1;
                initdec_pending <= initdec_start;
            end else begin
                if (initdec_now) begin
                    code_window <= window_extended << 15;
                    carry_mark <= mark_extended << 15;
                end else if (decide) begin
                    code_window <= next_window;
                    carry_mark <= next_mark_window;
                end else begin
                    code_window <= window_extended;
                    carry_mark <= mark_extended;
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
    logic [1:0] lane_bits_next;

    always_comb begin
        if (decide && !s2_typical) begin
            row_pixels_next = {pixel_first, pixel_second};
        end else begin
            row_pixels_next = {previous_first, previous_second};
        end
        if (band_start || row_start) begin
            lane_bits_next = 2'b00;
        end else if (loop_advance) begin
            lane_bits_next = s1_typical ? s1_context_first[1:0] : row_pixels_next;
        end else begin
            lane_bits_next = lane_bits;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            previous_first <= 1'b0;
            previous_second <= 1'b0;
        end else if (band_start || row_start) begin
            previous_first <= 1'b0;
            previous_second <= 1'b0;
        end else begin
            previous_first <= row_pixels_next[1];
            previous_second <= row_pixels_next[0];
        end
    end

    // Upper context bits of the pair entering S2 compared here, since the
    // open pixels reach only bits 2 to 0
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            contexts_high_equal <= 1'b1;
        end else if (loop_advance) begin
            contexts_high_equal <= s1_context_second[12:3] == s1_context_first[12:3];
        end
    end

    // Updates of this pair and their word matches with the next pair
    logic [1:0] update_valid_next;
    logic       forward_a_first_next;
    logic       forward_a_second_next;
    logic       forward_b_first_next;
    logic       forward_b_second_next;

    assign update_valid_next[0] = decide && chosen != 2'd0;
    assign update_valid_next[1] = decide && both_decisions && final_update[chosen];
    assign forward_a_first_next = s1_context_first[12:2] == context_first[12:2];
    assign forward_a_second_next = s1_context_first[12:2] == context_second_high[12:2];
    assign forward_b_first_next = s1_context_second[12:3] == context_first[12:3];
    assign forward_b_second_next = s1_context_second[12:3] == context_second_high[12:3];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            update_valid <= 2'b00;
            update_context_first <= 13'd0;
            update_context_second <= 13'd0;
            update_state_first <= 7'd0;
            update_state_second <= 7'd0;
            loop_state_first_inverted <= 7'h7F;
            loop_state_second_inverted <= 7'h7F;
            forward_a_first <= 1'b0;
            forward_a_second <= 1'b0;
            forward_b_first <= 1'b0;
            forward_b_second <= 1'b0;
        end else begin
            update_valid <= update_valid_next;
            if (decide) begin
                update_context_first <= context_first;
                update_context_second <= {context_second_high, pixel_first};
                update_state_first <= outcome_state[chosen];
                update_state_second <= final_state[chosen];
                loop_state_first_inverted <= ~outcome_state[chosen];
                loop_state_second_inverted <= ~final_state[chosen];
                forward_a_first <= forward_a_first_next;
                forward_a_second <= forward_a_second_next;
                forward_b_first <= forward_b_first_next;
                forward_b_second <= forward_b_second_next;
            end
        end
    end

    // Sources of the next pair's first state, worked out here from the next
    // register values so that the select starts the cycle from flops. An
    // update is taken when it went to the same copy A word and lane.
    logic       take_second_next;
    logic       take_first_next;
    logic [3:0] lane_take_next;

    assign take_second_next = update_valid_next[1] && forward_a_second_next && {context_second_high[1], pixel_first} == lane_bits_next;
    assign take_first_next = !take_second_next && update_valid_next[0] && forward_a_first_next && context_first[1:0] == lane_bits_next;
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_next
        assign lane_take_next[lane] = !take_second_next && !take_first_next && lane_bits_next == 2'(lane);
    end

    // The same for the two candidates of the next pair's second pixel, whose
    // lane holds the open pixels x-2 and x-3
    logic [12:1] context_second_next;
    logic [2:1]  candidate_lane_next;
    logic [1:0]  take_candidate_second_next;
    logic [1:0]  take_candidate_first_next;

    assign context_second_next = loop_advance ? s1_context_second[12:1] : s2_context_second[12:1];
    assign candidate_lane_next[2] = context_second_next[2] | (!template_two && lane_bits_next[1]);
    assign candidate_lane_next[1] = context_second_next[1] | lane_bits_next[0];
    for (genvar value = 0; value < 2; value++) begin : g_candidate_next
        assign take_candidate_second_next[value] = update_valid_next[1] && forward_b_second_next && {context_second_high[2:1], pixel_first} == {candidate_lane_next, 1'(value)};
        assign take_candidate_first_next[value] = !take_candidate_second_next[value] && update_valid_next[0] && forward_b_first_next && context_first[2:0] == {candidate_lane_next, 1'(value)};
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            lane_bits <= 2'b00;
            lane_take <= 4'b0001;
            take_update_second <= 1'b0;
            take_update_first <= 1'b0;
            candidate_lane <= 2'b00;
            candidate_lane_inverted <= 2'b11;
            take_candidate_second <= 2'b00;
            take_candidate_first <= 2'b00;
        end else begin
            lane_bits <= lane_bits_next;
            lane_take <= lane_take_next;
            take_update_second <= take_second_next;
            take_update_first <= take_first_next;
            candidate_lane <= candidate_lane_next;
            candidate_lane_inverted <= ~candidate_lane_next;
            take_candidate_second <= take_candidate_second_next;
            take_candidate_first <= take_candidate_first_next;
        end
    end

endmodule
