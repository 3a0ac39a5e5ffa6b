module harness (
    input wire       clk,
    input wire       core_rst_n,
    input wire       bist_mode,
    input wire       enable,
    input wire       load_request,
    input wire       load_window_open,
    input wire [9:0] image_width,
    input wire [9:0] image_height,
    input wire       pixel_valid,
    input wire       pixel_last,
    input wire [1:0] pixel_user,
    input wire       output_space
);

    wire       issue_valid;
    wire [6:0] issue_step;
    wire       slot_start;
    wire [8:0] tap_valid_1;
    wire [8:0] tap_valid_2;
    wire [8:0] tap_valid_3;
    wire [8:0] tap_valid_4;
    wire [8:0] tap_valid_5;
    wire       shift_top;
    wire       shift_middle;

    // sequencer on the datapath reset, as in the top
    dfu_sequencer u_sequencer (
        .clk(clk), .scan_en(1'b0), .rst_n(core_rst_n && !bist_mode), .enable(enable), .load_request(load_request),
        .load_window_open(load_window_open), .image_width(image_width), .image_height(image_height),
        .frame_active(), .frame_starting(), .frame_done(), .framing_error(),
        .pixel_valid(pixel_valid), .pixel_last(pixel_last), .pixel_user(pixel_user),
        .input_open(), .frame_start_allowed(), .pixel_take(),
        .output_space(output_space), .issue_valid(issue_valid), .issue_step(issue_step),
        .slot_start(slot_start), .tap_valid_1(tap_valid_1), .tap_valid_2(tap_valid_2),
        .tap_valid_3(tap_valid_3), .tap_valid_4(tap_valid_4), .tap_valid_5(tap_valid_5),
        .buffer_enable(), .buffer_write(), .buffer_address(),
        .shift_top(shift_top), .shift_middle(shift_middle),
        .head_meta_valid(), .head_emit(), .head_last(), .head_first_stripe(), .head_first_frame()
    );

    // data that the window takes in a reset is marked
    wire marked = !core_rst_n;

    wire [8:0] taps;

    dfu_window #(.BITS(1)) u_window (
        .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0),
        .shift_top(shift_top), .shift_middle(shift_middle), .shift_newest(slot_start),
        .read_data(marked), .newest(1'b0), .taps(taps)
    );

    // every window of the top sees the same marks
    wire [9*24-1:0]  window_input;
    wire [9*64-1:0]  window_64;
    wire [9*128-1:0] window_128;
    wire [63:0]      operand;

    genvar tap;
    generate
        for (tap = 0; tap < 9; tap = tap + 1) begin : g_tap
            assign window_input[24*tap +: 24] = {24{taps[tap]}};
            assign window_64[64*tap +: 64] = {64{taps[tap]}};
            assign window_128[128*tap +: 128] = {128{taps[tap]}};
        end
    endgenerate

    dfu_operand_select #(.COLUMNS(4)) u_operand_select (
        .clk(clk), .scan_en(1'b0), .issue_valid(issue_valid), .issue_step(issue_step),
        .window_input(window_input), .window_d1(window_64), .window_i1(window_64),
        .window_f0(window_128), .window_f1(window_64), .window_f2(window_64),
        .tap_valid_1(tap_valid_1), .tap_valid_2(tap_valid_2), .tap_valid_3(tap_valid_3),
        .tap_valid_4(tap_valid_4), .tap_valid_5(tap_valid_5),
        .result_valid(1'b0), .result_channel(6'd0), .result_value(16'd0),
        .operand(operand)
    );

    // any start, with the core reset asserted in the first cycle
    reg       first = 1'b1;
    reg [2:0] settling = 3'd0;
    reg       head_1 = 1'b0;
    reg       head_2 = 1'b0;
    reg       head_3 = 1'b0;

    always @(posedge clk) begin
        first <= 1'b0;
        if (settling != 3'd7)
            settling <= settling + 3'd1;
        head_1 <= issue_valid && issue_step == 7'd118;
        head_2 <= head_1;
        head_3 <= head_2;
    end

    // the head step's operand comes from the result bus, not from a window
    always @* begin
        if (first)
            assume (!core_rst_n);
        if (settling == 3'd7 && !head_3)
            assert (operand == 64'd0);
    end

endmodule
