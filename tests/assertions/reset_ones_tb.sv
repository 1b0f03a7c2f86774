// Memory wrappers behind a reset synchronizer, for a start with every flop at 1
`timescale 1ns / 1ps

module reset_ones_tb;

    logic clock = 1'b0;
    logic reset_in_n = 1'b0;
    logic reset_n;

    always #5 clock = !clock;

    grd_reset_sync u_reset_sync (
        .clock       (clock),
        .reset_in_n  (reset_in_n),
        .scan_mode   (1'b0),
        .reset_out_n (reset_n)
    );

    // Port controls from flops of the domain, at 1 until the reset reaches them
    logic       enable;
    logic       write;
    logic       read;
    logic       test_enable;
    logic [1:0] test_write;
    logic [1:0] test_read;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            enable <= 1'b0;
            write <= 1'b0;
            read <= 1'b0;
        end
    end

    grd_sram_1p_512x32 u_line (
        .clock        (clock),
        .reset_n      (reset_n),
        .enable       (enable),
        .write        (write),
        .read         (read),
        .address      (9'd0),
        .data         (32'd0),
        .mask         (32'hFFFFFFFF),
        .result       (),
        .test_enable  (test_enable),
        .test_write   (test_write[0]),
        .test_read    (test_read[0]),
        .test_address (9'd5),
        .test_data    (32'd0),
        .test_mask    (32'hFFFFFFFF)
    );

    grd_sram_2p_256x32 u_fifo (
        .clock        (clock),
        .reset_n      (reset_n),
        .a_enable     (enable),
        .a_write      (write),
        .a_read       (read),
        .a_address    (8'd0),
        .a_data       (32'd0),
        .a_mask       (32'hFFFFFFFF),
        .a_result     (),
        .b_enable     (enable),
        .b_write      (1'b0),
        .b_read       (read),
        .b_address    (8'd0),
        .b_data       (32'd0),
        .b_mask       (32'd0),
        .b_result     (),
        .test_enable  (test_enable),
        .test_a_write (test_write[0]),
        .test_a_read  (1'b0),
        .test_b_write (1'b0),
        .test_b_read  (test_read[1]),
        .test_address (8'd5),
        .test_data    (32'd0),
        .test_mask    (32'hFFFFFFFF)
    );

    grd_state_bank u_state_bank (
        .clock             (clock),
        .reset_n           (reset_n),
        .band_start        (1'b0),
        .band_template     (2'd1),
        .bank_room         (),
        .bank_idle         (),
        .bank_tag          (),
        .loop_advance      (1'b0),
        .s0_valid          (1'b0),
        .s0_typical        (1'b0),
        .s0_second         (1'b0),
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
        .test_enable       (test_enable),
        .test_address      (10'd5),
        .test_data         (32'd0),
        .test_mask         (32'hFFFFFFFF),
        .bank_test_write   ({7'd0, test_write[1]}),
        .bank_test_read    ({6'd0, test_read[1], 1'b0}),
        .bank_test_result  ()
    );

    // Reset from the first edge, then the clear of the state bank. With +collide
    // every wrapper then gets a read and a write of one word on one edge.
    initial begin
        test_enable = 1'b0;
        test_write = 2'b00;
        test_read = 2'b00;
        repeat (8) @(negedge clock);
        reset_in_n = 1'b1;
        repeat (1100) @(negedge clock);
        if ($test$plusargs("collide")) begin
            test_enable = 1'b1;
            test_write = 2'b11;
            test_read = 2'b11;
            @(negedge clock);
            test_enable = 1'b0;
            test_write = 2'b00;
            test_read = 2'b00;
        end
        repeat (4) @(negedge clock);
        $display("reset_ones_tb: end of stimulus");
        $finish;
    end

endmodule
