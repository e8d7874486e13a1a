`timescale 1ns / 1ps

module tb_homespun_cal;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] COMMAND = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] TARGET = 12'h003;
  localparam logic [11:0] MIN_MAG = 12'h004;
  localparam logic [11:0] SMOOTH = 12'h005;
  localparam logic [11:0] PASS_COUNT = 12'h006;
  localparam logic [11:0] SKIP_COUNT = 12'h007;
  localparam logic [11:0] INFO = 12'h008;
  localparam logic [11:0] CORRECTION_BASE = 12'h100;
  localparam logic [11:0] NOMINAL_BASE = 12'h400;
  localparam logic [11:0] CODE_BASE = 12'h800;

  localparam logic [31:0] CONTINUOUS = 32'h1;
  localparam logic [31:0] IRQ_DONE_EN = 32'h2;
  localparam logic [31:0] IRQ_ERROR_EN = 32'h4;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] FRAME_ERROR = 32'h4;
  localparam logic [31:0] ACCESS_ERROR = 32'h8;
  localparam logic [31:0] ABORTED = 32'h10;
  localparam logic [31:0] FILLING = 32'h20;
  localparam logic [31:0] UNITY_FACTOR = 32'h4000_0000;

  // case image
  localparam logic [31:0] MAGIC = 32'h4853_4331;
  localparam int KIND_CONSUMED = 0;
  localparam int KIND_COMPLETE = 1;
  localparam int KIND_ABORTED_AT_WEIGHT = 2;

  // source faults and sink patterns
  localparam logic [2:0] FAULT_NONE = 3'd0;
  localparam logic [2:0] FAULT_DROP = 3'd1;
  localparam logic [2:0] FAULT_TUSER = 3'd2;
  localparam logic [2:0] FAULT_NO_TLAST = 3'd3;
  localparam logic [2:0] FAULT_EXTRA_TLAST = 3'd4;
  localparam logic [2:0] READY_HIGH = 3'd0;
  localparam logic [2:0] READY_LOW = 3'd1;
  localparam logic [2:0] READY_OFFSETS = 3'd2;
  localparam logic [2:0] READY_RANDOM = 3'd3;
  localparam logic [2:0] READY_SPARSE = 3'd4;
  localparam logic [10:0] NO_STOP = 11'd1024;

  // words script and source holds
  localparam int SCRIPT_BASE = 'hC000;
  localparam int SCRIPT_END = 'h10000;
  localparam logic [7:0] OP_END = 8'd0;
  localparam logic [7:0] OP_WRITE = 8'd1;
  localparam logic [7:0] OP_READ = 8'd2;
  localparam logic [7:0] OP_PASS = 8'd3;
  localparam int HOLD_OFFSET = 'hA90;
  localparam int HOLD_SLOTS = 24;
  localparam logic [31:0] NO_HOLD = 32'hFFFF;
  localparam int HOLD_CYCLES = 4;

  // timing
  localparam realtime REG_HIGH = 16.666;
  localparam realtime REG_LOW = 16.667;
  localparam realtime REG_PERIOD = REG_HIGH + REG_LOW;
  localparam realtime REG_PHASE = 5.431;
  localparam realtime CORE_RESET_MIN = 33.4;
  localparam realtime REG_RESET_MIN = 133.4;
  localparam int PASS_TIMEOUT = 120000;
  localparam int UPDATE_MARGIN = 2116;

  realtime core_period;
  realtime core_high;
  string   test_name;
  int      errors;
  int      lanes;
  int      code_groups;

  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  logic init;
  logic checks_on;
  longint core_cycle;

  logic [31:0] case_words [0:16'hFFFF];

  // design ports
  logic [31:0] cap0_tdata;
  logic        cap0_tvalid;
  logic        cap0_tlast;
  logic        cap0_tuser;
  logic        cap0_tready;
  logic [31:0] cap1_tdata;
  logic        cap1_tvalid;
  logic        cap1_tlast;
  logic        cap1_tuser;
  logic        cap1_tready;
  logic [31:0] wgt_data;
  logic [8:0]  wgt_index;
  logic        wgt_valid;
  logic        wgt_ready;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // source and sink control
  logic        source_enable;
  logic [3:0]  source_last_record;
  logic        source_gaps;
  logic [3:0]  source_stop_record [2];
  logic [10:0] source_stop_beat [2];
  logic [2:0]  source_fault_kind [2];
  logic [3:0]  source_fault_record [2];
  logic [9:0]  source_fault_beat [2];
  logic [31:0] source_address [2];
  logic [3:0]  source_record [2];
  logic [9:0]  source_beat [2];
  logic        source_accepted [2];
  logic        source_block_end [2];

  logic [2:0]  sink_mode;
  logic        sink_restart;
  logic [3:0]  sink_restart_record;
  logic        sink_check_values;
  logic        sink_check_beams;
  logic        sink_limited;
  logic [9:0]  sink_allowed;
  logic [31:0] sink_address;
  logic [3:0]  sink_record;
  logic [9:0]  sink_count;
  logic        sink_transfer;
  logic        sink_pass_end;

  int master_errors;
  int sink_errors;
  int checker_errors;

  // clocks
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 8.333;
    end
    core_high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - core_high) clk_core = 1'b1;
      #(core_high) clk_core = 1'b0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #(REG_PHASE);
    forever begin
      #(REG_LOW) clk_reg = 1'b1;
      #(REG_HIGH) clk_reg = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= init ? 64'd0 : core_cycle + 64'd1;
  end

  // design
  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = 16'd0;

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

  // capture buffer of each port
  tb_capture_source #(.PORT(0), .SEED(16'hACE1)) u_source0 (
    .clk(clk_core),
    .init(init),
    .enable(source_enable),
    .last_record(source_last_record),
    .gaps(source_gaps),
    .stop_record(source_stop_record[0]),
    .stop_beat(source_stop_beat[0]),
    .fault_kind(source_fault_kind[0]),
    .fault_record(source_fault_record[0]),
    .fault_beat(source_fault_beat[0]),
    .word_address(source_address[0]),
    .word(case_words[source_address[0][15:0]]),
    .tdata(cap0_tdata),
    .tvalid(cap0_tvalid),
    .tlast(cap0_tlast),
    .tuser(cap0_tuser),
    .tready(cap0_tready),
    .record(source_record[0]),
    .beat(source_beat[0]),
    .accepted(source_accepted[0]),
    .block_end(source_block_end[0])
  );

  tb_capture_source #(.PORT(1), .SEED(16'h5EED)) u_source1 (
    .clk(clk_core),
    .init(init),
    .enable(source_enable),
    .last_record(source_last_record),
    .gaps(source_gaps),
    .stop_record(source_stop_record[1]),
    .stop_beat(source_stop_beat[1]),
    .fault_kind(source_fault_kind[1]),
    .fault_record(source_fault_record[1]),
    .fault_beat(source_fault_beat[1]),
    .word_address(source_address[1]),
    .word(case_words[source_address[1][15:0]]),
    .tdata(cap1_tdata),
    .tvalid(cap1_tvalid),
    .tlast(cap1_tlast),
    .tuser(cap1_tuser),
    .tready(cap1_tready),
    .record(source_record[1]),
    .beat(source_beat[1]),
    .accepted(source_accepted[1]),
    .block_end(source_block_end[1])
  );

  // beamformer
  tb_weight_sink u_sink (
    .clk(clk_core),
    .init(init),
    .mode(sink_mode),
    .restart(sink_restart),
    .restart_record(sink_restart_record),
    .check_values(sink_check_values),
    .check_beams(sink_check_beams),
    .limited(sink_limited),
    .allowed(sink_allowed),
    .word_address(sink_address),
    .word(case_words[sink_address[15:0]]),
    .wgt_data(wgt_data),
    .wgt_index(wgt_index),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .record(sink_record),
    .count(sink_count),
    .transfer(sink_transfer),
    .pass_end(sink_pass_end),
    .errors(sink_errors)
  );

  tb_register_master u_master (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .errors(master_errors)
  );

  tb_protocol_checker u_checker (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .enable(checks_on),
    .cap0_tready(cap0_tready),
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
    .scan_out(scan_out),
    .errors(checker_errors)
  );

  // update time and beats taken after a complete block
  longint block_end_cycle [16][2];
  int     update_cycles [16];
  int     extra_beats [2];
  realtime last_weight_time;

  always @(posedge clk_core) begin
    for (int port = 0; port < 2; port++) begin
      if (source_block_end[port]) begin
        block_end_cycle[source_record[port]][port] <= core_cycle;
        extra_beats[port] <= 0;
      end else if (source_accepted[port]) begin
        extra_beats[port] <= extra_beats[port] + 1;
      end
    end
    if (sink_pass_end) begin
      update_cycles[sink_record] <= int'(core_cycle - (block_end_cycle[sink_record][0] > block_end_cycle[sink_record][1]
                                         ? block_end_cycle[sink_record][0] : block_end_cycle[sink_record][1]));
      last_weight_time <= $realtime;
      if (extra_beats[0] > 2 || extra_beats[1] > 2) begin
        $error("capture took %0d and %0d beats after its complete block before record %0d ended",
               extra_beats[0], extra_beats[1], sink_record);
        errors++;
      end
    end
  end

  realtime ack_rise_time;
  realtime irq_rise_time;
  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
  end
  always @(posedge reg_irq) begin
    irq_rise_time = $realtime;
  end

  // common tasks

  function automatic int base(input int record);
    return 32'h1000 * (record + 1);
  endfunction

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge clk_reg);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    u_master.write(address, data);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    u_master.read(address, data);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    u_master.read_expect(address, expected, mask, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%03h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    expect_reg(STATUS, expected, 32'hFFFF_FFFF, what);
  endtask

  task automatic expect_idle_ports(input string what);
    if (cap0_tready || cap1_tready || wgt_valid) begin
      fail($sformatf("%s: tready %b%b wgt_valid %b with no pass running", what, cap1_tready, cap0_tready, wgt_valid));
    end
  endtask

  // resets
  task automatic pulse_core_reset(input realtime length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_all;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    init = 1'b1;
    core_cycles(4);
    init = 1'b0;
    reg_cycles(6);
    @(posedge clk_reg);
    #1;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    checks_on = 1'b1;
  endtask

  // memories and parameters
  task automatic load_memories;
    for (int index = 0; index < 512; index++) begin
      write_register(NOMINAL_BASE + 12'(index), case_words[NOMINAL_BASE + index]);
    end
    for (int index = 0; index < 2048; index++) begin
      write_register(CODE_BASE + 12'(index), case_words[CODE_BASE + index]);
    end
  endtask

  task automatic set_parameters(input int record);
    write_register(TARGET, case_words[base(record) + 'hA80]);
    write_register(MIN_MAG, case_words[base(record) + 'hA81]);
    write_register(SMOOTH, case_words[base(record) + 'hA82]);
  endtask

  task automatic read_info;
    logic [31:0] info;
    read_register(INFO, info);
    lanes = int'(info[3:0]);
    code_groups = int'(info[12:8]);
    if (lanes < 2 || lanes > 6 || code_groups != (32 + lanes - 1) / lanes || (info & ~32'h1F0F) != 0) begin
      fail($sformatf("INFO reads %h: LANES %0d with %0d code groups", info, lanes, code_groups));
    end
  endtask

  task automatic expect_kind(input int record, input int kind);
    if (case_words[base(record) + 'hA84] != kind) begin
      fail($sformatf("record %0d of the case has kind %0d, the run expects %0d", record,
                     case_words[base(record) + 'hA84], kind));
    end
  endtask

  task automatic check_corrections(input int record, input string what);
    logic [31:0] expected;
    logic [31:0] data;
    int mismatches = 0;
    for (int index = 0; index < 128; index++) begin
      expected = case_words[base(record) + 'hA00 + index];
      u_master.read_expect(CORRECTION_BASE + 12'(index), expected, 32'hFFFF_FFFF, data);
      if (data !== expected) begin
        if (mismatches < 8) begin
          fail($sformatf("%s: CORRECTION word %0d (branch %0d) reads %h, the model gives %h", what, index,
                         index / 2, data, expected));
        end
        mismatches++;
      end
    end
    if (mismatches > 8) begin
      fail($sformatf("%s: %0d CORRECTION words differ from the model in all", what, mismatches));
    end
  endtask

  task automatic check_unity_corrections(input string what);
    logic [31:0] expected;
    logic [31:0] data;
    for (int index = 0; index < 128; index++) begin
      expected = index % 2 == 0 ? UNITY_FACTOR : 32'd0;
      u_master.read_expect(CORRECTION_BASE + 12'(index), expected, 32'hFFFF_FFFF, data);
      if (data !== expected) begin
        fail($sformatf("%s: CORRECTION word %0d reads %h after reset", what, index, data));
      end
    end
  endtask

  // a negative count lifts the limit
  task automatic limit_weights(input int count);
    sink_limited = count >= 0;
    sink_allowed = count >= 0 ? 10'(count) : 10'd0;
  endtask

  task automatic arm_sink(input int record, input logic [2:0] mode);
    @(negedge clk_core);
    sink_mode = mode;
    sink_restart_record = 4'(record);
    sink_restart = 1'b1;
    @(negedge clk_core);
    sink_restart = 1'b0;
  endtask

  task automatic wait_pass_end(input int record, input string what);
    int cycles = 0;
    @(negedge clk_core);
    while (!(sink_pass_end && sink_record == 4'(record)) && cycles < PASS_TIMEOUT) begin
      @(negedge clk_core);
      cycles++;
    end
    if (cycles >= PASS_TIMEOUT) begin
      fail($sformatf("%s: record %0d sent %0d of 512 weights in %0d cycles", what, record, sink_count, cycles));
    end
    @(posedge clk_core);
  endtask

  // the pass ends with DONE, the counters and the corrections of the record
  task automatic check_done(input int record, input int passes, input bit corrections, input bit clear,
                            input string what);
    core_cycles(8);
    expect_status(DONE, what);
    expect_reg(PASS_COUNT, 32'(passes), 32'hFFFF_FFFF, what);
    expect_reg(SKIP_COUNT, case_words[base(record) + 'hA83], 32'hFFFF_FFFF, what);
    expect_idle_ports(what);
    if (corrections) begin
      check_corrections(record, what);
    end
    if (clear) begin
      write_register(STATUS, DONE);
    end
  endtask

  task automatic run_pass(input int record, input int passes, input bit corrections, input string what);
    expect_kind(record, KIND_COMPLETE);
    source_last_record = 4'(record);
    source_enable = 1'b1;
    write_register(COMMAND, START);
    wait_pass_end(record, what);
    check_done(record, passes, corrections, 1'b1, what);
  endtask

  // returns just after the edge on which the count is reached
  task automatic wait_weights(input int count, input string what);
    int cycles = 0;
    while (sink_count != 10'(count) && cycles < PASS_TIMEOUT) begin
      @(posedge clk_core);
      #0.5;
      cycles++;
    end
    if (sink_count != 10'(count)) begin
      fail($sformatf("%s: %0d weights sent, %0d expected", what, sink_count, count));
    end
  endtask

  task automatic wait_tready(input int limit, input string what);
    int cycles = 0;
    while (!(cap0_tready && cap1_tready) && cycles < limit) begin
      @(negedge clk_core);
      cycles++;
    end
    if (cycles >= limit) begin
      fail($sformatf("%s: tready %b%b, both expected high within %0d cycles", what, cap1_tready, cap0_tready, limit));
    end
  endtask

  task automatic wait_irq(input logic level, input int limit, input string what);
    int cycles = 0;
    while (reg_irq !== level && cycles < limit) begin
      @(negedge clk_reg);
      cycles++;
    end
    if (reg_irq !== level) begin
      fail($sformatf("%s: reg_irq still %b after %0d clk_reg cycles", what, reg_irq, limit));
    end
  endtask

  // runs

  task automatic run_workload;
    int worst = 0;
    logic [31:0] data;

    load_memories();
    set_parameters(0);
    read_info();
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE code_groups %0d", code_groups);
    for (int record = 0; record < 4; record++) begin
      expect_kind(record, KIND_COMPLETE);
    end

    // four back-to-back passes; the second has wgt_ready low now and then
    write_register(CTRL, CONTINUOUS);
    arm_sink(0, READY_HIGH);
    sink_check_beams = 1'b1;
    source_last_record = 4'd3;
    source_gaps = 1'b1;
    source_enable = 1'b1;
    write_register(COMMAND, START);
    for (int record = 0; record < 4; record++) begin
      wait_pass_end(record, "workload");
      @(negedge clk_core);
      sink_mode = record == 0 ? READY_SPARSE : READY_HIGH;
      sink_check_beams = record != 0;
      if (record != 1) begin
        $display("workload: record %0d update %0d cycles", record, update_cycles[record]);
        worst = update_cycles[record] > worst ? update_cycles[record] : worst;
      end

      // clearing CONTINUOUS in the last pass leaves exactly one more DONE
      if (record == 2) begin
        core_cycles(200);
        write_register(CTRL, 32'd0);
        expect_status(BUSY | DONE, "workload, last pass");
      end
    end
    core_cycles(400);
    expect_status(DONE, "workload end");
    expect_reg(PASS_COUNT, 32'd4, 32'hFFFF_FFFF, "workload end");
    expect_reg(SKIP_COUNT, case_words[base(3) + 'hA83], 32'hFFFF_FFFF, "workload end");
    expect_idle_ports("workload end");
    check_corrections(3, "workload end");

    $display("FIGURE update_cycles %0d", worst);
    if (worst - 2048 * code_groups > UPDATE_MARGIN) begin
      fail($sformatf("update took %0d cycles, %0d over 2,048 x %0d code groups, at most %0d allowed", worst,
                     worst - 2048 * code_groups, code_groups, UPDATE_MARGIN));
    end
  endtask

  // a reset at each clk_reg cycle of a write to TARGET, then a read of TARGET in the first cycle after it
  task automatic reset_sweep;
    logic [31:0] known = 32'd0;
    logic [31:0] written;
    logic [31:0] data;
    logic [31:0] unused;
    logic done;
    logic acknowledged;
    string when;
    realtime asserted;
    string kinds [3] = '{"core", "register", "both"};

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 14; offset++) begin
        written = 32'h0100_0000 | 32'(kind << 8) | 32'(offset);
        ack_rise_time = 0.0;
        fork
          u_master.transfer(1'b1, TARGET, written, unused, done);
          begin
            @(posedge reg_req);
            reg_cycles(offset);
            #(2.0 + real'((offset * 5 + kind * 11) % 29));
            asserted = $realtime;
            if (kind != 1) rst_core_n = 1'b0;
            if (kind != 0) rst_reg_n = 1'b0;

            // together, the core reset ends first at even offsets and last at odd ones
            if (kind == 2 && offset % 2 == 0) begin
              #(CORE_RESET_MIN);
              rst_core_n = 1'b1;
              #(REG_RESET_MIN - CORE_RESET_MIN);
            end else begin
              #(kind == 0 ? CORE_RESET_MIN : REG_RESET_MIN);
            end

            // release just after a clk_reg edge, so that the read below starts in the next cycle
            @(posedge clk_reg);
            #0.5;
            rst_reg_n = 1'b1;
            if (kind == 2 && offset % 2 == 1) begin
              #(2.0 * REG_PERIOD + 3.3);
            end
            rst_core_n = 1'b1;
          end
        join
        acknowledged = ack_rise_time > 0.0 && ack_rise_time < asserted;
        when = "after";
        if (acknowledged) when = "before";
        if (kind == 0 && !done) begin
          fail($sformatf("reset sweep %s at %0d: the write was not acknowledged", kinds[kind], offset));
        end
        read_register(TARGET, data);
        case (kind)
          0: begin
            if (data !== (acknowledged ? 32'd0 : written)) begin
              fail($sformatf("reset sweep core at %0d: TARGET %h after a write of %h, acknowledged %s the reset",
                             offset, data, written, when));
            end
          end
          1: begin
            if (data !== written && !(data === known && !acknowledged)) begin
              fail($sformatf("reset sweep register at %0d: TARGET %h, expected %h or the old %h", offset, data,
                             written, known));
            end
          end
          default: begin
            if (data !== written && data !== 32'd0) begin
              fail($sformatf("reset sweep both at %0d: TARGET %h, expected %h or 0", offset, data, written));
            end
          end
        endcase
        known = data;
      end
    end
    expect_reg(CTRL, 32'd0, 32'hFFFF_FFFF, "reset sweep end");
    expect_reg(PASS_COUNT, 32'd0, 32'hFFFF_FFFF, "reset sweep end");
  endtask

  task automatic run_resets;
    logic [31:0] data;
    realtime released;

    load_memories();
    reset_sweep();

    // start in the first clk_reg cycle after both resets
    @(posedge clk_reg);
    #3.1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(REG_RESET_MIN);
    @(posedge clk_reg);
    #0.5;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    write_register(COMMAND, START);
    expect_status(BUSY | FILLING, "start after both resets");
    wait_tready(800, "start after both resets");
    write_register(COMMAND, ABORT);
    expect_status(ABORTED, "abort after both resets");
    write_register(STATUS, ABORTED);

    // two passes, the second with a register reset while weights go out
    set_parameters(0);
    write_register(CTRL, IRQ_DONE_EN);
    arm_sink(0, READY_HIGH);
    source_gaps = 1'b1;
    expect_kind(0, KIND_COMPLETE);
    source_last_record = 4'd0;
    source_enable = 1'b1;
    write_register(COMMAND, START);
    wait_pass_end(0, "resets, first pass");
    core_cycles(8);
    expect_status(DONE, "resets, first pass");
    wait_irq(1'b1, 8, "resets, first pass");

    arm_sink(1, READY_HIGH);
    expect_kind(1, KIND_COMPLETE);
    source_last_record = 4'd1;
    write_register(COMMAND, START);
    wait_weights(200, "register reset while weights go out");
    #1;
    rst_reg_n = 1'b0;
    #(REG_RESET_MIN);
    @(posedge clk_reg);
    #0.5;
    rst_reg_n = 1'b1;
    expect_status(BUSY | DONE, "register reset while weights go out");
    wait_irq(1'b1, 6, "register reset while weights go out");
    wait_pass_end(1, "register reset while weights go out");
    check_done(1, 2, 1'b0, 1'b1, "register reset while weights go out");

    // core reset while weights go out; the next access is a CORRECTION read held over the fill
    arm_sink(2, READY_HIGH);
    expect_kind(2, KIND_COMPLETE);
    source_last_record = 4'd2;
    write_register(COMMAND, START);
    wait_weights(300, "core reset while weights go out");
    #0.5;
    limit_weights(300);
    pulse_core_reset(CORE_RESET_MIN);
    released = $realtime;
    expect_reg(CORRECTION_BASE + 12'd6, UNITY_FACTOR, 32'hFFFF_FFFF, "CORRECTION read after a core reset");
    if (ack_rise_time - released < 512.0 * core_period) begin
      fail($sformatf("CORRECTION read acknowledged %0.1f ns after a core reset, inside the fill of 512 cycles",
                     ack_rise_time - released));
    end
    expect_status(32'd0, "core reset while weights go out");
    expect_reg(CTRL, 32'd0, 32'hFFFF_FFFF, "core reset while weights go out");
    expect_reg(TARGET, 32'd0, 32'hFFFF_FFFF, "core reset while weights go out");
    expect_reg(SMOOTH, 32'd0, 32'hFFFF_FFFF, "core reset while weights go out");
    expect_reg(PASS_COUNT, 32'd0, 32'hFFFF_FFFF, "core reset while weights go out");
    if (sink_count != 10'd300) begin
      fail($sformatf("core reset while weights go out: %0d weights sent, 300 expected", sink_count));
    end
    limit_weights(-1);

    // start in the first clk_reg cycle after a core reset; its solves ignore SMOOTH
    arm_sink(3, READY_HIGH);
    expect_kind(3, KIND_COMPLETE);
    source_last_record = 4'd3;
    @(posedge clk_reg);
    #7.7;
    pulse_core_reset(CORE_RESET_MIN);
    write_register(COMMAND, START);
    set_parameters(3);
    wait_pass_end(3, "start after a core reset");
    check_done(3, 1, 1'b1, 1'b1, "start after a core reset");
  endtask

  task automatic framing_pass(input int record, input int port, input logic [2:0] kind, input int beat,
                              input int offending, input logic [31:0] control, input string what);
    int cycles = 0;
    expect_kind(record, KIND_CONSUMED);
    write_register(CTRL, control);
    source_fault_kind[port] = kind;
    source_fault_record[port] = 4'(record);
    source_fault_beat[port] = 10'(beat);
    source_last_record = 4'(record);
    write_register(COMMAND, START);

    // both tready low soon after the offending beat
    while (!(source_accepted[port] && source_record[port] == 4'(record) && source_beat[port] == 10'(offending))
           && cycles < PASS_TIMEOUT) begin
      @(negedge clk_core);
      cycles++;
    end
    @(posedge clk_core);
    core_cycles(12);
    if (cap0_tready || cap1_tready) begin
      fail($sformatf("%s: tready %b%b 12 cycles after the offending beat", what, cap1_tready, cap0_tready));
    end
    wait_irq((control & IRQ_ERROR_EN) != 0, 4, what);
    core_cycles(300);
    expect_status(FRAME_ERROR, what);
    expect_idle_ports(what);
    if ((control & IRQ_ERROR_EN) == 0) begin
      write_register(CTRL, IRQ_ERROR_EN);
      wait_irq(1'b1, 4, what);
    end
    write_register(STATUS, FRAME_ERROR);
    wait_irq(1'b0, 4, what);
    source_fault_kind[port] = FAULT_NONE;
  endtask

  task automatic run_framing;
    load_memories();
    set_parameters(0);
    write_register(CTRL, IRQ_DONE_EN | IRQ_ERROR_EN);
    source_gaps = 1'b1;

    // core reset at port 0 sample 300 while the DFE keeps streaming
    expect_kind(0, KIND_CONSUMED);
    arm_sink(1, READY_HIGH);
    source_last_record = 4'd1;
    source_enable = 1'b1;
    write_register(COMMAND, START);
    while (!(source_accepted[0] && source_beat[0] == 10'd300)) @(negedge clk_core);
    @(posedge clk_core);
    #1;
    pulse_core_reset(CORE_RESET_MIN);
    write_register(COMMAND, START);
    set_parameters(1);
    write_register(CTRL, IRQ_DONE_EN | IRQ_ERROR_EN);
    expect_kind(1, KIND_COMPLETE);
    wait_pass_end(1, "pass after a core reset at sample 300");
    check_done(1, 1, 1'b0, 1'b1, "pass after a core reset at sample 300");

    // framing errors end the pass with nothing sent
    arm_sink(2, READY_HIGH);
    limit_weights(0);
    framing_pass(2, 0, FAULT_TUSER, 500, 500, IRQ_ERROR_EN, "tuser at beat 500");
    framing_pass(3, 1, FAULT_NO_TLAST, 383, 383, 32'd0, "tlast missing at beat 383");
    framing_pass(4, 0, FAULT_EXTRA_TLAST, 640, 640, CONTINUOUS | IRQ_ERROR_EN, "tlast at beat 640");
    framing_pass(5, 1, FAULT_DROP, 129, 255, IRQ_ERROR_EN, "beat 129 dropped");
    expect_reg(PASS_COUNT, 32'd1, 32'hFFFF_FFFF, "framing errors");
    if (sink_count != 10'd0) begin
      fail($sformatf("framing errors: %0d weights sent", sink_count));
    end
    check_corrections(1, "framing errors");

    // a clean pass realigns on tuser
    write_register(CTRL, 32'd0);
    limit_weights(-1);
    arm_sink(6, READY_HIGH);
    run_pass(6, 2, 1'b1, "clean pass after framing errors");
  endtask

  task automatic run_abort;
    int cycles = 0;
    logic [31:0] data;

    load_memories();
    set_parameters(0);
    source_gaps = 1'b1;

    // port 0 stops at beat 700
    expect_kind(0, KIND_CONSUMED);
    source_stop_record[0] = 4'd0;
    source_stop_beat[0] = 11'd700;
    source_last_record = 4'd0;
    source_enable = 1'b1;
    arm_sink(0, READY_HIGH);
    limit_weights(0);
    write_register(COMMAND, START);
    while (!(source_record[0] == 4'd0 && source_beat[0] == 10'd700) && cycles < PASS_TIMEOUT) begin
      @(negedge clk_core);
      cycles++;
    end
    core_cycles(1500);
    expect_status(BUSY, "stalled capture");
    write_register(COMMAND, ABORT);
    if (cap0_tready || cap1_tready) begin
      fail($sformatf("abort of a stalled capture: tready %b%b after the abort", cap1_tready, cap0_tready));
    end
    expect_status(ABORTED, "abort of a stalled capture");
    expect_reg(PASS_COUNT, 32'd0, 32'hFFFF_FFFF, "abort of a stalled capture");
    write_register(STATUS, ABORTED);

    // restart; the rest of the stalled block is discarded
    source_stop_beat[0] = NO_STOP;
    limit_weights(-1);
    arm_sink(1, READY_HIGH);
    run_pass(1, 1, 1'b0, "restart after an abort");

    // abort while weight 0 waits for wgt_ready
    expect_kind(2, KIND_ABORTED_AT_WEIGHT);
    arm_sink(2, READY_LOW);
    limit_weights(1);
    source_last_record = 4'd2;
    write_register(COMMAND, START);
    cycles = 0;
    while (!wgt_valid && cycles < PASS_TIMEOUT) begin
      @(negedge clk_core);
      cycles++;
    end
    core_cycles(40);
    write_register(COMMAND, ABORT);
    core_cycles(40);
    if (!(wgt_valid && wgt_index == 9'd0)) begin
      fail($sformatf("abort with a weight waiting: wgt_valid %b index %0d, weight 0 expected to wait", wgt_valid,
                     wgt_index));
    end
    read_register(STATUS, data);
    $display("abort with a weight waiting: STATUS %h before the weight transfers", data);
    @(negedge clk_core);
    sink_mode = READY_HIGH;
    core_cycles(300);
    if (sink_count != 10'd1) begin
      fail($sformatf("abort with a weight waiting: %0d weights transferred, 1 expected", sink_count));
    end
    expect_status(ABORTED, "abort with a weight waiting");
    expect_reg(PASS_COUNT, 32'd1, 32'hFFFF_FFFF, "abort with a weight waiting");
    expect_idle_ports("abort with a weight waiting");
    check_corrections(2, "abort with a weight waiting");
    write_register(STATUS, ABORTED);
    limit_weights(-1);

    // the next pass smooths on the corrections that the aborted pass wrote
    arm_sink(3, READY_HIGH);
    run_pass(3, 2, 1'b1, "pass after an abort at the weight port");

    // abort in correlation with CONTINUOUS set: no weights and no further pass
    expect_kind(4, KIND_CONSUMED);
    write_register(CTRL, CONTINUOUS);
    arm_sink(4, READY_HIGH);
    limit_weights(0);
    source_last_record = 4'd4;
    write_register(COMMAND, START);
    cycles = 0;
    while (!(source_record[0] == 4'd5 && source_record[1] == 4'd5) && cycles < PASS_TIMEOUT) begin
      @(negedge clk_core);
      cycles++;
    end
    core_cycles(6000);
    write_register(COMMAND, ABORT);
    core_cycles(100);
    expect_status(ABORTED, "abort in correlation");
    expect_idle_ports("abort in correlation");
    expect_reg(PASS_COUNT, 32'd2, 32'hFFFF_FFFF, "abort in correlation");
    core_cycles(2000);
    expect_status(ABORTED, "abort in correlation, later");
    expect_idle_ports("abort in correlation, later");
    if (sink_count != 10'd0) begin
      fail($sformatf("abort in correlation: %0d weights sent", sink_count));
    end
    write_register(CTRL, 32'd0);
    write_register(STATUS, ABORTED);
    limit_weights(-1);

    set_parameters(5);
    arm_sink(5, READY_HIGH);
    run_pass(5, 3, 1'b1, "pass after an abort in correlation");

    // abort about 60 cycles after correlation ends, before the first weight
    read_info();
    set_parameters(6);
    expect_kind(6, KIND_CONSUMED);
    arm_sink(6, READY_HIGH);
    limit_weights(0);
    source_last_record = 4'd6;
    write_register(COMMAND, START);
    cycles = 0;
    while (!(source_record[0] == 4'd7 && source_record[1] == 4'd7) && cycles < PASS_TIMEOUT) begin
      @(negedge clk_core);
      cycles++;
    end
    core_cycles(2048 * code_groups + 30);
    write_register(COMMAND, ABORT);
    core_cycles(300);
    expect_status(ABORTED, "abort after correlation");
    expect_idle_ports("abort after correlation");
    expect_reg(PASS_COUNT, 32'd3, 32'hFFFF_FFFF, "abort after correlation");
    write_register(STATUS, ABORTED);
    limit_weights(-1);

    set_parameters(7);
    arm_sink(7, READY_HIGH);
    run_pass(7, 4, 1'b1, "pass after an abort after correlation");
  endtask

  task automatic irq_pass(input int record, input logic [2:0] mode, input int passes, input bit clear,
                          input string what);
    int cycles = 0;
    realtime delay;
    realtime bound;

    expect_kind(record, KIND_COMPLETE);
    set_parameters(record);
    arm_sink(record, mode);
    source_last_record = 4'(record);
    source_enable = 1'b1;
    write_register(COMMAND, START);

    // no register access until reg_irq rises
    while (!reg_irq && cycles < PASS_TIMEOUT) begin
      @(negedge clk_core);
      cycles++;
    end
    delay = irq_rise_time - last_weight_time;
    bound = 3.0 * REG_PERIOD + 4.0 * core_period;
    if (!reg_irq || sink_count != 10'd0 || sink_record != 4'(record + 1)) begin
      fail($sformatf("%s: reg_irq %b with %0d weights of record %0d sent", what, reg_irq, sink_count, sink_record));
    end else begin
      $display("%s: reg_irq rose %0.3f ns (%0.2f clk_reg cycles) after the last weight", what, delay,
               delay / REG_PERIOD);
      if (delay > bound || delay < 0.0) begin
        fail($sformatf("%s: reg_irq rose %0.3f ns after the last weight, at most %0.3f allowed", what, delay, bound));
      end
    end
    check_done(record, passes, 1'b0, clear, what);
    if (clear) begin
      wait_irq(1'b0, 4, what);
    end
  endtask

  task automatic run_irq_ready;
    load_memories();
    write_register(CTRL, IRQ_DONE_EN | IRQ_ERROR_EN);
    source_gaps = 1'b1;
    irq_pass(0, READY_OFFSETS, 1, 1'b1, "wgt_ready dropped at every offset");
    irq_pass(1, READY_RANDOM, 2, 1'b0, "wgt_ready random");

    // reg_irq follows DONE only while IRQ_DONE_EN is set
    write_register(CTRL, IRQ_ERROR_EN);
    wait_irq(1'b0, 4, "IRQ_DONE_EN cleared");
    write_register(CTRL, IRQ_DONE_EN);
    wait_irq(1'b1, 4, "IRQ_DONE_EN set");
    write_register(STATUS, DONE);
    wait_irq(1'b0, 4, "DONE cleared");
    expect_status(32'd0, "irq end");
  endtask

  task automatic run_skips;
    load_memories();
    source_gaps = 1'b1;
    for (int record = 0; record < 4; record++) begin
      set_parameters(record);
      arm_sink(record, READY_HIGH);
      run_pass(record, record + 1, 1'b1, $sformatf("skips record %0d", record));
    end
  endtask

  // words run: a register script from the case image, with a pass wherever it names a record
  task automatic hold_port(input int record, input int port);
    logic [31:0] beat;
    int cycles;
    for (int slot = 0; slot < HOLD_SLOTS; slot++) begin
      beat = case_words[base(record) + HOLD_OFFSET + HOLD_SLOTS * port + slot];
      if (beat == NO_HOLD) begin
        break;
      end
      @(negedge clk_core);
      source_stop_record[port] = 4'(record);
      source_stop_beat[port] = 11'(beat);
      cycles = 0;
      while (!(source_record[port] == 4'(record) && source_beat[port] == 10'(beat)) && cycles < PASS_TIMEOUT) begin
        @(negedge clk_core);
        cycles++;
      end
      if (cycles >= PASS_TIMEOUT) begin
        fail($sformatf("words record %0d: port %0d never reached its held beat %0d", record, port, beat));
      end
      core_cycles(HOLD_CYCLES);
    end
    @(negedge clk_core);
    source_stop_beat[port] = NO_STOP;
  endtask

  task automatic run_words;
    int passes = 0;
    int entry = SCRIPT_BASE;
    logic [7:0] op;
    logic [11:0] address;
    logic [31:0] value;

    source_gaps = 1'b0;
    source_enable = 1'b1;
    do begin
      op = case_words[entry][31:24];
      address = case_words[entry][11:0];
      value = case_words[entry + 1];
      case (op)
        OP_END: ;
        OP_WRITE: write_register(address, value);
        OP_READ: begin
          expect_reg(address, value, 32'hFFFF_FFFF, $sformatf("words script entry %0d", (entry - SCRIPT_BASE) / 2));
        end
        OP_PASS: begin
          passes++;
          set_parameters(int'(address));
          arm_sink(int'(address), READY_HIGH);
          fork
            run_pass(int'(address), passes, 1'b1, $sformatf("words record %0d", address));
            hold_port(int'(address), 0);
            hold_port(int'(address), 1);
          join
        end
        default: fail($sformatf("words script entry %0d has op %0d", (entry - SCRIPT_BASE) / 2, op));
      endcase
      entry += 2;
    end while (op != OP_END && op <= OP_PASS && entry < SCRIPT_END);
    if (op != OP_END) begin
      fail("words script ends without its end entry");
    end
    $display("words: %0d script entries, %0d passes", (entry - SCRIPT_BASE) / 2, passes);
  endtask

  task automatic run_registers;
    logic [31:0] data;
    logic [11:0] unmapped [10] = '{12'h009, 12'h00F, 12'h0FF, 12'h180, 12'h1FF, 12'h200, 12'h3FF, 12'h600,
                                   12'h7FF, 12'h0A5};
    int cycles = 0;

    // reset values
    do begin
      read_register(STATUS, data);
      cycles++;
    end while (data[5] && cycles < 200);
    expect_status(32'd0, "reset value");
    expect_reg(CTRL, 32'd0, 32'hFFFF_FFFF, "reset value");
    expect_reg(COMMAND, 32'd0, 32'hFFFF_FFFF, "reset value");
    expect_reg(TARGET, 32'd0, 32'hFFFF_FFFF, "reset value");
    expect_reg(MIN_MAG, 32'd0, 32'hFFFF_FFFF, "reset value");
    expect_reg(SMOOTH, 32'd0, 32'hFFFF_FFFF, "reset value");
    expect_reg(PASS_COUNT, 32'd0, 32'hFFFF_FFFF, "reset value");
    expect_reg(SKIP_COUNT, 32'd0, 32'hFFFF_FFFF, "reset value");
    read_info();
    check_unity_corrections("reset value");

    // access types
    write_register(CTRL, 32'hFFFF_FFF8);
    expect_reg(CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL unlisted bits");
    write_register(CTRL, 32'h0000_0006);
    expect_reg(CTRL, 32'h6, 32'hFFFF_FFFF, "CTRL");
    write_register(TARGET, 32'hFFFF_FFFF);
    expect_reg(TARGET, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "TARGET");
    write_register(TARGET, 32'h8123_4567);
    expect_reg(TARGET, 32'h8123_4567, 32'hFFFF_FFFF, "TARGET");
    write_register(MIN_MAG, 32'hFFFF_FFFF);
    expect_reg(MIN_MAG, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "MIN_MAG");
    write_register(MIN_MAG, 32'h7654_3210);
    expect_reg(MIN_MAG, 32'h7654_3210, 32'hFFFF_FFFF, "MIN_MAG");
    write_register(SMOOTH, 32'hFFFF_FFFD);
    expect_reg(SMOOTH, 32'h5, 32'hFFFF_FFFF, "SMOOTH");
    write_register(PASS_COUNT, 32'hFFFF_FFFF);
    write_register(SKIP_COUNT, 32'hFFFF_FFFF);
    write_register(INFO, 32'hFFFF_FFFF);
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(COMMAND, 32'hFFFF_FFFC);
    expect_reg(PASS_COUNT, 32'd0, 32'hFFFF_FFFF, "PASS_COUNT is read only");
    expect_reg(SKIP_COUNT, 32'd0, 32'hFFFF_FFFF, "SKIP_COUNT is read only");
    expect_reg(INFO, 32'(lanes | code_groups << 8), 32'hFFFF_FFFF, "INFO is read only");
    expect_status(32'd0, "STATUS bits are not set by writes");
    expect_reg(COMMAND, 32'd0, 32'hFFFF_FFFF, "COMMAND reads zero");
    write_register(CORRECTION_BASE, 32'h1234_5678);
    write_register(CORRECTION_BASE + 12'h7F, 32'h1234_5678);
    expect_reg(CORRECTION_BASE, UNITY_FACTOR, 32'hFFFF_FFFF, "CORRECTION is read only");
    expect_reg(CORRECTION_BASE + 12'h7F, 32'd0, 32'hFFFF_FFFF, "CORRECTION is read only");
    write_register(NOMINAL_BASE, 32'hA5A5_0001);
    write_register(NOMINAL_BASE + 12'h1FF, 32'h5A5A_0002);
    write_register(NOMINAL_BASE + 12'h0C3, 32'h0123_8003);
    write_register(CODE_BASE, 32'hC3C3_0004);
    write_register(CODE_BASE + 12'h7FF, 32'h3C3C_0005);
    write_register(CODE_BASE + 12'h25A, 32'h7F80_0006);
    expect_reg(NOMINAL_BASE, 32'hA5A5_0001, 32'hFFFF_FFFF, "NOMINAL");
    expect_reg(NOMINAL_BASE + 12'h1FF, 32'h5A5A_0002, 32'hFFFF_FFFF, "NOMINAL");
    expect_reg(NOMINAL_BASE + 12'h0C3, 32'h0123_8003, 32'hFFFF_FFFF, "NOMINAL");
    expect_reg(CODE_BASE, 32'hC3C3_0004, 32'hFFFF_FFFF, "CODE");
    expect_reg(CODE_BASE + 12'h7FF, 32'h3C3C_0005, 32'hFFFF_FFFF, "CODE");
    expect_reg(CODE_BASE + 12'h25A, 32'h7F80_0006, 32'hFFFF_FFFF, "CODE");

    // unmapped addresses read zero and change nothing
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hFFFF_FFFF);
      expect_reg(unmapped[index], 32'd0, 32'hFFFF_FFFF, "unmapped address");
    end
    expect_status(32'd0, "unmapped accesses");
    expect_reg(CTRL, 32'h6, 32'hFFFF_FFFF, "after unmapped accesses");
    expect_reg(TARGET, 32'h8123_4567, 32'hFFFF_FFFF, "after unmapped accesses");
    expect_reg(MIN_MAG, 32'h7654_3210, 32'hFFFF_FFFF, "after unmapped accesses");
    expect_reg(SMOOTH, 32'h5, 32'hFFFF_FFFF, "after unmapped accesses");
    write_register(CTRL, 32'd0);

    // windows close during a pass; the DFE sends nothing, so the pass waits in capture
    write_register(COMMAND, START);
    expect_status(BUSY, "pass started");
    expect_reg(CORRECTION_BASE + 12'h04, 32'd0, 32'hFFFF_FFFF, "CORRECTION closed");
    expect_status(BUSY | ACCESS_ERROR, "CORRECTION read in a pass");
    write_register(STATUS, ACCESS_ERROR);
    expect_status(BUSY, "ACCESS_ERROR cleared");
    expect_reg(NOMINAL_BASE + 12'h0C3, 32'd0, 32'hFFFF_FFFF, "NOMINAL closed");
    expect_status(BUSY | ACCESS_ERROR, "NOMINAL read in a pass");
    write_register(STATUS, ACCESS_ERROR);
    write_register(NOMINAL_BASE + 12'h0C3, 32'hDEAD_BEEF);
    expect_status(BUSY | ACCESS_ERROR, "NOMINAL write in a pass");
    write_register(STATUS, ACCESS_ERROR);
    expect_reg(CODE_BASE + 12'h25A, 32'd0, 32'hFFFF_FFFF, "CODE closed");
    expect_status(BUSY | ACCESS_ERROR, "CODE read in a pass");
    write_register(STATUS, ACCESS_ERROR);
    write_register(CODE_BASE + 12'h25A, 32'hDEAD_BEEF);
    expect_status(BUSY | ACCESS_ERROR, "CODE write in a pass");
    write_register(STATUS, ACCESS_ERROR);
    write_register(CORRECTION_BASE + 12'h04, 32'hDEAD_BEEF);
    expect_status(BUSY | ACCESS_ERROR, "CORRECTION write in a pass");
    write_register(STATUS, ACCESS_ERROR);

    // the other registers stay open
    write_register(TARGET, 32'h0000_CAFE);
    expect_reg(TARGET, 32'h0000_CAFE, 32'hFFFF_FFFF, "TARGET in a pass");
    expect_reg(PASS_COUNT, 32'd0, 32'hFFFF_FFFF, "PASS_COUNT in a pass");
    expect_reg(12'h009, 32'd0, 32'hFFFF_FFFF, "unmapped address in a pass");
    expect_status(BUSY, "registers in a pass");

    // start while busy, then abort with both bits
    write_register(COMMAND, START);
    expect_status(BUSY | ACCESS_ERROR, "start in a pass");
    write_register(STATUS, ACCESS_ERROR);
    write_register(COMMAND, START | ABORT);
    expect_status(ABORTED, "start and abort in a pass");
    expect_idle_ports("start and abort in a pass");
    expect_reg(PASS_COUNT, 32'd0, 32'hFFFF_FFFF, "aborted pass");

    // W1C: zero keeps a bit, one clears it
    write_register(STATUS, 32'hFFFF_FFEF);
    expect_status(ABORTED, "STATUS written with ABORTED clear");
    write_register(STATUS, ABORTED);
    expect_status(32'd0, "STATUS written with ABORTED set");

    // the windows kept their words
    expect_reg(NOMINAL_BASE + 12'h0C3, 32'h0123_8003, 32'hFFFF_FFFF, "NOMINAL after a closed write");
    expect_reg(CODE_BASE + 12'h25A, 32'h7F80_0006, 32'hFFFF_FFFF, "CODE after a closed write");
    expect_reg(CORRECTION_BASE + 12'h04, UNITY_FACTOR, 32'hFFFF_FFFF, "CORRECTION after a closed write");
    expect_status(32'd0, "window reads when idle");

    // abort while idle does nothing; both bits while idle start a pass
    write_register(COMMAND, ABORT);
    expect_status(32'd0, "abort while idle");
    write_register(COMMAND, START | ABORT);
    expect_status(BUSY, "start and abort while idle");
    write_register(COMMAND, ABORT);
    expect_status(ABORTED, "abort");
    write_register(STATUS, ABORTED);
    expect_status(32'd0, "registers end");
  endtask

  // run selection
  initial begin
    int limit_ns;

    errors = 0;
    lanes = 0;
    code_groups = 0;
    last_weight_time = 0.0;
    ack_rise_time = 0.0;
    irq_rise_time = 0.0;
    init = 1'b1;
    checks_on = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    source_enable = 1'b0;
    source_last_record = 4'd0;
    source_gaps = 1'b0;
    sink_mode = READY_HIGH;
    sink_restart = 1'b0;
    sink_restart_record = 4'd0;
    sink_check_values = 1'b1;
    sink_check_beams = 1'b0;
    sink_limited = 1'b0;
    sink_allowed = 10'd0;
    for (int port = 0; port < 2; port++) begin
      source_stop_record[port] = 4'd0;
      source_stop_beat[port] = NO_STOP;
      source_fault_kind[port] = FAULT_NONE;
      source_fault_record[port] = 4'd0;
      source_fault_beat[port] = 10'd0;
      extra_beats[port] = 0;
    end
    foreach (block_end_cycle[record, port]) block_end_cycle[record][port] = 0;
    foreach (update_cycles[record]) update_cycles[record] = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    foreach (case_words[index]) case_words[index] = 32'd0;
    if (test_name != "registers") begin
      $readmemh($sformatf("tests/cases/%s.hex", test_name), case_words);
      if (case_words[0] != MAGIC) begin
        fail($sformatf("tests/cases/%s.hex is missing or unreadable", test_name));
      end
    end

    reset_all();
    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "framing": run_framing();
      "abort": run_abort();
      "irq_ready": run_irq_ready();
      "skips": run_skips();
      "registers": run_registers();
      "words": run_words();
      default: fail($sformatf("unknown run +test=%s", test_name));
    endcase

    errors += master_errors + sink_errors + checker_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(20ms);
    $error("watchdog: %s still running at %0t", test_name, $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
