module cal_sram_64x64 (
  input  logic clk,
  input  logic select,
  input  logic write,
  input  logic [5:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // pin-edge registers without reset, so that an asynchronous reset never moves a macro pin between clock edges
  logic select_q;
  logic write_q;
  logic read_q;
  logic [5:0] address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_out;

  always_ff @(posedge clk) begin
    select_q <= select;
    write_q <= select & write;
    read_q <= select & ~write;
    address_q <= address;
    write_data_q <= write_data;
    read_data <= macro_out;
  end

  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
    .A_CLK(clk),
    .A_MEN(select_q),
    .A_WEN(write_q),
    .A_REN(read_q),
    .A_ADDR(address_q),
    .A_DIN(write_data_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_out),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(6'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

endmodule
