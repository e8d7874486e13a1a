`timescale 1ns / 1ps

module power_tb;

  tb_homespun_cal bench ();

  // sequencer pulses of the netlist, one core cycle each
  wire pass_start = bench.dut.\u_sequencer.pass_start$_DFF_PN0_ .Q;
  wire pass_done = bench.dut.\u_sequencer.done_pulse$_DFF_PN0_ .Q;

  string window;
  string saif_file;
  int pass;
  int starts = 0;
  int dones = 0;
  realtime opened = 0.0;

  always @(posedge pass_start) begin
    starts++;
    $display("POWER EDGE pass_start %0d %0.3f", starts, $realtime);
  end

  always @(posedge pass_done) begin
    dones++;
    $display("POWER EDGE pass_done %0d %0.3f", dones, $realtime);
  end

  task automatic open_dump;
    opened = $realtime;
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  endtask

  task automatic close_dump;
    $dumpflush;
    $finish;
  endtask

  // The whole run is dumped from time 0 and the tail from the last pass end, and
  // both end with the testbench. Any other window opens and closes on design
  // signals, and the run stops at its end.
  initial begin
    if (!$value$plusargs("window=%s", window)) begin
      window = "whole";
    end
    if (!$value$plusargs("saif=%s", saif_file)) begin
      saif_file = "activity.saif";
    end

    if (window == "whole") begin
      open_dump();
    end else if (window == "load") begin
      @(posedge bench.rst_core_n);
      open_dump();
      @(posedge pass_start);
      close_dump();
    end else if ($sscanf(window, "pass%d", pass) == 1 && pass >= 1 && pass <= 4) begin
      wait (starts == pass);
      open_dump();
      wait (dones == pass);
      close_dump();
    end else if (window == "tail") begin
      wait (dones == 4);
      open_dump();
    end else begin
      $error("unknown window %s", window);
      $finish;
    end
  end

  final begin
    $display("POWER WINDOW %s %0.3f %0.3f passes %0d %0d", window, opened, $realtime, starts, dones);
  end

endmodule
