`timescale 1ns / 1ps

module tb_capture_source #(
  parameter int PORT = 0,
  parameter logic [15:0] SEED = 16'hACE1
) (
  input  logic        clk,
  input  logic        init,

  // stream control
  input  logic        enable,
  input  logic [3:0]  last_record,
  input  logic        gaps,
  input  logic [3:0]  stop_record,
  input  logic [10:0] stop_beat,

  // fault on one beat
  input  logic [2:0]  fault_kind,
  input  logic [3:0]  fault_record,
  input  logic [9:0]  fault_beat,

  // sample lookup in the case image
  output logic [31:0] word_address,
  input  logic [31:0] word,

  // AXI4-Stream
  output logic [31:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  output logic        tuser,
  input  logic        tready,

  // position
  output logic [3:0]  record,
  output logic [9:0]  beat,
  output logic        accepted,
  output logic        block_end
);

  localparam logic [2:0] FAULT_NONE = 3'd0;
  localparam logic [2:0] FAULT_DROP = 3'd1;
  localparam logic [2:0] FAULT_TUSER = 3'd2;
  localparam logic [2:0] FAULT_NO_TLAST = 3'd3;
  localparam logic [2:0] FAULT_EXTRA_TLAST = 3'd4;

  logic [15:0] lfsr;
  logic [3:0]  next_record;
  logic [9:0]  next_beat;
  logic [3:0]  offer_record;
  logic [9:0]  offer_beat;
  logic        at_fault;

  assign word_address = 32'h1000 * (record + 1) + 32'h400 * PORT + beat;
  assign tdata = word;
  assign at_fault = fault_kind != FAULT_NONE && record == fault_record && beat == fault_beat;
  assign tuser = (beat == 10'd0) || (at_fault && fault_kind == FAULT_TUSER);
  assign tlast = (beat[6:0] == 7'd127) ^ (at_fault && (fault_kind == FAULT_NO_TLAST || fault_kind == FAULT_EXTRA_TLAST));
  assign accepted = tvalid && tready;
  assign block_end = accepted && beat == 10'd1023;

  // next position, skipping a dropped beat
  always_comb begin
    next_record = record;
    next_beat = beat + 10'd1;
    if (beat == 10'd1023) begin
      next_record = record + 4'd1;
      next_beat = 10'd0;
    end
    if (fault_kind == FAULT_DROP && next_record == fault_record && next_beat == fault_beat) begin
      next_beat = next_beat + 10'd1;
    end
    offer_record = accepted ? next_record : record;
    offer_beat = accepted ? next_beat : beat;
  end

  always_ff @(posedge clk) begin
    if (init) begin
      lfsr <= SEED;
      record <= 4'd0;
      beat <= 10'd0;
      tvalid <= 1'b0;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      if (accepted) begin
        record <= next_record;
        beat <= next_beat;
      end

      // a beat once offered stays offered until it transfers
      if (!tvalid || tready) begin
        tvalid <= enable && !(gaps && lfsr[3:0] == 4'd0) && !(offer_record > last_record)
                  && !(offer_record == stop_record && {1'b0, offer_beat} == stop_beat);
      end
    end
  end

endmodule
