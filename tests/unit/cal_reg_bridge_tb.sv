`timescale 1ns / 1ps

module cal_reg_bridge_tb;

  // the register clock is a little slow, so its phase against the core clock drifts through every value
  localparam realtime CORE_PERIOD = 8.333;
  localparam realtime REG_PERIOD = 33.4;
  localparam int TIMEOUT = 400;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  // design
  logic        core_rst_n;
  logic        reg_rst_n;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        access_req;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        irq_level = 1'b0;
  realtime     irq_changed = 0.0;

  cal_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(1'b0),
    .rst_out_n(core_rst_n)
  );

  cal_reset_sync u_reg_reset (
    .clk(clk_reg),
    .rst_in_n(rst_reg_n),
    .test_mode(1'b0),
    .rst_out_n(reg_rst_n)
  );

  cal_reg_bridge dut (
    .clk_reg(clk_reg),
    .reg_rst_n(reg_rst_n),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .test_enable(1'b0),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .access_req(access_req),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .irq_level(irq_level)
  );

  // core responder: every access carries a unique token in its write data, reads too
  bit          issued [logic [44:0]];
  int          performed [logic [31:0]];
  realtime     performed_time [logic [31:0]];
  logic [31:0] returned [logic [31:0]][$];
  logic [31:0] memory [logic [11:0]];
  bit          responder_busy = 1'b0;
  int          responder_wait;
  int          response_delay = 1;
  logic        pending_write;
  logic [11:0] pending_addr;
  logic [31:0] pending_token;
  logic [31:0] value;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_done <= 1'b0;
      responder_busy = 1'b0;
    end else begin
      access_done <= 1'b0;
      access_rdata <= $urandom;
      if (access_req) begin
        if (responder_busy) begin
          $error("access_req while an access is pending");
        end
        if (!issued.exists({access_write, access_addr, access_wdata})) begin
          $error("access with fields never requested: write %b addr %h data %h", access_write, access_addr,
                 access_wdata);
        end
        responder_busy = 1'b1;
        responder_wait = response_delay;
        pending_write = access_write;
        pending_addr = access_addr;
        pending_token = access_wdata;
      end else if (responder_busy) begin
        if (responder_wait > 0) begin
          responder_wait--;
        end else begin
          value = memory.exists(pending_addr) ? memory[pending_addr] : {20'h5A5A5, pending_addr};
          if (pending_write) begin
            memory[pending_addr] = pending_token;
            value = ~pending_token;
          end else begin
            returned[pending_token].push_back(value);
          end
          performed[pending_token] = performed.exists(pending_token) ? performed[pending_token] + 1 : 1;
          performed_time[pending_token] = $realtime;
          access_done <= 1'b1;
          access_rdata <= value;
          responder_busy = 1'b0;
        end
      end
    end
  end

  // requester
  logic [31:0] last_token;
  logic        last_write;
  realtime     ack_rise = 0.0;
  int accesses = 0;
  int resets = 0;
  int shortest = 1000;
  int longest = 0;

  function automatic logic [31:0] new_token();
    logic [31:0] token;
    do begin
      token = $urandom;
    end while (performed.exists(token) || returned.exists(token));
    performed[token] = 0;
    return token;
  endfunction

  function automatic bit read_matches(logic [31:0] token, logic [31:0] data);
    for (int index = 0; index < returned[token].size(); index++) begin
      if (returned[token][index] == data) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // fields are free while no request is raised
  function automatic void scramble_fields();
    reg_write = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
  endfunction

  task automatic request(input logic write, input logic [11:0] addr, input bit repeat_allowed, output bit completed);
    logic [31:0] token;
    int cycles;

    token = new_token();
    last_token = token;
    last_write = write;
    issued[{write, addr, token}] = 1'b1;
    completed = 1'b0;

    @(negedge clk_reg);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = token;
    reg_req = 1'b1;

    cycles = 0;
    while (!reg_ack && rst_reg_n) begin
      @(negedge clk_reg);
      cycles++;
      if (cycles > TIMEOUT) begin
        $fatal(1, "no acknowledge for addr %h", addr);
      end
    end

    // a register reset abandons the access, as the requester shares that reset
    if (!rst_reg_n) begin
      reg_req = 1'b0;
      scramble_fields();
      return;
    end

    if (performed[token] == 0) begin
      $error("acknowledge for addr %h before the core performed it", addr);
    end
    if (performed[token] > 1 && !repeat_allowed) begin
      $error("addr %h performed %0d times", addr, performed[token]);
    end
    if (!write && !read_matches(token, reg_rdata)) begin
      $error("read of addr %h returned %h, which the core never read for it", addr, reg_rdata);
    end
    if (!repeat_allowed) begin
      shortest = cycles < shortest ? cycles : shortest;
      longest = cycles > longest ? cycles : longest;
      if (cycles < 4) begin
        $error("acknowledge %0d cycles after the request", cycles);
      end
    end

    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack) begin
      scramble_fields();
      @(negedge clk_reg);
      cycles++;
      if (cycles > TIMEOUT) begin
        $fatal(1, "acknowledge stuck high for addr %h", addr);
      end
    end
    scramble_fields();
    completed = 1'b1;
    accesses++;
  endtask

  task automatic random_access(input bit repeat_allowed, output bit completed);
    request(1'($urandom), 12'($urandom_range(0, 15)), repeat_allowed, completed);
  endtask

  task automatic checked_accesses(input int count);
    bit completed;
    repeat (count) begin
      random_access(1'b0, completed);
      if (!completed) begin
        $error("access abandoned without a reset");
      end
    end
  endtask

  // spurious acknowledge
  always @(posedge reg_ack) begin
    ack_rise = $realtime;
    if (!reg_req) begin
      $error("reg_ack rose with no request");
    end
  end

  // held fields change only when an access is taken, held read data only after a done
  logic [44:0] held_request_last;
  logic [31:0] held_rdata_last;
  logic        take_last = 1'b0;
  logic        done_last = 1'b0;

  always @(negedge clk_reg) begin
    if ({dut.held_write, dut.held_addr, dut.held_wdata} !== held_request_last && !take_last && $realtime > 500.0) begin
      $error("held request fields changed without a new access");
    end
    held_request_last = {dut.held_write, dut.held_addr, dut.held_wdata};
    take_last = dut.take;
  end

  always @(negedge clk_core) begin
    if (dut.held_rdata !== held_rdata_last && !done_last && $realtime > 500.0) begin
      $error("held read data changed without a done");
    end
    held_rdata_last = dut.held_rdata;
    done_last = access_done;
  end

  // resets, asserted at any phase and held exactly their minimum length
  realtime reg_released = 0.0;

  task automatic core_reset();
    rst_core_n = 1'b0;
    #(4 * CORE_PERIOD);
    rst_core_n = 1'b1;
    resets++;
  endtask

  task automatic reg_reset();
    rst_reg_n = 1'b0;
    #(4 * REG_PERIOD);
    rst_reg_n = 1'b1;
    reg_released = $realtime;
    resets++;
  endtask

  // reg_irq against the interrupt level three register cycles on, sampled just after the edge so
  // that a reset asserted on the edge has reached the flops
  always @(negedge clk_reg) begin
    #0.01;
    if (!rst_reg_n && (reg_irq || reg_ack)) begin
      $error("reg_irq %b or reg_ack %b high in register reset, synchronized %b", reg_irq, reg_ack, reg_rst_n);
    end
    if (rst_reg_n && $realtime - irq_changed >= 3 * REG_PERIOD && $realtime - reg_released >= 6 * REG_PERIOD
        && reg_irq !== irq_level) begin
      $error("reg_irq %b against irq_level %b changed %t released %t", reg_irq, irq_level, irq_changed, reg_released);
    end
  end

  initial begin
    forever begin
      repeat ($urandom_range(1, 60)) @(posedge clk_core);
      #0.1;
      irq_level = ~irq_level;
      irq_changed = $realtime;
    end
  end

  // acknowledge loads in their setup window
  // a change of ack_sync less than SETUP_WINDOW before a clk_reg edge reaches request, reg_ack and
  // reg_rdata over wires of their own, so each of them takes either the old or the new level;
  // split_choice picks which one each takes
  localparam realtime SETUP_WINDOW = 0.3;
  realtime     ack_changed = -1.0;
  logic        ack_level_now = 1'b0;
  logic        ack_level_before = 1'b0;
  logic [2:0]  split_choice = '0;
  int          splits = 0;

  function automatic logic next_request(logic acknowledge);
    if (dut.req_in && !dut.request && !acknowledge && !dut.reg_ack) begin
      return 1'b1;
    end
    return acknowledge ? 1'b0 : dut.request;
  endfunction

  function automatic logic next_ack(logic acknowledge);
    if (dut.request && acknowledge) begin
      return 1'b1;
    end
    return (!dut.req_in && !acknowledge) ? 1'b0 : dut.reg_ack;
  endfunction

  function automatic logic [31:0] next_rdata(logic acknowledge);
    return (dut.request && acknowledge) ? dut.held_rdata : dut.reg_rdata;
  endfunction

  always @(dut.ack_sync) begin
    ack_level_before = ack_level_now;
    ack_level_now = dut.ack_sync;
    ack_changed = $realtime;
  end

  always @(posedge clk_reg) begin
    logic seen [3];
    logic        request_next;
    logic        ack_next;
    logic [31:0] rdata_next;

    if (reg_rst_n && ack_changed >= 0.0 && $realtime - ack_changed < SETUP_WINDOW) begin
      for (int load = 0; load < 3; load++) begin
        seen[load] = split_choice[load] ? ack_level_before : ack_level_now;
      end
      request_next = next_request(seen[0]);
      ack_next = next_ack(seen[1]);
      rdata_next = next_rdata(seen[2]);
      splits++;
      #0.05;
      force dut.request = request_next;
      force dut.reg_ack = ack_next;
      force dut.reg_rdata = rdata_next;
      #0.01;
      release dut.request;
      release dut.reg_ack;
      release dut.reg_rdata;
    end
  end

  // an access acknowledged before a core reset is not performed again; a write acknowledged after
  // it is performed after it; a read acknowledged after it is performed after it, or keeps the word
  // read before it if its acknowledge rose at the first or second clk_reg edge after the reset
  task automatic check_reset_rule(input string name, input logic [31:0] token, input logic write,
                                  input realtime answered, input realtime asserted);
    if (answered < asserted && performed_time[token] > asserted) begin
      $error("%s: acknowledged before the reset, but performed again", name);
    end
    if (answered > asserted && performed_time[token] < asserted) begin
      if (write) begin
        $error("%s: write acknowledged after the reset, but performed only before it", name);
      end else if (answered > asserted + 2.0 * REG_PERIOD) begin
        $error("%s: read acknowledged %0.1f ns after the reset with the word from before it", name,
               answered - asserted);
      end
    end
  endtask

  // sequence
  bit completed;
  realtime core_asserted;
  realtime answered_time;
  logic [31:0] token;
  logic write;
  int slow_delays[3] = '{1, 40, 150};

  initial begin
    #1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(10 * REG_PERIOD);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    reg_released = $realtime;
    #(3 * REG_PERIOD);

    // back to back, with short and long core responses
    for (int delay = 0; delay < 4; delay++) begin
      response_delay = delay;
      checked_accesses(40);
    end
    response_delay = 150;
    checked_accesses(3);

    // register reset alone at every register cycle of a transfer, with the core quick and slow
    foreach (slow_delays[index]) begin
      for (int offset = 0; offset < 16; offset++) begin
        response_delay = slow_delays[index];
        fork
          random_access(1'b0, completed);
          begin
            repeat (offset) @(posedge clk_reg);
            #($urandom_range(0, 30));
            reg_reset();
          end
        join
        @(negedge clk_reg);
        checked_accesses(3);
      end
    end

    // core reset alone at every core cycle of a transfer, the requester waits it out; an access not
    // acknowledged at the port when the reset is asserted must be performed again after it
    for (int offset = 0; offset < 80; offset++) begin
      response_delay = offset % 3;
      fork
        begin
          random_access(1'b1, completed);
          if (!completed) begin
            $error("access lost across a core reset");
          end
        end
        begin
          repeat (offset) @(posedge clk_core);
          #($urandom_range(0, 8));
          core_asserted = $realtime;
          core_reset();
        end
      join
      // a write acknowledged after the reset may be performed again after its acknowledge, but
      // before the next access
      token = last_token;
      write = last_write;
      answered_time = ack_rise;
      checked_accesses(3);
      check_reset_rule($sformatf("core reset at offset %0d", offset), token, write, answered_time, core_asserted);
    end

    // core reset just before the edge at which the acknowledge is taken, with its loads split
    for (int split = 0; split < 16; split++) begin
      response_delay = split % 3;
      split_choice = 3'(split);
      fork
        begin
          request(1'(split / 8), 12'($urandom_range(0, 15)), 1'b1, completed);
          if (!completed) begin
            $error("split %0d: access lost across a core reset", split);
          end
        end
        begin
          do begin
            @(negedge clk_reg);
          end while (!(dut.request && dut.ack_sync));
          #(REG_PERIOD / 2 - 0.2);
          core_asserted = $realtime;
          core_reset();
        end
      join
      token = last_token;
      write = last_write;
      answered_time = ack_rise;
      checked_accesses(3);
      check_reset_rule($sformatf("split %0d", split), token, write, answered_time, core_asserted);
    end

    // both resets at every register cycle, released in either order
    for (int offset = 0; offset < 32; offset++) begin
      response_delay = 1;
      fork
        random_access(1'b1, completed);
        begin
          repeat (offset / 2) @(posedge clk_reg);
          #($urandom_range(0, 30));
          rst_core_n = 1'b0;
          rst_reg_n = 1'b0;
          if (offset % 2 == 0) begin
            #(4 * CORE_PERIOD);
            rst_core_n = 1'b1;
            #(4 * REG_PERIOD - 4 * CORE_PERIOD);
            rst_reg_n = 1'b1;
            reg_released = $realtime;
          end else begin
            #(4 * REG_PERIOD);
            rst_reg_n = 1'b1;
            reg_released = $realtime;
            #(2 * REG_PERIOD);
            rst_core_n = 1'b1;
          end
          resets += 2;
        end
      join
      @(negedge clk_reg);
      checked_accesses(3);
    end

    // an access in the first register cycle after each reset ends
    reg_reset();
    checked_accesses(2);
    core_reset();
    @(negedge clk_reg);
    checked_accesses(2);

    $display("cal_reg_bridge_tb: %0d accesses, %0d resets, acknowledge after %0d to %0d register cycles", accesses,
      resets, shortest, longest);
    $display("cal_reg_bridge_tb: %0d acknowledge edges split by a change in the setup window", splits);
    $display("cal_reg_bridge_tb: PASS");
    $finish;
  end

endmodule
