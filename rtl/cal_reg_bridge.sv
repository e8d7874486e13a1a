module cal_reg_bridge (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        test_enable,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        access_req,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        irq_level
);

  // port input registers
  logic        req_in;
  logic        write_in;
  logic [11:0] addr_in;
  logic [31:0] wdata_in;

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  always_ff @(posedge clk_reg) begin
    write_in <= reg_write;
    addr_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // held access fields
  logic        held_clk;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;

  // request level
  logic request;
  logic ack_sync;
  logic take;
  logic answer;
  logic absorb;
  logic again;
  logic redo;
  logic [1:0] answered;
  logic core_in_reset;
  logic core_in_reset_last;

  assign take = req_in & ~request & ~ack_sync & ~reg_ack;
  assign answer = request & ack_sync & ~redo;
  assign absorb = request & ack_sync & redo & ~core_in_reset;

  // the register clock learns of a core reset two edges late, so an acknowledge given at the edge
  // that sees it or at the two before may follow the reset; a write so acknowledged is sent to the
  // core again, while a read has already returned its word and is complete
  assign again = core_in_reset & ~core_in_reset_last & held_write & (answer | (|answered));

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      redo <= 1'b0;
      answered <= '0;
      core_in_reset_last <= 1'b0;
    end else begin
      answered <= {answered[0], answer};
      core_in_reset_last <= core_in_reset;
      if (take || again) begin
        request <= 1'b1;
      end else if (answer || absorb) begin
        request <= 1'b0;
      end
      if (again) begin
        redo <= 1'b1;
      end else if (absorb) begin
        redo <= 1'b0;
      end
    end
  end

  // held fields load when an access is taken
  cal_clock_gate u_held_gate (
    .clk(clk_reg),
    .enable(take),
    .test_enable(test_enable),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= write_in;
    held_addr <= addr_in;
    held_wdata <= wdata_in;
  end

  assign access_write = held_write;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;

  // request into the core
  logic request_sync;
  logic start;
  logic issued;
  logic pending;
  logic ack_level;

  cal_sync u_req_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_sync)
  );

  // after a core reset no access starts until the register clock has seen that reset come and go,
  // by when it has decided which access to send again
  logic reset_echo;
  logic echo_seen;
  logic armed;

  cal_sync u_reset_echo_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(core_in_reset),
    .q(reset_echo)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      echo_seen <= 1'b0;
      armed <= 1'b0;
    end else begin
      echo_seen <= echo_seen | reset_echo;
      armed <= armed | (echo_seen & ~reset_echo);
    end
  end

  // an access left pending by a register reset completes before the next one starts, unacknowledged
  assign start = request_sync & armed & ~issued & ~pending;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_req <= 1'b0;
      issued <= 1'b0;
      pending <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      access_req <= start;
      issued <= request_sync & (issued | start);
      pending <= (pending | start) & ~access_done;
      ack_level <= request_sync & (ack_level | (access_done & issued));
    end
  end

  // held read data
  logic        rdata_clk;
  logic [31:0] held_rdata;

  cal_clock_gate u_rdata_gate (
    .clk(clk_core),
    .enable(access_done),
    .test_enable(test_enable),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    held_rdata <= access_rdata;
  end

  // acknowledge back to the register port
  cal_sync u_ack_sync (
    .clk(clk_reg),
    .rst_n(reg_rst_n),
    .d(ack_level),
    .q(ack_sync)
  );

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (answer) begin
      reg_ack <= 1'b1;
    end else if (!req_in && !ack_sync) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (answer) begin
      reg_rdata <= held_rdata;
    end
  end

  // core reset into the register clock
  // the hold stretches a core reset of any length over two register edges, and the two-flop
  // synchronizer behind it lets every register-clock load see it change at the same edge
  logic core_hold_n;

  cal_reset_sync u_core_reset_hold (
    .clk(clk_reg),
    .rst_in_n(core_rst_n & reg_rst_n),
    .test_mode(test_enable),
    .rst_out_n(core_hold_n)
  );

  cal_sync u_core_reset_sync (
    .clk(clk_reg),
    .rst_n(reg_rst_n),
    .d(~core_hold_n),
    .q(core_in_reset)
  );

  // interrupt
  logic irq_sync;

  cal_sync u_irq_sync (
    .clk(clk_reg),
    .rst_n(reg_rst_n),
    .d(irq_level),
    .q(irq_sync)
  );

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= irq_sync;
    end
  end

endmodule
