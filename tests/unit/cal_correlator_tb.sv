module cal_correlator_tb;

  parameter int LANES = 4;

  localparam int GROUPS = (32 + LANES - 1) / LANES;
  localparam int PASSES = 2;
  localparam int RESULTS = 2 * 8 * GROUPS;

  logic clk = 1'b0;
  logic rst_n;
  logic step_valid;
  logic step_port;
  logic [2:0] step_subband;
  logic [3:0] step_group;
  logic [6:0] step_chip;
  logic [31:0] sample_data;
  logic result_valid;
  logic result_port;
  logic [2:0] result_subband;
  logic [3:0] result_group;
  logic [LANES*32-1:0] result_i;
  logic [LANES*32-1:0] result_q;
  logic code_req;
  logic code_write;
  logic [10:0] code_addr;
  logic [31:0] code_wdata;
  logic code_ack;
  logic [31:0] code_rdata;

  always #5 clk = ~clk;

  cal_correlator #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .step_valid(step_valid),
    .step_port(step_port),
    .step_subband(step_subband),
    .step_group(step_group),
    .step_chip(step_chip),
    .sample_data(sample_data),
    .result_valid(result_valid),
    .result_port(result_port),
    .result_subband(result_subband),
    .result_group(result_group),
    .result_i(result_i),
    .result_q(result_q),
    .code_req(code_req),
    .code_write(code_write),
    .code_addr(code_addr),
    .code_wdata(code_wdata),
    .code_ack(code_ack),
    .code_rdata(code_rdata)
  );

  // vectors from the reference model
  logic [31:0] code_image [2048];
  logic [31:0] block_image [PASSES*2048];
  logic [63:0] estimate_image [PASSES*512];

  function automatic void require_file(input string name);
    int file;
    file = $fopen(name, "r");
    if (file == 0) begin
      $fatal(1, "missing vector file %s", name);
    end
    $fclose(file);
  endfunction

  // capture bank stand-in, sample in S+3
  int pass_index;
  logic [31:0] sample_early;
  logic [31:0] sample_middle;

  always @(posedge clk) begin
    sample_early <= block_image[pass_index*2048 + {step_port, step_subband, step_chip}];
    sample_middle <= sample_early;
    sample_data <= sample_middle;
  end

  // result latency, counted from the step of chip 127
  localparam int RESULT_LATENCY = 9;

  int errors = 0;
  int cycle = 0;
  int last_chip_cycles [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && step_valid && step_chip == 7'd127) begin
      last_chip_cycles.push_back(cycle);
    end
    if (rst_n && result_valid) begin
      if (last_chip_cycles.size() == 0) begin
        errors++;
        $display("result_valid in cycle %0d without a step of chip 127", cycle);
      end else begin
        automatic int latency = cycle - last_chip_cycles.pop_front();
        if (latency != RESULT_LATENCY) begin
          errors++;
          $display("result_valid in cycle %0d, %0d cycles after chip 127, expected %0d", cycle, latency,
                   RESULT_LATENCY);
        end
      end
    end
  end

  // result checker
  int results_seen = 0;
  int lanes_checked = 0;

  always @(posedge clk) begin
    if (rst_n && result_valid) begin
      automatic int port = results_seen / (8 * GROUPS);
      automatic int subband = (results_seen / GROUPS) % 8;
      automatic int group = results_seen % GROUPS;
      if (result_port != 1'(port) || result_subband != 3'(subband) || result_group != 4'(group)) begin
        errors++;
        $display("result %0d: tag %0d/%0d/%0d, expected %0d/%0d/%0d", results_seen,
                 result_port, result_subband, result_group, port, subband, group);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        automatic int code = group * LANES + lane;
        if (code < 32) begin
          automatic logic [63:0] expected = estimate_image[pass_index*512 + (port*8 + subband)*32 + code];
          automatic logic [63:0] seen = {result_i[32*lane +: 32], result_q[32*lane +: 32]};
          lanes_checked++;
          if (seen !== expected) begin
            errors++;
            if (errors < 20) begin
              $display("pass %0d port %0d subband %0d code %0d lane %0d: %h, expected %h",
                       pass_index, port, subband, code, lane, seen, expected);
            end
          end
        end
      end
      results_seen <= results_seen + 1;
    end
  end

  // stimulus
  task automatic code_access(input logic write, input int word, output logic [31:0] data);
    int cycles = 0;
    @(posedge clk);
    code_req <= 1'b1;
    code_write <= write;
    code_addr <= 11'(word);
    code_wdata <= code_image[word];
    @(posedge clk);
    code_req <= 1'b0;
    code_write <= 1'bx;
    code_addr <= 'x;
    code_wdata <= 'x;
    do begin
      @(negedge clk);
      cycles++;
    end while (!code_ack && cycles < 20);
    if (!code_ack) begin
      $fatal(1, "no code_ack for word %0d", word);
    end
    data = code_rdata;
  endtask

  task automatic run_schedule(input int stop_after);
    int steps = 0;
    for (int port = 0; port < 2; port++) begin
      for (int subband = 0; subband < 8; subband++) begin
        for (int group = 0; group < GROUPS; group++) begin
          for (int chip = 0; chip < 128; chip++) begin
            if (steps == stop_after) begin
              return;
            end
            @(posedge clk);
            step_valid <= 1'b1;
            step_port <= 1'(port);
            step_subband <= 3'(subband);
            step_group <= 4'(group);
            step_chip <= 7'(chip);
            steps++;
          end
        end
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      step_valid <= 1'b0;
      step_port <= 1'bx;
      step_subband <= 'x;
      step_group <= 'x;
      step_chip <= 'x;
    end
  endtask

  initial begin
    string folder;
    logic [31:0] data;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "give the vector folder as +vectors=FOLDER");
    end
    require_file({folder, "/codes.hex"});
    require_file({folder, "/blocks.hex"});
    require_file({folder, "/estimates.hex"});
    estimate_image[PASSES*512 - 1] = '1;
    $readmemh({folder, "/codes.hex"}, code_image);
    $readmemh({folder, "/blocks.hex"}, block_image);
    $readmemh({folder, "/estimates.hex"}, estimate_image);
    if (estimate_image[PASSES*512 - 1] == '1) begin
      $fatal(1, "estimates.hex is short");
    end

    // reset from a random state
    pass_index = 0;
    rst_n = 1'b0;
    step_valid = 1'b0;
    code_req = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    idle(2);

    // code window write and read back
    for (int word = 0; word < 2048; word++) begin
      code_access(1'b1, word, data);
    end
    for (int word = 0; word < 2048; word++) begin
      code_access(1'b0, word, data);
      if (data !== code_image[word]) begin
        errors++;
        $display("code word %0d reads %h, expected %h", word, data, code_image[word]);
      end
    end

    // full pass, an aborted pass, then a full pass on new samples
    run_schedule(-1);
    idle(12);
    if (results_seen != RESULTS) begin
      errors++;
      $display("pass 0 gave %0d results, expected %0d", results_seen, RESULTS);
    end

    results_seen = 0;
    pass_index = 1;
    run_schedule(128 * GROUPS + 60);
    idle(30);
    if (results_seen != GROUPS) begin
      errors++;
      $display("aborted pass gave %0d results, expected %0d", results_seen, GROUPS);
    end

    results_seen = 0;
    run_schedule(-1);
    idle(12);
    if (results_seen != RESULTS) begin
      errors++;
      $display("pass 1 gave %0d results, expected %0d", results_seen, RESULTS);
    end

    if (last_chip_cycles.size() != 0) begin
      errors++;
      $display("%0d code groups gave no result", last_chip_cycles.size());
    end
    if (lanes_checked != 2 * 512 + 32) begin
      errors++;
      $display("checked %0d lane results, expected %0d", lanes_checked, 2 * 512 + 32);
    end
    if (errors != 0) begin
      $fatal(1, "cal_correlator LANES=%0d: %0d errors", LANES, errors);
    end
    $display("cal_correlator LANES=%0d: %0d lane results equal the model", LANES, lanes_checked);
    $finish;
  end

  initial begin
    repeat (400000) @(posedge clk);
    $fatal(1, "time-out");
  end

endmodule
