module cal_cordic #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 flush,
  input  logic                 wake,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic                 in_rotate,
  input  logic [33:0]          in_x,
  input  logic [33:0]          in_y,
  input  logic [19:0]          in_z,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 busy,
  output logic                 out_valid,
  output logic                 out_rotate,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [33:0]          out_x,
  output logic [33:0]          out_y,
  output logic [15:0]          out_phase
);

  localparam logic [19:0] ANGLE [16] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753,
    20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652, 20'd326, 20'd163, 20'd81,
    20'd41, 20'd20, 20'd10, 20'd5
  };

  typedef struct packed {
    logic [33:0] x;
    logic [33:0] y;
    logic [19:0] z;
  } vector_t;

  // one iteration, turning toward z = 0 in rotation and toward y = 0 in vectoring
  function automatic vector_t iterate(vector_t value, logic rotate, logic [3:0] step);
    vector_t result;
    logic [33:0] shifted_x;
    logic [33:0] shifted_y;
    logic anticlockwise;

    shifted_x = $signed(value.x) >>> step;
    shifted_y = $signed(value.y) >>> step;
    anticlockwise = rotate ? !value.z[19] : value.y[33];
    if (anticlockwise) begin
      result.x = value.x - shifted_y;
      result.y = value.y + shifted_x;
      result.z = value.z - ANGLE[step];
    end else begin
      result.x = value.x + shifted_y;
      result.y = value.y - shifted_x;
      result.z = value.z + ANGLE[step];
    end
    return result;
  endfunction

  logic                 gated_clk;
  logic                 front_valid;
  logic [1:0]           front_fold;
  logic                 front_rotate;
  logic [TAG_WIDTH-1:0] front_tag;
  vector_t              front_value;
  logic                 back_valid;
  logic [1:0]           back_fold;
  logic                 back_rotate;
  logic [TAG_WIDTH-1:0] back_tag;
  vector_t              back_value;
  logic                 recirculate;
  logic                 start;

  cal_clock_gate u_gate (
    .clk(clk),
    .enable(wake | front_valid | back_valid),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  assign recirculate = back_valid && back_fold != 2'd3;
  assign in_ready = !recirculate;
  assign start = in_valid && !recirculate;

  // Two iterations per half, with a register between the halves, keep the
  // sign-dependent adder chain within a cycle. Two conversions share the ring
  // on alternate cycles, so a conversion still leaves every 4 cycles.
  logic [1:0] entry_fold;
  logic       entry_rotate;
  vector_t    entry_value;
  vector_t    front_next;
  vector_t    back_next;

  assign entry_fold = recirculate ? back_fold + 2'd1 : 2'd0;
  assign entry_rotate = recirculate ? back_rotate : in_rotate;
  assign entry_value = recirculate ? back_value : {in_x, in_y, in_z};
  assign front_next = iterate(iterate(entry_value, entry_rotate, {entry_fold, 2'd0}), entry_rotate, {entry_fold, 2'd1});
  assign back_next = iterate(iterate(front_value, front_rotate, {front_fold, 2'd2}), front_rotate, {front_fold, 2'd3});

  always_ff @(posedge gated_clk) begin
    front_value <= front_next;
    back_value <= back_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      front_fold <= 2'd0;
      front_rotate <= 1'b0;
      front_tag <= '0;
      back_valid <= 1'b0;
      back_fold <= 2'd0;
      back_rotate <= 1'b0;
      back_tag <= '0;
    end else if (flush) begin
      front_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      front_valid <= recirculate || start;
      front_fold <= entry_fold;
      front_rotate <= entry_rotate;
      front_tag <= recirculate ? back_tag : in_tag;
      back_valid <= front_valid;
      back_fold <= front_fold;
      back_rotate <= front_rotate;
      back_tag <= front_tag;
    end
  end

  // result
  assign out_valid = back_valid && back_fold == 2'd3;
  assign out_rotate = back_rotate;
  assign out_tag = back_tag;
  assign out_x = back_value.x;
  assign out_y = back_value.y;
  assign out_phase = back_value.z[19:4] + {15'd0, back_value.z[3]};
  assign busy = front_valid | back_valid;

endmodule
