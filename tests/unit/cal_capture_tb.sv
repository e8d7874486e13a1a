`timescale 1ns / 1ps

module cal_capture_tb;

  typedef struct packed {
    logic [31:0] data;
    logic user;
    logic last;
    logic [31:0] cycle;
  } beat_t;

  typedef enum int {
    CLEAN,
    EARLY_LAST,
    NO_LAST,
    EXTRA_USER,
    DROP
  } fault_t;

  typedef enum int {
    INCOMPLETE,
    COMPLETE,
    FAULTY
  } outcome_t;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_enable = 1'b0;
  logic [31:0] tdata [2] = '{32'd0, 32'd0};
  logic [1:0] tvalid = 2'b00;
  logic [1:0] tlast = 2'b00;
  logic [1:0] tuser = 2'b00;
  logic [1:0] tready;
  logic capture_arm = 1'b0;
  logic capture_stop = 1'b0;
  logic filling = 1'b1;
  logic capture_done;
  logic frame_error;
  logic read_valid = 1'b0;
  logic read_port = 1'b0;
  logic [2:0] read_subband = 3'd0;
  logic [6:0] read_sample = 7'd0;
  logic [31:0] read_data;

  always #4.1665 clk = ~clk;

  // reset asserted before the first edge, from a random register state
  initial begin
    #1;
    rst_n = 1'b0;
  end

  cal_capture dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .cap0_tdata(tdata[0]),
    .cap0_tvalid(tvalid[0]),
    .cap0_tlast(tlast[0]),
    .cap0_tuser(tuser[0]),
    .cap0_tready(tready[0]),
    .cap1_tdata(tdata[1]),
    .cap1_tvalid(tvalid[1]),
    .cap1_tlast(tlast[1]),
    .cap1_tuser(tuser[1]),
    .cap1_tready(tready[1]),
    .capture_arm(capture_arm),
    .capture_stop(capture_stop),
    .filling(filling),
    .capture_done(capture_done),
    .frame_error(frame_error),
    .read_valid(read_valid),
    .read_port(read_port),
    .read_subband(read_subband),
    .read_sample(read_sample),
    .read_data(read_data)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // sources: AXI4-Stream, a beat once offered holds until it transfers
  beat_t pending [2][$];
  beat_t accepted [2][$];
  logic gaps = 1'b0;
  logic source_clear = 1'b0;
  int accepted_count [2] = '{0, 0};

  for (genvar port = 0; port < 2; port++) begin : g_source
    always @(posedge clk) begin
      if (source_clear) begin
        tvalid[port] <= 1'b0;
      end else begin
        if (tvalid[port] && tready[port]) begin
          beat_t beat;
          beat = pending[port].pop_front();
          beat.cycle = cycle;
          accepted[port].push_back(beat);
          accepted_count[port]++;
        end
        if (!tvalid[port] || tready[port]) begin
          if (pending[port].size() > 0 && !(gaps && $urandom_range(3) == 0)) begin
            tvalid[port] <= 1'b1;
            tdata[port] <= pending[port][0].data;
            tuser[port] <= pending[port][0].user;
            tlast[port] <= pending[port][0].last;
          end else begin
            tvalid[port] <= 1'b0;
          end
        end
      end
    end
  end

  task automatic append_block(input int port, input fault_t fault = CLEAN, input int fault_beat = 0, input int first_beat = 0);
    beat_t beat;
    for (int index = first_beat; index < 1024; index++) begin
      beat.data = $urandom;
      beat.user = index == 0;
      beat.last = index % 128 == 127;
      if (index == fault_beat) begin
        case (fault)
          EARLY_LAST: beat.last = 1'b1;
          NO_LAST: beat.last = 1'b0;
          EXTRA_USER: beat.user = 1'b1;
          default: ;
        endcase
      end
      if (!(fault == DROP && index == fault_beat)) begin
        pending[port].push_back(beat);
      end
    end
  endtask

  // the writer's view of the accepted beats: discard until tuser, then 1,024 stored beats
  function automatic outcome_t predict(input int port, input int start, output int first, output int offending);
    first = start;
    offending = -1;
    while (first < accepted[port].size() && !accepted[port][first].user) begin
      first++;
    end
    for (int index = 0; index < 1024; index++) begin
      beat_t beat;
      if (first + index >= accepted[port].size()) begin
        return INCOMPLETE;
      end
      beat = accepted[port][first + index];
      if ((index > 0 && beat.user) || beat.last != (index % 128 == 127)) begin
        offending = index;
        return FAULTY;
      end
    end
    return COMPLETE;
  endfunction

  function automatic void drop(input int port, input int count);
    repeat (count) begin
      void'(accepted[port].pop_front());
    end
  endfunction

  // stimulus changes 1 ns after a rising edge
  task automatic next_cycle(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    next_cycle();
    signal = 1'b0;
  endtask

  task automatic arm_only();
    pulse(capture_arm);
    armed_model = 1'b1;
  endtask

  // ready only while armed, out of reset and not filling; armed ends two cycles after the end of a block
  logic armed_model = 1'b0;
  int disarm_cycle = 0;

  always @(posedge clk) begin
    if (rst_n && (tready[0] || tready[1])) begin
      check(!filling, "tready low while filling");
      check(armed_model || cycle <= disarm_cycle + 2, "tready low within two cycles of the end of a capture");
    end
    if (!rst_n) begin
      check(tready == 2'b00, "tready low in reset");
    end
  end

  // read every sample in random order, data in cycle S + 3
  logic [31:0] stored [2][1024];

  task automatic read_back();
    int order [2048];
    int request [4];
    for (int index = 0; index < 2048; index++) begin
      order[index] = index;
    end
    for (int index = 2047; index > 0; index--) begin
      int other;
      int swap;
      other = $urandom_range(index);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    for (int index = 0; index < 2048 + 3; index++) begin
      if (index < 2048) begin
        read_valid = 1'b1;
        read_port = order[index][10];
        read_subband = 3'(order[index] >> 7);
        read_sample = 7'(order[index]);
      end else begin
        read_valid = 1'b0;
      end
      if (index >= 3) begin
        stored[order[index - 3] / 1024][order[index - 3] % 1024] = read_data;
      end
      next_cycle();
    end
  endtask

  logic strict [2] = '{1'b1, 1'b1};
  int user_kept = 0;

  // One pass. A port is strict when the model knows every beat that it consumed;
  // after a stop or the other port's framing error it is not, and the stored block
  // is then looked up among the accepted beats.
  task automatic run_pass(input string name, input outcome_t expected, input int stop_after = -1, input int filling_cycles = 0);
    int timeout;
    int first [2];
    int offending [2];
    outcome_t outcome [2];
    logic seen_done;
    logic seen_error;
    int start_count [2];
    int end_cycle;
    int last_accept;

    start_count = accepted_count;
    arm_only();
    if (filling_cycles > 0) begin
      next_cycle(filling_cycles);
      check(accepted_count == start_count, {name, ": no beat accepted while filling"});
      filling = 1'b0;
    end
    seen_done = 1'b0;
    seen_error = 1'b0;
    timeout = 0;
    while (!seen_done && !seen_error && timeout < 20000) begin
      if (stop_after >= 0 && accepted_count[0] - start_count[0] >= stop_after) begin
        int stop_count [2];
        pulse(capture_stop);
        armed_model = 1'b0;
        disarm_cycle = cycle;
        stop_count = accepted_count;
        for (int wait_cycle = 0; wait_cycle < 200; wait_cycle++) begin
          next_cycle();
          check(!capture_done && !frame_error, {name, ": nothing ends a stopped capture"});
        end
        for (int port = 0; port < 2; port++) begin
          check(accepted_count[port] - stop_count[port] <= 2, {name, ": tready falls at a stop"});
          strict[port] = 1'b0;
        end
        return;
      end
      next_cycle();
      seen_done = capture_done;
      seen_error = frame_error;
      end_cycle = cycle;
      timeout++;
    end
    armed_model = 1'b0;
    disarm_cycle = cycle;
    $display("%s: %s at cycle %0d", name, seen_done ? "capture_done" : "frame_error", cycle);
    next_cycle(6);
    check(tready == 2'b00, {name, ": tready low after the end of the capture"});
    check(capture_done == 1'b0 && frame_error == 1'b0, {name, ": single pulse"});

    for (int port = 0; port < 2; port++) begin
      outcome[port] = predict(port, 0, first[port], offending[port]);
    end

    if (expected == COMPLETE) begin
      check(seen_done && !seen_error, {name, ": capture_done"});
      last_accept = 0;
      read_back();
      for (int port = 0; port < 2; port++) begin
        int start;
        if (!strict[port]) begin
          start = 0;
          while (start < accepted[port].size() && !(accepted[port][start].user && accepted[port][start].data == stored[port][0])) begin
            start++;
          end
          outcome[port] = predict(port, start, first[port], offending[port]);
          strict[port] = 1'b1;
        end
        check(outcome[port] == COMPLETE, $sformatf("%s: port %0d holds a complete block", name, port));
        if (outcome[port] == COMPLETE) begin
          if (accepted[port][first[port] + 1023].cycle > last_accept) begin
            last_accept = accepted[port][first[port] + 1023].cycle;
          end
          for (int index = 0; index < 1024; index++) begin
            check(stored[port][index] == accepted[port][first[port] + index].data, $sformatf("%s: port %0d sample %0d", name, port, index));
          end
          drop(port, first[port] + 1024);
          check(accepted[port].size() <= 2, $sformatf("%s: port %0d keeps %0d beats", name, port, accepted[port].size()));
          if (accepted[port].size() > 0 && accepted[port][0].user) begin
            user_kept++;
          end
        end
      end
      check(end_cycle == last_accept + 4, $sformatf("%s: capture_done %0d cycles after the last sample was accepted", name, end_cycle - last_accept));
    end else begin
      check(seen_error && !seen_done, {name, ": frame_error"});
      for (int port = 0; port < 2; port++) begin
        if (strict[port] && outcome[port] == FAULTY) begin
          drop(port, first[port] + offending[port] + 1);
          check(accepted[port].size() <= 2, $sformatf("%s: port %0d keeps %0d beats after the error", name, port, accepted[port].size()));
        end else begin
          strict[port] = 1'b0;
        end
      end
    end
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    #1;
    check(tready == 2'b00, "reset drops tready at once");
    accepted[0].delete();
    accepted[1].delete();
    strict = '{1'b1, 1'b1};
    armed_model = 1'b0;
    filling = 1'b1;
    next_cycle(4);
    rst_n = 1'b1;
  endtask

  // core reset with the sources restarted, so that every case starts from known streams
  task automatic fresh_start();
    source_clear = 1'b1;
    core_reset();
    pending[0].delete();
    pending[1].delete();
    next_cycle();
    source_clear = 1'b0;
    gaps = 1'b0;
  endtask

  task automatic fault_case(input string name, input int port, input fault_t fault, input int fault_beat);
    fresh_start();
    append_block(port, fault, fault_beat);
    append_block(port);
    append_block(1 - port);
    append_block(1 - port);
    filling = 1'b0;
    run_pass(name, FAULTY);
    run_pass({"after ", name}, COMPLETE);
  endtask

  initial begin
    // both sources in mid-block, start while filling, then back-to-back blocks
    append_block(0, CLEAN, 0, 300);
    append_block(1, CLEAN, 0, 700);
    for (int block = 0; block < 3; block++) begin
      append_block(0);
      append_block(1);
    end
    next_cycle(5);
    rst_n = 1'b1;
    next_cycle(2);
    run_pass("alignment, start while filling", COMPLETE, -1, 100);
    run_pass("back-to-back 1", COMPLETE);
    run_pass("back-to-back 2", COMPLETE);
    check(user_kept > 0, "a tuser beat accepted as tready fell is kept for the next pass");

    // gaps on both sides
    fresh_start();
    gaps = 1'b1;
    for (int block = 0; block < 4; block++) begin
      append_block(0);
      append_block(1);
    end
    filling = 1'b0;
    run_pass("gaps 1", COMPLETE);
    next_cycle($urandom_range(3000));
    run_pass("gaps 2", COMPLETE);
    next_cycle($urandom_range(3000));
    run_pass("gaps 3", COMPLETE);

    // core reset at sample 300 while the sources keep streaming
    fresh_start();
    for (int block = 0; block < 3; block++) begin
      append_block(0);
      append_block(1);
    end
    filling = 1'b0;
    arm_only();
    while (accepted[0].size() < 300) begin
      next_cycle();
    end
    core_reset();
    next_cycle(20);
    filling = 1'b0;
    run_pass("realignment after a reset in mid-block", COMPLETE);

    // framing errors, each followed by a pass that must take the next block
    fault_case("tlast early", 0, EARLY_LAST, 300);
    fault_case("tlast missing on the last beat", 0, NO_LAST, 1023);
    fault_case("tuser in mid-block", 0, EXTRA_USER, 640);
    fault_case("tlast on the first beat", 0, EARLY_LAST, 0);
    fault_case("dropped beat", 0, DROP, 500);
    fault_case("tuser on port 1", 1, EXTRA_USER, 5);
    fault_case("tlast missing on port 1", 1, NO_LAST, 127);

    // abort in mid-block
    fresh_start();
    for (int block = 0; block < 3; block++) begin
      append_block(0);
      append_block(1);
    end
    filling = 1'b0;
    run_pass("stop", INCOMPLETE, 500);
    run_pass("after a stop", COMPLETE);

    if (errors != 0) begin
      $fatal(1, "cal_capture_tb: %0d failures", errors);
    end
    $display("cal_capture_tb: PASS");
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "cal_capture_tb: time-out");
  end

endmodule
