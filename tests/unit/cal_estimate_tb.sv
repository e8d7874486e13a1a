module cal_estimate_tb;

  parameter int LANES = 4;

  localparam int GROUPS = (32 + LANES - 1) / LANES;
  localparam logic [63:0] NO_ESTIMATE = {32'h80000000, 32'h80000000};

  logic clk = 1'b0;
  logic rst_n;
  logic result_valid;
  logic result_port;
  logic [2:0] result_subband;
  logic [3:0] result_group;
  logic [LANES*32-1:0] result_i;
  logic [LANES*32-1:0] result_q;
  logic fill_busy;
  logic branch_ready;
  logic read_req;
  logic [8:0] read_addr;
  logic read_grant;
  logic read_valid;
  logic [63:0] read_data;

  always #5 clk = ~clk;

  cal_estimate #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .result_valid(result_valid),
    .result_port(result_port),
    .result_subband(result_subband),
    .result_group(result_group),
    .result_i(result_i),
    .result_q(result_q),
    .fill_busy(fill_busy),
    .branch_ready(branch_ready),
    .read_req(read_req),
    .read_addr(read_addr),
    .read_grant(read_grant),
    .read_valid(read_valid),
    .read_data(read_data)
  );

  // expected behaviour, cycle 0 is the first after reset
  typedef struct {
    int cycle;
    logic [8:0] address;
    logic [63:0] data;
  } access_t;

  logic [63:0] shadow [512];
  access_t writes [$];
  access_t reads [$];
  access_t readies [$];
  int now;
  int errors = 0;
  int reads_checked = 0;
  int readies_seen = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("cycle %0d: %s", now, message);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      now <= 0;
      writes.delete();
      reads.delete();
      readies.delete();
      foreach (shadow[address]) begin
        shadow[address] = NO_ESTIMATE;
      end
    end else begin
      automatic bit filling = now < 512;
      automatic bit writing = writes.size() != 0 && writes[0].cycle == now;

      if (fill_busy !== filling) begin
        fail($sformatf("fill_busy %b", fill_busy));
      end

      if (read_grant !== (read_req && !filling && !writing)) begin
        fail($sformatf("read_grant %b with read_req %b, write %b, fill %b", read_grant, read_req, writing, filling));
      end
      if (read_req && !filling && !writing) begin
        reads.push_back('{now + 3, read_addr, shadow[read_addr]});
      end

      if (writing) begin
        shadow[writes[0].address] = writes[0].data;
        if (writes[0].address[2:0] == 3'd7) begin
          readies.push_back(writes[0]);
        end
        void'(writes.pop_front());
      end

      if (result_valid) begin
        for (int lane = 0; lane < LANES; lane++) begin
          automatic int code = int'(result_group) * LANES + lane;
          if (code < 32) begin
            writes.push_back('{now + 1 + lane, {result_port, 5'(code), result_subband},
                               {result_i[32*lane +: 32], result_q[32*lane +: 32]}});
          end
        end
      end

      if (read_valid !== (reads.size() != 0 && reads[0].cycle == now)) begin
        fail($sformatf("read_valid %b", read_valid));
      end else if (read_valid) begin
        reads_checked++;
        if (read_data !== reads[0].data) begin
          fail($sformatf("entry %0d reads %h, expected %h", reads[0].address, read_data, reads[0].data));
        end
        void'(reads.pop_front());
      end

      // the pulse may come with the write or later, never before
      if (branch_ready) begin
        if (readies.size() == 0) begin
          fail("branch_ready without a subband-7 write");
        end else begin
          if (now - readies[0].cycle > 2) begin
            fail($sformatf("branch_ready for branch %0d late", readies[0].address[8:3]));
          end
          readies_seen++;
          void'(readies.pop_front());
        end
      end

      now <= now + 1;
    end
  end

  // random solver reads
  bit reading = 1'b0;

  always @(posedge clk) begin
    if (reading) begin
      read_req <= 1'($urandom_range(0, 1));
      read_addr <= 9'($urandom);
    end
  end

  task automatic sweep();
    reading = 1'b0;
    for (int address = 0; address < 512; address++) begin
      @(posedge clk);
      read_req <= 1'b1;
      read_addr <= 9'(address);
      @(negedge clk);
      while (!read_grant) begin
        @(negedge clk);
      end
    end
    @(posedge clk);
    read_req <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic correlate_port(input int port, input int groups);
    reading = 1'b1;
    for (int subband = 0; subband < 8; subband++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (groups == 0) begin
          return;
        end
        groups--;
        @(posedge clk);
        result_valid <= 1'b1;
        result_port <= 1'(port);
        result_subband <= 3'(subband);
        result_group <= 4'(group);
        for (int word = 0; word < LANES; word++) begin
          result_i[32*word +: 32] <= $urandom;
          result_q[32*word +: 32] <= $urandom;
        end
        @(posedge clk);
        result_valid <= 1'b0;
        repeat ($urandom_range(LANES, LANES + 20)) @(posedge clk);
      end
    end
    repeat (LANES + 2) @(posedge clk);
  endtask

  task automatic reset();
    reading = 1'b1;
    rst_n <= 1'b0;
    result_valid <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (520) @(posedge clk);
  endtask

  initial begin
    rst_n = 1'b0;
    read_req = 1'b0;
    result_valid = 1'b0;

    reset();
    sweep();
    correlate_port(0, 8 * GROUPS);
    sweep();
    correlate_port(1, 8 * GROUPS);
    sweep();
    if (readies_seen != 64) begin
      fail($sformatf("%0d branch_ready pulses, expected 64", readies_seen));
    end

    // reset in the middle of the write slots
    fork
      correlate_port(0, 3);
    join_none
    repeat (2) @(posedge clk);
    disable fork;
    reset();
    sweep();

    if (reads.size() != 0 || writes.size() != 0 || readies.size() != 0) begin
      fail("accesses left over");
    end
    if (errors != 0) begin
      $fatal(1, "cal_estimate LANES=%0d: %0d errors", LANES, errors);
    end
    $display("cal_estimate LANES=%0d: %0d reads and %0d branch_ready pulses as expected", LANES, reads_checked, readies_seen);
    $finish;
  end

  initial begin
    repeat (100000) @(posedge clk);
    $fatal(1, "time-out");
  end

endmodule
