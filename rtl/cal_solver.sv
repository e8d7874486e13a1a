module cal_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pass_start,
  input  logic        pass_abort,
  input  logic        branch_ready,
  output logic        est_read_req,
  output logic [8:0]  est_read_addr,
  input  logic        est_read_grant,
  input  logic        est_read_valid,
  input  logic [63:0] est_read_data,
  input  logic [31:0] cfg_target,
  input  logic [31:0] cfg_min_mag,
  input  logic [2:0]  cfg_smooth,
  output logic        all_done,
  output logic        idle,
  output logic        skip_pulse,
  output logic        fill_busy,
  input  logic        corr_read_req,
  input  logic [5:0]  corr_read_addr,
  output logic [31:0] corr_read_data,
  input  logic        win_req,
  input  logic [6:0]  win_addr,
  output logic        win_ack,
  output logic [31:0] win_rdata
);

  localparam int BUFFER_DEPTH = 2;
  localparam logic [31:0] NO_ESTIMATE = 32'h8000_0000;
  localparam logic [63:0] UNITY_WORD = {16'sd16384, 48'd0};
  localparam logic [14:0] GAIN_LIMIT = 15'h7fff;

  typedef enum logic [2:0] {
    FIT_IDLE,
    FIT_SCALE,
    FIT_CHECK,
    FIT_DIVIDE,
    FIT_DONE
  } fit_state_t;

  typedef enum logic [2:0] {
    WORD_IDLE,
    WORD_READ,
    WORD_ROTATE,
    WORD_WAIT,
    WORD_SMOOTH,
    WORD_WRITE
  } word_state_t;

  function automatic logic [15:0] saturate(logic [33:0] value);
    if (value[33:15] == {19{value[33]}}) begin
      return value[15:0];
    end
    return value[33] ? 16'h8000 : 16'h7fff;
  endfunction

  logic clear;
  logic datapath_clk;
  logic datapath_enable;

  assign clear = pass_start | pass_abort;

  cal_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(test_enable),
    .gated_clk(datapath_clk)
  );

  // post-reset fill
  logic [5:0] fill_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_busy <= 1'b1;
      fill_address <= '0;
    end else if (fill_busy) begin
      fill_address <= fill_address + 6'd1;
      if (fill_address == 6'd63) begin
        fill_busy <= 1'b0;
      end
    end
  end

  // estimate reads
  logic       running;
  logic [6:0] ready_count;
  logic [6:0] read_branch;
  logic [2:0] read_subband;
  logic [1:0] in_flight;
  logic [1:0] buffer_count;
  logic       granted;
  logic       arrived;
  logic       popped;

  assign est_read_req = running && read_branch != ready_count && in_flight + buffer_count < 2'(BUFFER_DEPTH);
  assign est_read_addr = {read_branch[5:0], read_subband};
  assign granted = est_read_req && est_read_grant;
  assign arrived = est_read_valid && in_flight != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      ready_count <= '0;
      read_branch <= '0;
      read_subband <= '0;
      in_flight <= '0;
    end else if (clear) begin
      running <= pass_start;
      ready_count <= '0;
      read_branch <= '0;
      read_subband <= '0;
      in_flight <= '0;
    end else begin
      if (branch_ready && running) begin
        ready_count <= ready_count + 7'd1;
      end
      if (granted) begin
        read_subband <= read_subband + 3'd1;
        if (read_subband == 3'd7) begin
          read_branch <= read_branch + 7'd1;
        end
      end
      in_flight <= in_flight + 2'(granted) - 2'(arrived);
    end
  end

  // estimate buffer, with the CORDIC's half-turn pre-rotation applied on arrival
  typedef struct packed {
    logic        missing;
    logic        turned;
    logic [31:0] x;
    logic [32:0] y;
  } start_t;

  start_t      buffer_data [BUFFER_DEPTH];
  start_t      arriving;
  start_t      head;
  logic        buffer_write_pointer;
  logic        buffer_read_pointer;
  logic [2:0]  vector_subband;

  always_comb begin
    logic [32:0] wide_i;
    logic [32:0] wide_q;

    wide_i = {est_read_data[63], est_read_data[63:32]};
    wide_q = {est_read_data[31], est_read_data[31:0]};
    arriving.missing = est_read_data[63:32] == NO_ESTIMATE || est_read_data[31:0] == NO_ESTIMATE;
    arriving.turned = est_read_data[63];
    arriving.x = arriving.turned ? 32'(-wide_i) : est_read_data[63:32];
    arriving.y = arriving.turned ? -wide_q : wide_q;
  end

  assign head = buffer_data[buffer_read_pointer];

  always_ff @(posedge datapath_clk) begin
    if (arrived) begin
      buffer_data[buffer_write_pointer] <= arriving;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer <= 1'b0;
      vector_subband <= '0;
    end else if (clear) begin
      buffer_count <= '0;
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer <= 1'b0;
      vector_subband <= '0;
    end else begin
      buffer_count <= buffer_count + 2'(arrived) - 2'(popped);
      if (arrived) begin
        buffer_write_pointer <= !buffer_write_pointer;
      end
      if (popped) begin
        buffer_read_pointer <= !buffer_read_pointer;
        vector_subband <= vector_subband + 3'd1;
      end
    end
  end

  // cordic requests, the gain rotation first
  fit_state_t  fit_state;
  word_state_t word_state;
  logic        accumulated;
  logic        vector_request;
  logic        rotate_request;
  logic        cordic_ready;
  logic        cordic_busy;
  logic        result_valid;
  logic        result_rotate;
  logic [3:0]  result_tag;
  logic [33:0] result_x;
  logic [33:0] result_y;
  logic [15:0] result_phase;
  logic [15:0] word_start_x;
  logic [15:0] word_start_angle;

  // A new branch enters the CORDIC only when the fit stage can take the branch
  // ahead of it, because the accumulators are reloaded by the new branch's first result.
  assign vector_request = buffer_count != 2'd0 && (vector_subband != 3'd0 || (fit_state == FIT_IDLE && !accumulated));
  assign rotate_request = word_state == WORD_ROTATE;
  assign popped = vector_request && !rotate_request && cordic_ready;

  cal_cordic #(
    .TAG_WIDTH(4)
  ) u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .flush(clear),
    .wake(buffer_count != 2'd0 || rotate_request),
    .in_valid(vector_request || rotate_request),
    .in_ready(cordic_ready),
    .in_rotate(rotate_request),
    .in_x(rotate_request ? {{18{word_start_x[15]}}, word_start_x} : {2'd0, head.x}),
    .in_y(rotate_request ? 34'd0 : {head.y[32], head.y}),
    .in_z(rotate_request ? {word_start_angle, 4'd0} : {head.turned, 19'd0}),
    .in_tag({head.missing, vector_subband}),
    .busy(cordic_busy),
    .out_valid(result_valid),
    .out_rotate(result_rotate),
    .out_tag(result_tag),
    .out_x(result_x),
    .out_y(result_y),
    .out_phase(result_phase)
  );

  // unwrap and accumulate
  logic        vector_result;
  logic        stage_valid;
  logic [2:0]  stage_subband;
  logic        stage_missing;
  logic [33:0] stage_magnitude;
  logic [15:0] last_phase;
  logic [19:0] phase;
  logic [36:0] magnitude_sum;
  logic [22:0] phase_sum;
  logic [25:0] weighted_sum;
  logic        missing_seen;

  assign vector_result = result_valid && !result_rotate;

  logic [15:0] step;

  assign step = result_phase - last_phase;

  always_ff @(posedge datapath_clk) begin
    stage_magnitude <= result_x;
    if (vector_result) begin
      last_phase <= result_phase;
      if (result_tag[2:0] == 3'd0) begin
        phase <= {{4{result_phase[15]}}, result_phase};
      end else begin
        phase <= phase + {{4{step[15]}}, step};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_subband <= '0;
      stage_missing <= 1'b0;
    end else begin
      stage_valid <= vector_result && !clear;
      stage_subband <= result_tag[2:0];
      stage_missing <= result_tag[3];
    end
  end

  // the fit's weights 2s - 7 are odd, from -7 to 7
  logic [2:0]  weight;
  logic [24:0] weighted_phase;
  logic        first;

  assign first = stage_subband == 3'd0;
  assign weight = {stage_subband[2] ? stage_subband[1:0] : ~stage_subband[1:0], 1'b1};
  assign weighted_phase = $signed({{5{phase[19]}}, phase}) * $signed({22'd0, weight});

  always_ff @(posedge datapath_clk) begin
    if (stage_valid) begin
      magnitude_sum <= (first ? 37'd0 : magnitude_sum) + {3'd0, stage_magnitude};
      phase_sum <= (first ? 23'd0 : phase_sum) + {{3{phase[19]}}, phase};
      if (stage_subband[2]) begin
        weighted_sum <= (first ? 26'd0 : weighted_sum) + {weighted_phase[24], weighted_phase};
      end else begin
        weighted_sum <= (first ? 26'd0 : weighted_sum) - {weighted_phase[24], weighted_phase};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missing_seen <= 1'b0;
      accumulated <= 1'b0;
    end else if (clear) begin
      accumulated <= 1'b0;
    end else begin
      if (stage_valid) begin
        missing_seen <= (first ? 1'b0 : missing_seen) | stage_missing;
      end
      if (stage_valid && stage_subband == 3'd7) begin
        accumulated <= 1'b1;
      end else if (fit_state == FIT_IDLE) begin
        accumulated <= 1'b0;
      end
    end
  end

  // fit, skip test and gain
  logic [5:0]  fit_branch;
  logic [15:0] fit_theta;
  logic [33:0] fit_mean;
  logic [34:0] fit_delay;
  logic [14:0] fit_gain;
  logic [2:0]  fit_smooth;
  logic        keep_old;
  logic        fit_skip;
  logic        fit_saturated;
  logic        fit_divide;
  logic        divider_busy;
  logic [14:0] quotient;

  assign fit_saturated = {3'd0, cfg_target} >= {fit_mean, 1'b0};
  assign fit_skip = keep_old || fit_mean == 34'd0 || fit_mean < {2'd0, cfg_min_mag};
  assign fit_divide = fit_state == FIT_CHECK && !fit_skip && !fit_saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_state <= FIT_IDLE;
      fit_branch <= '0;
      keep_old <= 1'b0;
    end else if (clear) begin
      fit_state <= FIT_IDLE;
      fit_branch <= '0;
    end else begin
      case (fit_state)
        FIT_IDLE: begin
          if (accumulated) begin
            fit_state <= FIT_SCALE;
            keep_old <= missing_seen;
          end
        end
        FIT_SCALE: begin
          fit_state <= FIT_CHECK;
        end
        FIT_CHECK: begin
          if (fit_skip) begin
            keep_old <= 1'b1;
          end
          fit_state <= fit_divide ? FIT_DIVIDE : FIT_DONE;
        end
        FIT_DIVIDE: begin
          if (!divider_busy) begin
            fit_state <= FIT_DONE;
          end
        end
        default: begin
          if (word_state == WORD_IDLE) begin
            fit_state <= FIT_IDLE;
            fit_branch <= fit_branch + 6'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (fit_state == FIT_IDLE && accumulated) begin
      fit_theta <= phase_sum[18:3];
      fit_mean <= magnitude_sum[36:3];
      fit_delay <= {{9{weighted_sum[25]}}, weighted_sum} * 35'd3;
    end

    // 780 S1 + 32768 = 3 S1 (256 + 4) + 32768
    if (fit_state == FIT_SCALE) begin
      fit_delay <= (fit_delay << 8) + (fit_delay << 2) + 35'd32768;
    end
    if (fit_state == FIT_CHECK) begin
      fit_smooth <= cfg_smooth;
      fit_gain <= GAIN_LIMIT;
    end
    if (fit_state == FIT_DIVIDE && !divider_busy) begin
      fit_gain <= quotient;
    end
  end

  // g = TARGET * 2^14 / M, formed as TARGET * 2^15 / 2M so that the numerator is below the divisor
  cal_divider #(
    .WIDTH(35),
    .QUOTIENT_BITS(15)
  ) u_divider (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .start(fit_divide),
    .numerator({3'd0, cfg_target}),
    .divisor({fit_mean, 1'b0}),
    .busy(divider_busy),
    .quotient(quotient)
  );

  // rotation, smoothing and the correction write
  logic [5:0]  word_branch;
  logic [2:0]  word_smooth;
  logic [1:0]  word_field;
  logic [63:0] word;
  logic [63:0] solved;
  logic [63:0] memory_read_data;
  logic [15:0] old_field;
  logic [6:0]  done_count;
  logic        word_take;
  logic        word_written;
  logic        branch_skipped;

  // the factor is g rotated by -theta_fit, pre-rotated by a half turn outside +/-90 degrees
  logic [15:0] rotation;
  logic        turn;

  assign rotation = -fit_theta;
  assign turn = rotation[15] ^ rotation[14];
  assign word_take = fit_state == FIT_DONE && word_state == WORD_IDLE;
  assign branch_skipped = word_take && keep_old;
  assign word_written = word_state == WORD_WRITE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_state <= WORD_IDLE;
      word_field <= '0;
    end else if (clear) begin
      word_state <= WORD_IDLE;
    end else begin
      case (word_state)
        WORD_IDLE: begin
          if (word_take && !keep_old) begin
            word_state <= WORD_READ;
          end
        end
        WORD_READ: begin
          word_state <= WORD_ROTATE;
        end
        WORD_ROTATE: begin
          if (cordic_ready) begin
            word_state <= WORD_WAIT;
          end
        end
        WORD_WAIT: begin
          if (result_valid && result_rotate) begin
            word_state <= word_smooth == 3'd0 || !solved[word_branch] ? WORD_WRITE : WORD_SMOOTH;
            word_field <= '0;
          end
        end
        WORD_SMOOTH: begin
          word_field <= word_field + 2'd1;
          if (word_field == 2'd3) begin
            word_state <= WORD_WRITE;
          end
        end
        default: begin
          word_state <= WORD_IDLE;
        end
      endcase
    end
  end

  // One field is smoothed per cycle and the word turns by a field, so that after
  // four cycles every field is back in place. The phase takes the wrapped difference.
  function automatic logic [15:0] approach(logic [15:0] old, logic [15:0] target, logic [2:0] shift, logic angle);
    logic [16:0] difference;

    difference = {target[15], target} - {old[15], old};
    if (angle) begin
      difference[16] = difference[15];
    end
    difference = $signed(difference) >>> shift;
    return 16'({old[15], old} + difference);
  endfunction

  always_comb begin
    case (word_field)
      2'd0: old_field = memory_read_data[63:48];
      2'd1: old_field = memory_read_data[47:32];
      2'd2: old_field = memory_read_data[31:16];
      default: old_field = memory_read_data[15:0];
    endcase
  end

  always_ff @(posedge datapath_clk) begin
    if (word_take) begin
      word_branch <= fit_branch;
      word[31:0] <= {fit_theta, saturate({{15{fit_delay[34]}}, fit_delay[34:16]})};
      word_smooth <= fit_smooth;
      word_start_x <= turn ? -{1'b0, fit_gain} : {1'b0, fit_gain};
      word_start_angle <= {rotation[15] ^ turn, rotation[14:0]};
    end
    if (word_state == WORD_WAIT) begin
      word[63:32] <= {saturate(result_x), saturate(result_y)};
    end
    if (word_state == WORD_SMOOTH) begin
      word <= {word[47:0], approach(old_field, word[63:48], word_smooth, word_field == 2'd2)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solved <= '0;
      done_count <= '0;
      all_done <= 1'b0;
      skip_pulse <= 1'b0;
    end else begin
      if (word_written) begin
        solved[word_branch] <= 1'b1;
      end
      skip_pulse <= branch_skipped && !clear;
      if (clear) begin
        done_count <= '0;
        all_done <= 1'b0;
      end else if (word_written || branch_skipped) begin
        done_count <= done_count + 7'd1;
        all_done <= done_count == 7'd63;
      end
    end
  end

  // window reads wait for the fill
  logic       window_pending;
  logic [2:0] window_wait;
  logic [6:0] window_address;
  logic       window_issue;

  assign window_issue = window_pending && !fill_busy && word_state != WORD_READ && !word_written;
  assign win_ack = window_wait[2];
  assign win_rdata = window_address[0] ? memory_read_data[31:0] : memory_read_data[63:32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_wait <= '0;
    end else begin
      window_wait <= {window_wait[1:0], window_issue};
      if (window_issue) begin
        window_pending <= 1'b0;
      end else if (win_req && window_wait == 3'd0) begin
        window_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (win_req && !window_pending && window_wait == 3'd0) begin
      window_address <= win_addr;
    end
  end

  // correction memory port
  logic       memory_select;
  logic       memory_write;
  logic [5:0] memory_address;

  always_comb begin
    memory_select = 1'b1;
    memory_write = 1'b0;
    memory_address = corr_read_addr;
    if (fill_busy) begin
      memory_write = 1'b1;
      memory_address = fill_address;
    end else if (word_written) begin
      memory_write = 1'b1;
      memory_address = word_branch;
    end else if (word_state == WORD_READ) begin
      memory_address = word_branch;
    end else if (window_issue) begin
      memory_address = window_address[6:1];
    end else begin
      memory_select = corr_read_req;
    end
  end

  cal_sram_64x64 u_corr_mem (
    .clk(clk),
    .test_enable(test_enable),
    .select(memory_select),
    .write(memory_write),
    .address(memory_address),
    .write_data(fill_busy ? UNITY_WORD : word),
    .read_data(memory_read_data)
  );

  assign corr_read_data = memory_read_data[63:32];

  // status
  assign datapath_enable = in_flight != 2'd0 || buffer_count != 2'd0 || cordic_busy || stage_valid
                        || accumulated || fit_state != FIT_IDLE || word_state != WORD_IDLE;
  assign idle = !fill_busy && read_branch == ready_count && in_flight == 2'd0 && buffer_count == 2'd0
             && !cordic_busy && !stage_valid && !accumulated && fit_state == FIT_IDLE && word_state == WORD_IDLE;

endmodule
