module cal_renorm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        renorm_start,
  input  logic        pass_abort,
  output logic        renorm_done,
  output logic        idle,
  output logic        corr_read_req,
  output logic [5:0]  corr_read_addr,
  input  logic [31:0] corr_read_data,
  output logic [31:0] wgt_data,
  output logic [8:0]  wgt_index,
  output logic        wgt_valid,
  input  logic        wgt_ready,
  input  logic        win_req,
  input  logic        win_write,
  input  logic [8:0]  win_addr,
  input  logic [31:0] win_wdata,
  output logic        win_ack,
  output logic [31:0] win_rdata
);

  localparam int STAGES = 8;
  localparam int SCALE_BITS = 24;
  // sweep 2 starts this many cycles into the division, so that its first
  // product meets the scale as the division ends
  localparam logic [4:0] DIVIDE_LEAD = 5'(SCALE_BITS - 6);

  typedef enum logic [2:0] {
    IDLE,
    SWEEP_PEAK,
    PEAK_WAIT,
    DIVIDE,
    SWEEP_SEND,
    DRAIN
  } state_t;

  function automatic logic [24:0] product(logic [15:0] value, logic [8:0] factor);
    return $signed({{9{value[15]}}, value}) * $signed({{16{factor[8]}}, factor});
  endfunction

  function automatic logic [30:0] scaled(logic [18:0] value, logic [11:0] factor);
    return $signed({{12{value[18]}}, value}) * $signed({19'd0, factor});
  endfunction

  function automatic logic [17:0] magnitude(logic [18:0] value);
    return 18'(value[18] ? -value : value);
  endfunction

  function automatic logic [15:0] saturate(logic [26:0] value);
    if (value[26:15] == {12{value[26]}}) begin
      return value[15:0];
    end
    return value[26] ? 16'h8000 : 16'h7fff;
  endfunction

  state_t     state;
  logic       running;
  logic [2:0] beam;
  logic [5:0] branch;
  logic       issue;
  logic       flush;
  logic       drop_all;
  logic       datapath_clk;
  logic       datapath_enable;

  cal_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(test_enable),
    .gated_clk(datapath_clk)
  );

  // nominal-weight memory, shared with the window while no pass runs
  logic        window_take;
  logic [2:0]  window_wait;
  logic [31:0] nominal_data;

  assign window_take = win_req && window_wait == 3'd0;
  assign win_ack = window_wait[2];
  assign win_rdata = nominal_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_wait <= '0;
    end else begin
      window_wait <= {window_wait[1:0], window_take};
    end
  end

  cal_sram_512x32 u_nominal_mem (
    .clk(clk),
    .test_enable(test_enable),
    .select(issue || window_take),
    .write(!issue && win_write),
    .address(issue ? {beam, branch} : win_addr),
    .write_data(win_wdata),
    .read_data(nominal_data)
  );

  assign corr_read_req = issue;
  assign corr_read_addr = branch;

  // item tags, one per pipeline stage
  logic [STAGES:1] tag_valid;
  logic [STAGES:1] tag_send;
  logic [STAGES-1:1] tag_first;
  logic [STAGES-1:1] tag_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_send <= '0;
      tag_first <= '0;
      tag_last <= '0;
    end else begin
      tag_valid <= drop_all ? '0 : {tag_valid[STAGES-1:1], issue};
      tag_send <= {tag_send[STAGES-1:1], state == SWEEP_SEND};
      tag_first <= {tag_first[STAGES-2:1], branch == 6'd0};
      tag_last <= {tag_last[STAGES-2:1], branch == 6'd63};
    end
  end

  // The memories' read registers sit at their macros, so the weight and the
  // factor are registered again here before the products.
  logic [31:0] weight;
  logic [31:0] factor;

  always_ff @(posedge datapath_clk) begin
    weight <= nominal_data;
    factor <= corr_read_data;
  end

  // complex product, each factor split into a signed high and an unsigned low byte
  logic [24:0] high_i;
  logic [24:0] low_i;
  logic [24:0] high_q;
  logic [24:0] low_q;
  logic [18:0] product_i;
  logic [18:0] product_q;

  always_ff @(posedge datapath_clk) begin
    logic [15:0] weight_i;
    logic [15:0] weight_q;
    logic [8:0]  factor_i_high;
    logic [8:0]  factor_i_low;
    logic [8:0]  factor_q_high;
    logic [8:0]  factor_q_low;

    weight_i = weight[31:16];
    weight_q = weight[15:0];
    factor_i_high = {factor[31], factor[31:24]};
    factor_i_low = {1'b0, factor[23:16]};
    factor_q_high = {factor[15], factor[15:8]};
    factor_q_low = {1'b0, factor[7:0]};
    high_i <= product(weight_i, factor_i_high) - product(weight_q, factor_q_high);
    low_i <= product(weight_i, factor_i_low) - product(weight_q, factor_q_low);
    high_q <= product(weight_i, factor_q_high) + product(weight_q, factor_i_high);
    low_q <= product(weight_i, factor_q_low) + product(weight_q, factor_i_low);

    product_i <= 19'(({{8{high_i[24]}}, high_i} * 33'd256 + {{8{low_i[24]}}, low_i}) >> 14);
    product_q <= 19'(({{8{high_q[24]}}, high_q} * 33'd256 + {{8{low_q[24]}}, low_q}) >> 14);
  end

  // beam peak
  logic [17:0] largest;
  logic [17:0] peak;
  logic        peak_ready;

  always_ff @(posedge datapath_clk) begin
    logic [17:0] magnitude_i;
    logic [17:0] magnitude_q;

    magnitude_i = magnitude(product_i);
    magnitude_q = magnitude(product_q);
    largest <= magnitude_i > magnitude_q ? magnitude_i : magnitude_q;
    if (tag_valid[7] && !tag_send[7] && (tag_first[7] || largest > peak)) begin
      peak <= largest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_ready <= 1'b0;
    end else if (drop_all || state != PEAK_WAIT) begin
      peak_ready <= 1'b0;
    end else if (tag_valid[7] && !tag_send[7] && tag_last[7]) begin
      peak_ready <= 1'b1;
    end
  end

  // scale s = 32,767 * 2^16 / P, formed as 32,767 * 2^24 / (256 P) so that the numerator is below the divisor
  logic [SCALE_BITS-1:0] scale;
  logic [SCALE_BITS-1:0] quotient;
  logic                  divider_start;
  logic                  divider_busy;
  logic                  scale_pending;
  logic [4:0]            lead_count;

  assign divider_start = state == PEAK_WAIT && peak_ready && peak[17:7] != 11'd0;

  cal_divider #(
    .WIDTH(26),
    .QUOTIENT_BITS(SCALE_BITS)
  ) u_divider (
    .clk(datapath_clk),
    .rst_n(rst_n),
    .start(divider_start),
    .numerator(26'd32767),
    .divisor({peak, 8'd0}),
    .busy(divider_busy),
    .quotient(quotient)
  );

  always_ff @(posedge datapath_clk) begin
    if (state == PEAK_WAIT && peak_ready && !divider_start) begin
      scale <= peak == 18'd0 ? '0 : '1;
    end
    if (scale_pending && !divider_busy) begin
      scale <= quotient;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_pending <= 1'b0;
    end else begin
      // the first product of sweep 2 must meet a finished scale
      assert (!(tag_valid[6] && tag_send[6] && scale_pending));
      if (drop_all) begin
        scale_pending <= 1'b0;
      end else if (divider_start) begin
        scale_pending <= 1'b1;
      end else if (!divider_busy) begin
        scale_pending <= 1'b0;
      end
    end
  end

  // scaling, split at bit 12 of s, and rounding
  logic [30:0] scaled_i_high;
  logic [30:0] scaled_i_low;
  logic [30:0] scaled_q_high;
  logic [30:0] scaled_q_low;
  logic [26:0] rounded_i;
  logic [26:0] rounded_q;

  always_ff @(posedge datapath_clk) begin
    scaled_i_high <= scaled(product_i, scale[23:12]);
    scaled_i_low <= scaled(product_i, scale[11:0]);
    scaled_q_high <= scaled(product_q, scale[23:12]);
    scaled_q_low <= scaled(product_q, scale[11:0]);

    rounded_i <= 27'(({{12{scaled_i_high[30]}}, scaled_i_high} * 43'd4096 + {{12{scaled_i_low[30]}}, scaled_i_low} + 43'd32768) >> 16);
    rounded_q <= 27'(({{12{scaled_q_high[30]}}, scaled_q_high} * 43'd4096 + {{12{scaled_q_low[30]}}, scaled_q_low} + 43'd32768) >> 16);
  end

  // weight output register and a two-entry skid buffer
  logic        arriving;
  logic [31:0] arriving_data;
  logic        load;
  logic [31:0] skid_first;
  logic [31:0] skid_second;
  logic [1:0]  skid_count;
  logic        skid_write_pointer;
  logic        skid_read_pointer;
  logic        direct;
  logic        push;
  logic        pop;
  logic        store;
  logic        advance;
  logic [8:0]  accepted;
  logic [8:0]  sent;
  logic        output_clk;
  logic        sent_clk;

  assign arriving = tag_valid[STAGES] && tag_send[STAGES];
  assign arriving_data = {saturate(rounded_i), saturate(rounded_q)};
  assign load = !wgt_valid || wgt_ready;

  // A weight that finds the skid buffer full is dropped with everything behind
  // it, and the sweep restarts from that weight. The pipeline has no stall, so
  // the memory reads in flight need no holding.
  assign flush = arriving && skid_count == 2'd2;
  assign drop_all = flush || pass_abort;
  assign direct = load && skid_count == 2'd0;
  assign push = arriving && !flush && !direct;
  assign pop = load && skid_count != 2'd0;
  assign advance = load && !pass_abort && (pop || arriving);

  // wgt_ready arrives late in the cycle, so it only enables clock gates and the
  // handshake flops. The multiplexer selects are registered state.
  cal_clock_gate u_output_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    wgt_data <= skid_count == 2'd0 ? arriving_data : skid_read_pointer ? skid_second : skid_first;
    wgt_index <= sent;
  end

  // Every accepted weight is written to the free entry at the write pointer,
  // also one that goes straight out, so that the write does not wait for wgt_ready.
  assign store = arriving && !flush;

  // the two entries are registers of their own, not an array, since each has its own gated clock
  logic first_clk;
  logic second_clk;

  cal_clock_gate u_first_gate (
    .clk(clk),
    .enable(store && !skid_write_pointer),
    .test_enable(test_enable),
    .gated_clk(first_clk)
  );

  cal_clock_gate u_second_gate (
    .clk(clk),
    .enable(store && skid_write_pointer),
    .test_enable(test_enable),
    .gated_clk(second_clk)
  );

  always_ff @(posedge first_clk) begin
    skid_first <= arriving_data;
  end

  always_ff @(posedge second_clk) begin
    skid_second <= arriving_data;
  end

  // weight index count
  cal_clock_gate u_sent_gate (
    .clk(clk),
    .enable(renorm_start || advance),
    .test_enable(test_enable),
    .gated_clk(sent_clk)
  );

  always_ff @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= '0;
    end else begin
      sent <= renorm_start ? 9'd0 : sent + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_valid <= 1'b0;
      skid_count <= '0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      accepted <= '0;
    end else if (renorm_start) begin
      skid_count <= '0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      accepted <= '0;
    end else begin
      if (load) begin
        wgt_valid <= !pass_abort && (pop || arriving);
      end
      if (pass_abort) begin
        skid_count <= '0;
      end else begin
        skid_count <= skid_count + 2'(push) - 2'(pop);
      end
      if (push) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (pop) begin
        skid_read_pointer <= !skid_read_pointer;
      end
      if (store) begin
        accepted <= accepted + 9'd1;
      end
    end
  end

  // sweeps
  state_t     state_next;
  logic       running_next;
  logic [2:0] beam_next;
  logic [5:0] branch_next;
  logic [4:0] lead_next;
  logic       ending;

  assign issue = state == SWEEP_PEAK || (state == SWEEP_SEND && skid_count != 2'd2);

  // the last weight is on offer, so the pass ends when wgt_ready takes it
  assign ending = running && wgt_valid && wgt_index == 9'd511;

  always_comb begin
    state_next = state;
    running_next = running;
    beam_next = beam;
    branch_next = branch;
    lead_next = lead_count;
    if (pass_abort) begin
      state_next = IDLE;
      running_next = 1'b0;
    end else if (renorm_start) begin
      state_next = SWEEP_PEAK;
      running_next = 1'b1;
      beam_next = '0;
      branch_next = '0;
    end else if (flush) begin
      state_next = SWEEP_SEND;
      beam_next = accepted[8:6];
      branch_next = accepted[5:0];
    end else begin
      if (issue) begin
        branch_next = branch + 6'd1;
      end
      case (state)
        SWEEP_PEAK: begin
          if (branch == 6'd63) begin
            state_next = PEAK_WAIT;
          end
        end
        PEAK_WAIT: begin
          if (peak_ready) begin
            state_next = DIVIDE;
            lead_next = divider_start ? DIVIDE_LEAD : '0;
          end
        end
        DIVIDE: begin
          if (lead_count == '0) begin
            state_next = SWEEP_SEND;
          end else begin
            lead_next = lead_count - 5'd1;
          end
        end
        SWEEP_SEND: begin
          if (issue && branch == 6'd63) begin
            state_next = beam == 3'd7 ? DRAIN : SWEEP_PEAK;
            beam_next = beam + 3'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The end of the pass is selected by wgt_ready last. The beam and the lead
  // count are not read again before a start or a peak sets them, so they take
  // their next value even as the pass ends, and wgt_ready does not reach them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      running <= 1'b0;
      beam <= '0;
      branch <= '0;
      lead_count <= '0;
      renorm_done <= 1'b0;
    end else begin
      renorm_done <= ending && wgt_ready && !pass_abort;
      beam <= beam_next;
      lead_count <= lead_next;
      if (ending && wgt_ready) begin
        state <= IDLE;
        running <= 1'b0;
      end else begin
        state <= state_next;
        running <= running_next;
        branch <= branch_next;
      end
    end
  end

  assign datapath_enable = state != IDLE || tag_valid != '0 || divider_busy;
  assign idle = state == IDLE && tag_valid == '0 && skid_count == 2'd0 && !wgt_valid;

endmodule
