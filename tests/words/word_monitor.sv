`timescale 1ns / 1ps

// Bound into each SRAM wrapper, it counts the edges on which a gated register group loads a
// value that differs from what it holds in one bit alone: a 16-bit read-data word in a read
// cycle, or the address and write-data registers in a cycle in which the macro is selected.
// These are the loads that an inverted bit of the group's compare would lose.
module word_monitor #(
  parameter int ADDRESS_BITS = 9,
  parameter int DATA_BITS = 32
) (
  input logic                    clk,
  input logic                    select,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [ADDRESS_BITS-1:0] address_q,
  input logic [DATA_BITS-1:0]    write_data,
  input logic [DATA_BITS-1:0]    write_data_q,
  input logic [DATA_BITS-1:0]    macro_out,
  input logic [DATA_BITS-1:0]    read_data
);

  localparam int PIN_BITS = ADDRESS_BITS + DATA_BITS;

  int read_loads [DATA_BITS];
  int pin_loads [PIN_BITS];

  function automatic int single_bit(input logic [PIN_BITS-1:0] value, input int width);
    int found = -1;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index]) begin
        if (found >= 0) return -1;
        found = bit_index;
      end
    end
    return found;
  endfunction

  initial begin
    foreach (read_loads[index]) read_loads[index] = 0;
    foreach (pin_loads[index]) pin_loads[index] = 0;
  end

  always @(posedge clk) begin
    logic [DATA_BITS-1:0] difference;
    int position;
    difference = macro_out ^ read_data;
    for (int word = 0; word < DATA_BITS / 16; word++) begin
      position = single_bit(PIN_BITS'(difference[16*word +: 16]), 16);
      if (position >= 0) read_loads[16 * word + position]++;
    end
    if (select) begin
      position = single_bit({address ^ address_q, write_data ^ write_data_q}, PIN_BITS);
      if (position >= 0) pin_loads[position]++;
    end
  end

  // one line per wrapper: read-data bits from bit 0 up, then write-data bits and address bits
  final begin
    string read_text = "";
    string data_text = "";
    string address_text = "";
    for (int index = 0; index < DATA_BITS; index++) begin
      read_text = {read_text, $sformatf(" %0d", read_loads[index])};
      data_text = {data_text, $sformatf(" %0d", pin_loads[index])};
    end
    for (int index = 0; index < ADDRESS_BITS; index++) begin
      address_text = {address_text, $sformatf(" %0d", pin_loads[DATA_BITS + index])};
    end
    $display("REACH %m read%s data%s address%s", read_text, data_text, address_text);
  end

endmodule

bind cal_sram_512x32 word_monitor #(.ADDRESS_BITS(9), .DATA_BITS(32)) u_word_monitor (.*);
bind cal_sram_512x16 word_monitor #(.ADDRESS_BITS(9), .DATA_BITS(16)) u_word_monitor (.*);
bind cal_sram_512x64 word_monitor #(.ADDRESS_BITS(9), .DATA_BITS(64)) u_word_monitor (.*);
bind cal_sram_64x64 word_monitor #(.ADDRESS_BITS(6), .DATA_BITS(64)) u_word_monitor (.*);
