module cal_estimate #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 result_valid,
  input  logic                 result_port,
  input  logic [2:0]           result_subband,
  input  logic [3:0]           result_group,
  input  logic [LANES*32-1:0]  result_i,
  input  logic [LANES*32-1:0]  result_q,
  output logic                 fill_busy,
  output logic                 branch_ready,
  input  logic                 read_req,
  input  logic [8:0]           read_addr,
  output logic                 read_grant,
  output logic                 read_valid,
  output logic [63:0]          read_data
);

  localparam logic [63:0] NO_ESTIMATE = {32'h80000000, 32'h80000000};

  // post-reset fill
  logic [8:0] fill_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_busy <= 1'b1;
      fill_address <= '0;
    end else if (fill_busy) begin
      fill_address <= fill_address + 9'd1;
      if (fill_address == 9'd511) begin
        fill_busy <= 1'b0;
      end
    end
  end

  // write slots, lane l in the cycle l + 1 after result_valid
  logic slot_active;
  logic [2:0] slot_lane;
  logic [6:0] slot_code;
  logic [2:0] slot_subband;
  logic next_active;
  logic [2:0] next_lane;
  logic [6:0] next_code;
  logic [2:0] next_subband;
  logic next_write;

  always_comb begin
    next_active = 1'b0;
    next_lane = slot_lane;
    next_code = slot_code;
    next_subband = slot_subband;
    if (result_valid) begin
      next_active = 1'b1;
      next_lane = '0;
      next_code = 7'(result_group) * 7'(LANES);
      next_subband = result_subband;
    end else if (slot_active && int'(slot_lane) != LANES - 1) begin
      next_active = 1'b1;
      next_lane = slot_lane + 3'd1;
      next_code = slot_code + 7'd1;
    end
  end

  assign next_write = next_active && next_code < 7'd32;

  // keep the write enable one register from the wrapper, because the clip revision gates only the macro's write pin
  logic memory_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      slot_lane <= '0;
      slot_code <= '0;
      memory_write <= 1'b1;
      branch_ready <= 1'b0;
    end else begin
      slot_active <= next_active;
      slot_lane <= next_lane;
      slot_code <= next_code;
      memory_write <= (fill_busy && fill_address != 9'd511) || next_write;
      branch_ready <= next_write && next_subband == 3'd7;
    end
  end

  logic slot_port;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      slot_port <= result_port;
      slot_subband <= result_subband;
    end
  end

  // write data and address
  logic [63:0] lane_result;
  logic [8:0] write_address;
  logic [63:0] write_data;

  always_comb begin
    lane_result = {result_i[31:0], result_q[31:0]};
    for (int lane = 1; lane < LANES; lane++) begin
      if (int'(slot_lane) == lane) begin
        lane_result = {result_i[32*lane +: 32], result_q[32*lane +: 32]};
      end
    end
  end

  assign write_address = fill_busy ? fill_address : {slot_port, slot_code[4:0], slot_subband};
  assign write_data = fill_busy ? NO_ESTIMATE : lane_result;

  // solver reads in cycles without a write
  logic [2:1] grant_pipe;

  assign read_grant = read_req & ~memory_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_pipe <= '0;
      read_valid <= 1'b0;
    end else begin
      grant_pipe <= {grant_pipe[1], read_grant};
      read_valid <= grant_pipe[2];
    end
  end

  cal_sram_512x64 u_mem (
    .clk(clk),
    .test_enable(test_enable),
    .select(memory_write | read_req),
    .write(memory_write),
    .address(memory_write ? write_address : read_addr),
    .write_data(write_data),
    .read_data(read_data)
  );

endmodule
