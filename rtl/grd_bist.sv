// SRAM test bus with registered requests and registered read data
module grd_bist (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        bist_en,
  input  logic [2:0]  bist_select,
  input  logic        bist_port_b,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_address,
  input  logic [31:0] bist_data_in,
  input  logic [31:0] bist_mask,
  output logic [31:0] bist_data_out,

  output logic        test_enable,
  output logic [9:0]  test_address,
  output logic [31:0] test_data,
  output logic [31:0] test_mask,
  output logic [7:0]  bank_test_write,
  output logic [7:0]  bank_test_read,
  output logic [1:0]  feeder_test_write,
  output logic [1:0]  feeder_test_read,
  output logic [2:0]  row_test_write,
  output logic [2:0]  row_test_read,

  input  logic [31:0] bank_test_result,
  input  logic [31:0] feeder_test_result,
  input  logic [31:0] row_test_result
);

  logic [12:0] port_select;
  logic        write_request;
  logic        read_request;
  logic        read_capture;
  logic        read_result;
  logic [2:0]  access_select;
  logic [2:0]  capture_select;
  logic [2:0]  result_select;
  logic        access_port_b;
  logic        access_write;
  logic        access_read;

  // Request registers (edge n). The port strobes are decoded after them, so
  // the input budget covers only a wire to a flop.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      test_enable <= 1'b0;
      test_address <= 10'h0;
      test_data <= 32'h0;
      test_mask <= 32'h0;
      access_select <= 3'h0;
      access_port_b <= 1'b0;
      access_write <= 1'b0;
      access_read <= 1'b0;
    end else begin
      test_enable <= bist_en;
      test_address <= bist_address;
      test_data <= bist_data_in;
      test_mask <= bist_mask;
      access_select <= bist_select;
      access_port_b <= bist_port_b;
      access_write <= bist_en && bist_write;
      access_read <= bist_en && bist_read;
    end
  end

  // One strobe per macro port: a0A a0B a1A a1B b0A b0B b1A b1B fifoA fifoB line0 line1 line2
  always_comb begin
    port_select = 13'h0;
    if (access_select < 3'd5) begin
      port_select[{access_select, access_port_b}] = 1'b1;
    end else begin
      port_select[{1'b0, access_select} + 4'd5] = 1'b1;
    end
  end

  // A request with both write and read set is a write
  assign write_request = access_write;
  assign read_request  = access_read && !access_write;

  assign bank_test_write = port_select[7:0] & {8{write_request}};
  assign bank_test_read = port_select[7:0] & {8{read_request}};
  assign feeder_test_write = port_select[9:8] & {2{write_request}};
  assign feeder_test_read = port_select[9:8] & {2{read_request}};
  assign row_test_write = port_select[12:10] & {3{write_request}};
  assign row_test_read = port_select[12:10] & {3{read_request}};

  // Follow a read past the macro (edge n+1) and the unit result register (edge n+2)
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture_select <= 3'h0;
      read_capture <= 1'b0;
      result_select <= 3'h0;
      read_result <= 1'b0;
    end else begin
      capture_select <= access_select;
      read_capture <= read_request;
      result_select <= capture_select;
      read_result <= read_capture;
    end
  end

  // Read data out (edge n+3)
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_data_out <= 32'h0;
    end else if (read_result) begin
      if (result_select < 3'd4) begin
        bist_data_out <= bank_test_result;
      end else if (result_select == 3'd4) begin
        bist_data_out <= feeder_test_result;
      end else begin
        bist_data_out <= row_test_result;
      end
    end
  end

endmodule
