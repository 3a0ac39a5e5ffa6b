module harness (
    input wire         clk,
    input wire         rst_n,
    input wire         enable,
    input wire         load_request,
    input wire         load_window_open,
    input wire [9:0]   image_width,
    input wire [9:0]   image_height,
    input wire         pixel_valid,
    input wire         pixel_last,
    input wire [1:0]   pixel_user,
    input wire         output_space,
    input wire [255:0] weight_word,
    input wire [63:0]  operand,
    input wire         bias_write,
    input wire         scale_write,
    input wire [5:0]   param_channel,
    input wire [31:0]  param_data,
    input wire [5:0]   param_read_channel
);

    wire        issue_valid;
    wire [6:0]  issue_step;
    wire [3:0]  pass_done;
    wire [3:0]  pass_index;
    wire [127:0] pass_sum;
    wire        result_valid;
    wire [5:0]  result_channel;

    // sequencer, MAC array and requantizer as the top joins them, all on the datapath reset, scan_en low
    dfu_sequencer u_sequencer (
        .clk(clk), .scan_en(1'b0), .rst_n(rst_n), .enable(enable), .load_request(load_request),
        .load_window_open(load_window_open), .image_width(image_width), .image_height(image_height),
        .frame_active(), .frame_starting(), .frame_done(), .framing_error(),
        .pixel_valid(pixel_valid), .pixel_last(pixel_last), .pixel_user(pixel_user),
        .input_open(), .frame_start_allowed(), .pixel_take(),
        .output_space(output_space), .issue_valid(issue_valid), .issue_step(issue_step),
        .slot_start(), .tap_valid_1(), .tap_valid_2(), .tap_valid_3(), .tap_valid_4(), .tap_valid_5(),
        .buffer_enable(), .buffer_write(), .buffer_address(), .shift_top(), .shift_middle(),
        .head_meta_valid(), .head_emit(), .head_last(), .head_first_stripe(), .head_first_frame()
    );

    dfu_mac_array #(.COLUMNS(4)) u_mac_array (
        .clk(clk), .rst_n(rst_n), .issue_valid(issue_valid), .issue_step(issue_step),
        .weight_word(weight_word), .operand(operand),
        .pass_done(pass_done), .pass_index(pass_index), .pass_sum(pass_sum)
    );

    dfu_requant #(.COLUMNS(4)) u_requant (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
        .pass_done(pass_done), .pass_index(pass_index), .pass_sum(pass_sum),
        .bias_write(bias_write), .scale_write(scale_write), .param_channel(param_channel),
        .param_data(param_data), .param_read_channel(param_read_channel),
        .param_read_bias(), .param_read_scale(),
        .result_valid(result_valid), .result_channel(result_channel), .result_value(), .result_clamped()
    );

    // any start, with the reset asserted in the first cycle
    reg first = 1'b1;
    reg past_valid = 1'b0;
    reg [6:0] past_step = 7'd0;

    always @(posedge clk) begin
        first <= 1'b0;
        past_valid <= issue_valid;
        past_step <= issue_step;
    end

    always @* begin
        if (first)
            assume (!rst_n);

        if (!first && issue_valid && issue_step != 7'd0)
            assert (past_valid && past_step + 7'd1 == issue_step);

        if (!first && issue_valid && issue_step > 7'd46 && issue_step <= 7'd118)
            assert (!(result_valid && result_channel[5:3] == 3'd6));
    end

endmodule
