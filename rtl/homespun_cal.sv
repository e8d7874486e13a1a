module homespun_cal #(
  parameter int LANES = 3
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic [31:0] cap0_tdata,
  input  logic        cap0_tvalid,
  input  logic        cap0_tlast,
  input  logic        cap0_tuser,
  output logic        cap0_tready,

  input  logic [31:0] cap1_tdata,
  input  logic        cap1_tvalid,
  input  logic        cap1_tlast,
  input  logic        cap1_tuser,
  output logic        cap1_tready,

  output logic [31:0] wgt_data,
  output logic [8:0]  wgt_index,
  output logic        wgt_valid,
  input  logic        wgt_ready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  // the chain inputs are stitched in the layout, so nothing reads them here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // resets and test control
  logic core_rst_n;
  logic reg_rst_n;
  logic test_enable;

  cal_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  cal_reset_sync u_reg_reset (
    .clk(clk_reg),
    .rst_in_n(rst_reg_n),
    .test_mode(test_mode),
    .rst_out_n(reg_rst_n)
  );

  assign test_enable = scan_en | test_mode;

  // pass control
  logic       cmd_start;
  logic       cmd_abort;
  logic       cfg_continuous;
  logic       est_fill_busy;
  logic       corr_fill_busy;
  logic       filling;
  logic       busy;
  logic       pass_start;
  logic       pass_abort;
  logic       done_pulse;
  logic       error_pulse;
  logic       aborted_pulse;
  logic       capture_arm;
  logic       capture_stop;
  logic       capture_done;
  logic       frame_error;
  logic       step_valid;
  logic       step_port;
  logic [2:0] step_subband;
  logic [3:0] step_group;
  logic [6:0] step_chip;
  logic       solver_all_done;
  logic       solver_idle;
  logic       renorm_idle;
  logic       renorm_start;
  logic       renorm_done;

  cal_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .cmd_start(cmd_start),
    .cmd_abort(cmd_abort),
    .cfg_continuous(cfg_continuous),
    .est_fill_busy(est_fill_busy),
    .corr_fill_busy(corr_fill_busy),
    .filling(filling),
    .busy(busy),
    .pass_start(pass_start),
    .pass_abort(pass_abort),
    .done_pulse(done_pulse),
    .error_pulse(error_pulse),
    .aborted_pulse(aborted_pulse),
    .capture_arm(capture_arm),
    .capture_stop(capture_stop),
    .capture_done(capture_done),
    .frame_error(frame_error),
    .step_valid(step_valid),
    .step_port(step_port),
    .step_subband(step_subband),
    .step_group(step_group),
    .step_chip(step_chip),
    .solver_all_done(solver_all_done),
    .solver_idle(solver_idle),
    .renorm_idle(renorm_idle),
    .renorm_start(renorm_start),
    .renorm_done(renorm_done)
  );

  // capture writer
  logic [31:0] sample_data;

  cal_capture u_capture (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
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
    .capture_arm(capture_arm),
    .capture_stop(capture_stop),
    .filling(filling),
    .capture_done(capture_done),
    .frame_error(frame_error),
    .read_valid(step_valid),
    .read_port(step_port),
    .read_subband(step_subband),
    .read_sample(step_chip),
    .read_data(sample_data)
  );

  // correlator bank
  logic                   result_valid;
  logic                   result_port;
  logic [2:0]             result_subband;
  logic [3:0]             result_group;
  logic [LANES*32-1:0]    result_i;
  logic [LANES*32-1:0]    result_q;
  logic                   code_req;
  logic                   code_write;
  logic [10:0]            code_addr;
  logic [31:0]            code_wdata;
  logic                   code_ack;
  logic [31:0]            code_rdata;

  cal_correlator #(
    .LANES(LANES)
  ) u_correlator (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .step_valid(step_valid),
    .step_port(step_port),
    .step_subband(step_subband),
    .step_group(step_group),
    .step_chip(step_chip),
    .sample_data(sample_data),
    .result_valid(result_valid),
    .result_port(result_port),
    .result_subband(result_subband),
    .result_group(result_group),
    .result_i(result_i),
    .result_q(result_q),
    .code_req(code_req),
    .code_write(code_write),
    .code_addr(code_addr),
    .code_wdata(code_wdata),
    .code_ack(code_ack),
    .code_rdata(code_rdata)
  );

  // estimate memory
  logic        branch_ready;
  logic        est_read_req;
  logic [8:0]  est_read_addr;
  logic        est_read_grant;
  logic        est_read_valid;
  logic [63:0] est_read_data;

  cal_estimate #(
    .LANES(LANES)
  ) u_estimate (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .result_valid(result_valid),
    .result_port(result_port),
    .result_subband(result_subband),
    .result_group(result_group),
    .result_i(result_i),
    .result_q(result_q),
    .fill_busy(est_fill_busy),
    .branch_ready(branch_ready),
    .read_req(est_read_req),
    .read_addr(est_read_addr),
    .read_grant(est_read_grant),
    .read_valid(est_read_valid),
    .read_data(est_read_data)
  );

  // solver
  logic [31:0] cfg_target;
  logic [31:0] cfg_min_mag;
  logic [2:0]  cfg_smooth;
  logic        skip_pulse;
  logic        corr_read_req;
  logic [5:0]  corr_read_addr;
  logic [31:0] corr_read_data;
  logic        correction_req;
  logic [6:0]  correction_addr;
  logic        correction_ack;
  logic [31:0] correction_rdata;

  cal_solver u_solver (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .pass_start(pass_start),
    .pass_abort(pass_abort),
    .branch_ready(branch_ready),
    .est_read_req(est_read_req),
    .est_read_addr(est_read_addr),
    .est_read_grant(est_read_grant),
    .est_read_valid(est_read_valid),
    .est_read_data(est_read_data),
    .cfg_target(cfg_target),
    .cfg_min_mag(cfg_min_mag),
    .cfg_smooth(cfg_smooth),
    .all_done(solver_all_done),
    .idle(solver_idle),
    .skip_pulse(skip_pulse),
    .fill_busy(corr_fill_busy),
    .corr_read_req(corr_read_req),
    .corr_read_addr(corr_read_addr),
    .corr_read_data(corr_read_data),
    .win_req(correction_req),
    .win_addr(correction_addr),
    .win_ack(correction_ack),
    .win_rdata(correction_rdata)
  );

  // renormalizer and weight port
  logic        nominal_req;
  logic        nominal_write;
  logic [8:0]  nominal_addr;
  logic [31:0] nominal_wdata;
  logic        nominal_ack;
  logic [31:0] nominal_rdata;

  cal_renorm u_renorm (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .renorm_start(renorm_start),
    .pass_abort(pass_abort),
    .renorm_done(renorm_done),
    .idle(renorm_idle),
    .corr_read_req(corr_read_req),
    .corr_read_addr(corr_read_addr),
    .corr_read_data(corr_read_data),
    .wgt_data(wgt_data),
    .wgt_index(wgt_index),
    .wgt_valid(wgt_valid),
    .wgt_ready(wgt_ready),
    .win_req(nominal_req),
    .win_write(nominal_write),
    .win_addr(nominal_addr),
    .win_wdata(nominal_wdata),
    .win_ack(nominal_ack),
    .win_rdata(nominal_rdata)
  );

  // registers
  logic        access_req;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        irq_level;

  cal_regs #(
    .LANES(LANES)
  ) u_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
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

  cal_reg_bridge u_bridge (
    .clk_reg(clk_reg),
    .reg_rst_n(reg_rst_n),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .test_enable(test_enable),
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

  // scan outputs
  cal_scan_out #(
    .CHAINS(16)
  ) u_scan_out (
    .test_mode(test_mode),
    .scan_out(scan_out)
  );

endmodule
