// Shared types, the probability table and the state packing of the pair loop
package grd_pkg;

    // One row of ITU-T T.88 Table E.1, with the LPS renormalization shift
    // and Qe shifted by it, which is A after an LPS
    typedef struct packed {
        logic [15:0] qe;
        logic [15:0] qe_normalized;
        logic [3:0]  shift;
        logic [5:0]  next_mps;
        logic [5:0]  next_lps;
        logic        switch_mps;
    } qe_entry_t;

    // Bounds that A is compared with in a decision, so that no compare waits
    // for A - Qe: A < 2 Qe exchanges, A >= Qe + 0x8000 keeps the MPS without
    // renormalizing, A < Qe + 0x4000 renormalizes an MPS by two places
    typedef struct packed {
        qe_entry_t   entry;
        logic [16:0] exchange_bound;
        logic [16:0] keep_bound;
        logic [16:0] double_bound;
    } qe_row_t;

    typedef qe_row_t [63:0] qe_table_t;

    // Indexes 47 to 63 never occur and read as index 46
    function automatic qe_entry_t qe_row(input logic [5:0] index);
        qe_entry_t entry;
        case (index)
            6'd0 : entry = '{16'h5601, 16'hAC02, 4'd1 , 6'd1 , 6'd1 , 1'b1};
            6'd1 : entry = '{16'h3401, 16'hD004, 4'd2 , 6'd2 , 6'd6 , 1'b0};
            6'd2 : entry = '{16'h1801, 16'hC008, 4'd3 , 6'd3 , 6'd9 , 1'b0};
            6'd3 : entry = '{16'h0AC1, 16'hAC10, 4'd4 , 6'd4 , 6'd12, 1'b0};
            6'd4 : entry = '{16'h0521, 16'hA420, 4'd5 , 6'd5 , 6'd29, 1'b0};
            6'd5 : entry = '{16'h0221, 16'h8840, 4'd6 , 6'd38, 6'd33, 1'b0};
            6'd6 : entry = '{16'h5601, 16'hAC02, 4'd1 , 6'd7 , 6'd6 , 1'b1};
            6'd7 : entry = '{16'h5401, 16'hA802, 4'd1 , 6'd8 , 6'd14, 1'b0};
            6'd8 : entry = '{16'h4801, 16'h9002, 4'd1 , 6'd9 , 6'd14, 1'b0};
            6'd9 : entry = '{16'h3801, 16'hE004, 4'd2 , 6'd10, 6'd14, 1'b0};
            6'd10: entry = '{16'h3001, 16'hC004, 4'd2 , 6'd11, 6'd17, 1'b0};
            6'd11: entry = '{16'h2401, 16'h9004, 4'd2 , 6'd12, 6'd18, 1'b0};
            6'd12: entry = '{16'h1C01, 16'hE008, 4'd3 , 6'd13, 6'd20, 1'b0};
            6'd13: entry = '{16'h1601, 16'hB008, 4'd3 , 6'd29, 6'd21, 1'b0};
            6'd14: entry = '{16'h5601, 16'hAC02, 4'd1 , 6'd15, 6'd14, 1'b1};
            6'd15: entry = '{16'h5401, 16'hA802, 4'd1 , 6'd16, 6'd14, 1'b0};
            6'd16: entry = '{16'h5101, 16'hA202, 4'd1 , 6'd17, 6'd15, 1'b0};
            6'd17: entry = '{16'h4801, 16'h9002, 4'd1 , 6'd18, 6'd16, 1'b0};
            6'd18: entry = '{16'h3801, 16'hE004, 4'd2 , 6'd19, 6'd17, 1'b0};
            6'd19: entry = '{16'h3401, 16'hD004, 4'd2 , 6'd20, 6'd18, 1'b0};
            6'd20: entry = '{16'h3001, 16'hC004, 4'd2 , 6'd21, 6'd19, 1'b0};
            6'd21: entry = '{16'h2801, 16'hA004, 4'd2 , 6'd22, 6'd19, 1'b0};
            6'd22: entry = '{16'h2401, 16'h9004, 4'd2 , 6'd23, 6'd20, 1'b0};
            6'd23: entry = '{16'h2201, 16'h8804, 4'd2 , 6'd24, 6'd21, 1'b0};
            6'd24: entry = '{16'h1C01, 16'hE008, 4'd3 , 6'd25, 6'd22, 1'b0};
            6'd25: entry = '{16'h1801, 16'hC008, 4'd3 , 6'd26, 6'd23, 1'b0};
            6'd26: entry = '{16'h1601, 16'hB008, 4'd3 , 6'd27, 6'd24, 1'b0};
            6'd27: entry = '{16'h1401, 16'hA008, 4'd3 , 6'd28, 6'd25, 1'b0};
            6'd28: entry = '{16'h1201, 16'h9008, 4'd3 , 6'd29, 6'd26, 1'b0};
            6'd29: entry = '{16'h1101, 16'h8808, 4'd3 , 6'd30, 6'd27, 1'b0};
            6'd30: entry = '{16'h0AC1, 16'hAC10, 4'd4 , 6'd31, 6'd28, 1'b0};
            6'd31: entry = '{16'h09C1, 16'h9C10, 4'd4 , 6'd32, 6'd29, 1'b0};
            6'd32: entry = '{16'h08A1, 16'h8A10, 4'd4 , 6'd33, 6'd30, 1'b0};
            6'd33: entry = '{16'h0521, 16'hA420, 4'd5 , 6'd34, 6'd31, 1'b0};
            6'd34: entry = '{16'h0441, 16'h8820, 4'd5 , 6'd35, 6'd32, 1'b0};
            6'd35: entry = '{16'h02A1, 16'hA840, 4'd6 , 6'd36, 6'd33, 1'b0};
            6'd36: entry = '{16'h0221, 16'h8840, 4'd6 , 6'd37, 6'd34, 1'b0};
            6'd37: entry = '{16'h0141, 16'hA080, 4'd7 , 6'd38, 6'd35, 1'b0};
            6'd38: entry = '{16'h0111, 16'h8880, 4'd7 , 6'd39, 6'd36, 1'b0};
            6'd39: entry = '{16'h0085, 16'h8500, 4'd8 , 6'd40, 6'd37, 1'b0};
            6'd40: entry = '{16'h0049, 16'h9200, 4'd9 , 6'd41, 6'd38, 1'b0};
            6'd41: entry = '{16'h0025, 16'h9400, 4'd10, 6'd42, 6'd39, 1'b0};
            6'd42: entry = '{16'h0015, 16'hA800, 4'd11, 6'd43, 6'd40, 1'b0};
            6'd43: entry = '{16'h0009, 16'h9000, 4'd12, 6'd44, 6'd41, 1'b0};
            6'd44: entry = '{16'h0005, 16'hA000, 4'd13, 6'd45, 6'd42, 1'b0};
            6'd45: entry = '{16'h0001, 16'h8000, 4'd15, 6'd45, 6'd43, 1'b0};
            6'd46: entry = '{16'h5601, 16'hAC02, 4'd1 , 6'd46, 6'd46, 1'b0};
            default: entry = '{16'h5601, 16'hAC02, 4'd1 , 6'd46, 6'd46, 1'b0};
        endcase
        return entry;
    endfunction

    // Table of a state, of the state after an MPS exchange and after an LPS
    // exchange, so that each is a single lookup on the loop
    function automatic qe_table_t qe_build(input int successor);
        qe_table_t table_rows;
        for (int index = 0; index < 64; index++) begin
            qe_entry_t entry;
            entry = qe_row(6'(index));
            if (successor == 1) begin
                entry = qe_row(entry.next_mps);
            end
            if (successor == 2) begin
                entry = qe_row(entry.next_lps);
            end
            table_rows[index].entry = entry;
            table_rows[index].exchange_bound = {entry.qe, 1'b0};
            table_rows[index].keep_bound = {1'b0, entry.qe} + 17'h08000;
            table_rows[index].double_bound = {1'b0, entry.qe} + 17'h04000;
        end
        return table_rows;
    endfunction

    localparam qe_table_t QE_TABLE = qe_build(0);
    localparam qe_table_t QE_AFTER_MPS = qe_build(1);
    localparam qe_table_t QE_AFTER_LPS = qe_build(2);

    // Contexts of the typical prediction decision
    function automatic logic [12:0] typical_context(input logic [1:0] template);
        case (template)
            2'd1:    return 13'h0795;
            2'd2:    return 13'h00E5;
            default: return 13'h0195;
        endcase
    endfunction

    // Copy A macro select bit, the pixel (x, y-1). Templates 1 and 3 share
    // a mapping, since the upper three bits of a 10-bit context are zero.
    function automatic logic copy_a_select(input logic [12:0] state_context, input logic template_two);
        return template_two ? state_context[4] : state_context[6];
    endfunction

    function automatic logic [9:0] copy_a_word(input logic [12:0] state_context, input logic template_two);
        if (template_two) begin
            return {3'b000, state_context[9:5], state_context[3:2]};
        end
        return {state_context[12:7], state_context[5:2]};
    endfunction

    function automatic logic [9:0] copy_b_word(input logic [12:0] state_context);
        return state_context[12:3];
    endfunction

endpackage
