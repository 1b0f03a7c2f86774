// Band control
//
// A start copies the settings, runs INITDEC and then decodes the band row by
// row. With typical prediction on, each row is preceded by one decision in the
// fixed context, issued as soon as the row before has issued its last pair, and
// a row with LTP set is copied by the row store. The band is done once its
// last row has left the output stream and the state banks are idle again.
module grd_band_ctrl (
    input  logic        clock,
    input  logic        reset_n,

    input  logic        start_pulse,
    input  logic [1:0]  template,
    input  logic        typical_on,
    input  logic [7:0]  at_x,
    input  logic [7:0]  at_y,
    input  logic [14:0] width,
    input  logic [15:0] height,
    output logic        busy,
    output logic        band_done,
    output logic [15:0] rows_done,

    output logic        band_start,
    output logic        band_end,
    output logic [14:0] band_width,
    output logic [1:0]  band_template,
    output logic [7:0]  band_at_x,
    output logic [7:0]  band_at_y,

    output logic        row_start,
    output logic        row_copy,
    input  logic        row_done,
    input  logic        row_sent,
    input  logic        row_issued,

    output logic        initdec_start,
    input  logic        initdec_done,
    output logic        typical_issue,
    input  logic        typical_done,
    input  logic        typical_pixel,
    input  logic        bank_idle
);

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_INITDEC,
        STATE_TYPICAL,
        STATE_ROW,
        STATE_WAIT_ROW,
        STATE_FINISH
    } state_t;

    state_t      state;
    logic        start_previous;
    logic        start_edge;
    logic        band_typical;
    logic [15:0] band_height;
    logic [15:0] row_index;
    logic        last_row;
    logic        line_predicted;
    logic        typical_sent;
    logic        typical_received;
    logic        row_pairs_issued;
    logic [1:0]  done_count;
    logic        early_typical;

    assign start_edge = start_pulse && !start_previous;
    assign last_row = row_index == band_height - 16'd1;
    assign busy = state != STATE_IDLE || !bank_idle;
    assign band_done = done_count != 2'd0;

    // The next row's decision waits only for this row's pairs to be issued
    assign early_typical = band_typical && !last_row && !typical_sent && (row_pairs_issued || row_issued || row_copy);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
            start_previous <= 1'b1;
            band_typical <= 1'b0;
            band_height <= 16'd0;
            band_width <= 15'd0;
            band_template <= 2'd1;
            band_at_x <= 8'd0;
            band_at_y <= 8'd0;
            band_start <= 1'b0;
            band_end <= 1'b0;
            row_start <= 1'b0;
            row_copy <= 1'b0;
            initdec_start <= 1'b0;
            typical_issue <= 1'b0;
            row_index <= 16'd0;
            rows_done <= 16'd0;
            line_predicted <= 1'b0;
            typical_sent <= 1'b0;
            typical_received <= 1'b0;
            row_pairs_issued <= 1'b0;
            done_count <= 2'd0;
        end else begin
            start_previous <= start_pulse;
            band_start <= 1'b0;
            band_end <= 1'b0;
            row_start <= 1'b0;
            initdec_start <= 1'b0;
            typical_issue <= 1'b0;
            if (done_count != 2'd0) begin
                done_count <= done_count - 2'd1;
            end
            if (row_sent) begin
                rows_done <= rows_done + 16'd1;
            end
            if (typical_done) begin
                line_predicted <= line_predicted ^ typical_pixel;
                typical_received <= 1'b1;
            end
            if (row_issued) begin
                row_pairs_issued <= 1'b1;
            end

            case (state)
                STATE_IDLE: begin
                    if (start_edge && bank_idle) begin
                        band_typical <= typical_on;
                        band_height <= height;
                        band_width <= width;
                        band_template <= template;
                        band_at_x <= at_x;
                        band_at_y <= at_y;
                        band_start <= 1'b1;
                        initdec_start <= 1'b1;
                        rows_done <= 16'd0;
                        row_index <= 16'd0;
                        line_predicted <= 1'b0;
                        state <= STATE_INITDEC;
                    end
                end

                STATE_INITDEC: begin
                    if (initdec_done) begin
                        typical_sent <= 1'b0;
                        typical_received <= 1'b0;
                        state <= STATE_TYPICAL;
                    end
                end

                STATE_TYPICAL: begin
                    if (!band_typical) begin
                        state <= STATE_ROW;
                    end else if (typical_received || typical_done) begin
                        state <= STATE_ROW;
                    end else if (!typical_sent) begin
                        typical_issue <= 1'b1;
                        typical_sent <= 1'b1;
                    end
                end

                STATE_ROW: begin
                    row_start <= 1'b1;
                    row_copy <= line_predicted && band_typical;
                    typical_sent <= 1'b0;
                    typical_received <= 1'b0;
                    row_pairs_issued <= 1'b0;
                    state <= STATE_WAIT_ROW;
                end

                STATE_WAIT_ROW: begin
                    if (early_typical) begin
                        typical_issue <= 1'b1;
                        typical_sent <= 1'b1;
                    end
                    if (row_done) begin
                        row_index <= row_index + 16'd1;
                        if (last_row) begin
                            band_end <= 1'b1;
                            state <= STATE_FINISH;
                        end else begin
                            state <= STATE_TYPICAL;
                        end
                    end
                end

                STATE_FINISH: begin
                    if (rows_done == band_height && bank_idle) begin
                        done_count <= 2'd2;
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

endmodule
