`timescale 1ns / 1ps

module homespun_cal_smoke_tb;

  parameter int LANES = 4;

  localparam realtime CORE_PERIOD = 8.333;
  localparam realtime REG_PERIOD = 33.333;
  localparam int PASS_TIMEOUT = 40000;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  // design
  logic [31:0] cap_tdata [2];
  logic [1:0]  cap_tvalid = '0;
  logic [1:0]  cap_tlast = '0;
  logic [1:0]  cap_tuser = '0;
  logic [1:0]  cap_tready;
  logic [31:0] wgt_data;
  logic [8:0]  wgt_index;
  logic        wgt_valid;
  logic        wgt_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [15:0] scan_out;

  homespun_cal #(
    .LANES(LANES)
  ) dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .cap0_tdata(cap_tdata[0]),
    .cap0_tvalid(cap_tvalid[0]),
    .cap0_tlast(cap_tlast[0]),
    .cap0_tuser(cap_tuser[0]),
    .cap0_tready(cap_tready[0]),
    .cap1_tdata(cap_tdata[1]),
    .cap1_tvalid(cap_tvalid[1]),
    .cap1_tlast(cap_tlast[1]),
    .cap1_tuser(cap_tuser[1]),
    .cap1_tready(cap_tready[1]),
    .wgt_data(wgt_data),
    .wgt_index(wgt_index),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // DFE source, streaming blocks of 8 subbands of 128 samples on each port, out of step with each other
  int sample [2] = '{0, 300};
  logic [1:0] cap_tready_seen = '0;

  always @(posedge clk_core) begin
    cap_tready_seen <= cap_tready;
  end

  always @(negedge clk_core) begin
    for (int port = 0; port < 2; port++) begin
      if (cap_tvalid[port] && cap_tready_seen[port]) begin
        sample[port] = (sample[port] + 1) % 1024;
      end
      cap_tvalid[port] = 1'b1;
      cap_tdata[port] = {16'($signed(port ? 1800 : -1200) + 16'($urandom_range(0, 63))),
                         16'($signed(port ? -700 : 2100) + 16'($urandom_range(0, 63)))};
      cap_tuser[port] = sample[port] == 0;
      cap_tlast[port] = sample[port] % 128 == 127;
    end
  end

  // weight sink with a random ready
  int weights = 0;

  always @(negedge clk_core) begin
    wgt_ready = $urandom_range(0, 3) != 0;
  end

  always @(posedge clk_core) begin
    if (wgt_valid && wgt_ready) begin
      if (wgt_index !== 9'(weights)) begin
        $error("weight %0d came with index %0d", weights, wgt_index);
      end
      weights++;
    end
  end

  // register master
  logic [31:0] data;

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    int cycles;

    @(negedge clk_reg);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    cycles = 0;
    while (!reg_ack) begin
      @(negedge clk_reg);
      cycles++;
      if (cycles > 2000) begin
        $fatal(1, "no acknowledge for addr %h", addr);
      end
    end
    data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack) begin
      @(negedge clk_reg);
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
    access(1'b0, addr, 32'd0);
    if (data !== expected) begin
      $error("addr %h read %h, expected %h", addr, data, expected);
    end
  endtask

  // chips of +90 and -90 from the parity of the chip index masked by a pattern of the code
  function automatic logic [31:0] code_word(input int code, input int pair);
    logic [31:0] result;
    for (int half = 0; half < 2; half++) begin
      int chip;
      logic [7:0] value;
      chip = 2 * pair + half;
      value = ($countones(7'(chip) & 7'(code * 3 + 1)) % 2) ? 8'd166 : 8'd90;
      result[16 * half +: 16] = {value, chip % 3 == 0 ? value : 8'd90};
    end
    return result;
  endfunction

  // sequence
  int cycles;

  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(4 * REG_PERIOD);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    read_expect(12'h008, {19'd0, 5'((32 + LANES - 1) / LANES), 4'd0, 4'(LANES)});

    // codes and nominal weights
    for (int code = 0; code < 32; code++) begin
      for (int pair = 0; pair < 64; pair++) begin
        access(1'b1, 12'h800 + 12'(64 * code + pair), code_word(code, pair));
      end
    end
    read_expect(12'h800 + 12'(64 * 5 + 7), code_word(5, 7));

    for (int index = 0; index < 512; index++) begin
      access(1'b1, 12'h400 + 12'(index), {16'(4000 + 17 * index), 16'(-300 - 5 * index)});
    end
    read_expect(12'h400 + 12'd300, {16'(4000 + 17 * 300), 16'(-300 - 5 * 300)});

    // one pass
    access(1'b1, 12'h003, 32'd1 << 20);
    access(1'b1, 12'h000, 32'h2);
    access(1'b1, 12'h001, 32'h1);
    read_expect(12'h002, 32'h1);
    access(1'b1, 12'h400, 32'd0);
    read_expect(12'h002, 32'h9);
    access(1'b1, 12'h002, 32'h8);

    cycles = 0;
    while (!reg_irq) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > PASS_TIMEOUT) begin
        $fatal(1, "no interrupt after %0d core cycles, %0d weights", cycles, weights);
      end
    end
    read_expect(12'h002, 32'h2);
    read_expect(12'h006, 32'd1);
    access(1'b0, 12'h007, 32'd0);
    $display("homespun_cal_smoke_tb: pass took %0d core cycles from START, SKIP_COUNT %0d", cycles, data);
    if (weights != 512) begin
      $error("%0d weights sent", weights);
    end
    access(1'b1, 12'h002, 32'h2);
    if (reg_irq) begin
      $error("reg_irq high after DONE is cleared");
    end

    $display("homespun_cal_smoke_tb: LANES %0d PASS", LANES);
    $finish;
  end

endmodule
