module cal_divider #(
  parameter int WIDTH = 35,
  parameter int QUOTIENT_BITS = 15
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [WIDTH-1:0]         numerator,
  input  logic [WIDTH-1:0]         divisor,
  output logic                     busy,
  output logic [QUOTIENT_BITS-1:0] quotient
);

  // restoring division of numerator * 2^QUOTIENT_BITS by divisor; the numerator
  // must be below the divisor, and the divisor must hold while busy
  localparam int COUNT_WIDTH = $clog2(QUOTIENT_BITS + 1);

  logic [COUNT_WIDTH-1:0] count;
  logic [WIDTH-1:0]       remainder;
  logic [WIDTH:0]         doubled;
  logic [WIDTH:0]         trial;

  assign busy = count != '0;
  assign doubled = {remainder, 1'b0};
  assign trial = doubled - {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= COUNT_WIDTH'(QUOTIENT_BITS);
    end else if (busy) begin
      count <= count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= numerator;
      quotient <= '0;
    end else if (busy) begin
      remainder <= trial[WIDTH] ? doubled[WIDTH-1:0] : trial[WIDTH-1:0];
      quotient <= {quotient[QUOTIENT_BITS-2:0], !trial[WIDTH]};
    end
  end

endmodule
