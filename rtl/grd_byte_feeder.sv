// Compressed input feeder. Beats go through an input register into the FIFO
// macro, and a small flop FIFO beside it records where each band ends, because
// the macro keeps only the 32 data bits. Words read back are turned into code
// units by the BYTEIN rules and queued for the MQ core, four a cycle at most.
module grd_byte_feeder (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        band_start,
  input  logic        band_end,

  output logic [31:0] unit_data,
  output logic [3:0]  unit_seven,
  output logic [3:0]  unit_carry,
  output logic [2:0]  unit_count,
  input  logic [2:0]  unit_take,

  input  logic        test_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]  test_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] test_data,
  input  logic [31:0] test_mask,
  input  logic [1:0]  feeder_test_write,
  input  logic [1:0]  feeder_test_read,
  output logic [31:0] feeder_test_result
);

  localparam int RECORDS = 4;
  localparam int QUEUE = 3;
  localparam int SLOTS = 8;

  // Input register
  logic        accept;
  logic        input_valid;
  logic [31:0] input_data;
  logic [2:0]  input_bytes;
  logic        input_last;
  logic [2:0]  keep_bytes;
  logic        input_clock;

  assign accept = s_axis_tvalid && s_axis_tready;

  always_comb begin
    case (s_axis_tkeep)
      4'b0001: keep_bytes = 3'd1;
      4'b0011: keep_bytes = 3'd2;
      4'b0111: keep_bytes = 3'd3;
      default: keep_bytes = 3'd4;
    endcase
  end

  // Each gate also opens during reset. A simulation that starts with reset low
  // has no falling reset edge, so the registers behind a gate need clock edges
  // to take their reset values.
  grd_clock_gate u_input_gate (
    .clock       (clock),
    .enable      (accept || !reset_n),
    .test_enable (scan_enable),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock or negedge reset_n) begin
    if (!reset_n) begin
      input_data <= 32'h0;
      input_bytes <= 3'd0;
      input_last <= 1'b0;
    end else begin
      input_data <= s_axis_tdata;
      input_bytes <= s_axis_tlast ? keep_bytes : 3'd4;
      input_last <= s_axis_tlast;
    end
  end

  // Band-end records
  logic [7:0]  record_address [RECORDS];
  logic [2:0]  record_bytes [RECORDS];
  logic [1:0]  record_head;
  logic [1:0]  record_tail;
  logic [2:0]  record_count;
  logic [2:0]  record_count_next;
  logic        record_push;
  logic        record_pop;
  logic [7:0]  end_address;
  logic [2:0]  end_bytes;
  logic        records_waiting;

  assign record_push     = input_valid && input_last;
  assign records_waiting = record_count != 3'd0;
  assign end_address     = record_address[record_head];
  assign end_bytes       = record_bytes[record_head];

  // FIFO pointers
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  used;
  logic [8:0]  used_next;
  logic [8:0]  used_drop;
  logic [8:0]  occupancy;

  // Band state
  logic        active;
  logic        tail_read;
  logic [1:0]  discards;
  logic        discarding;
  logic        ending;
  logic        previous_ff;

  // Word fetch
  logic        fetch_allowed;
  logic        fetch;
  logic        fetch_end;
  logic        fetch_valid;
  logic        fetch_last;
  logic [2:0]  fetch_bytes;
  logic        jump;
  logic        flush;
  logic [31:0] fifo_result;
  logic [31:0] test_port_a_result;
  logic [31:0] queue_data [QUEUE];
  logic [2:0]  queue_bytes [QUEUE];
  logic        queue_last [QUEUE];
  logic [1:0]  queue_count;
  logic [1:0]  queue_kept;
  logic        queue_pop;

  assign fetch_end     = records_waiting && read_pointer == end_address;
  assign fetch_allowed = active && !tail_read && !ending && !discarding && !band_start && !band_end;
  assign fetch         = fetch_allowed && used != 9'd0 && ({1'b0, queue_count} + {1'b0, fetch_valid}) < 3'(QUEUE);
  assign jump          = discarding && records_waiting;
  assign record_pop    = (fetch && fetch_end) || jump;

  // Dropping up to the band's last word when its record is here, else all that is stored
  always_comb begin
    used_drop = 9'd0;
    if (fetch) begin
      used_drop = 9'd1;
    end else if (jump) begin
      used_drop = {1'b0, end_address - read_pointer} + 9'd1;
    end else if (discarding) begin
      used_drop = used;
    end
  end

  assign used_next = used + {8'h0, input_valid} - used_drop;
  assign record_count_next = record_count + {2'b0, record_push} - {2'b0, record_pop};
  assign occupancy = used_next + {8'h0, accept};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s_axis_tready <= 1'b0;
      input_valid <= 1'b0;
      write_pointer <= 8'h0;
      read_pointer <= 8'h0;
      used <= 9'd0;
      record_head <= 2'd0;
      record_tail <= 2'd0;
      record_count <= 3'd0;
      for (int index = 0; index < RECORDS; index++) begin
        record_address[index] <= 8'h0;
        record_bytes[index] <= 3'd0;
      end
    end else begin
      s_axis_tready <= occupancy < 9'd256 && ({1'b0, record_count_next} + {3'b0, accept && s_axis_tlast}) < 4'(RECORDS);
      input_valid <= accept;
      used <= used_next;
      record_count <= record_count_next;

      if (input_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end

      if (record_push) begin
        record_address[record_tail] <= write_pointer;
        record_bytes[record_tail] <= input_bytes;
        record_tail <= record_tail + 2'd1;
      end
      if (record_pop) begin
        record_head <= record_head + 2'd1;
      end

      if (fetch) begin
        read_pointer <= read_pointer + 8'd1;
      end else if (jump) begin
        read_pointer <= end_address + 8'd1;
      end else if (discarding) begin
        read_pointer <= read_pointer + used[7:0];
      end
    end
  end

  // Band state
  assign flush = band_start;
  assign discarding = discards != 2'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      tail_read <= 1'b0;
      discards <= 2'd0;
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
      fetch_bytes <= 3'd0;
    end else begin
      if (band_start) begin
        active <= 1'b1;
      end else if (band_end) begin
        active <= 1'b0;
      end

      if (band_start) begin
        tail_read <= 1'b0;
      end else if (fetch && fetch_end) begin
        tail_read <= 1'b1;
      end

      // A band may end before the discard of the one before it is done
      discards <= discards + {1'b0, band_end && !tail_read} - {1'b0, jump};

      fetch_valid <= fetch;
      fetch_last <= fetch_end;
      fetch_bytes <= fetch_end ? end_bytes : 3'd4;
    end
  end

  // FIFO macro: port A writes, port B reads
  grd_sram_2p_256x32 u_fifo (
    .clock        (clock),
    .reset_n      (reset_n),
    .a_enable     (input_valid),
    .a_write      (input_valid),
    .a_read       (1'b0),
    .a_address    (write_pointer),
    .a_data       (input_data),
    .a_mask       (32'hFFFFFFFF),
    .a_result     (test_port_a_result),
    .b_enable     (fetch),
    .b_write      (1'b0),
    .b_read       (fetch),
    .b_address    (read_pointer),
    .b_data       (32'h0),
    .b_mask       (32'h0),
    .b_result     (fifo_result),
    .test_enable  (test_enable),
    .test_a_write (feeder_test_write[0]),
    .test_a_read  (feeder_test_read[0]),
    .test_b_write (feeder_test_write[1]),
    .test_b_read  (feeder_test_read[1]),
    .test_address (test_address[7:0]),
    .test_data    (test_data),
    .test_mask    (test_mask)
  );

  // Word queue

  assign queue_kept = queue_count - {1'b0, queue_pop};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
      for (int index = 0; index < QUEUE; index++) begin
        queue_data[index] <= 32'h0;
        queue_bytes[index] <= 3'd0;
        queue_last[index] <= 1'b0;
      end
    end else if (flush) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_kept + {1'b0, fetch_valid};
      for (int index = 0; index < QUEUE; index++) begin
        if (queue_pop && index < QUEUE - 1) begin
          queue_data[index] <= queue_data[index + 1];
          queue_bytes[index] <= queue_bytes[index + 1];
          queue_last[index] <= queue_last[index + 1];
        end
        if (fetch_valid && 2'(index) == queue_kept) begin
          queue_data[index] <= fifo_result;
          queue_bytes[index] <= fetch_bytes;
          queue_last[index] <= fetch_last;
        end
      end
    end
  end

  // Code units of the head word. After 0xFF a byte up to 0x8F carries 7 bits
  // and its top bit is a carry, a larger byte is a marker, and from a marker or
  // the band's last byte on every unit is 0xFF of 8 bits.
  logic [7:0]  word_byte [4];
  logic [3:0]  word_seven;
  logic [3:0]  word_carry;
  logic        word_stops;
  logic [7:0]  head_byte [4];
  logic        after_ff [4];
  logic        stopped;

  always_comb begin
    stopped = ending;
    for (int index = 0; index < 4; index++) begin
      head_byte[index] = queue_data[0][8*index +: 8];
      if (index == 0) begin
        after_ff[index] = previous_ff;
      end else begin
        after_ff[index] = head_byte[index - 1] == 8'hFF;
      end
      if (3'(index) >= queue_bytes[0] || (after_ff[index] && head_byte[index] > 8'h8F)) begin
        stopped = 1'b1;
      end
      if (stopped) begin
        word_byte[index] = 8'hFF;
        word_seven[index] = 1'b0;
        word_carry[index] = 1'b0;
      end else if (after_ff[index]) begin
        word_byte[index] = {1'b0, head_byte[index][6:0]};
        word_seven[index] = 1'b1;
        word_carry[index] = head_byte[index][7];
      end else begin
        word_byte[index] = head_byte[index];
        word_seven[index] = 1'b0;
        word_carry[index] = 1'b0;
      end
    end
    word_stops = stopped || queue_last[0];
  end

  // Unit buffer; slots 0 to 3 are the outputs
  logic [7:0]  slot_byte [SLOTS];
  logic [SLOTS-1:0] slot_seven;
  logic [SLOTS-1:0] slot_carry;
  logic [3:0]  slot_count;
  logic [3:0]  remaining;
  logic        append;
  logic [7:0]  next_byte [SLOTS];
  logic [SLOTS-1:0] next_seven;
  logic [SLOTS-1:0] next_carry;
  logic [3:0]  next_count;

  assign remaining = slot_count - {1'b0, unit_take};
  assign append    = active && remaining <= 4'd4 && (ending || queue_count != 2'd0);
  assign queue_pop = append && !ending;
  assign next_count = remaining + (append ? 4'd4 : 4'd0);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      next_byte[slot] = 8'h00;
      next_seven[slot] = 1'b0;
      next_carry[slot] = 1'b0;
      for (int take = 0; take <= 4; take++) begin
        if (3'(take) == unit_take && slot + take < SLOTS) begin
          next_byte[slot] = slot_byte[slot + take];
          next_seven[slot] = slot_seven[slot + take];
          next_carry[slot] = slot_carry[slot + take];
        end
      end
      for (int unit = 0; unit < 4; unit++) begin
        if (append && 4'(slot) == remaining + 4'(unit)) begin
          next_byte[slot] = word_byte[unit];
          next_seven[slot] = word_seven[unit];
          next_carry[slot] = word_carry[unit];
        end
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_count <= 4'd0;
      unit_count <= 3'd0;
      ending <= 1'b0;
      previous_ff <= 1'b0;
      slot_seven <= '0;
      slot_carry <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_byte[slot] <= 8'h00;
      end
    end else if (flush) begin
      slot_count <= 4'd0;
      unit_count <= 3'd0;
      ending <= 1'b0;
      previous_ff <= 1'b0;
    end else begin
      slot_count <= next_count;
      unit_count <= next_count > 4'd4 ? 3'd4 : next_count[2:0];
      slot_seven <= next_seven;
      slot_carry <= next_carry;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_byte[slot] <= next_byte[slot];
      end
      if (queue_pop) begin
        ending <= word_stops;
        previous_ff <= head_byte[3] == 8'hFF;
      end
    end
  end

  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      unit_data[8*unit +: 8] = slot_byte[unit];
    end
  end

  assign unit_seven = slot_seven[3:0];
  assign unit_carry = slot_carry[3:0];

  // Test read data
  logic [1:0]  test_read_done;
  logic        result_clock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      test_read_done <= 2'b00;
    end else begin
      test_read_done <= feeder_test_read;
    end
  end

  grd_clock_gate u_result_gate (
    .clock       (clock),
    .enable      (|test_read_done || !reset_n),
    .test_enable (scan_enable),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock or negedge reset_n) begin
    if (!reset_n) begin
      feeder_test_result <= 32'h0;
    end else begin
      feeder_test_result <= test_read_done[0] ? test_port_a_result : fifo_result;
    end
  end

  assert property (@(posedge clock) !(band_end && !tail_read && discards == 2'd3))
    else $error("grd_byte_feeder: more than three bands waiting for their discard");

  // The core takes only units that are shown, and only during a band
  assert property (@(posedge clock) disable iff (!active) unit_take <= unit_count)
    else $error("grd_byte_feeder: unit_take %0d above unit_count %0d", unit_take, unit_count);

endmodule
