module cal_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        access_req,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  output logic        cfg_continuous,
  output logic [31:0] cfg_target,
  output logic [31:0] cfg_min_mag,
  output logic [2:0]  cfg_smooth,
  output logic        cmd_start,
  output logic        cmd_abort,
  output logic        irq_level,

  input  logic        busy,
  input  logic        filling,
  input  logic        pass_start,
  input  logic        done_pulse,
  input  logic        error_pulse,
  input  logic        aborted_pulse,
  input  logic        skip_pulse,

  output logic        code_req,
  output logic        code_write,
  output logic [10:0] code_addr,
  output logic [31:0] code_wdata,
  input  logic        code_ack,
  input  logic [31:0] code_rdata,

  output logic        nominal_req,
  output logic        nominal_write,
  output logic [8:0]  nominal_addr,
  output logic [31:0] nominal_wdata,
  input  logic        nominal_ack,
  input  logic [31:0] nominal_rdata,

  output logic        correction_req,
  output logic [6:0]  correction_addr,
  input  logic        correction_ack,
  input  logic [31:0] correction_rdata
);

  localparam int GROUPS = (32 + LANES - 1) / LANES;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_COMMAND = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_TARGET = 12'h003;
  localparam logic [11:0] ADDR_MIN_MAG = 12'h004;
  localparam logic [11:0] ADDR_SMOOTH = 12'h005;
  localparam logic [11:0] ADDR_PASS_COUNT = 12'h006;
  localparam logic [11:0] ADDR_SKIP_COUNT = 12'h007;
  localparam logic [11:0] ADDR_INFO = 12'h008;

  localparam logic [31:0] INFO_VALUE = {19'd0, 5'(GROUPS), 4'd0, 4'(LANES)};

  // address decode
  logic select_ctrl;
  logic select_command;
  logic select_status;
  logic select_target;
  logic select_min_mag;
  logic select_smooth;
  logic select_pass_count;
  logic select_skip_count;
  logic select_info;
  logic select_correction;
  logic select_nominal;
  logic select_code;

  assign select_ctrl = access_addr == ADDR_CTRL;
  assign select_command = access_addr == ADDR_COMMAND;
  assign select_status = access_addr == ADDR_STATUS;
  assign select_target = access_addr == ADDR_TARGET;
  assign select_min_mag = access_addr == ADDR_MIN_MAG;
  assign select_smooth = access_addr == ADDR_SMOOTH;
  assign select_pass_count = access_addr == ADDR_PASS_COUNT;
  assign select_skip_count = access_addr == ADDR_SKIP_COUNT;
  assign select_info = access_addr == ADDR_INFO;
  assign select_correction = access_addr[11:7] == 5'b00010;
  assign select_nominal = access_addr[11:9] == 3'b010;
  assign select_code = access_addr[11];

  // pass state
  logic busy_q;
  logic filling_q;
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      filling_q <= 1'b0;
    end else begin
      busy_q <= busy;
      filling_q <= filling;
    end
  end

  // STATUS.BUSY reads busy_q so that it falls in the cycle in which DONE is set, and
  // starts and window accesses are refused while either copy is high
  assign running = busy | busy_q;

  // access kinds
  logic register_write;
  logic window_open;
  logic window_closed;
  logic command_write;
  logic start_refused;

  assign register_write = access_req & access_write;
  assign window_open = access_req & ~running & (select_code | select_nominal | (select_correction & ~access_write));
  assign window_closed = access_req & running & (select_code | select_nominal | select_correction);
  assign command_write = register_write & select_command;
  assign start_refused = command_write & access_wdata[0] & ~access_wdata[1] & running;

  // configuration
  logic ctrl_continuous;
  logic ctrl_irq_done;
  logic ctrl_irq_error;
  logic ctrl_continuous_next;
  logic ctrl_irq_done_next;
  logic ctrl_irq_error_next;

  always_comb begin
    ctrl_continuous_next = ctrl_continuous;
    ctrl_irq_done_next = ctrl_irq_done;
    ctrl_irq_error_next = ctrl_irq_error;
    if (register_write && select_ctrl) begin
      ctrl_continuous_next = access_wdata[0];
      ctrl_irq_done_next = access_wdata[1];
      ctrl_irq_error_next = access_wdata[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_continuous <= 1'b0;
      ctrl_irq_done <= 1'b0;
      ctrl_irq_error <= 1'b0;
    end else begin
      ctrl_continuous <= ctrl_continuous_next;
      ctrl_irq_done <= ctrl_irq_done_next;
      ctrl_irq_error <= ctrl_irq_error_next;
    end
  end

  // target, minimum magnitude and smoothing, clocked only on their writes
  logic config_load;
  logic config_clk;

  assign config_load = register_write & (select_target | select_min_mag | select_smooth);

  cal_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_load),
    .test_enable(test_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_target <= '0;
      cfg_min_mag <= '0;
      cfg_smooth <= '0;
    end else begin
      if (register_write && select_target) begin
        cfg_target <= access_wdata;
      end
      if (register_write && select_min_mag) begin
        cfg_min_mag <= access_wdata;
      end
      if (register_write && select_smooth) begin
        cfg_smooth <= access_wdata[2:0];
      end
    end
  end

  assign cfg_continuous = ctrl_continuous;

  // commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_start <= 1'b0;
      cmd_abort <= 1'b0;
    end else begin
      cmd_start <= command_write & access_wdata[0] & ~running;
      cmd_abort <= command_write & access_wdata[1] & running;
    end
  end

  // status, set wins over a clear in the same cycle
  logic status_clear;
  logic [4:1] clear_bits;
  logic status_done;
  logic status_frame_error;
  logic status_access_error;
  logic status_aborted;
  logic status_done_next;
  logic status_frame_error_next;
  logic status_access_error_next;
  logic status_aborted_next;

  assign status_clear = register_write & select_status;
  assign clear_bits = {4{status_clear}} & access_wdata[4:1];

  always_comb begin
    status_done_next = done_pulse | (status_done & ~clear_bits[1]);
    status_frame_error_next = error_pulse | (status_frame_error & ~clear_bits[2]);
    status_access_error_next = start_refused | window_closed | (status_access_error & ~clear_bits[3]);
    status_aborted_next = aborted_pulse | (status_aborted & ~clear_bits[4]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_frame_error <= 1'b0;
      status_access_error <= 1'b0;
      status_aborted <= 1'b0;
      irq_level <= 1'b0;
    end else begin
      status_done <= status_done_next;
      status_frame_error <= status_frame_error_next;
      status_access_error <= status_access_error_next;
      status_aborted <= status_aborted_next;
      irq_level <= (status_done_next & ctrl_irq_done_next) | (status_frame_error_next & ctrl_irq_error_next);
    end
  end

  // counters
  logic [15:0] pass_count;
  logic [6:0]  skip_count;
  logic        count_clk;

  cal_clock_gate u_count_gate (
    .clk(clk),
    .enable(done_pulse | pass_start | skip_pulse),
    .test_enable(test_enable),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= '0;
      skip_count <= '0;
    end else begin
      if (done_pulse) begin
        pass_count <= pass_count + 16'd1;
      end
      if (pass_start) begin
        skip_count <= '0;
      end else if (skip_pulse) begin
        skip_count <= skip_count + 7'd1;
      end
    end
  end

  // register read data, zero for the windows and unlisted addresses
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (select_ctrl) begin
      register_value[2:0] = {ctrl_irq_error, ctrl_irq_done, ctrl_continuous};
    end
    if (select_status) begin
      register_value[5:0] = {filling_q, status_aborted, status_access_error, status_frame_error, status_done, busy_q};
    end
    if (select_target) begin
      register_value = cfg_target;
    end
    if (select_min_mag) begin
      register_value = cfg_min_mag;
    end
    if (select_smooth) begin
      register_value[2:0] = cfg_smooth;
    end
    if (select_pass_count) begin
      register_value[15:0] = pass_count;
    end
    if (select_skip_count) begin
      register_value[6:0] = skip_count;
    end
    if (select_info) begin
      register_value = INFO_VALUE;
    end
  end

  // window requests, a one-cycle pulse with the fields held until the acknowledge
  logic        code_pending;
  logic        nominal_pending;
  logic        correction_pending;
  logic        correction_wait;
  logic        window_write;
  logic [10:0] window_addr;
  logic [31:0] window_wdata;
  logic        window_ack;
  logic [31:0] window_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_req <= 1'b0;
      nominal_req <= 1'b0;
      correction_req <= 1'b0;
      code_pending <= 1'b0;
      nominal_pending <= 1'b0;
      correction_pending <= 1'b0;
      correction_wait <= 1'b0;
    end else begin
      code_req <= window_open & select_code;
      if (window_open && select_code) begin
        code_pending <= 1'b1;
      end else if (code_ack) begin
        code_pending <= 1'b0;
      end

      nominal_req <= window_open & select_nominal;
      if (window_open && select_nominal) begin
        nominal_pending <= 1'b1;
      end else if (nominal_ack) begin
        nominal_pending <= 1'b0;
      end

      // a correction read during the post-reset fill waits for the fill to end
      correction_req <= ((window_open & select_correction) | correction_wait) & ~filling;
      if (window_open && select_correction) begin
        correction_wait <= filling;
        correction_pending <= 1'b1;
      end else begin
        if (!filling) begin
          correction_wait <= 1'b0;
        end
        if (correction_ack) begin
          correction_pending <= 1'b0;
        end
      end
    end
  end

  // the fields are copied, so that a new access taken after a register reset cannot change a pending one
  logic access_clk;

  cal_clock_gate u_access_gate (
    .clk(clk),
    .enable(access_req),
    .test_enable(test_enable),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (access_req) begin
      window_write <= access_write;
      window_addr <= access_addr[10:0];
      window_wdata <= access_wdata;
    end
  end

  assign code_write = window_write;
  assign code_addr = window_addr;
  assign code_wdata = window_wdata;
  assign nominal_write = window_write;
  assign nominal_addr = window_addr[8:0];
  assign nominal_wdata = window_wdata;
  assign correction_addr = window_addr[6:0];

  assign window_ack = (code_pending & code_ack)
                    | (nominal_pending & nominal_ack)
                    | (correction_pending & correction_ack);

  always_comb begin
    window_rdata = correction_rdata;
    if (code_pending) begin
      window_rdata = code_rdata;
    end
    if (nominal_pending) begin
      window_rdata = nominal_rdata;
    end
  end

  // completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (access_req & ~window_open) | window_ack;
    end
  end

  logic rdata_clk;

  cal_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(window_ack | access_req),
    .test_enable(test_enable),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (window_ack) begin
      access_rdata <= window_rdata;
    end else if (access_req) begin
      access_rdata <= register_value;
    end
  end

endmodule
