// Band start with a pair in S2, which is then decided on its held word
`timescale 1ns / 1ps

module band_start_tb;

    logic        clock = 1'b0;
    logic        reset_n = 1'b0;
    logic        band_start = 1'b0;
    logic        loop_advance = 1'b0;
    logic        s0_valid = 1'b0;

    always #5 clock = !clock;

    grd_state_bank u_state_bank (
        .clock             (clock),
        .reset_n           (reset_n),
        .band_start        (band_start),
        .band_template     (2'd1),
        .bank_room         (),
        .bank_idle         (),
        .bank_tag          (),
        .loop_advance      (loop_advance),
        .s0_valid          (s0_valid),
        .s0_typical        (1'b0),
        .s0_second         (1'b1),
        .s0_early_first    (13'd0),
        .s0_early_second   (13'd0),
        .s0_late_a_first   (13'd0),
        .s0_late_b_first   (13'd0),
        .s0_late_a_second  (13'd0),
        .s0_late_b_second  (13'd0),
        .pair_pixels       (2'b00),
        .s1_context_first  (),
        .s1_context_second (),
        .s1_typical        (),
        .s2_valid          (),
        .s2_typical        (),
        .s2_second         (),
        .s2_context_first  (),
        .s2_context_second (),
        .bank_a_word       (),
        .bank_b_word       (),
        .forward_a_word    (32'd0),
        .forward_b_word    (64'd0),
        .update_valid      (2'b00),
        .update_context_first  (13'd0),
        .update_context_second (13'd0),
        .update_state_first    (7'd0),
        .update_state_second   (7'd0),
        .test_enable       (1'b0),
        .test_address      (10'd0),
        .test_data         (32'd0),
        .test_mask         (32'd0),
        .bank_test_write   (8'd0),
        .bank_test_read    (8'd0),
        .bank_test_result  ()
    );

    initial begin
        repeat (3) @(negedge clock);
        reset_n = 1'b1;
        @(negedge clock);
        s0_valid = 1'b1;
        loop_advance = 1'b1;
        @(negedge clock);
        s0_valid = 1'b0;
        @(negedge clock);
        loop_advance = 1'b0;
        band_start = 1'b1;
        @(negedge clock);
        band_start = 1'b0;
        loop_advance = 1'b1;
        @(negedge clock);
        loop_advance = 1'b0;
        repeat (3) @(negedge clock);
        $display("band_start_tb: end of stimulus");
        $finish;
    end

endmodule
