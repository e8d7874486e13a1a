module cal_lane (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [31:0] sample,
  input  logic [15:0] chip,
  input  logic        accumulate_early,
  input  logic        first_early,
  input  logic        result_load,
  output logic [31:0] result_i,
  output logic [31:0] result_q
);

  // broadcast stages, one copy per lane
  (* keep *) logic [31:0] sample_near;
  (* keep *) logic [31:0] sample_lane;
  logic [15:0] chip_lane;

  always_ff @(posedge clk) begin
    sample_near <= sample;
    sample_lane <= sample_near;
    chip_lane <= chip;
  end

  // products
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [7:0] chip_i;
  logic signed [7:0] chip_q;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_qq;
  logic signed [23:0] product_qi;
  logic signed [23:0] product_iq;

  assign sample_i = sample_lane[31:16];
  assign sample_q = sample_lane[15:0];
  assign chip_i = chip_lane[15:8];
  assign chip_q = chip_lane[7:0];

  always_ff @(posedge clk) begin
    product_ii <= sample_i * chip_i;
    product_qq <= sample_q * chip_q;
    product_qi <= sample_q * chip_i;
    product_iq <= sample_i * chip_q;
  end

  // sample times conjugate chip
  logic signed [24:0] term_i;
  logic signed [24:0] term_q;

  always_ff @(posedge clk) begin
    term_i <= product_ii + product_qq;
    term_q <= product_qi - product_iq;
  end

  // accumulate controls, one copy for each half
  // The shared pipe drives a register beside each half, so the load multiplexer select
  // and the enable have a small fanout inside the lane.
  (* keep *) logic accumulate_i;
  (* keep *) logic accumulate_q;
  (* keep *) logic first_i;
  (* keep *) logic first_q;

  always_ff @(posedge clk) begin
    accumulate_i <= accumulate_early;
    accumulate_q <= accumulate_early;
    first_i <= first_early;
    first_q <= first_early;
  end

  // accumulate, loaded on chip 0
  logic signed [31:0] total_i;
  logic signed [31:0] total_q;
  logic signed [31:0] base_i;
  logic signed [31:0] base_q;

  assign base_i = first_i ? 32'sd0 : total_i;
  assign base_q = first_q ? 32'sd0 : total_q;

  always_ff @(posedge clk) begin
    if (accumulate_i) begin
      total_i <= base_i + 32'(term_i);
    end
    if (accumulate_q) begin
      total_q <= base_q + 32'(term_q);
    end
  end

  // result, from the totals in the cycle after the last chip
  logic result_clk;

  cal_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_i <= total_i;
    result_q <= total_q;
  end

endmodule
