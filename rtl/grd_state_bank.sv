// Context state banks, copies A and B
//
// Copy A (a0, a1) holds four states a word for a pair's first pixel and copy
// B (b0 with b1) eight states a 64-bit word for its second. Reads go out on
// port B, and every update goes through a coalescing write buffer of eight
// entries per macro that drains on port A and forwards its bytes into the bank
// output registers. A band tag in bit 7 of each state byte marks the states
// of an earlier band, which the MQ core reads as zero, and a sweep on port A
// rewrites stale bytes while a band decodes. After reset every word is
// cleared once.
module grd_state_bank
    import grd_pkg::*;
(
    input  logic        clock,
    input  logic        reset_n,

    input  logic        band_start,
    input  logic [1:0]  band_template,
    output logic        bank_room,
    output logic        bank_idle,
    output logic        bank_tag,

    input  logic        loop_advance,
    input  logic        s0_valid,
    input  logic        s0_typical,
    input  logic        s0_second,
    input  logic [12:0] s0_early_first,
    input  logic [12:0] s0_early_second,
    input  logic [12:0] s0_late_a_first,
    input  logic [12:0] s0_late_b_first,
    input  logic [12:0] s0_late_a_second,
    input  logic [12:0] s0_late_b_second,
    input  logic [1:0]  pair_pixels,

    output logic [12:0] s1_context_first,
    output logic [12:0] s1_context_second,
    output logic        s1_typical,
    output logic        s2_valid,
    output logic        s2_typical,
    output logic        s2_second,
    output logic [12:0] s2_context_first,
    output logic [12:0] s2_context_second,
    output logic [31:0] bank_a_word,
    output logic [63:0] bank_b_word,
    input  logic [31:0] forward_a_word,
    input  logic [63:0] forward_b_word,

    input  logic [1:0]  update_valid,
    input  logic [12:0] update_context_first,
    input  logic [12:0] update_context_second,
    input  logic [6:0]  update_state_first,
    input  logic [6:0]  update_state_second,

    input  logic        test_enable,
    input  logic [9:0]  test_address,
    input  logic [31:0] test_data,
    input  logic [31:0] test_mask,
    input  logic [7:0]  bank_test_write,
    input  logic [7:0]  bank_test_read,
    output logic [31:0] bank_test_result
);

    localparam int MACROS = 4;
    localparam int ENTRIES = 8;

    // Band tag and the clear after reset
    logic       band_tag;
    logic       clear_active;
    logic [9:0] clear_address;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            band_tag <= 1'b0;
            clear_active <= 1'b1;
            clear_address <= 10'd0;
        end else begin
            if (clear_active) begin
                clear_address <= clear_address + 10'd1;
                if (clear_address == 10'd1023) begin
                    clear_active <= 1'b0;
                end
            end
            if (band_start) begin
                band_tag <= !band_tag;
            end
        end
    end

    assign bank_tag = band_tag;

    // Local copy of the template. The word mapping sits on the read, insert
    // and drain paths, so it takes its select from a register in the loop
    // rather than from the band controller. It lags band_start by a cycle,
    // before any state is read or written.
    logic template_two;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            template_two <= 1'b0;
        end else begin
            template_two <= band_template == 2'd2;
        end
    end

    // Contexts of the pair in S0, completed here with the pixels that the
    // MQ core decides in this cycle, so that they pass one gate on the way
    // to the macro address pins
    logic [12:0] s0_context_first;
    logic [12:0] s0_context_second;
    logic [12:0] s0_late_first;
    logic [12:0] s0_late_second;

    assign s0_context_first = s0_early_first | (pair_pixels[0] ? s0_late_a_first : 13'd0) | (pair_pixels[1] ? s0_late_b_first : 13'd0);
    assign s0_context_second = s0_early_second | (pair_pixels[0] ? s0_late_a_second : 13'd0) | (pair_pixels[1] ? s0_late_b_second : 13'd0);
    assign s0_late_first = s0_late_a_first | s0_late_b_first;
    assign s0_late_second = s0_late_a_second | s0_late_b_second;

    // Reads of the pair in S0
    logic        read_a_select;
    logic [9:0]  read_word [MACROS];
    logic [9:0]  early_word [MACROS];
    logic [9:0]  late_word [MACROS];
    logic [3:0]  read_now;
    logic [3:0]  read_possible;

    assign read_a_select = copy_a_select(s0_early_first, template_two);
    assign read_word[0] = copy_a_word(s0_context_first, template_two);
    assign read_word[1] = read_word[0];
    assign read_word[2] = copy_b_word(s0_context_second);
    assign read_word[3] = read_word[2];
    assign early_word[0] = copy_a_word(s0_early_first, template_two);
    assign early_word[1] = early_word[0];
    assign early_word[2] = copy_b_word(s0_early_second);
    assign early_word[3] = early_word[2];
    assign late_word[0] = copy_a_word(s0_late_first, template_two);
    assign late_word[1] = late_word[0];
    assign late_word[2] = copy_b_word(s0_late_second);
    assign late_word[3] = late_word[2];
    assign read_now[0] = loop_advance && s0_valid && !read_a_select;
    assign read_now[1] = loop_advance && s0_valid && read_a_select;
    assign read_now[2] = loop_advance && s0_valid;
    assign read_now[3] = loop_advance && s0_valid;

    // Reads that may happen on this edge, whether or not the loop advances
    assign read_possible[0] = s0_valid && !read_a_select;
    assign read_possible[1] = s0_valid && read_a_select;
    assign read_possible[2] = s0_valid;
    assign read_possible[3] = s0_valid;

    // Pipeline registers of S1 and S2. S1 keeps the contexts in parts, with
    // the late pixels in their own register, and puts them together in the
    // next cycle, so that the pixels end in a flop close by.
    logic        s1_valid;
    logic        s1_second;
    logic        s1_a_select;
    logic [12:0] s1_early_first;
    logic [12:0] s1_early_second;
    logic [12:0] s1_late_a_first;
    logic [12:0] s1_late_b_first;
    logic [12:0] s1_late_a_second;
    logic [12:0] s1_late_b_second;
    logic [1:0]  s1_pixels;
    logic [9:0]  s1_word [MACROS];
    logic        pair_decided;

    assign pair_decided = loop_advance && s2_valid;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            s1_valid <= 1'b0;
            s1_typical <= 1'b0;
            s1_second <= 1'b0;
            s1_a_select <= 1'b0;
            s1_early_first <= 13'd0;
            s1_early_second <= 13'd0;
            s1_late_a_first <= 13'd0;
            s1_late_b_first <= 13'd0;
            s1_late_a_second <= 13'd0;
            s1_late_b_second <= 13'd0;
            s1_pixels <= 2'b00;
            s2_valid <= 1'b0;
            s2_typical <= 1'b0;
            s2_second <= 1'b0;
            s2_context_first <= 13'd0;
            s2_context_second <= 13'd0;
        end else if (loop_advance) begin
            s1_valid <= s0_valid;
            s1_typical <= s0_typical;
            s1_second <= s0_second;
            s1_a_select <= copy_a_select(s0_early_first, template_two);
            s1_early_first <= s0_early_first;
            s1_early_second <= s0_early_second;
            s1_late_a_first <= s0_late_a_first;
            s1_late_b_first <= s0_late_b_first;
            s1_late_a_second <= s0_late_a_second;
            s1_late_b_second <= s0_late_b_second;
            s1_pixels <= pair_pixels;
            s2_valid <= s1_valid;
            s2_typical <= s1_typical;
            s2_second <= s1_second;
            s2_context_first <= s1_context_first;
            s2_context_second <= s1_context_second;
        end
    end

    // The bank output registers flag each byte as of the current band when
    // they capture it, and a held word keeps its flags. A band start must
    // find S1 and S2 empty, so that every word S2 decides on was captured
    // after the band tag turned. The second check follows the words
    // themselves: a capture on the edge of a start or while the loop holds
    // keeps the flags of the band before, and no pair may be decided on
    // such a word. Both are held off until reset has been seen low, since
    // the flops start at random in simulation. These flops feed only the
    // assertions and are left out of synthesis.
`ifndef SYNTHESIS
    logic reset_seen = 1'b0;
    logic words_before_start = 1'b0;

    always_ff @(posedge clock) begin
        if (!reset_n) begin
            reset_seen <= 1'b1;
            words_before_start <= 1'b0;
        end else if (band_start) begin
            words_before_start <= 1'b1;
        end else if (loop_advance) begin
            words_before_start <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (reset_n && reset_seen) begin
            assert (!(band_start && (s1_valid || s2_valid)))
                else $error("grd_state_bank: band start with a pair in S1 or S2");
            assert (!(pair_decided && words_before_start))
                else $error("grd_state_bank: pair decided on a word flagged before the band start");
        end
    end
`endif

    assign s1_context_first = s1_early_first | (s1_pixels[0] ? s1_late_a_first : 13'd0) | (s1_pixels[1] ? s1_late_b_first : 13'd0);
    assign s1_context_second = s1_early_second | (s1_pixels[0] ? s1_late_a_second : 13'd0) | (s1_pixels[1] ? s1_late_b_second : 13'd0);
    assign s1_word[0] = copy_a_word(s1_context_first, template_two);
    assign s1_word[1] = s1_word[0];
    assign s1_word[2] = copy_b_word(s1_context_second);
    assign s1_word[3] = s1_word[2];

    // Inserts that the pair decided in this cycle and the pair decided in
    // the next can bring to each macro. The copy B macro of a second pixel
    // is an open pixel, so it counts in both.
    logic        next_valid;
    logic        next_second;
    logic [12:0] next_context_first;
    logic [12:0] next_context_second;
    logic [2:0]  pair_inserts [MACROS];

    always_comb begin
        if (loop_advance) begin
            next_valid = s1_valid;
            next_second = s1_second;
            next_context_first = s1_context_first;
            next_context_second = s1_context_second;
        end else begin
            next_valid = s2_valid;
            next_second = s2_second;
            next_context_first = s2_context_first;
            next_context_second = s2_context_second;
        end
    end

    always_comb begin
        for (int macro = 0; macro < MACROS; macro++) begin
            pair_inserts[macro] = 3'd0;
        end
        if (pair_decided) begin
            if (copy_a_select(s2_context_first, template_two)) begin
                pair_inserts[1] = pair_inserts[1] + 3'd1;
            end else begin
                pair_inserts[0] = pair_inserts[0] + 3'd1;
            end
            if (s2_second && copy_a_select(s2_context_second, template_two)) begin
                pair_inserts[1] = pair_inserts[1] + 3'd1;
            end
            if (s2_second && !copy_a_select(s2_context_second, template_two)) begin
                pair_inserts[0] = pair_inserts[0] + 3'd1;
            end
            if (s2_context_first[2]) begin
                pair_inserts[3] = pair_inserts[3] + 3'd1;
            end else begin
                pair_inserts[2] = pair_inserts[2] + 3'd1;
            end
            if (s2_second) begin
                pair_inserts[2] = pair_inserts[2] + 3'd1;
                pair_inserts[3] = pair_inserts[3] + 3'd1;
            end
        end
        if (next_valid) begin
            if (copy_a_select(next_context_first, template_two)) begin
                pair_inserts[1] = pair_inserts[1] + 3'd1;
            end else begin
                pair_inserts[0] = pair_inserts[0] + 3'd1;
            end
            if (next_second && copy_a_select(next_context_second, template_two)) begin
                pair_inserts[1] = pair_inserts[1] + 3'd1;
            end
            if (next_second && !copy_a_select(next_context_second, template_two)) begin
                pair_inserts[0] = pair_inserts[0] + 3'd1;
            end
            if (next_context_first[2]) begin
                pair_inserts[3] = pair_inserts[3] + 3'd1;
            end else begin
                pair_inserts[2] = pair_inserts[2] + 3'd1;
            end
            if (next_second) begin
                pair_inserts[2] = pair_inserts[2] + 3'd1;
                pair_inserts[3] = pair_inserts[3] + 3'd1;
            end
        end
    end

    // Update targets: copy A by the select bit, copy B by context bit 2
    logic [1:0]  insert_valid [MACROS];
    logic [9:0]  insert_word [MACROS][2];
    logic [1:0]  insert_lane [2];
    logic [7:0]  insert_byte [2];
    logic [12:0] insert_context [2];

    assign insert_context[0] = update_context_first;
    assign insert_context[1] = update_context_second;
    assign insert_byte[0] = {band_tag, update_state_first};
    assign insert_byte[1] = {band_tag, update_state_second};

    always_comb begin
        for (int update = 0; update < 2; update++) begin
            logic a_select;
            a_select = copy_a_select(insert_context[update], template_two);
            insert_lane[update] = insert_context[update][1:0];
            insert_valid[0][update] = update_valid[update] && !a_select;
            insert_valid[1][update] = update_valid[update] && a_select;
            insert_valid[2][update] = update_valid[update] && !insert_context[update][2];
            insert_valid[3][update] = update_valid[update] && insert_context[update][2];
            insert_word[0][update] = copy_a_word(insert_context[update], template_two);
            insert_word[1][update] = insert_word[0][update];
            insert_word[2][update] = copy_b_word(insert_context[update]);
            insert_word[3][update] = insert_word[2][update];
        end
    end

    // Write buffer, sweep and macro of each of a0, a1, b0, b1
    logic [31:0] macro_result [MACROS];
    logic [3:0]  buffer_lanes [MACROS];
    logic [31:0] buffer_bytes [MACROS];
    logic [3:0]  macro_room;
    logic [3:0]  macro_empty;
    logic [3:0]  sweep_done;
    logic [3:0]  port_enable_a;
    logic [3:0]  port_write_a;
    logic [3:0]  port_read_a;
    logic [9:0]  port_address_a [MACROS];
    logic [31:0] port_data_a [MACROS];
    logic [31:0] port_mask_a [MACROS];
    logic [31:0] port_result_a [MACROS];

    for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
        logic [ENTRIES-1:0] entry_valid;
        logic [9:0]         entry_word [ENTRIES];
        logic [3:0]         entry_mask [ENTRIES];
        logic [31:0]        entry_data [ENTRIES];
        logic [ENTRIES-1:0] entry_older [ENTRIES];

        // Inserts joining an entry or taking a free one
        logic [ENTRIES-1:0] hit [2];
        logic [ENTRIES-1:0] joined;
        logic               same_word;
        logic               new_first;
        logic               new_second;
        logic [3:0]         free_count;
        logic [2:0]         free_low;
        logic [2:0]         free_next;
        logic [2:0]         slot_first;
        logic [2:0]         slot_second;

        always_comb begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                hit[0][entry] = entry_valid[entry] && insert_valid[macro][0] && entry_word[entry] == insert_word[macro][0];
                hit[1][entry] = entry_valid[entry] && insert_valid[macro][1] && entry_word[entry] == insert_word[macro][1];
            end
        end

        assign joined = hit[0] | hit[1];
        assign same_word = insert_valid[macro][0] && insert_valid[macro][1] && insert_word[macro][0] == insert_word[macro][1];
        assign new_first = insert_valid[macro][0] && !(|hit[0]);
        assign new_second = insert_valid[macro][1] && !(|hit[1]) && !same_word;

        always_comb begin
            logic found_low;
            logic found_next;
            free_count = 4'd0;
            free_low = 3'd0;
            free_next = 3'd0;
            found_low = 1'b0;
            found_next = 1'b0;
            for (int entry = 0; entry < ENTRIES; entry++) begin
                if (!entry_valid[entry]) begin
                    free_count = free_count + 4'd1;
                    if (found_low && !found_next) begin
                        free_next = 3'(entry);
                        found_next = 1'b1;
                    end
                    if (!found_low) begin
                        free_low = 3'(entry);
                        found_low = 1'b1;
                    end
                end
            end
        end

        assign slot_first = free_low;
        assign slot_second = new_first ? free_next : free_low;
        assign macro_empty[macro] = entry_valid == '0;

        // Drain of the oldest entry that no read on this edge can meet.
        // Entries that a read might meet are held whether or not the loop
        // advances, so that the stall signal stays off this path.
        logic [ENTRIES-1:0] read_match;
        logic [ENTRIES-1:0] held_match;
        logic [ENTRIES-1:0] eligible;
        logic [ENTRIES-1:0] drain_select;
        logic               drain;

        always_comb begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                read_match[entry] = ((entry_word[entry] ^ early_word[macro]) & ~late_word[macro]) == 10'd0;
                held_match[entry] = entry_word[entry] == s1_word[macro];
            end
        end

        assign eligible = entry_valid & ~joined & ~(read_possible[macro] ? read_match : '0) & ~(s1_valid ? held_match : '0);

        always_comb begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                drain_select[entry] = eligible[entry] && (eligible & entry_older[entry]) == '0;
            end
        end

        assign drain = !clear_active && eligible != '0;

        // Oldest entry, one-hot
        logic [9:0]  drain_word;
        logic [3:0]  drain_mask;
        logic [31:0] drain_data;

        always_comb begin
            drain_word = 10'd0;
            drain_mask = 4'd0;
            drain_data = 32'd0;
            for (int entry = 0; entry < ENTRIES; entry++) begin
                if (drain_select[entry]) begin
                    drain_word = drain_word | entry_word[entry];
                    drain_mask = drain_mask | entry_mask[entry];
                    drain_data = drain_data | entry_data[entry];
                end
            end
        end

        // Room for the next pair, kept in a register so that the stall does
        // not wait on the insert compares
        logic [3:0] free_kept;
        logic       room;

        assign free_kept = free_count - {3'd0, new_first} - {3'd0, new_second};

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                room <= 1'b1;
            end else if (drain) begin
                room <= free_kept + 4'd1 >= {1'b0, pair_inserts[macro]};
            end else begin
                room <= free_kept >= {1'b0, pair_inserts[macro]};
            end
        end

        assign macro_room[macro] = room;

        // Age order; entry_older[y][x] is set when entry x is older than y
        logic [ENTRIES-1:0] older_next [ENTRIES];

        always_comb begin
            for (int entry = 0; entry < ENTRIES; entry++) begin
                older_next[entry] = entry_older[entry];
            end
            if (new_first) begin
                for (int entry = 0; entry < ENTRIES; entry++) begin
                    older_next[entry][slot_first] = 1'b0;
                end
                older_next[slot_first] = entry_valid;
            end
            if (new_second) begin
                for (int entry = 0; entry < ENTRIES; entry++) begin
                    older_next[entry][slot_second] = 1'b0;
                end
                older_next[slot_second] = entry_valid | (new_first ? (8'd1 << slot_first) : 8'd0);
            end
        end

        // Buffer registers
        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                entry_valid <= '0;
                for (int entry = 0; entry < ENTRIES; entry++) begin
                    entry_word[entry] <= 10'd0;
                    entry_mask[entry] <= 4'd0;
                    entry_data[entry] <= 32'd0;
                    entry_older[entry] <= '0;
                end
            end else begin
                if (drain) begin
                    entry_valid <= entry_valid & ~drain_select;
                end
                for (int entry = 0; entry < ENTRIES; entry++) begin
                    entry_older[entry] <= older_next[entry];
                    for (int update = 0; update < 2; update++) begin
                        if (hit[update][entry]) begin
                            entry_mask[entry][insert_lane[update]] <= 1'b1;
                            // Constant lane selects, because Yosys writes a variable part-select
                            // as a select at a negative offset, which Verilator reads at offset 0
                            for (int lane = 0; lane < 4; lane++) begin
                                if (insert_lane[update] == 2'(lane)) begin
                                    entry_data[entry][8*lane +: 8] <= insert_byte[update];
                                end
                            end
                        end
                    end
                end
                if (new_first) begin
                    entry_valid[slot_first] <= 1'b1;
                    entry_word[slot_first] <= insert_word[macro][0];
                    entry_mask[slot_first] <= 4'd1 << insert_lane[0];
                    entry_data[slot_first] <= {24'd0, insert_byte[0]} << (8 * insert_lane[0]);
                    if (same_word) begin
                        entry_mask[slot_first] <= (4'd1 << insert_lane[0]) | (4'd1 << insert_lane[1]);
                        if (insert_lane[0] == insert_lane[1]) begin
                            entry_data[slot_first] <= {24'd0, insert_byte[1]} << (8 * insert_lane[1]);
                        end else begin
                            entry_data[slot_first] <= ({24'd0, insert_byte[0]} << (8 * insert_lane[0])) | ({24'd0, insert_byte[1]} << (8 * insert_lane[1]));
                        end
                    end
                end
                if (new_second) begin
                    entry_valid[slot_second] <= 1'b1;
                    entry_word[slot_second] <= insert_word[macro][1];
                    entry_mask[slot_second] <= 4'd1 << insert_lane[1];
                    entry_data[slot_second] <= {24'd0, insert_byte[1]} << (8 * insert_lane[1]);
                end
            end
        end

        // Sweep: read two words, then write the stale lanes of each
        logic       sweep_running;
        logic [9:0] sweep_address;
        logic [1:0] sweep_phase;
        logic       sweep_captured;
        logic       sweep_capture_slot;
        logic [31:0] sweep_data [2];
        logic [3:0] sweep_touched [2];
        logic       sweep_port_free;
        logic       sweep_read;
        logic       sweep_write;
        logic [9:0] sweep_word;
        logic       sweep_slot;
        logic [3:0] sweep_lanes;
        logic       sweep_conflict;

        // Last drain, compared with the swept words a cycle later. A drain
        // and a sweep write never share an edge, so the sweep write still
        // sees the drain of the cycle before it through this record.
        logic       drained;
        logic [9:0] drained_word;
        logic [3:0] drained_mask;
        logic [1:0] drained_hit;

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                drained <= 1'b0;
                drained_word <= 10'd0;
                drained_mask <= 4'd0;
            end else begin
                drained <= drain;
                drained_word <= drain_word;
                drained_mask <= drain_mask;
            end
        end

        assign drained_hit[0] = drained && drained_word == {sweep_address[9:1], 1'b0};
        assign drained_hit[1] = drained && drained_word == {sweep_address[9:1], 1'b1};

        assign sweep_slot = sweep_phase[0];
        assign sweep_word = {sweep_address[9:1], sweep_slot};
        assign sweep_port_free = sweep_running && !clear_active && !drain;
        assign sweep_conflict = read_possible[macro] && ((sweep_word ^ early_word[macro]) & ~late_word[macro]) == 10'd0;
        assign sweep_read = sweep_port_free && !sweep_phase[1];
        assign sweep_write = sweep_port_free && sweep_phase[1] && !sweep_conflict;

        always_comb begin
            for (int lane = 0; lane < 4; lane++) begin
                sweep_lanes[lane] = sweep_data[sweep_slot][8*lane + 7] != band_tag && !sweep_touched[sweep_slot][lane] && !(drained_hit[sweep_slot] && drained_mask[lane]);
            end
        end

        always_ff @(posedge clock or negedge reset_n) begin
            if (!reset_n) begin
                sweep_running <= 1'b0;
                sweep_address <= 10'd0;
                sweep_phase <= 2'd0;
                sweep_captured <= 1'b0;
                sweep_capture_slot <= 1'b0;
                sweep_data[0] <= 32'd0;
                sweep_data[1] <= 32'd0;
                sweep_touched[0] <= 4'd0;
                sweep_touched[1] <= 4'd0;
            end else begin
                sweep_captured <= sweep_read;
                if (sweep_read) begin
                    sweep_capture_slot <= sweep_slot;
                end
                if (sweep_captured) begin
                    sweep_data[sweep_capture_slot] <= port_result_a[macro];
                end

                // A drain recorded as its word is read is already in the
                // read data, so keeping its lanes is harmless
                for (int slot = 0; slot < 2; slot++) begin
                    if (sweep_read && sweep_slot == 1'(slot)) begin
                        sweep_touched[slot] <= drained_hit[slot] ? drained_mask : 4'd0;
                    end else if (drained_hit[slot]) begin
                        sweep_touched[slot] <= sweep_touched[slot] | drained_mask;
                    end
                end

                if (band_start) begin
                    sweep_running <= 1'b1;
                    sweep_address <= 10'd0;
                    sweep_phase <= 2'd0;
                end else if (sweep_read || sweep_write) begin
                    sweep_phase <= sweep_phase + 2'd1;
                    if (sweep_phase == 2'd3) begin
                        sweep_address <= sweep_address + 10'd2;
                        if (sweep_address == 10'd1022) begin
                            sweep_running <= 1'b0;
                        end
                    end
                end
            end
        end

        assign sweep_done[macro] = !sweep_running;

        // Port A: clear, drain or sweep
        logic        port_a_enable;
        logic        port_a_write;
        logic        port_a_read;
        logic [9:0]  port_a_address;
        logic [31:0] port_a_data;
        logic [31:0] port_a_mask;
        logic [3:0]  lane_mask;

        // The sweep's conflict check reaches the enables only
        assign port_a_enable = clear_active || drain || sweep_read || sweep_write;
        assign port_a_write = clear_active || drain || sweep_write;
        assign port_a_read = sweep_read;

        always_comb begin
            if (clear_active) begin
                port_a_address = clear_address;
                port_a_data = 32'd0;
                lane_mask = 4'hF;
            end else if (drain) begin
                port_a_address = drain_word;
                port_a_data = drain_data;
                lane_mask = drain_mask;
            end else begin
                port_a_address = sweep_word;
                port_a_data = {4{band_tag, 7'd0}};
                lane_mask = sweep_lanes;
            end
            for (int lane = 0; lane < 4; lane++) begin
                port_a_mask[8*lane +: 8] = {8{lane_mask[lane]}};
            end
        end

        assign port_enable_a[macro] = port_a_enable;
        assign port_write_a[macro] = port_a_write;
        assign port_read_a[macro] = port_a_read;
        assign port_address_a[macro] = port_a_address;
        assign port_data_a[macro] = port_a_data;
        assign port_mask_a[macro] = port_a_mask;

        // Buffered bytes of the S1 word; one entry at most holds a word
        always_comb begin
            buffer_lanes[macro] = 4'd0;
            buffer_bytes[macro] = 32'd0;
            for (int entry = 0; entry < ENTRIES; entry++) begin
                if (entry_valid[entry] && held_match[entry]) begin
                    buffer_lanes[macro] = buffer_lanes[macro] | entry_mask[entry];
                    buffer_bytes[macro] = buffer_bytes[macro] | entry_data[entry];
                end
            end
        end
    end

    // State macros
    grd_sram_2p_1024x32 u_a0 (
        .clock        (clock),
        .reset_n      (reset_n),
        .a_enable     (port_enable_a[0]),
        .a_write      (port_write_a[0]),
        .a_read       (port_read_a[0]),
        .a_address    (port_address_a[0]),
        .a_data       (port_data_a[0]),
        .a_mask       (port_mask_a[0]),
        .a_result     (port_result_a[0]),
        .b_enable     (read_now[0]),
        .b_write      (1'b0),
        .b_read       (read_now[0]),
        .b_address    (read_word[0]),
        .b_data       (32'd0),
        .b_mask       (32'd0),
        .b_result     (macro_result[0]),
        .test_enable  (test_enable),
        .test_a_write (bank_test_write[0]),
        .test_a_read  (bank_test_read[0]),
        .test_b_write (bank_test_write[1]),
        .test_b_read  (bank_test_read[1]),
        .test_address (test_address),
        .test_data    (test_data),
        .test_mask    (test_mask)
    );

    grd_sram_2p_1024x32 u_a1 (
        .clock        (clock),
        .reset_n      (reset_n),
        .a_enable     (port_enable_a[1]),
        .a_write      (port_write_a[1]),
        .a_read       (port_read_a[1]),
        .a_address    (port_address_a[1]),
        .a_data       (port_data_a[1]),
        .a_mask       (port_mask_a[1]),
        .a_result     (port_result_a[1]),
        .b_enable     (read_now[1]),
        .b_write      (1'b0),
        .b_read       (read_now[1]),
        .b_address    (read_word[1]),
        .b_data       (32'd0),
        .b_mask       (32'd0),
        .b_result     (macro_result[1]),
        .test_enable  (test_enable),
        .test_a_write (bank_test_write[2]),
        .test_a_read  (bank_test_read[2]),
        .test_b_write (bank_test_write[3]),
        .test_b_read  (bank_test_read[3]),
        .test_address (test_address),
        .test_data    (test_data),
        .test_mask    (test_mask)
    );

    grd_sram_2p_1024x32 u_b0 (
        .clock        (clock),
        .reset_n      (reset_n),
        .a_enable     (port_enable_a[2]),
        .a_write      (port_write_a[2]),
        .a_read       (port_read_a[2]),
        .a_address    (port_address_a[2]),
        .a_data       (port_data_a[2]),
        .a_mask       (port_mask_a[2]),
        .a_result     (port_result_a[2]),
        .b_enable     (read_now[2]),
        .b_write      (1'b0),
        .b_read       (read_now[2]),
        .b_address    (read_word[2]),
        .b_data       (32'd0),
        .b_mask       (32'd0),
        .b_result     (macro_result[2]),
        .test_enable  (test_enable),
        .test_a_write (bank_test_write[4]),
        .test_a_read  (bank_test_read[4]),
        .test_b_write (bank_test_write[5]),
        .test_b_read  (bank_test_read[5]),
        .test_address (test_address),
        .test_data    (test_data),
        .test_mask    (test_mask)
    );

    grd_sram_2p_1024x32 u_b1 (
        .clock        (clock),
        .reset_n      (reset_n),
        .a_enable     (port_enable_a[3]),
        .a_write      (port_write_a[3]),
        .a_read       (port_read_a[3]),
        .a_address    (port_address_a[3]),
        .a_data       (port_data_a[3]),
        .a_mask       (port_mask_a[3]),
        .a_result     (port_result_a[3]),
        .b_enable     (read_now[3]),
        .b_write      (1'b0),
        .b_read       (read_now[3]),
        .b_address    (read_word[3]),
        .b_data       (32'd0),
        .b_mask       (32'd0),
        .b_result     (macro_result[3]),
        .test_enable  (test_enable),
        .test_a_write (bank_test_write[6]),
        .test_a_read  (bank_test_read[6]),
        .test_b_write (bank_test_write[7]),
        .test_b_read  (bank_test_read[7]),
        .test_address (test_address),
        .test_data    (test_data),
        .test_mask    (test_mask)
    );

    assign bank_room = macro_room == 4'hF;
    assign bank_idle = !clear_active && sweep_done == 4'hF && macro_empty == 4'hF && update_valid == 2'b00;

    // Bank output registers. The forwarded bytes and every select come from
    // registers, so a macro byte passes a single select on its way in. Bit 7
    // is stored as a flag that the byte is of the current band rather than as
    // the tag, so that the MQ core's selects need no compare with the tag.
    logic [3:0]  forward_a_lanes;
    logic [31:0] forward_a_bytes;
    logic [7:0]  forward_b_lanes;
    logic [63:0] forward_b_bytes;

    always_comb begin
        if (s1_a_select) begin
            forward_a_lanes = buffer_lanes[1];
            forward_a_bytes = buffer_bytes[1];
        end else begin
            forward_a_lanes = buffer_lanes[0];
            forward_a_bytes = buffer_bytes[0];
        end
        forward_b_lanes = {buffer_lanes[3], buffer_lanes[2]};
        forward_b_bytes = {buffer_bytes[3], buffer_bytes[2]};
        for (int update = 0; update < 2; update++) begin
            if (update_valid[update] && insert_context[update][12:2] == s1_context_first[12:2]) begin
                forward_a_lanes[insert_lane[update]] = 1'b1;
                // Constant lane selects, as in the write buffer
                for (int lane = 0; lane < 4; lane++) begin
                    if (insert_lane[update] == 2'(lane)) begin
                        forward_a_bytes[8*lane +: 8] = insert_byte[update];
                    end
                end
            end
            if (update_valid[update] && insert_context[update][12:3] == s1_context_second[12:3]) begin
                forward_b_lanes[insert_context[update][2:0]] = 1'b1;
                for (int lane = 0; lane < 8; lane++) begin
                    if (insert_context[update][2:0] == 3'(lane)) begin
                        forward_b_bytes[8*lane +: 8] = insert_byte[update];
                    end
                end
            end
        end
    end

    // One-hot byte selects
    logic [3:0]  take_a0;
    logic [3:0]  take_a1;
    logic [3:0]  take_a_forward;
    logic [7:0]  take_b_macro;
    logic [7:0]  take_b_forward;
    logic        hold;
    logic [31:0] capture_a;
    logic [63:0] capture_b;

    assign hold = !loop_advance;
    assign take_a0 = {4{loop_advance && !s1_a_select}} & ~forward_a_lanes;
    assign take_a1 = {4{loop_advance && s1_a_select}} & ~forward_a_lanes;
    assign take_a_forward = {4{loop_advance}} & forward_a_lanes;
    assign take_b_macro = {8{loop_advance}} & ~forward_b_lanes;
    assign take_b_forward = {8{loop_advance}} & forward_b_lanes;

    // Macro bytes with the current flag in place of the tag
    logic [31:0] flagged_a0;
    logic [31:0] flagged_a1;
    logic [63:0] flagged_b;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            flagged_a0[8*lane +: 8] = {macro_result[0][8*lane + 7] == band_tag, macro_result[0][8*lane +: 7]};
            flagged_a1[8*lane +: 8] = {macro_result[1][8*lane + 7] == band_tag, macro_result[1][8*lane +: 7]};
        end
        for (int lane = 0; lane < 8; lane++) begin
            flagged_b[8*lane +: 8] = {macro_result[2 + lane / 4][8*(lane % 4) + 7] == band_tag, macro_result[2 + lane / 4][8*(lane % 4) +: 7]};
        end
    end

    // Forwarded bytes are of the current band, since a start waits for an empty buffer
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            capture_a[8*lane +: 8] = ({8{take_a0[lane]}} & flagged_a0[8*lane +: 8])
                | ({8{take_a1[lane]}} & flagged_a1[8*lane +: 8])
                | ({8{take_a_forward[lane]}} & {1'b1, forward_a_bytes[8*lane +: 7]})
                | ({8{hold}} & forward_a_word[8*lane +: 8]);
        end
        for (int lane = 0; lane < 8; lane++) begin
            capture_b[8*lane +: 8] = ({8{take_b_macro[lane]}} & flagged_b[8*lane +: 8])
                | ({8{take_b_forward[lane]}} & {1'b1, forward_b_bytes[8*lane +: 7]})
                | ({8{hold}} & forward_b_word[8*lane +: 8]);
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            bank_a_word <= 32'd0;
            bank_b_word <= 64'd0;
        end else begin
            bank_a_word <= capture_a;
            bank_b_word <= capture_b;
        end
    end

    // Test bus read data. Each macro's output is registered with no more
    // than the port select before it, and the four registers are zero
    // except after a read of their macro.
    logic [7:0]  test_read_last;
    logic [31:0] test_capture [MACROS];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            test_read_last <= 8'd0;
            for (int macro = 0; macro < MACROS; macro++) begin
                test_capture[macro] <= 32'd0;
            end
        end else begin
            test_read_last <= bank_test_read;
            for (int macro = 0; macro < MACROS; macro++) begin
                test_capture[macro] <= ({32{test_read_last[2*macro]}} & port_result_a[macro])
                    | ({32{test_read_last[2*macro + 1]}} & macro_result[macro]);
            end
        end
    end

    assign bank_test_result = test_capture[0] | test_capture[1] | test_capture[2] | test_capture[3];

endmodule
