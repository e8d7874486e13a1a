// The reference-bank macro as the unit proof sees it: the output register loads on a clock
// edge with A_MEN and A_REN high, and holds otherwise, as in the kit's model. The stored words
// are left free, so each read returns any word.
module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  logic [15:0] stored;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      A_DOUT <= A_WEN ? (stored & ~A_BM) | (A_DIN & A_BM) : stored;
    end
  end

endmodule
