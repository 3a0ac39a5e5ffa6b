module harness (
    input wire         clk,
    input wire         issue_valid,
    input wire [6:0]   issue_step,
    input wire [215:0] window_input,
    input wire [575:0] window_d1,
    input wire [575:0] window_i1,
    input wire [1151:0] window_f0,
    input wire [575:0] window_f1,
    input wire [575:0] window_f2,
    input wire [8:0]   tap_valid_1,
    input wire [8:0]   tap_valid_2,
    input wire [8:0]   tap_valid_3,
    input wire [8:0]   tap_valid_4,
    input wire [8:0]   tap_valid_5,
    input wire         result_valid,
    input wire [5:0]   result_channel,
    input wire [15:0]  result_value
);

    wire [63:0] gold_operand;
    wire [63:0] mutant_operand;

    // scan_en is low outside scan mode
    wire scan_en = 1'b0;

    gold u_gold (.*, .operand(gold_operand));
    mutant u_mutant (.*, .operand(mutant_operand));

    // step order of the sequencer's counter
    reg started = 1'b0;
    reg past_valid = 1'b0;
    reg [6:0] past_step = 7'd0;

    always @(posedge clk) begin
        started <= 1'b1;
        past_valid <= issue_valid;
        past_step <= issue_step;
    end

    always @* begin
        if (issue_valid && issue_step != 7'd0)
            assume (started && past_valid && past_step + 7'd1 == issue_step);

        // no result of F2 (channels 48 to 55) from the step after F0's first to the head step
        if (issue_valid && issue_step > 7'd46 && issue_step <= 7'd118)
            assume (!(result_valid && result_channel[5:3] == 3'd6));

        assert (gold_operand == mutant_operand);
    end

endmodule
