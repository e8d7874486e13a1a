module cal_cordic_tb;

  localparam int VECTORS = 1293;
  localparam int STEADY_CONVERSIONS = 200;
  localparam int LATENCY = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_rotate = 1'b0;
  logic [33:0]  in_x = '0;
  logic [33:0]  in_y = '0;
  logic [19:0]  in_z = '0;
  logic [11:0]  in_tag = '0;
  logic         busy;
  logic         out_valid;
  logic         out_rotate;
  logic [11:0]  out_tag;
  logic [33:0]  out_x;
  logic [33:0]  out_y;
  logic [15:0]  out_phase;
  logic [171:0] vectors [VECTORS];
  int           checked = 0;
  int           errors = 0;
  int           sent = 0;
  int           steady_start;
  int           steady_end;
  int           cycle = 0;
  int           accepted [VECTORS];

  always #5 clk = !clk;

  cal_cordic #(
    .TAG_WIDTH(12)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .flush(1'b0),
    .wake(in_valid),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_rotate(in_rotate),
    .in_x(in_x),
    .in_y(in_y),
    .in_z(in_z),
    .in_tag(in_tag),
    .busy(busy),
    .out_valid(out_valid),
    .out_rotate(out_rotate),
    .out_tag(out_tag),
    .out_x(out_x),
    .out_y(out_y),
    .out_phase(out_phase)
  );

  // results in order, tagged with the vector index
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && in_valid && in_ready) begin
      accepted[in_tag] <= cycle;
    end
    if (rst_n && out_valid) begin
      logic [171:0] vector;

      vector = vectors[out_tag];
      if (out_tag != 12'(checked)) begin
        $error("result %0d came with tag %0d", checked, out_tag);
        errors++;
      end else if (cycle - accepted[out_tag] != LATENCY) begin
        $error("result %0d came %0d cycles after its input, expected %0d", checked, cycle - accepted[out_tag], LATENCY);
        errors++;
      end else if (out_rotate != vector[168]) begin
        $error("vector %0d: mode %0d, expected %0d", checked, out_rotate, vector[168]);
        errors++;
      end else if (vector[168] && (out_x != vector[85:52] || out_y != vector[49:16])) begin
        $error("rotation %0d: (%0d, %0d), expected (%0d, %0d)", checked,
               $signed(out_x), $signed(out_y), $signed(vector[85:52]), $signed(vector[49:16]));
        errors++;
      end else if (!vector[168] && (out_x != vector[85:52] || out_phase != vector[15:0])) begin
        $error("vectoring %0d: (%0d, %0d), expected (%0d, %0d)", checked,
               out_x, out_phase, vector[85:52], vector[15:0]);
        errors++;
      end
      checked++;
    end
  end

  // inputs change at the falling edge, away from the sampling edge
  task automatic offer(int index);
    logic [171:0] vector;

    logic [33:0]  wide_i;
    logic [33:0]  wide_q;
    logic [15:0]  angle;
    logic         turn;

    // pre-rotation by a half turn, as the plan gives it for each mode
    vector = vectors[index];
    wide_i = {{2{vector[167]}}, vector[167:136]};
    wide_q = {{2{vector[135]}}, vector[135:104]};
    angle = vector[103:88];
    turn = vector[168] ? angle[15] ^ angle[14] : wide_i[33];
    in_valid <= 1'b1;
    in_rotate <= vector[168];
    in_x <= turn ? -wide_i : wide_i;
    in_y <= vector[168] ? 34'd0 : turn ? -wide_q : wide_q;
    in_z <= vector[168] ? {angle[15] ^ turn, angle[14:0], 4'd0} : {turn, 19'd0};
    in_tag <= 12'(index);
    while (!in_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  initial begin
    $readmemh("cal_cordic_vectors.hex", vectors);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    // random gaps
    while (sent < VECTORS - STEADY_CONVERSIONS) begin
      offer(sent);
      sent++;
      in_valid <= 1'b0;
      repeat ($urandom_range(0, 9) > 6 ? $urandom_range(1, 9) : 0) @(negedge clk);
    end
    wait (checked == sent);
    @(negedge clk);

    // back to back: one conversion every 4 cycles
    steady_start = $time;
    while (sent < VECTORS) begin
      offer(sent);
      sent++;
    end
    in_valid <= 1'b0;
    wait (checked == sent);
    steady_end = $time;
    $display("cal_cordic: %0d conversions back to back in %0d cycles", STEADY_CONVERSIONS, (steady_end - steady_start) / 10);
    if ((steady_end - steady_start) / 10 > 4 * STEADY_CONVERSIONS + 10) begin
      $error("back-to-back conversions take more than 4 cycles each");
      errors++;
    end

    repeat (4) @(posedge clk);
    if (busy) begin
      $error("busy after the last result");
      errors++;
    end
    if (checked != VECTORS || errors != 0) begin
      $fatal(1, "cal_cordic: %0d of %0d results checked, %0d errors", checked, VECTORS, errors);
    end
    $display("cal_cordic: PASS, %0d results", checked);
    $finish;
  end

endmodule
