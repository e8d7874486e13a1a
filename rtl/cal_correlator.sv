module cal_correlator #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               step_valid,
  input  logic               step_port,
  input  logic [2:0]         step_subband,
  input  logic [3:0]         step_group,
  input  logic [6:0]         step_chip,
  input  logic [31:0]        sample_data,
  output logic               result_valid,
  output logic               result_port,
  output logic [2:0]         result_subband,
  output logic [3:0]         result_group,
  output logic [LANES*32-1:0] result_i,
  output logic [LANES*32-1:0] result_q,
  input  logic               code_req,
  input  logic               code_write,
  input  logic [10:0]        code_addr,
  input  logic [31:0]        code_wdata,
  output logic               code_ack,
  output logic [31:0]        code_rdata
);

  // step control, S+1 to S+7, result load in S+8
  // Each lane copies the S+6 accumulate and first bits, and the lane clock runs through
  // S+8 so that the result registers load.
  logic [7:1] valid_pipe;
  logic [6:1] first_pipe;
  logic [7:1] last_pipe;
  logic lane_enable;
  logic result_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      lane_enable <= 1'b0;
      result_load <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[6:1], step_valid};
      first_pipe <= {first_pipe[5:1], step_chip == 7'd0};
      last_pipe <= {last_pipe[6:1], step_chip == 7'd127};
      lane_enable <= step_valid | (|valid_pipe);
      result_load <= valid_pipe[7] & last_pipe[7];
      result_valid <= result_load;
    end
  end

  // group tag, held from the last chip until the next
  always_ff @(posedge clk) begin
    if (step_valid && step_chip == 7'd127) begin
      result_port <= step_port;
      result_subband <= step_subband;
      result_group <= step_group;
    end
  end

  // shared chip index
  logic [6:0] chip_index;
  logic [3:0] group_index;

  always_ff @(posedge clk) begin
    chip_index <= step_chip;
    group_index <= step_group;
  end

  // code window, two accesses per word
  logic [5:0] window_step;
  logic window_write;
  logic [10:0] window_address;
  logic [31:0] window_data;
  logic window_access;
  logic [2:0] window_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_step <= '0;
      window_write <= 1'b0;
    end else begin
      window_step <= {window_step[4:0], code_req};
      if (code_req) begin
        window_write <= code_write;
      end
    end
  end

  logic window_clk;

  cal_clock_gate u_window_gate (
    .clk(clk),
    .enable(code_req),
    .test_enable(test_enable),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_address <= code_addr;
    window_data <= code_wdata;
  end

  assign window_access = window_step[0] | window_step[1];
  assign window_bank = window_address[8:6];
  assign code_ack = window_step[5];

  // reference banks, each with its own row
  logic [6:0] step_base;
  logic [8*16-1:0] bank_data;
  logic [15:0] bank_write_data;

  assign step_base = 7'(step_group) * 7'(LANES);
  assign bank_write_data = window_step[1] ? window_data[31:16] : window_data[15:0];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [2:0] offset;
    logic [6:0] code;
    logic [1:0] row;
    logic live;
    logic select;
    logic [8:0] address;

    assign offset = 3'(bank) - step_base[2:0];
    assign code = step_base + 7'(offset);

    always_ff @(posedge clk) begin
      row <= code[4:3];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        live <= 1'b0;
      end else begin
        live <= int'(offset) < LANES && code < 7'd32;
      end
    end

    assign select = (valid_pipe[1] & live) | (window_access & window_bank == 3'(bank));
    assign address = window_access ? {window_address[10:9], window_address[5:0], window_step[1]} : {row, chip_index};

    cal_sram_512x16 u_ref (
      .clk(clk),
      .test_enable(test_enable),
      .select(select),
      .write(window_write & window_access),
      .address(address),
      .write_data(bank_write_data),
      .read_data(bank_data[16*bank +: 16])
    );
  end

  logic rdata_clk;

  cal_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(window_step[3] | window_step[4]),
    .test_enable(test_enable),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (window_step[3]) begin
      code_rdata[15:0] <= bank_data[16*window_bank +: 16];
    end
    if (window_step[4]) begin
      code_rdata[31:16] <= bank_data[16*window_bank +: 16];
    end
  end

  // crossbar
  logic [LANES*16-1:0] lane_chip;

  cal_xbar #(
    .LANES(LANES)
  ) u_xbar (
    .clk(clk),
    .group(group_index),
    .bank_data(bank_data),
    .lane_chip(lane_chip)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;

    cal_clock_gate u_gate (
      .clk(clk),
      .enable(lane_enable),
      .test_enable(test_enable),
      .gated_clk(lane_clk)
    );

    cal_lane u_lane (
      .clk(lane_clk),
      .test_enable(test_enable),
      .sample(sample_data),
      .chip(lane_chip[16*lane +: 16]),
      .accumulate_early(valid_pipe[6]),
      .first_early(first_pipe[6]),
      .result_load(result_load),
      .result_i(result_i[32*lane +: 32]),
      .result_q(result_q[32*lane +: 32])
    );
  end

endmodule
