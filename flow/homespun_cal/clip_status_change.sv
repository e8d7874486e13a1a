// The clip-status revision as a change on the routed clip-handling revision. Every input is a
// register output or a pin net of that layout, named in clip_status_taps.txt, and every output
// drives pins there, so the change maps onto spare cells alone.
module clip_status_change (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_req,
  input  logic        access_write,
  input  logic [3:0]  access_addr,
  input  logic        address_zero,
  input  logic        address_high_zero,
  input  logic        access_wdata_3,
  input  logic        code_pending,
  input  logic        code_ack,
  input  logic        nominal_pending,
  input  logic        nominal_ack,
  input  logic        correction_pending,
  input  logic        correction_ack,

  input  logic        pass_start,
  input  logic        done_pulse,
  input  logic        error_pulse,
  input  logic        aborted_pulse,
  input  logic [15:0] clip_flags,
  input  logic        write_clipped,

  input  logic [15:0] rdata_before,
  output logic [15:0] rdata_after,
  output logic        write_kept
);

  // CTRL and CLIP, from the register file's own decode of address zero and of a zero upper
  // address, which save the change the gates of a twelve-bit compare
  logic window_idle;
  logic low_pair_zero;
  logic ctrl_load;

  assign window_idle = ~((code_pending & code_ack) | (nominal_pending & nominal_ack) | (correction_pending & correction_ack));
  assign low_pair_zero = ~(access_addr[1] | access_addr[2]);
  assign ctrl_load = access_req & access_write & address_zero;

  // CLIP_WRITE, its copy for the pass, and the flags of the last pass
  logic ctrl_clip_write;
  logic cfg_clip_write;
  logic [15:0] clip_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_clip_write <= 1'b0;
    end else if (ctrl_load) begin
      ctrl_clip_write <= access_wdata_3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_clip_write <= 1'b0;
    end else if (pass_start) begin
      cfg_clip_write <= ctrl_clip_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_status <= '0;
    end else if (done_pulse || error_pulse || aborted_pulse) begin
      clip_status <= clip_flags;
    end
  end

  // The read selects are chains of mux2 used as AND gates, each A0 on its spare's own low tie,
  // because the register file's cluster holds mux2 and few other spares lie near the read path.
  // The access and the window, which come last, enter last. The old data holds the register in
  // cycles without an access, where its clock gate is shut, so the selects take the access too
  // and the data function stays exact.
  logic [3:0] clip_select;
  logic ctrl_access;
  logic select_ctrl_read;
  logic select_clip_read;
  logic ctrl_term;

  sg13g2_mux2_1 u_select_term_0 (.A0(1'b0), .A1(access_addr[3]), .S(address_high_zero), .X(clip_select[0]));
  sg13g2_mux2_1 u_select_term_1 (.A0(1'b0), .A1(access_addr[0]), .S(clip_select[0]), .X(clip_select[1]));
  sg13g2_mux2_1 u_select_term_2 (.A0(1'b0), .A1(low_pair_zero), .S(clip_select[1]), .X(clip_select[2]));
  sg13g2_mux2_1 u_select_term_3 (.A0(1'b0), .A1(access_req), .S(clip_select[2]), .X(clip_select[3]));
  sg13g2_mux2_1 u_select_term_4 (.A0(1'b0), .A1(window_idle), .S(clip_select[3]), .X(select_clip_read));
  // two buffers carry the CLIP select to its sixteen terms under the fanout limit of 8
  logic [1:0] select_clip_fanout;

  sg13g2_buf_4 u_select_term_fanout_0 (.A(select_clip_read), .X(select_clip_fanout[0]));
  sg13g2_buf_4 u_select_term_fanout_1 (.A(select_clip_read), .X(select_clip_fanout[1]));

  sg13g2_mux2_1 u_select_term_5 (.A0(1'b0), .A1(access_req), .S(address_zero), .X(ctrl_access));
  sg13g2_mux2_1 u_select_term_6 (.A0(1'b0), .A1(window_idle), .S(ctrl_access), .X(select_ctrl_read));

  // The read data of CTRL[3] and of CLIP is zero in the clip-handling revision, so each term
  // passes the old data or the register. Bits 7 to 15 take a pair of a22oi, the first as the
  // and-or with the old data on both of its B pins and the second as an inverter, so that
  // mux2 of the cluster are left for the selects.
  sg13g2_mux2_1 u_ctrl_term (
    .A0(rdata_before[3]),
    .A1(ctrl_clip_write),
    .S(select_ctrl_read),
    .X(ctrl_term)
  );

  for (genvar index = 0; index < 16; index++) begin : g_clip_term
    if (index < 7) begin : g_mux
      sg13g2_mux2_1 u_term (
        .A0(index == 3 ? ctrl_term : rdata_before[index]),
        .A1(clip_status[index]),
        .S(select_clip_fanout[0]),
        .X(rdata_after[index])
      );
    end else begin : g_pair
      logic term_n;

      sg13g2_a22oi_1 u_term (
        .A1(select_clip_fanout[index / 8]),
        .A2(clip_status[index]),
        .B1(rdata_before[index]),
        .B2(rdata_before[index]),
        .Y(term_n)
      );

      sg13g2_a22oi_1 u_invert (
        .A1(term_n),
        .A2(term_n),
        .B1(1'b0),
        .B2(1'b0),
        .Y(rdata_after[index])
      );
    end
  end

  assign write_kept = write_clipped & ~cfg_clip_write;

endmodule
