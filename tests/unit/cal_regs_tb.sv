`timescale 1ns / 1ps

module cal_regs_tb;

  parameter int LANES = 4;

  localparam realtime PERIOD = 8.333;
  localparam int TIMEOUT = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(PERIOD / 2) clk = ~clk;

  // design
  logic        access_req = 1'b0;
  logic        access_write = 1'b0;
  logic [11:0] access_addr = '0;
  logic [31:0] access_wdata = '0;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        cfg_continuous;
  logic [31:0] cfg_target;
  logic [31:0] cfg_min_mag;
  logic [2:0]  cfg_smooth;
  logic        cmd_start;
  logic        cmd_abort;
  logic        irq_level;
  logic        busy = 1'b0;
  logic        filling = 1'b0;
  logic        pass_start = 1'b0;
  logic        done_pulse = 1'b0;
  logic        error_pulse = 1'b0;
  logic        aborted_pulse = 1'b0;
  logic        skip_pulse = 1'b0;
  logic        code_req;
  logic        code_write;
  logic [10:0] code_addr;
  logic [31:0] code_wdata;
  logic        code_ack;
  logic [31:0] code_rdata;
  logic        nominal_req;
  logic        nominal_write;
  logic [8:0]  nominal_addr;
  logic [31:0] nominal_wdata;
  logic        nominal_ack;
  logic [31:0] nominal_rdata;
  logic        correction_req;
  logic [6:0]  correction_addr;
  logic        correction_ack;
  logic [31:0] correction_rdata;

  cal_regs #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .access_req(access_req),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .cfg_continuous(cfg_continuous),
    .cfg_target(cfg_target),
    .cfg_min_mag(cfg_min_mag),
    .cfg_smooth(cfg_smooth),
    .cmd_start(cmd_start),
    .cmd_abort(cmd_abort),
    .irq_level(irq_level),
    .busy(busy),
    .filling(filling),
    .pass_start(pass_start),
    .done_pulse(done_pulse),
    .error_pulse(error_pulse),
    .aborted_pulse(aborted_pulse),
    .skip_pulse(skip_pulse),
    .code_req(code_req),
    .code_write(code_write),
    .code_addr(code_addr),
    .code_wdata(code_wdata),
    .code_ack(code_ack),
    .code_rdata(code_rdata),
    .nominal_req(nominal_req),
    .nominal_write(nominal_write),
    .nominal_addr(nominal_addr),
    .nominal_wdata(nominal_wdata),
    .nominal_ack(nominal_ack),
    .nominal_rdata(nominal_rdata),
    .correction_req(correction_req),
    .correction_addr(correction_addr),
    .correction_ack(correction_ack),
    .correction_rdata(correction_rdata)
  );

  // window memories, each acknowledging a request pulse once after a random wait, with the fields held
  logic [31:0] code_memory [2048];
  logic [31:0] nominal_memory [512];
  logic [31:0] correction_memory [128];
  int          code_count = 0;
  int          nominal_count = 0;
  int          correction_count = 0;
  int          code_wait = 0;
  int          nominal_wait = 0;
  int          correction_wait = 0;
  logic [43:0] code_fields;
  logic [41:0] nominal_fields;
  logic [6:0]  correction_fields;

  initial begin
    foreach (code_memory[index]) begin
      code_memory[index] = $urandom;
    end
    foreach (nominal_memory[index]) begin
      nominal_memory[index] = $urandom;
    end
    foreach (correction_memory[index]) begin
      correction_memory[index] = $urandom;
    end
  end

  logic stray_acks = 1'b0;

  always @(posedge clk) begin
    code_ack <= stray_acks;
    nominal_ack <= stray_acks;
    correction_ack <= stray_acks;
    code_rdata <= $urandom;
    nominal_rdata <= $urandom;
    correction_rdata <= $urandom;

    if (code_req) begin
      if (code_wait != 0) begin
        $error("code request while one is pending");
      end
      code_wait = $urandom_range(1, 6);
      code_fields = {code_write, code_addr, code_wdata};
    end
    if (code_wait != 0) begin
      if ({code_write, code_addr, code_wdata} !== code_fields) begin
        $error("code fields changed before the acknowledge");
      end
      code_wait--;
      if (code_wait == 0) begin
        if (code_write) begin
          code_memory[code_addr] = code_wdata;
        end
        code_rdata <= code_memory[code_addr];
        code_ack <= 1'b1;
        code_count++;
      end
    end

    if (nominal_req) begin
      if (nominal_wait != 0) begin
        $error("nominal request while one is pending");
      end
      nominal_wait = $urandom_range(1, 6);
      nominal_fields = {nominal_write, nominal_addr, nominal_wdata};
    end
    if (nominal_wait != 0) begin
      if ({nominal_write, nominal_addr, nominal_wdata} !== nominal_fields) begin
        $error("nominal fields changed before the acknowledge");
      end
      nominal_wait--;
      if (nominal_wait == 0) begin
        if (nominal_write) begin
          nominal_memory[nominal_addr] = nominal_wdata;
        end
        nominal_rdata <= nominal_memory[nominal_addr];
        nominal_ack <= 1'b1;
        nominal_count++;
      end
    end

    if (correction_req) begin
      if (filling) begin
        $error("correction window read during the fill");
      end
      if (correction_wait != 0) begin
        $error("correction request while one is pending");
      end
      correction_wait = $urandom_range(1, 6);
      correction_fields = correction_addr;
    end
    if (correction_wait != 0) begin
      if (correction_addr !== correction_fields) begin
        $error("correction fields changed before the acknowledge");
      end
      correction_wait--;
      if (correction_wait == 0) begin
        correction_rdata <= correction_memory[correction_addr];
        correction_ack <= 1'b1;
        correction_count++;
      end
    end
  end

  // command pulses
  int starts = 0;
  int aborts = 0;

  always @(posedge clk) begin
    if (rst_n && cmd_start) begin
      starts++;
    end
    if (rst_n && cmd_abort) begin
      aborts++;
    end
  end

  // access driver
  logic [31:0] data;
  int          latency;

  function automatic void scramble_fields();
    access_write = 1'($urandom);
    access_addr = 12'($urandom);
    access_wdata = $urandom;
  endfunction

  // fields are scrambled after the request cycle, so that nothing depends on them later
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    @(negedge clk);
    access_write = write;
    access_addr = addr;
    access_wdata = wdata;
    access_req = 1'b1;
    @(negedge clk);
    access_req = 1'b0;
    scramble_fields();
    latency = 1;
    while (!access_done) begin
      @(negedge clk);
      latency++;
      if (latency > TIMEOUT) begin
        $fatal(1, "no done for addr %h", addr);
      end
    end
    data = access_rdata;
    @(negedge clk);
    if (access_done) begin
      $error("done held for more than one cycle");
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
    access(1'b0, addr, $urandom);
    if (data !== expected) begin
      $error("addr %h read %h, expected %h", addr, data, expected);
    end
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic end_pass(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    busy = 1'b0;
    @(negedge clk);
    signal = 1'b0;
  endtask

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] COMMAND = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] TARGET = 12'h003;
  localparam logic [11:0] MIN_MAG = 12'h004;
  localparam logic [11:0] SMOOTH = 12'h005;
  localparam logic [11:0] PASS_COUNT = 12'h006;
  localparam logic [11:0] SKIP_COUNT = 12'h007;
  localparam logic [11:0] INFO = 12'h008;

  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] DONE = 32'h02;
  localparam logic [31:0] FRAME_ERROR = 32'h04;
  localparam logic [31:0] ACCESS_ERROR = 32'h08;
  localparam logic [31:0] ABORTED = 32'h10;
  localparam logic [31:0] FILLING = 32'h20;

  // sequence
  logic [31:0] value;
  logic [11:0] address;
  logic [11:0] addresses [$];
  int          count;

  initial begin
    #1;
    rst_n = 1'b0;
    #(4 * PERIOD);
    rst_n = 1'b1;

    // reset values and read-only fields
    addresses = '{CTRL, COMMAND, STATUS, TARGET, MIN_MAG, SMOOTH, PASS_COUNT, SKIP_COUNT};
    foreach (addresses[index]) begin
      read_expect(addresses[index], 32'd0);
    end
    read_expect(INFO, {19'd0, 5'((32 + LANES - 1) / LANES), 4'd0, 4'(LANES)});
    access(1'b1, INFO, 32'hFFFF_FFFF);
    read_expect(INFO, {19'd0, 5'((32 + LANES - 1) / LANES), 4'd0, 4'(LANES)});
    access(1'b1, PASS_COUNT, 32'hFFFF_FFFF);
    access(1'b1, SKIP_COUNT, 32'hFFFF_FFFF);
    access(1'b1, COMMAND, 32'hFFFF_FFFC);
    read_expect(PASS_COUNT, 32'd0);
    read_expect(SKIP_COUNT, 32'd0);
    read_expect(COMMAND, 32'd0);
    if (starts != 0 || aborts != 0) begin
      $error("command pulse from a write without command bits");
    end

    // read-write registers keep their own fields only
    repeat (20) begin
      value = $urandom;
      access(1'b1, CTRL, value);
      read_expect(CTRL, value & 32'h7);
      if (cfg_continuous !== value[0]) begin
        $error("cfg_continuous %b after CTRL %h", cfg_continuous, value);
      end
      value = $urandom;
      access(1'b1, TARGET, value);
      read_expect(TARGET, value);
      if (cfg_target !== value) begin
        $error("cfg_target %h", cfg_target);
      end
      value = $urandom;
      access(1'b1, MIN_MAG, value);
      read_expect(MIN_MAG, value);
      if (cfg_min_mag !== value) begin
        $error("cfg_min_mag %h", cfg_min_mag);
      end
      value = $urandom;
      access(1'b1, SMOOTH, value);
      read_expect(SMOOTH, value & 32'h7);
      if (cfg_smooth !== value[2:0]) begin
        $error("cfg_smooth %h", cfg_smooth);
      end
    end
    access(1'b1, CTRL, 32'd0);

    // unlisted addresses read zero and change nothing
    value = cfg_target;
    addresses = '{12'h009, 12'h0FF, 12'h180, 12'h1FF, 12'h200, 12'h3FF, 12'h600, 12'h7FF};
    foreach (addresses[index]) begin
      address = addresses[index];
      access(1'b1, address, 32'hFFFF_FFFF);
      read_expect(address, 32'd0);
    end
    read_expect(TARGET, value);
    read_expect(STATUS, 32'd0);
    if (code_count + nominal_count + correction_count != 0) begin
      $error("window request from an unlisted address");
    end

    // command rules
    access(1'b1, COMMAND, 32'h2);
    if (aborts != 0) begin
      $error("abort sent while idle");
    end
    access(1'b1, COMMAND, 32'h1);
    if (starts != 1) begin
      $error("start while idle gave %0d starts", starts);
    end
    busy = 1'b1;
    access(1'b1, COMMAND, 32'h1);
    if (starts != 1) begin
      $error("start while busy was passed on");
    end
    read_expect(STATUS, BUSY | ACCESS_ERROR);
    access(1'b1, STATUS, ACCESS_ERROR);
    read_expect(STATUS, BUSY);
    access(1'b1, COMMAND, 32'h3);
    if (aborts != 1 || starts != 1) begin
      $error("start and abort while busy gave %0d starts, %0d aborts", starts, aborts);
    end
    read_expect(STATUS, BUSY);
    access(1'b1, COMMAND, 32'h2);
    if (aborts != 2) begin
      $error("abort while busy gave %0d aborts", aborts);
    end
    end_pass(aborted_pulse);
    read_expect(STATUS, ABORTED);
    access(1'b1, COMMAND, 32'h3);
    if (aborts != 2 || starts != 2) begin
      $error("start and abort while idle gave %0d starts, %0d aborts", starts, aborts);
    end
    access(1'b1, STATUS, 32'hFFFF_FFFF);
    read_expect(STATUS, 32'd0);

    // done, frame error and interrupt
    access(1'b1, CTRL, 32'h2);
    busy = 1'b1;
    pulse(pass_start);
    fork
      read_expect(STATUS, BUSY);
      begin
        @(negedge clk);
        busy = 1'b0;
        done_pulse = 1'b1;
        @(negedge clk);
        done_pulse = 1'b0;
        if (irq_level !== 1'b1) begin
          $error("irq_level not set with DONE");
        end
      end
    join
    read_expect(STATUS, DONE);
    read_expect(PASS_COUNT, 32'd1);
    access(1'b1, STATUS, DONE);
    if (irq_level !== 1'b0) begin
      $error("irq_level still high after DONE is cleared");
    end
    busy = 1'b1;
    end_pass(error_pulse);
    read_expect(STATUS, FRAME_ERROR);
    if (irq_level !== 1'b0) begin
      $error("irq_level high for a frame error with IRQ_ERROR_EN low");
    end
    access(1'b1, CTRL, 32'h4);
    if (irq_level !== 1'b1) begin
      $error("irq_level low for a frame error with IRQ_ERROR_EN high");
    end
    read_expect(PASS_COUNT, 32'd1);

    // a clear in the cycle of a new done leaves DONE set
    access(1'b1, CTRL, 32'h2);
    fork
      access(1'b1, STATUS, DONE | FRAME_ERROR);
      begin
        @(negedge clk);
        done_pulse = 1'b1;
        @(negedge clk);
        done_pulse = 1'b0;
      end
    join
    read_expect(STATUS, DONE);
    if (irq_level !== 1'b1) begin
      $error("irq_level low with DONE set");
    end
    access(1'b1, STATUS, DONE);
    access(1'b1, CTRL, 32'h0);

    // pass counter wraps
    read_expect(PASS_COUNT, 32'd2);
    repeat (65536) begin
      pulse(done_pulse);
    end
    read_expect(PASS_COUNT, 32'd2);
    access(1'b1, STATUS, DONE);

    // skip counter clears on pass_start
    count = $urandom_range(1, 64);
    repeat (count) begin
      pulse(skip_pulse);
    end
    read_expect(SKIP_COUNT, count);
    pulse(pass_start);
    read_expect(SKIP_COUNT, 32'd0);
    pulse(skip_pulse);
    read_expect(SKIP_COUNT, 32'd1);

    // open windows
    repeat (200) begin
      value = $urandom;
      address = 12'h800 + 12'($urandom_range(0, 2047));
      access(1'b1, address, value);
      read_expect(address, value);
      if (code_memory[address[10:0]] !== value) begin
        $error("code word %h holds %h", address, code_memory[address[10:0]]);
      end
      address = 12'h400 + 12'($urandom_range(0, 511));
      access(1'b1, address, value);
      read_expect(address, value);
      if (nominal_memory[address[8:0]] !== value) begin
        $error("nominal word %h holds %h", address, nominal_memory[address[8:0]]);
      end
      address = 12'h100 + 12'($urandom_range(0, 127));
      value = correction_memory[address[6:0]];
      access(1'b1, address, ~value);
      read_expect(address, value);
    end
    read_expect(STATUS, 32'd0);

    // acknowledges with no request pending
    @(negedge clk);
    stray_acks = 1'b1;
    repeat (3) begin
      @(negedge clk);
      if (access_done) begin
        $error("done from an acknowledge with no request");
      end
    end
    stray_acks = 1'b0;
    @(negedge clk);
    if (access_done) begin
      $error("done from an acknowledge with no request");
    end

    // closed windows
    busy = 1'b1;
    @(negedge clk);
    count = code_count + nominal_count + correction_count;
    addresses = '{12'h800, 12'hFFF, 12'h400, 12'h5FF, 12'h100, 12'h17F};
    foreach (addresses[index]) begin
      address = addresses[index];
      access(1'b1, address, 32'hFFFF_FFFF);
      if (latency != 1) begin
        $error("closed window write took %0d cycles", latency);
      end
      read_expect(STATUS, BUSY | ACCESS_ERROR);
      access(1'b1, STATUS, ACCESS_ERROR);
      read_expect(address, 32'd0);
      if (latency != 1) begin
        $error("closed window read took %0d cycles", latency);
      end
      read_expect(STATUS, BUSY | ACCESS_ERROR);
      access(1'b1, STATUS, ACCESS_ERROR);
    end
    if (code_count + nominal_count + correction_count != count) begin
      $error("a closed window was accessed");
    end
    busy = 1'b0;
    @(negedge clk);

    // correction reads wait for the post-reset fill, everything else completes at once
    rst_n = 1'b0;
    filling = 1'b1;
    #(4 * PERIOD);
    rst_n = 1'b1;
    @(negedge clk);
    read_expect(STATUS, FILLING);
    access(1'b1, 12'h100, 32'd0);
    if (latency != 1) begin
      $error("correction window write during the fill took %0d cycles", latency);
    end
    read_expect(12'h400, nominal_memory[0]);
    fork
      read_expect(12'h17F, correction_memory[127]);
      begin
        repeat (100) @(negedge clk);
        filling = 1'b0;
      end
    join
    if (latency < 100) begin
      $error("correction window read returned %0d cycles into a 100-cycle fill", latency);
    end
    read_expect(STATUS, 32'd0);

    // a start in the first cycle after reset, during the fill
    rst_n = 1'b0;
    filling = 1'b1;
    #(4 * PERIOD);
    rst_n = 1'b1;
    starts = 0;
    access(1'b1, COMMAND, 32'h1);
    if (starts != 1) begin
      $error("start during the fill was not passed on");
    end
    filling = 1'b0;

    $display("cal_regs_tb: LANES %0d PASS", LANES);
    $finish;
  end

endmodule
