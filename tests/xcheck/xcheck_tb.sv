`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime CORE_PERIOD = 8.333;
  localparam realtime REG_PERIOD = 33.333;
  localparam int RESET_CYCLES = 4;
  localparam int FILL_CYCLES = 512;
  localparam int CHECK_CYCLES = FILL_CYCLES + 300;
  localparam int ACK_TIMEOUT = 64;
  localparam logic [11:0] STATUS = 12'h002;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  // design
  logic [31:0] cap0_tdata = '0;
  logic        cap0_tvalid = 1'b0;
  logic        cap0_tlast = 1'b0;
  logic        cap0_tuser = 1'b0;
  logic        cap0_tready;
  logic [31:0] cap1_tdata = '0;
  logic        cap1_tvalid = 1'b0;
  logic        cap1_tlast = 1'b0;
  logic        cap1_tuser = 1'b0;
  logic        cap1_tready;
  logic [31:0] wgt_data;
  logic [8:0]  wgt_index;
  logic        wgt_valid;
  logic        wgt_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  homespun_cal dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .cap0_tdata(cap0_tdata),
    .cap0_tvalid(cap0_tvalid),
    .cap0_tlast(cap0_tlast),
    .cap0_tuser(cap0_tuser),
    .cap0_tready(cap0_tready),
    .cap1_tdata(cap1_tdata),
    .cap1_tvalid(cap1_tvalid),
    .cap1_tlast(cap1_tlast),
    .cap1_tuser(cap1_tuser),
    .cap1_tready(cap1_tready),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // output checks
  bit core_released = 1'b0;
  bit reg_released = 1'b0;
  bit reading = 1'b0;
  int cycle = 0;
  int errors = 0;

  // narrower outputs are zero-extended, which adds no unknown bit
  task automatic known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $error("%s is unknown (%h) at cycle %0d after the core reset release", name, value, cycle);
      end
    end
  endtask

  // each output from the release of its own reset
  always @(negedge clk_core) begin
    if (core_released) begin
      known("cap0_tready", 32'(cap0_tready));
      known("cap1_tready", 32'(cap1_tready));
      known("wgt_valid", 32'(wgt_valid));
      known("scan_out", 32'(scan_out));
      if (wgt_valid === 1'b1) begin
        known("wgt_index", 32'(wgt_index));
        known("wgt_data", wgt_data);
      end
    end
    if (reg_released) begin
      known("reg_ack", 32'(reg_ack));
      known("reg_irq", 32'(reg_irq));
      if (reading && reg_ack === 1'b1) begin
        known("reg_rdata", reg_rdata);
      end
    end
    if (core_released) begin
      cycle++;
    end
  end

  // one read on the register port
  task automatic read(logic [11:0] address);
    int waited;

    @(negedge clk_reg);
    reg_addr = address;
    reg_write = 1'b0;
    reading = 1'b1;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        $fatal(1, "no reg_ack for a read of %h at cycle %0d", address, cycle);
      end
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        $fatal(1, "reg_ack stuck after a read of %h at cycle %0d", address, cycle);
      end
    end
    reading = 1'b0;
  endtask

  // both resets from power-up, each for its minimum length
  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      begin
        #(RESET_CYCLES * CORE_PERIOD) rst_core_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        #(RESET_CYCLES * REG_PERIOD) rst_reg_n = 1'b1;
        reg_released = 1'b1;
      end
    join

    // one read while the fill runs, one after it
    wait (cycle == 100);
    read(STATUS);
    wait (cycle == FILL_CYCLES + 100);
    read(STATUS);

    wait (cycle == CHECK_CYCLES);
    core_released = 1'b0;
    reg_released = 1'b0;
    if (errors != 0) begin
      $fatal(1, "xcheck: %0d unknown outputs in %0d cycles after the core reset release", errors, cycle);
    end
    $display("xcheck: control outputs known for %0d core cycles after the core reset release", cycle);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(CORE_PERIOD * (CHECK_CYCLES + 200));
    $fatal(1, "xcheck: time-out at cycle %0d", cycle);
  end

endmodule
