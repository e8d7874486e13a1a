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

  localparam int STAGES = 4;

  logic                 gated_clk;
  logic                 stage_valid  [STAGES];
  logic [1:0]           stage_fold   [STAGES];
  logic                 stage_rotate [STAGES];
  logic [TAG_WIDTH-1:0] stage_tag    [STAGES];
  vector_t              stage_value  [STAGES];
  logic                 last_valid;
  logic [1:0]           last_fold;
  logic                 recirculate;
  logic                 start;

  assign last_valid = stage_valid[STAGES-1];
  assign last_fold = stage_fold[STAGES-1];

  cal_clock_gate u_gate (
    .clk(clk),
    .enable(wake | stage_valid[0] | stage_valid[1] | stage_valid[2] | stage_valid[3]),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  assign recirculate = last_valid && last_fold != 2'd3;
  assign in_ready = !recirculate;
  assign start = in_valid && !recirculate;

  // One iteration per stage keeps the sign-dependent adder within a cycle. Four
  // conversions share the ring, one in each stage, so a conversion still leaves
  // every 4 cycles, 16 cycles after it entered.
  logic [1:0] entry_fold;
  logic       entry_rotate;
  vector_t    entry_value;
  vector_t    stage_next [STAGES];

  assign entry_fold = recirculate ? last_fold + 2'd1 : 2'd0;
  assign entry_rotate = recirculate ? stage_rotate[STAGES-1] : in_rotate;
  assign entry_value = recirculate ? stage_value[STAGES-1] : {in_x, in_y, in_z};
  assign stage_next[0] = iterate(entry_value, entry_rotate, {entry_fold, 2'd0});

  for (genvar s = 1; s < STAGES; s++) begin : g_step
    assign stage_next[s] = iterate(stage_value[s-1], stage_rotate[s-1], {stage_fold[s-1], 2'(s)});
  end

  always_ff @(posedge gated_clk) begin
    stage_value <= stage_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '{default: 1'b0};
      stage_fold <= '{default: 2'd0};
      stage_rotate <= '{default: 1'b0};
      stage_tag <= '{default: '0};
    end else if (flush) begin
      stage_valid <= '{default: 1'b0};
    end else begin
      stage_valid[0] <= recirculate || start;
      stage_fold[0] <= entry_fold;
      stage_rotate[0] <= entry_rotate;
      stage_tag[0] <= recirculate ? stage_tag[STAGES-1] : in_tag;
      for (int s = 1; s < STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_fold[s] <= stage_fold[s-1];
        stage_rotate[s] <= stage_rotate[s-1];
        stage_tag[s] <= stage_tag[s-1];
      end
    end
  end

  // result
  assign out_valid = last_valid && last_fold == 2'd3;
  assign out_rotate = stage_rotate[STAGES-1];
  assign out_tag = stage_tag[STAGES-1];
  assign out_x = stage_value[STAGES-1].x;
  assign out_y = stage_value[STAGES-1].y;
  assign out_phase = stage_value[STAGES-1].z[19:4] + {15'd0, stage_value[STAGES-1].z[3]};
  assign busy = stage_valid[0] | stage_valid[1] | stage_valid[2] | stage_valid[3];

endmodule
