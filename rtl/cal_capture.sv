module cal_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [31:0] cap0_tdata,
  input  logic        cap0_tvalid,
  input  logic        cap0_tlast,
  input  logic        cap0_tuser,
  output logic        cap0_tready,
  input  logic [31:0] cap1_tdata,
  input  logic        cap1_tvalid,
  input  logic        cap1_tlast,
  input  logic        cap1_tuser,
  output logic        cap1_tready,
  input  logic        capture_arm,
  input  logic        capture_stop,
  input  logic        filling,
  output logic        capture_done,
  output logic        frame_error,
  input  logic        read_valid,
  input  logic        read_port,
  input  logic [2:0]  read_subband,
  input  logic [6:0]  read_sample,
  output logic [31:0] read_data
);

  localparam int PORTS = 2;
  localparam logic [9:0] LAST_BEAT = 10'd1023;
  localparam logic [6:0] LAST_SAMPLE = 7'd127;

  logic [31:0] port_data [PORTS];
  logic [PORTS-1:0] port_valid;
  logic [PORTS-1:0] port_last;
  logic [PORTS-1:0] port_user;
  logic [PORTS-1:0] ready;
  logic [PORTS-1:0] error_now;
  logic [PORTS-1:0] complete;
  logic [PORTS-1:0] store_valid;
  logic [PORTS-1:0] overrun;
  logic [31:0] store_data [PORTS];
  logic [9:0] store_address [PORTS];
  logic error_any;
  logic pending;
  logic done_next;
  logic [1:0] read_bank;
  logic [8:0] port_address [PORTS];
  logic [3:0] bank_write;
  logic [3:0] bank_select;
  logic [31:0] bank_data [4];
  logic [1:0] read_bank_stage [3];

  // pins
  assign port_data[0] = cap0_tdata;
  assign port_data[1] = cap1_tdata;
  assign port_valid = {cap1_tvalid, cap0_tvalid};
  assign port_last = {cap1_tlast, cap0_tlast};
  assign port_user = {cap1_tuser, cap0_tuser};
  assign cap0_tready = ready[0];
  assign cap1_tready = ready[1];

  assign error_any = |error_now;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic gated_clk;
    logic in_valid;
    logic [31:0] in_data;
    logic in_user;
    logic in_last;
    logic [31:0] entry_data [2];
    logic [1:0] entry_user;
    logic [1:0] entry_last;
    logic write_pointer;
    logic read_pointer;
    logic [1:0] count;
    logic [1:0] count_next;
    logic [31:0] head_data;
    logic head_user;
    logic head_last;
    logic armed;
    logic armed_next;
    logic aligned;
    logic [9:0] index;
    logic pop;
    logic take;
    logic completing;
    logic [31:0] sample_data;
    logic [9:0] sample_address;

    // the gated flops load only while armed or while an accepted beat moves into the buffer
    cal_clock_gate u_gate (
      .clk(clk),
      .enable(armed | in_valid),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    // input register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_valid <= 1'b0;
      end else begin
        in_valid <= port_valid[port] & ready[port];
      end
    end

    always_ff @(posedge gated_clk) begin
      in_data <= port_data[port];
      in_user <= port_user[port];
      in_last <= port_last[port];
    end

    // two-entry input buffer
    always_ff @(posedge gated_clk) begin
      if (in_valid) begin
        entry_data[write_pointer] <= in_data;
        entry_user[write_pointer] <= in_user;
        entry_last[write_pointer] <= in_last;
      end
    end

    assign head_data = entry_data[read_pointer];
    assign head_user = entry_user[read_pointer];
    assign head_last = entry_last[read_pointer];

    // alignment and framing check
    assign pop = armed & (count != 2'd0);
    assign take = pop & (aligned | head_user);
    assign error_now[port] = take & ((aligned & head_user) | (head_last != (index[6:0] == LAST_SAMPLE)));
    assign completing = take & (index == LAST_BEAT) & ~error_now[port];

    assign armed_next = capture_arm | (armed & ~capture_stop & ~error_any & ~completing);
    assign count_next = count + {1'b0, in_valid} - {1'b0, pop};
    assign overrun[port] = count_next == 2'd3;

    // An armed port pops in every cycle in which its buffer holds a beat, also in the
    // cycle of a stop, an error or the last store. Ready therefore needs no fill level,
    // because at most two beats can follow the last pop.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        armed <= 1'b0;
        ready[port] <= 1'b0;
        count <= 2'd0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end else begin
        armed <= armed_next;
        ready[port] <= armed_next & ~filling;
        count <= count_next;
        if (in_valid) begin
          write_pointer <= ~write_pointer;
        end
        if (pop) begin
          read_pointer <= ~read_pointer;
        end
      end
    end

    // block position
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        aligned <= 1'b0;
        index <= 10'd0;
        complete[port] <= 1'b0;
        store_valid[port] <= 1'b0;
      end else begin
        store_valid[port] <= take;
        if (capture_arm) begin
          aligned <= 1'b0;
          index <= 10'd0;
          complete[port] <= 1'b0;
        end else if (take) begin
          aligned <= 1'b1;
          index <= index + 10'd1;
          complete[port] <= completing;
        end
      end
    end

    // stored sample
    always_ff @(posedge gated_clk) begin
      sample_data <= head_data;
      sample_address <= index;
    end

    assign store_data[port] = sample_data;
    assign store_address[port] = sample_address;
  end

  // completion and errors
  assign done_next = pending & (&complete) & ~capture_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      capture_done <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      pending <= capture_arm | (pending & ~done_next & ~capture_stop & ~error_any);
      capture_done <= done_next;
      frame_error <= error_any;
    end
  end

  // bank requests
  assign read_bank = {read_port, read_subband[2]};

  for (genvar port = 0; port < PORTS; port++) begin : g_address
    assign port_address[port] = store_valid[port] ? store_address[port][8:0] : {read_subband[1:0], read_sample};
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_select
    assign bank_write[bank] = store_valid[bank / 2] & (store_address[bank / 2][9] == 1'(bank % 2));
    assign bank_select[bank] = bank_write[bank] | (read_valid & (read_bank == 2'(bank)));
  end

  // Reads start only after capture_done, so a port never reads and stores in one cycle,
  // and a full buffer always pops. The reset only disables these checks.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) !(read_valid && store_valid[read_port]));
  assert property (@(posedge clk) disable iff (!rst_n) overrun == 2'b00);
  // verilator lint_on SYNCASYNCNET

  // capture banks
  cal_sram_512x32 u_bank0 (
    .clk(clk),
    .test_enable(test_enable),
    .select(bank_select[0]),
    .write(bank_write[0]),
    .address(port_address[0]),
    .write_data(store_data[0]),
    .read_data(bank_data[0])
  );

  cal_sram_512x32 u_bank1 (
    .clk(clk),
    .test_enable(test_enable),
    .select(bank_select[1]),
    .write(bank_write[1]),
    .address(port_address[0]),
    .write_data(store_data[0]),
    .read_data(bank_data[1])
  );

  cal_sram_512x32 u_bank2 (
    .clk(clk),
    .test_enable(test_enable),
    .select(bank_select[2]),
    .write(bank_write[2]),
    .address(port_address[1]),
    .write_data(store_data[1]),
    .read_data(bank_data[2])
  );

  cal_sram_512x32 u_bank3 (
    .clk(clk),
    .test_enable(test_enable),
    .select(bank_select[3]),
    .write(bank_write[3]),
    .address(port_address[1]),
    .write_data(store_data[1]),
    .read_data(bank_data[3])
  );

  // read mux behind the pin-edge registers
  always_ff @(posedge clk) begin
    read_bank_stage[0] <= read_bank;
    read_bank_stage[1] <= read_bank_stage[0];
    read_bank_stage[2] <= read_bank_stage[1];
  end

  assign read_data = bank_data[read_bank_stage[2]];

endmodule
