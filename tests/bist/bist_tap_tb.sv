`timescale 1ns / 1ps

module bist_tap_tb;

  parameter real CLK_PERIOD = 1.0;
  localparam real REG_CLK_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DF0_5001;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_TEST_MODE = 4'h2;
  localparam logic [3:0] IR_BIST_CONTROL = 4'h3;
  localparam logic [3:0] IR_BIST_STATUS = 4'h4;
  localparam int STATUS_BITS = 24;
  // done is polled with one-bit scans about 120 clk cycles apart, and a run takes about 5,130
  localparam int POLL_LIMIT = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [1:0]  m_axis_tuser;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         reg_err;
  logic        tap_tck = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  wire         tap_tdo;
  logic        tap_trst_n = 1'b1;
  wire  [15:0] scan_out;

  kobellite_dfu dut (
      .clk(clk),
      .rst_n(rst_n),
      .s_axis_tdata(32'd0),
      .s_axis_tvalid(1'b0),
      .s_axis_tready(s_axis_tready),
      .s_axis_tlast(1'b0),
      .s_axis_tuser(2'd0),
      .m_axis_tdata(m_axis_tdata),
      .m_axis_tvalid(m_axis_tvalid),
      .m_axis_tready(1'b0),
      .m_axis_tlast(m_axis_tlast),
      .m_axis_tuser(m_axis_tuser),
      .reg_clk(reg_clk),
      .reg_rst_n(reg_rst_n),
      .reg_req(1'b0),
      .reg_ack(reg_ack),
      .reg_write(1'b0),
      .reg_addr(8'd0),
      .reg_wdata(32'd0),
      .reg_rdata(reg_rdata),
      .reg_err(reg_err),
      .tap_tck(tap_tck),
      .tap_tms(tap_tms),
      .tap_tdi(tap_tdi),
      .tap_tdo(tap_tdo),
      .tap_trst_n(tap_trst_n),
      .scan_en(1'b0),
      .scan_in(16'd0),
      .scan_out(scan_out)
  );

  // clocks

  initial begin
    $display("clk period %0.3f ns", CLK_PERIOD);
    #0.37;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #2.91;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  function automatic string now();
    return $sformatf("%9.3f us", $realtime / 1000.0);
  endfunction

  // test access port, driven on the falling edge of tap_tck and sampled on the rising one

  longint update_cycle = 0;
  longint capture_cycle = 0;

  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_PERIOD / 2) tap_tck = 1'b1;
    tdo = tap_tdo;
    #(TCK_PERIOD / 2) tap_tck = 1'b0;
  endtask

  // from Run-Test/Idle through the shift state and back, least significant bit first
  task automatic tap_scan(input bit instruction, input logic [31:0] value, input int bits, output logic [31:0] out);
    logic tdo;
    out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    capture_cycle = cycle;
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < bits; index++) begin
      tap_step(index == bits - 1, value[index], tdo);
      out[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    update_cycle = cycle;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic load_instruction(input logic [3:0] code, input string name);
    logic [31:0] out;
    tap_scan(1'b1, {28'd0, code}, 4, out);
    check(out[3:0] === 4'b0001, $sformatf("instruction register captured %b, expected 0001", out[3:0]));
    $display("%s  IR %h %s", now(), code, name);
  endtask

  task automatic scan_data(input logic [31:0] value, input int bits, output logic [31:0] out);
    tap_scan(1'b0, value, bits, out);
  endtask

  function automatic string describe(input logic [23:0] status);
    if (status[0] !== 1'b1) return "not done";
    if (status[1] === 1'b1) return "done, pass";
    return $sformatf("done, fail flags %b, first macro %0d, first address %0d", status[11:2], status[15:12], status[23:16]);
  endfunction

  // expected status of each case

  string case_name = "";
  string sram_fault = "";
  string sram_fault_class = "";
  string sram_fault_macro = "";

  function automatic logic [23:0] failed(input int macro, input logic [9:0] flags, input int address);
    return {8'(address), 4'(macro), flags, 1'b0, 1'b1};
  endfunction

  function automatic logic [23:0] expected_status(input string name);
    case (name)
      "good":             return 24'h000003;
      "stuck_at":         return failed(1, 10'b00_0111_1110, 17);
      "transition_rise":  return failed(8, 10'b01_0000_0000, 29);
      "transition_fall":  return failed(6, 10'b00_0100_0000, 42);
      "address_coupling": return failed(0, 10'b00_0000_0001, 23);
      "word_coupling":    return failed(9, 10'b10_0000_0000, 37);
      default:            return 24'hxxxxxx;
    endcase
  endfunction

  // run

  initial begin
    #100000.0;
    check(1'b0, "time limit of 100 us reached");
    $display("BIST TAP FAIL");
    $finish;
  end

  initial begin
    logic tdo;
    logic [31:0] out;
    logic [23:0] expected;
    logic [23:0] status;
    longint start_cycle;
    longint before_done;
    int polls;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("sram_fault=%s", sram_fault));
    void'($value$plusargs("sram_fault_class=%s", sram_fault_class));
    void'($value$plusargs("sram_fault_macro=%s", sram_fault_macro));
    expected = expected_status(case_name);
    $display("case %s: fault '%s' '%s' '%s', expected BIST_STATUS %h",
             case_name, sram_fault, sram_fault_class, sram_fault_macro, expected);
    check(!$isunknown(expected), $sformatf("no expected status for case '%s'", case_name));

    // resets, with clk and reg_clk running and tap_tck stopped
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    #100.0;
    tap_trst_n = 1'b1;
    reg_rst_n = 1'b1;
    #7.7;
    rst_n = 1'b1;
    #100.0;

    // from Test-Logic-Reset to Run-Test/Idle, then the TAP's identity
    tap_step(1'b0, 1'b0, tdo);
    scan_data(32'd0, 32, out);
    check(out === IDCODE_VALUE, $sformatf("IDCODE read %h", out));
    $display("%s  DR IDCODE out %h", now(), out);

    load_instruction(IR_BIST_STATUS, "BIST_STATUS");
    scan_data(32'd0, STATUS_BITS, out);
    check(out[23:0] === 24'h0, $sformatf("BIST_STATUS before the run read %h", out[23:0]));
    $display("%s  DR BIST_STATUS out %h (no run yet)", now(), out[23:0]);

    // BIST mode
    load_instruction(IR_TEST_MODE, "TEST_MODE");
    scan_data(32'b10, 2, out);
    check(out[1:0] === 2'b00, $sformatf("TEST_MODE captured %b before BIST mode", out[1:0]));
    $display("%s  DR TEST_MODE in 10 out %b", now(), out[1:0]);

    // start
    load_instruction(IR_BIST_CONTROL, "BIST_CONTROL");
    scan_data(32'b1, 1, out);
    start_cycle = update_cycle;
    check(out[0] === 1'b0, $sformatf("BIST_CONTROL captured %b", out[0]));
    $display("%s  DR BIST_CONTROL in 1, start at clk cycle %0d", now(), start_cycle);

    // done is bit 0, so a one-bit scan polls it
    load_instruction(IR_BIST_STATUS, "BIST_STATUS");
    polls = 0;
    before_done = start_cycle;
    out = '0;
    while (out[0] !== 1'b1 && polls < POLL_LIMIT) begin
      if (polls > 0) before_done = capture_cycle;
      scan_data(32'd0, 1, out);
      polls++;
    end
    check(out[0] === 1'b1, $sformatf("done not seen in %0d polls", polls));
    $display("%s  DR BIST_STATUS polled %0d times, done seen between clk cycles %0d and %0d after the start",
             now(), polls, before_done - start_cycle, capture_cycle - start_cycle);

    // status, twice, since it must hold once done
    for (int read = 0; read < 2; read++) begin
      scan_data(32'd0, STATUS_BITS, out);
      status = out[23:0];
      check(status === expected, $sformatf("BIST_STATUS read %h, expected %h", status, expected));
      $display("%s  DR BIST_STATUS out %h (%s)", now(), status, describe(status));
    end

    // back to the functional mode
    load_instruction(IR_TEST_MODE, "TEST_MODE");
    scan_data(32'b00, 2, out);
    check(out[1:0] === 2'b10, $sformatf("TEST_MODE captured %b in BIST mode", out[1:0]));
    $display("%s  DR TEST_MODE in 00 out %b", now(), out[1:0]);

    #200.0;
    if (errors == 0) begin
      $display("status %h, case %s", status, case_name);
      $display("BIST TAP PASS");
    end else begin
      $display("status %h, case %s, %0d errors", status, case_name, errors);
      $display("BIST TAP FAIL");
    end
    $finish;
  end

endmodule
