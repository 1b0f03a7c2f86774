`timescale 1ns / 1ps

module upwell_grd_tb;

  // Register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h08;
  localparam logic [7:0] ADDRESS_AT = 8'h0C;
  localparam logic [7:0] ADDRESS_WIDTH = 8'h10;
  localparam logic [7:0] ADDRESS_HEIGHT = 8'h14;
  localparam logic [7:0] ADDRESS_STATUS = 8'h18;
  localparam logic [7:0] ADDRESS_INTERRUPT = 8'h1C;
  localparam logic [7:0] ADDRESS_ENABLE = 8'h20;
  localparam logic [7:0] ADDRESS_ROWS = 8'h24;

  localparam logic [31:0] IDENTIFIER = 32'h47524401;
  localparam logic [31:0] CONFIG_RESET = 32'h00000001;
  localparam logic [31:0] AT_RESET = 32'h0000FF03;
  localparam logic [31:0] WIDTH_RESET = 32'h00004000;
  localparam logic [31:0] HEIGHT_RESET = 32'h00000001;

  localparam logic [31:0] DONE = 32'h1;
  localparam logic [31:0] REFUSED = 32'h2;
  localparam logic [31:0] DROPPED = 32'h4;
  localparam logic [31:0] ALL_INTERRUPTS = 32'h7;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] CORE_RESET = 32'h2;

  // Figures from the specification
  localparam int ROW_CYCLES_LIMIT = 8600;
  localparam int FULL_WIDTH = 16384;
  localparam int CLEAR_CYCLES = 1100;
  localparam int CORE_RESET_LENGTH = 4;
  localparam int REGISTER_RESET_LENGTH = 4;

  // Bench sizes
  localparam int CASE_DEPTH = 1 << 20;
  localparam int BAND_LIMIT = 4096;
  localparam int START_LIMIT = 16384;
  localparam longint WATCHDOG_CYCLES = 60000;
  localparam longint RUN_CYCLES = 8000000;

  // Ports
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  logic [31:0] s_axis_tdata;
  logic [3:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  wire s_axis_tready;

  logic [7:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [7:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;
  wire irq;

  wire [31:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire m_axis_tvalid;
  logic m_axis_tready;

  logic bist_en;
  logic [2:0] bist_select;
  logic bist_port_b;
  logic bist_write;
  logic bist_read;
  logic [9:0] bist_address;
  logic [31:0] bist_data_in;
  logic [31:0] bist_mask;
  wire [31:0] bist_data_out;

  upwell_grd dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .bist_en(bist_en),
    .bist_select(bist_select),
    .bist_port_b(bist_port_b),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data_in(bist_data_in),
    .bist_mask(bist_mask),
    .bist_data_out(bist_data_out)
  );

  // Clocks
  // Every process samples the design on rising core edges and drives it on falling ones, so no
  // input changes on an edge that samples it. Core edges are numbered from 0, and the even ones
  // are the clk_reg edges.
  real period_ns;
  longint core_edge;

  initial begin
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 0;
    clk_reg = 0;
    core_edge = -1;
    forever begin
      #(period_ns / 2.0);
      core_edge = core_edge + 1;
      clk_reg = !core_edge[0];
      clk_core = 1;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  end

  // Run state
  string test_name;
  string step;
  logic [31:0] seed;
  bit checks_on;
  bit failed;
  longint progress_edge;
  int checked_bands;

  // Reset inputs, by the core edge before each change
  longint core_fall;
  longint core_rise;
  longint register_fall;
  longint register_rise;

  task automatic fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL %s (core cycle %0d, %s)", message, core_edge, step);
    end
    failed = 1;
    $finish;

    // $finish takes effect at the end of the time step, so the caller goes no further
    #1;
  endtask

  function automatic string pick(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  task automatic begin_step(input string name);
    step = name;
    progress_edge = core_edge;
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] value);
    logic [31:0] state;
    state = value;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic longint register_edge_after(input longint edge_number, input int count);
    longint first;
    first = edge_number[0] ? edge_number + 1 : edge_number + 2;
    return first + 2 * (count - 1);
  endfunction

  // A domain enters reset on the second edge of its clock after the fall and leaves it on the
  // second edge after the rise. Sampled at edge N, the design shows the state after edge N-1.
  function automatic bit core_held(input longint edge_number);
    if (core_fall < 0 || edge_number < core_fall + 3) begin
      return 0;
    end
    if (core_rise > core_fall && edge_number > core_rise + 2) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic bit register_held(input longint edge_number);
    if (register_fall < 0 || edge_number < register_edge_after(register_fall, 3)) begin
      return 0;
    end
    if (register_rise > register_fall && edge_number > register_edge_after(register_rise, 2)) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic bit register_settled(input longint edge_number);
    if (register_fall < 0) begin
      return 1;
    end
    if (register_rise < register_fall) begin
      return 0;
    end
    return edge_number > register_edge_after(register_rise, 2) + 8;
  endfunction

  // Watchdog
  initial begin
    forever begin
      @(posedge clk_core);
      if (checks_on && core_edge - progress_edge > WATCHDOG_CYCLES) begin
        fail($sformatf("no progress for %0d cycles", WATCHDOG_CYCLES));
      end
      if (core_edge > RUN_CYCLES) begin
        fail($sformatf("run longer than %0d cycles", RUN_CYCLES));
      end
    end
  end

  // Test cases
  logic [31:0] case_words [CASE_DEPTH];
  int case_end;
  int case_bands;
  int band_count;
  int band_config [BAND_LIMIT];
  int band_width [BAND_LIMIT];
  int band_height [BAND_LIMIT];
  int band_bytes [BAND_LIMIT];
  int band_data_at [BAND_LIMIT];
  int band_rows_at [BAND_LIMIT];
  int band_flags_at [BAND_LIMIT];
  bit band_steady [BAND_LIMIT];

  function automatic int words_per_row(input int width);
    return (width + 31) / 32;
  endfunction

  function automatic int output_beats(input int band);
    return band_height[band] * words_per_row(band_width[band]);
  endfunction

  function automatic int input_beats(input int band);
    return (band_bytes[band] + 3) / 4;
  endfunction

  function automatic bit holds_word(input string line);
    byte character;
    for (int index = 0; index < line.len(); index++) begin
      character = line[index];
      if (character != " " && character != "\t") begin
        return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
          || (character >= "A" && character <= "F");
      end
    end
    return 0;
  endfunction

  // Each case file is read in behind the ones before it
  task automatic load_case(input string path);
    int handle;
    string line;
    int lines;
    int base;
    int count;
    int position;
    int width;
    int height;
    int bytes;
    int band;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s not found", path));
    end
    lines = 0;
    while ($fgets(line, handle) != 0) begin
      if (holds_word(line)) begin
        lines++;
      end
    end
    $fclose(handle);
    base = case_end;
    if (lines < 2 || base + lines > CASE_DEPTH / 2) begin
      fail($sformatf("case file %s holds %0d words", path, lines));
    end
    $readmemh(path, case_words, base, base + lines - 1);

    count = case_words[base];
    if (count < 1 || band_count + count > BAND_LIMIT / 2) begin
      fail($sformatf("case file %s gives %0d bands", path, count));
    end
    position = base + 1;
    for (int number = 0; number < count; number++) begin
      band = band_count + number;
      if (position + 4 > base + lines) begin
        fail($sformatf("case file %s ends inside band %0d", path, number));
      end
      width = case_words[position + 1];
      height = case_words[position + 2];
      bytes = case_words[position + 3];
      if (case_words[position][1:0] == 0 || width < 1 || width > FULL_WIDTH || height < 1 || height > 65535
          || bytes < 1) begin
        fail($sformatf("case file %s band %0d has settings %08x %0d %0d %0d", path, number, case_words[position],
                       width, height, bytes));
      end
      band_config[band] = case_words[position];
      band_width[band] = width;
      band_height[band] = height;
      band_bytes[band] = bytes;
      band_data_at[band] = position + 4;
      band_rows_at[band] = band_data_at[band] + input_beats(band);
      band_flags_at[band] = band_rows_at[band] + height * words_per_row(width);
      band_steady[band] = 0;
      position = band_flags_at[band] + height;
      if (position > base + lines) begin
        fail($sformatf("case file %s ends inside band %0d", path, number));
      end
    end
    if (position != base + lines) begin
      fail($sformatf("case file %s has %0d words after its last band", path, base + lines - position));
    end
    band_count += count;
    case_end = base + lines;
    case_bands = band_count;
    $display("case %s: %0d bands, %0d words", path, count, lines);
  endtask

  // Bands that must never stall, each starting with two blank rows
  int steady_bands;
  int steady_rows;
  int steady_rows_due;
  longint steady_row_one;

  task automatic load_steady_case(input string path);
    int first;
    first = band_count;
    load_case(path);
    for (int band = first; band < band_count; band++) begin
      if (band_height[band] < 3) begin
        fail($sformatf("steady band %0d has %0d rows", band, band_height[band]));
      end
      for (int word = 0; word < 2 * words_per_row(band_width[band]); word++) begin
        if (case_words[band_rows_at[band] + word] != 0) begin
          fail($sformatf("steady band %0d does not start with two blank rows", band));
        end
      end
      band_steady[band] = 1;
      steady_bands++;
      steady_rows_due += band_height[band] - 1;
    end
  endtask

  // Bands whose output is only counted, for settings at the edges of their ranges
  task automatic add_band(input int settings, input int width, input int height, input int bytes, output int band);
    band = band_count;
    band_count++;
    band_config[band] = settings;
    band_width[band] = width;
    band_height[band] = height;
    band_bytes[band] = bytes;
    band_data_at[band] = case_end;
    band_rows_at[band] = -1;
    band_flags_at[band] = -1;
    band_steady[band] = 0;
    for (int word = 0; word < input_beats(band); word++) begin
      case_words[case_end + word] = 0;
    end
    case_end += input_beats(band);
  endtask

  // DMA side
  int source_queue [$];
  bit source_flush;
  bit source_watch;
  longint source_first_accept;
  int source_gap_percent;
  bit source_burst;
  int source_pause_beat;
  int source_pause_cycles;
  longint source_pause_until;
  int source_band;
  int source_beat;
  bit source_loaded;
  longint source_beats_total;
  logic [31:0] source_random;

  initial begin
    bit accepted;
    bit holding;
    bit offer;
    bit idle_before;
    logic [31:0] word;
    logic [31:0] lanes;
    int remainder;

    s_axis_tvalid = 0;
    s_axis_tdata = 0;
    s_axis_tkeep = 0;
    s_axis_tlast = 0;
    source_loaded = 0;
    source_flush = 0;
    source_watch = 0;
    source_gap_percent = 0;
    source_burst = 0;
    source_pause_beat = -1;
    source_pause_until = 0;
    source_beats_total = 0;
    idle_before = 0;
    forever begin
      @(posedge clk_core);
      accepted = 0;
      if (checks_on && s_axis_tvalid && s_axis_tready) begin
        if (core_held(core_edge)) begin
          fail("s_axis beat accepted while the core domain is in reset");
        end
        accepted = 1;
        progress_edge = core_edge;
        source_beats_total++;
        if (source_watch) begin
          source_first_accept = core_edge;
          source_watch = 0;
        end
        source_beat++;
        if (source_beat == input_beats(source_band)) begin
          source_loaded = 0;
        end
      end
      if (checks_on && core_held(core_edge) && s_axis_tready) begin
        fail("s_axis_tready high while the core domain is in reset");
      end

      holding = s_axis_tvalid && !accepted;
      if (source_flush) begin
        source_loaded = 0;
        source_flush = 0;
        holding = 0;
      end
      if (!source_loaded && source_queue.size() > 0) begin
        source_band = source_queue.pop_front();
        source_beat = 0;
        source_loaded = 1;
      end
      if (source_loaded && source_beat == source_pause_beat) begin
        source_pause_until = core_edge + source_pause_cycles;
        source_pause_beat = -1;
      end

      source_random = next_random(source_random);
      if (holding) begin
        offer = 1;
      end else if (!source_loaded || core_edge < source_pause_until) begin
        offer = 0;
      end else if (source_burst) begin
        offer = (source_random % 100 < 4) ? idle_before : !idle_before;
      end else begin
        offer = source_random % 100 >= source_gap_percent;
      end
      idle_before = !offer;

      @(negedge clk_core);
      source_random = next_random(source_random);
      if (offer) begin
        word = case_words[band_data_at[source_band] + source_beat];
        remainder = band_bytes[source_band] % 4;
        if (source_beat == input_beats(source_band) - 1 && remainder != 0) begin
          s_axis_tkeep = 4'hF >> (4 - remainder);
          s_axis_tlast = 1;
          lanes = 32'hFFFFFFFF >> (8 * (4 - remainder));
          s_axis_tdata = (word & lanes) | (source_random & ~lanes);
        end else begin
          s_axis_tkeep = 4'hF;
          s_axis_tlast = source_beat == input_beats(source_band) - 1;
          s_axis_tdata = word;
        end
        s_axis_tvalid = 1;
      end else begin
        s_axis_tvalid = 0;
        s_axis_tdata = source_random;
        s_axis_tkeep = source_random[7:4];
        s_axis_tlast = source_random[9];
      end
    end
  end

  // Formatter side
  int sink_queue [$];
  int sink_serials [$];
  longint start_edge [START_LIMIT];
  int start_count;
  bit sink_flush;
  bit sink_discard;
  int sink_ready_percent;
  bit sink_burst;
  longint sink_hold_from;
  longint sink_hold_until;
  int sink_band;
  int sink_serial;
  int sink_row;
  int sink_word;
  int sink_band_beats;
  int sink_done_serial;
  longint sink_row_edge;
  longint sink_last_beat_edge;
  longint sink_beats_total;
  logic [31:0] sink_random;

  bit measure_rows;
  longint row_worst [4];
  longint row_total [4];
  int row_count [4];
  longint predicted_worst;
  int rows_over;
  int predicted_count;

  // The loop stalls only when a write buffer runs out of room. In a steady band it never does, so
  // with both streams free every row after the first takes as long as the blank row 1.
  task automatic steady_row_timing(input int band, input int row, input longint cycles);
    if (source_gap_percent != 0 || source_burst || source_pause_until > sink_row_edge || sink_ready_percent != 100
        || sink_burst || sink_hold_until > sink_row_edge) begin
      fail($sformatf("steady band %0d timed with a stream held", band));
    end
    if (row == 1) begin
      steady_row_one = cycles;
    end else if (row > 1 && cycles != steady_row_one) begin
      fail($sformatf("steady band %0d row %0d takes %0d cycles, its blank row 1 took %0d", band, row, cycles,
                     steady_row_one));
    end
    if (row >= 1) begin
      steady_rows++;
    end
  endtask

  task automatic sink_row_timing(input int band, input int row, input longint cycles);
    int template_number;
    if (band_steady[band]) begin
      steady_row_timing(band, row, cycles);
    end
    if (measure_rows && band_width[band] == FULL_WIDTH) begin
      template_number = band_config[band] & 3;
      if (case_words[band_flags_at[band] + row][0]) begin
        predicted_count++;
        if (cycles > predicted_worst) begin
          predicted_worst = cycles;
        end
      end else begin
        row_count[template_number]++;
        row_total[template_number] += cycles;
        if (cycles > row_worst[template_number]) begin
          row_worst[template_number] = cycles;
        end
        if (cycles > ROW_CYCLES_LIMIT) begin
          rows_over++;
          $display("row over the limit: band %0d row %0d takes %0d cycles", band, row, cycles);
        end
      end
    end
  endtask

  task automatic sink_take_beat();
    int row_words;
    logic [31:0] expected;
    bit last_expected;
    bit user_expected;

    if (sink_band < 0) begin
      if (sink_queue.size() == 0) begin
        fail($sformatf("m_axis beat %08x with no band started", m_axis_tdata));
      end
      sink_band = sink_queue.pop_front();
      sink_serial = sink_serials.pop_front();
      sink_row = 0;
      sink_word = 0;
      sink_band_beats = 0;
      sink_row_edge = start_edge[sink_serial];
      if (sink_row_edge < 0) begin
        fail($sformatf("band %0d sent output before its start was accepted", sink_band));
      end
    end
    row_words = words_per_row(band_width[sink_band]);
    last_expected = sink_word == row_words - 1;
    user_expected = sink_row == 0 && sink_word == 0;
    if (!sink_discard) begin
      expected = case_words[band_rows_at[sink_band] + sink_row * row_words + sink_word];
      if (m_axis_tdata !== expected) begin
        fail($sformatf("band %0d row %0d word %0d expected %08x actual %08x", sink_band, sink_row, sink_word,
                       expected, m_axis_tdata));
      end
    end
    if (m_axis_tlast !== last_expected) begin
      fail($sformatf("band %0d row %0d word %0d TLAST expected %0d actual %0d", sink_band, sink_row, sink_word,
                     last_expected, m_axis_tlast));
    end
    if (m_axis_tuser !== user_expected) begin
      fail($sformatf("band %0d row %0d word %0d TUSER expected %0d actual %0d", sink_band, sink_row, sink_word,
                     user_expected, m_axis_tuser));
    end

    sink_band_beats++;
    sink_word++;
    if (sink_word == row_words) begin
      if (!sink_discard) begin
        sink_row_timing(sink_band, sink_row, core_edge - sink_row_edge);
      end
      sink_row_edge = core_edge;
      sink_word = 0;
      sink_row++;
      if (sink_row == band_height[sink_band]) begin
        sink_done_serial = sink_serial;
        sink_last_beat_edge = core_edge;
        if (!sink_discard) begin
          checked_bands++;
        end
        sink_band = -1;
      end
    end
  endtask

  initial begin
    bit pending;
    logic [31:0] pending_data;
    bit pending_last;
    bit pending_user;
    bit ready;

    m_axis_tready = 0;
    sink_band = -1;
    sink_flush = 0;
    sink_discard = 0;
    sink_ready_percent = 100;
    sink_burst = 0;
    sink_hold_from = 0;
    sink_hold_until = 0;
    sink_done_serial = -1;
    sink_last_beat_edge = -1;
    sink_beats_total = 0;
    pending = 0;
    forever begin
      @(posedge clk_core);
      if (sink_flush) begin
        sink_band = -1;
        sink_queue.delete();
        sink_serials.delete();
        sink_flush = 0;
      end
      if (checks_on) begin
        if (core_held(core_edge)) begin
          if (m_axis_tvalid) begin
            fail("m_axis_tvalid high while the core domain is in reset");
          end
          pending = 0;
        end
        if (pending && (!m_axis_tvalid || m_axis_tdata !== pending_data || m_axis_tlast !== pending_last
                        || m_axis_tuser !== pending_user)) begin
          fail("m_axis beat changed before it was accepted");
        end
        if (m_axis_tvalid && m_axis_tready) begin
          progress_edge = core_edge;
          sink_beats_total++;
          sink_take_beat();
        end
        pending = m_axis_tvalid && !m_axis_tready;
        pending_data = m_axis_tdata;
        pending_last = m_axis_tlast;
        pending_user = m_axis_tuser;
      end

      sink_random = next_random(sink_random);
      if (core_edge >= sink_hold_from && core_edge < sink_hold_until) begin
        ready = 0;
      end else if (sink_burst) begin
        ready = (sink_random % 100 < 5) ? !m_axis_tready : m_axis_tready;
      end else begin
        ready = sink_random % 100 < sink_ready_percent;
      end

      @(negedge clk_core);
      m_axis_tready = ready;
    end
  end

  // Register port checks
  int writes_open;
  int reads_open;

  initial begin
    bit read_waiting;
    logic [31:0] read_held;
    bit write_waiting;

    writes_open = 0;
    reads_open = 0;
    read_waiting = 0;
    write_waiting = 0;
    forever begin
      @(posedge clk_core);
      if (checks_on && !core_edge[0]) begin
        if (register_held(core_edge)) begin
          if (s_axil_awvalid && s_axil_awready || s_axil_wvalid && s_axil_wready || s_axil_arvalid && s_axil_arready)
          begin
            fail("register port accepted a transfer while the register domain is in reset");
          end
          if (s_axil_bvalid || s_axil_rvalid) begin
            fail("register port responded while the register domain is in reset");
          end
          if (irq) begin
            fail("irq high while the register domain is in reset");
          end
          writes_open = 0;
          reads_open = 0;
          read_waiting = 0;
          write_waiting = 0;
        end else begin
          if (s_axil_bvalid && writes_open == 0) begin
            fail("write response with no write accepted");
          end
          if (s_axil_rvalid && reads_open == 0) begin
            fail("read response with no read accepted");
          end
          if (write_waiting && !s_axil_bvalid) begin
            fail("write response withdrawn before it was taken");
          end
          if (read_waiting && (!s_axil_rvalid || s_axil_rdata !== read_held)) begin
            fail("read data changed before it was taken");
          end
          if ((s_axil_awvalid && s_axil_awready) != (s_axil_wvalid && s_axil_wready)) begin
            fail("write address and write data accepted on different edges");
          end
          if (s_axil_awvalid && s_axil_awready && s_axil_bvalid) begin
            fail("write accepted while a write response waits");
          end
          if (s_axil_arvalid && s_axil_arready && s_axil_rvalid) begin
            fail("read accepted while a read response waits");
          end
          if (s_axil_bvalid && s_axil_bready) begin
            writes_open--;
          end
          if (s_axil_rvalid && s_axil_rready) begin
            reads_open--;
          end
          if (s_axil_awvalid && s_axil_awready) begin
            writes_open++;
          end
          if (s_axil_arvalid && s_axil_arready) begin
            reads_open++;
          end
          write_waiting = s_axil_bvalid && !s_axil_bready;
          read_waiting = s_axil_rvalid && !s_axil_rready;
          read_held = s_axil_rdata;
        end
      end
    end
  end

  // Register transfers
  // A write must be accepted on the first clk_reg edge at which address and data are offered with
  // no response waiting, and answered on the next clk_reg edge. Reads follow the same rule. Right
  // after a register reset the bench only bounds the wait.
  bit strict_accept;
  longint last_write_edge;
  longint last_read_edge;
  logic [31:0] register_random;

  task automatic align_phase(input int phase);
    while (core_edge[0] != phase[0]) begin
      @(negedge clk_core);
    end
  endtask

  task automatic register_transfer(input bit do_write, input bit do_read, input logic [7:0] write_address,
                                   input logic [31:0] write_data, input logic [3:0] strobes,
                                   input logic [7:0] read_address, output logic [31:0] read_data);
    bit write_open;
    bit read_open;
    bit write_wait;
    bit read_wait;
    bit strict;
    int edges;

    write_open = do_write;
    read_open = do_read;
    write_wait = do_write;
    read_wait = do_read;
    read_data = 0;
    if (do_write) begin
      s_axil_awaddr = write_address;
      s_axil_wdata = write_data;
      s_axil_wstrb = strobes;
      s_axil_awvalid = 1;
      s_axil_wvalid = 1;
    end
    if (do_read) begin
      s_axil_araddr = read_address;
      s_axil_arvalid = 1;
    end
    edges = 0;
    while (write_wait || read_wait) begin
      @(posedge clk_core);
      if (!core_edge[0]) begin
        edges++;
        strict = strict_accept && register_settled(core_edge);
        if (write_wait && !write_open) begin
          if (s_axil_bvalid && s_axil_bready) begin
            write_wait = 0;
            if (s_axil_bresp != 2'b00) begin
              fail($sformatf("write to %02x answered %0d", write_address, s_axil_bresp));
            end
          end else if (strict && s_axil_bready) begin
            fail($sformatf("write to %02x has no response on the clk_reg edge after it was accepted",
                           write_address));
          end
        end
        if (read_wait && !read_open) begin
          if (s_axil_rvalid && s_axil_rready) begin
            read_wait = 0;
            read_data = s_axil_rdata;
            if (s_axil_rresp != 2'b00) begin
              fail($sformatf("read of %02x answered %0d", read_address, s_axil_rresp));
            end
          end else if (strict && s_axil_rready) begin
            fail($sformatf("read of %02x has no data on the clk_reg edge after it was accepted", read_address));
          end
        end
        if (write_open) begin
          if (s_axil_awready) begin
            write_open = 0;
            last_write_edge = core_edge;
          end else if (strict && !s_axil_bvalid) begin
            fail($sformatf("write to %02x not accepted on the first clk_reg edge", write_address));
          end
        end
        if (read_open) begin
          if (s_axil_arready) begin
            read_open = 0;
            last_read_edge = core_edge;
          end else if (strict && !s_axil_rvalid) begin
            fail($sformatf("read of %02x not accepted on the first clk_reg edge", read_address));
          end
        end
        if (edges > 100) begin
          fail("register transfer never completed");
        end
      end
      @(negedge clk_core);
      register_random = next_random(register_random);
      if (!write_open) begin
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_awaddr = register_random[7:0];
        s_axil_wdata = register_random;
        s_axil_wstrb = register_random[11:8];
      end
      if (!read_open) begin
        s_axil_arvalid = 0;
        s_axil_araddr = register_random[23:16];
      end
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_transfer(1, 0, address, data, 4'hF, 8'h00, unused);
  endtask

  task automatic write_strobed(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes);
    logic [31:0] unused;
    register_transfer(1, 0, address, data, strobes, 8'h00, unused);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    register_transfer(0, 1, 8'h00, 0, 4'h0, address, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %02x expected %08x actual %08x", what, address, expected, value));
    end
  endtask

  task automatic expect_irq(input bit expected, input string what);
    if (irq !== expected) begin
      fail($sformatf("%s: irq expected %0d actual %0d", what, expected, irq));
    end
  endtask

  task automatic wait_irq(input longint limit, input string what);
    longint begin_edge;
    begin_edge = core_edge;
    while (irq !== 1'b1) begin
      @(negedge clk_core);
      if (core_edge - begin_edge > limit) begin
        fail($sformatf("no interrupt for %s within %0d cycles", what, limit));
      end
    end
    if (core_edge[0]) begin
      fail("irq rose on a core edge between clk_reg edges");
    end
  endtask

  // Band control
  function automatic longint band_limit(input int band);
    return longint'(band_height[band]) * (band_width[band] / 2 + 1000) + 20000;
  endfunction

  task automatic program_band(input int band);
    write_register(ADDRESS_CONFIG, band_config[band] & 32'h13);
    write_register(ADDRESS_AT, (band_config[band] >> 8) & 32'hFFFF);
    write_register(ADDRESS_WIDTH, band_width[band]);
    write_register(ADDRESS_HEIGHT, band_height[band]);
  endtask

  task automatic expect_settings(input int band, input string what);
    expect_register(ADDRESS_CONFIG, band_config[band] & 32'h13, what);
    expect_register(ADDRESS_AT, (band_config[band] >> 8) & 32'hFFFF, what);
    expect_register(ADDRESS_WIDTH, band_width[band], what);
    expect_register(ADDRESS_HEIGHT, band_height[band], what);
  endtask

  // A start that the design must take
  task automatic start_band(input int band, output int serial);
    if (start_count >= START_LIMIT) begin
      fail("too many starts for the bench");
    end
    serial = start_count;
    start_count++;
    start_edge[serial] = -1;
    sink_queue.push_back(band);
    sink_serials.push_back(serial);
    write_register(ADDRESS_CONTROL, 1);
    start_edge[serial] = last_write_edge;
  endtask

  task automatic expect_band_output(input int serial, input int band);
    if (sink_done_serial != serial || sink_band >= 0) begin
      fail($sformatf("band %0d signalled DONE before its output was complete", band));
    end
  endtask

  task automatic finish_band(input int band, input int serial);
    wait_irq(band_limit(band), $sformatf("band %0d", band));
    expect_register(ADDRESS_INTERRUPT, DONE, $sformatf("interrupt after band %0d", band));
    expect_band_output(serial, band);
    expect_register(ADDRESS_STATUS, 0, $sformatf("status after band %0d", band));
    expect_register(ADDRESS_ROWS, band_height[band], $sformatf("rows after band %0d", band));
    write_register(ADDRESS_INTERRUPT, DONE);
    expect_irq(0, "after DONE was cleared");
    begin_step(step);
  endtask

  task automatic run_band(input int band);
    int serial;
    program_band(band);
    start_band(band, serial);
    expect_register(ADDRESS_STATUS, BUSY, $sformatf("status after the start of band %0d", band));
    finish_band(band, serial);
  endtask

  task automatic wait_sink_beats(input int beats);
    longint begin_edge;
    begin_edge = core_edge;
    while (sink_band < 0 || sink_band_beats < beats) begin
      @(negedge clk_core);
      if (core_edge - begin_edge > 200000) begin
        fail($sformatf("output stopped before beat %0d of the band", beats));
      end
    end
  endtask

  task automatic wait_source_idle();
    longint begin_edge;
    begin_edge = core_edge;
    while (source_loaded || source_queue.size() > 0) begin
      @(negedge clk_core);
      if (core_edge - begin_edge > 200000) begin
        fail("input stream not taken");
      end
    end
  endtask

  // The clear after a core reset shows as STATUS.BUSY for at most 1,100 cycles
  task automatic wait_clear();
    logic [31:0] status;
    longint limit;
    limit = core_rise + 2 + CLEAR_CYCLES + 8;
    forever begin
      read_register(ADDRESS_STATUS, status);
      if (status == 0) begin
        break;
      end
      if (status != BUSY && !(status == (BUSY | CORE_RESET) && last_read_edge <= core_rise + 16)) begin
        fail($sformatf("STATUS %08x while the core clears its states", status));
      end
      if (last_read_edge > limit) begin
        fail("STATUS.BUSY still 1 more than 1,100 cycles after the core reset");
      end
    end
  endtask

  // Reset inputs
  // Both inputs change between core edges. The stream source is flushed one cycle before the core
  // input rises, so the band's first beat is offered in the first cycle after the rise.
  task automatic core_reset(input int length, input int restart_band);
    rst_core_n = 0;
    core_fall = core_edge;
    repeat (length - 1) @(negedge clk_core);
    source_flush = 1;
    source_queue.delete();
    if (restart_band >= 0) begin
      source_queue.push_back(restart_band);
      source_watch = 1;
    end
    sink_flush = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    core_rise = core_edge;
  endtask

  task automatic expect_first_input_beat();
    while (source_watch) begin
      @(negedge clk_core);
      if (core_edge > core_rise + 40) begin
        fail("no input beat accepted after the core reset");
      end
    end
    if (source_first_accept <= core_rise + 2 || source_first_accept > core_rise + 6) begin
      fail($sformatf("first input beat after the core reset accepted %0d edges after the rise",
                     source_first_accept - core_rise));
    end
  endtask

  task automatic register_reset_fall();
    rst_reg_n = 0;
    register_fall = core_edge;
  endtask

  task automatic register_reset_rise();
    rst_reg_n = 1;
    register_rise = core_edge;
  endtask

  // A register access offered with the rise, held off until the domain leaves reset
  task automatic access_after_register_reset(input bit write);
    logic [31:0] value;
    longint leave;
    strict_accept = 0;
    leave = register_edge_after(register_rise, 2);
    if (write) begin
      write_register(ADDRESS_ENABLE, ALL_INTERRUPTS);
      if (last_write_edge <= leave || last_write_edge > leave + 6) begin
        fail($sformatf("first write after the register reset accepted %0d core edges after the rise",
                       last_write_edge - register_rise));
      end
    end else begin
      read_register(ADDRESS_ID, value);
      if (last_read_edge <= leave || last_read_edge > leave + 6) begin
        fail($sformatf("first read after the register reset accepted %0d core edges after the rise",
                       last_read_edge - register_rise));
      end
      if (value !== IDENTIFIER) begin
        fail($sformatf("first read after the register reset returned %08x", value));
      end
    end
    strict_accept = 1;
  endtask

  task automatic expect_reset_values(input string what);
    expect_register(ADDRESS_ID, IDENTIFIER, what);
    expect_register(ADDRESS_CONTROL, 0, what);
    expect_register(ADDRESS_CONFIG, CONFIG_RESET, what);
    expect_register(ADDRESS_AT, AT_RESET, what);
    expect_register(ADDRESS_WIDTH, WIDTH_RESET, what);
    expect_register(ADDRESS_HEIGHT, HEIGHT_RESET, what);
    expect_register(ADDRESS_INTERRUPT, 0, what);
    expect_register(ADDRESS_ENABLE, 0, what);
    expect_register(ADDRESS_ROWS, 0, what);
  endtask

  task automatic power_on_reset();
    logic [31:0] status;
    begin_step("power-on reset");
    rst_core_n = 0;
    rst_reg_n = 0;
    core_fall = core_edge;
    register_fall = core_edge;
    repeat (16) @(negedge clk_core);
    rst_core_n = 1;
    rst_reg_n = 1;
    core_rise = core_edge;
    register_rise = core_edge;
    repeat (6) @(negedge clk_core);
    checks_on = 1;
    progress_edge = core_edge;
    read_register(ADDRESS_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("STATUS %08x right after reset, the clear should show as BUSY", status));
    end
    wait_clear();
  endtask

  // Sustained workload
  task automatic run_workload();
    int serial [BAND_LIMIT];
    longint done_edge;
    longint worst;
    int template_worst;

    begin_step(test_name);
    measure_rows = 1;
    for (int band = 0; band < band_count; band++) begin
      source_queue.push_back(band);
    end
    write_register(ADDRESS_ENABLE, ALL_INTERRUPTS);
    program_band(0);
    start_band(0, serial[0]);
    expect_register(ADDRESS_STATUS, BUSY, "status after the first start");
    for (int band = 0; band < band_count; band++) begin
      begin_step($sformatf("%s band %0d", test_name, band));
      if (band + 1 < band_count) begin
        program_band(band + 1);
      end
      if (irq) begin
        fail($sformatf("band %0d ended before the next band was set up", band));
      end
      wait_irq(band_limit(band), $sformatf("band %0d", band));
      done_edge = core_edge;
      if (band + 1 < band_count) begin
        start_band(band + 1, serial[band + 1]);
        if (last_write_edge != done_edge + 2) begin
          fail($sformatf("start of band %0d accepted %0d core edges after DONE", band + 1,
                         last_write_edge - done_edge));
        end
        expect_register(ADDRESS_INTERRUPT, DONE, $sformatf("interrupt after band %0d", band));
        expect_band_output(serial[band], band);
        write_register(ADDRESS_INTERRUPT, DONE);
        expect_register(ADDRESS_STATUS, BUSY, $sformatf("status after the start of band %0d", band + 1));
        expect_register(ADDRESS_ROWS, 0, $sformatf("rows after the start of band %0d", band + 1));
      end else begin
        expect_register(ADDRESS_INTERRUPT, DONE, $sformatf("interrupt after band %0d", band));
        expect_band_output(serial[band], band);
        expect_register(ADDRESS_STATUS, 0, "status after the last band");
        expect_register(ADDRESS_ROWS, band_height[band], "rows after the last band");
        write_register(ADDRESS_INTERRUPT, DONE);
      end
    end

    worst = 0;
    for (int template_number = 1; template_number <= 3; template_number++) begin
      if (row_count[template_number] > 0) begin
        $display("row_cycles template %0d worst %0d mean %0.1f rows %0d", template_number,
                 row_worst[template_number], real'(row_total[template_number]) / row_count[template_number],
                 row_count[template_number]);
        if (row_worst[template_number] > worst) begin
          worst = row_worst[template_number];
        end
      end
    end
    if (predicted_count > 0) begin
      $display("row_cycles predicted worst %0d rows %0d", predicted_worst, predicted_count);
    end
    if (worst == 0) begin
      fail("the workload has no decoded 16,384-pixel row to time");
    end
    $display("FIGURE row_cycles %0d", worst);
    if (worst > ROW_CYCLES_LIMIT) begin
      fail($sformatf("worst row takes %0d cycles, %0d rows over the limit of %0d", worst, rows_over,
                     ROW_CYCLES_LIMIT));
    end
  endtask

  // Bands back to back, each checked on its own
  task automatic run_case();
    begin_step($sformatf("%s bands", test_name));
    for (int band = 0; band < band_count; band++) begin
      source_queue.push_back(band);
    end
    write_register(ADDRESS_ENABLE, ALL_INTERRUPTS);
    for (int band = 0; band < band_count; band++) begin
      begin_step($sformatf("%s band %0d", test_name, band));
      run_band(band);
    end
  endtask

  // Resets
  int traffic_band;
  longint done_after_start;
  longint last_beat_after_start;

  task automatic begin_traffic(input int band, output int serial);
    source_queue.push_back(band);
    program_band(band);
    start_band(band, serial);
  endtask

  task automatic core_reset_in_band(input int band, input int phase);
    int serial;
    begin_step($sformatf("core reset in mid-traffic after an %s core edge", pick(phase[0], "odd", "even")));
    begin_traffic(band, serial);
    wait_sink_beats(output_beats(band) / 2);
    align_phase(phase);
    core_reset(CORE_RESET_LENGTH, band);
    expect_first_input_beat();
    expect_settings(band, "settings after a core reset");
    expect_register(ADDRESS_ENABLE, ALL_INTERRUPTS, "enable after a core reset");
    expect_register(ADDRESS_INTERRUPT, 0, "interrupt after a core reset in mid-band");
    expect_register(ADDRESS_STATUS, BUSY, "status during the clear after a core reset");
    wait_clear();
    start_band(band, serial);
    finish_band(band, serial);
  endtask

  task automatic core_reset_in_start(input int band, input bit late);
    int serial;
    logic [31:0] interrupts;
    begin_step($sformatf("core reset entering on the %s core edge of the start pulse", pick(late, "second", "first")));
    source_queue.push_back(band);
    program_band(band);
    wait_source_idle();
    align_phase(1);
    if (!late) begin
      rst_core_n = 0;
      core_fall = core_edge;
    end
    fork
      write_register(ADDRESS_CONTROL, 1);
      begin
        if (late) begin
          @(negedge clk_core);
          rst_core_n = 0;
          core_fall = core_edge;
        end
        repeat (CORE_RESET_LENGTH - 1) @(negedge clk_core);
        source_flush = 1;
        source_queue.delete();
        source_queue.push_back(band);
        source_watch = 1;
        sink_flush = 1;
        @(negedge clk_core);
        rst_core_n = 1;
        core_rise = core_edge;
      end
    join
    if (last_write_edge != core_fall + (late ? 0 : 1)) begin
      fail("start not accepted on the planned edge");
    end
    expect_first_input_beat();
    wait_clear();
    read_register(ADDRESS_INTERRUPT, interrupts);
    if (interrupts & DONE) begin
      fail("DONE raised for a start lost to a core reset");
    end
    write_register(ADDRESS_INTERRUPT, ALL_INTERRUPTS);
    start_band(band, serial);
    finish_band(band, serial);
  endtask

  task automatic repeat_timed_band(input int band, output int serial);
    align_phase(0);
    core_reset(CORE_RESET_LENGTH, band);
    wait_clear();
    program_band(band);
    start_band(band, serial);
  endtask

  // The band is timed once from a core reset, so a repeat from the same state ends on the same edge
  task automatic measure_band(input int band);
    int serial;
    begin_step("band timing from a core reset");
    repeat_timed_band(band, serial);
    wait_irq(band_limit(band), "timed band");
    done_after_start = core_edge - start_edge[serial];
    last_beat_after_start = sink_last_beat_edge - start_edge[serial];
    $display("band %0d from start: last beat after %0d cycles, DONE after %0d", band, last_beat_after_start,
             done_after_start);
    expect_register(ADDRESS_INTERRUPT, DONE, "interrupt after the timed band");
    expect_band_output(serial, band);
    write_register(ADDRESS_INTERRUPT, DONE);
  endtask

  task automatic wait_edge(input longint edge_number, input string what);
    if (core_edge >= edge_number) begin
      fail($sformatf("%s: the planned edge has passed", what));
    end
    while (core_edge < edge_number) begin
      @(negedge clk_core);
    end
  endtask

  task automatic core_reset_in_done(input int band, input int offset);
    int serial;
    longint done_edge;
    logic [31:0] interrupts;
    begin_step($sformatf("core reset entering %0d core edges before the DONE edge", offset));
    repeat_timed_band(band, serial);
    done_edge = start_edge[serial] + done_after_start;
    wait_edge(done_edge - offset - 2, "core reset in the done pulse");
    core_reset(CORE_RESET_LENGTH, band);
    expect_first_input_beat();
    read_register(ADDRESS_INTERRUPT, interrupts);
    if (sink_done_serial != serial && (interrupts & DONE)) begin
      fail("DONE raised for a band abandoned by a core reset");
    end
    $display("core reset %0d edges before DONE: output complete %0d, DONE %0d", offset, sink_done_serial == serial,
             interrupts[0]);
    wait_clear();
    write_register(ADDRESS_INTERRUPT, ALL_INTERRUPTS);
    start_band(band, serial);
    finish_band(band, serial);
  endtask

  task automatic register_reset_in_band(input int band, input int phase);
    int serial;
    begin_step($sformatf("register reset in mid-traffic after an %s core edge", pick(phase[0], "odd", "even")));
    begin_traffic(band, serial);
    write_register(ADDRESS_CONTROL, 1);
    expect_register(ADDRESS_INTERRUPT, DROPPED, "interrupt after a start while busy");
    expect_irq(1, "with DROPPED set and enabled");
    wait_sink_beats(1);
    align_phase(phase);
    register_reset_fall();
    repeat (2 * REGISTER_RESET_LENGTH) @(negedge clk_core);
    register_reset_rise();
    access_after_register_reset(phase[0]);
    if (!phase[0]) begin
      expect_register(ADDRESS_ENABLE, 0, "enable after a register reset");
      write_register(ADDRESS_ENABLE, ALL_INTERRUPTS);
    end
    expect_register(ADDRESS_CONFIG, CONFIG_RESET, "config after a register reset");
    expect_register(ADDRESS_AT, AT_RESET, "AT after a register reset");
    expect_register(ADDRESS_WIDTH, WIDTH_RESET, "width after a register reset");
    expect_register(ADDRESS_HEIGHT, HEIGHT_RESET, "height after a register reset");
    if (sink_done_serial != serial) begin
      expect_register(ADDRESS_STATUS, BUSY, "status of a running band after a register reset");
    end
    finish_band(band, serial);
  endtask

  task automatic register_reset_over_done(input int band);
    int serial;
    longint done_edge;
    begin_step("register reset across the end of a band");
    repeat_timed_band(band, serial);
    done_edge = start_edge[serial] + done_after_start;
    wait_edge(done_edge - 16, "register reset across DONE");
    register_reset_fall();
    wait_edge(done_edge + 40, "register reset across DONE");
    register_reset_rise();
    access_after_register_reset(0);
    expect_band_output(serial, band);
    expect_register(ADDRESS_INTERRUPT, 0, "interrupt after a band that ended in a register reset");
    expect_register(ADDRESS_STATUS, 0, "status after a band that ended in a register reset");
    write_register(ADDRESS_ENABLE, ALL_INTERRUPTS);
    source_queue.push_back(band);
    run_band(band);
  endtask

  task automatic both_resets_in_band(input int band, input int phase);
    int serial;
    begin_step($sformatf("both resets in mid-traffic after an %s core edge", pick(phase[0], "odd", "even")));
    begin_traffic(band, serial);
    wait_sink_beats(output_beats(band) / 2);
    align_phase(phase);
    register_reset_fall();
    fork
      core_reset(CORE_RESET_LENGTH, band);
      begin
        repeat (2 * REGISTER_RESET_LENGTH) @(negedge clk_core);
        register_reset_rise();
        access_after_register_reset(0);
      end
    join
    expect_first_input_beat();
    expect_reset_values("registers after both resets");
    expect_register(ADDRESS_STATUS, BUSY, "status during the clear after both resets");
    wait_clear();
    write_register(ADDRESS_ENABLE, ALL_INTERRUPTS);
    run_band(band);
  endtask

  // The start pulse resets with its domain, so a start written on the edge that the register
  // domain enters reset never reaches the core, and the band's input waits for the next start.
  task automatic start_into_register_reset(input int band, input int phase);
    longint entry;
    int serial;
    logic [31:0] status;
    begin_step($sformatf("start on the edge that the register domain enters reset, fall after an %s core edge",
                         pick(phase[0], "odd", "even")));
    source_queue.push_back(band);
    program_band(band);
    wait_source_idle();
    align_phase(phase);
    register_reset_fall();
    entry = register_edge_after(register_fall, 2);
    wait_edge(entry - 2, "start into a register reset");
    s_axil_awaddr = ADDRESS_CONTROL;
    s_axil_wdata = 1;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    do begin
      @(posedge clk_core);
    end while (core_edge < entry);
    if (!s_axil_awready) begin
      fail("start not accepted on the edge that the register domain enters reset");
    end
    @(negedge clk_core);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    wait_edge(register_fall + 2 * REGISTER_RESET_LENGTH, "start into a register reset");
    register_reset_rise();
    access_after_register_reset(1);
    repeat (200) @(negedge clk_core);
    read_register(ADDRESS_STATUS, status);
    if (status !== 0) begin
      fail($sformatf("STATUS %08x after a start lost to a register reset", status));
    end
    expect_register(ADDRESS_INTERRUPT, 0, "interrupt after a start lost to a register reset");
    program_band(band);
    start_band(band, serial);
    finish_band(band, serial);
  endtask

  // In scan mode the reset inputs reach both domains at once, without the two synchronizer edges
  task automatic resets_in_scan_mode(input int band);
    begin_step("both resets in scan mode");
    checks_on = 0;
    scan_mode = 1;
    @(negedge clk_core);
    rst_core_n = 0;
    rst_reg_n = 0;
    core_fall = core_edge;
    register_fall = core_edge;
    #1;
    if (s_axis_tready !== 1'b0 || s_axil_arready !== 1'b0) begin
      fail("ports still ready after the resets fell in scan mode");
    end
    repeat (2 * REGISTER_RESET_LENGTH) @(negedge clk_core);
    rst_core_n = 1;
    rst_reg_n = 1;
    core_rise = core_edge;
    register_rise = core_edge;
    #1;
    if (s_axil_arready !== 1'b1) begin
      fail("register port not ready as the register reset rose in scan mode");
    end
    @(negedge clk_core);
    if (s_axis_tready !== 1'b1) begin
      fail("s_axis_tready low on the first core edge after the core reset rose in scan mode");
    end
    scan_mode = 0;
    repeat (4) @(negedge clk_core);
    checks_on = 1;
    wait_clear();
    expect_reset_values("registers after both resets in scan mode");
    write_register(ADDRESS_ENABLE, ALL_INTERRUPTS);
    source_queue.push_back(band);
    run_band(band);
  endtask

  task automatic run_resets();
    traffic_band = 0;
    for (int band = 1; band < band_count; band++) begin
      if (output_beats(band) > output_beats(traffic_band)) begin
        traffic_band = band;
      end
    end
    if (output_beats(traffic_band) < 4) begin
      fail("the reset run needs a band of at least four output beats");
    end
    write_register(ADDRESS_ENABLE, ALL_INTERRUPTS);
    measure_band(traffic_band);
    core_reset_in_band(traffic_band, 0);
    core_reset_in_band(traffic_band, 1);
    core_reset_in_start(traffic_band, 0);
    core_reset_in_start(traffic_band, 1);
    core_reset_in_done(traffic_band, 1);
    core_reset_in_done(traffic_band, 0);
    register_reset_in_band(traffic_band, 0);
    register_reset_in_band(traffic_band, 1);
    register_reset_over_done(traffic_band);
    both_resets_in_band(traffic_band, 0);
    both_resets_in_band(traffic_band, 1);
    start_into_register_reset(traffic_band, 0);
    start_into_register_reset(traffic_band, 1);
    resets_in_scan_mode(traffic_band);
    begin_step("bands after the resets");
    for (int band = 0; band < band_count; band++) begin
      source_queue.push_back(band);
    end
    for (int band = 0; band < band_count; band++) begin
      run_band(band);
    end
  endtask

  // Register port and events
  task automatic check_field(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] reset_value);
    string what;
    what = $sformatf("field bits of %02x", address);
    write_register(address, 32'hFFFFFFFF);
    expect_register(address, mask, what);
    write_register(address, 0);
    expect_register(address, 0, what);
    for (int lane = 0; lane < 4; lane++) begin
      write_strobed(address, 32'hA5A5A5A5, 4'b0001 << lane);
      expect_register(address, (32'hA5 << (8 * lane)) & mask, $sformatf("strobe %0d of %02x", lane, address));
      write_register(address, 0);
    end
    write_strobed(address, 32'h5A5A5A5A, 4'b1010);
    expect_register(address, 32'h5A005A00 & mask, $sformatf("strobes 1010 of %02x", address));
    write_strobed(address, 32'hFFFFFFFF, 4'b0000);
    expect_register(address, 32'h5A005A00 & mask, $sformatf("no strobes on %02x", address));
    write_register(address, reset_value);
  endtask

  task automatic expect_refused(input logic [31:0] settings, input logic [31:0] at, input logic [31:0] width,
                                input logic [31:0] height);
    string what;
    what = $sformatf("start with CONFIG %08x AT %08x WIDTH %0d HEIGHT %0d", settings, at, width, height);
    write_register(ADDRESS_CONFIG, settings);
    write_register(ADDRESS_AT, at);
    write_register(ADDRESS_WIDTH, width);
    write_register(ADDRESS_HEIGHT, height);
    write_register(ADDRESS_CONTROL, 1);
    expect_register(ADDRESS_INTERRUPT, REFUSED, what);
    expect_register(ADDRESS_STATUS, 0, what);
    expect_irq(1, what);
    write_register(ADDRESS_INTERRUPT, REFUSED);
    expect_irq(0, what);
  endtask

  task automatic expect_taken(input int template_number, input int at_x, input int at_y, input int width,
                              input int height);
    int band;
    int serial;
    add_band(template_number | ((at_x & 8'hFF) << 8) | ((at_y & 8'hFF) << 16), width, height, 8, band);
    begin_step($sformatf("start at a range edge: template %0d AT (%0d,%0d) width %0d height %0d",
                         template_number, at_x, at_y, width, height));
    sink_discard = 1;
    source_queue.push_back(band);
    program_band(band);
    start_band(band, serial);
    expect_register(ADDRESS_STATUS, BUSY, step);
    if (height == 1) begin
      finish_band(band, serial);
    end else begin
      wait_sink_beats(4);
      expect_register(ADDRESS_INTERRUPT, 0, step);
      align_phase(0);
      core_reset(CORE_RESET_LENGTH, -1);
      wait_clear();
      expect_register(ADDRESS_INTERRUPT, 0, "interrupt after a band abandoned by a core reset");
    end
    sink_discard = 0;
  endtask

  task automatic split_write(input bit data_first);
    begin_step($sformatf("write with %s offered first", pick(data_first, "data", "address")));
    if (data_first) begin
      s_axil_wdata = 32'h00000123;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1;
    end else begin
      s_axil_awaddr = ADDRESS_HEIGHT;
      s_axil_awvalid = 1;
    end
    repeat (3) begin
      @(posedge clk_core);
      if (!core_edge[0] && (s_axil_awready || s_axil_wready)) begin
        fail("half of a write accepted");
      end
      @(negedge clk_core);
    end
    write_register(ADDRESS_HEIGHT, 32'h00000123);
    expect_register(ADDRESS_HEIGHT, 32'h00000123, "height after a split write");
    write_register(ADDRESS_HEIGHT, HEIGHT_RESET);
  endtask

  task automatic next_register_edge();
    do begin
      @(posedge clk_core);
    end while (core_edge[0]);
  endtask

  task automatic held_responses();
    begin_step("write response held by bready");
    s_axil_bready = 0;
    s_axil_awaddr = ADDRESS_WIDTH;
    s_axil_wdata = 32'h00000111;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    next_register_edge();
    if (!s_axil_awready) begin
      fail("write not accepted on the first clk_reg edge");
    end
    @(negedge clk_core);
    s_axil_awaddr = ADDRESS_HEIGHT;
    s_axil_wdata = 32'h00000222;
    repeat (4) begin
      next_register_edge();
      if (!s_axil_bvalid || s_axil_awready) begin
        fail("second write accepted while the first response waits");
      end
    end
    @(negedge clk_core);
    s_axil_bready = 1;
    next_register_edge();
    if (!s_axil_bvalid || s_axil_awready) begin
      fail("write accepted on the edge that takes the previous response");
    end
    next_register_edge();
    if (!s_axil_awready) begin
      fail("second write not accepted after the first response was taken");
    end
    @(negedge clk_core);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    next_register_edge();
    if (!s_axil_bvalid) begin
      fail("second write has no response");
    end
    @(negedge clk_core);
    expect_register(ADDRESS_WIDTH, 32'h00000111, "width after a held response");
    expect_register(ADDRESS_HEIGHT, 32'h00000222, "height written after a held response");

    begin_step("read data held by rready");
    s_axil_rready = 0;
    s_axil_araddr = ADDRESS_WIDTH;
    s_axil_arvalid = 1;
    next_register_edge();
    if (!s_axil_arready) begin
      fail("read not accepted on the first clk_reg edge");
    end
    @(negedge clk_core);
    s_axil_araddr = ADDRESS_HEIGHT;
    repeat (4) begin
      next_register_edge();
      if (!s_axil_rvalid || s_axil_rdata !== 32'h00000111 || s_axil_arready) begin
        fail("read data not held while rready is low");
      end
    end
    @(negedge clk_core);
    s_axil_rready = 1;
    next_register_edge();
    if (!s_axil_rvalid || s_axil_rdata !== 32'h00000111 || s_axil_arready) begin
      fail("read accepted on the edge that takes the previous data");
    end
    next_register_edge();
    if (!s_axil_arready) begin
      fail("second read not accepted after the first data were taken");
    end
    @(negedge clk_core);
    s_axil_arvalid = 0;
    next_register_edge();
    if (!s_axil_rvalid || s_axil_rdata !== 32'h00000222) begin
      fail("second read returned the wrong data");
    end
    @(negedge clk_core);
    write_register(ADDRESS_WIDTH, WIDTH_RESET);
    write_register(ADDRESS_HEIGHT, HEIGHT_RESET);
  endtask

  task automatic same_edge_access();
    logic [31:0] value;
    begin_step("read and write accepted on one edge");
    register_transfer(1, 1, ADDRESS_AT, 32'h0000FE05, 4'hF, ADDRESS_AT, value);
    if (last_write_edge != last_read_edge) begin
      fail("read and write not accepted on one edge");
    end
    if (value !== AT_RESET) begin
      fail($sformatf("read on the edge of a write returned %08x, not the value before the write", value));
    end
    expect_register(ADDRESS_AT, 32'h0000FE05, "AT after the write");
    register_transfer(1, 1, ADDRESS_AT, AT_RESET, 4'hF, ADDRESS_CONFIG, value);
    if (value !== CONFIG_RESET) begin
      fail($sformatf("read of CONFIG beside a write of AT returned %08x", value));
    end
    expect_register(ADDRESS_AT, AT_RESET, "AT restored");
  endtask

  // DONE and its clear on one edge
  // Clears of DONE are written back to back from the start of a band, on every second clk_reg
  // edge. A band repeated from the same state with the clears one clk_reg cycle later meets the
  // edge that sets DONE in one of the two runs.
  longint irq_rise_edge;
  int coincident_clears;

  initial begin
    bit irq_before;
    irq_before = 0;
    irq_rise_edge = -1;
    forever begin
      @(posedge clk_core);
      if (!core_edge[0]) begin
        if (irq === 1'b1 && !irq_before) begin
          irq_rise_edge = core_edge - 2;
        end
        irq_before = irq === 1'b1;
      end
    end
  end

  task automatic clear_against_done(input int band, input int shift);
    int serial;
    begin_step($sformatf("DONE clears against the end of band %0d, shifted %0d", band, shift));
    source_queue.push_back(band);
    program_band(band);
    wait_source_idle();
    start_band(band, serial);
    repeat (2 * shift) @(negedge clk_core);
    while (irq !== 1'b1) begin
      write_register(ADDRESS_INTERRUPT, DONE);
      if (core_edge > start_edge[serial] + band_limit(band)) begin
        fail("DONE never set");
      end
    end
    repeat (4) @(negedge clk_core);
    if (irq !== 1'b1) begin
      fail("DONE lost");
    end
    if (irq_rise_edge == last_write_edge) begin
      coincident_clears++;
    end
    expect_register(ADDRESS_INTERRUPT, DONE, "DONE after clears around its edge");
    expect_band_output(serial, band);
    expect_register(ADDRESS_ROWS, band_height[band], "rows after the band");
    write_register(ADDRESS_INTERRUPT, DONE);
    expect_irq(0, "after DONE was cleared");
  endtask

  task automatic run_events();
    int serial;
    int band;
    logic [31:0] value;

    begin_step("register reset values");
    expect_reset_values("after power-on");
    expect_register(ADDRESS_STATUS, 0, "status after the clear");
    expect_irq(0, "after power-on");

    begin_step("unmapped and unaligned addresses");
    for (int address = 8'h28; address <= 8'hFC; address += 4) begin
      expect_register(address[7:0], 0, "unmapped read");
    end
    expect_register(8'h01, IDENTIFIER, "unaligned read");
    expect_register(8'h02, IDENTIFIER, "unaligned read");
    expect_register(8'h03, IDENTIFIER, "unaligned read");
    expect_register(8'h0B, CONFIG_RESET, "unaligned read");
    expect_register(8'h17, HEIGHT_RESET, "unaligned read");
    for (int address = 8'h28; address <= 8'hFC; address += 12) begin
      write_register(address[7:0], 32'hFFFFFFFF);
    end
    write_register(8'h29, 32'hFFFFFFFF);
    expect_reset_values("after writes to unmapped addresses");
    write_register(8'h0A, 32'h00000013);
    expect_register(ADDRESS_CONFIG, 32'h00000013, "unaligned write");
    write_register(ADDRESS_CONFIG, CONFIG_RESET);

    begin_step("register fields and write strobes");
    check_field(ADDRESS_CONFIG, 32'h00000013, CONFIG_RESET);
    check_field(ADDRESS_AT, 32'h0000FFFF, AT_RESET);
    check_field(ADDRESS_WIDTH, 32'h00007FFF, WIDTH_RESET);
    check_field(ADDRESS_HEIGHT, 32'h0000FFFF, HEIGHT_RESET);
    check_field(ADDRESS_ENABLE, 32'h00000007, 0);
    write_register(ADDRESS_ID, 32'hFFFFFFFF);
    write_register(ADDRESS_STATUS, 32'hFFFFFFFF);
    write_register(ADDRESS_ROWS, 32'hFFFFFFFF);
    write_register(ADDRESS_INTERRUPT, 32'hFFFFFFFF);
    expect_reset_values("after writes to read-only registers");
    expect_register(ADDRESS_STATUS, 0, "status after writes to read-only registers");

    begin_step("writes that start nothing");
    write_register(ADDRESS_CONTROL, 0);
    write_register(ADDRESS_CONTROL, 32'hFFFFFFFE);
    write_strobed(ADDRESS_CONTROL, 32'hFFFFFFFF, 4'b1110);
    write_strobed(ADDRESS_CONTROL, 32'hFFFFFFFF, 4'b0000);
    expect_register(ADDRESS_CONTROL, 0, "CONTROL reads 0");
    expect_register(ADDRESS_STATUS, 0, "status after writes without START");
    expect_register(ADDRESS_INTERRUPT, 0, "interrupt after writes without START");

    same_edge_access();
    split_write(0);
    split_write(1);
    held_responses();

    begin_step("interrupt enable and irq");
    write_register(ADDRESS_CONFIG, 0);
    write_register(ADDRESS_CONTROL, 1);
    expect_register(ADDRESS_INTERRUPT, REFUSED, "start with template 0");
    expect_irq(0, "REFUSED with nothing enabled");
    write_register(ADDRESS_ENABLE, DONE | DROPPED);
    expect_irq(0, "REFUSED not enabled");
    write_register(ADDRESS_ENABLE, REFUSED);
    expect_irq(1, "REFUSED enabled alone");
    write_register(ADDRESS_ENABLE, ALL_INTERRUPTS);
    expect_irq(1, "every interrupt enabled");
    write_register(ADDRESS_INTERRUPT, DONE | DROPPED);
    expect_register(ADDRESS_INTERRUPT, REFUSED, "clear of other bits");
    expect_irq(1, "after a clear of other bits");
    write_register(ADDRESS_INTERRUPT, REFUSED);
    expect_irq(0, "REFUSED cleared");
    expect_register(ADDRESS_INTERRUPT, 0, "REFUSED cleared");
    write_register(ADDRESS_CONFIG, CONFIG_RESET);

    begin_step("refused settings");
    expect_refused(32'h00000010, AT_RESET, 16, 1);
    expect_refused(32'h00000001, AT_RESET, 0, 1);
    expect_refused(32'h00000001, AT_RESET, 16385, 1);
    expect_refused(32'h00000001, AT_RESET, 32'h7FFF, 1);
    expect_refused(32'h00000002, AT_RESET, 16, 0);
    for (int template_number = 1; template_number <= 3; template_number++) begin
      expect_refused(template_number, 32'h0000FFEF, 16, 1);
      expect_refused(template_number, 32'h0000FF10, 16, 1);
      expect_refused(template_number, 32'h0000FEEF, 16, 1);
      expect_refused(template_number, 32'h0000FE10, 16, 1);
      expect_refused(template_number, 32'h0000FD00, 16, 1);
      expect_refused(template_number, 32'h0000FDF0, 16, 1);
      expect_refused(template_number, 32'h000001F0, 16, 1);
      expect_refused(template_number, 32'h000001FF, 16, 1);
      expect_refused(template_number, 32'h000000FD, 16, 1);
      expect_refused(template_number, 32'h000000EF, 16, 1);
      expect_refused(template_number, 32'h00000000, 16, 1);
      expect_refused(template_number, 32'h0000000F, 16, 1);
      expect_refused(template_number, 32'h00008000, 16, 1);
      expect_refused(template_number, 32'h00007F00, 16, 1);
      expect_refused(template_number, 32'h0000FF80, 16, 1);
      expect_refused(template_number, 32'h0000FF7F, 16, 1);
    end

    begin_step("settings at the edges of their ranges");
    for (int template_number = 1; template_number <= 3; template_number++) begin
      expect_taken(template_number, -16, -1, 40, 1);
      expect_taken(template_number, 15, -1, 40, 1);
      expect_taken(template_number, -16, -2, 40, 1);
      expect_taken(template_number, 15, -2, 40, 1);
      expect_taken(template_number, -16, 0, 40, 1);
      expect_taken(template_number, -4, 0, 40, 1);
    end
    expect_taken(3 | 16, 2, -1, 1, 1);
    expect_taken(2, 2, -1, FULL_WIDTH, 1);
    expect_taken(1, 3, -1, 1, 65535);

    begin_step("start while the core is in reset");
    align_phase(0);
    rst_core_n = 0;
    core_fall = core_edge;
    repeat (6) @(negedge clk_core);
    read_register(ADDRESS_STATUS, value);
    if (!value[1]) begin
      fail($sformatf("STATUS %08x while the core is in reset", value));
    end
    write_register(ADDRESS_CONTROL, 1);
    expect_register(ADDRESS_INTERRUPT, DROPPED, "interrupt after a start in core reset");
    read_register(ADDRESS_STATUS, value);
    if (!value[1]) begin
      fail($sformatf("STATUS %08x while the core is in reset", value));
    end
    expect_irq(1, "DROPPED enabled");
    repeat (20) @(negedge clk_core);
    rst_core_n = 1;
    core_rise = core_edge;
    repeat (16) @(negedge clk_core);
    read_register(ADDRESS_STATUS, value);
    if (value !== BUSY) begin
      fail($sformatf("STATUS %08x after the core reset, expected the clear", value));
    end
    wait_clear();
    expect_register(ADDRESS_INTERRUPT, DROPPED, "interrupt after the clear");
    write_register(ADDRESS_INTERRUPT, DROPPED);

    begin_step("start while busy");
    band = 0;
    source_queue.push_back(band);
    program_band(band);
    start_band(band, serial);
    align_phase(0);
    write_register(ADDRESS_CONTROL, 1);
    align_phase(1);
    write_register(ADDRESS_CONTROL, 1);
    expect_register(ADDRESS_INTERRUPT, DROPPED, "interrupt after starts while busy");
    expect_register(ADDRESS_STATUS, BUSY, "status after starts while busy");
    write_register(ADDRESS_ENABLE, DONE);
    expect_irq(0, "DROPPED set, DONE alone enabled");
    wait_irq(band_limit(band), "band with starts while busy");
    expect_band_output(serial, band);
    write_register(ADDRESS_ENABLE, ALL_INTERRUPTS);
    expect_register(ADDRESS_INTERRUPT, DONE | DROPPED, "interrupt after a band with starts while busy");
    write_register(ADDRESS_INTERRUPT, 0);
    expect_register(ADDRESS_INTERRUPT, DONE | DROPPED, "interrupt after writing 0");
    write_register(ADDRESS_INTERRUPT, DROPPED);
    expect_register(ADDRESS_INTERRUPT, DONE, "interrupt after clearing DROPPED");
    expect_irq(1, "DONE enabled");
    align_phase(1);
    write_register(ADDRESS_INTERRUPT, DONE);
    expect_irq(0, "after DONE was cleared after an odd core edge");
    expect_register(ADDRESS_STATUS, 0, "status after the band");
    expect_register(ADDRESS_ROWS, band_height[band], "rows after the band");

    begin_step("starts and clears at both phases, bands back to back");
    for (int pass = 0; pass < 2; pass++) begin
      for (int number = 0; number < case_bands; number++) begin
        source_queue.push_back(number);
        program_band(number);
        align_phase((pass + number) % 2);
        start_band(number, serial);
        wait_irq(band_limit(number), $sformatf("band %0d", number));
        expect_register(ADDRESS_INTERRUPT, DONE, $sformatf("interrupt after band %0d", number));
        expect_band_output(serial, number);
        expect_register(ADDRESS_ROWS, band_height[number], "rows after the band");
        align_phase((pass + number + 1) % 2);
        write_register(ADDRESS_INTERRUPT, DONE);
        expect_irq(0, "after DONE was cleared");
        expect_register(ADDRESS_INTERRUPT, 0, "interrupt after the clear");
      end
    end

    coincident_clears = 0;
    for (int number = 0; number < case_bands; number++) begin
      clear_against_done(number, 0);
      clear_against_done(number, 1);
    end
    $display("DONE clears on the edge that set DONE: %0d", coincident_clears);
    if (coincident_clears == 0) begin
      fail("no DONE clear met the edge that set DONE");
    end
  endtask

  // Output backpressure and input starvation
  task automatic run_stalls();
    int serial;
    logic [31:0] rows;

    write_register(ADDRESS_ENABLE, ALL_INTERRUPTS);
    begin_step("random gaps on both streams");
    source_gap_percent = 40;
    sink_ready_percent = 50;
    for (int band = 0; band < case_bands; band++) begin
      source_queue.push_back(band);
    end
    for (int band = 0; band < case_bands; band++) begin
      run_band(band);
    end

    begin_step("bursts on both streams");
    source_gap_percent = 0;
    sink_ready_percent = 100;
    source_burst = 1;
    sink_burst = 1;
    for (int band = 0; band < case_bands; band++) begin
      source_queue.push_back(band);
    end
    for (int band = 0; band < case_bands; band++) begin
      run_band(band);
    end
    source_burst = 0;
    sink_burst = 0;

    for (int band = 0; band < case_bands; band++) begin
      begin_step($sformatf("long stalls in band %0d", band));
      sink_hold_from = core_edge;
      sink_hold_until = core_edge + 5000;
      source_pause_beat = input_beats(band) / 2;
      source_pause_cycles = 3000;
      source_queue.push_back(band);
      program_band(band);
      start_band(band, serial);
      repeat (400) @(negedge clk_core);
      expect_register(ADDRESS_STATUS, BUSY, "status while the output is held");
      expect_register(ADDRESS_ROWS, 0, "rows while the output is held");
      if (sink_band >= 0 || sink_done_serial == serial) begin
        fail("output beat taken while m_axis_tready was low");
      end
      while (core_edge < sink_hold_until) begin
        @(negedge clk_core);
      end
      wait_sink_beats((output_beats(band) + 1) / 2);
      sink_hold_from = core_edge;
      sink_hold_until = core_edge + 4000;
      repeat (300) @(negedge clk_core);
      read_register(ADDRESS_ROWS, rows);
      if (rows != sink_row) begin
        fail($sformatf("ROWS reads %0d while %0d rows have left", rows, sink_row));
      end
      finish_band(band, serial);
    end

    begin_step("bands queued behind a held output");
    sink_hold_from = core_edge;
    sink_hold_until = core_edge + 6000;
    for (int band = 0; band < case_bands; band++) begin
      source_queue.push_back(band);
    end
    for (int band = 0; band < case_bands; band++) begin
      run_band(band);
    end
  endtask

  // SRAM test bus
  longint bist_due [$];
  logic [31:0] bist_expected [$];
  string bist_what [$];
  bit bist_checking;
  bit bist_shown_valid;
  logic [31:0] bist_shown;
  logic [31:0] bist_image [int];

  initial begin
    bist_checking = 0;
    bist_shown_valid = 0;
    forever begin
      @(posedge clk_core);
      if (bist_checking) begin
        if (bist_due.size() > 0 && bist_due[0] == core_edge) begin
          if (bist_data_out !== bist_expected[0]) begin
            fail($sformatf("test bus %s expected %08x actual %08x", bist_what[0], bist_expected[0], bist_data_out));
          end
          bist_shown = bist_expected[0];
          bist_shown_valid = 1;
          void'(bist_due.pop_front());
          void'(bist_expected.pop_front());
          void'(bist_what.pop_front());
        end else if (bist_shown_valid && bist_data_out !== bist_shown) begin
          fail($sformatf("bist_data_out changed to %08x with no read due", bist_data_out));
        end
      end
    end
  end

  function automatic int macro_depth(input int macro);
    return macro < 4 ? 1024 : (macro == 4 ? 256 : 512);
  endfunction

  function automatic string macro_name(input int macro);
    case (macro)
      0: return "a0";
      1: return "a1";
      2: return "b0";
      3: return "b1";
      4: return "fifo";
      5: return "line0";
      6: return "line1";
      default: return "line2";
    endcase
  endfunction

  // One request a cycle, driven between the edge before and the edge that samples it
  task automatic bist_request(input int macro, input bit port_b, input bit write, input bit read,
                              input int address, input logic [31:0] data, input logic [31:0] mask);
    int key;
    key = macro * 1024 + (address % macro_depth(macro));
    bist_select = macro[2:0];
    bist_port_b = port_b;
    bist_write = write;
    bist_read = read;
    bist_address = address[9:0];
    bist_data_in = data;
    bist_mask = mask;
    if (write) begin
      if (!bist_image.exists(key)) begin
        if (mask != 32'hFFFFFFFF) begin
          fail("bench writes a masked word it has not written whole");
        end
        bist_image[key] = data;
      end else begin
        bist_image[key] = (bist_image[key] & ~mask) | (data & mask);
      end
    end else if (read) begin
      if (!bist_image.exists(key)) begin
        fail("bench reads a word it has not written");
      end
      bist_due.push_back(core_edge + 5);
      bist_expected.push_back(bist_image[key]);
      bist_what.push_back($sformatf("read of %s port %s address %0d", macro_name(macro), pick(port_b, "B", "A"),
                                    address));
    end
    progress_edge = core_edge;
    @(negedge clk_core);
    bist_write = 0;
    bist_read = 0;
  endtask

  task automatic bist_idle(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  function automatic logic [31:0] bist_pattern(input int macro, input int port, input int address);
    return 32'h9E3779B9 * (macro * 4096 + port * 2048 + address + 1);
  endfunction

  task automatic bist_macro_port(input int macro, input int port);
    int other;
    int depth_bits;
    int top;
    logic [31:0] patterns [4];

    other = macro < 5 ? 1 - port : port;
    depth_bits = $clog2(macro_depth(macro));
    top = macro_depth(macro) - 1;
    begin_step($sformatf("test bus on %s port %s", macro_name(macro), pick(port[0], "B", "A")));

    // address bits
    bist_request(macro, port, 1, 0, 0, bist_pattern(macro, port, 0), 32'hFFFFFFFF);
    for (int bit_number = 0; bit_number < depth_bits; bit_number++) begin
      bist_request(macro, port, 1, 0, 1 << bit_number, bist_pattern(macro, port, 1 << bit_number), 32'hFFFFFFFF);
    end
    bist_request(macro, other, 0, 1, 0, 0, 0);
    for (int bit_number = 0; bit_number < depth_bits; bit_number++) begin
      bist_request(macro, other, 0, 1, 1 << bit_number, 0, 0);
    end
    for (int bit_number = depth_bits - 1; bit_number >= 0; bit_number--) begin
      bist_request(macro, port, 0, 1, 1 << bit_number, 0, 0);
    end

    // data patterns, read on the edge after the write
    patterns = '{32'h00000000, 32'hFFFFFFFF, 32'h55555555, 32'hAAAAAAAA};
    for (int number = 0; number < 4; number++) begin
      bist_request(macro, port, 1, 0, top, patterns[number], 32'hFFFFFFFF);
      bist_request(macro, other, 0, 1, top, 0, 0);
    end

    // bit masks
    bist_request(macro, port, 1, 0, top - 1, 32'hFFFFFFFF, 32'hFFFFFFFF);
    bist_request(macro, port, 1, 0, top - 1, 32'h00000000, 32'h0F0F00FF);
    bist_request(macro, other, 0, 1, top - 1, 0, 0);
    bist_request(macro, port, 1, 0, top - 1, 32'h12345678, 32'hFFFF0000);
    bist_request(macro, port, 0, 1, top - 1, 0, 0);
    bist_request(macro, port, 1, 0, top - 1, 32'hCAFEF00D, 32'h80000001);
    bist_request(macro, other, 0, 1, top - 1, 0, 0);

    // address bits above the depth
    if (depth_bits < 10) begin
      bist_request(macro, port, 1, 0, (1 << depth_bits) | 3, 32'h0BADF00D ^ macro, 32'hFFFFFFFF);
      bist_request(macro, other, 0, 1, 3, 0, 0);
      bist_request(macro, port, 0, 1, 10'h3FF, 0, 0);
    end

    // write and read together is a write
    bist_request(macro, port, 1, 1, 2, 32'h600DCAFE ^ macro, 32'hFFFFFFFF);
    bist_idle(6);
    bist_request(macro, other, 0, 1, 2, 0, 0);
    bist_idle(8);
  endtask

  task automatic run_bist();
    int serial;
    begin_step("test bus");
    bist_en = 1;
    bist_idle(4);
    bist_checking = 1;
    for (int macro = 0; macro < 8; macro++) begin
      for (int port = 0; port < (macro < 5 ? 2 : 1); port++) begin
        bist_macro_port(macro, port);
      end
    end
    begin_step("test bus macro select");
    for (int macro = 0; macro < 8; macro++) begin
      bist_request(macro, 0, 1, 0, 5, bist_pattern(macro, 3, 5), 32'hFFFFFFFF);
    end
    for (int macro = 0; macro < 8; macro++) begin
      bist_request(macro, macro < 5, 0, 1, 5, 0, 0);
    end
    bist_idle(8);
    if (bist_due.size() != 0) begin
      fail("test bus reads left unchecked");
    end
    bist_checking = 0;
    bist_en = 0;
    bist_idle(4);

    begin_step("bands after the test bus");
    align_phase(1);
    core_reset(CORE_RESET_LENGTH, -1);
    wait_clear();
    run_case();
  endtask

  // Sequencer
  initial begin
    string case_name;
    string case_path;
    logic [31:0] status;

    failed = 0;
    checks_on = 0;
    case_end = 0;
    band_count = 0;
    checked_bands = 0;
    steady_bands = 0;
    steady_rows = 0;
    steady_rows_due = 0;
    start_count = 0;
    progress_edge = 0;
    step = "setup";
    core_fall = -1;
    core_rise = -1;
    register_fall = -1;
    register_rise = -1;
    strict_accept = 1;
    measure_rows = 0;
    predicted_worst = 0;
    predicted_count = 0;
    rows_over = 0;
    for (int template_number = 0; template_number < 4; template_number++) begin
      row_worst[template_number] = 0;
      row_total[template_number] = 0;
      row_count[template_number] = 0;
    end

    rst_core_n = 0;
    rst_reg_n = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    s_axil_awaddr = 0;
    s_axil_awvalid = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 1;
    s_axil_araddr = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    bist_en = 0;
    bist_select = 0;
    bist_port_b = 0;
    bist_write = 0;
    bist_read = 0;
    bist_address = 0;
    bist_data_in = 0;
    bist_mask = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    source_random = next_random(seed ^ 32'h1234ABCD);
    sink_random = next_random(seed ^ 32'h5A17C0DE);
    register_random = next_random(seed ^ 32'h0F1E2D3C);

    case (test_name)
      "workload", "halftone", "widths", "markers", "carry", "bands", "tags", "adaptive", "banks":
        case_name = test_name;
      "resets", "events", "stalls", "bist": case_name = "small";
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if ($value$plusargs("case=%s", case_path)) begin
      load_case(case_path);
    end else begin
      load_case({"tests/cases/", case_name, ".mem"});

      // Widths above 4,096 and streams longer than the FIFO
      if (test_name == "widths") begin
        load_case("tests/cases/wide.mem");
      end
      if (test_name == "bands") begin
        load_case("tests/cases/tails.mem");
      end
      if (test_name == "banks") begin
        load_steady_case("tests/cases/steady.mem");
      end
    end
    $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, period_ns);

    @(negedge clk_core);
    power_on_reset();
    case (test_name)
      "workload", "halftone": run_workload();
      "resets": run_resets();
      "events": run_events();
      "stalls": run_stalls();
      "bist": run_bist();
      default: run_case();
    endcase

    begin_step("end of run");
    sink_hold_until = 0;
    sink_ready_percent = 100;
    repeat (200) @(negedge clk_core);
    if (source_loaded || source_queue.size() > 0) begin
      fail("input left unsent at the end of the run");
    end
    if (sink_band >= 0 || sink_queue.size() > 0) begin
      fail("output missing at the end of the run");
    end
    read_register(ADDRESS_STATUS, status);
    if (status !== 0) begin
      fail($sformatf("STATUS %08x at the end of the run", status));
    end
    if (checked_bands == 0) begin
      fail("no band was checked");
    end
    if (steady_rows != steady_rows_due) begin
      fail($sformatf("%0d rows of steady bands timed, %0d due", steady_rows, steady_rows_due));
    end
    if (steady_bands > 0) begin
      $display("steady bands %0d, rows timed against row 1: %0d", steady_bands, steady_rows);
    end
    $display("bands checked %0d, input beats %0d, output beats %0d, core cycles %0d", checked_bands,
             source_beats_total, sink_beats_total, core_edge);
    $display("BENCH PASS");
    $finish;
  end

endmodule
