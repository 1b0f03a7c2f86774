// Upwell-GRD, JBIG2 generic-region decoder, templates 1 to 3, two pixels a cycle
module upwell_grd #(
    parameter int PIXELS_PER_CYCLE = 2
) (
    input  logic        clk_core,
    input  logic        clk_reg,
    input  logic        rst_core_n,
    input  logic        rst_reg_n,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic [31:0] s_axis_tdata,
    input  logic [3:0]  s_axis_tkeep,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    input  logic [7:0]  s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [7:0]  s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic        irq,

    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tlast,
    output logic        m_axis_tuser,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,

    input  logic        bist_en,
    input  logic [2:0]  bist_select,
    input  logic        bist_port_b,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [9:0]  bist_address,
    input  logic [31:0] bist_data_in,
    input  logic [31:0] bist_mask,
    output logic [31:0] bist_data_out
);

    // Scan chains are stitched in the layout flow
    assign scan_out = 8'b0;

    // Resets
    logic core_reset_n;
    logic reg_reset_n;

    grd_reset_sync u_core_reset_sync (
        .clock       (clk_core),
        .reset_in_n  (rst_core_n),
        .scan_mode   (scan_mode),
        .reset_out_n (core_reset_n)
    );

    grd_reset_sync u_reg_reset_sync (
        .clock       (clk_reg),
        .reset_in_n  (rst_reg_n),
        .scan_mode   (scan_mode),
        .reset_out_n (reg_reset_n)
    );

    // Settings and events between the domains
    logic [1:0]  template;
    logic        typical_on;
    logic [7:0]  at_x;
    logic [7:0]  at_y;
    logic [14:0] width;
    logic [15:0] height;
    logic        start_pulse;
    logic        core_busy;
    logic        core_in_reset;
    logic        band_done;
    logic [15:0] rows_done;

    assign core_in_reset = !core_reset_n;

    // Band and row control
    logic        band_start;
    logic        band_end;
    logic [14:0] band_width;
    logic        row_start;
    logic        row_copy;
    logic        row_done;
    logic        row_sent;

    // Code units
    logic [31:0] unit_data;
    logic [3:0]  unit_seven;
    logic [3:0]  unit_carry;
    logic [2:0]  unit_count;
    logic [2:0]  unit_take;

    // Rows above and decided pairs
    logic [31:0] above_one;
    logic [31:0] above_two;
    logic        above_valid;
    logic        above_take;
    logic        pair_valid;
    logic [1:0]  pair_pixels;
    logic        pair_ready;

    // Row words to the packer
    logic        word_valid;
    logic [31:0] word_data;
    logic        word_last;
    logic        word_first;
    logic        word_ready;

    // SRAM test bus
    logic        test_enable;
    logic [9:0]  test_address;
    logic [31:0] test_data;
    logic [31:0] test_mask;
    logic [7:0]  bank_test_write;
    logic [7:0]  bank_test_read;
    logic [1:0]  feeder_test_write;
    logic [1:0]  feeder_test_read;
    logic [2:0]  row_test_write;
    logic [2:0]  row_test_read;
    logic [31:0] bank_test_result;
    logic [31:0] feeder_test_result;
    logic [31:0] row_test_result;

    // Pair loop
    logic [1:0]  band_template;
    logic [7:0]  band_at_x;
    logic [7:0]  band_at_y;
    logic        row_issued;
    logic        initdec_start;
    logic        initdec_done;
    logic        typical_issue;
    logic        typical_done;
    logic        typical_pixel;
    logic        bank_idle;
    logic        bank_room;
    logic        bank_tag;
    logic        issue_hold;
    logic        loop_advance;
    logic        s0_valid;
    logic        s0_typical;
    logic        s0_second;
    logic [12:0] s0_early_first;
    logic [12:0] s0_early_second;
    logic [12:0] s0_late_a_first;
    logic [12:0] s0_late_b_first;
    logic [12:0] s0_late_a_second;
    logic [12:0] s0_late_b_second;
    logic [12:0] s1_context_first;
    logic [12:0] s1_context_second;
    logic        s1_typical;
    logic        s2_valid;
    logic        s2_typical;
    logic        s2_second;
    logic [12:0] s2_context_first;
    logic [12:0] s2_context_second;
    logic [31:0] bank_a_word;
    logic [63:0] bank_b_word;
    logic [31:0] forward_a_word;
    logic [63:0] forward_b_word;
    logic [1:0]  update_valid;
    logic [12:0] update_context_first;
    logic [12:0] update_context_second;
    logic [6:0]  update_state_first;
    logic [6:0]  update_state_second;

    grd_regs u_regs (
        .clock          (clk_reg),
        .reset_n        (reg_reset_n),
        .scan_enable    (scan_en),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .irq            (irq),
        .template       (template),
        .typical_on     (typical_on),
        .at_x           (at_x),
        .at_y           (at_y),
        .width          (width),
        .height         (height),
        .start_pulse    (start_pulse),
        .core_busy      (core_busy),
        .core_in_reset  (core_in_reset),
        .band_done      (band_done),
        .rows_done      (rows_done)
    );

    grd_band_ctrl u_band_ctrl (
        .clock          (clk_core),
        .reset_n        (core_reset_n),
        .start_pulse    (start_pulse),
        .template       (template),
        .typical_on     (typical_on),
        .at_x           (at_x),
        .at_y           (at_y),
        .width          (width),
        .height         (height),
        .busy           (core_busy),
        .band_done      (band_done),
        .rows_done      (rows_done),
        .band_start     (band_start),
        .band_end       (band_end),
        .band_width     (band_width),
        .band_template  (band_template),
        .band_at_x      (band_at_x),
        .band_at_y      (band_at_y),
        .row_start      (row_start),
        .row_copy       (row_copy),
        .row_done       (row_done),
        .row_sent       (row_sent),
        .row_issued     (row_issued),
        .initdec_start  (initdec_start),
        .initdec_done   (initdec_done),
        .typical_issue  (typical_issue),
        .typical_done   (typical_done),
        .typical_pixel  (typical_pixel),
        .bank_idle      (bank_idle)
    );

    grd_byte_feeder u_byte_feeder (
        .clock              (clk_core),
        .reset_n            (core_reset_n),
        .scan_enable        (scan_en),
        .s_axis_tdata       (s_axis_tdata),
        .s_axis_tkeep       (s_axis_tkeep),
        .s_axis_tlast       (s_axis_tlast),
        .s_axis_tvalid      (s_axis_tvalid),
        .s_axis_tready      (s_axis_tready),
        .band_start         (band_start),
        .band_end           (band_end),
        .unit_data          (unit_data),
        .unit_seven         (unit_seven),
        .unit_carry         (unit_carry),
        .unit_count         (unit_count),
        .unit_take          (unit_take),
        .test_enable        (test_enable),
        .test_address       (test_address),
        .test_data          (test_data),
        .test_mask          (test_mask),
        .feeder_test_write  (feeder_test_write),
        .feeder_test_read   (feeder_test_read),
        .feeder_test_result (feeder_test_result)
    );

    grd_row_store u_row_store (
        .clock           (clk_core),
        .reset_n         (core_reset_n),
        .scan_enable     (scan_en),
        .band_start      (band_start),
        .band_width      (band_width),
        .row_start       (row_start),
        .row_copy        (row_copy),
        .row_done        (row_done),
        .above_one       (above_one),
        .above_two       (above_two),
        .above_valid     (above_valid),
        .above_take      (above_take),
        .pair_valid      (pair_valid),
        .pair_pixels     (pair_pixels),
        .pair_ready      (pair_ready),
        .word_valid      (word_valid),
        .word_data       (word_data),
        .word_last       (word_last),
        .word_first      (word_first),
        .word_ready      (word_ready),
        .test_enable     (test_enable),
        .test_address    (test_address),
        .test_data       (test_data),
        .test_mask       (test_mask),
        .row_test_write  (row_test_write),
        .row_test_read   (row_test_read),
        .row_test_result (row_test_result)
    );

    grd_context u_context (
        .clock             (clk_core),
        .reset_n           (core_reset_n),
        .band_start        (band_start),
        .band_template     (band_template),
        .band_at_x         (band_at_x),
        .band_at_y         (band_at_y),
        .band_width        (band_width),
        .row_start         (row_start),
        .row_copy          (row_copy),
        .typical_issue     (typical_issue),
        .row_issued        (row_issued),
        .above_one         (above_one),
        .above_two         (above_two),
        .above_valid       (above_valid),
        .above_take        (above_take),
        .loop_advance      (loop_advance),
        .pair_pixels       (pair_pixels),
        .issue_hold        (issue_hold),
        .s0_valid          (s0_valid),
        .s0_typical        (s0_typical),
        .s0_second         (s0_second),
        .s0_early_first    (s0_early_first),
        .s0_early_second   (s0_early_second),
        .s0_late_a_first   (s0_late_a_first),
        .s0_late_b_first   (s0_late_b_first),
        .s0_late_a_second  (s0_late_a_second),
        .s0_late_b_second  (s0_late_b_second)
    );

    grd_state_bank u_state_bank (
        .clock                 (clk_core),
        .reset_n               (core_reset_n),
        .band_start            (band_start),
        .band_template         (band_template),
        .bank_room             (bank_room),
        .bank_idle             (bank_idle),
        .bank_tag              (bank_tag),
        .loop_advance          (loop_advance),
        .s0_valid              (s0_valid),
        .s0_typical            (s0_typical),
        .s0_second             (s0_second),
        .s0_early_first        (s0_early_first),
        .s0_early_second       (s0_early_second),
        .s0_late_a_first       (s0_late_a_first),
        .s0_late_b_first       (s0_late_b_first),
        .s0_late_a_second      (s0_late_a_second),
        .s0_late_b_second      (s0_late_b_second),
        .pair_pixels           (pair_pixels),
        .s1_context_first      (s1_context_first),
        .s1_context_second     (s1_context_second),
        .s1_typical            (s1_typical),
        .s2_valid              (s2_valid),
        .s2_typical            (s2_typical),
        .s2_second             (s2_second),
        .s2_context_first      (s2_context_first),
        .s2_context_second     (s2_context_second),
        .bank_a_word           (bank_a_word),
        .bank_b_word           (bank_b_word),
        .forward_a_word        (forward_a_word),
        .forward_b_word        (forward_b_word),
        .update_valid          (update_valid),
        .update_context_first  (update_context_first),
        .update_context_second (update_context_second),
        .update_state_first    (update_state_first),
        .update_state_second   (update_state_second),
        .test_enable           (test_enable),
        .test_address          (test_address),
        .test_data             (test_data),
        .test_mask             (test_mask),
        .bank_test_write       (bank_test_write),
        .bank_test_read        (bank_test_read),
        .bank_test_result      (bank_test_result)
    );

    grd_mq_core u_mq_core (
        .clock                 (clk_core),
        .reset_n               (core_reset_n),
        .band_start            (band_start),
        .band_end              (band_end),
        .band_template         (band_template),
        .row_start             (row_start),
        .initdec_start         (initdec_start),
        .initdec_done          (initdec_done),
        .unit_data             (unit_data),
        .unit_seven            (unit_seven),
        .unit_carry            (unit_carry),
        .unit_count            (unit_count),
        .unit_take             (unit_take),
        .issue_hold            (issue_hold),
        .bank_room             (bank_room),
        .loop_advance          (loop_advance),
        .s1_context_first      (s1_context_first),
        .s1_context_second     (s1_context_second),
        .s1_typical            (s1_typical),
        .s2_valid              (s2_valid),
        .s2_typical            (s2_typical),
        .s2_second             (s2_second),
        .s2_context_first      (s2_context_first),
        .s2_context_second     (s2_context_second),
        .bank_a_word           (bank_a_word),
        .bank_b_word           (bank_b_word),
        .forward_a_word        (forward_a_word),
        .forward_b_word        (forward_b_word),
        .update_valid          (update_valid),
        .update_context_first  (update_context_first),
        .update_context_second (update_context_second),
        .update_state_first    (update_state_first),
        .update_state_second   (update_state_second),
        .pair_valid            (pair_valid),
        .pair_pixels           (pair_pixels),
        .pair_ready            (pair_ready),
        .typical_done          (typical_done),
        .typical_pixel         (typical_pixel)
    );


    grd_packer u_packer (
        .clock         (clk_core),
        .reset_n       (core_reset_n),
        .scan_enable   (scan_en),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .word_last     (word_last),
        .word_first    (word_first),
        .word_ready    (word_ready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .row_sent      (row_sent)
    );

    grd_bist u_bist (
        .clock              (clk_core),
        .reset_n            (core_reset_n),
        .bist_en            (bist_en),
        .bist_select        (bist_select),
        .bist_port_b        (bist_port_b),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_data_in       (bist_data_in),
        .bist_mask          (bist_mask),
        .bist_data_out      (bist_data_out),
        .test_enable        (test_enable),
        .test_address       (test_address),
        .test_data          (test_data),
        .test_mask          (test_mask),
        .bank_test_write    (bank_test_write),
        .bank_test_read     (bank_test_read),
        .feeder_test_write  (feeder_test_write),
        .feeder_test_read   (feeder_test_read),
        .row_test_write     (row_test_write),
        .row_test_read      (row_test_read),
        .bank_test_result   (bank_test_result),
        .feeder_test_result (feeder_test_result),
        .row_test_result    (row_test_result)
    );

endmodule
