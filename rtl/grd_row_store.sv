// Row store on three line buffers whose roles rotate at each row start: the
// row being written and the rows one and two above it. Decided pairs are packed
// into words, and each finished word is written and passed to the packer. The
// rows above go to the context former through a short prefetch queue, and a
// predicted row is copied from the row above one word a cycle.
module grd_row_store (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        band_start,
  input  logic [14:0] band_width,
  input  logic        row_start,
  input  logic        row_copy,
  output logic        row_done,

  output logic [31:0] above_one,
  output logic [31:0] above_two,
  output logic        above_valid,
  input  logic        above_take,

  input  logic        pair_valid,
  input  logic [1:0]  pair_pixels,
  output logic        pair_ready,

  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last,
  output logic        word_first,
  input  logic        word_ready,

  input  logic        test_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]  test_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] test_data,
  input  logic [31:0] test_mask,
  input  logic [2:0]  row_test_write,
  input  logic [2:0]  row_test_read,
  output logic [31:0] row_test_result
);

  // Row size
  logic [13:0] width_less_one;
  logic [12:0] last_pair;
  logic [8:0]  last_word;
  logic        odd_width;

  assign width_less_one = 14'(band_width - 15'd1);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      last_pair <= 13'd0;
      last_word <= 9'd0;
      odd_width <= 1'b0;
    end else begin
      last_pair <= width_less_one[13:1];
      last_word <= width_less_one[13:5];
      odd_width <= !width_less_one[0];
    end
  end

  // Roles, one-hot by line buffer
  logic [2:0]  write_role;
  logic [2:0]  one_role;
  logic [2:0]  two_role;
  logic [1:0]  row_number;
  logic        zero_one;
  logic        zero_two;
  logic        first_pending;
  logic        decoding;
  logic        copying;
  logic        prefetching;

  // Word path
  logic [12:0] pair_count;
  logic [31:0] assembly;
  logic        complete;
  logic        completing;
  logic        last_pair_now;
  logic        stall_out;
  logic        move;
  logic        pair_accept;
  logic [1:0]  pair_bits;
  logic [8:0]  write_index;

  // Reads of the rows above
  logic [9:0]  read_index;
  logic        read_beyond;
  logic        above_issue;
  logic        above_read;
  logic        copy_issue;
  logic        copy_load;
  logic        read_waiting;
  logic        read_zero;
  logic [31:0] one_result;
  logic [31:0] two_result;
  logic [31:0] line_result [3];
  logic [1:0]  queue_count;
  logic [1:0]  queue_kept;
  logic        queue_pop;
  logic        queue_push;
  logic [31:0] queue_one [2];
  logic [31:0] queue_two [2];

  // Pair handshake
  assign last_pair_now = pair_count == last_pair;
  assign completing    = pair_count[3:0] == 4'd15 || last_pair_now;
  assign stall_out     = word_valid && !word_ready;
  assign move          = complete && !stall_out;
  assign pair_ready    = decoding && !(complete && stall_out) && !(completing && (complete || stall_out));
  assign pair_accept   = pair_valid && pair_ready;

  // The core never decides the phantom pixel of an odd width
  assign pair_bits = {pair_pixels[1] && !(last_pair_now && odd_width), pair_pixels[0]};

  // Copy reads use the macro's output register as a holding stage
  assign read_beyond = read_index > {1'b0, last_word};
  assign copy_load   = copying && read_waiting && (!complete || move);
  assign copy_issue  = copying && !row_start && !read_beyond && (!read_waiting || copy_load);

  // Prefetch of the rows above. Words past the row's end are zeros and need no read.
  assign queue_kept  = queue_count - {1'b0, queue_pop};
  assign queue_pop   = above_take && above_valid;
  assign queue_push  = prefetching && read_waiting && queue_kept != 2'd2;
  assign above_issue = prefetching && !row_start && (!read_waiting || queue_count != 2'd2);
  assign above_read  = above_issue && !read_beyond;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_role <= 3'b001;
      one_role <= 3'b100;
      two_role <= 3'b010;
      row_number <= 2'd0;
      zero_one <= 1'b1;
      zero_two <= 1'b1;
      first_pending <= 1'b0;
      decoding <= 1'b0;
      copying <= 1'b0;
      prefetching <= 1'b0;
      pair_count <= 13'd0;
      assembly <= 32'h0;
      complete <= 1'b0;
      write_index <= 9'd0;
      read_index <= 10'd0;
      read_waiting <= 1'b0;
      read_zero <= 1'b0;
      word_valid <= 1'b0;
      word_data <= 32'h0;
      word_last <= 1'b0;
      word_first <= 1'b0;
      row_done <= 1'b0;
    end else begin
      row_done <= word_valid && word_ready && word_last;

      if (band_start) begin
        row_number <= 2'd0;
        first_pending <= 1'b1;
      end else if (row_start) begin
        row_number <= row_number == 2'd2 ? 2'd2 : row_number + 2'd1;
      end

      // A new band ends the row modes, because its width would restart the reads of a finished row
      if (band_start) begin
        decoding <= 1'b0;
        copying <= 1'b0;
        prefetching <= 1'b0;
        read_waiting <= 1'b0;
      end else if (row_start) begin
        write_role <= two_role;
        one_role <= write_role;
        two_role <= one_role;
        zero_one <= row_number == 2'd0;
        zero_two <= row_number != 2'd2;
        decoding <= !row_copy;
        copying <= row_copy;
        prefetching <= !row_copy;
        pair_count <= 13'd0;
        write_index <= 9'd0;
        read_index <= 10'd0;
        read_waiting <= 1'b0;
      end else begin
        if (pair_accept) begin
          pair_count <= pair_count + 13'd1;
          if (last_pair_now) begin
            decoding <= 1'b0;
          end
        end
        if (copy_issue || above_issue) begin
          if (!read_beyond) begin
            read_index <= read_index + 10'd1;
          end
          read_zero <= read_beyond;
        end
        read_waiting <= copy_issue || above_issue || (read_waiting && !copy_load && !queue_push);
      end

      // Assembly word
      if (row_start) begin
        assembly <= 32'h0;
        complete <= 1'b0;
      end else if (pair_accept) begin
        assembly <= (move ? 32'h0 : assembly) | ({30'h0, pair_bits} << {pair_count[3:0], 1'b0});
        complete <= completing;
      end else if (copy_load) begin
        assembly <= zero_one ? 32'h0 : one_result;
        complete <= 1'b1;
      end else if (move) begin
        assembly <= 32'h0;
        complete <= 1'b0;
      end

      // Word out and line buffer write
      if (move) begin
        word_data <= assembly;
        word_last <= write_index == last_word;
        word_first <= first_pending;
        first_pending <= 1'b0;
        write_index <= write_index + 9'd1;
      end
      word_valid <= move || stall_out;
    end
  end

  // Prefetch queue
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
      queue_one[0] <= 32'h0;
      queue_one[1] <= 32'h0;
      queue_two[0] <= 32'h0;
      queue_two[1] <= 32'h0;
    end else if (row_start) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_kept + {1'b0, queue_push};
      if (queue_pop) begin
        queue_one[0] <= queue_one[1];
        queue_two[0] <= queue_two[1];
      end
      if (queue_push) begin
        queue_one[queue_kept[0]] <= (zero_one || read_zero) ? 32'h0 : one_result;
        queue_two[queue_kept[0]] <= (zero_two || read_zero) ? 32'h0 : two_result;
      end
    end
  end

  assign above_one   = queue_one[0];
  assign above_two   = queue_two[0];
  assign above_valid = queue_count != 2'd0;

  // Line buffers
  logic [2:0]  line_enable;
  logic [2:0]  line_write;
  logic [2:0]  line_read;
  logic [8:0]  line_address [3];

  always_comb begin
    one_result = 32'h0;
    two_result = 32'h0;
    for (int line = 0; line < 3; line++) begin
      line_write[line] = write_role[line] && move;
      line_read[line] = (one_role[line] && (above_read || copy_issue)) || (two_role[line] && above_read);
      line_enable[line] = line_write[line] || line_read[line];
      line_address[line] = write_role[line] ? write_index : read_index[8:0];
      if (one_role[line]) begin
        one_result = line_result[line];
      end
      if (two_role[line]) begin
        two_result = line_result[line];
      end
    end
  end

  grd_sram_1p_512x32 u_line0 (
    .clock        (clock),
    .reset_n      (reset_n),
    .enable       (line_enable[0]),
    .write        (line_write[0]),
    .read         (line_read[0]),
    .address      (line_address[0]),
    .data         (assembly),
    .mask         (32'hFFFFFFFF),
    .result       (line_result[0]),
    .test_enable  (test_enable),
    .test_write   (row_test_write[0]),
    .test_read    (row_test_read[0]),
    .test_address (test_address[8:0]),
    .test_data    (test_data),
    .test_mask    (test_mask)
  );

  grd_sram_1p_512x32 u_line1 (
    .clock        (clock),
    .reset_n      (reset_n),
    .enable       (line_enable[1]),
    .write        (line_write[1]),
    .read         (line_read[1]),
    .address      (line_address[1]),
    .data         (assembly),
    .mask         (32'hFFFFFFFF),
    .result       (line_result[1]),
    .test_enable  (test_enable),
    .test_write   (row_test_write[1]),
    .test_read    (row_test_read[1]),
    .test_address (test_address[8:0]),
    .test_data    (test_data),
    .test_mask    (test_mask)
  );

  grd_sram_1p_512x32 u_line2 (
    .clock        (clock),
    .reset_n      (reset_n),
    .enable       (line_enable[2]),
    .write        (line_write[2]),
    .read         (line_read[2]),
    .address      (line_address[2]),
    .data         (assembly),
    .mask         (32'hFFFFFFFF),
    .result       (line_result[2]),
    .test_enable  (test_enable),
    .test_write   (row_test_write[2]),
    .test_read    (row_test_read[2]),
    .test_address (test_address[8:0]),
    .test_data    (test_data),
    .test_mask    (test_mask)
  );

  // Test read data
  logic [2:0]  test_read_done;
  logic        result_clock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      test_read_done <= 3'b000;
    end else begin
      test_read_done <= row_test_read;
    end
  end

  // Each gate also opens during reset. A simulation that starts with reset low
  // has no falling reset edge, so the registers behind a gate need clock edges
  // to take their reset values.
  grd_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (|test_read_done || !reset_n),
    .test_enable (scan_enable),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock or negedge reset_n) begin
    if (!reset_n) begin
      row_test_result <= 32'h0;
    end else if (test_read_done[0]) begin
      row_test_result <= line_result[0];
    end else if (test_read_done[1]) begin
      row_test_result <= line_result[1];
    end else begin
      row_test_result <= line_result[2];
    end
  end

endmodule
