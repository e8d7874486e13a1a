module cal_sequencer #(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cmd_start,
  input  logic       cmd_abort,
  input  logic       cfg_continuous,
  input  logic       est_fill_busy,
  input  logic       corr_fill_busy,
  output logic       filling,
  output logic       busy,
  output logic       pass_start,
  output logic       pass_abort,
  output logic       done_pulse,
  output logic       error_pulse,
  output logic       aborted_pulse,
  output logic       capture_arm,
  output logic       capture_stop,
  input  logic       capture_done,
  input  logic       frame_error,
  output logic       step_valid,
  output logic       step_port,
  output logic [2:0] step_subband,
  output logic [3:0] step_group,
  output logic [6:0] step_chip,
  input  logic       solver_all_done,
  input  logic       solver_idle,
  input  logic       renorm_idle,
  output logic       renorm_start,
  input  logic       renorm_done
);

  localparam int GROUPS = (32 + LANES - 1) / LANES;
  localparam logic [3:0] LAST_GROUP = 4'(GROUPS - 1);
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    CORRELATE,
    SOLVE,
    RENORM,
    ABORT
  } state_t;

  state_t state;
  logic restart;
  logic [3:0] settle;
  logic chip_end;
  logic group_end;
  logic subband_end;
  logic last_step;

  // the capture writer is armed and stopped by the same pulses that the other units see
  assign capture_arm = pass_start;
  assign capture_stop = pass_abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b1;
    end else begin
      filling <= est_fill_busy | corr_fill_busy;
    end
  end

  // correlation schedule
  assign chip_end = step_chip == 7'd127;
  assign group_end = step_group == LAST_GROUP;
  assign subband_end = step_subband == 3'd7;
  assign last_step = step_port & subband_end & group_end & chip_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_port <= 1'b0;
      step_subband <= 3'd0;
      step_group <= 4'd0;
      step_chip <= 7'd0;
    end else if (state == CAPTURE) begin
      step_valid <= capture_done & ~frame_error & ~cmd_abort;
      step_port <= 1'b0;
      step_subband <= 3'd0;
      step_group <= 4'd0;
      step_chip <= 7'd0;
    end else if (step_valid) begin
      step_valid <= ~last_step & ~cmd_abort;
      step_chip <= step_chip + 7'd1;
      if (chip_end) begin
        step_group <= group_end ? 4'd0 : step_group + 4'd1;
      end
      if (chip_end & group_end) begin
        step_subband <= step_subband + 3'd1;
      end
      if (chip_end & group_end & subband_end) begin
        step_port <= ~step_port;
      end
    end
  end

  // pass control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      restart <= 1'b0;
      settle <= 4'd0;
      pass_start <= 1'b0;
      pass_abort <= 1'b0;
      done_pulse <= 1'b0;
      error_pulse <= 1'b0;
      aborted_pulse <= 1'b0;
      renorm_start <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      pass_abort <= 1'b0;
      done_pulse <= 1'b0;
      error_pulse <= 1'b0;
      aborted_pulse <= 1'b0;
      renorm_start <= 1'b0;

      case (state)
        IDLE: begin
          if (cmd_start | restart) begin
            state <= CAPTURE;
            busy <= 1'b1;
            restart <= 1'b0;
            pass_start <= 1'b1;
          end
        end

        // a framing error ends the pass before anything is written, so it needs no drain
        CAPTURE: begin
          if (frame_error) begin
            state <= IDLE;
            busy <= 1'b0;
            error_pulse <= 1'b1;
          end else if (cmd_abort) begin
            state <= ABORT;
            settle <= SETTLE_CYCLES;
            pass_abort <= 1'b1;
          end else if (capture_done) begin
            state <= CORRELATE;
          end
        end

        CORRELATE: begin
          if (cmd_abort) begin
            state <= ABORT;
            settle <= SETTLE_CYCLES;
            pass_abort <= 1'b1;
          end else if (last_step) begin
            state <= SOLVE;
          end
        end

        SOLVE: begin
          if (cmd_abort) begin
            state <= ABORT;
            settle <= SETTLE_CYCLES;
            pass_abort <= 1'b1;
          end else if (solver_all_done) begin
            state <= RENORM;
            renorm_start <= 1'b1;
          end
        end

        // the last weight accepted together with an abort still completes the pass
        RENORM: begin
          if (renorm_done) begin
            state <= IDLE;
            busy <= 1'b0;
            restart <= cfg_continuous;
            done_pulse <= 1'b1;
          end else if (cmd_abort) begin
            state <= ABORT;
            settle <= SETTLE_CYCLES;
            pass_abort <= 1'b1;
          end
        end

        // Idle levels are only trusted after the settle count, so that the lane results
        // and solver requests still in flight at the abort have reached their units.
        ABORT: begin
          if (settle != 4'd0) begin
            settle <= settle - 4'd1;
          end else if (solver_idle & renorm_idle) begin
            state <= IDLE;
            busy <= 1'b0;
            aborted_pulse <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
          busy <= 1'b0;
        end
      endcase
    end
  end

endmodule
