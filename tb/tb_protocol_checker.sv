`timescale 1ns / 1ps

module tb_protocol_checker (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        enable,

  input  logic        cap0_tready,
  input  logic        cap1_tready,
  input  logic [31:0] wgt_data,
  input  logic [8:0]  wgt_index,
  input  logic        wgt_valid,
  input  logic        wgt_ready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_irq,
  input  logic [15:0] scan_out,

  output int          errors
);

  localparam int FILL_CYCLES = 512;
  localparam int MIN_ACK_CYCLES = 4;

  logic        weight_waiting;
  logic [31:0] waiting_data;
  logic [8:0]  waiting_index;
  int          since_core_reset;

  logic        previous_req;
  logic        previous_ack;
  logic [31:0] previous_rdata;
  logic        previous_write;
  logic [11:0] previous_addr;
  logic [31:0] previous_wdata;
  int          request_cycles;

  initial begin
    errors = 0;
    weight_waiting = 1'b0;
    since_core_reset = 0;
    previous_req = 1'b0;
    previous_ack = 1'b0;
    request_cycles = 0;
  end

  // core side
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      since_core_reset <= 0;
      weight_waiting <= 1'b0;
    end else if (since_core_reset < FILL_CYCLES) begin
      since_core_reset <= since_core_reset + 1;
    end

    if (enable) begin
      if ($isunknown({cap0_tready, cap1_tready, wgt_valid})) begin
        $error("checker: tready or wgt_valid unknown after reset");
        errors++;
      end
      if (!rst_core_n && (cap0_tready || cap1_tready || wgt_valid)) begin
        $error("checker: tready %b%b or wgt_valid %b high in core reset", cap1_tready, cap0_tready, wgt_valid);
        errors++;
      end
      if (rst_core_n && since_core_reset < FILL_CYCLES && (cap0_tready || cap1_tready)) begin
        $error("checker: tready %b%b high %0d cycles after the core reset, inside the memory fill",
               cap1_tready, cap0_tready, since_core_reset);
        errors++;
      end

      // a waiting weight holds until it transfers
      if (rst_core_n && weight_waiting && !(wgt_valid && wgt_data === waiting_data && wgt_index === waiting_index)) begin
        $error("checker: weight %0d (%h) changed to valid %b index %0d data %h before it transferred",
               waiting_index, waiting_data, wgt_valid, wgt_index, wgt_data);
        errors++;
      end
      if (scan_out !== 16'd0) begin
        $error("checker: scan_out %h with test_mode low", scan_out);
        errors++;
      end
    end
    if (rst_core_n) begin
      weight_waiting <= wgt_valid && !wgt_ready;
      waiting_data <= wgt_data;
      waiting_index <= wgt_index;
    end
  end

  // outputs come from flip-flops, so they move only on an edge of their clock or at a reset
  realtime core_edge;
  realtime reg_edge;
  realtime reset_edge;

  initial begin
    core_edge = 0.0;
    reg_edge = 0.0;
    reset_edge = 0.0;
  end

  always @(posedge clk_core) core_edge = $realtime;
  always @(posedge clk_reg) reg_edge = $realtime;
  always @(negedge rst_core_n or negedge rst_reg_n) reset_edge = $realtime;

  always @(cap0_tready or cap1_tready or wgt_valid or wgt_data or wgt_index) begin
    if (enable && $realtime != core_edge && $realtime != reset_edge) begin
      $error("checker: a clk_core output moved between clock edges");
      errors++;
    end
  end

  always @(reg_ack or reg_rdata or reg_irq) begin
    if (enable && $realtime != reg_edge && $realtime != reset_edge) begin
      $error("checker: a clk_reg output moved between clock edges");
      errors++;
    end
  end

  // register side
  always @(posedge clk_reg) begin
    if (enable) begin
      if ($isunknown({reg_ack, reg_irq})) begin
        $error("checker: reg_ack or reg_irq unknown after reset");
        errors++;
      end
      if (!rst_reg_n && (reg_ack || reg_irq)) begin
        $error("checker: reg_ack %b or reg_irq %b high in register reset", reg_ack, reg_irq);
        errors++;
      end
      if (rst_reg_n) begin
        if (reg_ack && !previous_ack && !previous_req) begin
          $error("checker: reg_ack rose without a request");
          errors++;
        end
        if (reg_ack && !previous_ack && request_cycles < MIN_ACK_CYCLES) begin
          $error("checker: reg_ack rose %0d cycles after reg_req, at least %0d expected", request_cycles, MIN_ACK_CYCLES);
          errors++;
        end
        if (!reg_ack && previous_ack && previous_req) begin
          $error("checker: reg_ack fell while reg_req was high");
          errors++;
        end
        if (reg_ack && previous_ack && reg_rdata !== previous_rdata) begin
          $error("checker: reg_rdata moved from %h to %h while reg_ack was high", previous_rdata, reg_rdata);
          errors++;
        end
        if (reg_ack && !reg_write && $isunknown(reg_rdata)) begin
          $error("checker: reg_rdata unknown while reg_ack is high after a read");
          errors++;
        end
        if (reg_req && previous_req && {reg_write, reg_addr, reg_wdata} !== {previous_write, previous_addr, previous_wdata}) begin
          $error("checker: request fields moved while reg_req was high");
          errors++;
        end
      end
    end
    previous_req <= reg_req && rst_reg_n;
    previous_ack <= reg_ack;
    previous_rdata <= reg_rdata;
    previous_write <= reg_write;
    previous_addr <= reg_addr;
    previous_wdata <= reg_wdata;
    if (!reg_req) begin
      request_cycles <= 0;
    end else if (!reg_ack) begin
      request_cycles <= request_cycles + 1;
    end
  end

endmodule
