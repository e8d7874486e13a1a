`timescale 1ns / 1ps

module tb_register_master (
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  output logic        reg_req,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,

  output int          errors
);

  localparam int ACK_TIMEOUT = 2000;

  // drive and sample away from the clock edge, so that no simulator sees a race with the design's flops
  localparam realtime DRIVE_DELAY = 1.0;

  // the expected word is checked this long after each edge, before any driver moves
  localparam realtime SAMPLE_DELAY = 0.1;

  int accesses;

  logic        expecting;
  logic [31:0] expected_word;
  logic [31:0] expected_mask;
  int          expected_cycles;
  logic        expected_failed;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    errors = 0;
    accesses = 0;
    expecting = 1'b0;
    expected_word = 32'd0;
    expected_mask = 32'd0;
    expected_cycles = 0;
    expected_failed = 1'b0;
  end

  // read data in every cycle of the acknowledge
  always @(posedge clk_reg) begin
    #(SAMPLE_DELAY);
    if (expecting && rst_reg_n && reg_ack) begin
      expected_cycles++;
      if (!expected_failed && (reg_rdata & expected_mask) !== (expected_word & expected_mask)) begin
        $error("register master: read of 0x%03h gives %h in cycle %0d of reg_ack, expected %h under mask %h",
               reg_addr, reg_rdata, expected_cycles, expected_word, expected_mask);
        errors++;
        expected_failed = 1'b1;
      end
    end
  end

  // the requester shares rst_reg_n, so a register reset drops the request
  always @(negedge rst_reg_n) begin
    reg_req = 1'b0;
  end

  // done is low when a register reset ended the transfer before it was acknowledged
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic done);
    int cycles;

    read_data = 32'd0;
    done = 1'b0;
    @(posedge clk_reg);
    #(DRIVE_DELAY);
    if (!rst_reg_n) begin
      return;
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'd0;
    reg_req = 1'b1;
    accesses++;

    cycles = 0;
    do begin
      @(posedge clk_reg);
      #(DRIVE_DELAY);
      cycles++;
      if (!rst_reg_n) begin
        return;
      end
      if (cycles > ACK_TIMEOUT) begin
        $error("register master: no acknowledge %0d cycles after a %s of 0x%03h", ACK_TIMEOUT,
               write ? "write" : "read", address);
        errors++;
        reg_req = 1'b0;
        return;
      end
    end while (!reg_ack);
    read_data = reg_rdata;

    // every fourth access holds reg_req two cycles past the acknowledge
    if (accesses % 4 == 0) begin
      repeat (2) begin
        @(posedge clk_reg);
        #(DRIVE_DELAY);
      end
    end
    reg_req = 1'b0;

    cycles = 0;
    do begin
      @(posedge clk_reg);
      #(DRIVE_DELAY);
      cycles++;
      if (!rst_reg_n) begin
        return;
      end
      if (cycles > ACK_TIMEOUT) begin
        $error("register master: reg_ack still high %0d cycles after reg_req fell (0x%03h)",
               ACK_TIMEOUT, address);
        errors++;
        return;
      end
    end while (reg_ack);
    done = 1'b1;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic done;
    transfer(1'b1, address, data, unused, done);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic done;
    transfer(1'b0, address, 32'd0, data, done);
  endtask

  // a read whose word is compared with the expected one in each cycle while reg_ack is high
  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             output logic [31:0] data);
    logic done;
    expected_word = expected;
    expected_mask = mask;
    expected_cycles = 0;
    expected_failed = 1'b0;
    expecting = 1'b1;
    transfer(1'b0, address, 32'd0, data, done);
    expecting = 1'b0;
    if (done && expected_cycles == 0) begin
      $error("register master: read of 0x%03h completed with no cycle of reg_ack checked", address);
      errors++;
    end
  endtask

endmodule
