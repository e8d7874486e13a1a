`timescale 1ns / 1ps

module cal_sequencer_tb;

  parameter int LANES = 4;

  localparam int GROUPS = (32 + LANES - 1) / LANES;
  localparam int STEPS = 2048 * GROUPS;
  localparam int CAPTURE_CYCLES = 1100;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cmd_start = 1'b0;
  logic cmd_abort = 1'b0;
  logic cfg_continuous = 1'b0;
  logic est_fill_busy;
  logic corr_fill_busy;
  logic filling;
  logic busy;
  logic pass_start;
  logic pass_abort;
  logic done_pulse;
  logic error_pulse;
  logic aborted_pulse;
  logic capture_arm;
  logic capture_stop;
  logic capture_done;
  logic frame_error;
  logic step_valid;
  logic step_port;
  logic [2:0] step_subband;
  logic [3:0] step_group;
  logic [6:0] step_chip;
  logic solver_all_done;
  logic solver_idle;
  logic renorm_idle;
  logic renorm_start;
  logic renorm_done;

  always #4.1665 clk = ~clk;

  // reset asserted before the first edge, from a random register state
  initial begin
    #1;
    rst_n = 1'b0;
  end

  cal_sequencer #(.LANES(LANES)) dut (.*);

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

  // post-reset fill
  int fill_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= 0;
    end else if (fill_count < 600) begin
      fill_count <= fill_count + 1;
    end
  end

  assign est_fill_busy = !rst_n || fill_count < 512;
  assign corr_fill_busy = !rst_n || fill_count < 64;

  // capture writer
  logic capture_fails = 1'b0;
  int capture_count = -1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_count <= -1;
      capture_done <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      capture_done <= 1'b0;
      frame_error <= 1'b0;
      if (capture_arm) begin
        capture_count <= CAPTURE_CYCLES;
      end else if (capture_stop) begin
        capture_count <= -1;
      end else if (capture_count > 0) begin
        capture_count <= capture_count - 1;
      end else if (capture_count == 0) begin
        capture_count <= -1;
        capture_done <= !capture_fails;
        frame_error <= capture_fails;
      end
    end
  end

  // solver: done some cycles after the last step, busy for a while after an abort
  int solver_delay = 190;
  int solver_count = -1;
  int solver_drain = 0;
  logic pass_abort_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_abort_seen <= 1'b0;
    end else if (pass_start) begin
      pass_abort_seen <= 1'b0;
    end else if (pass_abort) begin
      pass_abort_seen <= 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_count <= -1;
      solver_all_done <= 1'b0;
      solver_idle <= 1'b1;
    end else begin
      if (pass_start) begin
        solver_all_done <= 1'b0;
      end else if (pass_abort) begin
        solver_idle <= solver_drain == 0;
        solver_count <= solver_drain > 0 ? solver_drain : -1;
      end else if (step_valid && step_port && step_subband == 3'd7 && step_group == 4'(GROUPS - 1) && step_chip == 7'd127) begin
        solver_count <= solver_delay;
        solver_idle <= 1'b0;
      end else if (solver_count > 0) begin
        solver_count <= solver_count - 1;
      end else if (solver_count == 0) begin
        solver_count <= -1;
        solver_idle <= 1'b1;
        solver_all_done <= !pass_abort_seen;
      end
    end
  end

  // renormalizer
  int renorm_cycles = 1280;
  int renorm_count = -1;
  int renorm_drain = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      renorm_count <= -1;
      renorm_done <= 1'b0;
      renorm_idle <= 1'b1;
    end else begin
      renorm_done <= 1'b0;
      if (renorm_start) begin
        renorm_count <= renorm_cycles;
        renorm_idle <= 1'b0;
      end else if (pass_abort && !renorm_idle) begin
        renorm_count <= renorm_drain;
      end else if (renorm_count > 0) begin
        renorm_count <= renorm_count - 1;
      end else if (renorm_count == 0) begin
        renorm_count <= -1;
        renorm_idle <= 1'b1;
        renorm_done <= !pass_abort_seen;
      end
    end
  end

  // event record
  int starts = 0;
  int aborts = 0;
  int dones = 0;
  int frame_errors = 0;
  int abort_ends = 0;
  int renorm_starts = 0;
  int steps = 0;
  int start_cycle;
  int abort_cycle;
  int done_cycle;
  int end_cycle;
  int capture_done_cycle;
  int first_step_cycle;
  int last_step_cycle;
  int all_done_cycle;
  int renorm_start_cycle;
  int renorm_done_cycle;
  logic step_previous = 1'b0;
  logic [14:0] expected_step;
  logic [14:0] step_code;
  logic solver_all_done_previous = 1'b0;

  assign step_code = {step_port, step_subband, step_group, step_chip};

  always @(posedge clk) begin
    if (rst_n) begin
      if (pass_start) begin
        starts++;
        start_cycle = cycle;
        check(busy, "busy rises with pass_start");
        check(capture_arm, "capture_arm with pass_start");
        steps = 0;
        expected_step = '0;
      end
      if (pass_abort) begin
        aborts++;
        abort_cycle = cycle;
        check(capture_stop, "capture_stop with pass_abort");
      end
      if (capture_done) begin
        capture_done_cycle = cycle;
      end
      if (step_valid) begin
        if (steps == 0) begin
          first_step_cycle = cycle;
        end
        check(step_code == expected_step, $sformatf("step %0d is %h, expected %h", steps, step_code, expected_step));
        steps++;
        last_step_cycle = cycle;
        expected_step[6:0] = expected_step[6:0] + 7'd1;
        if (expected_step[6:0] == 7'd0) begin
          if (expected_step[10:7] == 4'(GROUPS - 1)) begin
            expected_step[10:7] = 4'd0;
            expected_step[14:11] = expected_step[14:11] + 4'd1;
          end else begin
            expected_step[10:7] = expected_step[10:7] + 4'd1;
          end
        end
      end
      if (step_previous && !step_valid && steps != STEPS) begin
        check(aborts > 0 && abort_cycle == cycle, "schedule stops only at its end or on an abort");
      end
      step_previous = step_valid;
      if (solver_all_done && !solver_all_done_previous) begin
        all_done_cycle = cycle;
      end
      solver_all_done_previous = solver_all_done;
      if (renorm_start) begin
        renorm_starts++;
        renorm_start_cycle = cycle;
        check(solver_all_done, "renorm_start only with solver_all_done");
      end
      if (renorm_done) begin
        renorm_done_cycle = cycle;
      end
      if (done_pulse) begin
        dones++;
        done_cycle = cycle;
        end_cycle = cycle;
      end
      if (error_pulse) begin
        frame_errors++;
        end_cycle = cycle;
      end
      if (aborted_pulse) begin
        abort_ends++;
        end_cycle = cycle;
        check(solver_idle && renorm_idle, "aborted only when solver and renormalizer are idle");
      end
      if (done_pulse || error_pulse || aborted_pulse) begin
        check(!busy, "busy falls with the end of the pass");
        check((done_pulse + error_pulse + aborted_pulse) == 1, "one end per pass");
      end
    end
  end

  // stimulus changes 1 ns after a rising edge, when every register and the event record have settled
  task automatic next_cycle(input int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    next_cycle();
    signal = 1'b0;
  endtask

  task automatic wait_end();
    next_cycle();
    while (busy) begin
      next_cycle();
    end
    next_cycle(3);
  endtask

  task automatic wait_for_step(input int count);
    while (steps < count) begin
      next_cycle();
    end
  endtask

  task automatic abort_case(input string name, input int solver_busy, input int renorm_busy);
    int dones_earlier;
    int ends_earlier;
    dones_earlier = dones;
    ends_earlier = abort_ends;
    solver_drain = solver_busy;
    renorm_drain = renorm_busy;
    pulse(cmd_abort);
    wait_end();
    check(abort_ends == ends_earlier + 1, {name, ": one aborted pulse"});
    check(dones == dones_earlier, {name, ": no done"});
    check(end_cycle - abort_cycle >= 16, {name, ": idle levels sampled only after the settle count"});
    check(end_cycle - abort_cycle > solver_busy && end_cycle - abort_cycle > renorm_busy, {name, ": waits for the solver and renormalizer"});
    check(end_cycle - abort_cycle <= 18 + (solver_busy > renorm_busy ? solver_busy : renorm_busy), {name, ": ends once idle"});
    check(last_step_cycle < abort_cycle, {name, ": no step after pass_abort"});
    solver_drain = 0;
    renorm_drain = 0;
  endtask

  initial begin
    int earlier;

    // a start while filling is accepted
    next_cycle(4);
    check(filling && !busy && !step_valid, "reset values");
    rst_n = 1'b1;
    pulse(cmd_start);
    next_cycle();
    check(starts == 1 && busy, "start while filling accepted");
    check(filling, "filling during the post-reset fill");

    // a start during a pass is ignored
    next_cycle(100);
    pulse(cmd_start);
    wait_end();
    check(starts == 1, "start while busy ignored");
    check(fill_count == 600 && !filling, "filling falls after the fill");
    check(first_step_cycle == capture_done_cycle + 1, "first step in the cycle after capture_done");
    check(steps == STEPS, $sformatf("%0d steps, expected %0d", steps, STEPS));
    check(last_step_cycle - first_step_cycle + 1 == STEPS, "steps without a gap");
    check(renorm_start_cycle == all_done_cycle + 1, "renorm_start in the cycle after solver_all_done");
    check(done_cycle == renorm_done_cycle + 1, "done in the cycle after renorm_done");
    check(dones == 1, "one done");
    $display("LANES %0d: %0d steps in %0d cycles, first step %0d cycle after capture_done", LANES, steps, last_step_cycle - first_step_cycle + 1, first_step_cycle - capture_done_cycle);

    // continuous, cleared during the second pass: exactly one more done
    cfg_continuous = 1'b1;
    pulse(cmd_start);
    wait (dones == 2);
    next_cycle(2);
    check(starts == 3 && start_cycle == done_cycle + 1, "continuous start in the cycle after done");
    cfg_continuous = 1'b0;
    wait_end();
    next_cycle(20);
    check(dones == 3 && starts == 3, "exactly one more done after clearing continuous");

    // framing error ends at once and does not restart
    cfg_continuous = 1'b1;
    capture_fails = 1'b1;
    pulse(cmd_start);
    wait_end();
    check(frame_errors == 1 && steps == 0, "framing error, no steps");
    check(end_cycle == start_cycle + CAPTURE_CYCLES + 3, "framing error ends in the cycle after the report");
    next_cycle(20);
    check(starts == 4, "no restart after a framing error");
    capture_fails = 1'b0;

    // abort in each phase, continuous set
    pulse(cmd_start);
    next_cycle(200);
    abort_case("abort during capture", 0, 0);
    pulse(cmd_start);
    wait_for_step(1000);
    abort_case("abort during correlation", 7, 0);
    check(steps < STEPS, "correlation cut short");
    solver_delay = 3000;
    pulse(cmd_start);
    wait_for_step(STEPS);
    next_cycle(100);
    earlier = renorm_starts;
    abort_case("abort while solving", 40, 0);
    check(renorm_starts == earlier, "no renorm_start after an abort");
    solver_delay = 190;
    pulse(cmd_start);
    wait (renorm_starts == earlier + 1);
    next_cycle(300);
    abort_case("abort during renormalization", 0, 60);
    next_cycle(20);
    check(starts == 8, "no restart after an abort");

    // an abort without a pass does nothing
    earlier = aborts;
    pulse(cmd_abort);
    next_cycle(40);
    check(aborts == earlier && !busy, "abort while idle ignored");

    // core reset in mid-schedule
    cfg_continuous = 1'b0;
    pulse(cmd_start);
    wait_for_step(500);
    rst_n = 1'b0;
    #1;
    check(!busy && !step_valid && filling && !pass_start, "reset ends the pass at once");
    next_cycle(3);
    rst_n = 1'b1;
    pulse(cmd_start);
    wait_end();
    check(dones == 4 && steps == STEPS, "pass after a reset completes");

    if (errors != 0) begin
      $fatal(1, "cal_sequencer_tb LANES %0d: %0d failures", LANES, errors);
    end
    $display("cal_sequencer_tb LANES %0d: PASS", LANES);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "cal_sequencer_tb: time-out");
  end

endmodule
