module cal_sram_512x64 (
  input  logic clk,
  input  logic test_enable,
  input  logic select,
  input  logic write,
  input  logic [8:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // pin-edge registers without reset, so that an asynchronous reset never moves a macro pin between clock edges
  logic select_q;
  logic write_q;
  logic read_q;
  logic read_done;
  logic [8:0] address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_out;

  always_ff @(posedge clk) begin
    select_q <= select;
    write_q <= select & write;
    read_q <= select & ~write;
    read_done <= read_q;
  end

  // Address and write data load with each access and hold between accesses, when the macro
  // ignores them.
  logic pins_clk;

  cal_clock_gate u_pins_gate (
    .clk(clk),
    .enable(select),
    .test_enable(test_enable),
    .gated_clk(pins_clk)
  );

  always_ff @(posedge pins_clk) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  // Each read-data word loads in the cycle after a read, when A_DOUT carries the word, so that
  // A_DOUT goes straight into its register. The words are written by plain always blocks
  // because each takes a slice of one register.
  for (genvar word = 0; word < 4; word++) begin : g_read
    logic word_clk;

    cal_clock_gate u_gate (
      .clk(clk),
      .enable(read_done),
      .test_enable(test_enable),
      .gated_clk(word_clk)
    );

    always @(posedge word_clk) begin
      read_data[16*word +: 16] <= macro_out[16*word +: 16];
    end
  end

  // The read-data gates rely on the macro holding A_DOUT from one read to the next.
  assert property (@(posedge clk) !read_q |=> $stable(macro_out));

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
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
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

endmodule
