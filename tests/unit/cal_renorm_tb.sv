module cal_renorm_tb;

  localparam int CASES = 5;
  localparam int CASE_WORDS = 64 + 512 + 512;
  localparam int SWEEP_LIMIT = 8 * 160;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        renorm_start = 1'b0;
  logic        pass_abort = 1'b0;
  logic        renorm_done;
  logic        idle;
  logic        corr_read_req;
  logic [5:0]  corr_read_addr;
  logic [31:0] corr_read_data;
  logic [31:0] wgt_data;
  logic [8:0]  wgt_index;
  logic        wgt_valid;
  logic        wgt_ready = 1'b0;
  logic        win_req = 1'b0;
  logic        win_write = 1'b0;
  logic [8:0]  win_addr = '0;
  logic [31:0] win_wdata = '0;
  logic        win_ack;
  logic [31:0] win_rdata;

  logic [31:0] vectors [CASES * CASE_WORDS];
  logic [31:0] factors [64];
  logic [31:0] expected [512];
  int          errors = 0;
  int          cycle = 0;
  int          received = 0;
  int          done_pulses = 0;
  int          first_transfer [8];
  int          last_transfer [8];
  bit          checking = 1'b0;

  always #5 clk = !clk;

  cal_renorm dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .renorm_start(renorm_start),
    .pass_abort(pass_abort),
    .renorm_done(renorm_done),
    .idle(idle),
    .corr_read_req(corr_read_req),
    .corr_read_addr(corr_read_addr),
    .corr_read_data(corr_read_data),
    .wgt_data(wgt_data),
    .wgt_index(wgt_index),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .win_req(win_req),
    .win_write(win_write),
    .win_addr(win_addr),
    .win_wdata(win_wdata),
    .win_ack(win_ack),
    .win_rdata(win_rdata)
  );

  // correction factors, read three cycles after the request as from the correction memory
  logic [6:0]  factor_pipe [3];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    factor_pipe[0] <= {corr_read_req, corr_read_addr};
    factor_pipe[1] <= factor_pipe[0];
    factor_pipe[2] <= factor_pipe[1];
  end

  assign corr_read_data = factor_pipe[2][6] ? factors[factor_pipe[2][5:0]] : 32'hdead_beef;

  // weight sink: order, values, and a held offer
  logic        held_valid = 1'b0;
  logic [40:0] held;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!wgt_valid || {wgt_index, wgt_data} != held)) begin
        $error("cycle %0d: an offered weight changed before it was accepted", cycle);
        errors++;
      end
      held_valid <= wgt_valid && !wgt_ready;
      held <= {wgt_index, wgt_data};
      if (wgt_valid && wgt_ready && checking) begin
        if (int'(wgt_index) != received || wgt_data != expected[wgt_index]) begin
          $error("weight %0d: index %0d, data %h, expected %h", received, wgt_index, wgt_data, expected[received]);
          errors++;
        end
        if (wgt_index[5:0] == 6'd0) begin
          first_transfer[wgt_index[8:6]] = cycle;
        end
        last_transfer[wgt_index[8:6]] = cycle;
        received++;
      end
      if (renorm_done) begin
        done_pulses++;
      end
    end
  end

  // inputs change at the falling edge, away from the sampling edge
  task automatic window(bit write, int address, logic [31:0] data_in, output logic [31:0] data_out);
    win_req <= 1'b1;
    win_write <= write;
    win_addr <= 9'(address);
    win_wdata <= data_in;
    @(negedge clk);
    while (!win_ack) begin
      @(negedge clk);
    end
    data_out = win_rdata;
    win_req <= 1'b0;
    @(negedge clk);
  endtask

  task automatic load_case(int number, bit read_back);
    int base;
    logic [31:0] data;

    base = number * CASE_WORDS;
    for (int branch = 0; branch < 64; branch++) begin
      factors[branch] = vectors[base + branch];
    end
    for (int index = 0; index < 512; index++) begin
      expected[index] = vectors[base + 576 + index];
      window(1'b1, index, vectors[base + 64 + index], data);
    end
    if (read_back) begin
      for (int index = 0; index < 512; index++) begin
        window(1'b0, index, '0, data);
        if (data != vectors[base + 64 + index]) begin
          $error("nominal weight %0d reads %h, written %h", index, data, vectors[base + 64 + index]);
          errors++;
        end
      end
    end
  endtask

  // ready patterns: 0 high, 1 one low cycle at an offset, 2 random, 3 random bursts, 4 by hand
  int pattern = 0;
  int offset = 0;
  int start_cycle = 0;
  int burst = 0;

  always @(negedge clk) begin
    case (pattern)
      0: wgt_ready <= 1'b1;
      1: wgt_ready <= cycle - start_cycle != offset;
      2: wgt_ready <= $urandom_range(0, 3) != 0;
      3: begin
        if (burst > 0) begin
          burst--;
          wgt_ready <= 1'b0;
        end else if ($urandom_range(0, 15) == 0) begin
          burst = $urandom_range(1, 24);
          wgt_ready <= 1'b0;
        end else begin
          wgt_ready <= 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  task automatic run(string what, output int cycles);
    int pulses;

    received = 0;
    pulses = done_pulses;
    checking = 1'b1;
    @(negedge clk);
    start_cycle = cycle + 1;
    renorm_start <= 1'b1;
    @(negedge clk);
    renorm_start <= 1'b0;
    while (done_pulses == pulses) begin
      @(negedge clk);
      if (cycle - start_cycle > 100000) begin
        $fatal(1, "%s: no renorm_done", what);
      end
    end
    cycles = cycle - start_cycle;
    @(negedge clk);
    if (received != 512 || done_pulses != pulses + 1 || !idle) begin
      $error("%s: %0d weights, %0d done pulses, idle %b", what, received, done_pulses - pulses, idle);
      errors++;
    end
    checking = 1'b0;
  endtask

  initial begin
    int cycles;
    int slowest;

    $readmemh("cal_renorm_vectors.hex", vectors);
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    if (wgt_valid || !idle) begin
      $error("after reset: wgt_valid %b, idle %b", wgt_valid, idle);
      errors++;
    end

    // every case with wgt_ready high, one weight per cycle within a sweep
    for (int number = 0; number < CASES; number++) begin
      load_case(number, number == 0);
      pattern = 0;
      run($sformatf("case %0d", number), cycles);
      $display("cal_renorm: case %0d, 512 weights in %0d cycles with wgt_ready high", number, cycles);
      if (cycles > SWEEP_LIMIT) begin
        $error("case %0d: %0d cycles, more than %0d", number, cycles, SWEEP_LIMIT);
        errors++;
      end
      for (int beam = 0; beam < 8; beam++) begin
        if (last_transfer[beam] - first_transfer[beam] != 63) begin
          $error("case %0d beam %0d: 64 weights took %0d cycles", number, beam, last_transfer[beam] - first_transfer[beam] + 1);
          errors++;
        end
      end
    end

    // wgt_ready low for one cycle at every offset, then at random and in bursts
    load_case(1, 1'b0);
    pattern = 1;
    slowest = 0;
    for (offset = 0; offset < 1300; offset++) begin
      run($sformatf("ready low at %0d", offset), cycles);
      slowest = cycles > slowest ? cycles : slowest;
    end
    $display("cal_renorm: wgt_ready low for one cycle at each of 1300 offsets, slowest run %0d cycles", slowest);
    pattern = 2;
    for (int repeat_count = 0; repeat_count < 20; repeat_count++) begin
      run("ready at random", cycles);
    end
    $display("cal_renorm: wgt_ready high 3 cycles in 4 at random, last run %0d cycles", cycles);
    pattern = 3;
    for (int repeat_count = 0; repeat_count < 20; repeat_count++) begin
      run("ready in bursts", cycles);
    end
    $display("cal_renorm: wgt_ready low in bursts of 1 to 24 cycles, last run %0d cycles", cycles);

    // an abort with a weight on offer: it stays until taken, and nothing follows
    pattern = 4;
    begin
      int pulses;
      int late;

      pulses = done_pulses;
      @(negedge clk);
      renorm_start <= 1'b1;
      @(negedge clk);
      renorm_start <= 1'b0;
      wgt_ready <= 1'b1;
      repeat (700) @(negedge clk);
      while (!wgt_valid) begin
        @(negedge clk);
      end
      wgt_ready <= 1'b0;
      repeat (5) @(negedge clk);
      pass_abort <= 1'b1;
      @(negedge clk);
      pass_abort <= 1'b0;
      repeat (10) @(negedge clk);
      if (!wgt_valid || idle) begin
        $error("abort: the offered weight was withdrawn, or idle rose early");
        errors++;
      end
      wgt_ready <= 1'b1;
      @(negedge clk);
      late = 0;
      repeat (50) begin
        @(negedge clk);
        late += wgt_valid;
      end
      if (late != 0 || !idle || done_pulses != pulses) begin
        $error("abort: %0d weights after the offered one, idle %b, %0d done pulses", late, idle, done_pulses - pulses);
        errors++;
      end
    end

    // a new pass after the abort is whole again
    pattern = 0;
    run("after the abort", cycles);

    if (errors != 0) begin
      $fatal(1, "cal_renorm: %0d errors", errors);
    end
    $display("cal_renorm: PASS");
    $finish;
  end

endmodule
