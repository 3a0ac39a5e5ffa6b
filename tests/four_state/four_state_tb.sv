`timescale 1ns / 1ps

module four_state_tb;

  parameter real CLK_PERIOD = 1.0;
  localparam real REG_CLK_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 100;
  // outputs are compared from this many clk cycles after the reset pins rise
  localparam int KNOWN_AFTER = 0;
  localparam int RUN_CYCLES = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  wire         s_axis_tready;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [1:0]  m_axis_tuser;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         reg_err;
  logic        tap_tck = 1'b0;
  wire         tap_tdo;
  logic        tap_trst_n = 1'b0;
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
      .m_axis_tready(1'b1),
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
      .tap_tms(1'b1),
      .tap_tdi(1'b0),
      .tap_tdo(tap_tdo),
      .tap_trst_n(tap_trst_n),
      .scan_en(1'b0),
      .scan_in(16'd0),
      .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  always #(TCK_PERIOD / 2) tap_tck = ~tap_tck;

  // tdata and rdata are left out, since they need not be known while their valid is low
  localparam int OUTPUTS = 7;
  localparam string OUTPUT_NAME [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser",
                                              "reg_ack", "reg_err", "tap_tdo"};

  wire [1:0] output_value [OUTPUTS];
  assign output_value[0] = {1'b0, s_axis_tready};
  assign output_value[1] = {1'b0, m_axis_tvalid};
  assign output_value[2] = {1'b0, m_axis_tlast};
  assign output_value[3] = m_axis_tuser;
  assign output_value[4] = {1'b0, reg_ack};
  assign output_value[5] = {1'b0, reg_err};
  assign output_value[6] = {1'b0, tap_tdo};

  int unknown_samples [OUTPUTS];
  real first_unknown [OUTPUTS];
  int failed_outputs;

  initial begin
    $display("clk period %0.3f ns", CLK_PERIOD);
    // resets held over several edges of the slowest clock, then outputs sampled a quarter cycle after each clk edge
    #(RESET_CYCLES * CLK_PERIOD + 0.2);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    repeat (KNOWN_AFTER) @(posedge clk);
    repeat (RUN_CYCLES - KNOWN_AFTER) begin
      @(posedge clk);
      #(CLK_PERIOD / 4);
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(output_value[index])) begin
          if (unknown_samples[index] == 0)
            first_unknown[index] = $realtime;
          unknown_samples[index]++;
        end
      end
    end

    failed_outputs = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] != 0) begin
        $display("%s unknown in %0d of %0d samples, first at %0.2f ns", OUTPUT_NAME[index], unknown_samples[index],
                 RUN_CYCLES - KNOWN_AFTER, first_unknown[index]);
        failed_outputs++;
      end else begin
        $display("%s known", OUTPUT_NAME[index]);
      end
    end
    if (failed_outputs != 0)
      $fatal(1, "FOUR STATE FAIL: %0d of %0d outputs unknown after reset", failed_outputs, OUTPUTS);
    $display("FOUR STATE PASS: %0d outputs known from %0d to %0d clk cycles after reset", OUTPUTS, KNOWN_AFTER, RUN_CYCLES);
    $finish;
  end

endmodule
