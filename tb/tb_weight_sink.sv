`timescale 1ns / 1ps

module tb_weight_sink #(
  parameter logic [15:0] SEED = 16'h1D0F
) (
  input  logic        clk,
  input  logic        init,

  // ready pattern and expectations
  input  logic [2:0]  mode,
  input  logic        restart,
  input  logic [3:0]  restart_record,
  input  logic        check_values,
  input  logic        check_beams,
  input  logic        limited,
  input  logic [9:0]  allowed,

  // expected weight in the case image
  output logic [31:0] word_address,
  input  logic [31:0] word,

  // weight port
  input  logic [31:0] wgt_data,
  input  logic [8:0]  wgt_index,
  input  logic        wgt_valid,
  output logic        wgt_ready,

  // progress
  output logic [3:0]  record,
  output logic [9:0]  count,
  output logic        transfer,
  output logic        pass_end,
  output int          errors
);

  localparam logic [2:0] READY_HIGH = 3'd0;
  localparam logic [2:0] READY_LOW = 3'd1;
  localparam logic [2:0] READY_OFFSETS = 3'd2;
  localparam logic [2:0] READY_RANDOM = 3'd3;
  localparam logic [2:0] READY_SPARSE = 3'd4;

  logic [15:0] lfsr;
  logic [7:0]  stall;
  logic [31:0] cycle;
  logic [31:0] beam_start;
  logic [8:0]  next_index;

  assign word_address = 32'h1000 * (record + 1) + 32'h800 + count;
  assign transfer = wgt_valid && wgt_ready;
  assign pass_end = transfer && count == 10'd511;
  assign next_index = transfer ? 9'(count + 10'd1) : 9'(count);

  // one single-cycle stall at every branch offset over the eight beams, and a few bursts
  function automatic logic [7:0] offset_stall(input logic [8:0] index);
    if (index[2:0] == index[8:6]) return 8'd1;
    case (index)
      9'd100: return 8'd5;
      9'd230: return 8'd17;
      9'd301: return 8'd2;
      9'd401: return 8'd40;
      9'd511: return 8'd9;
      default: return 8'd0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (init) begin
      lfsr <= SEED;
      stall <= 8'd0;
      cycle <= 32'd0;
      beam_start <= 32'd0;
      record <= 4'd0;
      count <= 10'd0;
      errors <= 0;
      wgt_ready <= 1'b1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      cycle <= cycle + 32'd1;

      // transfer checks
      if (transfer) begin
        if (limited && count >= allowed) begin
          $error("weight sink: weight %0d transferred after the last one allowed in this pass", wgt_index);
          errors <= errors + 1;
        end
        if (wgt_index != 9'(count)) begin
          $error("weight sink: record %0d transfer %0d carries index %0d", record, count, wgt_index);
          errors <= errors + 1;
        end else if (check_values && wgt_data !== word) begin
          $error("weight sink: record %0d weight %0d is %h, the model gives %h", record, count, wgt_data, word);
          errors <= errors + 1;
        end
        if (count[5:0] == 6'd0) begin
          beam_start <= cycle;
        end
        if (check_beams && count[5:0] == 6'd63 && cycle - beam_start != 32'd63) begin
          $error("weight sink: beam %0d took %0d cycles for 64 weights", count[8:6], cycle - beam_start + 1);
          errors <= errors + 1;
        end
        if (count == 10'd511) begin
          count <= 10'd0;
          record <= record + 4'd1;
        end else begin
          count <= count + 10'd1;
        end
      end else if (limited && count >= allowed && wgt_valid) begin
        $error("weight sink: weight %0d offered after the last one allowed in this pass", wgt_index);
        errors <= errors + 1;
      end
      if (restart) begin
        count <= 10'd0;
        record <= restart_record;
      end

      // ready for the next cycle; stalls count only while a weight waits
      case (mode)
        READY_HIGH: wgt_ready <= 1'b1;
        READY_LOW: wgt_ready <= 1'b0;
        READY_OFFSETS: begin
          if (restart || transfer) begin
            stall <= offset_stall(restart ? 9'd0 : next_index);
            wgt_ready <= offset_stall(restart ? 9'd0 : next_index) == 8'd0;
          end else if (wgt_valid && !wgt_ready && stall != 8'd0) begin
            stall <= stall - 8'd1;
            wgt_ready <= stall == 8'd1;
          end else begin
            wgt_ready <= stall == 8'd0;
          end
        end
        READY_RANDOM: wgt_ready <= lfsr[1:0] != 2'd0 && lfsr[9:4] != 6'd0;
        READY_SPARSE: wgt_ready <= lfsr[4:0] != 5'd0;
        default: wgt_ready <= 1'b1;
      endcase
    end
  end

endmodule
