`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
  // each flop is compared on more shifts than the longest run of the 16-bit sequence, so that two
  // flops exchanged within a chain always disagree somewhere
  localparam int TAIL_CYCLES = 64;
  localparam int LFSR_SPACING = 4096;
  localparam int ERRORS_SHOWN = 10;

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
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out)
  );

  `include "chains.svh"

  localparam int SHIFT_CYCLES = LONGEST + TAIL_CYCLES;

  // test access port

  task automatic tap_step(input logic tms, input logic tdi);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_PERIOD / 2) tap_tck = 1'b1;
    #(TCK_PERIOD / 2) tap_tck = 1'b0;
  endtask

  // from Run-Test/Idle through Shift-IR or Shift-DR, least significant bit first, and back
  task automatic tap_scan(input logic instruction, input logic [31:0] value, input int bits);
    tap_step(1'b1, 1'b0);
    if (instruction)
      tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int bit_index = 0; bit_index < bits; bit_index++)
      tap_step(bit_index == bits - 1, value[bit_index]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // chain stimulus, one maximal-length sequence read at a different offset for each chain so
  // that no two chains carry the same bits within a shift

  logic [15:0] lfsr [CHAIN_COUNT];

  function automatic logic [15:0] lfsr_next(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // expected contents, bit p being the bit that flop p of the chain should hold, before inversion
  logic [LONGEST-1:0] expected [CHAIN_COUNT];
  int errors [CHAIN_COUNT];
  int failed_chains;

  task automatic compare(input int shifted);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic want;
      logic got;
      for (int position = 0; position < CHAIN_LENGTH[chain] && position < shifted; position++) begin
        want = expected[chain][position] ^ CHAIN_INVERT[chain][position];
        got = flop_output[chain][position];
        if (got !== want) begin
          if (errors[chain] < ERRORS_SHOWN)
            $display("chain %0d flop %0d after %0d shifts: %b, expected %b", chain, position, shifted, got, want);
          errors[chain]++;
        end
      end
      if (shifted >= CHAIN_LENGTH[chain]) begin
        want = expected[chain][CHAIN_LENGTH[chain] - 1] ^ CHAIN_OUT_INVERT[chain];
        got = scan_out[CHAIN_OUT[chain]];
        if (got !== want) begin
          if (errors[chain] < ERRORS_SHOWN)
            $display("chain %0d scan_out[%0d] after %0d shifts: %b, expected %b", chain, CHAIN_OUT[chain], shifted, got, want);
          errors[chain]++;
        end
      end
    end
  endtask

  initial begin
    lfsr[0] = 16'h0001;
    for (int chain = 1; chain < CHAIN_COUNT; chain++) begin
      lfsr[chain] = lfsr[chain - 1];
      repeat (LFSR_SPACING) lfsr[chain] = lfsr_next(lfsr[chain]);
    end
  end

  // watchdog
  initial begin
    #(SHIFT_PERIOD * (SHIFT_CYCLES + 100) + TCK_PERIOD * 40);
    $fatal(1, "SCAN SHIFT FAIL: time-out");
  end

  initial begin
    // test mode register cleared, then TEST_MODE = 2'b01 (scan) through the TAP
    tap_trst_n = 1'b0;
    #(TCK_PERIOD) tap_trst_n = 1'b1;
    tap_step(1'b0, 1'b0);
    tap_scan(1'b1, 32'h2, 4);
    tap_scan(1'b0, 32'h1, 2);
    scan_en = 1'b1;

    // shift: new bits on the falling edge, every flop and scan output compared before the next
    for (int shifted = 0; shifted <= SHIFT_CYCLES; shifted++) begin
      #(SHIFT_PERIOD / 2) clk = 1'b0;
      compare(shifted);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[CHAIN_IN[chain]] = lfsr[chain][15];
        expected[chain] = {expected[chain][LONGEST-2:0], lfsr[chain][15]};
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
      #(SHIFT_PERIOD / 2) clk = 1'b1;
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d: %0d flops, scan_in[%0d] to scan_out[%0d], %0d mismatches", chain, CHAIN_LENGTH[chain],
               CHAIN_IN[chain], CHAIN_OUT[chain], errors[chain]);
      if (errors[chain] != 0)
        failed_chains++;
    end
    if (failed_chains != 0)
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAIN_COUNT);
    $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAIN_COUNT, SHIFT_CYCLES);
    $finish;
  end

endmodule
