`timescale 1ns / 1ps

module port_compare_tb;

  parameter real CLK_PERIOD = 1.0;
  localparam real REG_CLK_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int SLOT_CYCLES = 120;
  localparam int FLUSH_SLOTS = 651;
  localparam int ACCESSES_MAX = 4096;

  localparam logic [31:0] BLOCK_ID = 32'h4B44_4655;
  localparam logic [31:0] GEOMETRY_RESET = 32'h01E0_0280;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_GEOMETRY = 8'h03;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h05;
  localparam logic [7:0] ADDR_UNMAPPED = 8'h06;
  localparam logic [31:0] CONTROL_ENABLE = 32'h1;
  localparam logic [31:0] CONTROL_LOAD = 32'h2;
  localparam logic [31:0] STATUS_WINDOW = 32'h1;
  localparam logic [31:0] STATUS_FRAME = 32'h2;

  localparam logic [3:0] IR_TEST_MODE = 4'h2;
  localparam logic [3:0] IR_BIST_CONTROL = 4'h3;
  localparam logic [3:0] IR_BIST_STATUS = 4'h4;

  // inputs, shared by both copies

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [1:0]  s_axis_tuser = '0;
  logic        m_axis_tready = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        tap_tck = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_trst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // outputs of the working RTL and of release 1.3

  wire        working_s_axis_tready, release_s_axis_tready;
  wire [31:0] working_m_axis_tdata, release_m_axis_tdata;
  wire        working_m_axis_tvalid, release_m_axis_tvalid;
  wire        working_m_axis_tlast, release_m_axis_tlast;
  wire [1:0]  working_m_axis_tuser, release_m_axis_tuser;
  wire        working_reg_ack, release_reg_ack;
  wire [31:0] working_reg_rdata, release_reg_rdata;
  wire        working_reg_err, release_reg_err;
  wire        working_tap_tdo, release_tap_tdo;
  wire [15:0] working_scan_out, release_scan_out;

  kobellite_dfu working (
      .clk(clk),
      .rst_n(rst_n),
      .s_axis_tdata(s_axis_tdata),
      .s_axis_tvalid(s_axis_tvalid),
      .s_axis_tready(working_s_axis_tready),
      .s_axis_tlast(s_axis_tlast),
      .s_axis_tuser(s_axis_tuser),
      .m_axis_tdata(working_m_axis_tdata),
      .m_axis_tvalid(working_m_axis_tvalid),
      .m_axis_tready(m_axis_tready),
      .m_axis_tlast(working_m_axis_tlast),
      .m_axis_tuser(working_m_axis_tuser),
      .reg_clk(reg_clk),
      .reg_rst_n(reg_rst_n),
      .reg_req(reg_req),
      .reg_ack(working_reg_ack),
      .reg_write(reg_write),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_rdata(working_reg_rdata),
      .reg_err(working_reg_err),
      .tap_tck(tap_tck),
      .tap_tms(tap_tms),
      .tap_tdi(tap_tdi),
      .tap_tdo(working_tap_tdo),
      .tap_trst_n(tap_trst_n),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(working_scan_out)
  );

  kobellite_dfu_r13 release_1_3 (
      .clk(clk),
      .rst_n(rst_n),
      .s_axis_tdata(s_axis_tdata),
      .s_axis_tvalid(s_axis_tvalid),
      .s_axis_tready(release_s_axis_tready),
      .s_axis_tlast(s_axis_tlast),
      .s_axis_tuser(s_axis_tuser),
      .m_axis_tdata(release_m_axis_tdata),
      .m_axis_tvalid(release_m_axis_tvalid),
      .m_axis_tready(m_axis_tready),
      .m_axis_tlast(release_m_axis_tlast),
      .m_axis_tuser(release_m_axis_tuser),
      .reg_clk(reg_clk),
      .reg_rst_n(reg_rst_n),
      .reg_req(reg_req),
      .reg_ack(release_reg_ack),
      .reg_write(reg_write),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_rdata(release_reg_rdata),
      .reg_err(release_reg_err),
      .tap_tck(tap_tck),
      .tap_tms(tap_tms),
      .tap_tdi(tap_tdi),
      .tap_tdo(release_tap_tdo),
      .tap_trst_n(tap_trst_n),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(release_scan_out)
  );

  // clocks, with phase offsets that keep the three domains apart

  initial begin
    #0.37;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #2.91;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  initial begin
    #6.13;
    forever #(TCK_PERIOD / 2) tap_tck = ~tap_tck;
  end

  // port comparison

  localparam int PORTS = 10;
  localparam string PORT_NAME [PORTS] = '{"s_axis_tready", "m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser",
                                          "reg_ack", "reg_rdata", "reg_err", "tap_tdo", "scan_out"};
  localparam string CLOCK_NAME [3] = '{"clk", "reg_clk", "tap_tck"};

  wire [31:0] working_port [PORTS];
  wire [31:0] release_port [PORTS];

  assign working_port[0] = {31'd0, working_s_axis_tready};
  assign working_port[1] = working_m_axis_tdata;
  assign working_port[2] = {31'd0, working_m_axis_tvalid};
  assign working_port[3] = {31'd0, working_m_axis_tlast};
  assign working_port[4] = {30'd0, working_m_axis_tuser};
  assign working_port[5] = {31'd0, working_reg_ack};
  assign working_port[6] = working_reg_rdata;
  assign working_port[7] = {31'd0, working_reg_err};
  assign working_port[8] = {31'd0, working_tap_tdo};
  assign working_port[9] = {16'd0, working_scan_out};

  assign release_port[0] = {31'd0, release_s_axis_tready};
  assign release_port[1] = release_m_axis_tdata;
  assign release_port[2] = {31'd0, release_m_axis_tvalid};
  assign release_port[3] = {31'd0, release_m_axis_tlast};
  assign release_port[4] = {30'd0, release_m_axis_tuser};
  assign release_port[5] = {31'd0, release_reg_ack};
  assign release_port[6] = release_reg_rdata;
  assign release_port[7] = {31'd0, release_reg_err};
  assign release_port[8] = {31'd0, release_tap_tdo};
  assign release_port[9] = {16'd0, release_scan_out};

  string run_name = "";
  longint samples [3] = '{0, 0, 0};
  longint unknown_samples [PORTS] = '{default: 0};
  int errors = 0;
  bit differed = 1'b0;

  function automatic string now();
    return $sformatf("%11.3f ns", $realtime);
  endfunction

  function automatic void finish_failed(input string message);
    $display("%s  %s", now(), message);
    $display("compared %0d clk, %0d reg_clk and %0d tap_tck edges", samples[0], samples[1], samples[2]);
    $fatal(1, "PORT COMPARE FAIL: run %s", run_name);
  endfunction

  // A process woken by a clock edge runs before the registers of that edge update, so both copies are
  // read as they stood just before the edge, and the order of the two copies' events cannot matter.
  // An unknown bit of release 1.3 matches any value, since it stands for a register that has not been
  // written yet; an unknown bit of the working copy matches only an unknown bit.
  function automatic void compare(input int clock);
    int failing;
    samples[clock]++;
    if (differed) return;
    failing = 0;
    for (int port = 0; port < PORTS; port++) begin
      if ($isunknown(release_port[port])) unknown_samples[port]++;
      if ((working_port[port] ==? release_port[port]) !== 1'b1) begin
        if (failing == 0)
          $display("%s  first difference, before %s edge %0d", now(), CLOCK_NAME[clock], samples[clock]);
        $display("  %s: working %h, release 1.3 %h", PORT_NAME[port], working_port[port], release_port[port]);
        failing++;
      end
    end
    if (failing != 0) begin
      differed = 1'b1;
      finish_failed($sformatf("first difference in %0d ports", failing));
    end
  endfunction

  always @(posedge clk) compare(0);
  always @(posedge reg_clk) compare(1);
  // tap_tdo changes on the falling edge, so both edges are compared
  always @(tap_tck) compare(2);

  // checks of the run itself, made on release 1.3's ports, that show the intended sequence took place

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("%s  %s", now(), message);
    end
  endfunction

  // register port, driven 1 ns after the rising edge of reg_clk, and answered by release 1.3's reg_ack

  task automatic reg_start(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    #1.0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic reg_finish(output logic [31:0] rdata, output logic error);
    int waited = 0;
    do begin
      @(posedge reg_clk);
      if (++waited > 2000) finish_failed($sformatf("no reg_ack for the access to %h", reg_addr));
    end while (release_reg_ack !== 1'b1);
    rdata = release_reg_rdata;
    error = release_reg_err;
    #1.0;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (++waited > 2000) finish_failed($sformatf("reg_ack stays high after the access to %h", reg_addr));
    end while (release_reg_ack !== 1'b0);
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error);
    reg_start(write, address, data);
    reg_finish(rdata, error);
  endtask

  task automatic reg_read_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    logic error;
    reg_access(1'b0, address, 32'd0, rdata, error);
    check(error === 1'b0 && rdata === expected,
          $sformatf("%s: %h read %h with reg_err %b, expected %h", what, address, rdata, error, expected));
  endtask

  task automatic reg_write_expect(input logic [7:0] address, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    logic error;
    reg_access(1'b1, address, data, rdata, error);
    check(error === 1'b0, $sformatf("%s: write of %h to %h refused", what, data, address));
  endtask

  task automatic reg_poll(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                          input int limit, input string what);
    logic [31:0] rdata;
    logic error;
    for (int attempt = 0; attempt < limit; attempt++) begin
      reg_access(1'b0, address, 32'd0, rdata, error);
      if (error === 1'b0 && (rdata & mask) === (expected & mask)) return;
    end
    finish_failed($sformatf("%s: %h never read %h under mask %h, last %h", what, address, expected, mask, rdata));
  endtask

  // the register writes of a testbench case into an open window, with the errors and read data it expects
  logic [79:0] accesses [ACCESSES_MAX];
  string case_dir = "tests/cases";

  task automatic run_accesses(input string name);
    logic [79:0] entry;
    logic [31:0] rdata;
    logic error;
    int count;
    for (int index = 0; index < ACCESSES_MAX; index++) accesses[index] = {4'hF, 76'd0};
    $readmemh({case_dir, "/", name, ".regs"}, accesses);
    count = 0;
    for (int index = 0; index < ACCESSES_MAX; index++) begin
      entry = accesses[index];
      if (entry[79:76] == 4'hF) break;
      if (entry[79:76] != 4'h1 && entry[79:76] != 4'h2) finish_failed($sformatf("%s.regs: entry %h not taken", name, entry));
      reg_access(entry[79:76] == 4'h1, entry[71:64], entry[63:32], rdata, error);
      check(error === entry[72], $sformatf("%s access %0d to %h: reg_err %b", name, index, entry[71:64], error));
      if (entry[73])
        check(rdata === entry[31:0], $sformatf("%s access %0d to %h: read %h, expected %h", name, index, entry[71:64],
                                               rdata, entry[31:0]));
      count++;
    end
    if (count == 0) finish_failed($sformatf("no accesses in %s/%s.regs", case_dir, name));
    $display("%s  %0d accesses of %s.regs", now(), count, name);
  endtask

  // weights, parameters and depth shift of a case, then the geometry, in a window opened with no frame in progress
  task automatic load_settings(input string name, input logic [31:0] geometry);
    reg_write_expect(ADDR_CONTROL, CONTROL_LOAD, "load request");
    reg_poll(ADDR_STATUS, STATUS_WINDOW, STATUS_WINDOW, 200, "window opening");
    if (name != "") run_accesses(name);
    reg_write_expect(ADDR_GEOMETRY, geometry, "geometry");
    reg_write_expect(ADDR_CONTROL, CONTROL_ENABLE, "window close");
    reg_poll(ADDR_STATUS, 32'd0, STATUS_WINDOW, 200, "window closing");
    $display("%s  geometry %0d x %0d, enabled", now(), geometry[9:0], geometry[25:16]);
  endtask

  // input stream: one frame of geometry width x height, stripe by stripe, offered back to back;
  // about one pixel in sixteen has a lidar return

  int source_width = 0;
  int source_height = 0;
  int source_stripes = 0;
  longint source_total = 0;
  longint source_taken = 0;
  bit source_on = 1'b0;
  int unsigned noise = 32'h1234_5678;

  function automatic logic [34:0] source_beat(input longint index);
    longint stripe_beats;
    int column;
    int row_beat;
    logic [31:0] data;
    stripe_beats = 128 * longint'(source_height);
    row_beat = int'(index % stripe_beats);
    column = row_beat % 128;
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    data = noise;
    if (data[3:0] != 4'd0) data[15:0] = 16'd0;
    return {index == 0, row_beat == 0, column == 127, data};
  endfunction

  // inputs of the clk domain change a quarter period after a rising edge of clk
  task automatic clk_phase();
    @(posedge clk);
    #(CLK_PERIOD / 4);
  endtask

  task automatic send_frame(input int width, input int height);
    clk_phase();
    source_width = width;
    source_height = height;
    source_stripes = (width + 117) / 118;
    source_total = longint'(source_stripes) * 128 * height;
    source_taken = 0;
    noise = 32'h1234_5678 ^ (width << 12) ^ height;
    {s_axis_tuser, s_axis_tlast, s_axis_tdata} = source_beat(0);
    s_axis_tvalid = 1'b1;
    source_on = 1'b1;
  endtask

  task automatic stop_source();
    clk_phase();
    source_on = 1'b0;
    s_axis_tvalid = 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (source_on && s_axis_tvalid && release_s_axis_tready === 1'b1) begin
        source_taken++;
        #(CLK_PERIOD / 4);
        if (source_taken == source_total) begin
          source_on = 1'b0;
          s_axis_tvalid = 1'b0;
        end else if (source_on) begin
          {s_axis_tuser, s_axis_tlast, s_axis_tdata} = source_beat(source_taken);
        end
      end
    end
  end

  // output stream: beats are counted, and m_axis_tready can be dropped at the next beat that ends a row
  longint beats_out = 0;
  longint rows_out = 0;
  bit hold_at_row_end = 1'b0;
  bit holding = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      if (release_m_axis_tvalid === 1'b1 && m_axis_tready) begin
        beats_out++;
        if (release_m_axis_tlast === 1'b1) rows_out++;
      end
      #(CLK_PERIOD / 4);
      if (hold_at_row_end && !holding && release_m_axis_tvalid === 1'b1 && release_m_axis_tlast === 1'b1) begin
        m_axis_tready = 1'b0;
        holding = 1'b1;
      end
    end
  end

  // the frame has ended once every input beat was taken, every output beat has left and frame_active reads 0
  task automatic wait_frame(input int width, input int height, input logic [31:0] frame_count, input string what);
    longint start_beats;
    longint limit;
    longint waited;
    start_beats = beats_out;
    limit = longint'(source_stripes) * (128 * height + FLUSH_SLOTS + 40) * SLOT_CYCLES;
    waited = 0;
    while (source_taken < source_total || beats_out - start_beats < longint'(width) * height) begin
      @(posedge clk);
      if (++waited > limit)
        finish_failed($sformatf("%s: %0d of %0d input beats taken and %0d of %0d output beats sent after %0d cycles",
                                what, source_taken, source_total, beats_out - start_beats, width * height, waited));
    end
    // the flush slots after the last output beat take up to 651 slots of 120 cycles, about 900 polls
    reg_poll(ADDR_STATUS, 32'd0, STATUS_FRAME, 1000, {what, ", frame end"});
    reg_read_expect(ADDR_FRAME_COUNT, frame_count, {what, ", frame count"});
    $display("%s  %s: %0d x %0d frame, %0d input beats, %0d output beats in %0d cycles", now(), what, width, height,
             source_total, beats_out - start_beats, waited);
  endtask

  // test access port, driven 1 ns after the falling edge of tap_tck and sampled on its rising edge

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    #1.0;
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = release_tap_tdo;
  endtask

  // from Run-Test/Idle through the shift state and back, bit 0 first
  task automatic tap_scan(input bit instruction, input logic [31:0] value, input int bits, output logic [31:0] out);
    logic tdo;
    out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < bits; index++) begin
      tap_step(index == bits - 1, value[index], tdo);
      out[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] out;
    tap_scan(1'b1, {28'd0, code}, 4, out);
    check(out[3:0] === 4'b0001, $sformatf("instruction register captured %b", out[3:0]));
  endtask

  task automatic tap_test_mode(input logic [1:0] mode, input logic [1:0] captured);
    logic [31:0] out;
    tap_instruction(IR_TEST_MODE);
    tap_scan(1'b0, {30'd0, mode}, 2, out);
    check(out[1:0] === captured, $sformatf("TEST_MODE captured %b, expected %b", out[1:0], captured));
    $display("%s  TEST_MODE %b", now(), mode);
  endtask

  task automatic run_bist();
    logic [31:0] out;
    int polls;
    tap_instruction(IR_BIST_CONTROL);
    tap_scan(1'b0, 32'd1, 1, out);
    tap_instruction(IR_BIST_STATUS);
    polls = 0;
    out = '0;
    while (out[0] !== 1'b1) begin
      if (++polls > 400) finish_failed("BIST done never read 1");
      tap_scan(1'b0, 32'd0, 1, out);
    end
    tap_scan(1'b0, 32'd0, 24, out);
    check(out[23:0] === 24'h000003, $sformatf("BIST_STATUS read %h, expected 000003", out[23:0]));
    $display("%s  BIST done after %0d polls, BIST_STATUS %h", now(), polls, out[23:0]);
  endtask

  // resets

  task automatic power_up();
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    #60.0;
    tap_trst_n = 1'b1;
    #13.3;
    reg_rst_n = 1'b1;
    #7.7;
    rst_n = 1'b1;
    @(negedge tap_tck);
    #1.0;
    tap_tms = 1'b0;
    repeat (40) @(posedge clk);
  endtask

  // A read answered by the core, with rst_n asserted in the time between the answer and reg_ack. The answer
  // is seen as the change of reg_rdata, so the read before must have given other data.
  task automatic read_across_reset(input logic [7:0] address, input logic [31:0] expected, input logic expected_error,
                                   input string what);
    logic [31:0] previous;
    logic [31:0] rdata;
    logic error;
    previous = release_reg_rdata;
    check(previous !== expected, $sformatf("%s: reg_rdata already reads %h before the access", what, expected));
    reg_start(1'b0, address, 32'd0);
    while (release_reg_rdata === previous && release_reg_ack !== 1'b1) @(release_reg_rdata or release_reg_ack);
    check(release_reg_ack === 1'b0, $sformatf("%s: reg_ack rose before the answer was seen", what));
    #0.2;
    rst_n = 1'b0;
    $display("%s  %s: rst_n asserted, reg_rdata %h, reg_ack %b", now(), what, release_reg_rdata, release_reg_ack);
    reg_finish(rdata, error);
    check(rdata === expected && error === expected_error,
          $sformatf("%s: read %h with reg_err %b under reset, expected %h with %b", what, rdata, error, expected,
                    expected_error));
    $display("%s  %s: reg_ack rose and fell in reset, read %h with reg_err %b", now(), what, rdata, error);
    clk_phase();
    rst_n = 1'b1;
  endtask

  // runs

  // P1 of the design review: registers that hold through a core reset must keep the answer under reg_ack
  task automatic register_reset();
    load_settings("small", 32'h0003_0064);
    send_frame(100, 3);
    wait_frame(100, 3, 32'd1, "first frame");

    reg_read_expect(ADDR_ID, BLOCK_ID, "ID before the reset");
    read_across_reset(ADDR_FRAME_COUNT, 32'd1, 1'b0, "FRAME_COUNT read");
    reg_read_expect(ADDR_FRAME_COUNT, 32'd0, "first access after the reset");
    reg_read_expect(ADDR_ID, BLOCK_ID, "ID after the reset");
    reg_read_expect(ADDR_GEOMETRY, GEOMETRY_RESET, "geometry after the reset");

    load_settings("", 32'h0003_0064);
    send_frame(100, 3);
    wait_frame(100, 3, 32'd1, "frame after the reset");

    read_across_reset(ADDR_UNMAPPED, 32'd0, 1'b1, "refused read");
    reg_read_expect(ADDR_ID, BLOCK_ID, "ID after the second reset");
    reg_read_expect(ADDR_FRAME_COUNT, 32'd0, "frame count after the second reset");
  endtask

  // P2 of the design review: BIST entry must clear every datapath register, gated or not. The first frame
  // has an odd width, so row ends fall into both output buffer entries, and BIST mode is entered while
  // m_axis_tready holds back a beat that ends a row.
  task automatic bist_entry();
    logic [31:0] rdata;
    logic error;
    longint waited;
    longint rows_start;
    load_settings("small", 32'h0008_0063);
    hold_at_row_end = 1'b1;
    send_frame(99, 8);
    waited = 0;
    while (!holding) begin
      @(posedge clk);
      if (++waited > 2000 * SLOT_CYCLES) finish_failed("no beat that ends a row in the first frame");
    end
    $display("%s  m_axis_tready held low at a row end, after %0d input beats and %0d output beats", now(),
             source_taken, beats_out);
    reg_poll(ADDR_STATUS, STATUS_FRAME, STATUS_FRAME, 1, "frame in progress before BIST entry");

    tap_test_mode(2'b10, 2'b00);
    stop_source();
    repeat (4) @(posedge clk);
    check(release_s_axis_tready === 1'b0 && release_m_axis_tvalid === 1'b0, "handshake outputs high in BIST mode");
    clk_phase();
    hold_at_row_end = 1'b0;
    m_axis_tready = 1'b1;
    reg_read_expect(ADDR_GEOMETRY, 32'h0008_0063, "geometry in BIST mode");
    run_bist();
    tap_test_mode(2'b00, 2'b10);
    holding = 1'b0;

    reg_access(1'b0, ADDR_STATUS, 32'd0, rdata, error);
    check(error === 1'b0 && rdata[1] === 1'b0, $sformatf("frame still active after BIST mode, STATUS %h", rdata));
    reg_read_expect(ADDR_FRAME_COUNT, 32'd0, "frame count after BIST mode");

    // the run left the checkerboard in the weight banks, so the weights are loaded again
    load_settings("small", 32'h0010_0280);
    rows_start = rows_out;
    send_frame(640, 16);
    wait_frame(640, 16, 32'd1, "whole frame after BIST mode");
    check(rows_out - rows_start == 6 * 16, $sformatf("%0d rows ended in the whole frame, expected 96", rows_out - rows_start));
  endtask

  initial begin
    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    $display("run %s, clk period %0.3f ns", run_name, CLK_PERIOD);
    power_up();
    case (run_name)
      "register_reset": register_reset();
      "bist_entry": bist_entry();
      default: finish_failed($sformatf("unknown run '%s'", run_name));
    endcase
    repeat (4 * SLOT_CYCLES) @(posedge clk);
    $display("compared %0d clk, %0d reg_clk and %0d tap_tck edges", samples[0], samples[1], samples[2]);
    for (int port = 0; port < PORTS; port++)
      if (unknown_samples[port] != 0)
        $display("  %s of release 1.3 has unknown bits in %0d samples", PORT_NAME[port], unknown_samples[port]);
    if (errors != 0) $fatal(1, "PORT COMPARE FAIL: run %s, %0d errors in the run's own checks", run_name, errors);
    $display("PORT COMPARE PASS: run %s, every output port equal to release 1.3's at every edge", run_name);
    $finish;
  end

endmodule
