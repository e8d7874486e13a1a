`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int REGISTER_CHAIN = 15;
  localparam realtime SHIFT_PERIOD = 40.0;
  localparam int MARKER_BITS = 8;
  localparam int WINDOW = 64;
  localparam int MAX_LENGTH = 4096;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  // the register clock lags by a quarter period, so the two domains never share an edge
  initial begin
    #(SHIFT_PERIOD / 4);
    forever #(SHIFT_PERIOD / 2) clk_reg = ~clk_reg;
  end

  always #(SHIFT_PERIOD / 2) clk_core = ~clk_core;

  // design, in test mode with every chain shifting
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        cap0_tready;
  logic        cap1_tready;
  logic [31:0] wgt_data;
  logic [8:0]  wgt_index;
  logic        wgt_valid;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  homespun_cal dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .clk_reg(clk_reg),
    .rst_reg_n(1'b1),
    .cap0_tdata(32'd0),
    .cap0_tvalid(1'b0),
    .cap0_tlast(1'b0),
    .cap0_tuser(1'b0),
    .cap0_tready(cap0_tready),
    .cap1_tdata(32'd0),
    .cap1_tvalid(1'b0),
    .cap1_tlast(1'b0),
    .cap1_tuser(1'b0),
    .cap1_tready(cap1_tready),
    .wgt_data(wgt_data),
    .wgt_index(wgt_index),
    .wgt_valid(wgt_valid),
    .wgt_ready(1'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths and inversions from the traced netlist
  logic [19:0] chain_file [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  int errors = 0;
  int chain_errors [CHAINS];
  int finished = 0;

  // a marker of the chain number, then 0011 repeated
  function automatic bit pattern(int chain, int position);
    logic [MARKER_BITS-1:0] marker;

    marker = {3'b101, 5'(chain)};
    if (position < MARKER_BITS) begin
      return marker[MARKER_BITS - 1 - position];
    end
    return ((position - MARKER_BITS) % 4) >= 2;
  endfunction

  // drive and sample on the falling edge of the chain's own clock
  task automatic shift(int chain);
    int cycles;
    int compared;
    logic expected;

    cycles = length[chain] + WINDOW;
    compared = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (chain == REGISTER_CHAIN) begin
        @(negedge clk_reg);
      end else begin
        @(negedge clk_core);
      end
      if (cycle >= length[chain]) begin
        expected = pattern(chain, cycle - length[chain]) ^ inverted[chain];
        if (scan_out[chain] !== expected) begin
          errors++;
          chain_errors[chain]++;
          if (errors <= 20) begin
            $error("chain %0d: scan_out is %b at shift %0d, expected %b, bit %0d of the pattern after %0d flops",
                   chain, scan_out[chain], cycle, expected, cycle - length[chain], length[chain]);
          end
        end
        compared++;
      end
      scan_in[chain] = pattern(chain, cycle);
    end
    if (compared != WINDOW) begin
      errors++;
      $error("chain %0d: %0d bits compared, expected %0d", chain, compared, WINDOW);
    end
    finished++;
  endtask

  initial begin
    string file;

    if (!$value$plusargs("chains=%s", file)) begin
      $fatal(1, "give the traced chain file as +chains=FILE");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_file[chain] = 'x;
    end
    $readmemh(file, chain_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_file[chain])) begin
        $fatal(1, "%s has no line for chain %0d", file, chain);
      end
      length[chain] = int'(chain_file[chain][15:0]);
      inverted[chain] = chain_file[chain][16];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift(index);
      join_none
    end
    wait (finished == CHAINS);

    if (errors != 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_errors[chain] != 0) begin
          $display("chain %0d: %0d mismatches in %0d bits", chain, chain_errors[chain], WINDOW);
        end
      end
      $fatal(1, "scan shift: %0d mismatches", errors);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %0d flops, %0d bits out as shifted in", chain, length[chain], WINDOW);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(SHIFT_PERIOD * (MAX_LENGTH + WINDOW + 10));
    $fatal(1, "scan shift: time-out");
  end

endmodule
