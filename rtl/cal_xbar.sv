module cal_xbar #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic [3:0]           group,
  input  logic [8*16-1:0]      bank_data,
  output logic [LANES*16-1:0]  lane_chip
);

  logic [2:0] base;

  assign base = 3'(7'(group) * 7'(LANES));

  // lane l reads bank (g * LANES + l) mod 8
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    (* keep *) logic [2:0] select_early;
    (* keep *) logic [2:0] select_middle;
    (* keep *) logic [2:0] select_late;

    always_ff @(posedge clk) begin
      select_early <= base + 3'(lane);
      select_middle <= select_early;
      select_late <= select_middle;
    end

    assign lane_chip[16*lane +: 16] = bank_data[16*select_late +: 16];
  end

endmodule
