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

  int accesses;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'd0;
    reg_wdata = 32'd0;
    errors = 0;
    accesses = 0;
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

endmodule
