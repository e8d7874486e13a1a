module cal_solver_tb;

  localparam int PASSES = 19;
  localparam int PASS_WORDS = 2 + 512 + 64;
  localparam int ABORTED_PASS = 0;
  localparam logic [63:0] UNITY_WORD = 64'h4000_0000_0000_0000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pass_start = 1'b0;
  logic        pass_abort = 1'b0;
  logic        branch_ready = 1'b0;
  logic        est_read_req;
  logic [8:0]  est_read_addr;
  logic        est_read_grant;
  logic        est_read_valid;
  logic [63:0] est_read_data;
  logic [31:0] cfg_target = '0;
  logic [31:0] cfg_min_mag = '0;
  logic [2:0]  cfg_smooth = '0;
  logic        all_done;
  logic        idle;
  logic        skip_pulse;
  logic        fill_busy;
  logic        corr_read_req = 1'b0;
  logic [5:0]  corr_read_addr = '0;
  logic [31:0] corr_read_data;
  logic        win_req = 1'b0;
  logic [6:0]  win_addr = '0;
  logic        win_ack;
  logic [31:0] win_rdata;

  logic [63:0] vectors [PASSES * PASS_WORDS];
  logic [63:0] estimates [512];
  logic [63:0] expected [64];
  logic [63:0] previous [64];
  int          errors = 0;
  int          cycle = 0;
  int          skips = 0;
  int          writes = 0;
  int          completions = 0;
  int          first_completion = 0;
  int          last_completion = 0;
  int          longest_gap = 0;
  int          abort_cycle = -1;
  int          done_cycle = 0;
  logic        done_before = 1'b0;
  bit          deny_random = 1'b0;

  always #5 clk = !clk;

  cal_solver dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .pass_start(pass_start),
    .pass_abort(pass_abort),
    .branch_ready(branch_ready),
    .est_read_req(est_read_req),
    .est_read_addr(est_read_addr),
    .est_read_grant(est_read_grant),
    .est_read_valid(est_read_valid),
    .est_read_data(est_read_data),
    .cfg_target(cfg_target),
    .cfg_min_mag(cfg_min_mag),
    .cfg_smooth(cfg_smooth),
    .all_done(all_done),
    .idle(idle),
    .skip_pulse(skip_pulse),
    .fill_busy(fill_busy),
    .corr_read_req(corr_read_req),
    .corr_read_addr(corr_read_addr),
    .corr_read_data(corr_read_data),
    .win_req(win_req),
    .win_addr(win_addr),
    .win_ack(win_ack),
    .win_rdata(win_rdata)
  );

  // estimate port: lane writes take 4 cycles in every 128, and a random cycle now and then
  logic       deny_now;
  logic [9:0] read_pipe [3];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    deny_now <= (cycle % 128) < 4 || (deny_random && $urandom_range(0, 19) == 0);
    read_pipe[0] <= {est_read_req && est_read_grant, est_read_addr};
    read_pipe[1] <= read_pipe[0];
    read_pipe[2] <= read_pipe[1];
  end

  assign est_read_grant = !deny_now;
  assign est_read_valid = read_pipe[2][9];
  assign est_read_data = estimates[read_pipe[2][8:0]];

  // correction writes
  always @(posedge clk) begin
    if (rst_n && !fill_busy && dut.memory_select && dut.memory_write) begin
      if (abort_cycle >= 0 && cycle > abort_cycle) begin
        $error("correction write at cycle %0d, after the abort at %0d", cycle, abort_cycle);
        errors++;
      end
      writes++;
    end
    if (rst_n && skip_pulse) begin
      skips++;
    end
    done_before <= all_done;
    if (all_done && !done_before) begin
      done_cycle = cycle;
    end

    // a branch ends with its write or its skip
    if (rst_n && (skip_pulse || (!fill_busy && dut.memory_select && dut.memory_write))) begin
      if (completions == 0) begin
        first_completion = cycle;
      end else if (cycle - last_completion > longest_gap) begin
        longest_gap = cycle - last_completion;
      end
      last_completion = cycle;
      completions++;
    end
  end

  // inputs change at the falling edge, away from the sampling edge
  task automatic pulse_start();
    pass_start <= 1'b1;
    @(negedge clk);
    pass_start <= 1'b0;
  endtask

  task automatic queue_branches(int first, int count);
    for (int branch = first; branch < first + count; branch++) begin
      branch_ready <= 1'b1;
      @(negedge clk);
      branch_ready <= 1'b0;
    end
  endtask

  task automatic window_read(int word, bit level, output logic [31:0] data);
    win_req <= 1'b1;
    win_addr <= 7'(word);
    if (!level) begin
      @(negedge clk);
      win_req <= 1'b0;
    end
    while (!win_ack) begin
      @(negedge clk);
    end
    data = win_rdata;
    win_req <= 1'b0;
    @(negedge clk);
  endtask

  task automatic check_memory(string what, logic [63:0] words [64]);
    logic [31:0] high;
    logic [31:0] low;

    for (int branch = 0; branch < 64; branch++) begin
      window_read(2 * branch, branch % 2 == 0, high);
      window_read(2 * branch + 1, branch % 3 == 0, low);
      if ({high, low} != words[branch]) begin
        $error("%s: branch %0d holds %h, expected %h", what, branch, {high, low}, words[branch]);
        errors++;
      end
    end

    // the renormalizer's port
    for (int branch = 0; branch < 64; branch++) begin
      corr_read_req <= 1'b1;
      corr_read_addr <= 6'(branch);
      @(negedge clk);
      corr_read_req <= 1'b0;
      repeat (2) @(negedge clk);
      if (corr_read_data != words[branch][63:32]) begin
        $error("%s: factor read of branch %0d gave %h, expected %h", what, branch, corr_read_data, words[branch][63:32]);
        errors++;
      end
    end
  endtask

  task automatic load_pass(int pass);
    int base;

    base = pass * PASS_WORDS;
    cfg_target <= vectors[base][63:32];
    cfg_min_mag <= vectors[base][31:0];
    cfg_smooth <= vectors[base + 1][34:32];
    for (int index = 0; index < 512; index++) begin
      estimates[index] = vectors[base + 2 + index];
    end
    for (int branch = 0; branch < 64; branch++) begin
      expected[branch] = vectors[base + 514 + branch];
    end
  endtask

  // lanes 0 queues all 64 branches at once; otherwise each port's branches come
  // in groups of that many every 128 cycles, as its subband-7 results are written
  task automatic run_pass(int pass, int lanes);
    int start;
    int finish;
    int last_group;

    load_pass(pass);
    skips = 0;
    writes = 0;
    completions = 0;
    longest_gap = 0;
    @(negedge clk);
    pulse_start();
    repeat (20) @(negedge clk);
    start = cycle;
    if (lanes != 0) begin
      for (int port = 0; port < 2; port++) begin
        for (int first = 32 * port; first < 32 * port + 32; first += lanes) begin
          last_group = cycle;
          queue_branches(first, first + lanes > 32 * port + 32 ? 32 * port + 32 - first : lanes);
          repeat (128 - lanes) @(negedge clk);
        end
        if (port == 0) begin
          repeat (1500) @(negedge clk);
        end
      end
    end else begin
      queue_branches(0, 64);
    end
    while (!all_done) begin
      @(negedge clk);
    end
    finish = cycle;
    @(negedge clk);
    if (!idle) begin
      $error("pass %0d: not idle with all_done", pass);
      errors++;
    end
    if (skips != int'(vectors[pass * PASS_WORDS + 1][31:0])) begin
      $error("pass %0d: %0d skipped, expected %0d", pass, skips, vectors[pass * PASS_WORDS + 1][31:0]);
      errors++;
    end
    if (lanes != 0) begin
      $display("cal_solver: pass %2d, groups of %0d branches every 128 cycles, the last group done %0d cycles after its first branch_ready",
               pass, lanes, done_cycle - last_group);
    end else begin
      $display("cal_solver: pass %2d, 64 queued branches in %0d cycles, %0d written, %0.2f cycles a branch, longest gap %0d",
               pass, finish - start, writes, real'(last_completion - first_completion) / 63.0, longest_gap);
      if (last_completion - first_completion > 63 * 40) begin
        $error("pass %0d: branches took more than 40 cycles each", pass);
        errors++;
      end
    end
    check_memory($sformatf("pass %0d", pass), expected);
  endtask

  initial begin
    logic [31:0] data;

    $readmemh("cal_solver_vectors.hex", vectors);
    repeat (3) @(negedge clk);
    rst_n <= 1'b1;

    // a window read during the fill waits for it and sees unity
    @(negedge clk);
    if (!fill_busy) begin
      $error("fill_busy low after reset");
      errors++;
    end
    window_read(6, 1'b0, data);
    if (fill_busy || data != UNITY_WORD[63:32]) begin
      $error("window read during the fill: %h, fill_busy %b", data, fill_busy);
      errors++;
    end
    for (int branch = 0; branch < 64; branch++) begin
      previous[branch] = UNITY_WORD;
    end
    check_memory("after the fill", previous);

    // an aborted first pass leaves a prefix of branches written
    load_pass(ABORTED_PASS);
    @(negedge clk);
    pulse_start();
    repeat (20) @(negedge clk);
    fork
      queue_branches(0, 64);
      begin
        repeat (400) @(negedge clk);
        pass_abort <= 1'b1;
        abort_cycle = cycle;
        @(negedge clk);
        pass_abort <= 1'b0;
      end
    join
    repeat (3) @(negedge clk);
    if (!idle || all_done) begin
      $error("after the abort: idle %b, all_done %b", idle, all_done);
      errors++;
    end
    begin
      logic [63:0] mixed [64];
      int written;

      written = writes;
      for (int branch = 0; branch < 64; branch++) begin
        mixed[branch] = branch < written ? expected[branch] : UNITY_WORD;
      end
      $display("cal_solver: the abort left %0d branches written", written);
      if (written == 0 || written == 64) begin
        $error("the abort came outside the pass");
        errors++;
      end
      check_memory("after the abort", mixed);
    end
    abort_cycle = -1;

    // every pass, queued and paced
    for (int pass = 0; pass < PASSES; pass++) begin
      deny_random = pass % 2 == 1;
      run_pass(pass, pass == 5 ? 4 : pass == 11 ? 6 : pass == 13 ? 2 : 0);
    end

    if (errors != 0) begin
      $fatal(1, "cal_solver: %0d errors", errors);
    end
    $display("cal_solver: PASS, %0d passes", PASSES);
    $finish;
  end

endmodule
